// Shared CORDIC unit

module cordic (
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

  localparam int STAGES = 10;
  localparam int LAST = STAGES - 1;
  localparam logic [1:0] MODE_ROTATE = 2'd1;

  typedef struct packed {
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic [17:0]        z;
    logic               clockwise;
  } vector_t;

  function automatic logic [17:0] angle_step(int step);
    case (step)
      0:       return 18'd8192;
      1:       return 18'd4836;
      2:       return 18'd2555;
      3:       return 18'd1297;
      4:       return 18'd651;
      5:       return 18'd326;
      6:       return 18'd163;
      7:       return 18'd81;
      8:       return 18'd41;
      9:       return 18'd20;
      10:      return 18'd10;
      11:      return 18'd5;
      12:      return 18'd3;
      13:      return 18'd1;
      14:      return 18'd1;
      default: return 18'd0;
    endcase
  endfunction

  function automatic logic [17:0] increment(int step, logic divide);
    return divide ? 18'(18'd65536 >> step) : angle_step(step);
  endfunction

  // Run one iteration and find the next direction. Both outcomes are formed
  // and the direction only picks one, so no direction waits in front of an
  // adder. The division quotient shares the angle accumulator, and rotation
  // steers on bit 15, the sign of the angle modulo one turn.
  function automatic vector_t iterate(vector_t current, int step, logic rotate, logic divide);
    vector_t clockwise;
    vector_t counter;
    logic signed [23:0] x_shifted;
    logic signed [23:0] y_shifted;
    logic [17:0] step_angle;

    x_shifted = current.x >>> step;
    y_shifted = current.y >>> step;
    step_angle = increment(step, divide);

    clockwise.x = divide ? current.x : current.x + y_shifted;
    clockwise.y = current.y - x_shifted;
    clockwise.z = current.z + step_angle;
    clockwise.clockwise = rotate ? clockwise.z[15] : !clockwise.y[23];

    counter.x = divide ? current.x : current.x - y_shifted;
    counter.y = current.y + x_shifted;
    counter.z = current.z - step_angle;
    counter.clockwise = rotate ? counter.z[15] : !counter.y[23];

    return current.clockwise ? clockwise : counter;
  endfunction

  // Apply the gain and round at bit 18. 19898 is round(K * 2^15) for the gain
  // K = 0.607253 of 16 iterations ("CORDIC算法在FPGA中的高效实现:从原理到ZipCPU开源项目实战",
  // section 2.2), written as 2^14 + 2^12 - 2^9 - 2^6 - 2^3 + 2^1.
  function automatic logic signed [20:0] apply_gain(logic signed [23:0] value);
    logic signed [38:0] wide;

    wide = 39'(value);
    return 21'(((wide <<< 14) + (wide <<< 12) - (wide <<< 9) - (wide <<< 6) - (wide <<< 3) + (wide <<< 1) + 39'sd131072) >>> 18);
  endfunction

  logic        issue_valid;
  logic [1:0]  issue_mode;
  logic signed [17:0] issue_x;
  logic signed [17:0] issue_y;
  logic [15:0] issue_angle;
  logic [7:0]  issue_tag;
  logic        issue_rotate;
  logic        issue_divide;
  logic        issue_fold;
  logic        issue_zero;
  logic signed [23:0] scaled_x;
  logic signed [23:0] scaled_y;

  vector_t folded;
  logic    folded_valid;
  logic    folded_port_a;
  logic    folded_rotate;
  logic    folded_divide;
  logic    folded_zero;
  logic [7:0] folded_tag;

  logic signed [20:0] gain_x;
  logic signed [20:0] gain_y;
  logic    last_vector;
  logic    result_valid;
  logic    result_port_a;
  logic    unused_clockwise;

  // Select port a over port b
  assign b_ready = !a_valid;
  assign issue_valid = a_valid || b_valid;
  assign issue_mode = a_valid ? a_mode : b_mode;
  assign issue_x = a_valid ? a_x : b_x;
  assign issue_y = a_valid ? a_y : b_y;
  assign issue_angle = a_valid ? a_angle : b_angle;
  assign issue_tag = a_valid ? a_tag : b_tag;

  // Decode and fold into the right half plane
  assign issue_rotate = issue_mode == MODE_ROTATE;
  assign issue_divide = issue_mode[1];
  assign issue_zero = (issue_x == 18'sd0) && (issue_y == 18'sd0) && !issue_rotate && !issue_divide;
  assign scaled_x = 24'(issue_x) <<< 3;
  assign scaled_y = 24'(issue_y) <<< 3;
  assign issue_fold = issue_rotate ? (issue_angle[15] ^ issue_angle[14]) : issue_x[17];

  // Stage 0
  always_ff @(posedge clk) begin
    if (issue_divide) begin
      folded.x <= 24'(issue_x);
      folded.y <= 24'sd65536;
      folded.z <= '0;
      folded.clockwise <= 1'b1;
    end else if (issue_fold) begin
      folded.x <= -scaled_x;
      folded.y <= -scaled_y;
      folded.z <= issue_rotate ? {2'b00, !issue_angle[15], issue_angle[14:0]} : 18'h08000;
      folded.clockwise <= issue_rotate ? issue_angle[14] : (issue_y[17] || issue_y == 18'sd0);
    end else begin
      folded.x <= scaled_x;
      folded.y <= scaled_y;
      folded.z <= issue_rotate ? {2'b00, issue_angle} : 18'h00000;
      folded.clockwise <= issue_rotate ? issue_angle[14] : !issue_y[17];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      folded_valid <= 1'b0;
    end else begin
      folded_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    folded_port_a <= a_valid;
    folded_rotate <= issue_rotate;
    folded_divide <= issue_divide;
    folded_zero <= issue_zero;
    folded_tag <= issue_tag;
  end

  // Stages 1 to 8
  for (genvar stage = 1; stage < LAST; stage++) begin : g_stage
    vector_t    source;
    logic       source_valid;
    logic       source_port_a;
    logic       source_rotate;
    logic       source_divide;
    logic       source_zero;
    logic [7:0] source_tag;
    vector_t    first;
    vector_t    second;
    vector_t    state;
    logic       valid;
    logic       port_a;
    logic       rotate;
    logic       divide;
    logic       zero;
    logic [7:0] tag;

    if (stage == 1) begin : g_head
      assign source = folded;
      assign source_valid = folded_valid;
      assign source_port_a = folded_port_a;
      assign source_rotate = folded_rotate;
      assign source_divide = folded_divide;
      assign source_zero = folded_zero;
      assign source_tag = folded_tag;
    end else begin : g_chain
      assign source = g_stage[stage - 1].state;
      assign source_valid = g_stage[stage - 1].valid;
      assign source_port_a = g_stage[stage - 1].port_a;
      assign source_rotate = g_stage[stage - 1].rotate;
      assign source_divide = g_stage[stage - 1].divide;
      assign source_zero = g_stage[stage - 1].zero;
      assign source_tag = g_stage[stage - 1].tag;
    end

    assign first = iterate(source, 2 * stage - 2, source_rotate, source_divide);
    assign second = iterate(first, 2 * stage - 1, source_rotate, source_divide);

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= source_valid;
      end
    end

    always_ff @(posedge clk) begin
      state <= second;
      port_a <= source_port_a;
      rotate <= source_rotate;
      divide <= source_divide;
      zero <= source_zero;
      tag <= source_tag;
    end
  end

  // Stage 9, the last direction has no use
  assign unused_clockwise = g_stage[LAST - 1].state.clockwise;
  assign gain_x = apply_gain(g_stage[LAST - 1].state.x);
  assign gain_y = apply_gain(g_stage[LAST - 1].state.y);
  assign last_vector = !g_stage[LAST - 1].rotate && !g_stage[LAST - 1].divide;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= g_stage[LAST - 1].valid;
    end
  end

  // The vectoring magnitude and the rotated x share one register, so do the
  // angle and the quotient. Only the fields of the issued mode are defined.
  always_ff @(posedge clk) begin
    result_port_a <= g_stage[LAST - 1].port_a;
    res_tag <= g_stage[LAST - 1].tag;

    if (last_vector) begin
      res_x <= (gain_x > 21'sd262143) ? 18'h3FFFF : gain_x[17:0];
    end else if (gain_x > 21'sd131071) begin
      res_x <= 18'h1FFFF;
    end else if (gain_x < -21'sd131072) begin
      res_x <= 18'h20000;
    end else begin
      res_x <= gain_x[17:0];
    end

    if (gain_y > 21'sd131071) begin
      res_y <= 18'h1FFFF;
    end else if (gain_y < -21'sd131072) begin
      res_y <= 18'h20000;
    end else begin
      res_y <= gain_y[17:0];
    end

    if (g_stage[LAST - 1].zero) begin
      res_quot <= '0;
    end else begin
      res_quot <= g_stage[LAST - 1].state.z;
    end
  end

  assign res_valid_a = result_valid && result_port_a;
  assign res_valid_b = result_valid && !result_port_a;
  assign res_mag = res_x;
  assign res_angle = res_quot[15:0];

endmodule
