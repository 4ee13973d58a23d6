// Register port protocol checker
`timescale 1ns/1ps

module register_port_checker (
  input wire        clk_reg,
  input wire        rst_reg_n,
  input wire        rst_core_n,
  input wire        reg_req,
  input wire        reg_write,
  input wire        reg_ack,
  input wire [31:0] reg_rdata
);

  bit armed = 1'b0;
  bit failed = 1'b0;
  longint requests = 0;
  longint acknowledges = 0;

  // Values at the previous clk_reg edge
  reg request_seen = 1'b0;
  reg acknowledge_seen = 1'b0;
  reg [31:0] read_data_seen = 32'd0;

  // State of the current request
  int acknowledges_of_request = 0;
  bit read_request = 1'b0;
  bit raised_in_core_reset = 1'b0;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    failed = 1'b1;
    $finish;
  endfunction

  always @(posedge clk_reg) begin
    if (armed && !rst_reg_n) begin
      if (reg_ack)
        fail("reg_ack is high while the register port is in reset");
      request_seen = 1'b0;
      acknowledge_seen = 1'b0;
      acknowledges_of_request = 0;
    end else if (armed) begin

      // Start of a request
      if (reg_req && !request_seen) begin
        requests++;
        acknowledges_of_request = 0;
        read_request = !reg_write;
        raised_in_core_reset = !rst_core_n;
      end

      // Rising acknowledge
      if (reg_ack && !acknowledge_seen) begin
        acknowledges++;
        acknowledges_of_request++;
        if (!reg_req)
          fail("reg_ack rose without reg_req");
        else if (acknowledges_of_request > 1)
          fail("reg_ack rose twice for one request");
        else if (raised_in_core_reset && !rst_core_n)
          fail("reg_ack rose, while the core is in reset, for a request raised during that reset");
      end

      // Falling acknowledge
      if (!reg_ack && acknowledge_seen && request_seen)
        fail("reg_ack fell while reg_req was still high");

      // Read data held with the acknowledge
      if (reg_ack && acknowledge_seen && read_request && reg_rdata !== read_data_seen)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", read_data_seen, reg_rdata));

      request_seen = reg_req;
      acknowledge_seen = reg_ack;
      read_data_seen = reg_rdata;
    end
  end

  // Arm at the first register-port reset
  always @(negedge rst_reg_n) begin
    armed = 1'b1;
    request_seen = 1'b0;
    acknowledge_seen = 1'b0;
    acknowledges_of_request = 0;
  end

endmodule
