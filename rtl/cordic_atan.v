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

  localparam PARTS = 5;
  localparam PART = WIDTH / PARTS;

  localparam [1:0] RESOLVE = 2'd0;
  localparam [1:0] FOLD = 2'd1;
  localparam [1:0] ROTATE = 2'd2;

  reg                  busy;
  reg [1:0]            action;
  reg [2:0]            part;
  reg [3:0]            step;
  reg [WIDTH-1:0]      x;
  reg [WIDTH-1:0]      y;
  reg [TERM_WIDTH-1:0] x_carries;
  reg [TERM_WIDTH-1:0] y_carries;
  reg                  x_part_carry;
  reg                  y_part_carry;
  reg                  angle_carry;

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

  // Sum the terms, resolve the sum, fold g into the right half-plane, then take sixteen steps.
  // Every add takes one part of the width per cycle, lowest first, so that no carry runs over
  // more than one part. A later part of a step still sees the old upper parts of x and y,
  // which is all that its part of a shift reads.
  wire last_part = part == PARTS - 1;
  wire finish = busy & last_part & (action == ROTATE) & (step == 4'd15);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      action <= RESOLVE;
      part <= 3'd0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (term_valid & term_last) begin
        busy <= 1'b1;
        action <= RESOLVE;
        part <= 3'd0;
        step <= 4'd0;
      end else if (busy) begin
        part <= last_part ? 3'd0 : part + 3'd1;
        if (last_part) begin
          if (action != ROTATE) begin
            action <= action + 2'd1;
          end else begin
            busy <= ~finish;
            step <= step + 4'd1;
          end
        end
      end
    end
  end

  // Add each term into the carry-save sum, in the term width, since the terms wrap there
  wire [2*TERM_WIDTH-1:0] x_pair;
  wire [2*TERM_WIDTH-1:0] y_pair;

  carry_save_tree #(
    .WIDTH    (TERM_WIDTH),
    .IN_ROWS  (4),
    .OUT_ROWS (2)
  ) u_x_tree (
    .rows   ({x_carries, x[TERM_WIDTH-1:0], term_i}),
    .result (x_pair)
  );

  carry_save_tree #(
    .WIDTH    (TERM_WIDTH),
    .IN_ROWS  (4),
    .OUT_ROWS (2)
  ) u_y_tree (
    .rows   ({y_carries, y[TERM_WIDTH-1:0], term_q}),
    .result (y_pair)
  );

  // Negate g when gI < 0, otherwise rotate towards y = 0
  wire flip = x[WIDTH-1];
  wire y_negative = y[WIDTH-1];

  wire [WIDTH-1:0] shifted_x = $signed(x) >>> step;
  wire [WIDTH-1:0] shifted_y = $signed(y) >>> step;

  wire             resolve = action == RESOLVE;
  wire             rotate = action == ROTATE;
  wire             x_invert = rotate ? y_negative : flip;
  wire             y_invert = rotate ? ~y_negative : flip;
  wire [WIDTH-1:0] x_base = rotate ? x : x ^ {WIDTH{flip}};
  wire [WIDTH-1:0] y_base = rotate ? y : y ^ {WIDTH{flip}};

  // The resolve adds the carry row to the sum row, and the fold adds zero
  reg [WIDTH-1:0] x_operand;
  reg [WIDTH-1:0] y_operand;
  reg [WIDTH-1:0] x_addend;
  reg [WIDTH-1:0] y_addend;

  always @(*) begin
    case (action)
      RESOLVE: begin
        x_operand = x;
        y_operand = y;
        x_addend = {{(WIDTH-TERM_WIDTH){1'b0}}, x_carries};
        y_addend = {{(WIDTH-TERM_WIDTH){1'b0}}, y_carries};
      end
      ROTATE: begin
        x_operand = x_base;
        y_operand = y_base;
        x_addend = shifted_y ^ {WIDTH{x_invert}};
        y_addend = shifted_x ^ {WIDTH{y_invert}};
      end
      default: begin
        x_operand = x_base;
        y_operand = y_base;
        x_addend = {WIDTH{1'b0}};
        y_addend = {WIDTH{1'b0}};
      end
    endcase
  end

  // Add each part, the lowest with the fold's or the step's carry, the others with the carry
  // out of the part below. The resolved sum is sign-extended from the term width.
  wire [WIDTH-1:0] x_next;
  wire [WIDTH-1:0] y_next;
  wire [PARTS-1:0] x_carry_out;
  wire [PARTS-1:0] y_carry_out;

  genvar index;
  generate
    for (index = 0; index < PARTS; index = index + 1) begin : slice
      localparam LOW = PART * index;
      wire [PART:0] x_sum;
      wire [PART:0] y_sum;
      wire [PART-1:0] x_result;
      wire [PART-1:0] y_result;
      wire selected = busy & (part == index);

      prefix_adder #(
        .WIDTH (PART + 1)
      ) u_x_adder (
        .a        ({1'b0, x_operand[LOW +: PART]}),
        .b        ({1'b0, x_addend[LOW +: PART]}),
        .carry_in (index == 0 ? ~resolve & x_invert : x_part_carry),
        .sum      (x_sum)
      );

      prefix_adder #(
        .WIDTH (PART + 1)
      ) u_y_adder (
        .a        ({1'b0, y_operand[LOW +: PART]}),
        .b        ({1'b0, y_addend[LOW +: PART]}),
        .carry_in (index == 0 ? ~resolve & y_invert : y_part_carry),
        .sum      (y_sum)
      );

      if (index == PARTS - 1) begin : top
        assign x_result = resolve ? {x_sum[TERM_WIDTH-1-LOW], x_sum[TERM_WIDTH-1-LOW:0]} : x_sum[PART-1:0];
        assign y_result = resolve ? {y_sum[TERM_WIDTH-1-LOW], y_sum[TERM_WIDTH-1-LOW:0]} : y_sum[PART-1:0];
      end else begin : lower
        assign x_result = x_sum[PART-1:0];
        assign y_result = y_sum[PART-1:0];
      end

      assign x_next[LOW +: PART] = selected ? x_result : x[LOW +: PART];
      assign y_next[LOW +: PART] = selected ? y_result : y[LOW +: PART];
      assign x_carry_out[index] = x_sum[PART];
      assign y_carry_out[index] = y_sum[PART];
    end
  endgenerate

  // Clear the sum at the first term, whose predecessor is not in the vector
  always @(posedge clk_core) begin
    if (term_valid & term_first) begin
      x <= {WIDTH{1'b0}};
      y <= {WIDTH{1'b0}};
      x_carries <= {TERM_WIDTH{1'b0}};
      y_carries <= {TERM_WIDTH{1'b0}};
    end else if (term_valid) begin
      x[TERM_WIDTH-1:0] <= x_pair[TERM_WIDTH-1:0];
      y[TERM_WIDTH-1:0] <= y_pair[TERM_WIDTH-1:0];
      x_carries <= x_pair[2*TERM_WIDTH-1:TERM_WIDTH];
      y_carries <= y_pair[2*TERM_WIDTH-1:TERM_WIDTH];
    end else if (busy) begin
      x <= x_next;
      y <= y_next;
    end
  end

  always @(posedge clk_core) begin
    x_part_carry <= x_carry_out[part];
    y_part_carry <= y_carry_out[part];
  end

  // Start from the given angle, half a turn on when folded, and add or subtract each step's
  // angle one byte at a time alongside x and y
  wire [15:0] z_term = {2'b00, step_angle} ^ {16{y_negative}};
  wire [8:0]  angle_low_sum;
  wire [7:0]  angle_high_sum;

  prefix_adder #(
    .WIDTH (9)
  ) u_angle_low_adder (
    .a        ({1'b0, angle[7:0]}),
    .b        ({1'b0, z_term[7:0]}),
    .carry_in (y_negative),
    .sum      (angle_low_sum)
  );

  prefix_adder #(
    .WIDTH (8)
  ) u_angle_high_adder (
    .a        (angle[15:8]),
    .b        (z_term[15:8]),
    .carry_in (angle_carry),
    .sum      (angle_high_sum)
  );

  always @(posedge clk_core) begin
    if (busy & (action == FOLD) & (part == 3'd0)) begin
      angle <= {start_angle[15] ^ flip, start_angle[14:0]};
    end else if (busy & rotate & (part == 3'd0)) begin
      angle[7:0] <= angle_low_sum[7:0];
      angle_carry <= angle_low_sum[8];
    end else if (busy & rotate & (part == 3'd1)) begin
      angle[15:8] <= angle_high_sum;
    end
  end

endmodule
