module vpk_ram_data
  import vpk_pkg::*;
(
  input  logic                       clk,
  input  logic                       read_enable,
  input  logic [DATA_ADDR_WIDTH-1:0] read_addr,
  output logic [VALUE_WIDTH-1:0]     read_data,
  input  logic                       write_enable,
  input  logic [DATA_ADDR_WIDTH-1:0] write_addr,
  input  logic [VALUE_WIDTH-1:0]     write_data
);

  // write mask tied to all ones, both ports on the one clock
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({VALUE_WIDTH{1'b1}})
  );

endmodule
