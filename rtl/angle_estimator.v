// Phase-gradient angle estimator
module angle_estimator (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        vec_valid,
  input  wire        vec_first,
  input  wire        vec_last,
  input  wire [23:0] vec_data,
  input  wire [11:0] vec_cal,
  input  wire [7:0]  track_beam,
  output wire        angle_valid,
  output wire [15:0] angle_error
);

  // Look up cos c and sin c while the element waits a cycle
  wire [11:0] cal_sin;
  wire [11:0] cal_cos;

  sine_unit u_sine (
    .clk_core  (clk_core),
    .phase     (vec_cal),
    .sin_value (cal_sin),
    .cos_value (cal_cos)
  );

  reg [3:0]  valid_pipe;
  reg [3:0]  first_pipe;
  reg [3:0]  last_pipe;
  reg [23:0] element;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_pipe <= 4'd0;
      first_pipe <= 4'd0;
      last_pipe <= 4'd0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], vec_valid};
      first_pipe <= {first_pipe[2:0], vec_valid & vec_first};
      last_pipe <= {last_pipe[2:0], vec_valid & vec_last};
    end
  end

  always @(posedge clk_core) begin
    element <= vec_data;
  end

  // Remove the calibration phase, u = (v exp(-i c) + 1024) >> 11
  wire [11:0] element_i = element[11:0];
  wire [11:0] element_q = element[23:12];

  wire [24*7-1:0] i_cos_rows;
  wire [24*7-1:0] q_sin_rows;
  wire [24*7-1:0] q_cos_rows;
  wire [24*7-1:0] i_sin_rows;

  booth_products #(
    .A_WIDTH (12),
    .B_WIDTH (12),
    .WIDTH   (24)
  ) u_i_cos (
    .a    (element_i),
    .b    (cal_cos),
    .rows (i_cos_rows)
  );

  booth_products #(
    .A_WIDTH (12),
    .B_WIDTH (12),
    .WIDTH   (24)
  ) u_q_sin (
    .a    (element_q),
    .b    (cal_sin),
    .rows (q_sin_rows)
  );

  booth_products #(
    .A_WIDTH (12),
    .B_WIDTH (12),
    .WIDTH   (24)
  ) u_q_cos (
    .a    (element_q),
    .b    (cal_cos),
    .rows (q_cos_rows)
  );

  booth_products #(
    .A_WIDTH (12),
    .B_WIDTH (12),
    .WIDTH   (24),
    .NEGATE  (1)
  ) u_i_sin (
    .a    (element_i),
    .b    (cal_sin),
    .rows (i_sin_rows)
  );

  wire [47:0] rotated_i_pair;
  wire [47:0] rotated_q_pair;

  carry_save_tree #(
    .WIDTH    (24),
    .IN_ROWS  (15),
    .OUT_ROWS (2)
  ) u_rotated_i_tree (
    .rows   ({24'd1024, q_sin_rows, i_cos_rows}),
    .result (rotated_i_pair)
  );

  carry_save_tree #(
    .WIDTH    (24),
    .IN_ROWS  (15),
    .OUT_ROWS (2)
  ) u_rotated_q_tree (
    .rows   ({24'd1024, i_sin_rows, q_cos_rows}),
    .result (rotated_q_pair)
  );

  // Hold the rotated pairs
  reg [47:0] rotated_i_held;
  reg [47:0] rotated_q_held;

  always @(posedge clk_core) begin
    rotated_i_held <= rotated_i_pair;
    rotated_q_held <= rotated_q_pair;
  end

  // Resolve u(j) and keep u(j-1)
  wire [23:0] rotated_i;
  wire [23:0] rotated_q;

  prefix_adder #(
    .WIDTH (24)
  ) u_rotated_i_adder (
    .a        (rotated_i_held[23:0]),
    .b        (rotated_i_held[47:24]),
    .carry_in (1'b0),
    .sum      (rotated_i)
  );

  prefix_adder #(
    .WIDTH (24)
  ) u_rotated_q_adder (
    .a        (rotated_q_held[23:0]),
    .b        (rotated_q_held[47:24]),
    .carry_in (1'b0),
    .sum      (rotated_q)
  );

  reg [12:0] current_i;
  reg [12:0] current_q;
  reg [12:0] previous_i;
  reg [12:0] previous_q;

  always @(posedge clk_core) begin
    current_i <= rotated_i[23:11];
    current_q <= rotated_q[23:11];
    if (valid_pipe[2]) begin
      previous_i <= current_i;
      previous_q <= current_q;
    end
  end

  // Multiply u(j) by conj(u(j-1)). With |u| at most 2896, every partial sum of g
  // stays below 31 x 2896^2 < 2^28, so the terms are kept in 29 bits.
  wire [29*8-1:0] ii_rows;
  wire [29*8-1:0] qq_rows;
  wire [29*8-1:0] qi_rows;
  wire [29*8-1:0] iq_rows;

  booth_products #(
    .A_WIDTH (13),
    .B_WIDTH (14),
    .WIDTH   (29)
  ) u_ii (
    .a    (current_i),
    .b    ({previous_i[12], previous_i}),
    .rows (ii_rows)
  );

  booth_products #(
    .A_WIDTH (13),
    .B_WIDTH (14),
    .WIDTH   (29)
  ) u_qq (
    .a    (current_q),
    .b    ({previous_q[12], previous_q}),
    .rows (qq_rows)
  );

  booth_products #(
    .A_WIDTH (13),
    .B_WIDTH (14),
    .WIDTH   (29)
  ) u_qi (
    .a    (current_q),
    .b    ({previous_i[12], previous_i}),
    .rows (qi_rows)
  );

  booth_products #(
    .A_WIDTH (13),
    .B_WIDTH (14),
    .WIDTH   (29),
    .NEGATE  (1)
  ) u_iq (
    .a    (current_i),
    .b    ({previous_q[12], previous_q}),
    .rows (iq_rows)
  );

  wire [57:0] term_i_pair;
  wire [57:0] term_q_pair;

  carry_save_tree #(
    .WIDTH    (29),
    .IN_ROWS  (16),
    .OUT_ROWS (2)
  ) u_term_i_tree (
    .rows   ({qq_rows, ii_rows}),
    .result (term_i_pair)
  );

  carry_save_tree #(
    .WIDTH    (29),
    .IN_ROWS  (16),
    .OUT_ROWS (2)
  ) u_term_q_tree (
    .rows   ({iq_rows, qi_rows}),
    .result (term_q_pair)
  );

  // Hold the terms
  reg [57:0] term_i_held;
  reg [57:0] term_q_held;

  always @(posedge clk_core) begin
    term_i_held <= term_i_pair;
    term_q_held <= term_q_pair;
  end

  // Keep -TRACK_BEAM from the last element, since the angle is ready after the vector
  reg [7:0] beam_offset;

  always @(posedge clk_core) begin
    if (vec_valid & vec_last)
      beam_offset <= 8'd0 - track_beam;
  end

  // Sum g over j = 1 to 31 and take its angle, starting from -256 TRACK_BEAM so
  // that z ends as the error. The CORDIC gain of 1.65 keeps x and y below 2^29.
  cordic_atan #(
    .TERM_WIDTH (29),
    .WIDTH      (30)
  ) u_cordic (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .term_valid  (valid_pipe[3]),
    .term_first  (first_pipe[3]),
    .term_last   (last_pipe[3]),
    .term_i      (term_i_held),
    .term_q      (term_q_held),
    .start_angle ({beam_offset, 8'd0}),
    .done        (angle_valid),
    .angle       (angle_error)
  );

endmodule
