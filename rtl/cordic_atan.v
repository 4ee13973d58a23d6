// Iterative CORDIC arctangent
module cordic_atan #(
  parameter INPUT_WIDTH = 29,
  parameter WIDTH = 30
) (
  input  wire                   clk_core,
  input  wire                   rst_core_n,
  input  wire                   start,
  input  wire [INPUT_WIDTH-1:0] vector_i,
  input  wire [INPUT_WIDTH-1:0] vector_q,
  input  wire [15:0]            start_angle,
  output reg                    done,
  output reg  [15:0]            angle
);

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

  // Count the load and sixteen steps
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= busy & (step == 4'd15);
      if (start) begin
        busy <= 1'b1;
        step <= 4'd0;
      end else if (busy) begin
        busy <= step != 4'd15;
        step <= step + 4'd1;
      end
    end
  end

  // Load |gI| through the step adders as 0 +/- g, otherwise rotate towards y = 0
  wire [WIDTH-1:0] wide_i = {{(WIDTH-INPUT_WIDTH){vector_i[INPUT_WIDTH-1]}}, vector_i};
  wire [WIDTH-1:0] wide_q = {{(WIDTH-INPUT_WIDTH){vector_q[INPUT_WIDTH-1]}}, vector_q};
  wire             flip = vector_i[INPUT_WIDTH-1];
  wire             y_negative = y[WIDTH-1];

  wire [WIDTH-1:0] shifted_x = $signed(x) >>> step;
  wire [WIDTH-1:0] shifted_y = $signed(y) >>> step;

  wire [WIDTH-1:0] x_base = start ? {WIDTH{1'b0}} : x;
  wire [WIDTH-1:0] y_base = start ? {WIDTH{1'b0}} : y;
  wire [WIDTH-1:0] x_term = start ? wide_i : shifted_y;
  wire [WIDTH-1:0] y_term = start ? wide_q : shifted_x;
  wire             x_subtract = start ? flip : y_negative;
  wire             y_subtract = start ? flip : ~y_negative;

  wire [WIDTH-1:0] x_next;
  wire [WIDTH-1:0] y_next;

  prefix_adder #(
    .WIDTH (WIDTH)
  ) u_x_adder (
    .a        (x_base),
    .b        (x_term ^ {WIDTH{x_subtract}}),
    .carry_in (x_subtract),
    .sum      (x_next)
  );

  prefix_adder #(
    .WIDTH (WIDTH)
  ) u_y_adder (
    .a        (y_base),
    .b        (y_term ^ {WIDTH{y_subtract}}),
    .carry_in (y_subtract),
    .sum      (y_next)
  );

  wire [15:0] z_term = {2'b00, step_angle} ^ {16{y_negative}};

  always @(posedge clk_core) begin
    if (start | busy) begin
      x <= x_next;
      y <= y_next;
    end
    if (start)
      angle <= {start_angle[15] ^ flip, start_angle[14:0]};
    else if (busy)
      angle <= angle + z_term + {15'd0, y_negative};
  end

endmodule
