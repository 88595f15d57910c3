// Tracker unit testbench

`timescale 1ns/1ps

module tracker_tb;

  localparam int EV_END = 0;
  localparam int EV_TRACK = 1;
  localparam int EV_SYMBOL = 2;
  localparam int EV_BEAT = 3;
  localparam int EV_DONE = 4;
  localparam int EV_ABORT = 5;
  localparam int SLICE_DELAY = 12;
  localparam int DRAIN_CYCLES = 64;
  localparam int PRINT_LIMIT = 10;
  localparam int PROGRESS_CYCLES = 10000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = !clk;

  // Inputs
  logic          track_start = 1'b0;
  logic [3:0]    track_group = 4'd0;
  logic [1:0]    track_index = 2'd0;
  logic [383:0]  sample_row = '0;
  logic [31:0]   cur_index = '0;
  logic [95:0]   x = '0;
  logic          symbol_start = 1'b0;
  logic [4:0]    cfg_trk_offset = 5'd9;
  logic [15:0]   cfg_noise = 16'h0100;
  logic          dmrs_beat = 1'b0;
  logic [47:0]   dmrs_data = '0;
  logic [8:0]    dmrs_count = '0;
  logic          dmrs_start = 1'b0;
  logic          dmrs_done = 1'b0;
  logic          dmrs_abort = 1'b0;

  // Outputs
  logic          chan_req;
  logic          chan_we;
  logic [5:0]    chan_addr;
  logic [511:0]  chan_wdata;
  logic [511:0]  chan_rdata;
  logic          inv_req;
  logic [5:0]    inv_addr;
  logic [255:0]  inv_rdata;
  logic          trk_decision;
  logic          trk_done;
  logic [3:0]    trk_group;
  logic [15:0]   trk_noise;
  logic [127:0]  phase_acc;
  logic [1023:0] before_chan;
  logic [31:0]   before_index;

  tracker dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .track_start    (track_start),
    .track_group    (track_group),
    .track_index    (track_index),
    .sample_row     (sample_row),
    .cur_index      (cur_index),
    .x              (x),
    .symbol_start   (symbol_start),
    .cfg_trk_offset (cfg_trk_offset),
    .cfg_noise      (cfg_noise),
    .dmrs_beat      (dmrs_beat),
    .dmrs_data      (dmrs_data),
    .dmrs_count     (dmrs_count),
    .dmrs_start     (dmrs_start),
    .dmrs_done      (dmrs_done),
    .dmrs_abort     (dmrs_abort),
    .chan_req       (chan_req),
    .chan_we        (chan_we),
    .chan_addr      (chan_addr),
    .chan_wdata     (chan_wdata),
    .chan_rdata     (chan_rdata),
    .inv_req        (inv_req),
    .inv_addr       (inv_addr),
    .inv_rdata      (inv_rdata),
    .trk_decision   (trk_decision),
    .trk_done       (trk_done),
    .trk_group      (trk_group),
    .trk_noise      (trk_noise),
    .phase_acc      (phase_acc),
    .before_chan    (before_chan),
    .before_index   (before_index)
  );

  // Memories; the tracker is the only client here
  sram_64x256 u_chan_ram0 (
    .clk   (clk),
    .ce    (chan_req),
    .we    (chan_we),
    .addr  (chan_addr),
    .wdata (chan_wdata[255:0]),
    .rdata (chan_rdata[255:0])
  );

  sram_64x256 u_chan_ram1 (
    .clk   (clk),
    .ce    (chan_req),
    .we    (chan_we),
    .addr  (chan_addr),
    .wdata (chan_wdata[511:256]),
    .rdata (chan_rdata[511:256])
  );

  sram_64x256 u_inv_ram (
    .clk   (clk),
    .ce    (inv_req),
    .we    (1'b0),
    .addr  (inv_addr),
    .wdata ('0),
    .rdata (inv_rdata)
  );

  // Stimulus and expected results from tracker_ref.py
  logic [679:0]  events [$];
  logic [551:0]  exp_writes [$];
  logic [31:0]   exp_decisions [$];
  logic [1223:0] exp_dones [$];
  logic [511:0]  exp_chan [64];
  logic [127:0]  exp_acc;
  string         cases;

  int passed = 0;
  int failed = 0;
  int printed = 0;
  int cycle = 0;
  int writes_seen = 0;
  int dones_seen = 0;
  int decisions_seen = 0;

  task automatic fail(input string message);
    failed++;
    if (printed < PRINT_LIMIT) begin
      $display("FAIL cycle %0d: %s", cycle, message);
      printed++;
    end
  endtask

  task automatic check(input logic ok, input string message);
    if (ok) begin
      passed++;
    end else begin
      fail(message);
    end
  endtask

  function automatic int open_file(input string name);
    int handle;

    handle = $fopen({cases, "/", name}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/%s", cases, name);
    end
    return handle;
  endfunction

  task automatic load_files();
    int handle;
    int status;
    logic [1223:0] line;
    logic [511:0] row;
    logic [255:0] word;

    handle = open_file("events.hex");
    while ($fscanf(handle, "%h", line) == 1) begin
      events.push_back(line[679:0]);
    end
    $fclose(handle);

    handle = open_file("exp_writes.hex");
    while ($fscanf(handle, "%h", line) == 1 && line[551:520] != 32'hFFFF_FFFF) begin
      exp_writes.push_back(line[551:0]);
    end
    $fclose(handle);

    handle = open_file("exp_decisions.hex");
    while ($fscanf(handle, "%h", line) == 1 && line[31:0] != 32'hFFFF_FFFF) begin
      exp_decisions.push_back(line[31:0]);
    end
    $fclose(handle);

    handle = open_file("exp_dones.hex");
    while ($fscanf(handle, "%h", line) == 1 && line[1223:1192] != 32'hFFFF_FFFF) begin
      exp_dones.push_back(line);
    end
    $fclose(handle);

    handle = open_file("exp_chan.hex");
    for (int r = 0; r < 64; r++) begin
      status = $fscanf(handle, "%h", row);
      if (status != 1) begin
        $fatal(1, "exp_chan.hex is short");
      end
      exp_chan[r] = row;
    end
    $fclose(handle);

    handle = open_file("exp_acc.hex");
    status = $fscanf(handle, "%h", exp_acc);
    if (status != 1) begin
      $fatal(1, "exp_acc.hex is empty");
    end
    $fclose(handle);

    // Preload the macros
    handle = open_file("chan_init.hex");
    for (int r = 0; r < 64; r++) begin
      status = $fscanf(handle, "%h", row);
      if (status != 1) begin
        $fatal(1, "chan_init.hex is short");
      end
      u_chan_ram0.u_macro.memory[r] = row[255:0];
      u_chan_ram1.u_macro.memory[r] = row[511:256];
    end
    $fclose(handle);

    handle = open_file("inv_init.hex");
    for (int r = 0; r < 64; r++) begin
      status = $fscanf(handle, "%h", word);
      if (status != 1) begin
        $fatal(1, "inv_init.hex is short");
      end
      u_inv_ram.u_macro.memory[r] = word;
    end
    $fclose(handle);
  endtask

  function automatic logic [383:0] random_bits();
    logic [383:0] value;

    for (int i = 0; i < 12; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // Drive one cycle; anything not valid in this cycle is random
  logic [95:0] x_pending [$];
  int          x_cycle [$];

  logic       offset_load = 1'b0;
  logic [4:0] offset_staged;

  task automatic drive(input int now);
    logic [639:0] payload;
    logic [679:0] head;
    logic [383:0] noise;
    int           kind;

    // Load the offset at the edge after symbol_start, as the registers do
    if (offset_load) begin
      cfg_trk_offset = offset_staged;
      offset_load = 1'b0;
    end

    track_start = 1'b0;
    track_group = 4'($urandom);
    track_index = 2'($urandom);
    cur_index = $urandom;
    noise = random_bits();
    x = noise[95:0];
    symbol_start = 1'b0;
    dmrs_beat = 1'b0;
    dmrs_start = 1'b0;
    dmrs_done = 1'b0;
    dmrs_abort = 1'b0;
    dmrs_data = noise[143:96];
    dmrs_count = 9'($urandom);

    while (events.size() != 0) begin
      head = events[0];
      if (int'(head[671:640]) != now) begin
        break;
      end
      kind = int'(head[679:672]);
      payload = head[639:0];
      void'(events.pop_front());
      case (kind)
        EV_TRACK: begin
          track_start = 1'b1;
          track_group = payload[519:516];
          track_index = payload[513:512];
          cur_index = payload[511:480];
          sample_row = payload[479:96];
          x_pending.push_back(payload[95:0]);
          x_cycle.push_back(now + SLICE_DELAY);
        end
        EV_SYMBOL: begin
          symbol_start = 1'b1;
          offset_staged = payload[4:0];
          offset_load = 1'b1;
        end
        EV_BEAT: begin
          dmrs_beat = 1'b1;
          dmrs_data = payload[47:0];
          dmrs_count = payload[56:48];
          dmrs_start = payload[57];
        end
        EV_DONE: begin
          dmrs_done = 1'b1;
        end
        EV_ABORT: begin
          dmrs_abort = 1'b1;
        end
        default: begin
        end
      endcase
    end

    if (x_cycle.size() != 0 && x_cycle[0] == now) begin
      x = x_pending.pop_front();
      void'(x_cycle.pop_front());
    end
  endtask

  // Compare the outputs of one cycle
  task automatic observe(input int now);
    logic [551:0]  write;
    logic [1223:0] done;

    if (chan_req && chan_we) begin
      writes_seen++;
      if (exp_writes.size() == 0) begin
        fail($sformatf("unexpected row write to %0d", chan_addr));
      end else begin
        write = exp_writes.pop_front();
        check(int'(write[551:520]) == now, $sformatf("row write at cycle %0d, expected %0d", now, write[551:520]));
        check(chan_addr == write[517:512], $sformatf("row write address %0d, expected %0d", chan_addr, write[517:512]));
        check(chan_wdata == write[511:0], $sformatf("row %0d data differs: %h, expected %h", chan_addr, chan_wdata, write[511:0]));
      end
    end

    if (trk_decision) begin
      decisions_seen++;
      if (exp_decisions.size() == 0) begin
        fail("unexpected trk_decision");
      end else begin
        check(int'(exp_decisions.pop_front()) == now, "trk_decision cycle");
      end
    end

    if (trk_done) begin
      dones_seen++;
      if (exp_dones.size() == 0) begin
        fail("unexpected trk_done");
      end else begin
        done = exp_dones.pop_front();
        check(int'(done[1223:1192]) == now, $sformatf("trk_done at cycle %0d, expected %0d", now, done[1223:1192]));
        check(trk_group == done[1187:1184], $sformatf("trk_group %0d, expected %0d", trk_group, done[1187:1184]));
        check(phase_acc == done[1183:1056], $sformatf("phase_acc %h, expected %h", phase_acc, done[1183:1056]));
        if (done[1188]) begin
          check(before_index == done[1055:1024], $sformatf("before_index %h, expected %h", before_index, done[1055:1024]));
          check(before_chan == done[1023:0], $sformatf("snapshot %h, expected %h", before_chan, done[1023:0]));
        end
      end
    end

    if ((^{chan_req, inv_req, trk_decision, trk_done}) === 1'bx) begin
      fail("control output unknown");
    end
  endtask

  initial begin
    logic [511:0] row;
    logic [679:0] last_event;
    int last_cycle;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "/var/cache/chukar/unit_track/tracker";
    end
    load_files();
    last_event = events[events.size() - 1];
    last_cycle = int'(last_event[671:640]);
    $display("tracker_tb: %0d events, %0d row writes, %0d decisions, %0d completions expected over %0d cycles",
             events.size(), exp_writes.size(), exp_decisions.size(), exp_dones.size(), last_cycle);

    repeat (8) @(posedge clk);
    #0.1;
    rst = 1'b0;

    for (cycle = 0; cycle <= last_cycle + DRAIN_CYCLES; cycle++) begin
      drive(cycle);
      @(negedge clk);
      observe(cycle);
      @(posedge clk);
      #0.1;
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("tracker_tb: cycle %0d, %0d writes, %0d decisions, %0d completions checked, %0d failed",
                 cycle, writes_seen, decisions_seen, dones_seen, failed);
      end
    end

    // Everything expected must have happened
    check(exp_writes.size() == 0, $sformatf("%0d expected row writes missing", exp_writes.size()));
    check(exp_decisions.size() == 0, $sformatf("%0d expected decisions missing", exp_decisions.size()));
    check(exp_dones.size() == 0, $sformatf("%0d expected completions missing", exp_dones.size()));

    // Final channel memory and accumulators
    for (int r = 0; r < 64; r++) begin
      row = {u_chan_ram1.u_macro.memory[r], u_chan_ram0.u_macro.memory[r]};
      check(row == exp_chan[r], $sformatf("final row %0d: %h, expected %h", r, row, exp_chan[r]));
    end
    check(phase_acc == exp_acc, $sformatf("final phase_acc %h, expected %h", phase_acc, exp_acc));

    $display("tracker_tb: %0d row writes, %0d decisions, %0d completions, 64 final rows checked",
             writes_seen, decisions_seen, dones_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tracker_tb failed");
    end
    $finish;
  end

endmodule
