module vpk_spine_compare
  import vpk_pkg::*;
#(
  localparam int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         head_valid,
  input  logic                         head_config,
  input  logic [LANES-1:0]             head_lane_valid,
  input  logic [LANES*INDEX_WIDTH-1:0] head_index,
  input  logic [LANES*VALUE_WIDTH-1:0] head_value,
  output logic                         head_take,
  input  logic [WINDOW_SIZE_WIDTH-1:0] window_size,

  output logic                         stage_valid,
  output logic                         stage_config,
  output logic [LANES-1:0]             stage_lane_valid,
  output logic [LANES*INDEX_WIDTH-1:0] stage_index,
  output logic [LANES*VALUE_WIDTH-1:0] stage_value,
  output logic [LANES-1:0]             stage_in_window,
  output logic [PAIRS-1:0]             stage_same_index,
  output logic [PAIRS-1:0]             stage_later_smaller,
  input  logic                         advance
);

  // local copy of the reset, so that the spine's reset nets stay within each unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // lane compares on the head
  logic [PAIRS-1:0] same_index;
  logic [PAIRS-1:0] later_smaller;
  logic [LANES-1:0] in_window;

  vpk_spine_pairs u_pairs (
    .lane_index    (head_index),
    .lane_value    (head_value),
    .window_size   (window_size),
    .same_index    (same_index),
    .later_smaller (later_smaller),
    .in_window     (in_window)
  );

  // stage register
  logic stage_clk;

  assign head_take = head_valid & (!stage_valid | advance);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else if (head_take) begin
      stage_valid <= 1'b1;
    end else if (advance) begin
      stage_valid <= 1'b0;
    end
  end

  vpk_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_config <= head_config;
    stage_lane_valid <= head_lane_valid;
    stage_index <= head_index;
    stage_value <= head_value;
    stage_in_window <= in_window;
    stage_same_index <= same_index;
    stage_later_smaller <= later_smaller;
  end

endmodule
