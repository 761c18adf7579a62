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

  localparam int ROWS = NUM_SLICES / 2;
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // reset
  // the port register and one more stage; every spine unit adds a local third, and the rows a
  // third on the way to the slices
  logic reset_port_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_port_n <= rst_n;
    reset_n <= reset_port_n;
  end

  // accept and lane compares
  logic                         packet_done;
  logic [WINDOW_SIZE_WIDTH-1:0] window_size;
  logic [L2_ADDR_WIDTH-1:0]     window_base;
  logic                         head_valid;
  logic                         head_config;
  logic [LANES-1:0]             head_lane_valid;
  logic [LANES*INDEX_WIDTH-1:0] head_index;
  logic [LANES*VALUE_WIDTH-1:0] head_value;
  logic                         head_take;

  vpk_spine_accept u_accept (
    .clk                (clk),
    .rst_n              (reset_n),
    .pin_rst_n          (rst_n),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_config         (req_config),
    .req_lane_valid     (req_lane_valid),
    .req_lane_index     (req_lane_index),
    .req_lane_value     (req_lane_value),
    .head_valid         (head_valid),
    .head_config        (head_config),
    .head_lane_valid    (head_lane_valid),
    .head_index         (head_index),
    .head_value         (head_value),
    .head_take          (head_take),
    .packet_done        (packet_done)
  );

  // compare stage
  logic                         stage_valid;
  logic                         stage_config;
  logic [LANES-1:0]             stage_lane_valid;
  logic [LANES*INDEX_WIDTH-1:0] stage_index;
  logic [LANES*VALUE_WIDTH-1:0] stage_value;
  logic [LANES-1:0]             stage_in_window;
  logic [PAIRS-1:0]             stage_same_index;
  logic [PAIRS-1:0]             stage_later_smaller;
  logic                         advance;

  vpk_spine_compare u_compare (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_config         (head_config),
    .head_lane_valid     (head_lane_valid),
    .head_index          (head_index),
    .head_value          (head_value),
    .head_take           (head_take),
    .window_size         (window_size),
    .stage_valid         (stage_valid),
    .stage_config        (stage_config),
    .stage_lane_valid    (stage_lane_valid),
    .stage_index         (stage_index),
    .stage_value         (stage_value),
    .stage_in_window     (stage_in_window),
    .stage_same_index    (stage_same_index),
    .stage_later_smaller (stage_later_smaller),
    .advance             (advance)
  );

  // survive and dispatch
  logic                                   config_idle;
  logic                                   packet_take;
  logic                                   vector_in_window;
  logic [LANE_BITS:0]                     dropped_count;
  logic                                                    slot_advance;
  logic [NUM_SLICES-1:0][LANES-1:0]                        slot_keep;
  logic [NUM_SLICES-1:0][LANES-1:0]                        slot_arrive;
  logic [NUM_SLICES-1:0][LANES-1:0][LOCAL_INDEX_WIDTH-1:0] slot_index;
  logic [NUM_SLICES-1:0][LANES-1:0][VALUE_WIDTH-1:0]       slot_value;
  logic [NUM_SLICES-1:0][LANES-1:0]                        slot_grant;

  vpk_spine_dispatch u_dispatch (
    .clk                 (clk),
    .rst_n               (reset_n),
    .stage_valid         (stage_valid),
    .stage_config        (stage_config),
    .stage_lane_valid    (stage_lane_valid),
    .stage_index         (stage_index),
    .stage_value         (stage_value),
    .stage_in_window     (stage_in_window),
    .stage_same_index    (stage_same_index),
    .stage_later_smaller (stage_later_smaller),
    .advance             (advance),
    .config_idle         (config_idle),
    .packet_take         (packet_take),
    .vector_in_window    (vector_in_window),
    .dropped_count       (dropped_count),
    .slot_advance        (slot_advance),
    .slot_keep           (slot_keep),
    .slot_arrive         (slot_arrive),
    .slot_index          (slot_index),
    .slot_value          (slot_value),
    .slot_grant          (slot_grant)
  );

  // select
  logic [NUM_SLICES-1:0]                       credit_return;
  logic                                        flush_send;
  logic [NUM_SLICES-1:0]                       select_valid;
  logic                                        select_flush;
  logic [NUM_SLICES-1:0][LOCAL_INDEX_WIDTH-1:0] select_index;
  logic [NUM_SLICES-1:0][VALUE_WIDTH-1:0]      select_value;

  vpk_spine_select u_select (
    .clk                 (clk),
    .rst_n               (reset_n),
    .slot_index          (slot_index),
    .slot_value          (slot_value),
    .slot_advance        (slot_advance),
    .slot_keep           (slot_keep),
    .slot_arrive         (slot_arrive),
    .slot_grant          (slot_grant),
    .credit_return       (credit_return),
    .flush_send          (flush_send),
    .select_valid        (select_valid),
    .select_flush        (select_flush),
    .select_index        (select_index),
    .select_value        (select_value)
  );

  // configuration packets
  logic [NUM_SLICES-1:0]    flush_done;
  logic [NUM_SLICES-1:0]    retire;
  logic [NUM_SLICES-1:0]    slice_error;
  logic                     writeback_busy;
  logic                     mbist_start;
  logic                     mbist_done;
  logic [MBIST_RESULTS-1:0] mbist_results;
  logic [15:0]              mbist_cycles;

  vpk_spine_config u_config (
    .clk               (clk),
    .rst_n             (reset_n),
    .pin_rst_n         (rst_n),
    .packet_take       (packet_take),
    .packet_lane_valid (stage_lane_valid[0]),
    .packet_operation  (stage_index[INDEX_WIDTH-1 -: 4]),
    .packet_register   (stage_index[7:0]),
    .packet_value      (stage_value[L2_ADDR_WIDTH-1:0]),
    .config_idle       (config_idle),
    .vector_in_window  (vector_in_window),
    .dropped_count     (dropped_count),
    .window_base       (window_base),
    .window_size       (window_size),
    .flush_send        (flush_send),
    .flush_done        (flush_done),
    .retire            (retire),
    .slice_error       (slice_error),
    .writeback_busy    (writeback_busy),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done),
    .mbist_results     (mbist_results),
    .mbist_cycles      (mbist_cycles),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_error         (rsp_error),
    .rsp_data          (rsp_data),
    .packet_done       (packet_done)
  );

  // memory test
  logic                       mbist_mode;
  logic                       mbist_valid;
  logic                       mbist_tag;
  logic                       mbist_write;
  logic [DATA_ADDR_WIDTH-1:0] mbist_addr;
  logic                       mbist_data;
  logic                       mbist_clear;
  logic [MBIST_RESULTS-1:0]   mbist_fail;

  vpk_mbist_controller u_mbist (
    .clk         (clk),
    .rst_n       (reset_n),
    .start       (mbist_start),
    .done        (mbist_done),
    .results     (mbist_results),
    .cycles      (mbist_cycles),
    .mbist_mode  (mbist_mode),
    .mbist_valid (mbist_valid),
    .mbist_tag   (mbist_tag),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail)
  );

  // slice-side signals
  logic [NUM_SLICES-1:0]                       slice_rst_n;
  logic [NUM_SLICES-1:0]                       slice_in_valid;
  logic [NUM_SLICES-1:0]                       slice_in_flush;
  logic [NUM_SLICES-1:0][LOCAL_INDEX_WIDTH-1:0] slice_in_index;
  logic [NUM_SLICES-1:0][VALUE_WIDTH-1:0]      slice_in_value;
  logic [NUM_SLICES-1:0]                       slice_in_credit;
  logic [NUM_SLICES-1:0]                       slice_wb_valid;
  logic [NUM_SLICES-1:0][LINE_ADDR_WIDTH-1:0]  slice_wb_addr;
  logic [NUM_SLICES-1:0][LINE_WIDTH-1:0]       slice_wb_data;
  logic [NUM_SLICES-1:0][WORDS-1:0]            slice_wb_mask;
  logic [NUM_SLICES-1:0]                       slice_wb_credit;
  logic [NUM_SLICES-1:0]                       slice_retire;
  logic [NUM_SLICES-1:0]                       slice_flush_done;
  logic [NUM_SLICES-1:0]                       slice_sts_error;
  logic [NUM_SLICES-1:0]                       slice_mbist_mode;
  logic [NUM_SLICES-1:0]                       slice_mbist_valid;
  logic [NUM_SLICES-1:0]                       slice_mbist_tag;
  logic [NUM_SLICES-1:0]                       slice_mbist_write;
  logic [NUM_SLICES-1:0][DATA_ADDR_WIDTH-1:0]  slice_mbist_addr;
  logic [NUM_SLICES-1:0]                       slice_mbist_data;
  logic [NUM_SLICES-1:0]                       slice_mbist_clear;
  logic [NUM_SLICES-1:0][MACROS_PER_SLICE-1:0] slice_mbist_fail;

  // transport rows and write-back merge
  logic [ROWS-1:0]                         row_merge_valid;
  logic [ROWS-1:0][GLOBAL_LINE_WIDTH-1:0]  row_merge_line;
  logic [ROWS-1:0][LINE_WIDTH-1:0]         row_merge_data;
  logic [ROWS-1:0][WORDS-1:0]              row_merge_mask;
  // the first row has no bus above it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROWS-1:0]                         row_up_take;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ROWS-1:0]                         row_down_take;
  logic [ROWS-1:0]                         row_busy;

  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    localparam int FIRST = 2 * row;

    logic                          up_valid;
    logic [GLOBAL_LINE_WIDTH-1:0]  up_line;
    logic [LINE_WIDTH-1:0]         up_data;
    logic [WORDS-1:0]              up_mask;
    logic                          row_rst_n;
    logic                          row_mbist_mode;
    logic                          row_mbist_valid;
    logic                          row_mbist_tag;
    logic                          row_mbist_write;
    logic [DATA_ADDR_WIDTH-1:0]    row_mbist_addr;
    logic                          row_mbist_data;
    logic                          row_mbist_clear;

    if (row == 0) begin : gen_top_row
      assign up_valid = 1'b0;
      assign up_line = '0;
      assign up_data = '0;
      assign up_mask = '0;
    end else begin : gen_lower_row
      assign up_valid = row_merge_valid[row-1];
      assign up_line = row_merge_line[row-1];
      assign up_data = row_merge_data[row-1];
      assign up_mask = row_merge_mask[row-1];
      assign row_down_take[row-1] = row_up_take[row];
    end

    // the middle row's spare register splits the write-back take chain in two
    vpk_spine_row #(
      .ROW   (row),
      .SPARE (row == ROWS / 2)
    ) u_row (
      .clk               (clk),
      .rst_n             (reset_n),
      .select_valid      (select_valid[FIRST +: 2]),
      .select_flush      (select_flush),
      .select_index      (select_index[FIRST +: 2]),
      .select_value      (select_value[FIRST +: 2]),
      .mbist_mode        (mbist_mode),
      .mbist_valid       (mbist_valid),
      .mbist_tag         (mbist_tag),
      .mbist_write       (mbist_write),
      .mbist_addr        (mbist_addr),
      .mbist_data        (mbist_data),
      .mbist_clear       (mbist_clear),
      .credit_return     (credit_return[FIRST +: 2]),
      .retire            (retire[FIRST +: 2]),
      .flush_done        (flush_done[FIRST +: 2]),
      .error             (slice_error[FIRST +: 2]),
      .mbist_fail        (mbist_fail[FIRST*MACROS_PER_SLICE +: 2*MACROS_PER_SLICE]),
      .up_valid          (up_valid),
      .up_line           (up_line),
      .up_data           (up_data),
      .up_mask           (up_mask),
      .up_take           (row_up_take[row]),
      .merge_valid       (row_merge_valid[row]),
      .merge_line        (row_merge_line[row]),
      .merge_data        (row_merge_data[row]),
      .merge_mask        (row_merge_mask[row]),
      .down_take         (row_down_take[row]),
      .busy              (row_busy[row]),
      .slice_rst_n       (row_rst_n),
      .slice_in_valid    (slice_in_valid[FIRST +: 2]),
      .slice_in_flush    (slice_in_flush[FIRST +: 2]),
      .slice_in_index    (slice_in_index[FIRST +: 2]),
      .slice_in_value    (slice_in_value[FIRST +: 2]),
      .slice_in_credit   (slice_in_credit[FIRST +: 2]),
      .slice_wb_valid    (slice_wb_valid[FIRST +: 2]),
      .slice_wb_addr     (slice_wb_addr[FIRST +: 2]),
      .slice_wb_data     (slice_wb_data[FIRST +: 2]),
      .slice_wb_mask     (slice_wb_mask[FIRST +: 2]),
      .slice_wb_credit   (slice_wb_credit[FIRST +: 2]),
      .slice_retire      (slice_retire[FIRST +: 2]),
      .slice_flush_done  (slice_flush_done[FIRST +: 2]),
      .slice_error       (slice_sts_error[FIRST +: 2]),
      .slice_mbist_mode  (row_mbist_mode),
      .slice_mbist_valid (row_mbist_valid),
      .slice_mbist_tag   (row_mbist_tag),
      .slice_mbist_write (row_mbist_write),
      .slice_mbist_addr  (row_mbist_addr),
      .slice_mbist_data  (row_mbist_data),
      .slice_mbist_clear (row_mbist_clear),
      .slice_mbist_fail  (slice_mbist_fail[FIRST +: 2])
    );

    assign slice_rst_n[FIRST +: 2] = {2{row_rst_n}};
    assign slice_mbist_mode[FIRST +: 2] = {2{row_mbist_mode}};
    assign slice_mbist_valid[FIRST +: 2] = {2{row_mbist_valid}};
    assign slice_mbist_tag[FIRST +: 2] = {2{row_mbist_tag}};
    assign slice_mbist_write[FIRST +: 2] = {2{row_mbist_write}};
    assign slice_mbist_addr[FIRST +: 2] = {2{row_mbist_addr}};
    assign slice_mbist_data[FIRST +: 2] = {2{row_mbist_data}};
    assign slice_mbist_clear[FIRST +: 2] = {2{row_mbist_clear}};
  end

  // foot
  logic foot_busy;

  vpk_spine_foot u_foot (
    .clk          (clk),
    .rst_n        (reset_n),
    .pin_rst_n    (rst_n),
    .window_base  (window_base),
    .line_valid   (row_merge_valid[ROWS-1]),
    .line_address (row_merge_line[ROWS-1]),
    .line_data    (row_merge_data[ROWS-1]),
    .line_mask    (row_merge_mask[ROWS-1]),
    .line_take    (row_down_take[ROWS-1]),
    .busy         (foot_busy),
    .l2_valid     (l2_valid),
    .l2_ready     (l2_ready),
    .l2_addr      (l2_addr),
    .l2_data      (l2_data),
    .l2_mask      (l2_mask)
  );

  assign writeback_busy = (|row_busy) | foot_busy;

  // slices
  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_slice
    vpk_slice u_slice (
      .clk            (clk),
      .rst_n          (slice_rst_n[s]),
      .in_valid       (slice_in_valid[s]),
      .in_flush       (slice_in_flush[s]),
      .in_index       (slice_in_index[s]),
      .in_value       (slice_in_value[s]),
      .in_credit      (slice_in_credit[s]),
      .wb_valid       (slice_wb_valid[s]),
      .wb_addr        (slice_wb_addr[s]),
      .wb_data        (slice_wb_data[s]),
      .wb_mask        (slice_wb_mask[s]),
      .wb_credit      (slice_wb_credit[s]),
      .sts_retire     (slice_retire[s]),
      .sts_flush_done (slice_flush_done[s]),
      .sts_error      (slice_sts_error[s]),
      .mbist_mode     (slice_mbist_mode[s]),
      .mbist_valid    (slice_mbist_valid[s]),
      .mbist_tag      (slice_mbist_tag[s]),
      .mbist_write    (slice_mbist_write[s]),
      .mbist_addr     (slice_mbist_addr[s]),
      .mbist_data     (slice_mbist_data[s]),
      .mbist_clear    (slice_mbist_clear[s]),
      .mbist_fail     (slice_mbist_fail[s]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[SPINE_CHAINS + SLICE_CHAINS*s +: SLICE_CHAINS]),
      .scan_out       (scan_out[SPINE_CHAINS + SLICE_CHAINS*s +: SLICE_CHAINS])
    );
  end

  // spine chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SPINE_CHAINS-1:0] spine_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign spine_scan_in = scan_in[SPINE_CHAINS-1:0];
  assign scan_out[SPINE_CHAINS-1:0] = '0;

endmodule
