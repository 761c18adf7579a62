module vpk_top
  import vpk_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // requests
  input  logic                           req_valid,
  output logic                           req_ready,
  input  logic                           req_config,
  input  logic [LANES-1:0]               req_lane_valid,
  input  logic [LANES*INDEX_WIDTH-1:0]   req_lane_index,
  input  logic [LANES*VALUE_WIDTH-1:0]   req_lane_value,

  // responses
  output logic                           rsp_valid,
  input  logic                           rsp_ready,
  output logic                           rsp_error,
  output logic [VALUE_WIDTH-1:0]         rsp_data,

  // level-two write channel
  output logic                           l2_valid,
  input  logic                           l2_ready,
  output logic [L2_ADDR_WIDTH-1:0]       l2_addr,
  output logic [LINE_WIDTH-1:0]          l2_data,
  output logic [WORDS-1:0]               l2_mask,

  // scan
  input  logic                           scan_en,
  input  logic [TOP_CHAINS-1:0]          scan_in,
  output logic [TOP_CHAINS-1:0]          scan_out
);

endmodule
