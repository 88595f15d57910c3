// Filter update engine

module update_engine #(
  parameter int UPDATE_LANES = 2
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          trk_done,
  input  logic [3:0]    trk_group,
  input  logic [15:0]   trk_noise,
  input  logic          trk_decision,
  input  logic [127:0]  phase_acc,
  input  logic [1023:0] before_chan,
  input  logic [31:0]   before_index,
  input  logic          mon_done,
  input  logic [3:0]    mon_group,
  input  logic          mon_reseed,
  input  logic          step_taken,
  input  logic [10:0]   active_bank,
  input  logic          dmrs_start,
  input  logic          dmrs_done,
  input  logic [15:0]   cfg_noise,

  output logic          chan_req,
  output logic          chan_we,
  output logic [5:0]    chan_addr,
  output logic [511:0]  chan_wdata,
  input  logic          chan_gnt,
  input  logic [511:0]  chan_rdata,

  output logic          inv_req,
  output logic          inv_we,
  output logic [5:0]    inv_addr,
  output logic [255:0]  inv_wdata,
  input  logic          inv_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]  inv_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic          mag_req,
  output logic          mag_we,
  output logic [5:0]    mag_addr,
  output logic [255:0]  mag_wdata,
  input  logic          mag_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]  mag_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]    weight_req,
  output logic [3:0]    weight_we,
  output logic [31:0]   weight_addr,
  output logic [127:0]  weight_wdata,
  input  logic [3:0]    weight_gnt,

  output logic          cordic_a_valid,
  output logic [1:0]    cordic_a_mode,
  output logic [17:0]   cordic_a_x,
  output logic [17:0]   cordic_a_y,
  output logic [15:0]   cordic_a_angle,
  output logic [7:0]    cordic_a_tag,
  input  logic          cordic_res_valid_a,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    cordic_res_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [17:0]   cordic_res_x,
  input  logic [17:0]   cordic_res_y,
  input  logic [15:0]   cordic_res_angle,
  input  logic [17:0]   cordic_res_quot,

  output logic          upd_done,
  output logic [3:0]    upd_group,
  output logic          upd_bank,
  output logic [8:0]    upd_cycles,
  output logic          upd_cycles_valid,
  output logic          upd_start,
  output logic [3:0]    upd_start_group,
  output logic          queue_busy,
  output logic          ev_overrun,
  output logic          engine_ready
);

  localparam int LANES = UPDATE_LANES;
  localparam int DIAG_LANE = (LANES > 1) ? 1 : 0;
  localparam int GRAM_ROUNDS = (6 + LANES - 1) / LANES;
  localparam int JOBS = 41;
  localparam logic [3:0] LAST_GROUP = 4'd10;

  // Lane result tags {kind, index}
  localparam logic [3:0] K_T = 4'd1;
  localparam logic [3:0] K_ADIAG = 4'd2;
  localparam logic [3:0] K_G = 4'd3;
  localparam logic [3:0] K_W = 4'd4;
  localparam logic [3:0] K_P = 4'd5;
  localparam logic [3:0] K_D = 4'd6;
  localparam logic [3:0] K_L = 4'd7;
  localparam logic [3:0] K_N = 4'd8;
  localparam logic [3:0] K_V = 4'd9;
  localparam logic [3:0] K_U = 4'd10;
  localparam logic [3:0] K_M = 4'd11;

  // Operand codes {type, index}
  localparam logic [2:0] A_G = 3'd0;
  localparam logic [2:0] A_L = 3'd1;
  localparam logic [2:0] A_N = 3'd2;
  localparam logic [2:0] A_V = 3'd3;
  localparam logic [2:0] A_U = 3'd4;
  localparam logic [2:0] A_M = 3'd5;
  localparam logic [2:0] A_ONE = 3'd6;
  localparam logic [2:0] B_Q = 3'd0;
  localparam logic [2:0] B_R = 3'd1;
  localparam logic [2:0] B_D = 3'd2;
  localparam logic [2:0] B_L = 3'd3;
  localparam logic [2:0] B_M = 3'd4;
  localparam logic [2:0] B_ONE = 3'd5;

  localparam logic [1:0] ADD_NONE = 2'd0;
  localparam logic [1:0] ADD_GRE = 2'd1;
  localparam logic [1:0] ADD_GCONJ = 2'd2;
  localparam logic [1:0] ADD_NEGL = 2'd3;

  localparam logic [1:0] SAT_NONE = 2'd0;
  localparam logic [1:0] SAT_16 = 2'd1;
  localparam logic [1:0] SAT_18 = 2'd2;
  localparam logic [1:0] SAT_20 = 2'd3;

  // CORDIC tags
  localparam logic [1:0] C_VEC = 2'd0;
  localparam logic [1:0] C_DIV = 2'd1;
  localparam logic [1:0] C_WROT = 2'd2;
  localparam logic [1:0] C_CROT = 2'd3;
  localparam logic [1:0] MODE_VECTOR = 2'd0;
  localparam logic [1:0] MODE_ROTATE = 2'd1;
  localparam logic [1:0] MODE_DIVIDE = 2'd2;

  typedef enum logic [1:0] {
    S_IDLE,
    S_WAIT,
    S_RUN
  } state_t;

  typedef enum logic [2:0] {
    PH_EXTRACT,
    PH_GRAM,
    PH_PROG,
    PH_FILTER,
    PH_END
  } phase_t;

  typedef enum logic [2:0] {
    CW_IDLE,
    CW_READ,
    CW_FETCH,
    CW_TURN,
    CW_WRITE,
    CW_DONE
  } writeback_t;

  typedef struct packed {
    logic [1:0] last;
    logic [6:0] a0;
    logic [5:0] b0;
    logic [6:0] a1;
    logic [5:0] b1;
    logic [6:0] a2;
    logic [5:0] b2;
    logic [6:0] a3;
    logic [5:0] b3;
    logic       conj_a;
    logic       conj_b;
    logic       shift_p;
    logic [1:0] shift_j;
    logic [5:0] shift_c;
    logic [1:0] add_kind;
    logic [3:0] add_idx;
    logic [1:0] sat;
    logic [8:0] tag;
  } job_t;

  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic [39:0] a;
    logic [35:0] b;
    logic        conj_a;
    logic        conj_b;
    logic [5:0]  shift;
    logic        floor;
    logic        sub;
    logic [49:0] addend;
    logic [1:0]  sat;
    logic [8:0]  tag;
  } issue_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [4:0] a_index;
    logic [4:0] b_index;
    logic       conj_a;
    logic       conj_b;
    logic [5:0] shift;
    logic [1:0] add_kind;
    logic [3:0] add_idx;
    logic [1:0] sat;
    logic [8:0] tag;
  } decoded_t;

  // Slot maps: G and P {00,01,02,03,11,12,13,22,23,33}, L, N and M {10,20,30,21,31,32},
  // V and U {00,10,11,20,21,22,30,31,32,33}
  function automatic logic [6:0] opa(logic [2:0] kind, logic [3:0] index);
    return {kind, index};
  endfunction

  function automatic logic [5:0] opb(logic [2:0] kind, logic [2:0] index);
    return {kind, index};
  endfunction

  function automatic job_t job(logic [2:0] terms, logic [6:0] a0, logic [5:0] b0, logic [6:0] a1,
                               logic [5:0] b1, logic [6:0] a2, logic [5:0] b2, logic [6:0] a3,
                               logic [5:0] b3, logic conj_a, logic conj_b, logic shift_p, logic [1:0] shift_j,
                               logic [5:0] shift_c, logic [1:0] add_kind, logic [3:0] add_idx, logic [1:0] sat,
                               logic [3:0] kind, logic [4:0] index);
    job_t value;

    value.last = 2'(terms - 3'd1);
    value.a0 = a0;
    value.b0 = b0;
    value.a1 = a1;
    value.b1 = b1;
    value.a2 = a2;
    value.b2 = b2;
    value.a3 = a3;
    value.b3 = b3;
    value.conj_a = conj_a;
    value.conj_b = conj_b;
    value.shift_p = shift_p;
    value.shift_j = shift_j;
    value.shift_c = shift_c;
    value.add_kind = add_kind;
    value.add_idx = add_idx;
    value.sat = sat;
    value.tag = {kind, index};
    return value;
  endfunction

  // LDL, inverse and P program, in dispatch order
  function automatic job_t program_job(logic [5:0] pc);
    logic [6:0] none;
    logic [5:0] nob;
    logic [6:0] one_a;
    logic [5:0] one_b;

    none = 7'd0;
    nob = 6'd0;
    one_a = opa(A_ONE, 4'd0);
    one_b = opb(B_ONE, 3'd0);
    case (pc)
      6'd0: return job(3'd1, opa(A_G, 4'd1), opb(B_Q, 3'd0), none, nob, none, nob, none, nob,
                     1'b1, 1'b0, 1'b1, 2'd0, 6'd0, ADD_NONE, 4'd0, SAT_18, K_L, 5'd0);
      6'd1: return job(3'd1, opa(A_G, 4'd2), opb(B_Q, 3'd0), none, nob, none, nob, none, nob,
                     1'b1, 1'b0, 1'b1, 2'd0, 6'd0, ADD_NONE, 4'd0, SAT_18, K_L, 5'd1);
      6'd2: return job(3'd1, opa(A_G, 4'd3), opb(B_Q, 3'd0), none, nob, none, nob, none, nob,
                     1'b1, 1'b0, 1'b1, 2'd0, 6'd0, ADD_NONE, 4'd0, SAT_18, K_L, 5'd2);
      6'd3: return job(3'd1, opa(A_L, 4'd0), opb(B_D, 3'd0), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_V, 5'd1);
      6'd4: return job(3'd1, opa(A_L, 4'd1), opb(B_D, 3'd0), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_V, 5'd3);
      6'd5: return job(3'd1, opa(A_L, 4'd2), opb(B_D, 3'd0), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_V, 5'd6);
      6'd6: return job(3'd1, opa(A_V, 4'd1), opb(B_L, 3'd0), none, nob, none, nob, none, nob,
                     1'b0, 1'b1, 1'b0, 2'd0, 6'd14, ADD_GRE, 4'd0, SAT_18, K_D, 5'd1);
      6'd7: return job(3'd1, opa(A_V, 4'd3), opb(B_L, 3'd0), none, nob, none, nob, none, nob,
                     1'b0, 1'b1, 1'b0, 2'd0, 6'd14, ADD_GCONJ, 4'd3, SAT_20, K_N, 5'd3);
      6'd8: return job(3'd1, opa(A_V, 4'd6), opb(B_L, 3'd0), none, nob, none, nob, none, nob,
                     1'b0, 1'b1, 1'b0, 2'd0, 6'd14, ADD_GCONJ, 4'd4, SAT_20, K_N, 5'd4);
      6'd9: return job(3'd1, opa(A_N, 4'd3), opb(B_Q, 3'd1), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b1, 2'd1, 6'd0, ADD_NONE, 4'd0, SAT_18, K_L, 5'd3);
      6'd10: return job(3'd1, opa(A_N, 4'd4), opb(B_Q, 3'd1), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b1, 2'd1, 6'd0, ADD_NONE, 4'd0, SAT_18, K_L, 5'd4);
      6'd11: return job(3'd1, opa(A_L, 4'd3), opb(B_D, 3'd1), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_V, 5'd4);
      6'd12: return job(3'd1, opa(A_L, 4'd4), opb(B_D, 3'd1), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_V, 5'd7);
      6'd13: return job(3'd2, opa(A_V, 4'd3), opb(B_L, 3'd1), opa(A_V, 4'd4), opb(B_L, 3'd3), none, nob, none, nob,
                     1'b0, 1'b1, 1'b0, 2'd0, 6'd14, ADD_GRE, 4'd1, SAT_18, K_D, 5'd2);
      6'd14: return job(3'd2, opa(A_V, 4'd6), opb(B_L, 3'd1), opa(A_V, 4'd7), opb(B_L, 3'd3), none, nob, none, nob,
                     1'b0, 1'b1, 1'b0, 2'd0, 6'd14, ADD_GCONJ, 4'd5, SAT_20, K_N, 5'd5);
      6'd15: return job(3'd1, opa(A_L, 4'd3), opb(B_M, 3'd0), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NEGL, 4'd6, SAT_18, K_M, 5'd1);
      6'd16: return job(3'd1, opa(A_N, 4'd5), opb(B_Q, 3'd2), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b1, 2'd2, 6'd0, ADD_NONE, 4'd0, SAT_18, K_L, 5'd5);
      6'd17: return job(3'd1, opa(A_L, 4'd5), opb(B_D, 3'd2), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_V, 5'd8);
      6'd18: return job(3'd3, opa(A_V, 4'd6), opb(B_L, 3'd2), opa(A_V, 4'd7), opb(B_L, 3'd4), opa(A_V, 4'd8), opb(B_L, 3'd5), none, nob,
                     1'b0, 1'b1, 1'b0, 2'd0, 6'd14, ADD_GRE, 4'd2, SAT_18, K_D, 5'd3);
      6'd19: return job(3'd1, opa(A_L, 4'd5), opb(B_M, 3'd3), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NEGL, 4'd8, SAT_18, K_M, 5'd4);
      6'd20: return job(3'd2, opa(A_L, 4'd4), opb(B_M, 3'd0), opa(A_L, 4'd5), opb(B_M, 3'd1), none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NEGL, 4'd7, SAT_18, K_M, 5'd2);
      6'd21: return job(3'd1, one_a, opb(B_R, 3'd0), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd16, ADD_NONE, 4'd0, SAT_18, K_U, 5'd0);
      6'd22: return job(3'd1, opa(A_M, 4'd0), opb(B_R, 3'd1), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd16, ADD_NONE, 4'd0, SAT_18, K_U, 5'd1);
      6'd23: return job(3'd1, one_a, opb(B_R, 3'd1), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd16, ADD_NONE, 4'd0, SAT_18, K_U, 5'd2);
      6'd24: return job(3'd1, opa(A_M, 4'd1), opb(B_R, 3'd2), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd16, ADD_NONE, 4'd0, SAT_18, K_U, 5'd3);
      6'd25: return job(3'd1, opa(A_M, 4'd3), opb(B_R, 3'd2), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd16, ADD_NONE, 4'd0, SAT_18, K_U, 5'd4);
      6'd26: return job(3'd1, one_a, opb(B_R, 3'd2), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd16, ADD_NONE, 4'd0, SAT_18, K_U, 5'd5);
      6'd27: return job(3'd1, opa(A_M, 4'd2), opb(B_R, 3'd3), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd16, ADD_NONE, 4'd0, SAT_18, K_U, 5'd6);
      6'd28: return job(3'd1, opa(A_M, 4'd4), opb(B_R, 3'd3), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd16, ADD_NONE, 4'd0, SAT_18, K_U, 5'd7);
      6'd29: return job(3'd1, opa(A_M, 4'd5), opb(B_R, 3'd3), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd16, ADD_NONE, 4'd0, SAT_18, K_U, 5'd8);
      6'd30: return job(3'd1, one_a, opb(B_R, 3'd3), none, nob, none, nob, none, nob,
                     1'b0, 1'b0, 1'b0, 2'd0, 6'd16, ADD_NONE, 4'd0, SAT_18, K_U, 5'd9);
      6'd31: return job(3'd4, opa(A_U, 4'd0), one_b, opa(A_U, 4'd1), opb(B_M, 3'd0), opa(A_U, 4'd3), opb(B_M, 3'd1), opa(A_U, 4'd6), opb(B_M, 3'd2),
                     1'b1, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_P, 5'd0);
      6'd32: return job(3'd3, opa(A_U, 4'd1), one_b, opa(A_U, 4'd3), opb(B_M, 3'd3), opa(A_U, 4'd6), opb(B_M, 3'd4), none, nob,
                     1'b1, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_P, 5'd1);
      6'd33: return job(3'd2, opa(A_U, 4'd3), one_b, opa(A_U, 4'd6), opb(B_M, 3'd5), none, nob, none, nob,
                     1'b1, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_P, 5'd2);
      6'd34: return job(3'd1, opa(A_U, 4'd6), one_b, none, nob, none, nob, none, nob,
                     1'b1, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_P, 5'd3);
      6'd35: return job(3'd3, opa(A_U, 4'd2), one_b, opa(A_U, 4'd4), opb(B_M, 3'd3), opa(A_U, 4'd7), opb(B_M, 3'd4), none, nob,
                     1'b1, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_P, 5'd4);
      6'd36: return job(3'd2, opa(A_U, 4'd4), one_b, opa(A_U, 4'd7), opb(B_M, 3'd5), none, nob, none, nob,
                     1'b1, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_P, 5'd5);
      6'd37: return job(3'd1, opa(A_U, 4'd7), one_b, none, nob, none, nob, none, nob,
                     1'b1, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_P, 5'd6);
      6'd38: return job(3'd2, opa(A_U, 4'd5), one_b, opa(A_U, 4'd8), opb(B_M, 3'd5), none, nob, none, nob,
                     1'b1, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_P, 5'd7);
      6'd39: return job(3'd1, opa(A_U, 4'd8), one_b, none, nob, none, nob, none, nob,
                     1'b1, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_P, 5'd8);
      default: return job(3'd1, opa(A_U, 4'd9), one_b, none, nob, none, nob, none, nob,
                     1'b1, 1'b0, 1'b0, 2'd0, 6'd14, ADD_NONE, 4'd0, SAT_18, K_P, 5'd9);
    endcase
  endfunction

  function automatic logic [15:0] sat16(logic [17:0] value);
    if ($signed(value) > 18'sd32767) begin
      return 16'h7FFF;
    end
    if ($signed(value) < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [17:0] neg18(logic [17:0] value);
    if (value == 18'h20000) begin
      return 18'h1FFFF;
    end
    return -value;
  endfunction

  // Bits needed above the sign, 0 to 36
  function automatic logic [5:0] magnitude_bits(logic [36:0] value);
    logic [35:0] folded;
    logic [5:0]  bits;

    folded = value[36] ? ~value[35:0] : value[35:0];
    bits = 6'd0;
    for (int i = 0; i < 36; i++) begin
      if (folded[i]) begin
        bits = 6'(i + 1);
      end
    end
    return bits;
  endfunction

  function automatic logic [4:0] msb17(logic [16:0] value);
    logic [4:0] position;

    position = 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    return position;
  endfunction

  function automatic logic [3:0] nibble(logic [31:0] word, logic [2:0] index);
    return word[4 * index +: 4];
  endfunction

  function automatic logic [31:0] beam(logic [511:0] row, logic [3:0] index);
    return row[32 * index +: 32];
  endfunction

  function automatic logic [39:0] widen_a(logic [31:0] value);
    return {{4{value[31]}}, value[31:16], {4{value[15]}}, value[15:0]};
  endfunction

  function automatic logic [35:0] widen_b(logic [31:0] value);
    return {{2{value[31]}}, value[31:16], {2{value[15]}}, value[15:0]};
  endfunction

  function automatic logic [39:0] widen_a36(logic [35:0] value);
    return {{2{value[35]}}, value[35:18], {2{value[17]}}, value[17:0]};
  endfunction

  function automatic logic [35:0] real_b(logic [17:0] value);
    return {18'd0, value};
  endfunction

  function automatic logic [1:0] pair_i(int n);
    case (n)
      0, 1, 2: return 2'd0;
      3, 4: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] pair_j(int n);
    case (n)
      0: return 2'd1;
      1, 3: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [3:0] pair_slot(int n);
    case (n)
      0: return 4'd1;
      1: return 4'd2;
      2: return 4'd3;
      3: return 4'd5;
      4: return 4'd6;
      default: return 4'd8;
    endcase
  endfunction

  // Requests, chain and abandon
  state_t     state;
  logic       run_data;
  logic [3:0] grp;
  logic       bank;
  logic [3:0] trk_grp_q;
  logic       mon_seen;
  logic [3:0] mon_seen_grp;
  logic       reseed_pend;
  logic [3:0] reseed_grp;
  logic       finish;
  logic       busy;
  logic       trk_take;
  logic       mon_data;
  logic       pend;
  logic [3:0] pend_grp;
  logic       data_go;
  logic       reseed_go;
  logic       launch;
  logic [3:0] launch_grp;
  logic       abandon;
  logic       step_ok;
  logic [3:0] step_grp;

  // A data rebuild starts only from a tracked group whose last step the monitor took. A tracker
  // done without it, inside the reseed chain or behind a running rebuild, drops the rebuild with
  // an overrun.
  assign abandon = dmrs_start;
  assign busy = state == S_RUN;
  assign trk_take = trk_done && step_ok && step_grp == trk_group && !busy && !queue_busy;
  assign mon_data = mon_done && !mon_reseed;
  assign pend = trk_take || state == S_WAIT;
  assign pend_grp = trk_take ? trk_group : trk_grp_q;
  assign data_go = pend && !queue_busy && !busy
                   && ((mon_data && mon_group == pend_grp)
                       || (trk_take && mon_seen && mon_seen_grp == pend_grp));
  assign reseed_go = reseed_pend && state != S_RUN;
  assign launch = data_go || reseed_go;
  assign launch_grp = data_go ? pend_grp : reseed_grp;
  assign engine_ready = !reseed_pend;
  assign upd_start_group = trk_grp_q;

  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      state <= S_IDLE;
      mon_seen <= 1'b0;
      step_ok <= 1'b0;
      reseed_pend <= 1'b0;
      queue_busy <= 1'b0;
      ev_overrun <= 1'b0;
      upd_start <= 1'b0;
    end else begin
      ev_overrun <= trk_done && !trk_take;
      upd_start <= trk_take;

      if (step_taken) begin
        step_ok <= 1'b1;
        step_grp <= mon_group;
      end else if (trk_done) begin
        step_ok <= 1'b0;
      end

      if (trk_take) begin
        trk_grp_q <= trk_group;
      end

      if (mon_data && !data_go) begin
        mon_seen <= 1'b1;
        mon_seen_grp <= mon_group;
      end else if (trk_take || data_go) begin
        mon_seen <= 1'b0;
      end

      if (mon_done && mon_reseed) begin
        queue_busy <= 1'b1;
        reseed_pend <= 1'b1;
        reseed_grp <= mon_group;
      end else if (reseed_go) begin
        reseed_pend <= 1'b0;
      end

      if (finish && !run_data && grp == LAST_GROUP) begin
        queue_busy <= 1'b0;
      end

      if (launch) begin
        state <= S_RUN;
        run_data <= data_go;
        grp <= launch_grp;
        bank <= !active_bank[launch_grp];
      end else if (finish) begin
        state <= S_IDLE;
      end else if (mon_done && mon_reseed && !busy) begin
        state <= S_IDLE;
      end else if (mon_done && mon_reseed) begin
        state <= S_RUN;
      end else if (pend && !busy) begin
        state <= S_WAIT;
      end
    end
  end

  // Snapshot of the tracker at its end of group
  logic [1023:0] before_q;
  logic [31:0]   before_index_q;
  logic [127:0]  phase_q;

  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (trk_take || rst),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    before_q <= before_chan;
    before_index_q <= before_index;
    phase_q <= phase_acc;
  end

  // Latency from the last decision
  logic [8:0] latency;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency <= 9'd0;
      upd_done <= 1'b0;
      upd_cycles_valid <= 1'b0;
    end else begin
      if (trk_decision && !(busy && run_data)) begin
        latency <= 9'd1;
      end else if (latency != 9'h1FF) begin
        latency <= latency + 9'd1;
      end
      upd_done <= finish && !abandon;
      upd_cycles_valid <= finish && run_data && !abandon;
      if (finish) begin
        upd_group <= grp;
        upd_bank <= bank;
        upd_cycles <= (latency == 9'h1FF) ? latency : latency + 9'd1;
      end
    end
  end

  logic run;
  logic clear;

  assign run = busy;
  assign clear = rst || abandon || launch;

  // Shared state declarations
  phase_t     phase;
  logic [15:0] noise_q;
  logic [31:0] index_set;
  logic        index_valid;
  logic [511:0] row_buffer;
  logic [31:0] hs [8][4];
  logic [1:0]  row_count;
  logic        row_full;
  logic [1:0]  row_layer;
  logic        pass;
  logic [2:0]  tap;
  logic        extract_done;
  logic [2:0]  fetch_count;
  logic [1:0]  read_pipe;

  logic        lane_valid [LANES];
  logic [8:0]  lane_tag [LANES];
  logic [43:0] lane_re [LANES];
  logic [43:0] lane_im [LANES];

  logic [36:0] adiag [4];
  logic [3:0]  adiag_valid;
  logic [36:0] adiag_max;
  logic        max_valid;
  logic [4:0]  n_gram;
  logic        ng_valid;
  logic        gdiag_done;

  logic [35:0] gslot [10];
  logic [39:0] lslot [6];
  logic [35:0] vslot [10];
  logic [35:0] mslot [6];
  logic [17:0] qslot [4];
  logic [16:0] dslot [4];
  logic [4:0]  pivot [4];
  logic [9:0]  g_ok;
  logic [5:0]  l_ok;
  logic [5:0]  n_ok;
  logic [9:0]  v_ok;
  logic [9:0]  u_ok;
  logic [5:0]  m_ok;
  logic [3:0]  q_ok;
  logic [3:0]  r_ok;
  logic [3:0]  d_ok;
  logic [3:0]  pivot_ok;
  logic [9:0]  p_ok;
  logic [4:0]  p_min;
  logic        p_min_ok;
  logic [5:0]  exponent;

  logic        d_new;
  logic [1:0]  d_new_j;
  logic        div_pend;
  logic [1:0]  div_j;
  logic [17:0] div_d;

  logic [15:0] phi [4];
  logic [15:0] theta [4];
  logic [3:0]  phi_ok;
  logic [3:0]  theta_ok;
  logic [15:0] residual [4];
  logic [3:0]  residual_ok;
  logic [2:0]  phi_issued;
  logic        t_new;
  logic [1:0]  t_layer;
  logic [36:0] t_re;
  logic [36:0] t_im;
  logic        theta_pend;
  logic [1:0]  theta_layer;
  logic [17:0] theta_x;
  logic [17:0] theta_y;

  logic [31:0] wfile [32];
  logic [31:0] w_raw;
  logic [31:0] w_from_lane;
  logic [31:0] w_final;
  logic [5:0]  wrot_ptr;

  writeback_t  wb_state;
  logic [1:0]  wb_layer;
  logic [4:0]  wb_issued;
  logic [4:0]  wb_back;

  logic [2:0] gram_round;
  logic [2:0] gram_tap;
  logic       gram_stall;
  logic [5:0] pc;
  job_t       next_job;
  job_t       prog_job;
  logic [1:0] prog_term;
  logic       prog_busy;
  logic       dispatch;
  logic [1:0] filter_layer;
  logic [3:0] filter_base;
  logic [1:0] filter_m;
  logic       filter_go;
  logic       filter_row_ok;

  logic        div_go;
  logic        vec_req;
  logic        vec_go;
  logic        wrot_req;
  logic        wrot_go;
  logic        crot_req;
  logic        crot_go;
  logic        res_a;
  logic [1:0]  res_kind;

  assign res_a = cordic_res_valid_a && run;
  assign res_kind = cordic_res_tag[7:6];
  assign exponent = 6'(p_min) + 6'(n_gram);

  // Register each residual once both angles are in
  always_ff @(posedge clk) begin
    if (clear) begin
      residual_ok <= 4'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (phi_ok[l] && theta_ok[l] && !residual_ok[l]) begin
          residual[l] <= phi[l] - theta[l];
          residual_ok[l] <= 1'b1;
        end
      end
    end
  end

  // Index set and row fetch
  logic [1:0] mag_pipe;

  assign mag_we = 1'b0;
  assign mag_wdata = '0;
  assign mag_addr = {2'b00, grp};

  always_ff @(posedge clk) begin
    if (clear) begin
      mag_req <= launch && !rst && !abandon;
      mag_pipe <= 2'b00;
      index_valid <= 1'b0;
    end else begin
      if (mag_req && mag_gnt) begin
        mag_req <= 1'b0;
      end
      mag_pipe <= {mag_pipe[0], mag_req && mag_gnt};
      if (mag_pipe[1]) begin
        index_set <= bank ? mag_rdata[255:224] : mag_rdata[223:192];
        index_valid <= 1'b1;
      end
    end
  end

  // Keep the noise of the tracked symbol and of the DMRS block, because the
  // settings of a later symbol can be in force by the time the rebuild starts.
  function automatic logic [15:0] noise_term(logic [15:0] value);
    return (value == 16'd0) ? 16'd1 : value;
  endfunction

  logic [15:0] trk_noise_term;
  logic [15:0] data_noise;
  logic [15:0] block_noise;

  assign trk_noise_term = noise_term(trk_noise);

  always_ff @(posedge clk) begin
    if (trk_take) begin
      data_noise <= trk_noise_term;
    end
    if (dmrs_done) begin
      block_noise <= noise_term(cfg_noise);
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      if (!data_go) begin
        noise_q <= block_noise;
      end else if (trk_take) begin
        noise_q <= trk_noise_term;
      end else begin
        noise_q <= data_noise;
      end
    end
  end

  // Extraction walks each row once per pass; with one lane the data rebuild
  // takes two passes, the phase sum first and the Gram diagonal second.
  logic       two_pass;
  logic       extracting;
  logic       pass_t;
  logic       pass_d;
  logic       row_end;
  logic [4:0] row_left;
  logic       fetch_ok;
  logic [31:0] beam_s;
  logic [31:0] beam_b;
  logic [3:0] beam_s_index;

  assign two_pass = run_data && LANES == 1;
  assign extracting = run && phase == PH_EXTRACT && row_full && index_valid;
  assign pass_t = run_data && (LANES > 1 || !pass);
  assign pass_d = LANES > 1 || !two_pass || pass;
  assign row_end = extracting && tap == 3'd7 && (!two_pass || pass);
  assign row_left = 5'(two_pass && !pass ? 16 : 8) - 5'(tap);
  assign fetch_ok = run && phase == PH_EXTRACT && fetch_count != 3'd4 && !chan_req && read_pipe == 2'b00
                    && (!row_full || (extracting && row_left <= 5'd4));
  assign beam_s_index = (phase == PH_EXTRACT) ? nibble(index_set, tap) : wb_issued[3:0];
  assign beam_s = beam(row_buffer, beam_s_index);
  assign beam_b = beam(row_buffer, nibble(before_index_q, tap));

  // Channel pair client
  assign chan_wdata = row_buffer;

  always_ff @(posedge clk) begin
    if (clear) begin
      chan_req <= 1'b0;
      read_pipe <= 2'b00;
      fetch_count <= 3'd0;
      row_full <= 1'b0;
      row_count <= 2'd0;
      pass <= 1'b0;
      tap <= 3'd0;
      extract_done <= 1'b0;
      wb_state <= CW_IDLE;
      wb_layer <= 2'd0;
      wb_issued <= 5'd0;
      wb_back <= 5'd0;
    end else begin
      read_pipe <= {read_pipe[0], chan_req && chan_gnt && !chan_we};
      if (chan_req && chan_gnt) begin
        chan_req <= 1'b0;
      end

      // fetch the next row while the last taps of this one are taken
      if (fetch_ok) begin
        chan_req <= 1'b1;
        chan_we <= 1'b0;
        chan_addr <= {grp, fetch_count[1:0]};
        fetch_count <= fetch_count + 3'd1;
      end

      // walk the taps
      if (extracting) begin
        tap <= tap + 3'd1;
        if (tap == 3'd7) begin
          pass <= two_pass && !pass;
        end
        if (row_end) begin
          row_full <= 1'b0;
          row_count <= row_count + 2'd1;
          if (row_count == 2'd3) begin
            extract_done <= 1'b1;
          end
        end
      end

      // write back the turned channel rows
      case (wb_state)
        CW_IDLE: begin
          if (run_data && extract_done) begin
            wb_state <= CW_READ;
          end
        end
        CW_READ: begin
          chan_req <= 1'b1;
          chan_we <= 1'b0;
          chan_addr <= {grp, wb_layer};
          wb_state <= CW_FETCH;
        end
        CW_FETCH: begin
          if (read_pipe[1]) begin
            wb_state <= CW_TURN;
            wb_issued <= 5'd0;
            wb_back <= 5'd0;
          end
        end
        CW_TURN: begin
          if (crot_go) begin
            wb_issued <= wb_issued + 5'd1;
          end
          if (wb_back == 5'd16) begin
            chan_req <= 1'b1;
            chan_we <= 1'b1;
            wb_state <= CW_WRITE;
          end
        end
        CW_WRITE: begin
          if (chan_gnt) begin
            wb_layer <= wb_layer + 2'd1;
            if (wb_layer == 2'd3) begin
              wb_state <= CW_DONE;
            end else begin
              wb_state <= CW_READ;
            end
          end
        end
        default: begin
        end
      endcase

      if (res_a && res_kind == C_CROT) begin
        wb_back <= wb_back + 5'd1;
      end

      // capture a granted read
      if (read_pipe[1] && !extract_done) begin
        row_full <= 1'b1;
        row_layer <= fetch_count[1:0] - 2'd1;
      end
    end
  end

  // Load a whole row or one turned beam, each beam through its own gate. A
  // beam is turned in place; it was issued before its result can return.
  for (genvar b = 0; b < 16; b++) begin : g_row
    logic        beam_clk;
    logic        turned;
    logic [31:0] value;

    assign turned = res_a && res_kind == C_CROT && cordic_res_tag[3:0] == 4'(b);

    clock_gate u_beam_gate (
      .clk         (clk),
      .enable      (read_pipe[1] || turned || rst),
      .test_enable (scan_en),
      .gated_clk   (beam_clk)
    );

    always_ff @(posedge beam_clk) begin
      if (read_pipe[1]) begin
        value <= chan_rdata[32 * b +: 32];
      end else begin
        value <= {sat16(cordic_res_y), sat16(cordic_res_x)};
      end
    end

    assign row_buffer[32 * b +: 32] = value;
  end

  // Store the selected taps, one gate per entry
  for (genvar k = 0; k < 8; k++) begin : g_tap
    for (genvar l = 0; l < 4; l++) begin : g_layer
      logic        entry_clk;
      logic [31:0] value;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((extracting && pass_d && tap == 3'(k) && row_layer == 2'(l)) || rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= beam_s;
      end

      assign hs[k][l] = value;
    end
  end

  // Phase residual: accumulator angles, then the snapshot correlation angles
  logic [5:0]  t_bits;
  logic [4:0]  t_shift;
  logic [17:0] t_re_shifted;
  logic [17:0] t_im_shifted;

  always_comb begin
    t_bits = magnitude_bits(t_re);
    if (magnitude_bits(t_im) > t_bits) begin
      t_bits = magnitude_bits(t_im);
    end
    t_shift = (t_bits > 6'd17) ? 5'(t_bits - 6'd17) : 5'd0;
    t_re_shifted = 18'($signed(t_re) >>> t_shift);
    t_im_shifted = 18'($signed(t_im) >>> t_shift);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      t_new <= 1'b0;
      theta_pend <= 1'b0;
      phi_issued <= 3'd0;
      phi_ok <= 4'd0;
      theta_ok <= 4'd0;
    end else begin
      t_new <= 1'b0;
      if (lane_valid[0] && lane_tag[0][8:5] == K_T) begin
        t_new <= 1'b1;
        t_layer <= lane_tag[0][1:0];
        t_re <= lane_re[0][36:0];
        t_im <= lane_im[0][36:0];
      end
      if (t_new) begin
        theta_pend <= 1'b1;
        theta_layer <= t_layer;
        theta_x <= t_re_shifted;
        theta_y <= t_im_shifted;
      end else if (vec_go && theta_pend) begin
        theta_pend <= 1'b0;
      end
      if (vec_go && !theta_pend) begin
        phi_issued <= phi_issued + 3'd1;
      end
      if (res_a && res_kind == C_VEC) begin
        if (cordic_res_tag[2]) begin
          theta[cordic_res_tag[1:0]] <= cordic_res_angle;
          theta_ok[cordic_res_tag[1:0]] <= 1'b1;
        end else begin
          phi[cordic_res_tag[1:0]] <= cordic_res_angle;
          phi_ok[cordic_res_tag[1:0]] <= 1'b1;
        end
      end
    end
  end

  // Gram diagonal, normalization and the first pivot
  logic [36:0] max01;
  logic [36:0] max23;
  logic [5:0]  max_bits;

  assign max01 = (adiag[0] > adiag[1]) ? adiag[0] : adiag[1];
  assign max23 = (adiag[2] > adiag[3]) ? adiag[2] : adiag[3];
  assign max_bits = magnitude_bits(adiag_max);

  always_ff @(posedge clk) begin
    if (clear) begin
      adiag_valid <= 4'd0;
      max_valid <= 1'b0;
      ng_valid <= 1'b0;
    end else begin
      if (lane_valid[DIAG_LANE] && lane_tag[DIAG_LANE][8:5] == K_ADIAG) begin
        adiag[lane_tag[DIAG_LANE][1:0]] <= lane_re[DIAG_LANE][36:0];
        adiag_valid[lane_tag[DIAG_LANE][1:0]] <= 1'b1;
      end
      if (adiag_valid == 4'hF && !max_valid) begin
        adiag_max <= (max01 > max23) ? max01 : max23;
        max_valid <= 1'b1;
      end
      if (max_valid && !ng_valid) begin
        n_gram <= (max_bits > 6'd17) ? 5'(max_bits - 6'd17) : 5'd0;
        ng_valid <= 1'b1;
      end
    end
  end

  // Small register file of the factorization
  logic [16:0] d_in;
  logic [43:0] d_raw;
  logic        d_write;
  logic [1:0]  d_write_j;
  logic [36:0] gd_shifted [4];

  for (genvar l = 0; l < 4; l++) begin : g_gdiag
    assign gd_shifted[l] = adiag[l] >> n_gram;
  end

  always_comb begin
    d_write = 1'b0;
    d_write_j = 2'd0;
    d_raw = '0;
    if (lane_valid[0] && lane_tag[0][8:5] == K_D) begin
      d_write = 1'b1;
      d_write_j = lane_tag[0][1:0];
      d_raw = lane_re[0];
    end
    if ($signed(d_raw) < 44'sd1) begin
      d_in = 17'd1;
    end else begin
      d_in = d_raw[16:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      g_ok <= '0;
      l_ok <= '0;
      n_ok <= '0;
      v_ok <= '0;
      u_ok <= '0;
      m_ok <= '0;
      q_ok <= '0;
      r_ok <= '0;
      d_ok <= '0;
      p_ok <= '0;
      pivot_ok <= '0;
      p_min_ok <= 1'b0;
      gdiag_done <= 1'b0;
      d_new <= 1'b0;
      div_pend <= 1'b0;
    end else begin
      d_new <= 1'b0;

      // diagonal of g and the first pivot
      if (ng_valid && !gdiag_done) begin
        gdiag_done <= 1'b1;
        gslot[0] <= {18'd0, gd_shifted[0][17:0]};
        gslot[4] <= {18'd0, gd_shifted[1][17:0]};
        gslot[7] <= {18'd0, gd_shifted[2][17:0]};
        gslot[9] <= {18'd0, gd_shifted[3][17:0]};
        g_ok[0] <= 1'b1;
        g_ok[4] <= 1'b1;
        g_ok[7] <= 1'b1;
        g_ok[9] <= 1'b1;
        dslot[0] <= (gd_shifted[0] == 37'd0) ? 17'd1 : gd_shifted[0][16:0];
        d_ok[0] <= 1'b1;
        d_new <= 1'b1;
        d_new_j <= 2'd0;
      end

      // Gram pair n comes from lane n mod LANES
      for (int n = 0; n < 6; n++) begin
        if (lane_valid[n % LANES] && lane_tag[n % LANES] == {K_G, 1'b0, pair_slot(n)}) begin
          gslot[pair_slot(n)] <= {lane_im[n % LANES][17:0], lane_re[n % LANES][17:0]};
          g_ok[pair_slot(n)] <= 1'b1;
        end
      end

      // program results, all from lane 0
      if (lane_valid[0]) begin
        case (lane_tag[0][8:5])
          K_P: begin
            // P_ll equals its own conjugate, so only its real part is kept
            if (lane_tag[0][3:0] == 4'd0 || lane_tag[0][3:0] == 4'd4 || lane_tag[0][3:0] == 4'd7
                || lane_tag[0][3:0] == 4'd9) begin
              gslot[lane_tag[0][3:0]] <= {18'd0, lane_re[0][17:0]};
            end else begin
              gslot[lane_tag[0][3:0]] <= {lane_im[0][17:0], lane_re[0][17:0]};
            end
            p_ok[lane_tag[0][3:0]] <= 1'b1;
          end
          K_L: begin
            lslot[lane_tag[0][2:0]] <= {lane_im[0][19:0], lane_re[0][19:0]};
            l_ok[lane_tag[0][2:0]] <= 1'b1;
          end
          K_N: begin
            lslot[lane_tag[0][2:0]] <= {lane_im[0][19:0], lane_re[0][19:0]};
            n_ok[lane_tag[0][2:0]] <= 1'b1;
          end
          K_V: begin
            vslot[lane_tag[0][3:0]] <= {lane_im[0][17:0], lane_re[0][17:0]};
            v_ok[lane_tag[0][3:0]] <= 1'b1;
          end
          K_U: begin
            vslot[lane_tag[0][3:0]] <= {lane_im[0][17:0], lane_re[0][17:0]};
            u_ok[lane_tag[0][3:0]] <= 1'b1;
          end
          K_M: begin
            mslot[lane_tag[0][2:0]] <= {lane_im[0][17:0], lane_re[0][17:0]};
            m_ok[lane_tag[0][2:0]] <= 1'b1;
          end
          default: begin
          end
        endcase
      end

      // first subdiagonal of the inverse, one cycle after its L entry
      for (int i = 0; i < 6; i++) begin
        if ((i == 0 || i == 3 || i == 5) && l_ok[i] && !m_ok[i]) begin
          mslot[i] <= {neg18(lslot[i][37:20]), neg18(lslot[i][17:0])};
          m_ok[i] <= 1'b1;
        end
      end

      // pivots from the lanes, clamped to [1, 2^17 - 1]
      if (d_write) begin
        dslot[d_write_j] <= d_in;
        d_ok[d_write_j] <= 1'b1;
        d_new <= 1'b1;
        d_new_j <= d_write_j;
      end

      // normalize the new pivot and queue its division
      if (d_new) begin
        pivot[d_new_j] <= msb17(dslot[d_new_j]);
        pivot_ok[d_new_j] <= 1'b1;
        div_d <= 18'(dslot[d_new_j] << (5'd16 - msb17(dslot[d_new_j])));
        div_j <= d_new_j;
        div_pend <= 1'b1;
      end else if (div_go) begin
        div_pend <= 1'b0;
      end

      if (res_a && res_kind == C_DIV) begin
        qslot[cordic_res_tag[1:0]] <= cordic_res_quot;
        q_ok[cordic_res_tag[1:0]] <= 1'b1;
      end

      // common exponent and the scaled reciprocals
      if (pivot_ok == 4'hF && !p_min_ok) begin
        p_min <= min4(pivot[0], pivot[1], pivot[2], pivot[3]);
        p_min_ok <= 1'b1;
      end
      for (int k = 0; k < 4; k++) begin
        if (p_min_ok && q_ok[k] && !r_ok[k]) begin
          qslot[k] <= round_shift(qslot[k], pivot[k] - p_min);
          r_ok[k] <= 1'b1;
        end
      end
    end
  end

  function automatic logic [4:0] min4(logic [4:0] a, logic [4:0] b, logic [4:0] c, logic [4:0] d);
    logic [4:0] ab;
    logic [4:0] cd;

    ab = (a < b) ? a : b;
    cd = (c < d) ? c : d;
    return (ab < cd) ? ab : cd;
  endfunction

  function automatic logic [17:0] round_shift(logic [17:0] value, logic [4:0] shift);
    logic [18:0] biased;

    if (shift == 5'd0) begin
      return value;
    end
    biased = {value[17], value} + (19'd1 << (shift - 5'd1));
    return 18'($signed(biased) >>> shift);
  endfunction

  // Operand readiness and values of the program
  function automatic logic a_ready(logic [6:0] code);
    case (code[6:4])
      A_G: return g_ok[code[3:0]];
      A_L: return l_ok[code[2:0]];
      A_N: return n_ok[code[2:0]];
      A_V: return v_ok[code[3:0]];
      A_U: return u_ok[code[3:0]];
      A_M: return m_ok[code[2:0]];
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic b_ready(logic [5:0] code);
    case (code[5:3])
      B_Q: return q_ok[code[1:0]];
      B_R: return r_ok[code[1:0]];
      B_D: return d_ok[code[1:0]];
      B_L: return l_ok[code[2:0]];
      B_M: return m_ok[code[2:0]];
      default: return 1'b1;
    endcase
  endfunction

  // Flat read ports of the program operands. L and N share their storage,
  // as do V and U, and Q and R.
  logic [39:0] a_source [32];
  logic [35:0] b_source [32];
  logic [35:0] add_source [16];
  logic [15:0] add_ok;

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      a_source[n] = '0;
      b_source[n] = '0;
    end
    for (int n = 0; n < 3; n++) begin
      a_source[n] = widen_a36(gslot[n + 1]);
    end
    for (int n = 0; n < 6; n++) begin
      a_source[3 + n] = lslot[n];
      a_source[19 + n] = widen_a36(mslot[n]);
      b_source[8 + n] = {lslot[n][37:20], lslot[n][17:0]};
      b_source[14 + n] = mslot[n];
    end
    for (int n = 0; n < 10; n++) begin
      a_source[9 + n] = widen_a36(vslot[n]);
    end
    for (int n = 0; n < 4; n++) begin
      b_source[n] = real_b(qslot[n]);
      b_source[4 + n] = real_b({1'b0, dslot[n]});
    end
    a_source[25] = 40'd16384;
    b_source[20] = 36'd16384;
  end

  function automatic logic [4:0] a_index(logic [6:0] code);
    case (code[6:4])
      A_G: return 5'(code[3:0] - 4'd1);
      A_L, A_N: return 5'd3 + 5'(code[2:0]);
      A_V, A_U: return 5'd9 + 5'(code[3:0]);
      A_M: return 5'd19 + 5'(code[2:0]);
      default: return 5'd25;
    endcase
  endfunction

  function automatic logic [4:0] b_index(logic [5:0] code);
    case (code[5:3])
      B_Q, B_R: return 5'(code[1:0]);
      B_D: return 5'd4 + 5'(code[1:0]);
      B_L: return 5'd8 + 5'(code[2:0]);
      B_M: return 5'd14 + 5'(code[2:0]);
      default: return 5'd20;
    endcase
  endfunction

  // Addends: G11, G22, G33, G12, G13, G23, then L20, L30, L31
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      add_source[n] = '0;
    end
    add_source[0] = gslot[4];
    add_source[1] = gslot[7];
    add_source[2] = gslot[9];
    add_source[3] = gslot[5];
    add_source[4] = gslot[6];
    add_source[5] = gslot[8];
    add_source[6] = {lslot[1][37:20], lslot[1][17:0]};
    add_source[7] = {lslot[2][37:20], lslot[2][17:0]};
    add_source[8] = {lslot[4][37:20], lslot[4][17:0]};
    add_ok = {7'd0, l_ok[4], l_ok[2], l_ok[1], g_ok[8], g_ok[6], g_ok[5], g_ok[9], g_ok[7], g_ok[4]};
  end


  function automatic logic next_ready();
    logic ok;

    ok = a_ready(next_job.a0) && b_ready(next_job.b0);
    if (next_job.last >= 2'd1) begin
      ok = ok && a_ready(next_job.a1) && b_ready(next_job.b1);
    end
    if (next_job.last >= 2'd2) begin
      ok = ok && a_ready(next_job.a2) && b_ready(next_job.b2);
    end
    if (next_job.last == 2'd3) begin
      ok = ok && a_ready(next_job.a3) && b_ready(next_job.b3);
    end
    if (next_job.add_kind != ADD_NONE) begin
      ok = ok && add_ok[next_job.add_idx];
    end
    return ok;
  endfunction

  function automatic decoded_t job_decode(job_t value, logic [1:0] term);
    decoded_t out;
    logic [6:0] a_code;
    logic [5:0] b_code;

    case (term)
      2'd0: begin
        a_code = value.a0;
        b_code = value.b0;
      end
      2'd1: begin
        a_code = value.a1;
        b_code = value.b1;
      end
      2'd2: begin
        a_code = value.a2;
        b_code = value.b2;
      end
      default: begin
        a_code = value.a3;
        b_code = value.b3;
      end
    endcase
    out.valid = 1'b1;
    out.first = term == 2'd0;
    out.last = term == value.last;
    out.a_index = a_index(a_code);
    out.b_index = b_index(b_code);
    out.conj_a = value.conj_a;
    out.conj_b = value.conj_b;
    out.shift = value.shift_p ? 6'd2 + 6'(pivot[value.shift_j]) : value.shift_c;
    out.add_kind = value.add_kind;
    out.add_idx = value.add_idx;
    out.sat = value.sat;
    out.tag = value.tag;
    return out;
  endfunction

  function automatic issue_t job_issue(decoded_t value);
    issue_t out;
    logic [35:0] add_value;
    logic [24:0] add_re;
    logic [24:0] add_im;

    add_value = add_source[value.add_idx];
    add_re = 25'(signed'(add_value[17:0]));
    add_im = 25'(signed'(add_value[35:18]));
    out.valid = value.valid;
    out.first = value.first;
    out.last = value.last;
    out.a = a_source[value.a_index];
    out.b = b_source[value.b_index];
    out.conj_a = value.conj_a;
    out.conj_b = value.conj_b;
    out.shift = value.shift;
    out.floor = 1'b0;
    out.sub = value.add_kind != ADD_NONE;
    case (value.add_kind)
      ADD_GRE: out.addend = {25'd0, add_re};
      ADD_GCONJ: out.addend = {-add_im, add_re};
      ADD_NEGL: out.addend = {-add_im, -add_re};
      default: out.addend = '0;
    endcase
    out.sat = value.sat;
    out.tag = value.tag;
    return out;
  endfunction

  // Sequencer: Gram rounds, program dispatch, filter rounds

  function automatic logic [3:0] p_slot(logic [1:0] i, logic [1:0] j);
    logic [1:0] lo;
    logic [1:0] hi;

    lo = (i < j) ? i : j;
    hi = (i < j) ? j : i;
    case ({lo, hi})
      4'b0000: return 4'd0;
      4'b0001: return 4'd1;
      4'b0010: return 4'd2;
      4'b0011: return 4'd3;
      4'b0101: return 4'd4;
      4'b0110: return 4'd5;
      4'b0111: return 4'd6;
      4'b1010: return 4'd7;
      4'b1011: return 4'd8;
      default: return 4'd9;
    endcase
  endfunction


  // Hold the last Gram term until nG is known, because the lane takes its
  // output shift with that term.
  assign gram_stall = gram_tap == 3'd7 && !ng_valid;
  // Dispatch in order once every operand is valid. P reuses the G slots, U the
  // V slots and R the Q slots; every reader of an old value is dispatched before
  // the job that overwrites it, and its terms issue before that result returns.
  assign dispatch = run && phase == PH_PROG && pc != 6'(JOBS) && next_ready()
                    && !prog_busy;
  assign filter_row_ok = p_ok[p_slot(filter_layer, 2'd0)] && p_ok[p_slot(filter_layer, 2'd1)]
                         && p_ok[p_slot(filter_layer, 2'd2)] && p_ok[p_slot(filter_layer, 2'd3)];
  assign filter_go = run && phase == PH_FILTER && (filter_m != 2'd0 || (filter_row_ok && p_min_ok));

  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= PH_EXTRACT;
      gram_round <= 3'd0;
      gram_tap <= 3'd0;
      pc <= 6'd0;
      filter_layer <= 2'd0;
      filter_base <= 4'd0;
      filter_m <= 2'd0;
      next_job <= program_job(6'd0);
      prog_busy <= 1'b0;
    end else if (run) begin
      next_job <= program_job(dispatch ? pc + 6'd1 : pc);
      case (phase)
        PH_EXTRACT: begin
          if (row_end && row_count == 2'd3) begin
            phase <= PH_GRAM;
          end
        end
        PH_GRAM: begin
          if (!gram_stall) begin
            gram_tap <= gram_tap + 3'd1;
            if (gram_tap == 3'd7) begin
              gram_round <= gram_round + 3'd1;
              if (gram_round == 3'(GRAM_ROUNDS - 1)) begin
                phase <= PH_PROG;
              end
            end
          end
        end
        PH_PROG: begin
          if (prog_busy) begin
            prog_term <= prog_term + 2'd1;
            if (prog_term == prog_job.last) begin
              prog_busy <= 1'b0;
            end
          end
          if (dispatch) begin
            pc <= pc + 6'd1;
            prog_job <= next_job;
            prog_term <= 2'd1;
            prog_busy <= next_job.last != 2'd0;
          end
          if (pc == 6'(JOBS) && !prog_busy) begin
            phase <= PH_FILTER;
          end
        end
        PH_FILTER: begin
          if (filter_go) begin
            filter_m <= filter_m + 2'd1;
            if (filter_m == 2'd3) begin
              if (filter_base + 4'(LANES) >= 4'd8) begin
                filter_base <= 4'd0;
                filter_layer <= filter_layer + 2'd1;
                if (filter_layer == 2'd3) begin
                  phase <= PH_END;
                end
              end else begin
                filter_base <= filter_base + 4'(LANES);
              end
            end
          end
        end
        default: begin
        end
      endcase
    end else begin
      next_job <= program_job(6'd0);
    end
  end

  // Shared operands of the rounds
  logic [31:0] gram_row [4];
  logic [31:0] filter_col [8];
  logic [35:0] filter_p;
  logic        filter_conj;
  logic [5:0]  filter_shift;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      gram_row[l] = hs[gram_tap][l];
    end
    for (int k = 0; k < 8; k++) begin
      filter_col[k] = hs[k][filter_m];
    end
    filter_p = gslot[p_slot(filter_layer, filter_m)];
    filter_conj = filter_layer > filter_m;
    filter_shift = exponent - 6'd11;
  end

  // Lane inputs by phase
  for (genvar x = 0; x < LANES; x++) begin : g_issue
    issue_t lane_in;
    issue_t prog_issue;

    // The program runs on lane 0 only
    if (x == 0) begin : g_prog
      job_t       current_job;
      logic [1:0] current_term;
      decoded_t   decoded;

      always_comb begin
        if (dispatch) begin
          current_job = next_job;
          current_term = 2'd0;
        end else begin
          current_job = prog_job;
          current_term = prog_term;
        end
      end

      // Register the decoded term and read its operands in the next cycle. A
      // job that overwrites a slot returns its result at least a lane latency
      // after the last read of the old value, so the later read is safe.
      always_ff @(posedge clk) begin
        if (clear) begin
          decoded.valid <= 1'b0;
        end else begin
          decoded <= job_decode(current_job, current_term);
          decoded.valid <= dispatch || prog_busy;
        end
      end

      assign prog_issue = job_issue(decoded);
    end else begin : g_no_prog
      assign prog_issue = '0;
    end

    always_comb begin
      issue_t value;
      int     n;
      logic [3:0] k;

      value = '0;
      n = 0;
      k = 4'd0;
      case (phase)
        PH_EXTRACT: begin
          if (x == 0 && extracting && pass_t) begin
            value.valid = 1'b1;
            value.a = widen_a(before_q[32 * {tap, row_layer} +: 32]);
            value.b = widen_b(beam_b);
            value.conj_a = 1'b1;
            value.tag = {K_T, 3'd0, row_layer};
          end
          if (x == DIAG_LANE && extracting && pass_d) begin
            value.valid = 1'b1;
            value.a = widen_a(beam_s);
            value.b = widen_b(beam_s);
            value.conj_a = 1'b1;
            value.addend = {25'd0, 1'b0, noise_q, 8'd0};
            value.tag = {K_ADIAG, 3'd0, row_layer};
          end
          value.first = tap == 3'd0;
          value.last = tap == 3'd7;
          value.sat = SAT_NONE;
        end
        PH_GRAM: begin
          n = 32'(gram_round) * LANES + x;
          if (run && n < 6 && !gram_stall) begin
            value.valid = 1'b1;
            value.a = widen_a(gram_row[pair_i(n)]);
            value.b = widen_b(gram_row[pair_j(n)]);
            value.conj_a = 1'b1;
            value.first = gram_tap == 3'd0;
            value.last = gram_tap == 3'd7;
            value.shift = {1'b0, n_gram};
            value.floor = 1'b1;
            value.sat = SAT_18;
            value.tag = {K_G, 1'b0, pair_slot(n)};
          end
        end
        PH_PROG: begin
          value = prog_issue;
        end
        PH_FILTER: begin
          k = filter_base + 4'(x);
          if (filter_go && k < 4'd8) begin
            value.valid = 1'b1;
            value.a = widen_a36(filter_p);
            value.b = widen_b(filter_col[k[2:0]]);
            value.conj_a = filter_conj;
            value.conj_b = 1'b1;
            value.first = filter_m == 2'd0;
            value.last = filter_m == 2'd3;
            value.shift = filter_shift;
            value.sat = SAT_16;
            value.tag = {K_W, filter_layer, k[2:0]};
          end
        end
        default: begin
        end
      endcase
      lane_in = value;
    end

    update_lane u_lane (
      .clk       (clk),
      .rst       (rst),
      .flush     (abandon),
      .in_valid  (lane_in.valid),
      .in_first  (lane_in.first),
      .in_last   (lane_in.last),
      .in_a      (lane_in.a),
      .in_b      (lane_in.b),
      .in_conj_a (lane_in.conj_a),
      .in_conj_b (lane_in.conj_b),
      .in_shift  (lane_in.shift),
      .in_floor  (lane_in.floor),
      .in_sub    (lane_in.sub),
      .in_addend (lane_in.addend),
      .in_sat    (lane_in.sat),
      .in_tag    (lane_in.tag),
      .out_valid (lane_valid[x]),
      .out_tag   (lane_tag[x]),
      .out_re    (lane_re[x]),
      .out_im    (lane_im[x])
    );
  end

  // Filter words, rotation and weight writes
  logic [3:0]  write_count [4];
  logic [31:0] wrot_word;
  logic        weights_done;

  assign wrot_word = wfile[wrot_ptr[4:0]];
  assign wrot_req = run && run_data && !wrot_ptr[5] && w_raw[wrot_ptr[4:0]];

  always_ff @(posedge clk) begin
    if (clear) begin
      w_raw <= '0;
      w_final <= '0;
      wrot_ptr <= 6'd0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (w_from_lane[e]) begin
          if (run_data) begin
            w_raw[e] <= 1'b1;
          end else begin
            w_final[e] <= 1'b1;
          end
        end
      end
      if (wrot_go) begin
        wrot_ptr <= wrot_ptr + 6'd1;
      end
      if (res_a && res_kind == C_WROT) begin
        w_final[cordic_res_tag[4:0]] <= 1'b1;
      end
    end
  end

  // Filter words: word (l, k) comes from lane k mod LANES, or turned from the CORDIC
  for (genvar e = 0; e < 32; e++) begin : g_word
    localparam int SOURCE = (e % 8) % LANES;

    logic        word_clk;
    logic        turned;
    logic [31:0] value;

    assign w_from_lane[e] = lane_valid[SOURCE] && lane_tag[SOURCE] == {K_W, 5'(e)};
    assign turned = res_a && res_kind == C_WROT && cordic_res_tag[4:0] == 5'(e);

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (w_from_lane[e] || turned || rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (turned) begin
        value <= {sat16(cordic_res_y), sat16(cordic_res_x)};
      end else begin
        value <= {lane_im[SOURCE][15:0], lane_re[SOURCE][15:0]};
      end
    end

    assign wfile[e] = value;
  end

  for (genvar l = 0; l < 4; l++) begin : g_weight
    logic [4:0] entry;

    assign entry = {2'(l), write_count[l][2:0]};
    assign weight_we[l] = 1'b1;

    always_ff @(posedge clk) begin
      if (clear) begin
        weight_req[l] <= 1'b0;
        write_count[l] <= 4'd0;
      end else if (!weight_req[l] || weight_gnt[l]) begin
        if (!write_count[l][3] && w_final[entry]) begin
          weight_req[l] <= 1'b1;
          weight_addr[8 * l +: 8] <= {bank, grp, write_count[l][2:0]};
          weight_wdata[32 * l +: 32] <= wfile[entry];
          write_count[l] <= write_count[l] + 4'd1;
        end else begin
          weight_req[l] <= 1'b0;
        end
      end
    end
  end

  assign weights_done = write_count[0][3] && write_count[1][3] && write_count[2][3] && write_count[3][3]
                        && weight_req == 4'd0;

  // Inverse row
  logic inv_done;

  assign inv_we = 1'b1;
  assign inv_addr = {2'b00, grp};

  always_ff @(posedge clk) begin
    if (clear) begin
      inv_req <= 1'b0;
      inv_done <= 1'b0;
    end else begin
      if (p_ok == 10'h3FF && p_min_ok && !inv_req && !inv_done) begin
        inv_req <= 1'b1;
      end
      if (inv_req && inv_gnt) begin
        inv_req <= 1'b0;
        inv_done <= 1'b1;
      end
    end
  end

  // Drive the inverse row from the P registers, which hold until the next launch
  assign inv_wdata = {8'd0,
                      gslot[8][35:22], gslot[8][17:4],
                      gslot[6][35:22], gslot[6][17:4],
                      gslot[5][35:22], gslot[5][17:4],
                      gslot[3][35:22], gslot[3][17:4],
                      gslot[2][35:22], gslot[2][17:4],
                      gslot[1][35:22], gslot[1][17:4],
                      2'd0, exponent,
                      gslot[9][17:0], gslot[7][17:0], gslot[4][17:0], gslot[0][17:0]};

  // CORDIC port a: division, angles, filter turns, channel turns
  logic [31:0] crot_word;
  logic [1:0]  phi_layer;

  assign phi_layer = phi_issued[1:0];
  assign vec_req = run && run_data && (theta_pend || !phi_issued[2]);
  assign crot_word = beam_s;
  assign crot_req = run && wb_state == CW_TURN && !wb_issued[4] && residual_ok[wb_layer];
  assign div_go = run && div_pend;
  assign vec_go = !div_go && vec_req;
  assign wrot_go = !div_go && !vec_req && wrot_req;
  assign crot_go = !div_go && !vec_req && !wrot_req && crot_req;

  logic        request_valid;
  logic [1:0]  request_mode;
  logic [17:0] request_x;
  logic [17:0] request_y;
  logic [15:0] request_angle;
  logic [7:0]  request_tag;

  always_comb begin
    request_valid = div_go || vec_go || wrot_go || crot_go;
    request_mode = MODE_ROTATE;
    request_x = 18'(signed'(crot_word[15:0]));
    request_y = 18'(signed'(crot_word[31:16]));
    request_angle = residual[wb_layer];
    request_tag = {C_CROT, 2'd0, wb_issued[3:0]};
    if (div_go) begin
      request_mode = MODE_DIVIDE;
      request_x = div_d;
      request_y = 18'd0;
      request_angle = 16'd0;
      request_tag = {C_DIV, 4'd0, div_j};
    end else if (vec_go && theta_pend) begin
      request_mode = MODE_VECTOR;
      request_x = theta_x;
      request_y = theta_y;
      request_angle = 16'd0;
      request_tag = {C_VEC, 3'd0, 1'b1, theta_layer};
    end else if (vec_go) begin
      request_mode = MODE_VECTOR;
      request_x = 18'(signed'(phase_q[32 * phi_layer +: 16]));
      request_y = 18'(signed'(phase_q[32 * phi_layer + 16 +: 16]));
      request_angle = 16'd0;
      request_tag = {C_VEC, 3'd0, 1'b0, phi_layer};
    end else if (wrot_go) begin
      request_x = 18'(signed'(wrot_word[15:0]));
      request_y = 18'(signed'(wrot_word[31:16]));
      request_angle = -residual[wrot_ptr[4:3]];
      request_tag = {C_WROT, 1'b0, wrot_ptr[4:0]};
    end
  end

  // Register the port a request. Its result returns 11 cycles after the
  // issue decision, and every consumer waits for the tagged result.
  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      cordic_a_valid <= 1'b0;
    end else begin
      cordic_a_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      cordic_a_mode <= request_mode;
      cordic_a_x <= request_x;
      cordic_a_y <= request_y;
      cordic_a_angle <= request_angle;
      cordic_a_tag <= request_tag;
    end
  end

  // Completion
  assign finish = run && phase == PH_END && weights_done && inv_done
                  && (!run_data || wb_state == CW_DONE);

endmodule
