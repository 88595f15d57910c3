// Datapath unit testbench: ingress, four detection lanes and egress

`timescale 1ns/1ps

module datapath_tb;

  localparam int STIM_DEPTH = 262144;
  localparam int EXPECT_DEPTH = 131072;
  localparam int EVENT_BITS = 472;
  localparam int PAYLOAD_BITS = 432;
  localparam int PROGRESS = 10000;

  localparam int KIND_SYM = 1;
  localparam int KIND_TRACK = 2;
  localparam int KIND_WLOAD = 3;
  localparam int KIND_DBEAT = 4;
  localparam int KIND_DSTART = 5;
  localparam int KIND_DDONE = 6;
  localparam int KIND_DABORT = 7;
  localparam int KIND_BROKEN = 8;
  localparam int KIND_SYMLEN = 9;
  localparam int KIND_GAP = 10;
  localparam int KIND_SYMSTART = 11;
  localparam int KIND_GROUPSTATE = 12;
  localparam int KINDS = 12;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Stimulus
  logic        rst;
  logic        beam_valid;
  logic        beam_first;
  logic        beam_dmrs;
  logic [47:0] beam_data;
  logic        upd_done;
  logic [3:0]  upd_group;
  logic        upd_bank;
  logic        queue_busy;
  logic        scan_en;

  assign scan_en = 1'b0;

  // Ingress
  logic         bcast_valid;
  logic [2:0]   bcast_tap;
  logic [2:0]   bcast_next_tap;
  logic [23:0]  bcast_sample;
  logic         out_valid;
  logic         out_first;
  logic         out_zero;
  logic         wload_start;
  logic         wload_bank;
  logic [3:0]   wload_group;
  logic [383:0] sample_row;
  logic         track_start;
  logic [3:0]   track_group;
  logic [1:0]   track_index;
  logic [10:0]  active_bank;
  logic [10:0]  seeded;
  logic [31:0]  cur_index;
  logic         dmrs_beat;
  logic [47:0]  dmrs_data;
  logic [8:0]   dmrs_count;
  logic         dmrs_start;
  logic         dmrs_done;
  logic         dmrs_abort;
  logic         symbol_start;
  logic         ev_broken;
  logic         ev_symlen;
  logic         ev_dmrs_broken;
  logic         ev_dmrs_gap;
  logic         mag_req;
  logic         mag_we;
  logic [5:0]   mag_addr;
  logic [255:0] mag_wdata;
  logic [255:0] mag_rdata;

  ingress u_ingress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beam_valid     (beam_valid),
    .beam_first     (beam_first),
    .beam_dmrs      (beam_dmrs),
    .beam_data      (beam_data),
    .upd_done       (upd_done),
    .upd_group      (upd_group),
    .upd_bank       (upd_bank),
    .upd_start      (1'b0),
    .upd_start_group (4'd0),
    .queue_busy     (queue_busy),
    .bcast_valid    (bcast_valid),
    .bcast_tap      (bcast_tap),
    .bcast_next_tap (bcast_next_tap),
    .bcast_sample   (bcast_sample),
    .out_valid      (out_valid),
    .out_first      (out_first),
    .out_zero       (out_zero),
    .wload_start    (wload_start),
    .wload_bank     (wload_bank),
    .wload_group    (wload_group),
    .sample_row     (sample_row),
    .track_start    (track_start),
    .track_group    (track_group),
    .track_index    (track_index),
    .active_bank    (active_bank),
    .seeded         (seeded),
    .cur_index      (cur_index),
    .dmrs_beat      (dmrs_beat),
    .dmrs_data      (dmrs_data),
    .dmrs_count     (dmrs_count),
    .dmrs_start     (dmrs_start),
    .dmrs_done      (dmrs_done),
    .dmrs_abort     (dmrs_abort),
    .symbol_start   (symbol_start),
    .ev_broken      (ev_broken),
    .ev_symlen      (ev_symlen),
    .ev_dmrs_broken (ev_dmrs_broken),
    .ev_dmrs_gap    (ev_dmrs_gap),
    .mag_req        (mag_req),
    .mag_we         (mag_we),
    .mag_addr       (mag_addr),
    .mag_wdata      (mag_wdata),
    .mag_rdata      (mag_rdata)
  );

  // Register stage of the top between ingress and lanes
  logic        lane_bcast_valid;
  logic [2:0]  lane_bcast_tap;
  logic [2:0]  lane_bcast_next_tap;
  logic [23:0] lane_bcast_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_bcast_valid <= 1'b0;
    end else begin
      lane_bcast_valid <= bcast_valid;
    end
    lane_bcast_tap <= bcast_tap;
    lane_bcast_next_tap <= bcast_next_tap;
    lane_bcast_sample <= bcast_sample;
  end

  // Magnitude memory, read in cycle t, data in cycle t + 2
  logic [255:0] mag_memory [0:63];
  logic [255:0] mag_macro;

  always_ff @(posedge clk) begin
    if (mag_req && !mag_we) begin
      mag_macro <= mag_memory[mag_addr];
    end
    mag_rdata <= mag_macro;
  end

  // Lanes and their weight memories
  logic [3:0]       lane_valid;
  logic [3:0][23:0] lane_result;
  logic [3:0]       weight_req;
  logic [3:0]       weight_we;
  logic [3:0][7:0]  weight_addr;
  logic [3:0][31:0] weight_wdata;
  logic [3:0][31:0] weight_rdata;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [31:0] memory [0:255];
    logic [31:0] macro;

    always_ff @(posedge clk) begin
      if (weight_req[l] && !weight_we[l]) begin
        macro <= memory[weight_addr[l]];
      end
      weight_rdata[l] <= macro;
    end

    detect_lane #(
      .LANE (l)
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .bcast_valid  (lane_bcast_valid),
      .bcast_tap    (lane_bcast_tap),
      .bcast_next_tap (lane_bcast_next_tap),
      .bcast_sample (lane_bcast_sample),
      .wload_start  (wload_start),
      .wload_bank   (wload_bank),
      .wload_group  (wload_group),
      .weight_req   (weight_req[l]),
      .weight_we    (weight_we[l]),
      .weight_addr  (weight_addr[l]),
      .weight_wdata (weight_wdata[l]),
      .weight_rdata (weight_rdata[l]),
      .result_valid (lane_valid[l]),
      .result       (lane_result[l])
    );
  end

  // Egress
  logic        sym_valid;
  logic        sym_first;
  logic [95:0] sym_data;

  egress u_egress (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lane_valid   (lane_valid),
    .lane_result0 (lane_result[0]),
    .lane_result1 (lane_result[1]),
    .lane_result2 (lane_result[2]),
    .lane_result3 (lane_result[3]),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_zero     (out_zero),
    .sym_valid    (sym_valid),
    .sym_first    (sym_first),
    .sym_data     (sym_data)
  );

  // Case files
  logic [59:0]           stim [0:STIM_DEPTH-1];
  logic [EVENT_BITS-1:0] expect_list [0:EXPECT_DEPTH-1];
  string                 folder;
  int                    stim_count;
  int                    expect_count;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_SYM:        return "sym";
      KIND_TRACK:      return "track";
      KIND_WLOAD:      return "wload";
      KIND_DBEAT:      return "dmrs_beat";
      KIND_DSTART:     return "dmrs_start";
      KIND_DDONE:      return "dmrs_done";
      KIND_DABORT:     return "dmrs_abort";
      KIND_BROKEN:     return "ev_broken";
      KIND_SYMLEN:     return "ev_symlen";
      KIND_GAP:        return "ev_dmrs_gap";
      KIND_SYMSTART:   return "symbol_start";
      KIND_GROUPSTATE: return "group_state";
      default:         return "unknown";
    endcase
  endfunction

  // Observed events of the current cycle
  function automatic logic [PAYLOAD_BITS-1:0] observed_payload(int kind);
    case (kind)
      KIND_SYM:        return PAYLOAD_BITS'({sym_first, sym_data});
      KIND_TRACK:      return PAYLOAD_BITS'({cur_index, track_group, track_index, sample_row});
      KIND_WLOAD:      return PAYLOAD_BITS'({wload_bank, wload_group});
      KIND_DBEAT:      return PAYLOAD_BITS'({dmrs_count, dmrs_data});
      KIND_GROUPSTATE: return PAYLOAD_BITS'({seeded, active_bank});
      default:         return PAYLOAD_BITS'(0);
    endcase
  endfunction

  logic [21:0] state_before;

  function automatic logic observed(int kind);
    case (kind)
      KIND_SYM:        return sym_valid;
      KIND_TRACK:      return track_start;
      KIND_WLOAD:      return wload_start;
      KIND_DBEAT:      return dmrs_beat;
      KIND_DSTART:     return dmrs_start;
      KIND_DDONE:      return dmrs_done;
      KIND_DABORT:     return dmrs_abort;
      KIND_BROKEN:     return ev_broken;
      KIND_SYMLEN:     return ev_symlen;
      KIND_GAP:        return ev_dmrs_gap;
      KIND_SYMSTART:   return symbol_start;
      KIND_GROUPSTATE: return {seeded, active_bank} != state_before;
      default:         return 1'b0;
    endcase
  endfunction

  int cycle;
  int pointer;
  int errors;
  int checked;
  int kind_checked [1:KINDS];

  task automatic report(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Compare one cycle against the expected list
  task automatic check_cycle();
    logic [EVENT_BITS-1:0] entry;
    int entry_cycle;
    int entry_kind;
    for (int kind = 1; kind <= KINDS; kind++) begin
      if (observed(kind)) begin
        entry = expect_list[pointer];
        entry_cycle = int'(entry[471:440]);
        entry_kind = int'(entry[439:432]);
        if (pointer < expect_count && entry_cycle == cycle && entry_kind == kind) begin
          if (entry[PAYLOAD_BITS-1:0] !== observed_payload(kind)) begin
            report($sformatf("%s payload %0h, expected %0h", kind_name(kind), observed_payload(kind), entry[PAYLOAD_BITS-1:0]));
          end
          pointer++;
          checked++;
          kind_checked[kind]++;
        end else begin
          report($sformatf("unexpected %s (next expected %s at cycle %0d)", kind_name(kind), kind_name(entry_kind), entry_cycle));
        end
      end
    end
    while (pointer < expect_count && int'(expect_list[pointer][471:440]) == cycle) begin
      report($sformatf("missing %s", kind_name(int'(expect_list[pointer][439:432]))));
      pointer++;
    end
  endtask

  // Structural checks that the event list cannot see
  task automatic check_interfaces();
    if (out_valid && !out_zero && lane_valid != 4'hf) begin
      report($sformatf("lane results not aligned with egress control (lane_valid %b)", lane_valid));
    end
    if (mag_req && (mag_we || mag_addr > 6'd10)) begin
      report($sformatf("bad magnitude memory access, we %b row %0d", mag_we, mag_addr));
    end
    if (mag_wdata !== '0 || weight_wdata !== '0) begin
      report("write data driven by a read-only client");
    end
    if (weight_req != 4'h0 && weight_we != 4'h0) begin
      report("lane wrote its weight memory");
    end
    if (ev_dmrs_broken !== dmrs_abort) begin
      report("ev_dmrs_broken differs from dmrs_abort");
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "FAIL: +cases=<folder> missing");
    end
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = '1;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_list[i] = '1;
    end
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expect_list);
    $readmemh({folder, "/mag.hex"}, mag_memory);
    $readmemh({folder, "/weight0.hex"}, g_lane[0].memory);
    $readmemh({folder, "/weight1.hex"}, g_lane[1].memory);
    $readmemh({folder, "/weight2.hex"}, g_lane[2].memory);
    $readmemh({folder, "/weight3.hex"}, g_lane[3].memory);

    stim_count = 0;
    while (stim_count < STIM_DEPTH && stim[stim_count] !== '1) begin
      stim_count++;
    end
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_list[expect_count] !== '1) begin
      expect_count++;
    end
    if (stim_count == 0 || stim_count == STIM_DEPTH || expect_count == 0 || expect_count == EXPECT_DEPTH) begin
      $fatal(1, "FAIL: case files in %s missing or without their end line (%0d cycles, %0d events)", folder, stim_count, expect_count);
    end
    $display("datapath_tb: %0d cycles, %0d expected events from %s", stim_count, expect_count, folder);

    rst = 1'b1;
    beam_valid = 1'b0;
    beam_first = 1'b0;
    beam_dmrs = 1'b0;
    beam_data = '0;
    upd_done = 1'b0;
    upd_group = '0;
    upd_bank = 1'b0;
    queue_busy = 1'b0;
    errors = 0;
    checked = 0;
    pointer = 0;
    for (int kind = 1; kind <= KINDS; kind++) begin
      kind_checked[kind] = 0;
    end

    for (cycle = 0; cycle < stim_count; cycle++) begin
      @(posedge clk);
      #1;
      {rst, beam_valid, beam_first, beam_dmrs, beam_data, upd_done, upd_group, upd_bank, queue_busy} = stim[cycle][58:0];
      @(negedge clk);
      // Skip cycle 0, before the reset has reached the registers
      if (cycle > 0) begin
        check_cycle();
        check_interfaces();
        state_before = {seeded, active_bank};
      end else begin
        state_before = '0;
      end
      if (cycle % PROGRESS == 0) begin
        $display("datapath_tb: cycle %0d, %0d events checked, %0d errors", cycle, checked, errors);
      end
    end

    if (pointer != expect_count) begin
      report($sformatf("%0d expected events never seen", expect_count - pointer));
    end
    for (int kind = 1; kind <= KINDS; kind++) begin
      $display("datapath_tb: %-13s %0d checked", kind_name(kind), kind_checked[kind]);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors, %0d events checked", errors, checked);
    end
    $display("PASS: %0d cycles, %0d events checked", stim_count, checked);
    $finish;
  end

endmodule
