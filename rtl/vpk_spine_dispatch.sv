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

  // dispatch slots, one for each lane position and slice
  output logic                                                    slot_advance,
  output logic [NUM_SLICES-1:0][LANES-1:0]                        slot_keep,
  output logic [NUM_SLICES-1:0][LANES-1:0]                        slot_arrive,
  output logic [NUM_SLICES-1:0][LANES-1:0][LOCAL_INDEX_WIDTH-1:0] slot_index,
  output logic [NUM_SLICES-1:0][LANES-1:0][VALUE_WIDTH-1:0]       slot_value,
  input  logic [NUM_SLICES-1:0][LANES-1:0]                        slot_grant
);

  // local copy of the reset, so that the spine's reset nets stay within each unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int ENTRY_WIDTH = LOCAL_INDEX_WIDTH + VALUE_WIDTH;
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
  // a lane is blocked only by the slot of its own position and slice; a vector leaves when none of
  // its lanes is blocked, and a vector that waits holds back the vectors behind it
  logic [NUM_SLICES-1:0][LANES-1:0] slot_valid;
  logic [NUM_SLICES-1:0][LANES-1:0] lane_for;
  logic [LANES-1:0]                 blocked;
  logic [LANES-1:0][ENTRY_WIDTH-1:0] lane_entry;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [INDEX_WIDTH-1:0] index;

    assign index = stage_index[lane*INDEX_WIDTH +: INDEX_WIDTH];
    assign lane_entry[lane] = {index[INDEX_WIDTH-1:TAG_LOW], index[WORD_BITS-1:0], stage_value[lane*VALUE_WIDTH +: VALUE_WIDTH]};

    for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : gen_for
      assign lane_for[slice][lane] = index[TAG_LOW-1:SLICE_LOW] == SLICE_BITS'(slice);
    end
  end

  // each lane's own slot is still held, taken from registers alone, so that the survivors come last
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_held
    logic [NUM_SLICES-1:0] held;

    for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : gen_slice
      assign held[slice] = lane_for[slice][lane] & slot_valid[slice][lane] & !slot_grant[slice][lane];
    end

    assign blocked[lane] = |held;
  end

  assign vector_advance = stage_valid & !stage_config & !(|(survive & blocked));
  assign packet_take = stage_valid & stage_config & !(|slot_valid) & config_idle;
  assign advance = vector_advance | packet_take;
  assign vector_in_window = vector_advance & (|(stage_lane_valid & stage_in_window));

  // slots
  // The select stage gets the slots' next state in two parts, those that stay and those that a vector
  // would bring, so that its choice waits on the vector's back-pressure only at its last multiplexer.
  assign slot_advance = vector_advance;

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : gen_slice
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_slot
      logic                   keep;
      logic                   arrive;
      logic                   load;
      logic [ENTRY_WIDTH-1:0] entry;

      assign keep = slot_valid[slice][lane] & !slot_grant[slice][lane];
      assign arrive = survive[lane] & lane_for[slice][lane];

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          slot_valid[slice][lane] <= 1'b0;
        end else begin
          slot_valid[slice][lane] <= keep | (vector_advance & arrive);
        end
      end

      // The entry loads whenever its slot is free or being freed and the lane holds an update for this
      // slice, whether or not the vector advances, so only the valid bit waits on the back-pressure. It
      // loads through a multiplexer: a clock gate's enable would have to settle some 300 ps earlier,
      // since the gate stands early in the clock tree.
      assign load = stage_valid & stage_lane_valid[lane] & lane_for[slice][lane] & !keep;

      always_ff @(posedge clk) begin
        if (load) begin
          entry <= lane_entry[lane];
        end
      end

      assign slot_keep[slice][lane] = keep;
      assign slot_arrive[slice][lane] = arrive;
      assign {slot_index[slice][lane], slot_value[slice][lane]} = entry;
    end
  end

endmodule
