// Shift-add channel tracker

module tracker (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          track_start,
  input  logic [3:0]    track_group,
  input  logic [1:0]    track_index,
  input  logic [383:0]  sample_row,
  input  logic [31:0]   cur_index,
  input  logic [95:0]   x,
  input  logic          symbol_start,
  input  logic [4:0]    cfg_trk_offset,
  input  logic [15:0]   cfg_noise,

  input  logic          dmrs_beat,
  input  logic [47:0]   dmrs_data,
  input  logic [8:0]    dmrs_count,
  input  logic          dmrs_start,
  input  logic          dmrs_done,
  input  logic          dmrs_abort,

  output logic          chan_req,
  output logic          chan_we,
  output logic [5:0]    chan_addr,
  output logic [511:0]  chan_wdata,
  input  logic [511:0]  chan_rdata,

  output logic          inv_req,
  output logic [5:0]    inv_addr,
  input  logic [255:0]  inv_rdata,

  output logic          trk_decision,
  output logic          trk_done,
  output logic [3:0]    trk_group,
  output logic [15:0]   trk_noise,
  output logic [127:0]  phase_acc,
  output logic [1023:0] before_chan,
  output logic [31:0]   before_index
);

  // Steps counted from the track_start cycle
  localparam logic [5:0] STEP_LOAD = 6'd3;
  localparam logic [5:0] STEP_GAIN = 6'd4;
  localparam logic [5:0] STEP_SLICE = 6'd12;
  localparam logic [5:0] STEP_RING = 6'd13;
  localparam logic [5:0] STEP_PRODUCT = 6'd13;
  localparam logic [5:0] STEP_ACCUMULATE = 6'd14;
  localparam logic [5:0] STEP_RING_LAST = 6'd32;
  localparam logic [5:0] STEP_ROW = 6'd33;
  localparam logic [5:0] STEP_LAST = 6'd37;
  localparam int SYMBOL_DELAY = 4;

  //------------------------------------------------------------------------
  // Operation control
  //------------------------------------------------------------------------
  logic        dmrs_busy;
  logic        accept;
  logic        active;
  logic        live;
  logic [5:0]  step;
  logic [3:0]  group;
  logic        last_index;
  logic        first_pass;
  logic [31:0] index_set;
  logic [4:0]  gain_offset;
  logic        open_valid;
  logic [3:0]  open_group;
  logic [SYMBOL_DELAY-1:0] symbol_line;

  // A track_start in the cycle of dmrs_start or during the block belongs to a
  // subcarrier ahead of the block, whose channel the block overwrites anyway.
  assign accept = track_start && !dmrs_start && !dmrs_busy;
  assign live = active && !dmrs_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      dmrs_busy <= 1'b0;
    end else if (dmrs_start) begin
      dmrs_busy <= 1'b1;
    end else if (dmrs_done || dmrs_abort) begin
      dmrs_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step <= 6'd0;
    end else if (accept) begin
      active <= 1'b1;
      step <= 6'd1;
    end else if (!live || step == STEP_LAST) begin
      active <= 1'b0;
      step <= 6'd0;
    end else begin
      step <= step + 6'd1;
    end
  end

  // Take the settings of the subcarrier's own symbol. The symbol_start that can
  // come with track_start loads the next symbol's settings only at this edge.
  always_ff @(posedge clk) begin
    if (accept) begin
      group <= track_group;
      last_index <= track_index == 2'd3;
      first_pass <= !open_valid || open_group != track_group;
      index_set <= cur_index;
      gain_offset <= cfg_trk_offset;
      trk_noise <= cfg_noise;
    end
  end

  // Delay the symbol mark past the last track_start of the previous symbol,
  // which comes with symbol_start when a symbol follows a tracked subcarrier.
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_line <= '0;
    end else begin
      symbol_line <= {symbol_line[SYMBOL_DELAY-2:0], symbol_start};
    end
  end

  // Group seen in this symbol
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
      open_group <= 4'd0;
    end else if (dmrs_start) begin
      open_valid <= 1'b0;
    end else if (accept) begin
      open_valid <= 1'b1;
      open_group <= track_group;
    end else if (symbol_line[SYMBOL_DELAY-1]) begin
      open_valid <= 1'b0;
    end
  end

  //------------------------------------------------------------------------
  // Channel and inverse row ports
  //------------------------------------------------------------------------
  logic       dmrs_row_end;
  logic       row_read;
  logic       row_write;
  logic [1:0] write_layer;

  assign dmrs_row_end = dmrs_beat && dmrs_count[2:0] == 3'd7;
  assign row_read = live && step >= 6'd1 && step <= 6'd3;
  assign row_write = live && step >= STEP_ROW && step <= STEP_ROW + 6'd3;
  assign write_layer = 2'(step - STEP_ROW);

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_req <= 1'b0;
      chan_we <= 1'b0;
      chan_addr <= 6'd0;
    end else if (dmrs_row_end) begin
      chan_req <= 1'b1;
      chan_we <= 1'b1;
      chan_addr <= dmrs_count[8:3];
    end else if (accept) begin
      chan_req <= 1'b1;
      chan_we <= 1'b0;
      chan_addr <= {track_group, 2'd0};
    end else if (row_read) begin
      chan_req <= 1'b1;
      chan_we <= 1'b0;
      chan_addr <= {group, step[1:0]};
    end else if (row_write) begin
      chan_req <= 1'b1;
      chan_we <= 1'b1;
      chan_addr <= {group, write_layer};
    end else begin
      chan_req <= 1'b0;
      chan_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_req <= 1'b0;
      inv_addr <= 6'd0;
    end else if (accept) begin
      inv_req <= 1'b1;
      inv_addr <= {2'b00, track_group};
    end else begin
      inv_req <= 1'b0;
    end
  end

  //------------------------------------------------------------------------
  // Gain shifts from the inverse row
  //------------------------------------------------------------------------
  logic [4:0]  pivot_msb [4];
  logic [7:0]  exponent;
  logic [3:0]  gain_shift [4];
  logic        unused_inverse;

  function automatic logic [4:0] msb_of(logic signed [17:0] value);
    logic [4:0] position;

    position = 5'd0;
    for (int bit_index = 1; bit_index < 17; bit_index++) begin
      if (value[bit_index]) begin
        position = 5'(bit_index);
      end
    end
    if (value[17]) begin
      position = 5'd0;
    end
    return position;
  endfunction

  assign unused_inverse = ^inv_rdata[255:80];

  always_ff @(posedge clk) begin
    if (live && step == STEP_LOAD) begin
      for (int l = 0; l < 4; l++) begin
        pivot_msb[l] <= msb_of(inv_rdata[18*l +: 18]);
      end
      exponent <= inv_rdata[79:72];
    end
  end

  // The shift is kept as g - 1 for the two-step rounding of the correction
  always_ff @(posedge clk) begin
    if (live && step == STEP_GAIN) begin
      for (int l = 0; l < 4; l++) begin
        logic signed [9:0] gain;

        gain = signed'({2'b00, exponent}) - signed'({5'b00000, pivot_msb[l]}) - signed'({5'b00000, gain_offset});
        if (gain < 10'sd1) begin
          gain_shift[l] <= 4'd0;
        end else if (gain > 10'sd15) begin
          gain_shift[l] <= 4'd14;
        end else begin
          gain_shift[l] <= 4'(gain - 10'sd1);
        end
      end
    end
  end

  //------------------------------------------------------------------------
  // Slicer and decision pulse
  //------------------------------------------------------------------------
  logic [95:0] decided;
  logic [3:0]  neg_i;
  logic [3:0]  neg_q;

  always_ff @(posedge clk) begin
    if (live && step == STEP_SLICE) begin
      decided <= x;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_sign
    assign neg_i[l] = decided[24*l + 11];
    assign neg_q[l] = decided[24*l + 23];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trk_decision <= 1'b0;
    end else begin
      trk_decision <= live && step == STEP_SLICE - 6'd1 && last_index;
    end
  end

  //------------------------------------------------------------------------
  // Phase accumulators
  //------------------------------------------------------------------------
  logic [15:0] product_i [4];
  logic [15:0] product_q [4];

  // Form x times conj(s)
  always_ff @(posedge clk) begin
    if (live && step == STEP_PRODUCT) begin
      for (int l = 0; l < 4; l++) begin
        logic [15:0] decided_i;
        logic [15:0] decided_q;

        decided_i = 16'(signed'(decided[24*l +: 12]));
        decided_q = 16'(signed'(decided[24*l + 12 +: 12]));
        product_i[l] <= (decided_i ^ {16{neg_i[l]}}) + (decided_q ^ {16{neg_q[l]}}) + 16'(neg_i[l]) + 16'(neg_q[l]);
        product_q[l] <= (decided_q ^ {16{neg_i[l]}}) + (decided_i ^ {16{!neg_q[l]}}) + 16'(neg_i[l]) + 16'(!neg_q[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || dmrs_start) begin
      phase_acc <= '0;
    end else if (live && step == STEP_ACCUMULATE) begin
      for (int l = 0; l < 4; l++) begin
        if (first_pass) begin
          phase_acc[32*l +: 32] <= {product_q[l], product_i[l]};
        end else begin
          phase_acc[32*l +: 16] <= phase_acc[32*l +: 16] + product_i[l];
          phase_acc[32*l + 16 +: 16] <= phase_acc[32*l + 16 +: 16] + product_q[l];
        end
      end
    end
  end

  //------------------------------------------------------------------------
  // Channel ring, one layer row per gated bank
  //------------------------------------------------------------------------
  logic [511:0] layer_row [4];
  logic [31:0]  corrected [4];
  logic [127:0] head;
  logic         ring_shift;
  logic [4:0]   beam;

  // Beam j leaves the head in ring step j and comes back corrected to the tail
  // five steps later, so after 20 shifts every beam is in its own place again.
  assign ring_shift = live && step >= STEP_RING && step <= STEP_RING_LAST;

  for (genvar l = 0; l < 4; l++) begin : g_ring
    logic [511:0] row;
    logic         row_clk;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (ring_shift || (live && step == STEP_LOAD + 6'(l)) || rst),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // Shift one beam toward the head, or load the row read from memory
    always_ff @(posedge row_clk) begin
      if (ring_shift) begin
        row <= {corrected[l], row[511:32]};
      end else begin
        row <= chan_rdata;
      end
    end

    assign layer_row[l] = row;
    assign head[32*l +: 32] = row[31:0];
  end

  always_ff @(posedge clk) begin
    if (live && step == STEP_RING - 6'd1) begin
      beam <= 5'd0;
    end else begin
      beam <= beam + 5'd1;
    end
  end

  //------------------------------------------------------------------------
  // Stage A: H s of the head beam per layer, negated by inversion plus a carry
  //------------------------------------------------------------------------
  logic signed [17:0] a_term_i [4];
  logic signed [17:0] a_term_q [4];
  logic [23:0]        a_sample;
  logic [127:0]       a_head;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      logic [15:0] h_i;
      logic [15:0] h_q;

      h_i = head[32*l +: 16];
      h_q = head[32*l + 16 +: 16];
      a_term_i[l] <= 18'(signed'(h_i ^ {16{!neg_i[l]}})) + 18'(signed'(h_q ^ {16{neg_q[l]}}))
                     + 18'(!neg_i[l]) + 18'(neg_q[l]);
      a_term_q[l] <= 18'(signed'(h_i ^ {16{!neg_q[l]}})) + 18'(signed'(h_q ^ {16{!neg_i[l]}}))
                     + 18'(!neg_q[l]) + 18'(!neg_i[l]);
    end
    a_sample <= sample_row[24*beam[3:0] +: 24];
    a_head <= head;
  end

  //------------------------------------------------------------------------
  // Stage B: error e = 16 y - sum H s
  //------------------------------------------------------------------------
  logic signed [19:0] b_error_i;
  logic signed [19:0] b_error_q;
  logic [127:0]       b_head;

  always_ff @(posedge clk) begin
    b_error_i <= 20'(signed'({a_sample[11:0], 4'b0000})) + 20'(a_term_i[0]) + 20'(a_term_i[1])
                 + 20'(a_term_i[2]) + 20'(a_term_i[3]);
    b_error_q <= 20'(signed'({a_sample[23:12], 4'b0000})) + 20'(a_term_q[0]) + 20'(a_term_q[1])
                 + 20'(a_term_q[2]) + 20'(a_term_q[3]);
    b_head <= a_head;
  end

  //------------------------------------------------------------------------
  // Stage C: e conj(s) per layer
  //------------------------------------------------------------------------
  logic signed [20:0] error_sum;
  logic signed [20:0] error_difference;
  logic signed [20:0] error_reverse;
  logic signed [20:0] error_negative;
  logic signed [20:0] c_term_i [4];
  logic signed [20:0] c_term_q [4];
  logic [127:0]       c_head;

  // Form the four signed sums of the error once. The layer signs then only
  // select among them, so they stay out of the adders.
  assign error_sum = 21'(b_error_i) + 21'(b_error_q);
  assign error_difference = 21'(b_error_i) - 21'(b_error_q);
  assign error_reverse = 21'(b_error_q) - 21'(b_error_i);
  assign error_negative = -21'(b_error_i) - 21'(b_error_q);

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      c_term_i[l] <= neg_i[l] ? (neg_q[l] ? error_negative : error_reverse) : (neg_q[l] ? error_difference : error_sum);
      c_term_q[l] <= neg_i[l] ? (neg_q[l] ? error_difference : error_negative) : (neg_q[l] ? error_sum : error_reverse);
    end
    c_head <= b_head;
  end

  //------------------------------------------------------------------------
  // Stage D: shift by g - 1
  //------------------------------------------------------------------------
  logic signed [20:0] d_step_i [4];
  logic signed [20:0] d_step_q [4];
  logic [127:0]       d_head;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      d_step_i[l] <= c_term_i[l] >>> gain_shift[l];
      d_step_q[l] <= c_term_q[l] >>> gain_shift[l];
    end
    d_head <= c_head;
  end

  //------------------------------------------------------------------------
  // Stage E: finish the rounding, add and saturate
  //------------------------------------------------------------------------
  function automatic logic [15:0] correct(logic [15:0] value, logic signed [20:0] shifted);
    logic signed [21:0] sum;
    logic signed [20:0] half;

    sum = 22'(signed'({value, 1'b1})) + 22'(shifted);
    half = 21'(sum >>> 1);
    if (half > 21'sd32767) begin
      return 16'h7FFF;
    end else if (half < -21'sd32768) begin
      return 16'h8000;
    end else begin
      return half[15:0];
    end
  endfunction

  for (genvar l = 0; l < 4; l++) begin : g_correct
    assign corrected[l][15:0] = correct(d_head[32*l +: 16], d_step_i[l]);
    assign corrected[l][31:16] = correct(d_head[32*l + 16 +: 16], d_step_q[l]);
  end

  //------------------------------------------------------------------------
  // Snapshot of the selected beams before correction
  //------------------------------------------------------------------------
  logic snap_shift;

  assign snap_shift = ring_shift && first_pass && !beam[4];

  for (genvar k = 0; k < 8; k++) begin : g_snap
    logic [127:0] entry;
    logic         entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((snap_shift && index_set[4*k +: 4] == beam[3:0]) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= head;
    end

    assign before_chan[128*k +: 128] = entry;
  end

  always_ff @(posedge clk) begin
    if (live && first_pass && step == STEP_RING) begin
      before_index <= index_set;
    end
  end

  //------------------------------------------------------------------------
  // Write data: DMRS rows and corrected rows
  //------------------------------------------------------------------------
  logic         row_load;
  logic [511:0] row_word;

  assign row_load = row_write;
  assign row_word = layer_row[write_layer];

  // The DMRS estimate h is written as h << 4, so each 12-bit part lands in the top bits
  for (genvar k = 0; k < 8; k++) begin : g_word
    logic [63:0] word;
    logic        word_clk;
    logic        beat_here;

    assign beat_here = dmrs_beat && dmrs_count[2:0] == 3'(k);

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (beat_here || row_load || rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (dmrs_beat) begin
        word <= {dmrs_data[47:36], 4'b0000, dmrs_data[35:24], 4'b0000,
                 dmrs_data[23:12], 4'b0000, dmrs_data[11:0], 4'b0000};
      end else begin
        word <= row_word[64*k +: 64];
      end
    end

    assign chan_wdata[64*k +: 64] = word;
  end

  //------------------------------------------------------------------------
  // Completion
  //------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      trk_done <= 1'b0;
      trk_group <= 4'd0;
    end else begin
      trk_done <= live && step == STEP_LAST && last_index;
      if (accept) begin
        trk_group <= track_group;
      end
    end
  end

endmodule
