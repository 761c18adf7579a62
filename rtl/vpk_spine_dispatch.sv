module vpk_spine_dispatch
  import vpk_pkg::*;
#(
  localparam int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // compare stage
  input  logic                                  stage_valid,
  input  logic                                  stage_config,
  input  logic [LANES-1:0]                      stage_lane_valid,
  input  logic [LANES*INDEX_WIDTH-1:0]          stage_index,
  input  logic [LANES*VALUE_WIDTH-1:0]          stage_value,
  input  logic [LANES-1:0]                      stage_in_window,
  input  logic [PAIRS-1:0]                      stage_same_index,
  input  logic [PAIRS-1:0]                      stage_later_smaller,
  output logic                                  advance,

  // configuration packets
  input  logic                                  config_idle,
  output logic                                  packet_take,
  output logic                                  vector_in_window,
  output logic [LANE_BITS:0]                    dropped_count,

  // dispatch positions
  output logic [LANES-1:0]                      position_valid,
  output logic [LANES-1:0][NUM_SLICES-1:0]      position_slice,
  output logic [LANES-1:0][LOCAL_INDEX_WIDTH-1:0] position_index,
  output logic [LANES-1:0][VALUE_WIDTH-1:0]     position_value,
  output logic [LANES-1:0]                      position_next_valid,
  output logic [LANES-1:0][NUM_SLICES-1:0]      position_next_slice,
  input  logic [LANES-1:0]                      position_grant
);

  // local copy of the reset, so that the spine's reset nets stay within each unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int ENTRY_WIDTH = NUM_SLICES + LOCAL_INDEX_WIDTH + VALUE_WIDTH;
  localparam int SLICE_LOW = WORD_BITS;
  localparam int TAG_LOW = WORD_BITS + SLICE_BITS;

  function automatic int pair_number(int first, int second);
    return first * LANES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // survivors
  logic [LANES-1:0] survive;
  logic [LANES-1:0] dropped;
  logic             vector_advance;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_survive
    logic [LANES-1:0] killer;

    for (genvar other = 0; other < LANES; other++) begin : gen_other
      if (other < lane) begin : gen_lower
        assign killer[other] = stage_lane_valid[other] & stage_same_index[pair_number(other, lane)] & !stage_later_smaller[pair_number(other, lane)];
      end else if (other > lane) begin : gen_higher
        assign killer[other] = stage_lane_valid[other] & stage_same_index[pair_number(lane, other)] & stage_later_smaller[pair_number(lane, other)];
      end else begin : gen_self
        assign killer[other] = 1'b0;
      end
    end

    assign survive[lane] = stage_lane_valid[lane] & stage_in_window[lane] & !(|killer);
    assign dropped[lane] = stage_lane_valid[lane] & !stage_in_window[lane];
  end

  always_comb begin
    dropped_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      dropped_count = dropped_count + (LANE_BITS + 1)'(dropped[lane]);
    end
    if (!vector_advance) begin
      dropped_count = '0;
    end
  end

  // back-pressure
  logic [LANES-1:0] staging_valid;
  logic [LANES-1:0] blocked;
  logic             dispatch_empty;

  assign blocked = survive & staging_valid & ~position_grant;
  assign vector_advance = stage_valid & !stage_config & !(|blocked);
  assign dispatch_empty = !(|position_valid) & !(|staging_valid);
  assign packet_take = stage_valid & stage_config & dispatch_empty & config_idle;
  assign advance = vector_advance | packet_take;
  assign vector_in_window = vector_advance & (|(stage_lane_valid & stage_in_window));

  // positions and staging registers
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_position
    logic                   enter;
    logic                   dispatch_free;
    logic                   dispatch_load;
    logic                   staging_load;
    logic                   dispatch_valid;
    logic                   dispatch_valid_next;
    logic                   waiting;
    logic [NUM_SLICES-1:0]  lane_slice;
    logic [ENTRY_WIDTH-1:0] lane_entry;
    logic [ENTRY_WIDTH-1:0] dispatch_entry;
    logic [ENTRY_WIDTH-1:0] staging_entry;
    logic [INDEX_WIDTH-1:0] index;

    assign index = stage_index[lane*INDEX_WIDTH +: INDEX_WIDTH];
    assign lane_slice = NUM_SLICES'(1) << index[TAG_LOW-1:SLICE_LOW];
    assign lane_entry = {lane_slice, index[INDEX_WIDTH-1:TAG_LOW], index[WORD_BITS-1:0], stage_value[lane*VALUE_WIDTH +: VALUE_WIDTH]};

    assign enter = vector_advance & survive[lane];
    assign dispatch_free = !dispatch_valid | position_grant[lane];
    assign dispatch_load = waiting ? position_grant[lane] : enter & dispatch_free;
    assign staging_load = enter & (waiting | !dispatch_free);
    assign dispatch_valid_next = waiting | enter | (dispatch_valid & !position_grant[lane]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        dispatch_valid <= 1'b0;
        waiting <= 1'b0;
      end else begin
        dispatch_valid <= dispatch_valid_next;
        waiting <= (waiting & !position_grant[lane]) | staging_load;
      end
    end

    // both load through multiplexers, not clock gates: the load waits on the back-pressure of the
    // whole vector, which comes too late for a gate's enable, whose clock runs early in the tree
    always_ff @(posedge clk) begin
      if (dispatch_load) begin
        dispatch_entry <= waiting ? staging_entry : lane_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (staging_load) begin
        staging_entry <= lane_entry;
      end
    end

    // next state of the position, from which the select stage picks a cycle ahead
    assign position_next_valid[lane] = dispatch_valid_next;
    assign position_next_slice[lane] = !dispatch_load ? position_slice[lane]
                                     : waiting ? staging_entry[ENTRY_WIDTH-1 -: NUM_SLICES]
                                     : lane_slice;

    assign position_valid[lane] = dispatch_valid;
    assign staging_valid[lane] = waiting;
    assign {position_slice[lane], position_index[lane], position_value[lane]} = dispatch_entry;
  end

endmodule
