// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 12;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Scan flops have no asynchronous reset and the shift path does not pass through reset logic, so
  // both resets stay released and every functional input is held low.
  chukar dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .beam_valid(1'b0),
    .beam_first(1'b0),
    .beam_dmrs(1'b0),
    .beam_data(48'd0),
    .sym_valid(),
    .sym_first(),
    .sym_data(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  // Run the clocks at unrelated periods. The edges of one clock never meet the edges of the other.
  always #5 clk = ~clk;
  always #7 pclk = ~pclk;

  // Read the run settings
  int clk_cycles;
  int pclk_cycles;
  logic [CHAINS-1:0] pclk_chains;
  string trace_path;
  int trace;
  initial begin
    if (!$value$plusargs("clk_cycles=%d", clk_cycles) || !$value$plusargs("pclk_cycles=%d", pclk_cycles) ||
        !$value$plusargs("pclk_chains=%h", pclk_chains) || !$value$plusargs("trace=%s", trace_path)) begin
      $display("scan_shift_tb: missing +clk_cycles, +pclk_cycles, +pclk_chains or +trace");
      $fatal(1);
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: cannot write %s", trace_path);
      $fatal(1);
    end
  end

  // Step a 32-bit Galois LFSR per chain
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA3000000 : 32'd0);
  endfunction

  // Seed every chain differently
  logic [31:0] pattern [CHAINS];
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1234567 + 32'h9E3779B9 * (chain + 1);
    end
  end

  // Sample scan_out after each rising edge and present the next scan_in bit of the same clock. A bit
  // written on line k of the trace leaves a chain of length L on line k + L.
  int clk_count = 0;
  int pclk_count = 0;
  always @(negedge clk) begin
    logic [CHAINS-1:0] sample;
    sample = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!pclk_chains[chain]) begin
        pattern[chain] = lfsr_step(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end
    end
    $fwrite(trace, "clk %0d %b %b\n", clk_count, sample, scan_in);
    clk_count++;
    if (clk_count % 1000 == 0) begin
      $display("scan_shift_tb: %0d clk and %0d pclk cycles", clk_count, pclk_count);
    end
  end

  always @(negedge pclk) begin
    logic [CHAINS-1:0] sample;
    sample = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (pclk_chains[chain]) begin
        pattern[chain] = lfsr_step(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end
    end
    $fwrite(trace, "pclk %0d %b %b\n", pclk_count, sample, scan_in);
    pclk_count++;
  end

  // Stop once both clocks have run their cycles
  initial begin
    wait (clk_count >= clk_cycles && pclk_count >= pclk_cycles);
    $fclose(trace);
    $display("scan_shift_tb: done after %0d clk and %0d pclk cycles", clk_count, pclk_count);
    $finish;
  end

endmodule
