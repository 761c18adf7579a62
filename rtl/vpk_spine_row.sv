module vpk_spine_row
  import vpk_pkg::*;
#(
  parameter int ROW = 0,
  parameter bit SPARE = 1'b0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // from the select registers
  input  logic [1:0]                             select_valid,
  input  logic                                   select_flush,
  input  logic [1:0][LOCAL_INDEX_WIDTH-1:0]      select_index,
  input  logic [1:0][VALUE_WIDTH-1:0]            select_value,

  // memory test commands
  input  logic                                   mbist_mode,
  input  logic                                   mbist_valid,
  input  logic                                   mbist_tag,
  input  logic                                   mbist_write,
  input  logic [DATA_ADDR_WIDTH-1:0]             mbist_addr,
  input  logic                                   mbist_data,
  input  logic                                   mbist_clear,

  // status towards the head
  output logic [1:0]                             credit_return,
  output logic [1:0]                             retire,
  output logic [1:0]                             flush_done,
  output logic [1:0]                             error,
  output logic [1:0][MACROS_PER_SLICE-1:0]       mbist_fail,

  // write-back bus from the row above and towards the foot
  input  logic                                   up_valid,
  input  logic [GLOBAL_LINE_WIDTH-1:0]           up_line,
  input  logic [LINE_WIDTH-1:0]                  up_data,
  input  logic [WORDS-1:0]                       up_mask,
  output logic                                   up_take,
  output logic                                   merge_valid,
  output logic [GLOBAL_LINE_WIDTH-1:0]           merge_line,
  output logic [LINE_WIDTH-1:0]                  merge_data,
  output logic [WORDS-1:0]                       merge_mask,
  input  logic                                   down_take,
  output logic                                   busy,

  // the row's two slices
  output logic                                   slice_rst_n,
  output logic [1:0]                             slice_in_valid,
  output logic [1:0]                             slice_in_flush,
  output logic [1:0][LOCAL_INDEX_WIDTH-1:0]      slice_in_index,
  output logic [1:0][VALUE_WIDTH-1:0]            slice_in_value,
  input  logic [1:0]                             slice_in_credit,
  input  logic [1:0]                             slice_wb_valid,
  input  logic [1:0][LINE_ADDR_WIDTH-1:0]        slice_wb_addr,
  input  logic [1:0][LINE_WIDTH-1:0]             slice_wb_data,
  input  logic [1:0][WORDS-1:0]                  slice_wb_mask,
  output logic [1:0]                             slice_wb_credit,
  input  logic [1:0]                             slice_retire,
  input  logic [1:0]                             slice_flush_done,
  input  logic [1:0]                             slice_error,
  output logic                                   slice_mbist_mode,
  output logic                                   slice_mbist_valid,
  output logic                                   slice_mbist_tag,
  output logic                                   slice_mbist_write,
  output logic [DATA_ADDR_WIDTH-1:0]             slice_mbist_addr,
  output logic                                   slice_mbist_data,
  output logic                                   slice_mbist_clear,
  input  logic [1:0][MACROS_PER_SLICE-1:0]       slice_mbist_fail
);

  // local copy of the reset, so that the spine's reset nets stay within each unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int TURNS = 2 * ROW + 2;
  localparam int TURN_WIDTH = $clog2(TURNS);
  localparam int LINE_FIELDS = GLOBAL_LINE_WIDTH + LINE_WIDTH + WORDS;

  // reset and memory test commands for both slices
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
    slice_mbist_tag <= mbist_tag;
    slice_mbist_addr <= mbist_addr;
    slice_mbist_data <= mbist_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_mbist_mode <= 1'b0;
      slice_mbist_valid <= 1'b0;
      slice_mbist_write <= 1'b0;
      slice_mbist_clear <= 1'b0;
    end else begin
      slice_mbist_mode <= mbist_mode;
      slice_mbist_valid <= mbist_valid;
      slice_mbist_write <= mbist_write;
      slice_mbist_clear <= mbist_clear;
    end
  end

  // update transport
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_in_valid <= 2'b00;
      slice_in_flush <= 2'b00;
    end else begin
      slice_in_valid <= select_valid;
      slice_in_flush <= {2{select_flush}};
    end
  end

  always_ff @(posedge clk) begin
    slice_in_index <= select_index;
    slice_in_value <= select_value;
  end

  // status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= 2'b00;
      retire <= 2'b00;
      flush_done <= 2'b00;
      error <= 2'b00;
      mbist_fail <= '0;
    end else begin
      credit_return <= slice_in_credit;
      retire <= slice_retire;
      flush_done <= slice_flush_done;
      error <= slice_error;
      mbist_fail <= slice_mbist_fail;
    end
  end

  // write-back input registers
  logic [1:0]                        line_valid;
  logic [1:0][LINE_FIELDS-1:0]       line_fields;
  logic [1:0]                        line_take;

  for (genvar side = 0; side < 2; side++) begin : gen_side
    localparam logic [SLICE_BITS-1:0] SLICE = SLICE_BITS'(2 * ROW + side);

    logic                   held;
    logic [LINE_FIELDS-1:0] fields;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        held <= 1'b0;
      end else begin
        held <= slice_wb_valid[side] | (held & !line_take[side]);
      end
    end

    always_ff @(posedge clk) begin
      if (slice_wb_valid[side]) begin
        fields <= {slice_wb_addr[side], SLICE, slice_wb_data[side], slice_wb_mask[side]};
      end
    end

    assign line_valid[side] = held;
    assign line_fields[side] = fields;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_wb_credit <= 2'b00;
    end else begin
      slice_wb_credit <= line_take;
    end
  end

  // merge stage
  // the bus from above carries the lines of every row above this one, so it gets that many turns
  // out of every TURNS lines, and each slice of this row gets one
  logic [TURN_WIDTH-1:0]  turn;
  logic                   prefer_up;
  logic                   prefer_first;
  logic                   prefer_second;
  logic                   take_up;
  logic                   take_first;
  logic                   take_second;
  logic                   merge_load;
  logic [LINE_FIELDS-1:0] incoming;

  if (ROW == 0) begin : gen_first_row
    assign prefer_up = 1'b0;
  end else begin : gen_later_row
    assign prefer_up = turn < TURN_WIDTH'(2 * ROW);
  end
  assign prefer_first = turn == TURN_WIDTH'(2 * ROW);
  assign prefer_second = turn == TURN_WIDTH'(2 * ROW + 1);

  // a stage with a spare register takes a line whenever the spare is empty, so its take never waits
  // on the rows below it, and the take chain from the foot stops there
  logic                   output_free;
  logic                   spare_valid;
  logic                   can_take;

  assign output_free = !merge_valid | down_take;
  assign can_take = SPARE ? !spare_valid : output_free;

  always_comb begin
    take_up = 1'b0;
    take_first = 1'b0;
    take_second = 1'b0;
    if (can_take) begin
      if (prefer_up) begin
        take_up = up_valid;
        take_first = !up_valid & line_valid[0] & (!turn[0] | !line_valid[1]);
        take_second = !up_valid & line_valid[1] & (turn[0] | !line_valid[0]);
      end else if (prefer_first) begin
        take_first = line_valid[0];
        take_second = !line_valid[0] & line_valid[1];
        take_up = !line_valid[0] & !line_valid[1] & up_valid;
      end else if (prefer_second) begin
        take_second = line_valid[1];
        take_up = !line_valid[1] & up_valid;
        take_first = !line_valid[1] & !up_valid & line_valid[0];
      end
    end
  end

  assign up_take = take_up;
  assign line_take = {take_second, take_first};
  assign merge_load = take_up | take_first | take_second;

  always_comb begin
    incoming = {up_line, up_data, up_mask};
    if (take_first) begin
      incoming = line_fields[0];
    end else if (take_second) begin
      incoming = line_fields[1];
    end
  end

  // output register
  logic                   output_load;
  logic [LINE_FIELDS-1:0] output_fields;

  assign output_load = output_free & (spare_valid | merge_load);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn <= '0;
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= output_load | (merge_valid & !down_take);
      if (merge_load) begin
        turn <= (turn == TURN_WIDTH'(TURNS - 1)) ? '0 : turn + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      {merge_line, merge_data, merge_mask} <= output_fields;
    end
  end

  // spare register
  if (SPARE) begin : gen_spare
    logic                   spare_load;
    logic [LINE_FIELDS-1:0] spare;

    assign spare_load = merge_load & !output_free;
    assign output_fields = spare_valid ? spare : incoming;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        spare_valid <= 1'b0;
      end else begin
        spare_valid <= spare_load | (spare_valid & !output_free);
      end
    end

    always_ff @(posedge clk) begin
      if (spare_load) begin
        spare <= incoming;
      end
    end
  end else begin : gen_no_spare
    assign spare_valid = 1'b0;
    assign output_fields = incoming;
  end

  assign busy = merge_valid | spare_valid | (|line_valid);

endmodule
