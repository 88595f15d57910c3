// Beam monitor

module beam_monitor (
  input  logic          clk,
  input  logic          rst,

  input  logic          track_start,
  input  logic [3:0]    track_group,
  input  logic [1:0]    track_index,
  input  logic [383:0]  sample_row,
  input  logic [10:0]   active_bank,
  input  logic [11:0]   cfg_swap_margin,

  input  logic          dmrs_start,
  input  logic          dmrs_done,
  input  logic          dmrs_abort,
  input  logic          engine_ready,
  input  logic          queue_busy,

  output logic          chan_req,
  output logic [5:0]    chan_addr,
  input  logic          chan_gnt,
  input  logic [511:0]  chan_rdata,

  output logic          mag_req,
  output logic          mag_we,
  output logic [5:0]    mag_addr,
  output logic [255:0]  mag_wdata,
  input  logic          mag_gnt,
  input  logic [255:0]  mag_rdata,

  output logic          cordic_b_valid,
  output logic [1:0]    cordic_b_mode,
  output logic [17:0]   cordic_b_x,
  output logic [17:0]   cordic_b_y,
  output logic [15:0]   cordic_b_angle,
  output logic [7:0]    cordic_b_tag,
  input  logic          cordic_b_ready,
  input  logic          cordic_res_valid_b,
  input  logic [7:0]    cordic_res_tag,
  input  logic [17:0]   cordic_res_mag,

  output logic          mon_done,
  output logic [3:0]    mon_group,
  output logic          mon_reseed,
  output logic          step_taken,
  output logic          ev_swap,
  output logic          busy
);

  localparam logic [3:0] LAST_GROUP = 4'd10;
  localparam logic [4:0] RANK_END = 5'd18;

  typedef enum logic [3:0] {
    S_IDLE,
    S_HOLD,
    S_MAG_READ,
    S_MAG_WAIT,
    S_SAMPLE,
    S_DROP,
    S_INSERT,
    S_CHAN_READ,
    S_CHAN_WAIT,
    S_ISSUE,
    S_DRAIN,
    S_RANK,
    S_MAG_WRITE,
    S_HANDOFF,
    S_CHAIN_END
  } state_t;

  state_t      state;
  logic        reseed;
  logic [3:0]  group;
  logic        last_index;
  logic [11:0] swap_margin;
  logic [3:0]  serial;
  logic [2:0]  part;
  logic [1:0]  read_pipe;
  logic        accept;
  logic        abandon;
  logic        capture_mag;
  logic        capture_chan;
  logic        issue_done;
  logic [6:0]  results_left;
  logic        update_valid;
  logic        scan_valid;
  logic [4:0]  rank_count;
  logic        write_granted;

  // The chain restarts on dmrs_done from any state
  assign abandon = dmrs_start || dmrs_done;
  assign accept = state == S_IDLE && track_start && !abandon;
  assign capture_mag = state == S_MAG_WAIT && read_pipe[1];
  assign capture_chan = state == S_CHAN_WAIT && read_pipe[1];
  assign write_granted = state == S_MAG_WRITE && mag_gnt;

  //------------------------------------------------------------------------
  // Sequence
  //------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      reseed <= 1'b0;
      group <= 4'd0;
      last_index <= 1'b0;
      serial <= 4'd0;
      part <= 3'd0;
    end else if (dmrs_start) begin
      state <= S_HOLD;
      serial <= serial + 4'd1;
    end else if (dmrs_done) begin
      state <= S_MAG_READ;
      reseed <= 1'b1;
      group <= 4'd0;
      serial <= serial + 4'd1;
    end else begin
      case (state)
        S_IDLE: begin
          if (accept) begin
            state <= S_MAG_READ;
            reseed <= 1'b0;
            group <= track_group;
            last_index <= track_index == 2'd3;
            swap_margin <= cfg_swap_margin;
            serial <= serial + 4'd1;
          end
        end
        S_HOLD: begin
          if (dmrs_abort) begin
            state <= S_IDLE;
          end
        end
        S_MAG_READ: begin
          if (mag_gnt) begin
            state <= S_MAG_WAIT;
          end
        end
        S_MAG_WAIT: begin
          if (capture_mag && reseed) begin
            state <= S_CHAN_READ;
            part <= 3'd0;
          end else if (capture_mag) begin
            state <= S_SAMPLE;
          end
        end
        S_SAMPLE: begin
          if (issue_done && results_left == 7'd0 && !update_valid && !scan_valid && last_index) begin
            state <= S_DROP;
          end else if (issue_done && results_left == 7'd0 && !update_valid && !scan_valid) begin
            state <= S_MAG_WRITE;
          end
        end
        S_DROP: begin
          state <= S_INSERT;
        end
        S_INSERT: begin
          state <= S_MAG_WRITE;
        end
        S_CHAN_READ: begin
          if (chan_gnt) begin
            state <= S_CHAN_WAIT;
          end
        end
        S_CHAN_WAIT: begin
          if (capture_chan) begin
            state <= S_ISSUE;
          end
        end
        S_ISSUE: begin
          if (issue_done && part == 3'd7) begin
            state <= S_DRAIN;
          end else if (issue_done) begin
            state <= S_CHAN_READ;
            part <= part + 3'd1;
          end
        end
        S_DRAIN: begin
          if (results_left == 7'd0 && !update_valid) begin
            state <= S_RANK;
          end
        end
        S_RANK: begin
          if (rank_count == RANK_END) begin
            state <= S_MAG_WRITE;
          end
        end
        S_MAG_WRITE: begin
          if (mag_gnt && reseed) begin
            state <= S_HANDOFF;
          end else if (mag_gnt) begin
            state <= S_IDLE;
          end
        end
        S_HANDOFF: begin
          if (engine_ready) begin
            if (group == LAST_GROUP) begin
              state <= S_CHAIN_END;
            end else begin
              state <= S_MAG_READ;
              group <= group + 4'd1;
              serial <= serial + 4'd1;
            end
          end
        end
        S_CHAIN_END: begin
          if (!queue_busy) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Reseed chain running, from dmrs_done until the engine ends group 10
  assign busy = reseed && state != S_IDLE && state != S_HOLD && !(state == S_CHAIN_END && !queue_busy);

  //------------------------------------------------------------------------
  // Memory requests, held until granted
  //------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      read_pipe <= 2'b00;
    end else begin
      read_pipe <= {read_pipe[0], (state == S_MAG_READ && mag_gnt) || (state == S_CHAN_READ && chan_gnt)};
    end
  end

  assign mag_req = state == S_MAG_READ || state == S_MAG_WRITE;
  assign mag_we = state == S_MAG_WRITE;
  assign mag_addr = {2'b00, group};
  assign chan_req = state == S_CHAN_READ;
  assign chan_addr = {group, part[2:1]};

  //------------------------------------------------------------------------
  // Row of group g: averages or reseed sums, and both index sets
  //------------------------------------------------------------------------
  logic [15:0] level [16];
  logic [63:0] sets;
  logic        active_sel;
  logic [15:0] in_set;
  logic [15:0] candidates;
  logic [31:0] read_set;

  assign read_set = active_bank[group] ? mag_rdata[255:224] : mag_rdata[223:192];

  always_ff @(posedge clk) begin
    if (capture_mag) begin
      sets <= mag_rdata[255:192];
      active_sel <= active_bank[group];
      for (int b = 0; b < 16; b++) begin
        in_set[b] <= 1'b0;
        for (int t = 0; t < 8; t++) begin
          if (read_set[4*t +: 4] == 4'(b)) begin
            in_set[b] <= 1'b1;
          end
        end
      end
    end
  end

  assign candidates = ((in_set << 1) | (in_set >> 1)) & ~in_set;

  //------------------------------------------------------------------------
  // CORDIC issue, one vectoring a cycle while port a is idle
  //------------------------------------------------------------------------
  logic [255:0] buffer;
  logic [4:0]   issue_ptr;
  logic [4:0]   issue_limit;
  logic         issuing;
  logic         have_next;
  logic         advance;
  logic [31:0]  next_entry;
  logic [3:0]   next_beam;
  logic [23:0]  sample;

  assign issuing = state == S_SAMPLE || state == S_ISSUE;
  assign issue_limit = reseed ? 5'd8 : 5'd16;
  assign have_next = issuing && issue_ptr != issue_limit;
  assign advance = !cordic_b_valid || cordic_b_ready;
  assign issue_done = issue_ptr == issue_limit && !cordic_b_valid;
  assign sample = sample_row[24*issue_ptr[3:0] +: 24];

  // Beams are sign-extended to the 16-bit channel format
  always_comb begin
    if (reseed) begin
      next_entry = buffer[32*issue_ptr[2:0] +: 32];
      next_beam = {part[0], issue_ptr[2:0]};
    end else begin
      next_entry = {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
      next_beam = issue_ptr[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (capture_chan) begin
      buffer <= part[0] ? chan_rdata[511:256] : chan_rdata[255:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      cordic_b_valid <= 1'b0;
    end else if (advance) begin
      cordic_b_valid <= have_next;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_mag || capture_chan) begin
      issue_ptr <= 5'd0;
    end else if (advance && have_next) begin
      issue_ptr <= issue_ptr + 5'd1;
      cordic_b_x <= 18'(signed'(next_entry[15:0]));
      cordic_b_y <= 18'(signed'(next_entry[31:16]));
      cordic_b_tag <= {serial, next_beam};
    end
  end

  assign cordic_b_mode = 2'd0;
  assign cordic_b_angle = 16'd0;

  //------------------------------------------------------------------------
  // Results: running average or reseed sum of beam b
  //------------------------------------------------------------------------
  logic        result_valid;
  logic [7:0]  result_tag;
  logic [17:0] result_mag;
  logic        result_ok;
  logic [3:0]  result_beam;
  logic [3:0]  update_beam;
  logic [15:0] current;
  logic [17:0] update_mag;
  logic [15:0] updated;

  // Register the results next to the monitor, away from the CORDIC
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= cordic_res_valid_b;
    end
    result_tag <= cordic_res_tag;
    result_mag <= cordic_res_mag;
  end

  assign result_ok = result_valid && result_tag[7:4] == serial && results_left != 7'd0;
  assign result_beam = result_tag[3:0];

  // Read the level a cycle ahead of its update; two results of one beam are
  // always at least eight issues apart, so the read is never stale.
  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= result_ok;
    end
    update_beam <= result_beam;
    current <= level[result_beam];
    update_mag <= result_mag;
  end

  always_comb begin
    logic [11:0]        clipped;
    logic signed [12:0] difference;
    logic [18:0]        sum;

    clipped = (update_mag > 18'd4095) ? 12'd4095 : update_mag[11:0];
    difference = signed'({1'b0, clipped}) - signed'({1'b0, current[11:0]});
    sum = {3'b000, current} + {1'b0, update_mag};
    if (reseed) begin
      updated = (sum > 19'd65535) ? 16'hFFFF : sum[15:0];
    end else begin
      updated = {4'b0000, current[11:0] + 12'(difference >>> 2)};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (capture_mag) begin
        level[b] <= reseed ? 16'd0 : {4'b0000, mag_rdata[12*b +: 12]};
      end else if (update_valid && update_beam == 4'(b)) begin
        level[b] <= updated;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      results_left <= 7'd0;
    end else if (capture_mag) begin
      results_left <= reseed ? 7'd64 : 7'd16;
    end else if (result_ok) begin
      results_left <= results_left - 7'd1;
    end
  end

  //------------------------------------------------------------------------
  // Swap scan over the updated averages, in ascending beam order
  //------------------------------------------------------------------------
  logic [3:0]  scan_beam;
  logic [11:0] scan_level;
  logic        best_found;
  logic [3:0]  best_beam;
  logic [11:0] best_level;
  logic        weak_found;
  logic [2:0]  weak_pos;
  logic [11:0] weak_level;
  logic [3:0]  members_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= update_valid && !reseed;
    end
    scan_beam <= update_beam;
    scan_level <= updated[11:0];
  end

  always_ff @(posedge clk) begin
    if (capture_mag) begin
      best_found <= 1'b0;
      weak_found <= 1'b0;
      members_seen <= 4'd0;
    end else if (scan_valid) begin
      if (candidates[scan_beam] && (!best_found || scan_level > best_level)) begin
        best_found <= 1'b1;
        best_beam <= scan_beam;
        best_level <= scan_level;
      end
      if (in_set[scan_beam]) begin
        if (!weak_found || scan_level < weak_level) begin
          weak_found <= 1'b1;
          weak_pos <= members_seen[2:0];
          weak_level <= scan_level;
        end
        members_seen <= members_seen + 4'd1;
      end
    end
  end

  //------------------------------------------------------------------------
  // New index set: swap (drop, insert) or the eight strongest (rank)
  //------------------------------------------------------------------------
  logic [31:0] active_set;
  logic        swap;
  logic [31:0] kept;
  logic [31:0] kept_up;
  logic [31:0] fresh_set;
  logic        rank_valid;
  logic [15:0] rank_key;
  logic [3:0]  rank_beam;
  logic        count_valid;
  logic [15:0] greater;
  logic [3:0]  count_beam;
  logic [4:0]  stronger;

  assign active_set = active_sel ? sets[63:32] : sets[31:0];

  // Drop the weakest member; the top entry of kept is never selected
  always_ff @(posedge clk) begin
    if (state == S_DROP) begin
      swap <= best_found && ({1'b0, best_level} > {1'b0, weak_level} + {1'b0, swap_margin});
      for (int t = 0; t < 7; t++) begin
        kept[4*t +: 4] <= (3'(t) < weak_pos) ? active_set[4*t +: 4] : active_set[4*t + 4 +: 4];
      end
      kept[31:28] <= 4'hF;
    end
  end

  assign kept_up = {kept[27:0], 4'h0};

  // Insert the candidate in ascending order
  always_ff @(posedge clk) begin
    if (state == S_INSERT) begin
      logic [2:0] position;

      position = 3'd0;
      for (int t = 0; t < 7; t++) begin
        if (kept[4*t +: 4] < best_beam) begin
          position = position + 3'd1;
        end
      end
      for (int t = 0; t < 8; t++) begin
        if (!swap) begin
          fresh_set[4*t +: 4] <= active_set[4*t +: 4];
        end else if (3'(t) < position) begin
          fresh_set[4*t +: 4] <= kept[4*t +: 4];
        end else if (3'(t) == position) begin
          fresh_set[4*t +: 4] <= best_beam;
        end else begin
          fresh_set[4*t +: 4] <= kept_up[4*t +: 4];
        end
      end
    end else if (count_valid && stronger < 5'd8) begin
      fresh_set <= {count_beam, fresh_set[31:4]};
    end
  end

  // Rank each beam against all sixteen; ties go to the lower index
  always_ff @(posedge clk) begin
    if (state != S_RANK) begin
      rank_count <= 5'd0;
    end else begin
      rank_count <= rank_count + 5'd1;
    end
    rank_valid <= state == S_RANK && !rank_count[4];
    rank_key <= {level[rank_count[3:0]][15:4], ~rank_count[3:0]};
    rank_beam <= rank_count[3:0];
  end

  always_ff @(posedge clk) begin
    count_valid <= rank_valid;
    count_beam <= rank_beam;
    for (int c = 0; c < 16; c++) begin
      greater[c] <= {level[c][15:4], ~4'(c)} > rank_key;
    end
  end

  always_comb begin
    stronger = 5'd0;
    for (int c = 0; c < 16; c++) begin
      stronger = stronger + 5'(greater[c]);
    end
  end

  //------------------------------------------------------------------------
  // Row write data
  //------------------------------------------------------------------------
  logic update_sets;

  assign update_sets = reseed || last_index;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      mag_wdata[12*b +: 12] = reseed ? level[b][15:4] : level[b][11:0];
    end
    mag_wdata[223:192] = (update_sets && active_sel) ? fresh_set : sets[31:0];
    mag_wdata[255:224] = (update_sets && !active_sel) ? fresh_set : sets[63:32];
  end

  //------------------------------------------------------------------------
  // Completion to the update engine
  //------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || dmrs_start) begin
      mon_done <= 1'b0;
      mon_reseed <= 1'b0;
      ev_swap <= 1'b0;
    end else begin
      mon_done <= (write_granted && !reseed && last_index) || (state == S_HANDOFF && engine_ready);
      mon_reseed <= reseed;
      ev_swap <= write_granted && !reseed && last_index && swap;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mon_group <= 4'd0;
    end else begin
      mon_group <= group;
    end
  end

  // The step of a group's last tracked subcarrier has been taken, so its mon_done follows. The
  // engine takes a data rebuild only on this, so that the monitor alone decides whether a tracked
  // subcarrier falls inside the reseed chain. It comes with the group in mon_group.
  logic step_line;

  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      step_line <= 1'b0;
      step_taken <= 1'b0;
    end else begin
      step_line <= accept && track_index == 2'd3;
      step_taken <= step_line;
    end
  end

endmodule
