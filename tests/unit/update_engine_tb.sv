// Update engine unit testbench

`timescale 1ns / 1ps

module update_engine_tb;

  parameter int UPDATE_LANES = 2;

  localparam int MAX_OPS = 64;
  localparam int OP_DATA = 1;
  localparam int OP_CHAIN = 2;
  localparam int OP_DATA_ABANDON = 3;
  localparam int OP_CHAIN_ABANDON = 4;
  localparam int OP_DATA_OVERRUN = 5;
  localparam int OP_CHAIN_OVERRUN = 6;
  localparam int OP_DATA_ABANDON_END = 7;
  localparam int OP_CHAIN_ABANDON_END = 8;
  localparam int OP_DATA_REFUSED = 9;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = !clk;

  // Engine inputs
  logic          trk_done = 1'b0;
  logic [3:0]    trk_group = 4'd0;
  logic [15:0]   trk_noise = 16'd256;
  logic          trk_decision = 1'b0;
  logic [127:0]  phase_acc = '0;
  logic [1023:0] before_chan = '0;
  logic [31:0]   before_index = '0;
  logic          mon_done = 1'b0;
  logic [3:0]    mon_group = 4'd0;
  logic          mon_reseed = 1'b0;
  logic          step_taken = 1'b0;
  logic [10:0]   active_bank = '0;
  logic          dmrs_start = 1'b0;
  logic          dmrs_done = 1'b0;
  logic [15:0]   cfg_noise = 16'd256;

  // Noise of the current operation, offered only where the engine must take it
  logic [15:0]   op_noise;

  // Engine outputs
  logic          chan_req;
  logic          chan_we;
  logic [5:0]    chan_addr;
  logic [511:0]  chan_wdata;
  logic          chan_gnt;
  logic [511:0]  chan_rdata;
  logic          inv_req;
  logic          inv_we;
  logic [5:0]    inv_addr;
  logic [255:0]  inv_wdata;
  logic          inv_gnt;
  logic [255:0]  inv_rdata;
  logic          mag_req;
  logic          mag_we;
  logic [5:0]    mag_addr;
  logic [255:0]  mag_wdata;
  logic          mag_gnt;
  logic [255:0]  mag_rdata;
  logic [3:0]    weight_req;
  logic [3:0]    weight_we;
  logic [31:0]   weight_addr;
  logic [127:0]  weight_wdata;
  logic [3:0]    weight_gnt;
  logic          cordic_a_valid;
  logic [1:0]    cordic_a_mode;
  logic [17:0]   cordic_a_x;
  logic [17:0]   cordic_a_y;
  logic [15:0]   cordic_a_angle;
  logic [7:0]    cordic_a_tag;
  logic          cordic_b_valid = 1'b0;
  logic          cordic_b_ready;
  logic [1:0]    cordic_b_mode = 2'd0;
  logic [17:0]   cordic_b_x = '0;
  logic [17:0]   cordic_b_y = '0;
  logic [7:0]    cordic_b_tag = '0;
  logic          res_valid_a;
  logic          res_valid_b;
  logic [7:0]    res_tag;
  logic [17:0]   res_x;
  logic [17:0]   res_y;
  logic [17:0]   res_mag;
  logic [15:0]   res_angle;
  logic [17:0]   res_quot;
  logic          upd_done;
  logic [3:0]    upd_group;
  logic          upd_bank;
  logic [8:0]    upd_cycles;
  logic          upd_cycles_valid;
  logic          upd_start;
  logic [3:0]    upd_start_group;
  logic          queue_busy;
  logic          ev_overrun;
  logic          engine_ready;

  update_engine #(
    .UPDATE_LANES (UPDATE_LANES)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .trk_done         (trk_done),
    .trk_group        (trk_group),
    .trk_noise        (trk_noise),
    .trk_decision     (trk_decision),
    .phase_acc        (phase_acc),
    .before_chan      (before_chan),
    .before_index     (before_index),
    .mon_done         (mon_done),
    .mon_group        (mon_group),
    .mon_reseed       (mon_reseed),
    .step_taken       (step_taken),
    .active_bank      (active_bank),
    .dmrs_start       (dmrs_start),
    .dmrs_done        (dmrs_done),
    .cfg_noise        (cfg_noise),
    .chan_req         (chan_req),
    .chan_we          (chan_we),
    .chan_addr        (chan_addr),
    .chan_wdata       (chan_wdata),
    .chan_gnt         (chan_gnt),
    .chan_rdata       (chan_rdata),
    .inv_req          (inv_req),
    .inv_we           (inv_we),
    .inv_addr         (inv_addr),
    .inv_wdata        (inv_wdata),
    .inv_gnt          (inv_gnt),
    .inv_rdata        (inv_rdata),
    .mag_req          (mag_req),
    .mag_we           (mag_we),
    .mag_addr         (mag_addr),
    .mag_wdata        (mag_wdata),
    .mag_gnt          (mag_gnt),
    .mag_rdata        (mag_rdata),
    .weight_req       (weight_req),
    .weight_we        (weight_we),
    .weight_addr      (weight_addr),
    .weight_wdata     (weight_wdata),
    .weight_gnt       (weight_gnt),
    .cordic_a_valid   (cordic_a_valid),
    .cordic_a_mode    (cordic_a_mode),
    .cordic_a_x       (cordic_a_x),
    .cordic_a_y       (cordic_a_y),
    .cordic_a_angle   (cordic_a_angle),
    .cordic_a_tag     (cordic_a_tag),
    .cordic_res_valid_a (res_valid_a),
    .cordic_res_tag   (res_tag),
    .cordic_res_x     (res_x),
    .cordic_res_y     (res_y),
    .cordic_res_angle (res_angle),
    .cordic_res_quot  (res_quot),
    .upd_done         (upd_done),
    .upd_group        (upd_group),
    .upd_bank         (upd_bank),
    .upd_cycles       (upd_cycles),
    .upd_cycles_valid (upd_cycles_valid),
    .upd_start        (upd_start),
    .upd_start_group  (upd_start_group),
    .queue_busy       (queue_busy),
    .ev_overrun       (ev_overrun),
    .engine_ready     (engine_ready)
  );

  // CORDIC, real unit or the behavioural model of the specification
`ifdef BEHAVIOURAL_CORDIC
  update_tb_cordic u_cordic (
`else
  cordic u_cordic (
`endif
    .clk         (clk),
    .rst         (rst),
    .a_valid     (cordic_a_valid),
    .a_mode      (cordic_a_mode),
    .a_x         (cordic_a_x),
    .a_y         (cordic_a_y),
    .a_angle     (cordic_a_angle),
    .a_tag       (cordic_a_tag),
    .b_valid     (cordic_b_valid),
    .b_ready     (cordic_b_ready),
    .b_mode      (cordic_b_mode),
    .b_x         (cordic_b_x),
    .b_y         (cordic_b_y),
    .b_angle     (16'd0),
    .b_tag       (cordic_b_tag),
    .res_valid_a (res_valid_a),
    .res_valid_b (res_valid_b),
    .res_tag     (res_tag),
    .res_x       (res_x),
    .res_y       (res_y),
    .res_mag     (res_mag),
    .res_angle   (res_angle),
    .res_quot    (res_quot)
  );

  // Competing clients: grants are withheld at random and the macro is then
  // read by someone else, so rdata changes under the engine.
  logic        chan_deny;
  logic        inv_deny;
  logic        mag_deny;
  logic [3:0]  weight_deny;
  logic [5:0]  foreign_row;
  logic [7:0]  foreign_word;
  int          weight_burst [4];
  int          deny_percent = 25;

  assign chan_gnt = chan_req && !chan_deny;
  assign inv_gnt = inv_req && !inv_deny;
  assign mag_gnt = mag_req && !mag_deny;
  for (genvar l = 0; l < 4; l++) begin : g_gnt
    assign weight_gnt[l] = weight_req[l] && !weight_deny[l];
  end

  always @(posedge clk) begin
    chan_deny <= ($urandom_range(99) < deny_percent);
    inv_deny <= ($urandom_range(99) < deny_percent);
    mag_deny <= ($urandom_range(99) < deny_percent);
    foreign_row <= 6'($urandom_range(43));
    foreign_word <= 8'($urandom);
    for (int l = 0; l < 4; l++) begin
      if (weight_burst[l] > 0) begin
        weight_burst[l] <= weight_burst[l] - 1;
      end else if ($urandom_range(999) < 10 * deny_percent / 25) begin
        weight_burst[l] <= 8;
      end
      weight_deny[l] <= weight_burst[l] > 0;
    end
  end

  initial begin
    for (int l = 0; l < 4; l++) begin
      weight_burst[l] = 0;
    end
  end

  // Memories through the real wrappers
  logic         chan_ce;
  logic         chan_we_m;
  logic [5:0]   chan_addr_m;
  logic         inv_ce;
  logic         inv_we_m;
  logic [5:0]   inv_addr_m;
  logic         mag_ce;
  logic [5:0]   mag_addr_m;
  logic [3:0]   weight_ce;
  logic [3:0]   weight_we_m;
  logic [7:0]   weight_addr_m [4];

  assign chan_ce = chan_req || chan_deny;
  assign chan_we_m = chan_gnt ? chan_we : 1'b0;
  assign chan_addr_m = chan_gnt ? chan_addr : foreign_row;
  assign inv_ce = inv_req || inv_deny;
  assign inv_we_m = inv_gnt ? inv_we : 1'b0;
  assign inv_addr_m = inv_gnt ? inv_addr : 6'(foreign_row % 11);
  assign mag_ce = mag_req || mag_deny;
  assign mag_addr_m = mag_gnt ? mag_addr : 6'(foreign_row % 11);

  sram_64x256 u_chan_ram0 (
    .clk   (clk),
    .ce    (chan_ce),
    .we    (chan_we_m),
    .addr  (chan_addr_m),
    .wdata (chan_wdata[255:0]),
    .rdata (chan_rdata[255:0])
  );

  sram_64x256 u_chan_ram1 (
    .clk   (clk),
    .ce    (chan_ce),
    .we    (chan_we_m),
    .addr  (chan_addr_m),
    .wdata (chan_wdata[511:256]),
    .rdata (chan_rdata[511:256])
  );

  sram_64x256 u_inv_ram (
    .clk   (clk),
    .ce    (inv_ce),
    .we    (inv_we_m),
    .addr  (inv_addr_m),
    .wdata (inv_wdata),
    .rdata (inv_rdata)
  );

  sram_64x256 u_mag_ram (
    .clk   (clk),
    .ce    (mag_ce),
    .we    (mag_gnt ? mag_we : 1'b0),
    .addr  (mag_addr_m),
    .wdata (mag_wdata),
    .rdata (mag_rdata)
  );

  for (genvar l = 0; l < 4; l++) begin : u_weight_ram
    logic [31:0] rdata;

    assign weight_ce[l] = weight_req[l] || weight_deny[l];
    assign weight_we_m[l] = weight_gnt[l] ? weight_we[l] : 1'b0;
    assign weight_addr_m[l] = weight_gnt[l] ? weight_addr[8 * l +: 8] : foreign_word;

    sram_256x32 u_ram (
      .clk   (clk),
      .ce    (weight_ce[l]),
      .we    (weight_we_m[l]),
      .addr  (weight_addr_m[l]),
      .wdata (weight_wdata[32 * l +: 32]),
      .rdata (rdata)
    );
  end

  // Monitor traffic on CORDIC port b, which must never reach the engine
  always @(posedge clk) begin
    if (rst) begin
      cordic_b_valid <= 1'b0;
    end else if (!cordic_b_valid || cordic_b_ready) begin
      cordic_b_valid <= ($urandom_range(99) < 20);
      cordic_b_mode <= 2'd0;
      cordic_b_x <= 18'($urandom);
      cordic_b_y <= 18'($urandom);
      cordic_b_tag <= 8'($urandom);
    end
  end

  // Stimulus and expectations
  string        case_dir;
  int           nops;
  int           errors = 0;
  int           bound = 0;
  longint       cycle = 0;
  logic [511:0] init_chan [44];
  logic [255:0] init_mag [11];
  logic [255:0] init_inv [11];
  logic [31:0]  init_weight [1024];
  logic [1279:0] ops [MAX_OPS];
  logic [103:0] exp_upd [MAX_OPS];
  logic [511:0] exp_chan [MAX_OPS * 44];
  logic [255:0] exp_inv [MAX_OPS * 11];
  logic [31:0]  exp_weight [MAX_OPS * 1024];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Record every completion and overrun
  int          upd_count = 0;
  logic [3:0]  upd_seen_group [1024];
  logic        upd_seen_bank [1024];
  longint      upd_seen_cycle [1024];
  logic [8:0]  upd_seen_cycles [1024];
  logic        upd_seen_valid [1024];
  int          overrun_count = 0;
  longint      decision_cycle = 0;
  longint      start_cycle = 0;
  int          worst_total = 0;
  int          worst_after_start = 0;
  int          worst_reseed = 0;
  int          chain_rise_errors = 0;

  always @(posedge clk) begin
    if (!rst && upd_done) begin
      if (upd_count < 1024) begin
        upd_seen_group[upd_count] <= upd_group;
        upd_seen_bank[upd_count] <= upd_bank;
        upd_seen_cycle[upd_count] <= cycle;
        upd_seen_cycles[upd_count] <= upd_cycles;
        upd_seen_valid[upd_count] <= upd_cycles_valid;
      end
      upd_count <= upd_count + 1;
    end
    if (!rst && ev_overrun) begin
      overrun_count <= overrun_count + 1;
    end
  end

  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  task automatic scramble_snapshot();
    for (int i = 0; i < 32; i++) begin
      before_chan[32 * i +: 32] = $urandom;
    end
    phase_acc = {$urandom, $urandom, $urandom, $urandom};
    before_index = $urandom;
    trk_noise = 16'($urandom);
    cfg_noise = 16'($urandom);
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR: %s", message);
  endtask

  // Raise dmrs_start in the cycle the running rebuild finishes
  task automatic abandon_at_finish(int index, int limit);
    int waited;

    waited = 0;
    while (!dut.finish && waited < limit) begin
      tick();
      waited++;
    end
    if (!dut.finish) begin
      fail($sformatf("op %0d: rebuild never reached its last cycle", index));
    end
    dmrs_start = 1'b1;
    tick();
    dmrs_start = 1'b0;
  endtask

  task automatic wait_updates(int count, int limit);
    int waited;

    waited = 0;
    while (upd_count < count && waited < limit) begin
      tick();
      waited++;
    end
  endtask

  // Data rebuild requested by tracker and monitor
  task automatic run_data(int index, logic [1279:0] op, int code);
    int group;
    int delay_trk;
    int delay_mon;
    int param;
    int first_upd;
    longint request;

    group = int'(op[1223:1216]);
    delay_trk = int'(op[1247:1232]);
    delay_mon = int'(op[1263:1248]);
    param = int'(op[1279:1264]);
    first_upd = upd_count;
    decision_cycle = cycle;
    trk_decision = 1'b1;
    // the monitor takes the step of the group's last tracked subcarrier before the tracker ends
    if (code != OP_DATA_REFUSED) begin
      step_taken = 1'b1;
      mon_group = 4'(group);
    end
    tick();
    trk_decision = 1'b0;
    step_taken = 1'b0;
    for (int c = 1; c <= 60; c++) begin
      if (c == delay_trk) begin
        trk_done = 1'b1;
        trk_group = 4'(group);
        trk_noise = op_noise;
        before_chan = op[1023:0];
        phase_acc = op[1151:1024];
        before_index = op[1183:1152];
      end
      if (c == delay_mon) begin
        mon_done = 1'b1;
        mon_group = 4'(group);
        mon_reseed = 1'b0;
      end
      if (c == delay_trk || c == delay_mon) begin
        request = cycle;
      end
      tick();
      if (trk_done) begin
        scramble_snapshot();
      end
      trk_done = 1'b0;
      mon_done = 1'b0;
      trk_group = 4'($urandom_range(10));
      mon_group = 4'($urandom_range(10));
    end
    start_cycle = (delay_trk > delay_mon) ? decision_cycle + delay_trk : decision_cycle + delay_mon;
    if (code == OP_DATA_REFUSED) begin
      // no rebuild may start or end, and no group may be held
      while (cycle < start_cycle + 400) begin
        tick();
        if (upd_start) begin
          fail($sformatf("op %0d: refused step of group %0d started a rebuild", index, group));
        end
      end
      return;
    end
    if (code == OP_DATA_ABANDON) begin
      // cut the rebuild short while it only reads
      while (cycle < start_cycle + param) begin
        tick();
      end
      dmrs_start = 1'b1;
      tick();
      dmrs_start = 1'b0;
      tick(900);
      if (upd_count != first_upd) begin
        fail($sformatf("op %0d: abandoned rebuild completed", index));
      end
      return;
    end
    if (code == OP_DATA_ABANDON_END) begin
      abandon_at_finish(index, 3000);
      tick(900);
      if (upd_count != first_upd) begin
        fail($sformatf("op %0d: rebuild abandoned in its last cycle reported upd_done", index));
      end
      return;
    end
    if (code == OP_DATA_OVERRUN) begin
      // a second end of group while busy is refused and does not restart the count
      while (cycle < start_cycle + param && upd_count == first_upd) begin
        tick();
      end
      if (upd_count == first_upd) begin
        trk_decision = 1'b1;
        trk_done = 1'b1;
        trk_group = 4'((group + 1) % 11);
        scramble_snapshot();
        tick();
        trk_decision = 1'b0;
        trk_done = 1'b0;
      end else begin
        fail($sformatf("op %0d: rebuild ended before the overrun probe", index));
      end
    end
    wait_updates(first_upd + 1, 3000);
    if (upd_count != first_upd + 1) begin
      fail($sformatf("op %0d: no completion for group %0d", index, group));
      return;
    end
    begin
      longint total;
      total = upd_seen_cycle[first_upd] - decision_cycle;
      $display("op %0d data group %0d: %0d cycles from decision, %0d from request, upd_cycles %0d",
               index, group, total, upd_seen_cycle[first_upd] - request, upd_seen_cycles[first_upd]);
      if (!upd_seen_valid[first_upd] || longint'(upd_seen_cycles[first_upd]) != total) begin
        fail($sformatf("op %0d: upd_cycles %0d valid %0d, measured %0d", index, upd_seen_cycles[first_upd],
                       upd_seen_valid[first_upd], total));
      end
      if (total > worst_total) begin
        worst_total = int'(total);
      end
      if (int'(upd_seen_cycle[first_upd] - request) > worst_after_start) begin
        worst_after_start = int'(upd_seen_cycle[first_upd] - request);
      end
      if (bound != 0 && total > bound) begin
        fail($sformatf("op %0d: update took %0d cycles, bound %0d", index, total, bound));
      end
    end
  endtask

  // Reseed chain after a complete DMRS block
  task automatic run_chain(int index, logic [1279:0] op, int code);
    int delay_mon;
    int param;
    int first_upd;
    int groups;
    longint sent [11];

    delay_mon = int'(op[1263:1248]);
    param = int'(op[1279:1264]);
    first_upd = upd_count;
    groups = (code == OP_CHAIN_ABANDON || code == OP_CHAIN_ABANDON_END) ? param + 1 : 11;

    // End the block with its noise in force, then change it
    cfg_noise = op_noise;
    dmrs_done = 1'b1;
    tick();
    dmrs_done = 1'b0;
    cfg_noise = 16'($urandom);
    for (int g = 0; g < groups; g++) begin
      tick(delay_mon);
      if (code == OP_CHAIN_ABANDON || code == OP_CHAIN_ABANDON_END) begin
        wait_updates(first_upd + g, 3000);
      end
      for (int w = 0; !engine_ready && w < 3000; w++) begin
        tick();
      end
      if (!engine_ready) begin
        fail($sformatf("op %0d: engine_ready stuck low before group %0d", index, g));
      end
      mon_done = 1'b1;
      mon_group = 4'(g);
      mon_reseed = 1'b1;
      sent[g] = cycle;
      tick();
      mon_done = 1'b0;
      mon_reseed = 1'b0;
      if (!queue_busy) begin
        fail($sformatf("op %0d: queue_busy low after reseed of group %0d", index, g));
      end
      if (code == OP_CHAIN_OVERRUN && g == param) begin
        trk_decision = 1'b1;
        trk_done = 1'b1;
        trk_group = 4'(g);
        tick();
        trk_decision = 1'b0;
        trk_done = 1'b0;
      end
    end
    if (code == OP_CHAIN_ABANDON || code == OP_CHAIN_ABANDON_END) begin
      if (code == OP_CHAIN_ABANDON_END) begin
        abandon_at_finish(index, 3000);
      end else begin
        tick(5);
        dmrs_start = 1'b1;
        tick();
        dmrs_start = 1'b0;
      end
      if (queue_busy) begin
        fail($sformatf("op %0d: queue_busy still high after abandon", index));
      end
      tick(900);
      return;
    end
    wait_updates(first_upd + 11, 11 * 1500);
    tick();
    if (queue_busy) begin
      fail($sformatf("op %0d: queue_busy still high after the chain", index));
    end
    for (int g = 0; g < 11 && first_upd + g < upd_count; g++) begin
      int span;
      span = int'(upd_seen_cycle[first_upd + g] - ((g == 0 || sent[g] > upd_seen_cycle[first_upd + g - 1])
                                                   ? sent[g] : upd_seen_cycle[first_upd + g - 1]));
      if (span > worst_reseed) begin
        worst_reseed = span;
      end
      if (upd_seen_valid[first_upd + g]) begin
        fail($sformatf("op %0d: upd_cycles_valid on a reseed rebuild", index));
      end
    end
    $display("op %0d chain: %0d rebuilds, last at %0d cycles after the first request", index,
             upd_count - first_upd, upd_seen_cycle[upd_count - 1] - sent[0]);
  endtask

  // Compare the memories with the reference
  task automatic check_memory(int index);
    int bad;

    bad = 0;
    for (int r = 0; r < 44; r++) begin
      logic [511:0] row;
      row = {u_chan_ram1.u_macro.memory[r], u_chan_ram0.u_macro.memory[r]};
      if (row !== exp_chan[index * 44 + r]) begin
        if (bad < 4) begin
          $display("  chan row %0d: got %h", r, row);
          $display("  chan row %0d: exp %h", r, exp_chan[index * 44 + r]);
        end
        bad++;
      end
    end
    for (int g = 0; g < 11; g++) begin
      if (u_inv_ram.u_macro.memory[g] !== exp_inv[index * 11 + g]) begin
        if (bad < 4) begin
          $display("  inv row %0d: got %h", g, u_inv_ram.u_macro.memory[g]);
          $display("  inv row %0d: exp %h", g, exp_inv[index * 11 + g]);
        end
        bad++;
      end
    end
    for (int a = 0; a < 256; a++) begin
      logic [31:0] word [4];
      word[0] = u_weight_ram[0].u_ram.u_macro.memory[a];
      word[1] = u_weight_ram[1].u_ram.u_macro.memory[a];
      word[2] = u_weight_ram[2].u_ram.u_macro.memory[a];
      word[3] = u_weight_ram[3].u_ram.u_macro.memory[a];
      for (int l = 0; l < 4; l++) begin
        if (word[l] !== exp_weight[index * 1024 + l * 256 + a]) begin
          if (bad < 8) begin
            $display("  weight layer %0d bank %0d group %0d tap %0d: got %h exp %h", l, a >> 7, (a >> 3) & 15,
                     a & 7, word[l], exp_weight[index * 1024 + l * 256 + a]);
          end
          bad++;
        end
      end
    end
    if (bad != 0) begin
      fail($sformatf("op %0d: %0d memory words differ from the reference", index, bad));
    end
  endtask

  task automatic check_events(int index, int first_upd, int first_overrun);
    int count;
    logic expect_overrun;

    count = int'(exp_upd[index][7:0]);
    expect_overrun = exp_upd[index][8];
    if (upd_count - first_upd != count) begin
      fail($sformatf("op %0d: %0d completions, expected %0d", index, upd_count - first_upd, count));
    end
    for (int n = 0; n < count && first_upd + n < upd_count; n++) begin
      logic [3:0] group;
      logic       bank;
      group = exp_upd[index][16 + 8 * n +: 4];
      bank = exp_upd[index][20 + 8 * n];
      if (upd_seen_group[first_upd + n] != group || upd_seen_bank[first_upd + n] != bank) begin
        fail($sformatf("op %0d: completion %0d for group %0d bank %0d, expected group %0d bank %0d", index, n,
                       upd_seen_group[first_upd + n], upd_seen_bank[first_upd + n], group, bank));
      end
    end
    if (expect_overrun && overrun_count == first_overrun) begin
      fail($sformatf("op %0d: no overrun event", index));
    end
    if (!expect_overrun && overrun_count != first_overrun) begin
      fail($sformatf("op %0d: unexpected overrun event", index));
    end
  endtask

  initial begin
    int fd;
    int status;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "FAIL: no +case=DIR given");
    end
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("deny=%d", deny_percent));
    fd = $fopen({case_dir, "/count.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "FAIL: cannot open %s/count.txt", case_dir);
    end
    status = $fscanf(fd, "%d", nops);
    $fclose(fd);
    if (status != 1 || nops < 1 || nops > MAX_OPS) begin
      $fatal(1, "FAIL: bad operation count in %s", case_dir);
    end
    $readmemh({case_dir, "/init_chan.hex"}, init_chan);
    $readmemh({case_dir, "/init_mag.hex"}, init_mag);
    $readmemh({case_dir, "/init_inv.hex"}, init_inv);
    $readmemh({case_dir, "/init_weight.hex"}, init_weight);
    $readmemh({case_dir, "/ops.hex"}, ops, 0, nops - 1);
    $readmemh({case_dir, "/exp_upd.hex"}, exp_upd, 0, nops - 1);
    $readmemh({case_dir, "/exp_chan.hex"}, exp_chan, 0, nops * 44 - 1);
    $readmemh({case_dir, "/exp_inv.hex"}, exp_inv, 0, nops * 11 - 1);
    $readmemh({case_dir, "/exp_weight.hex"}, exp_weight, 0, nops * 1024 - 1);
    if (exp_weight[nops * 1024 - 1] === 'x || ops[nops - 1] === 'x) begin
      $fatal(1, "FAIL: expectation files of %s are incomplete", case_dir);
    end

    // load the memories
    for (int r = 0; r < 44; r++) begin
      u_chan_ram0.u_macro.memory[r] = init_chan[r][255:0];
      u_chan_ram1.u_macro.memory[r] = init_chan[r][511:256];
    end
    for (int g = 0; g < 11; g++) begin
      u_mag_ram.u_macro.memory[g] = init_mag[g];
      u_inv_ram.u_macro.memory[g] = init_inv[g];
    end
    for (int a = 0; a < 256; a++) begin
      u_weight_ram[0].u_ram.u_macro.memory[a] = init_weight[a];
      u_weight_ram[1].u_ram.u_macro.memory[a] = init_weight[256 + a];
      u_weight_ram[2].u_ram.u_macro.memory[a] = init_weight[512 + a];
      u_weight_ram[3].u_ram.u_macro.memory[a] = init_weight[768 + a];
    end

    $display("update_engine_tb: %0d lanes, %0d operations from %s", UPDATE_LANES, nops, case_dir);
    scramble_snapshot();
    tick(4);
    rst = 1'b0;
    tick(10);

    for (int i = 0; i < nops; i++) begin
      logic [1279:0] op;
      int code;
      int first_upd;
      int first_overrun;

      op = ops[i];
      code = int'(op[1231:1224]);
      active_bank = op[1210:1200];
      op_noise = op[1199:1184];
      scramble_snapshot();
      first_upd = upd_count;
      first_overrun = overrun_count;
      case (code)
        OP_DATA, OP_DATA_ABANDON, OP_DATA_OVERRUN, OP_DATA_ABANDON_END, OP_DATA_REFUSED: run_data(i, op, code);
        OP_CHAIN, OP_CHAIN_ABANDON, OP_CHAIN_OVERRUN, OP_CHAIN_ABANDON_END: run_chain(i, op, code);
        default: fail($sformatf("op %0d: unknown code %0d", i, code));
      endcase
      tick(20);
      check_events(i, first_upd, first_overrun);
      check_memory(i);
      $display("op %0d code %0d checked, %0d errors so far", i, code, errors);
    end

    $display("schedule: %0d lanes, worst %0d cycles from decision to upd_done, %0d from request, %0d per reseed rebuild",
             UPDATE_LANES, worst_total, worst_after_start, worst_reseed);
    if (errors == 0) begin
      $display("PASS: update_engine_tb, %0d operations, %0d rebuilds", nops, upd_count);
      $finish;
    end else begin
      $fatal(1, "FAIL: update_engine_tb, %0d errors", errors);
    end
  end

  // Phase trace of the engine, with +trace
  logic trace = 1'b0;
  initial trace = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace && (dut.phase != $past(dut.phase) || dut.launch || dut.finish || dut.div_go || dut.d_write
                  || (dut.wb_state != $past(dut.wb_state)) || dut.p_min_ok != $past(dut.p_min_ok))) begin
      $display("trace %0d: phase %0d launch %0d finish %0d div %0d dwrite %0d wb %0d pmin %0d", cycle, dut.phase,
               dut.launch, dut.finish, dut.div_go, dut.d_write, dut.wb_state, dut.p_min_ok);
    end
  end

  // Watchdog
  initial begin
    #2000000;
    $fatal(1, "FAIL: update_engine_tb timed out");
  end

endmodule

`ifdef BEHAVIOURAL_CORDIC
// Behavioural CORDIC with the specification's numerics and a 10-cycle latency
module update_tb_cordic (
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

  typedef struct packed {
    logic        valid_a;
    logic        valid_b;
    logic [7:0]  tag;
    logic [17:0] x;
    logic [17:0] y;
    logic [17:0] mag;
    logic [15:0] angle;
    logic [17:0] quot;
  } result_t;

  localparam int ATAN [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

  result_t pipe [10];

  function automatic longint rnd18(longint value);
    return (value + 131072) >>> 18;
  endfunction

  function automatic logic [17:0] sat18(longint value);
    if (value > 131071) return 18'h1FFFF;
    if (value < -131072) return 18'h20000;
    return 18'(value);
  endfunction

  function automatic result_t compute(logic [1:0] mode, logic [17:0] x_in, logic [17:0] y_in,
                                      logic [15:0] angle);
    result_t out;
    longint x;
    longint y;
    longint z;
    longint nx;
    longint ny;
    longint d;

    out = '0;
    x = longint'($signed(x_in)) * 8;
    y = longint'($signed(y_in)) * 8;
    if (mode == 2'd2) begin
      d = longint'($signed(x_in));
      y = 65536;
      z = 0;
      for (int i = 0; i < 16; i++) begin
        if (y >= 0) begin
          y = y - (d >>> i);
          z = z + (65536 >>> i);
        end else begin
          y = y + (d >>> i);
          z = z - (65536 >>> i);
        end
      end
      out.quot = 18'(z);
    end else if (mode == 2'd1) begin
      z = longint'(angle);
      if (z >= 16384 && z < 49152) begin
        x = -x;
        y = -y;
        z = (z - 32768) & 65535;
      end
      if (z >= 32768) z = z - 65536;
      for (int i = 0; i < 16; i++) begin
        if (z >= 0) begin
          nx = x - (y >>> i);
          ny = y + (x >>> i);
          z = z - ATAN[i];
        end else begin
          nx = x + (y >>> i);
          ny = y - (x >>> i);
          z = z + ATAN[i];
        end
        x = nx;
        y = ny;
      end
      out.x = sat18(rnd18(x * 19898));
      out.y = sat18(rnd18(y * 19898));
    end else begin
      z = 0;
      if (x_in == 0 && y_in == 0) begin
        return out;
      end
      if (x < 0) begin
        x = -x;
        y = -y;
        z = 32768;
      end
      for (int i = 0; i < 16; i++) begin
        if (y >= 0) begin
          nx = x + (y >>> i);
          ny = y - (x >>> i);
          z = z + ATAN[i];
        end else begin
          nx = x - (y >>> i);
          ny = y + (x >>> i);
          z = z - ATAN[i];
        end
        x = nx;
        y = ny;
      end
      out.mag = (rnd18(x * 19898) > 262143) ? 18'h3FFFF : 18'(rnd18(x * 19898));
      out.angle = 16'(z);
    end
    return out;
  endfunction

  assign b_ready = !a_valid;

  always @(posedge clk) begin
    result_t next;

    next = '0;
    if (a_valid) begin
      next = compute(a_mode, a_x, a_y, a_angle);
      next.valid_a = 1'b1;
      next.tag = a_tag;
    end else if (b_valid) begin
      next = compute(b_mode, b_x, b_y, b_angle);
      next.valid_b = 1'b1;
      next.tag = b_tag;
    end
    if (rst) begin
      next.valid_a = 1'b0;
      next.valid_b = 1'b0;
    end
    pipe[0] <= next;
    for (int s = 1; s < 10; s++) begin
      pipe[s] <= pipe[s - 1];
    end
  end

  assign res_valid_a = pipe[9].valid_a;
  assign res_valid_b = pipe[9].valid_b;
  assign res_tag = pipe[9].tag;
  assign res_x = pipe[9].x;
  assign res_y = pipe[9].y;
  assign res_mag = pipe[9].mag;
  assign res_angle = pipe[9].angle;
  assign res_quot = pipe[9].quot;

endmodule
`endif
