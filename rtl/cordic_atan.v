// Gradient sum and iterative CORDIC arctangent
module cordic_atan #(
  parameter TERM_WIDTH = 29,
  parameter WIDTH = 30
) (
  input  wire                    clk_core,
  input  wire                    rst_core_n,
  input  wire                    term_valid,
  input  wire                    term_first,
  input  wire                    term_last,
  input  wire [2*TERM_WIDTH-1:0] term_i,
  input  wire [2*TERM_WIDTH-1:0] term_q,
  input  wire [15:0]             start_angle,
  output reg                     done,
  output reg  [15:0]             angle
);

  reg             fold;
  reg             busy;
  reg [3:0]       step;
  reg [WIDTH-1:0] x;
  reg [WIDTH-1:0] y;

  // Angle of each step, atan(2^-k) in units of 2 pi / 65536
  reg [13:0] step_angle;

  always @(*) begin
    case (step)
      4'd0:    step_angle = 14'd8192;
      4'd1:    step_angle = 14'd4836;
      4'd2:    step_angle = 14'd2555;
      4'd3:    step_angle = 14'd1297;
      4'd4:    step_angle = 14'd651;
      4'd5:    step_angle = 14'd326;
      4'd6:    step_angle = 14'd163;
      4'd7:    step_angle = 14'd81;
      4'd8:    step_angle = 14'd41;
      4'd9:    step_angle = 14'd20;
      4'd10:   step_angle = 14'd10;
      4'd11:   step_angle = 14'd5;
      4'd12:   step_angle = 14'd3;
      4'd13:   step_angle = 14'd1;
      4'd14:   step_angle = 14'd1;
      default: step_angle = 14'd0;
    endcase
  end

  // Sum the terms, fold g into the right half-plane, then take sixteen steps
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fold <= 1'b0;
      busy <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      fold <= term_valid & term_last;
      done <= busy & (step == 4'd15);
      if (fold) begin
        busy <= 1'b1;
        step <= 4'd0;
      end else if (busy) begin
        busy <= step != 4'd15;
        step <= step + 4'd1;
      end
    end
  end

  // Add the carry-save term
  wire [2*TERM_WIDTH-1:0] x_pair;
  wire [2*TERM_WIDTH-1:0] y_pair;

  carry_save_tree #(
    .WIDTH    (TERM_WIDTH),
    .IN_ROWS  (3),
    .OUT_ROWS (2)
  ) u_x_tree (
    .rows   ({x[TERM_WIDTH-1:0], term_i}),
    .result (x_pair)
  );

  carry_save_tree #(
    .WIDTH    (TERM_WIDTH),
    .IN_ROWS  (3),
    .OUT_ROWS (2)
  ) u_y_tree (
    .rows   ({y[TERM_WIDTH-1:0], term_q}),
    .result (y_pair)
  );

  // Negate both parts when gI < 0, otherwise rotate towards y = 0
  wire flip = x[WIDTH-1];
  wire y_negative = y[WIDTH-1];

  wire [WIDTH-1:0] shifted_x = $signed(x) >>> step;
  wire [WIDTH-1:0] shifted_y = $signed(y) >>> step;

  wire             x_invert = fold ? flip : y_negative;
  wire             y_invert = fold ? flip : ~y_negative;
  wire [WIDTH-1:0] x_rotate = busy ? shifted_y ^ {WIDTH{x_invert}} : {WIDTH{1'b0}};
  wire [WIDTH-1:0] y_rotate = busy ? shifted_x ^ {WIDTH{y_invert}} : {WIDTH{1'b0}};
  wire [WIDTH-1:0] x_base = fold ? x ^ {WIDTH{flip}} : x;
  wire [WIDTH-1:0] y_base = fold ? y ^ {WIDTH{flip}} : y;

  wire [WIDTH-1:0] x_a = term_valid ? {{(WIDTH-TERM_WIDTH){1'b0}}, x_pair[TERM_WIDTH-1:0]} : x_base;
  wire [WIDTH-1:0] x_b = term_valid ? {{(WIDTH-TERM_WIDTH){1'b0}}, x_pair[2*TERM_WIDTH-1:TERM_WIDTH]} : x_rotate;
  wire [WIDTH-1:0] y_a = term_valid ? {{(WIDTH-TERM_WIDTH){1'b0}}, y_pair[TERM_WIDTH-1:0]} : y_base;
  wire [WIDTH-1:0] y_b = term_valid ? {{(WIDTH-TERM_WIDTH){1'b0}}, y_pair[2*TERM_WIDTH-1:TERM_WIDTH]} : y_rotate;

  wire [WIDTH-1:0] x_sum;
  wire [WIDTH-1:0] y_sum;

  prefix_adder #(
    .WIDTH (WIDTH)
  ) u_x_adder (
    .a        (x_a),
    .b        (x_b),
    .carry_in (~term_valid & x_invert & (fold | busy)),
    .sum      (x_sum)
  );

  prefix_adder #(
    .WIDTH (WIDTH)
  ) u_y_adder (
    .a        (y_a),
    .b        (y_b),
    .carry_in (~term_valid & y_invert & (fold | busy)),
    .sum      (y_sum)
  );

  // Clear the sum at the first term, whose predecessor is not in the vector, and
  // sign-extend later sums from the term width, since the terms wrap there
  always @(posedge clk_core) begin
    if (term_valid & term_first) begin
      x <= {WIDTH{1'b0}};
      y <= {WIDTH{1'b0}};
    end else if (term_valid) begin
      x <= {{(WIDTH-TERM_WIDTH){x_sum[TERM_WIDTH-1]}}, x_sum[TERM_WIDTH-1:0]};
      y <= {{(WIDTH-TERM_WIDTH){y_sum[TERM_WIDTH-1]}}, y_sum[TERM_WIDTH-1:0]};
    end else if (fold | busy) begin
      x <= x_sum;
      y <= y_sum;
    end
  end

  wire [15:0] z_term = {2'b00, step_angle} ^ {16{y_negative}};

  always @(posedge clk_core) begin
    if (fold)
      angle <= {start_angle[15] ^ flip, start_angle[14:0]};
    else if (busy)
      angle <= angle + z_term + {15'd0, y_negative};
  end

endmodule
