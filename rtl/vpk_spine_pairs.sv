module vpk_spine_pairs
  import vpk_pkg::*;
#(
  localparam int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic [LANES*INDEX_WIDTH-1:0] lane_index,
  input  logic [LANES*VALUE_WIDTH-1:0] lane_value,
  input  logic [WINDOW_SIZE_WIDTH-1:0] window_size,
  output logic [PAIRS-1:0]             same_index,
  output logic [PAIRS-1:0]             later_smaller,
  output logic [LANES-1:0]             in_window
);

  function automatic int pair_number(int first, int second);
    return first * LANES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // written as a tree of spans, because synthesis built the plain less-than as a carry chain
  // that took about twice the cycle
  function automatic logic value_less(logic [VALUE_WIDTH-1:0] left, logic [VALUE_WIDTH-1:0] right);
    logic [VALUE_WIDTH-1:0] less;
    logic [VALUE_WIDTH-1:0] equal;
    less = ~left & right;
    equal = ~(left ^ right);
    for (int span = 1; span < VALUE_WIDTH; span = span * 2) begin
      for (int low = 0; low < VALUE_WIDTH; low = low + 2 * span) begin
        less[low] = less[low+span] | (equal[low+span] & less[low]);
        equal[low] = equal[low+span] & equal[low];
      end
    end
    return less[0];
  endfunction

  // lane pairs
  for (genvar first = 0; first < LANES; first++) begin : gen_first
    for (genvar second = first + 1; second < LANES; second++) begin : gen_second
      localparam int PAIR = pair_number(first, second);

      assign same_index[PAIR] = lane_index[first*INDEX_WIDTH +: INDEX_WIDTH] == lane_index[second*INDEX_WIDTH +: INDEX_WIDTH];
      assign later_smaller[PAIR] = value_less(lane_value[second*VALUE_WIDTH +: VALUE_WIDTH], lane_value[first*VALUE_WIDTH +: VALUE_WIDTH]);
    end
  end

  // window check
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_window
    assign in_window[lane] = {1'b0, lane_index[lane*INDEX_WIDTH +: INDEX_WIDTH]} < window_size;
  end

endmodule
