// Beam monitor unit testbench

`timescale 1ns/1ps

// Behavioural CORDIC: the arithmetic of the specification, ten cycles deep
module cordic_model (
  input  logic        clk,
  input  logic        rst,
  input  logic        a_valid,
  input  logic [1:0]  a_mode,
  input  logic [17:0] a_x,
  input  logic [17:0] a_y,
  input  logic [15:0] a_angle,
  input  logic [7:0]  a_tag,
  input  logic        b_valid,
  output logic        b_ready,
  input  logic [1:0]  b_mode,
  input  logic [17:0] b_x,
  input  logic [17:0] b_y,
  input  logic [15:0] b_angle,
  input  logic [7:0]  b_tag,
  output logic        res_valid_a,
  output logic        res_valid_b,
  output logic [7:0]  res_tag,
  output logic [17:0] res_x,
  output logic [17:0] res_y,
  output logic [17:0] res_mag,
  output logic [15:0] res_angle,
  output logic [17:0] res_quot
);

  localparam int DEPTH = 10;
  localparam int GAIN = 19898;

  function automatic int atan_step(int i);
    int table_value [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};
    return table_value[i];
  endfunction

  function automatic logic signed [17:0] gain18(logic signed [23:0] value, logic clamp_unsigned);
    longint product;

    product = (longint'(value) * GAIN + 64'sd131072) >>> 18;
    if (clamp_unsigned) begin
      return (product > 262143) ? 18'h3FFFF : 18'(product);
    end
    if (product > 131071) begin
      return 18'sh1FFFF;
    end
    if (product < -131072) begin
      return -18'sh20000;
    end
    return 18'(product);
  endfunction

  typedef struct packed {
    logic        valid_a;
    logic        valid_b;
    logic [7:0]  tag;
    logic [17:0] x;
    logic [17:0] y;
    logic [17:0] magnitude;
    logic [15:0] angle;
    logic [17:0] quotient;
  } result_t;

  function automatic result_t compute(logic [1:0] mode, logic signed [17:0] in_x, logic signed [17:0] in_y,
                                      logic [15:0] in_angle);
    result_t result;
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic signed [23:0] next_x;
    logic [15:0] z;
    int quotient;

    result = '0;
    x = 24'(in_x) <<< 3;
    y = 24'(in_y) <<< 3;
    if (mode == 2'd0) begin
      if (x < 0) begin
        x = -x;
        y = -y;
      end
      for (int i = 0; i < 16; i++) begin
        next_x = (y >= 0) ? x + (y >>> i) : x - (y >>> i);
        y = (y >= 0) ? y - (x >>> i) : y + (x >>> i);
        x = next_x;
      end
      result.magnitude = gain18(x, 1'b1);
      if (in_x == 0 && in_y == 0) begin
        result.magnitude = 18'd0;
      end
    end else if (mode == 2'd1) begin
      z = in_angle;
      if (z >= 16'h4000 && z < 16'hC000) begin
        x = -x;
        y = -y;
        z = z - 16'h8000;
      end
      for (int i = 0; i < 16; i++) begin
        next_x = (signed'(z) >= 0) ? x - (y >>> i) : x + (y >>> i);
        y = (signed'(z) >= 0) ? y + (x >>> i) : y - (x >>> i);
        z = (signed'(z) >= 0) ? z - 16'(atan_step(i)) : z + 16'(atan_step(i));
        x = next_x;
      end
      result.x = gain18(x, 1'b0);
      result.y = gain18(y, 1'b0);
    end else begin
      y = 24'sd65536;
      quotient = 0;
      for (int i = 0; i < 16; i++) begin
        if (y >= 0) begin
          y = y - (24'(in_x) >>> i);
          quotient = quotient + (65536 >> i);
        end else begin
          y = y + (24'(in_x) >>> i);
          quotient = quotient - (65536 >> i);
        end
      end
      result.quotient = 18'(quotient);
    end
    result.angle = 16'd0;
    return result;
  endfunction

  // The vectoring angle is tracked separately so that the loop above stays short
  function automatic logic [15:0] vector_angle(logic signed [17:0] in_x, logic signed [17:0] in_y);
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic signed [23:0] next_x;
    logic [15:0] z;

    if (in_x == 0 && in_y == 0) begin
      return 16'd0;
    end
    x = 24'(in_x) <<< 3;
    y = 24'(in_y) <<< 3;
    z = 16'd0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 16'h8000;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        z = z + 16'(atan_step(i));
      end else begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        z = z - 16'(atan_step(i));
      end
      x = next_x;
    end
    return z;
  endfunction

  result_t line [DEPTH];
  result_t issued;

  assign b_ready = !a_valid;

  always_comb begin
    if (a_valid) begin
      issued = compute(a_mode, a_x, a_y, a_angle);
      issued.angle = (a_mode == 2'd0) ? vector_angle(a_x, a_y) : 16'd0;
      issued.valid_a = 1'b1;
      issued.tag = a_tag;
    end else begin
      issued = compute(b_mode, b_x, b_y, b_angle);
      issued.angle = (b_mode == 2'd0) ? vector_angle(b_x, b_y) : 16'd0;
      issued.valid_b = b_valid;
      issued.tag = b_tag;
    end
  end

  always_ff @(posedge clk) begin
    line[0] <= issued;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i - 1];
    end
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        line[i].valid_a <= 1'b0;
        line[i].valid_b <= 1'b0;
      end
    end
  end

  assign res_valid_a = line[DEPTH - 1].valid_a;
  assign res_valid_b = line[DEPTH - 1].valid_b;
  assign res_tag = line[DEPTH - 1].tag;
  assign res_x = line[DEPTH - 1].x;
  assign res_y = line[DEPTH - 1].y;
  assign res_mag = line[DEPTH - 1].magnitude;
  assign res_angle = line[DEPTH - 1].angle;
  assign res_quot = line[DEPTH - 1].quotient;

endmodule

module monitor_tb #(
  parameter bit REAL_CORDIC = 1'b1
);

  localparam int EV_END = 0;
  localparam int EV_TRACK = 1;
  localparam int EV_DMRS_START = 2;
  localparam int EV_DMRS_DONE = 3;
  localparam int EV_DMRS_ABORT = 4;
  localparam int EV_ACTIVE = 5;
  localparam int EV_CHAN = 6;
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
  logic [10:0]   active_bank = '0;
  logic [11:0]   cfg_swap_margin = 12'd64;
  logic          dmrs_start = 1'b0;
  logic          dmrs_done = 1'b0;
  logic          dmrs_abort = 1'b0;
  logic          engine_ready;
  logic          queue_busy = 1'b0;

  // Outputs and memory ports
  logic          chan_req;
  logic [5:0]    chan_addr;
  logic          chan_gnt;
  logic [511:0]  chan_rdata;
  logic          mag_req;
  logic          mag_we;
  logic [5:0]    mag_addr;
  logic [255:0]  mag_wdata;
  logic          mag_gnt;
  logic [255:0]  mag_rdata;
  logic          b_valid;
  logic [1:0]    b_mode;
  logic [17:0]   b_x;
  logic [17:0]   b_y;
  logic [15:0]   b_angle;
  logic [7:0]    b_tag;
  logic          b_ready;
  logic          res_valid_a;
  logic          res_valid_b;
  logic [7:0]    res_tag;
  logic [17:0]   res_x;
  logic [17:0]   res_y;
  logic [17:0]   res_mag;
  logic [15:0]   res_angle;
  logic [17:0]   res_quot;
  logic          mon_done;
  logic [3:0]    mon_group;
  logic          mon_reseed;
  logic          ev_swap;
  logic          busy;

  // Port a traffic of the update engine
  logic          a_valid = 1'b0;
  logic [1:0]    a_mode = 2'd0;
  logic [17:0]   a_x = '0;
  logic [17:0]   a_y = '0;
  logic [15:0]   a_angle = '0;
  logic [7:0]    a_tag = '0;

  // Higher-priority clients take the macros in random cycles
  logic          chan_other = 1'b0;
  logic [5:0]    chan_other_addr = '0;
  logic          mag_other = 1'b0;
  logic [5:0]    mag_other_addr = '0;

  beam_monitor dut (
    .clk                (clk),
    .rst                (rst),
    .track_start        (track_start),
    .track_group        (track_group),
    .track_index        (track_index),
    .sample_row         (sample_row),
    .active_bank        (active_bank),
    .cfg_swap_margin    (cfg_swap_margin),
    .dmrs_start         (dmrs_start),
    .dmrs_done          (dmrs_done),
    .dmrs_abort         (dmrs_abort),
    .engine_ready       (engine_ready),
    .queue_busy         (queue_busy),
    .chan_req           (chan_req),
    .chan_addr          (chan_addr),
    .chan_gnt           (chan_gnt),
    .chan_rdata         (chan_rdata),
    .mag_req            (mag_req),
    .mag_we             (mag_we),
    .mag_addr           (mag_addr),
    .mag_wdata          (mag_wdata),
    .mag_gnt            (mag_gnt),
    .mag_rdata          (mag_rdata),
    .cordic_b_valid     (b_valid),
    .cordic_b_mode      (b_mode),
    .cordic_b_x         (b_x),
    .cordic_b_y         (b_y),
    .cordic_b_angle     (b_angle),
    .cordic_b_tag       (b_tag),
    .cordic_b_ready     (b_ready),
    .cordic_res_valid_b (res_valid_b),
    .cordic_res_tag     (res_tag),
    .cordic_res_mag     (res_mag),
    .mon_done           (mon_done),
    .mon_group          (mon_group),
    .mon_reseed         (mon_reseed),
    .ev_swap            (ev_swap),
    .busy               (busy)
  );

  if (REAL_CORDIC) begin : g_real
    cordic u_cordic (
      .clk         (clk),
      .rst         (rst),
      .a_valid     (a_valid),
      .a_mode      (a_mode),
      .a_x         (a_x),
      .a_y         (a_y),
      .a_angle     (a_angle),
      .a_tag       (a_tag),
      .b_valid     (b_valid),
      .b_ready     (b_ready),
      .b_mode      (b_mode),
      .b_x         (b_x),
      .b_y         (b_y),
      .b_angle     (b_angle),
      .b_tag       (b_tag),
      .res_valid_a (res_valid_a),
      .res_valid_b (res_valid_b),
      .res_tag     (res_tag),
      .res_x       (res_x),
      .res_y       (res_y),
      .res_mag     (res_mag),
      .res_angle   (res_angle),
      .res_quot    (res_quot)
    );
  end else begin : g_model
    cordic_model u_cordic (
      .clk         (clk),
      .rst         (rst),
      .a_valid     (a_valid),
      .a_mode      (a_mode),
      .a_x         (a_x),
      .a_y         (a_y),
      .a_angle     (a_angle),
      .a_tag       (a_tag),
      .b_valid     (b_valid),
      .b_ready     (b_ready),
      .b_mode      (b_mode),
      .b_x         (b_x),
      .b_y         (b_y),
      .b_angle     (b_angle),
      .b_tag       (b_tag),
      .res_valid_a (res_valid_a),
      .res_valid_b (res_valid_b),
      .res_tag     (res_tag),
      .res_x       (res_x),
      .res_y       (res_y),
      .res_mag     (res_mag),
      .res_angle   (res_angle),
      .res_quot    (res_quot)
    );
  end

  // Memories behind a fixed-priority arbiter
  assign chan_gnt = chan_req && !chan_other;
  assign mag_gnt = mag_req && !mag_other;

  sram_64x256 u_chan_ram0 (
    .clk   (clk),
    .ce    (chan_other || chan_req),
    .we    (1'b0),
    .addr  (chan_other ? chan_other_addr : chan_addr),
    .wdata ('0),
    .rdata (chan_rdata[255:0])
  );

  sram_64x256 u_chan_ram1 (
    .clk   (clk),
    .ce    (chan_other || chan_req),
    .we    (1'b0),
    .addr  (chan_other ? chan_other_addr : chan_addr),
    .wdata ('0),
    .rdata (chan_rdata[511:256])
  );

  sram_64x256 u_mag_ram (
    .clk   (clk),
    .ce    (mag_other || mag_req),
    .we    (!mag_other && mag_we),
    .addr  (mag_other ? mag_other_addr : mag_addr),
    .wdata (mag_wdata),
    .rdata (mag_rdata)
  );

  // Update engine: one reseed group waiting and one in work
  logic       engine_pending = 1'b0;
  logic       engine_running = 1'b0;
  logic [3:0] engine_group = 4'd0;
  logic [3:0] engine_current = 4'd0;
  int         engine_count = 0;
  int         engine_errors = 0;
  int         engine_min = 60;
  int         engine_span = 540;

  assign engine_ready = !engine_pending;

  always @(posedge clk) begin
    if (rst || dmrs_start) begin
      engine_pending <= 1'b0;
      engine_running <= 1'b0;
      queue_busy <= 1'b0;
    end else begin
      if (mon_done && mon_reseed) begin
        if (engine_pending) begin
          engine_errors <= engine_errors + 1;
        end
        engine_pending <= 1'b1;
        engine_group <= mon_group;
        queue_busy <= 1'b1;
      end
      if (engine_running) begin
        engine_count <= engine_count - 1;
        if (engine_count == 1) begin
          engine_running <= 1'b0;
          if (engine_current == 4'd10) begin
            queue_busy <= 1'b0;
          end
        end
      end else if (engine_pending && !(mon_done && mon_reseed)) begin
        engine_pending <= 1'b0;
        engine_running <= 1'b1;
        engine_current <= engine_group;
        engine_count <= engine_min + int'($urandom % engine_span);
      end
    end
  end

  // Stimulus and expected results from monitor_ref.py
  logic [679:0] events [$];
  logic [267:0] exp_writes [$];
  logic [15:0]  exp_dones [$];
  logic [255:0] exp_mag [64];
  string        cases;
  int           a_load = 30;
  int           other_load = 25;

  int passed = 0;
  int failed = 0;
  int printed = 0;
  int cycle = 0;
  int writes_seen = 0;
  int dones_seen = 0;
  int swaps_seen = 0;
  int skipped = 0;
  int a_burst = 0;
  int taken_cycle = -1;
  int longest = 0;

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
    logic [679:0] line;
    logic [511:0] row;
    logic [255:0] word;
    logic [267:0] write;
    logic [15:0]  done;

    handle = open_file("events.hex");
    while ($fscanf(handle, "%h", line) == 1) begin
      events.push_back(line);
    end
    $fclose(handle);

    handle = open_file("exp_writes.hex");
    while ($fscanf(handle, "%h", write) == 1 && write[267:264] != 4'hF) begin
      exp_writes.push_back(write);
    end
    $fclose(handle);

    handle = open_file("exp_dones.hex");
    while ($fscanf(handle, "%h", done) == 1 && done[15:12] != 4'hF) begin
      exp_dones.push_back(done);
    end
    $fclose(handle);

    handle = open_file("exp_mag.hex");
    for (int r = 0; r < 64; r++) begin
      status = $fscanf(handle, "%h", word);
      if (status != 1) begin
        $fatal(1, "exp_mag.hex is short");
      end
      exp_mag[r] = word;
    end
    $fclose(handle);

    handle = open_file("mag_init.hex");
    for (int r = 0; r < 64; r++) begin
      status = $fscanf(handle, "%h", word);
      if (status != 1) begin
        $fatal(1, "mag_init.hex is short");
      end
      u_mag_ram.u_macro.memory[r] = word;
    end
    $fclose(handle);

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
  endtask

  function automatic logic [383:0] random_bits();
    logic [383:0] value;

    for (int i = 0; i < 12; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // Drive one cycle
  task automatic drive(input int now);
    logic [639:0] payload;
    logic [679:0] head;
    logic [383:0] noise;
    int           kind;

    track_start = 1'b0;
    track_group = 4'($urandom);
    track_index = 2'($urandom);
    cfg_swap_margin = 12'($urandom);
    dmrs_start = 1'b0;
    dmrs_done = 1'b0;
    dmrs_abort = 1'b0;

    // Port a in bursts of 12.5 cycles on average, busy a_load percent of the time
    if (a_burst == 0 && int'($urandom % 10000) < 800 * a_load / (100 - a_load)) begin
      a_burst = 1 + int'($urandom % 24);
    end
    a_valid = a_burst != 0;
    if (a_burst != 0) begin
      a_burst--;
    end
    a_mode = 2'($urandom % 3);
    a_x = 18'($urandom);
    a_y = 18'($urandom);
    a_angle = 16'($urandom);
    a_tag = 8'($urandom);
    chan_other = int'($urandom % 100) < other_load;
    chan_other_addr = 6'($urandom);
    mag_other = int'($urandom % 100) < other_load;
    mag_other_addr = 6'($urandom);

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
          sample_row = payload[383:0];
          track_group = payload[387:384];
          track_index = payload[389:388];
          cfg_swap_margin = payload[401:390];
          if (payload[402]) begin
            check(int'(dut.state) == 0, $sformatf("monitor busy at a track_start it must take (group %0d)", payload[387:384]));
            taken_cycle = now;
          end else begin
            check(int'(dut.state) != 0 || dmrs_start || dmrs_done, "monitor idle at a track_start it must ignore");
          end
        end
        EV_DMRS_START: begin
          dmrs_start = 1'b1;
        end
        EV_DMRS_DONE: begin
          dmrs_done = 1'b1;
        end
        EV_DMRS_ABORT: begin
          dmrs_abort = 1'b1;
        end
        EV_ACTIVE: begin
          active_bank = payload[10:0];
        end
        EV_CHAN: begin
          u_chan_ram0.u_macro.memory[payload[517:512]] = payload[255:0];
          u_chan_ram1.u_macro.memory[payload[517:512]] = payload[511:256];
        end
        default: begin
        end
      endcase
    end
  endtask

  // Held requests must not change before their grant
  logic         held_mag;
  logic         held_mag_we;
  logic [5:0]   held_mag_addr;
  logic [255:0] held_mag_wdata;
  logic         held_chan;
  logic [5:0]   held_chan_addr;
  logic         held_b;
  logic [43:0]  held_b_word;
  logic         held_abandon;
  logic         chain_flag = 1'b0;
  logic         queue_prev = 1'b0;

  // Compare the outputs of one cycle
  task automatic observe(input int now);
    logic         expect_busy;
    logic [267:0] write;
    logic [15:0]  done;
    logic [267:0] next_write;
    logic [15:0]  next_done;

    if (!held_abandon) begin
      if (held_mag) begin
        check(mag_req && mag_we == held_mag_we && mag_addr == held_mag_addr
              && (!mag_we || mag_wdata == held_mag_wdata), "magnitude request changed before its grant");
      end
      if (held_chan) begin
        check(chan_req && chan_addr == held_chan_addr, "channel request changed before its grant");
      end
      if (held_b) begin
        check(b_valid && {b_x, b_y, b_tag} == held_b_word, "CORDIC issue changed before it was taken");
      end
    end
    held_mag = mag_req && !mag_gnt;
    held_mag_we = mag_we;
    held_mag_addr = mag_addr;
    held_mag_wdata = mag_wdata;
    held_chan = chan_req && !chan_gnt;
    held_chan_addr = chan_addr;
    held_b = b_valid && !b_ready;
    held_b_word = {b_x, b_y, b_tag};
    held_abandon = dmrs_start || dmrs_done;

    // Row writes in order; a write the stream could abandon may be missing
    if (mag_req && mag_we && mag_gnt) begin
      writes_seen++;
      while (exp_writes.size() != 0) begin
        next_write = exp_writes[0];
        if (!next_write[264] || next_write[261:0] == {mag_addr, mag_wdata}) begin
          break;
        end
        void'(exp_writes.pop_front());
        skipped++;
      end
      if (exp_writes.size() == 0) begin
        fail($sformatf("unexpected row write to %0d", mag_addr));
      end else begin
        write = exp_writes.pop_front();
        check(mag_addr == write[261:256], $sformatf("row write address %0d, expected %0d", mag_addr, write[261:256]));
        check(mag_wdata == write[255:0], $sformatf("row %0d: %h, expected %h", mag_addr, mag_wdata, write[255:0]));
      end
    end

    // Longest data operation, from track_start to the end of its row write
    if (mag_req && mag_we && mag_gnt && !mon_reseed && taken_cycle >= 0 && !dut.reseed) begin
      longest = (now - taken_cycle + 1 > longest) ? now - taken_cycle + 1 : longest;
    end

    if (mon_done) begin
      dones_seen++;
      swaps_seen += int'(ev_swap);
      while (exp_dones.size() != 0) begin
        next_done = exp_dones[0];
        if (!next_done[12] || {next_done[11:8], next_done[4]} == {mon_group, mon_reseed}) begin
          break;
        end
        void'(exp_dones.pop_front());
        skipped++;
      end
      if (exp_dones.size() == 0) begin
        fail("unexpected mon_done");
      end else begin
        done = exp_dones.pop_front();
        check(mon_group == done[11:8], $sformatf("mon_group %0d, expected %0d", mon_group, done[11:8]));
        check(mon_reseed == done[4], $sformatf("mon_reseed %0d, expected %0d", mon_reseed, done[4]));
        check(ev_swap == done[0], $sformatf("ev_swap %0d for group %0d, expected %0d", ev_swap, mon_group, done[0]));
      end
    end else begin
      check(!ev_swap, "ev_swap without mon_done");
    end

    // busy marks the reseed chain and falls with queue_busy after group 10
    expect_busy = chain_flag && !(queue_prev && !queue_busy);
    if (busy !== expect_busy) begin
      fail($sformatf("busy %0d, expected %0d", busy, expect_busy));
    end
    chain_flag = expect_busy;
    if (dmrs_start) begin
      chain_flag = 1'b0;
    end else if (dmrs_done) begin
      chain_flag = 1'b1;
    end
    queue_prev = queue_busy;

    if ((^{chan_req, mag_req, b_valid, mon_done, ev_swap, busy}) === 1'bx) begin
      fail("control output unknown");
    end
  endtask

  initial begin
    logic [679:0] last_event;
    int last_cycle;
    int unmatched;
    logic [267:0] write;
    logic [15:0] done;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "/var/cache/chukar/unit_track/monitor";
    end
    void'($value$plusargs("a_load=%d", a_load));
    void'($value$plusargs("other_load=%d", other_load));
    void'($value$plusargs("engine_min=%d", engine_min));
    void'($value$plusargs("engine_span=%d", engine_span));
    held_mag = 1'b0;
    held_chan = 1'b0;
    held_b = 1'b0;
    held_abandon = 1'b0;
    unmatched = 0;
    load_files();
    last_event = events[events.size() - 1];
    last_cycle = int'(last_event[671:640]);
    $display("monitor_tb: %s CORDIC, port a load %0d%%, other clients %0d%%, rebuilds of %0d to %0d cycles",
             REAL_CORDIC ? "rtl" : "behavioural", a_load, other_load, engine_min, engine_min + engine_span - 1);
    $display("monitor_tb: %0d events, %0d row writes, %0d completions expected over %0d cycles",
             events.size(), exp_writes.size(), exp_dones.size(), last_cycle);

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
        $display("monitor_tb: cycle %0d, %0d row writes, %0d completions checked, %0d failed",
                 cycle, writes_seen, dones_seen, failed);
      end
    end

    // Everything expected must have happened, optional writes aside
    foreach (exp_writes[i]) begin
      write = exp_writes[i];
      if (!write[264]) begin
        unmatched++;
      end
    end
    foreach (exp_dones[i]) begin
      done = exp_dones[i];
      if (!done[12]) begin
        unmatched++;
      end
    end
    check(unmatched == 0, $sformatf("%0d expected row writes or completions missing", unmatched));
    check(engine_errors == 0, $sformatf("%0d reseed completions while the engine was not ready", engine_errors));

    for (int r = 0; r < 64; r++) begin
      check(u_mag_ram.u_macro.memory[r] == exp_mag[r],
            $sformatf("final row %0d: %h, expected %h", r, u_mag_ram.u_macro.memory[r], exp_mag[r]));
    end

    $display("monitor_tb: %0d row writes, %0d completions, %0d swaps, %0d abandoned items skipped, 64 final rows checked",
             writes_seen, dones_seen, swaps_seen, skipped);
    $display("monitor_tb: longest data operation %0d cycles from track_start", longest);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "monitor_tb failed");
    end
    $finish;
  end

endmodule
