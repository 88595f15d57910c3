// Beam stream ingress

module ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beam_valid,
  input  logic         beam_first,
  input  logic         beam_dmrs,
  input  logic [47:0]  beam_data,

  input  logic         upd_done,
  input  logic [3:0]   upd_group,
  input  logic         upd_bank,
  input  logic         upd_start,
  input  logic [3:0]   upd_start_group,
  input  logic         queue_busy,

  output logic         bcast_valid,
  output logic [2:0]   bcast_tap,
  output logic [2:0]   bcast_next_tap,
  output logic [23:0]  bcast_sample,

  output logic         out_valid,
  output logic         out_first,
  output logic         out_zero,

  output logic         wload_start,
  output logic         wload_bank,
  output logic [3:0]   wload_group,

  output logic [383:0] sample_row,
  output logic         track_start,
  output logic [3:0]   track_group,
  output logic [1:0]   track_index,

  output logic [10:0]  active_bank,
  output logic [10:0]  seeded,
  output logic [31:0]  cur_index,

  output logic         dmrs_beat,
  output logic [47:0]  dmrs_data,
  output logic [8:0]   dmrs_count,
  output logic         dmrs_start,
  output logic         dmrs_done,
  output logic         dmrs_abort,

  output logic         symbol_start,
  output logic         ev_broken,
  output logic         ev_symlen,
  output logic         ev_dmrs_broken,
  output logic         ev_dmrs_gap,

  output logic         mag_req,
  output logic         mag_we,
  output logic [5:0]   mag_addr,
  output logic [255:0] mag_wdata,
  // Only the index sets in 255:192 are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] mag_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int GROUPS = 11;
  localparam int LAST_GROUP = GROUPS - 1;
  localparam int LAST_OFFSET = 71;
  localparam int LAST_DMRS_BEAT = 351;
  localparam int OUTPUT_DEPTH = 20;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_DATA,
    MODE_DMRS
  } mode_t;

  // Register the port inputs
  logic        in_valid;
  logic        in_first;
  logic        in_dmrs;
  logic [47:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beam_valid;
    end
    in_first <= beam_first;
    in_dmrs <= beam_dmrs;
    in_data <= beam_data;
  end

  // Stream state registers
  mode_t      mode;
  logic [2:0] beat;
  logic [8:0] dmrs_next;
  logic       symlen_flagged;
  logic       chain_wait;

  // Subcarrier being received
  logic       sub_first;
  logic [3:0] sub_group;
  logic [6:0] sub_offset;
  logic       sub_over;
  logic       sub_broken;
  logic       sub_seeded;
  logic       sub_held;
  logic       sub_tracked;
  logic [1:0] sub_track_index;
  logic       sub_bank;
  logic [3:0] sub_age;
  logic       fill_bank;

  // Group state registers
  logic [10:0] pending;
  logic [10:0] held;
  logic [10:0] active_after;
  logic [10:0] pending_after;
  logic [10:0] update_select;
  logic [10:0] group_select;
  logic        group_action;
  logic        fetch_start;
  logic        switch_now;
  logic        active_now;
  logic        seeded_now;
  logic        held_now;

  // Classify the registered beat
  logic symbol_beat;
  logic data_beat;
  logic dmrs_beat_next;
  logic sub_begin;
  logic sub_open;
  logic break_now;
  logic symlen_now;
  logic abort_now;
  logic done_now;

  assign symbol_beat = in_valid && in_first;
  assign data_beat = in_valid && !in_first && mode == MODE_DATA;
  assign sub_begin = (symbol_beat && !in_dmrs) || (data_beat && beat == 3'd0);
  assign sub_open = mode == MODE_DATA && beat != 3'd0;
  assign break_now = sub_open && (!in_valid || in_first || in_dmrs);

  assign dmrs_beat_next = (symbol_beat && in_dmrs) || (mode == MODE_DMRS && in_valid && !in_first && in_dmrs);
  assign done_now = mode == MODE_DMRS && in_valid && !in_first && in_dmrs && dmrs_next == 9'(LAST_DMRS_BEAT);
  assign abort_now = mode == MODE_DMRS && !(in_valid && !in_first && in_dmrs);

  // Place the next subcarrier in the symbol
  logic       next_first;
  logic [3:0] next_group;
  logic [6:0] next_offset;
  logic       next_over;
  logic       next_tracked;
  logic [1:0] next_track_index;

  always_comb begin
    next_first = symbol_beat;
    next_group = sub_group;
    next_offset = sub_offset + 7'd1;
    next_over = sub_over;
    if (symbol_beat) begin
      next_group = 4'd0;
      next_offset = 7'd0;
      next_over = 1'b0;
    end else if (sub_offset == 7'(LAST_OFFSET)) begin
      next_offset = 7'd0;
      if (sub_group == 4'(LAST_GROUP)) begin
        next_over = 1'b1;
      end else begin
        next_group = sub_group + 4'd1;
      end
    end
  end

  always_comb begin
    next_tracked = 1'b1;
    next_track_index = 2'd0;
    case (next_offset)
      7'd9:    next_track_index = 2'd0;
      7'd27:   next_track_index = 2'd1;
      7'd45:   next_track_index = 2'd2;
      7'd63:   next_track_index = 2'd3;
      default: next_tracked = 1'b0;
    endcase
  end

  // Flag a short or long symbol once
  logic symbol_complete;

  assign symbol_complete = sub_group == 4'(LAST_GROUP) && sub_offset == 7'(LAST_OFFSET) && beat == 3'd0;
  assign symlen_now = !symlen_flagged
                   && ((symbol_beat && mode == MODE_DATA && !symbol_complete)
                    || (sub_begin && !symbol_beat && next_over));

  // Count the beats of data subcarriers and DMRS blocks
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_IDLE;
      beat <= 3'd0;
      dmrs_next <= 9'd0;
      symlen_flagged <= 1'b0;
    end else begin
      if (symbol_beat) begin
        symlen_flagged <= 1'b0;
        dmrs_next <= 9'd1;
        if (in_dmrs) begin
          mode <= MODE_DMRS;
          beat <= 3'd0;
        end else begin
          mode <= MODE_DATA;
          beat <= 3'd1;
        end
      end else begin
        if (symlen_now) begin
          symlen_flagged <= 1'b1;
        end
        if (data_beat) begin
          beat <= beat + 3'd1;
        end
        if (mode == MODE_DMRS) begin
          if (abort_now || done_now) begin
            mode <= MODE_IDLE;
          end
          dmrs_next <= dmrs_next + 9'd1;
        end
      end
    end
  end

  // Track the subcarrier being received
  always_ff @(posedge clk) begin
    if (rst) begin
      sub_first <= 1'b0;
      sub_group <= 4'd0;
      sub_offset <= 7'd0;
      sub_over <= 1'b1;
      sub_broken <= 1'b1;
      sub_seeded <= 1'b0;
      sub_held <= 1'b0;
      sub_tracked <= 1'b0;
      sub_track_index <= 2'd0;
      sub_bank <= 1'b0;
      sub_age <= 4'd15;
    end else if (sub_begin) begin
      sub_first <= next_first;
      sub_group <= next_group;
      sub_offset <= next_offset;
      sub_over <= next_over;
      sub_broken <= next_over || in_dmrs;
      sub_tracked <= next_tracked;
      sub_track_index <= next_track_index;
      sub_bank <= fill_bank;
      sub_age <= 4'd2;
    end else begin
      if (break_now) begin
        sub_broken <= 1'b1;
      end
      if (sub_age != 4'd15) begin
        sub_age <= sub_age + 4'd1;
      end
      if (sub_age == 4'd2) begin
        sub_seeded <= seeded_now;
        sub_held <= held_now;
      end
    end
  end

  // Decide the bank switch in cycle 2 of a group's first subcarrier
  assign group_select = 11'd1 << sub_group;
  assign group_action = !rst && sub_age == 4'd2 && sub_offset == 7'd0 && !sub_over;
  assign switch_now = group_action && pending[sub_group];
  assign active_now = active_bank[sub_group] ^ switch_now;
  assign held_now = held[sub_group] && !switch_now;

  // A block cut by this symbol's first beat clears seeded only at the end of
  // this cycle, so mask the old bits here.
  assign seeded_now = (seeded[sub_group] && !dmrs_abort) || switch_now;

  assign wload_start = fetch_start;
  assign wload_bank = active_now;
  assign wload_group = sub_group;

  // Compare an update in the cycle of its group's switch with the bank after
  // the switch, because the rebuild then went into the bank just installed.
  always_comb begin
    active_after = active_bank;
    pending_after = pending;
    if (switch_now) begin
      active_after = active_bank ^ group_select;
      pending_after = pending & ~group_select;
    end
    update_select = 11'd1 << upd_group;
    if (upd_done && upd_group < 4'(GROUPS) && upd_bank != active_after[upd_group]) begin
      pending_after = pending_after | update_select;
    end
  end

  // Clear seeded on a broken block before a switch in the same cycle sets its group
  always_ff @(posedge clk) begin
    if (rst) begin
      active_bank <= 11'd0;
      pending <= 11'd0;
      seeded <= 11'd0;
    end else begin
      active_bank <= active_after;
      if (dmrs_start) begin
        pending <= 11'd0;
      end else begin
        pending <= pending_after;
      end
      if (switch_now) begin
        seeded <= (seeded & ~{11{dmrs_abort}}) | group_select;
      end else if (dmrs_abort) begin
        seeded <= 11'd0;
      end
    end
  end

  // Skip the fetch when the lanes already hold the group's active bank. The
  // engine and the monitor write only inactive banks, so the copy stays good
  // until the group's next switch. The decision is registered at sub_begin to
  // keep the pending lookup off the memory request path.
  logic       loaded_valid;
  logic [3:0] loaded_group;
  logic       fetch_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_valid <= 1'b0;
      loaded_group <= 4'd0;
      fetch_keep <= 1'b0;
    end else begin
      if (group_action) begin
        loaded_valid <= 1'b1;
        loaded_group <= sub_group;
      end
      fetch_keep <= (group_action ? sub_group == next_group : loaded_valid && loaded_group == next_group)
                    && (dmrs_start || !pending_after[next_group]);
    end
  end

  assign fetch_start = group_action && !fetch_keep;

  // Hold a group from the start of its data rebuild to the switch that
  // installs it. A short symbol can bring the group's next subcarriers before
  // the rebuild ends, and their tracking must neither change the channel under
  // the rebuild nor start a second rebuild into the bank not yet installed.
  always_ff @(posedge clk) begin
    if (rst || dmrs_start) begin
      held <= 11'd0;
    end else begin
      held <= (held & ~(switch_now ? group_select : 11'd0))
            | (upd_start ? 11'd1 << upd_start_group : 11'd0);
    end
  end

  // Fetch the index set of the active bank
  logic       fetch_sent;
  logic       fetch_return;
  logic       fetch_bank_sent;
  logic       fetch_bank_return;
  logic       index_clk;

  assign mag_req = fetch_start;
  assign mag_we = 1'b0;
  assign mag_addr = {2'b00, sub_group};
  assign mag_wdata = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_sent <= 1'b0;
      fetch_return <= 1'b0;
    end else begin
      fetch_sent <= fetch_start;
      fetch_return <= fetch_sent;
    end
    fetch_bank_sent <= active_now;
    fetch_bank_return <= fetch_bank_sent;
  end

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (fetch_return || rst),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (rst) begin
      cur_index <= 32'd0;
    end else if (fetch_bank_return) begin
      cur_index <= mag_rdata[255:224];
    end else begin
      cur_index <= mag_rdata[223:192];
    end
  end

  // Write two beams a beat into the receiving bank
  logic [1:0][383:0] bank_row;
  logic              write_bank;
  logic [2:0]        write_pair;
  logic              write_beat;

  assign write_beat = sub_begin || data_beat;
  assign write_bank = fill_bank;
  assign write_pair = sub_begin ? 3'd0 : beat;

  // Change banks only after a subcarrier's last pair. The subcarrier after a
  // cut one then overwrites it, not the one before, which may still be sent.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_bank <= 1'b0;
    end else if (data_beat && beat == 3'd7) begin
      fill_bank <= !fill_bank;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 8; k++) begin : g_pair
      logic        pair_clk;
      logic [47:0] pair;

      clock_gate u_pair_gate (
        .clk         (clk),
        .enable      ((write_beat && write_bank == 1'(b) && write_pair == 3'(k)) || rst),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        pair <= in_data;
      end

      assign bank_row[b][48*k +: 48] = pair;
    end
  end

  // Delay the egress control to cycle 22
  logic [OUTPUT_DEPTH-1:0] line_valid;
  logic [OUTPUT_DEPTH-1:0] line_first;
  logic [OUTPUT_DEPTH-1:0] line_zero;
  logic [OUTPUT_DEPTH-1:0] line_broken;
  logic [OUTPUT_DEPTH-1:0] line_patch;
  logic                    push;
  logic                    push_broken;

  assign push = sub_age == 4'd2;
  assign push_broken = sub_broken || break_now;

  // A break seen after cycle 2 is ORed into the subcarrier's entry, which
  // moves to position sub_age - 2 at the clock edge.
  always_comb begin
    line_patch = '0;
    for (int i = 1; i < 7; i++) begin
      line_patch[i] = break_now && sub_age == 4'(i + 2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
      line_first <= '0;
      line_zero <= '0;
      line_broken <= '0;
    end else begin
      line_valid <= {line_valid[OUTPUT_DEPTH-2:0], push};
      line_first <= {line_first[OUTPUT_DEPTH-2:0], push && sub_first};
      line_zero <= {line_zero[OUTPUT_DEPTH-2:0], push && (push_broken || !seeded_now)} | line_patch;
      line_broken <= {line_broken[OUTPUT_DEPTH-2:0], push && push_broken} | line_patch;
    end
  end

  assign out_valid = line_valid[OUTPUT_DEPTH-1];
  assign out_first = line_first[OUTPUT_DEPTH-1];
  assign out_zero = line_zero[OUTPUT_DEPTH-1];
  assign ev_broken = line_broken[OUTPUT_DEPTH-1];

  // Broadcast the selected beams in cycles 9 to 16
  logic         send_run;
  logic [2:0]   send_tap;
  logic         send_bank;
  logic [31:0]  send_index;
  logic [383:0] send_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_run <= 1'b0;
      send_tap <= 3'd0;
    end else if (sub_age == 4'd7) begin
      send_run <= 1'b1;
      send_tap <= 3'd0;
    end else if (send_run) begin
      send_tap <= send_tap + 3'd1;
      if (send_tap == 3'd7) begin
        send_run <= 1'b0;
      end
    end
    if (sub_age == 4'd7) begin
      send_bank <= sub_bank;
      send_index <= cur_index;
    end else if (send_run) begin
      send_index <= send_index >> 4;
    end
  end

  // The lanes select each weight a cycle ahead, so send them the coming tap.
  // It is 0 when idle and restarts at 0 when a new subcarrier cuts in.
  assign bcast_next_tap = send_tap;

  // Tap 0 is selected in cycle 8, the cycle in which the last pair is written,
  // so that pair is taken from the input register.
  logic forward_last;

  assign forward_last = write_beat && write_bank == send_bank && write_pair == 3'd7;

  always_comb begin
    send_row = send_bank ? bank_row[1] : bank_row[0];
    if (forward_last) begin
      send_row[383:336] = in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= send_run;
    end
    bcast_tap <= send_tap;
    bcast_sample <= send_row[24*send_index[3:0] +: 24];
  end

  // Copy the beams of a tracked subcarrier
  logic copy_now;
  logic sample_clk;

  assign copy_now = sub_age == 4'd9 && sub_tracked && !sub_broken && sub_seeded && !sub_held;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (copy_now || rst),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_row <= bank_row[sub_bank];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_start <= 1'b0;
    end else begin
      track_start <= copy_now;
    end
    if (copy_now) begin
      track_group <= sub_group;
      track_index <= sub_track_index;
    end
  end

  // Forward DMRS beats to the tracker
  logic dmrs_clk;

  clock_gate u_dmrs_gate (
    .clk         (clk),
    .enable      (dmrs_beat_next || rst),
    .test_enable (scan_en),
    .gated_clk   (dmrs_clk)
  );

  always_ff @(posedge dmrs_clk) begin
    dmrs_data <= in_data;
    dmrs_count <= symbol_beat ? 9'd0 : dmrs_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dmrs_beat <= 1'b0;
      dmrs_start <= 1'b0;
      dmrs_done <= 1'b0;
      dmrs_abort <= 1'b0;
    end else begin
      dmrs_beat <= dmrs_beat_next;
      dmrs_start <= symbol_beat && in_dmrs;
      dmrs_done <= done_now;
      dmrs_abort <= abort_now;
    end
  end

  // A data symbol can start before the chain raises queue_busy, so the
  // completed block counts as busy from its last beat until the chain is seen.
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_wait <= 1'b0;
    end else if (done_now) begin
      chain_wait <= 1'b1;
    end else if (queue_busy || dmrs_start) begin
      chain_wait <= 1'b0;
    end
  end

  // Register the status events
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_start <= 1'b0;
      ev_symlen <= 1'b0;
      ev_dmrs_gap <= 1'b0;
    end else begin
      symbol_start <= symbol_beat;
      ev_symlen <= symlen_now;
      ev_dmrs_gap <= symbol_beat && !in_dmrs && (queue_busy || chain_wait);
    end
  end

  assign ev_dmrs_broken = dmrs_abort;

endmodule
