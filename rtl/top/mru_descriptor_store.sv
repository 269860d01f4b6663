module mru_descriptor_store
  import mru_pkg::*;
(
  input  logic clk,
  input  logic write_enable,
  input  logic [4:0] write_address,
  input  logic [DESC_DATA_BITS-1:0] write_data,
  input  logic [DESC_BITS-1:0] write_invert,
  input  logic read_enable,
  input  logic [4:0] read_address,
  output logic [DESC_DATA_BITS-1:0] read_data,
  output logic read_corrected,
  output logic read_uncorrectable
);

  logic [DESC_BITS-1:0] write_code;
  logic [DESC_BITS-1:0] sram_write_data;
  logic [DESC_BITS-1:0] sram_read_data;
  logic [DESC_BITS-1:0] read_code;

  mru_secded_encode u_encode (
    .data(write_data),
    .code(write_code)
  );

  always_comb begin
    sram_write_data = write_code ^ write_invert;
  end

  fakeregfile_32x46 u_sram (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(sram_write_data),
    .wmask_in({DESC_BITS{1'b1}}),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .rdata_out(sram_read_data)
  );

  // raw word registered beside the macro, decoded in the following cycle
  always_ff @(posedge clk) begin
    read_code <= sram_read_data;
  end

  mru_secded_decode u_decode (
    .code(read_code),
    .data(read_data),
    .corrected(read_corrected),
    .uncorrectable(read_uncorrectable)
  );

endmodule
