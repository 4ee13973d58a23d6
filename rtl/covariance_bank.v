// Covariance bank ports
module covariance_bank (
  input  wire        clk,
  input  wire        accumulate_read,
  input  wire        accumulate_half,
  input  wire [7:0]  accumulate_address,
  input  wire        scan_read,
  input  wire        scan_half,
  input  wire [7:0]  scan_address,
  input  wire        write_valid,
  input  wire        write_half,
  output wire [1:0]  read_enable,
  output wire [7:0]  read_address_0,
  output wire [7:0]  read_address_1,
  output wire [1:0]  write_enable,
  input  wire [31:0] read_data_i0,
  input  wire [31:0] read_data_q0,
  input  wire [31:0] read_data_i1,
  input  wire [31:0] read_data_q1,
  output reg  [31:0] stored_i0,
  output reg  [31:0] stored_q0,
  output reg  [31:0] stored_i1,
  output reg  [31:0] stored_q1
);

  wire scan_0 = scan_read & ~scan_half;
  wire scan_1 = scan_read & scan_half;
  wire accumulate_0 = accumulate_read & ~accumulate_half;
  wire accumulate_1 = accumulate_read & accumulate_half;

  // Give port A of the scanned half to the scan array
  assign read_enable[0] = scan_0 | accumulate_0;
  assign read_enable[1] = scan_1 | accumulate_1;
  assign read_address_0 = scan_0 ? scan_address : accumulate_address;
  assign read_address_1 = scan_1 ? scan_address : accumulate_address;

  // Decode the write half
  assign write_enable[0] = write_valid & ~write_half;
  assign write_enable[1] = write_valid & write_half;

  // Register each macro output directly, because the macro's clock-to-output takes most of the cycle
  always @(posedge clk) begin
    stored_i0 <= read_data_i0;
    stored_q0 <= read_data_q0;
    stored_i1 <= read_data_i1;
    stored_q1 <= read_data_q1;
  end

endmodule
