// Detection MAC lane

module detect_lane #(
  // LANE only names the instance
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        bcast_valid,
  input  logic [2:0]  bcast_tap,
  input  logic [2:0]  bcast_next_tap,
  input  logic [23:0] bcast_sample,

  input  logic        wload_start,
  input  logic        wload_bank,
  input  logic [3:0]  wload_group,

  output logic        weight_req,
  output logic        weight_we,
  output logic [7:0]  weight_addr,
  output logic [31:0] weight_wdata,
  input  logic [31:0] weight_rdata,

  output logic        result_valid,
  output logic [23:0] result
);

  // Read the eight taps of a group, one a cycle
  logic       read_busy;
  logic [2:0] read_tap;
  logic       read_bank;
  logic [3:0] read_group;

  assign weight_req = wload_start || read_busy;
  assign weight_we = 1'b0;
  assign weight_wdata = 32'd0;
  assign weight_addr = wload_start ? {wload_bank, wload_group, 3'd0} : {read_bank, read_group, read_tap};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy <= 1'b0;
      read_tap <= 3'd0;
    end else if (wload_start) begin
      read_busy <= 1'b1;
      read_tap <= 3'd1;
    end else if (read_busy) begin
      read_tap <= read_tap + 3'd1;
      if (read_tap == 3'd7) begin
        read_busy <= 1'b0;
      end
    end
    if (wload_start) begin
      read_bank <= wload_bank;
      read_group <= wload_group;
    end
  end

  // Follow each read to its data two cycles later
  logic       sent_valid;
  logic [2:0] sent_tap;
  logic       return_valid;
  logic [2:0] return_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      sent_valid <= weight_req;
      return_valid <= sent_valid;
    end
    sent_tap <= wload_start ? 3'd0 : read_tap;
    return_tap <= sent_tap;
  end

  // Load each weight register through its own clock gate
  logic [7:0][31:0] weight;

  for (genvar t = 0; t < 8; t++) begin : g_weight
    logic        tap_clk;
    logic [31:0] value;

    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      ((return_valid && return_tap == 3'(t)) || rst),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      value <= weight_rdata;
    end

    assign weight[t] = value;
  end

  // Select the weight one cycle ahead, from the coming tap that the broadcast
  // carries, so the 8:1 select stays out of the multiplier stage.
  logic [31:0] weight_now;

  always_ff @(posedge clk) begin
    weight_now <= weight[bcast_next_tap];
  end

  // Split each weight into a signed upper and an unsigned lower half
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [7:0]  weight_i_high;
  logic signed [7:0]  weight_q_high;
  logic signed [8:0]  weight_i_low;
  logic signed [8:0]  weight_q_low;

  assign sample_i = bcast_sample[11:0];
  assign sample_q = bcast_sample[23:12];
  assign weight_i_high = weight_now[15:8];
  assign weight_q_high = weight_now[31:24];
  assign weight_i_low = {1'b0, weight_now[7:0]};
  assign weight_q_low = {1'b0, weight_now[23:16]};

  // Form the partial products of the four real products
  logic signed [19:0] partial_ii_high;
  logic signed [19:0] partial_qq_high;
  logic signed [19:0] partial_iq_high;
  logic signed [19:0] partial_qi_high;
  logic signed [19:0] partial_ii_low;
  logic signed [19:0] partial_qq_low;
  logic signed [19:0] partial_iq_low;
  logic signed [19:0] partial_qi_low;
  logic               partial_valid;
  logic [2:0]         partial_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= bcast_valid;
    end
    partial_tap <= bcast_tap;
    partial_ii_high <= weight_i_high * sample_i;
    partial_qq_high <= weight_q_high * sample_q;
    partial_iq_high <= weight_i_high * sample_q;
    partial_qi_high <= weight_q_high * sample_i;
    partial_ii_low <= weight_i_low * sample_i;
    partial_qq_low <= weight_q_low * sample_q;
    partial_iq_low <= weight_i_low * sample_q;
    partial_qi_low <= weight_q_low * sample_i;
  end

  // Add the halves into the four real products
  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;
  logic               product_valid;
  logic [2:0]         product_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
    product_tap <= partial_tap;
    product_ii <= (28'(partial_ii_high) <<< 8) + 28'(partial_ii_low);
    product_qq <= (28'(partial_qq_high) <<< 8) + 28'(partial_qq_low);
    product_iq <= (28'(partial_iq_high) <<< 8) + 28'(partial_iq_low);
    product_qi <= (28'(partial_qi_high) <<< 8) + 28'(partial_qi_low);
  end

  // Combine them into the complex product
  logic signed [28:0] term_i;
  logic signed [28:0] term_q;
  logic               term_valid;
  logic [2:0]         term_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
    term_tap <= product_tap;
    term_i <= 29'(product_ii) - 29'(product_qq);
    term_q <= 29'(product_iq) + 29'(product_qi);
  end

  // Accumulate the eight taps
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic               sum_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_last <= 1'b0;
    end else begin
      sum_last <= term_valid && term_tap == 3'd7;
    end
    if (term_valid && term_tap == 3'd0) begin
      sum_i <= 32'(term_i);
      sum_q <= 32'(term_q);
    end else if (term_valid) begin
      sum_i <= sum_i + 32'(term_i);
      sum_q <= sum_q + 32'(term_q);
    end
  end

  // Round by 12 bits and saturate to 12 bits
  function automatic logic [11:0] round_saturate(logic signed [31:0] value);
    logic signed [19:0] rounded;
    rounded = 20'((value + 32'sd2048) >>> 12);
    if (rounded > 20'sd2047) begin
      return 12'h7ff;
    end
    if (rounded < -20'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_last;
    end
    if (sum_last) begin
      result <= {round_saturate(sum_q), round_saturate(sum_i)};
    end
  end

endmodule
