// Chukar-BSD top level

module chukar #(
  parameter int UPDATE_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // beam stream
  input  logic        beam_valid,
  input  logic        beam_first,
  input  logic        beam_dmrs,
  input  logic [47:0] beam_data,

  // symbol stream
  output logic        sym_valid,
  output logic        sym_first,
  output logic [95:0] sym_data,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  logic rst;
  logic prst;

  // ingress outputs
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

  // broadcast as the lanes see it
  logic         lane_bcast_valid;
  logic [2:0]   lane_bcast_tap;
  logic [2:0]   lane_bcast_next_tap;
  logic [23:0]  lane_bcast_sample;

  // lane results
  logic [3:0]   lane_valid;
  logic [95:0]  lane_result;

  // tracker outputs
  logic          trk_decision;
  logic          trk_done;
  logic [3:0]    trk_group;
  logic [15:0]   trk_noise;
  logic [127:0]  phase_acc;
  logic [1023:0] before_chan;
  logic [31:0]   before_index;

  // beam monitor outputs
  logic mon_done;
  logic [3:0] mon_group;
  logic mon_reseed;
  logic step_taken;
  logic ev_swap;

  // update engine outputs
  logic       upd_done;
  logic [3:0] upd_group;
  logic       upd_bank;
  logic       upd_start;
  logic [3:0] upd_start_group;
  logic [8:0] upd_cycles;
  logic       upd_cycles_valid;
  logic       queue_busy;
  logic       chain_wait;
  logic       chain_busy;
  logic       ev_overrun;
  logic       engine_ready;

  // configuration
  logic [15:0] cfg_noise;
  logic [4:0]  cfg_trk_offset;
  logic [11:0] cfg_swap_margin;

  // CORDIC ports
  logic        cordic_a_valid;
  logic [1:0]  cordic_a_mode;
  logic [17:0] cordic_a_x;
  logic [17:0] cordic_a_y;
  logic [15:0] cordic_a_angle;
  logic [7:0]  cordic_a_tag;
  logic        cordic_b_valid;
  logic        cordic_b_ready;
  logic [1:0]  cordic_b_mode;
  logic [17:0] cordic_b_x;
  logic [17:0] cordic_b_y;
  logic [15:0] cordic_b_angle;
  logic [7:0]  cordic_b_tag;
  logic        cordic_res_valid_a;
  logic        cordic_res_valid_b;
  logic [7:0]  cordic_res_tag;
  logic [17:0] cordic_res_x;
  logic [17:0] cordic_res_y;
  logic [17:0] cordic_res_mag;
  logic [15:0] cordic_res_angle;
  logic [17:0] cordic_res_quot;

  // channel pair clients
  logic         trk_chan_req;
  logic         trk_chan_we;
  logic [5:0]   trk_chan_addr;
  logic [511:0] trk_chan_wdata;
  logic         upd_chan_req;
  logic         upd_chan_we;
  logic [5:0]   upd_chan_addr;
  logic [511:0] upd_chan_wdata;
  logic         upd_chan_gnt;
  logic         mon_chan_req;
  logic [5:0]   mon_chan_addr;
  logic         mon_chan_gnt;
  logic         chan_ce;
  logic         chan_we;
  logic [5:0]   chan_addr;
  logic [511:0] chan_wdata;
  logic [511:0] chan_rdata;

  // inverse row clients
  logic         trk_inv_req;
  logic [5:0]   trk_inv_addr;
  logic         upd_inv_req;
  logic         upd_inv_we;
  logic [5:0]   upd_inv_addr;
  logic [255:0] upd_inv_wdata;
  logic         upd_inv_gnt;
  logic         inv_ce;
  logic         inv_we;
  logic [5:0]   inv_addr;
  logic [255:0] inv_rdata;

  // magnitude row clients
  logic         ing_mag_req;
  logic         ing_mag_we;
  logic [5:0]   ing_mag_addr;
  logic [255:0] ing_mag_wdata;
  logic         mon_mag_req;
  logic         mon_mag_we;
  logic [5:0]   mon_mag_addr;
  logic [255:0] mon_mag_wdata;
  logic         mon_mag_gnt;
  logic         upd_mag_req;
  logic         upd_mag_we;
  logic [5:0]   upd_mag_addr;
  logic [255:0] upd_mag_wdata;
  logic         upd_mag_gnt;
  logic         mag_ce;
  logic         mag_we;
  logic [5:0]   mag_addr;
  logic [255:0] mag_wdata;
  logic [255:0] mag_rdata;

  // weight clients, lane l in bits [8l+7:8l] and [32l+31:32l]
  logic [3:0]   lane_weight_req;
  logic [3:0]   lane_weight_we;
  logic [31:0]  lane_weight_addr;
  logic [127:0] lane_weight_wdata;
  logic [127:0] weight_rdata;
  logic [3:0]   upd_weight_req;
  logic [3:0]   upd_weight_we;
  logic [31:0]  upd_weight_addr;
  logic [127:0] upd_weight_wdata;
  logic [3:0]   upd_weight_gnt;

  // Chains are stitched in layout
  assign scan_out = 12'd0;

  // Resets
  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (rst)
  );

  reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .rst_out  (prst)
  );

  // Ingress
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
    .upd_start      (upd_start),
    .upd_start_group (upd_start_group),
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
    .mag_req        (ing_mag_req),
    .mag_we         (ing_mag_we),
    .mag_addr       (ing_mag_addr),
    .mag_wdata      (ing_mag_wdata),
    .mag_rdata      (mag_rdata)
  );

  // Register the broadcast once, so that the lanes see tap t in cycle 11+t
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_bcast_valid <= 1'b0;
    end else begin
      lane_bcast_valid <= bcast_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_bcast_tap <= bcast_tap;
    lane_bcast_next_tap <= bcast_next_tap;
    lane_bcast_sample <= bcast_sample;
  end

  // Detection lanes
  for (genvar l = 0; l < 4; l++) begin : u_lane
    detect_lane #(
      .LANE (l)
    ) u_detect (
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
      .weight_req   (lane_weight_req[l]),
      .weight_we    (lane_weight_we[l]),
      .weight_addr  (lane_weight_addr[8 * l +: 8]),
      .weight_wdata (lane_weight_wdata[32 * l +: 32]),
      .weight_rdata (weight_rdata[32 * l +: 32]),
      .result_valid (lane_valid[l]),
      .result       (lane_result[24 * l +: 24])
    );
  end

  // Egress
  egress u_egress (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lane_valid   (lane_valid),
    .lane_result0 (lane_result[23:0]),
    .lane_result1 (lane_result[47:24]),
    .lane_result2 (lane_result[71:48]),
    .lane_result3 (lane_result[95:72]),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_zero     (out_zero),
    .sym_valid    (sym_valid),
    .sym_first    (sym_first),
    .sym_data     (sym_data)
  );

  // Tracker
  tracker u_tracker (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .track_start    (track_start),
    .track_group    (track_group),
    .track_index    (track_index),
    .sample_row     (sample_row),
    .cur_index      (cur_index),
    .x              (lane_result),
    .symbol_start   (symbol_start),
    .cfg_trk_offset (cfg_trk_offset),
    .cfg_noise      (cfg_noise),
    .dmrs_beat      (dmrs_beat),
    .dmrs_data      (dmrs_data),
    .dmrs_count     (dmrs_count),
    .dmrs_start     (dmrs_start),
    .dmrs_done      (dmrs_done),
    .dmrs_abort     (dmrs_abort),
    .chan_req       (trk_chan_req),
    .chan_we        (trk_chan_we),
    .chan_addr      (trk_chan_addr),
    .chan_wdata     (trk_chan_wdata),
    .chan_rdata     (chan_rdata),
    .inv_req        (trk_inv_req),
    .inv_addr       (trk_inv_addr),
    .inv_rdata      (inv_rdata),
    .trk_decision   (trk_decision),
    .trk_done       (trk_done),
    .trk_group      (trk_group),
    .trk_noise      (trk_noise),
    .phase_acc      (phase_acc),
    .before_chan    (before_chan),
    .before_index   (before_index)
  );

  // Beam monitor
  beam_monitor u_beam_monitor (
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
    .chan_req           (mon_chan_req),
    .chan_addr          (mon_chan_addr),
    .chan_gnt           (mon_chan_gnt),
    .chan_rdata         (chan_rdata),
    .mag_req            (mon_mag_req),
    .mag_we             (mon_mag_we),
    .mag_addr           (mon_mag_addr),
    .mag_wdata          (mon_mag_wdata),
    .mag_gnt            (mon_mag_gnt),
    .mag_rdata          (mag_rdata),
    .cordic_b_valid     (cordic_b_valid),
    .cordic_b_mode      (cordic_b_mode),
    .cordic_b_x         (cordic_b_x),
    .cordic_b_y         (cordic_b_y),
    .cordic_b_angle     (cordic_b_angle),
    .cordic_b_tag       (cordic_b_tag),
    .cordic_b_ready     (cordic_b_ready),
    .cordic_res_valid_b (cordic_res_valid_b),
    .cordic_res_tag     (cordic_res_tag),
    .cordic_res_mag     (cordic_res_mag),
    .mon_done           (mon_done),
    .mon_group          (mon_group),
    .mon_reseed         (mon_reseed),
    .step_taken         (step_taken),
    .ev_swap            (ev_swap),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy               ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Update engine
  update_engine #(
    .UPDATE_LANES (UPDATE_LANES)
  ) u_update_engine (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .trk_done           (trk_done),
    .trk_group          (trk_group),
    .trk_noise          (trk_noise),
    .trk_decision       (trk_decision),
    .phase_acc          (phase_acc),
    .before_chan        (before_chan),
    .before_index       (before_index),
    .mon_done           (mon_done),
    .mon_group          (mon_group),
    .mon_reseed         (mon_reseed),
    .step_taken         (step_taken),
    .active_bank        (active_bank),
    .dmrs_start         (dmrs_start),
    .dmrs_done          (dmrs_done),
    .cfg_noise          (cfg_noise),
    .chan_req           (upd_chan_req),
    .chan_we            (upd_chan_we),
    .chan_addr          (upd_chan_addr),
    .chan_wdata         (upd_chan_wdata),
    .chan_gnt           (upd_chan_gnt),
    .chan_rdata         (chan_rdata),
    .inv_req            (upd_inv_req),
    .inv_we             (upd_inv_we),
    .inv_addr           (upd_inv_addr),
    .inv_wdata          (upd_inv_wdata),
    .inv_gnt            (upd_inv_gnt),
    .inv_rdata          (inv_rdata),
    .mag_req            (upd_mag_req),
    .mag_we             (upd_mag_we),
    .mag_addr           (upd_mag_addr),
    .mag_wdata          (upd_mag_wdata),
    .mag_gnt            (upd_mag_gnt),
    .mag_rdata          (mag_rdata),
    .weight_req         (upd_weight_req),
    .weight_we          (upd_weight_we),
    .weight_addr        (upd_weight_addr),
    .weight_wdata       (upd_weight_wdata),
    .weight_gnt         (upd_weight_gnt),
    .cordic_a_valid     (cordic_a_valid),
    .cordic_a_mode      (cordic_a_mode),
    .cordic_a_x         (cordic_a_x),
    .cordic_a_y         (cordic_a_y),
    .cordic_a_angle     (cordic_a_angle),
    .cordic_a_tag       (cordic_a_tag),
    .cordic_res_valid_a (cordic_res_valid_a),
    .cordic_res_tag     (cordic_res_tag),
    .cordic_res_x       (cordic_res_x),
    .cordic_res_y       (cordic_res_y),
    .cordic_res_angle   (cordic_res_angle),
    .cordic_res_quot    (cordic_res_quot),
    .upd_done           (upd_done),
    .upd_group          (upd_group),
    .upd_bank           (upd_bank),
    .upd_cycles         (upd_cycles),
    .upd_cycles_valid   (upd_cycles_valid),
    .upd_start          (upd_start),
    .upd_start_group    (upd_start_group),
    .queue_busy         (queue_busy),
    .ev_overrun         (ev_overrun),
    .engine_ready       (engine_ready)
  );

  // CORDIC, port a for the engine and port b for the monitor
  cordic u_cordic (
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
    .b_angle     (cordic_b_angle),
    .b_tag       (cordic_b_tag),
    .res_valid_a (cordic_res_valid_a),
    .res_valid_b (cordic_res_valid_b),
    .res_tag     (cordic_res_tag),
    .res_x       (cordic_res_x),
    .res_y       (cordic_res_y),
    .res_mag     (cordic_res_mag),
    .res_angle   (cordic_res_angle),
    .res_quot    (cordic_res_quot)
  );

  // APB registers
  apb_regs u_apb_regs (
    .pclk             (pclk),
    .prst             (prst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .rst              (rst),
    .symbol_start     (symbol_start),
    .ev_broken        (ev_broken),
    .ev_symlen        (ev_symlen),
    .ev_dmrs_broken   (ev_dmrs_broken),
    .ev_dmrs_gap      (ev_dmrs_gap),
    .ev_overrun       (ev_overrun),
    .ev_swap          (ev_swap),
    .upd_cycles       (upd_cycles),
    .upd_cycles_valid (upd_cycles_valid),
    .seeded           (seeded),
    .queue_busy       (chain_busy),
    .cfg_noise        (cfg_noise),
    .cfg_trk_offset   (cfg_trk_offset),
    .cfg_swap_margin  (cfg_swap_margin)
  );

  // Report the reseed chain as busy from the end of the DMRS block, since the engine raises
  // queue_busy only when the monitor hands over the first group
  always_ff @(posedge clk) begin
    if (rst || dmrs_start || dmrs_abort || queue_busy) begin
      chain_wait <= 1'b0;
    end else if (dmrs_done) begin
      chain_wait <= 1'b1;
    end
  end

  assign chain_busy = queue_busy || chain_wait;

  // Arbitrate the channel pair: tracker, then engine, then monitor
  assign upd_chan_gnt = upd_chan_req && !trk_chan_req;
  assign mon_chan_gnt = mon_chan_req && !trk_chan_req && !upd_chan_req;
  assign chan_ce = trk_chan_req || upd_chan_req || mon_chan_req;

  always_comb begin
    if (trk_chan_req) begin
      chan_we = trk_chan_we;
      chan_addr = trk_chan_addr;
    end else if (upd_chan_req) begin
      chan_we = upd_chan_we;
      chan_addr = upd_chan_addr;
    end else begin
      chan_we = 1'b0;
      chan_addr = mon_chan_addr;
    end
  end

  assign chan_wdata = trk_chan_req ? trk_chan_wdata : upd_chan_wdata;

  sram_64x256 u_chan_ram0 (
    .clk   (clk),
    .ce    (chan_ce),
    .we    (chan_we),
    .addr  (chan_addr),
    .wdata (chan_wdata[255:0]),
    .rdata (chan_rdata[255:0])
  );

  sram_64x256 u_chan_ram1 (
    .clk   (clk),
    .ce    (chan_ce),
    .we    (chan_we),
    .addr  (chan_addr),
    .wdata (chan_wdata[511:256]),
    .rdata (chan_rdata[511:256])
  );

  // Arbitrate the inverse rows: tracker reads, then engine
  assign upd_inv_gnt = upd_inv_req && !trk_inv_req;
  assign inv_ce = trk_inv_req || upd_inv_req;
  assign inv_we = !trk_inv_req && upd_inv_we;
  assign inv_addr = trk_inv_req ? trk_inv_addr : upd_inv_addr;

  sram_64x256 u_inv_ram (
    .clk   (clk),
    .ce    (inv_ce),
    .we    (inv_we),
    .addr  (inv_addr),
    .wdata (upd_inv_wdata),
    .rdata (inv_rdata)
  );

  // Arbitrate the magnitude rows: ingress, then monitor, then engine
  assign mon_mag_gnt = mon_mag_req && !ing_mag_req;
  assign upd_mag_gnt = upd_mag_req && !ing_mag_req && !mon_mag_req;
  assign mag_ce = ing_mag_req || mon_mag_req || upd_mag_req;

  always_comb begin
    if (ing_mag_req) begin
      mag_we = ing_mag_we;
      mag_addr = ing_mag_addr;
      mag_wdata = ing_mag_wdata;
    end else if (mon_mag_req) begin
      mag_we = mon_mag_we;
      mag_addr = mon_mag_addr;
      mag_wdata = mon_mag_wdata;
    end else begin
      mag_we = upd_mag_we;
      mag_addr = upd_mag_addr;
      mag_wdata = upd_mag_wdata;
    end
  end

  sram_64x256 u_mag_ram (
    .clk   (clk),
    .ce    (mag_ce),
    .we    (mag_we),
    .addr  (mag_addr),
    .wdata (mag_wdata),
    .rdata (mag_rdata)
  );

  // Weight memories: lane l reads, then the engine writes
  for (genvar l = 0; l < 4; l++) begin : u_weight_ram
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;

    assign upd_weight_gnt[l] = upd_weight_req[l] && !lane_weight_req[l];
    assign ce = lane_weight_req[l] || upd_weight_req[l];
    assign we = lane_weight_req[l] ? lane_weight_we[l] : upd_weight_we[l];
    assign addr = lane_weight_req[l] ? lane_weight_addr[8 * l +: 8] : upd_weight_addr[8 * l +: 8];
    assign wdata = lane_weight_req[l] ? lane_weight_wdata[32 * l +: 32] : upd_weight_wdata[32 * l +: 32];

    sram_256x32 u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (weight_rdata[32 * l +: 32])
    );
  end

endmodule
