// Update engine MAC lane

module update_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [39:0] in_a,
  input  logic [35:0] in_b,
  input  logic        in_conj_a,
  input  logic        in_conj_b,
  input  logic [5:0]  in_shift,
  input  logic        in_floor,
  input  logic        in_sub,
  input  logic [49:0] in_addend,
  input  logic [1:0]  in_sat,
  input  logic [8:0]  in_tag,

  output logic        out_valid,
  output logic [8:0]  out_tag,
  output logic [43:0] out_re,
  output logic [43:0] out_im
);

  localparam logic [1:0] SAT_NONE = 2'd0;
  localparam logic [1:0] SAT_16 = 2'd1;
  localparam logic [1:0] SAT_18 = 2'd2;

  typedef struct packed {
    logic [5:0]  shift;
    logic        floor;
    logic        sub;
    logic [49:0] addend;
    logic [1:0]  sat;
    logic [8:0]  tag;
  } finish_t;

  function automatic logic signed [43:0] saturate(logic signed [54:0] value, logic [1:0] mode);
    logic signed [54:0] high;
    logic signed [54:0] low;

    case (mode)
      SAT_NONE: return value[43:0];
      SAT_16: high = 55'sd32767;
      SAT_18: high = 55'sd131071;
      default: high = 55'sd524287;
    endcase
    low = -high - 55'sd1;
    if (value > high) begin
      return high[43:0];
    end
    if (value < low) begin
      return low[43:0];
    end
    return value[43:0];
  endfunction

  // Operand register
  logic               valid_0;
  logic               first_0;
  logic               last_0;
  logic               conj_a_0;
  logic               conj_b_0;
  logic signed [19:0] a_re_0;
  logic signed [19:0] a_im_0;
  logic signed [17:0] b_re_0;
  logic signed [17:0] b_im_0;
  finish_t            finish_0;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      first_0 <= in_first;
      last_0 <= in_last;
      conj_a_0 <= in_conj_a;
      conj_b_0 <= in_conj_b;
      a_re_0 <= in_a[19:0];
      a_im_0 <= in_a[39:20];
      b_re_0 <= in_b[17:0];
      b_im_0 <= in_b[35:18];
    end
    if (in_valid && in_last) begin
      finish_0 <= '{in_shift, in_floor, in_sub, in_addend, in_sat, in_tag};
    end
  end

  // Split each b operand into a signed upper and an unsigned lower half
  logic signed [8:0]  b_re_high;
  logic signed [8:0]  b_im_high;
  logic signed [9:0]  b_re_low;
  logic signed [9:0]  b_im_low;

  assign b_re_high = b_re_0[17:9];
  assign b_im_high = b_im_0[17:9];
  assign b_re_low = {1'b0, b_re_0[8:0]};
  assign b_im_low = {1'b0, b_im_0[8:0]};

  // Partial products
  logic               valid_1;
  logic               first_1;
  logic               last_1;
  logic               conj_a_1;
  logic               conj_b_1;
  logic signed [28:0] prod_rr_high;
  logic signed [28:0] prod_ii_high;
  logic signed [28:0] prod_ri_high;
  logic signed [28:0] prod_ir_high;
  logic signed [28:0] prod_rr_low;
  logic signed [28:0] prod_ii_low;
  logic signed [28:0] prod_ri_low;
  logic signed [28:0] prod_ir_low;
  finish_t            finish_1;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_0) begin
      first_1 <= first_0;
      last_1 <= last_0;
      conj_a_1 <= conj_a_0;
      conj_b_1 <= conj_b_0;
      prod_rr_high <= b_re_high * a_re_0;
      prod_ii_high <= b_im_high * a_im_0;
      prod_ri_high <= b_im_high * a_re_0;
      prod_ir_high <= b_re_high * a_im_0;
      prod_rr_low <= b_re_low * a_re_0;
      prod_ii_low <= b_im_low * a_im_0;
      prod_ri_low <= b_im_low * a_re_0;
      prod_ir_low <= b_re_low * a_im_0;
    end
    if (valid_0 && last_0) begin
      finish_1 <= finish_0;
    end
  end

  // Combine the partial products
  logic               valid_c;
  logic               first_c;
  logic               last_c;
  logic               negate_ii;
  logic               negate_ri;
  logic               negate_ir;
  logic signed [41:0] term_re;
  logic signed [41:0] term_im;
  finish_t            finish_c;

  assign negate_ii = !(conj_a_1 ^ conj_b_1);
  assign negate_ri = conj_b_1;
  assign negate_ir = conj_a_1;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_c <= 1'b0;
    end else begin
      valid_c <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      first_c <= first_1;
      last_c <= last_1;
      // Negate a product by inverting both halves and adding one to each. All
      // halves go into one sum, so they share one carry-save tree.
      term_re <= (42'(prod_rr_high) <<< 9) + 42'(prod_rr_low)
                 + (42'(signed'(prod_ii_high ^ {29{negate_ii}})) <<< 9) + 42'(signed'(prod_ii_low ^ {29{negate_ii}}))
                 + (42'(negate_ii) <<< 9) + 42'(negate_ii);
      term_im <= (42'(signed'(prod_ri_high ^ {29{negate_ri}})) <<< 9) + 42'(signed'(prod_ri_low ^ {29{negate_ri}}))
                 + (42'(signed'(prod_ir_high ^ {29{negate_ir}})) <<< 9) + 42'(signed'(prod_ir_low ^ {29{negate_ir}}))
                 + (42'(negate_ri) <<< 9) + 42'(negate_ri) + (42'(negate_ir) <<< 9) + 42'(negate_ir);
    end
    if (valid_1 && last_1) begin
      finish_c <= finish_1;
    end
  end

  // Accumulate
  logic signed [41:0] acc_re;
  logic signed [41:0] acc_im;
  logic               done_2;
  finish_t            finish_2;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      done_2 <= 1'b0;
    end else begin
      done_2 <= valid_c && last_c;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_c) begin
      acc_re <= (first_c ? 42'sd0 : acc_re) + term_re;
      acc_im <= (first_c ? 42'sd0 : acc_im) + term_im;
    end
    if (valid_c && last_c) begin
      finish_2 <= finish_c;
    end
  end

  // Round and shift
  logic signed [5:0]  shift_2;
  logic               right_2;
  logic [4:0]         right_amount;
  logic [3:0]         left_amount;
  logic signed [42:0] bias_2;
  logic signed [53:0] biased_re;
  logic signed [53:0] biased_im;
  logic signed [53:0] scaled_re_3;
  logic signed [53:0] scaled_im_3;
  logic               done_3;
  logic               sub_3;
  logic [49:0]        addend_3;
  logic [1:0]         sat_3;
  logic [8:0]         tag_3;

  assign shift_2 = finish_2.shift;
  assign right_2 = !shift_2[5];
  assign right_amount = shift_2[4:0];
  assign left_amount = 4'(-shift_2);

  always_comb begin
    bias_2 = 43'sd0;
    if (right_2 && right_amount != 5'd0 && !finish_2.floor) begin
      bias_2 = 43'sd1 <<< (right_amount - 5'd1);
    end
    biased_re = 54'(43'(acc_re) + bias_2);
    biased_im = 54'(43'(acc_im) + bias_2);
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      done_3 <= 1'b0;
    end else begin
      done_3 <= done_2;
    end
  end

  always_ff @(posedge clk) begin
    if (done_2) begin
      sub_3 <= finish_2.sub;
      addend_3 <= finish_2.addend;
      sat_3 <= finish_2.sat;
      tag_3 <= finish_2.tag;
      if (right_2) begin
        scaled_re_3 <= biased_re >>> right_amount;
        scaled_im_3 <= biased_im >>> right_amount;
      end else begin
        scaled_re_3 <= biased_re <<< left_amount;
        scaled_im_3 <= biased_im <<< left_amount;
      end
    end
  end

  // Add, subtract and saturate
  logic signed [54:0] addend_re;
  logic signed [54:0] addend_im;
  logic signed [54:0] total_re;
  logic signed [54:0] total_im;

  assign addend_re = 55'(signed'(addend_3[24:0]));
  assign addend_im = 55'(signed'(addend_3[49:25]));

  always_comb begin
    if (sub_3) begin
      total_re = addend_re - 55'(scaled_re_3);
      total_im = addend_im - 55'(scaled_im_3);
    end else begin
      total_re = addend_re + 55'(scaled_re_3);
      total_im = addend_im + 55'(scaled_im_3);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= done_3;
    end
  end

  always_ff @(posedge clk) begin
    if (done_3) begin
      out_tag <= tag_3;
      out_re <= saturate(total_re, sat_3);
      out_im <= saturate(total_im, sat_3);
    end
  end

endmodule
