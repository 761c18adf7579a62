module vpk_ram_tag
  import vpk_pkg::*;
(
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write_enable,
  input  logic [SET_BITS-1:0]      addr,
  input  logic [TAG_RAM_WIDTH-1:0] write_data,
  output logic [TAG_RAM_WIDTH-1:0] read_data
);

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
