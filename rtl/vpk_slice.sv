module vpk_slice
  import vpk_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // update channel
  input  logic                         in_valid,
  input  logic                         in_flush,
  input  logic [LOCAL_INDEX_WIDTH-1:0] in_index,
  input  logic [VALUE_WIDTH-1:0]       in_value,
  output logic                         in_credit,

  // write-back channel
  output logic                         wb_valid,
  output logic [LINE_ADDR_WIDTH-1:0]   wb_addr,
  output logic [LINE_WIDTH-1:0]        wb_data,
  output logic [WORDS-1:0]             wb_mask,
  input  logic                         wb_credit,

  // status
  output logic                         sts_retire,
  output logic                         sts_flush_done,
  output logic                         sts_error,

  // memory test
  input  logic                         mbist_mode,
  input  logic                         mbist_valid,
  input  logic                         mbist_tag,
  input  logic                         mbist_write,
  input  logic [DATA_ADDR_WIDTH-1:0]   mbist_addr,
  input  logic                         mbist_data,
  input  logic                         mbist_clear,
  output logic [MACROS_PER_SLICE-1:0]  mbist_fail,

  // scan
  input  logic                         scan_en,
  input  logic [SLICE_CHAINS-1:0]      scan_in,
  output logic [SLICE_CHAINS-1:0]      scan_out
);

endmodule
