module vpk_spine_select
  import vpk_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // dispatch slots, with their state at the next edge
  input  logic [NUM_SLICES-1:0][LANES-1:0][LOCAL_INDEX_WIDTH-1:0] slot_index,
  input  logic [NUM_SLICES-1:0][LANES-1:0][VALUE_WIDTH-1:0]       slot_value,
  input  logic                                                    slot_advance,
  input  logic [NUM_SLICES-1:0][LANES-1:0]                        slot_keep,
  input  logic [NUM_SLICES-1:0][LANES-1:0]                        slot_arrive,
  output logic [NUM_SLICES-1:0][LANES-1:0]                        slot_grant,

  input  logic [NUM_SLICES-1:0]                      credit_return,
  input  logic                                       flush_send,

  // one update per slice towards the transport registers
  output logic [NUM_SLICES-1:0]                      select_valid,
  output logic                                       select_flush,
  output logic [NUM_SLICES-1:0][LOCAL_INDEX_WIDTH-1:0] select_index,
  output logic [NUM_SLICES-1:0][VALUE_WIDTH-1:0]     select_value
);

  // local copy of the reset, so that the spine's reset nets stay within each unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int CREDIT_WIDTH = $clog2(UPDATE_CREDITS + 1);
  localparam int UPDATE_WIDTH = LOCAL_INDEX_WIDTH + VALUE_WIDTH;

  function automatic logic [LANES-1:0] lowest(logic [LANES-1:0] pending);
    logic [LANES-1:0] below;
    below = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      below[lane] = below[lane-1] | pending[lane-1];
    end
    return pending & ~below;
  endfunction

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : gen_slice
    logic [CREDIT_WIDTH-1:0] credits;
    logic [CREDIT_WIDTH-1:0] credits_next;
    logic [LANES-1:0]        choice_hold;
    logic [LANES-1:0]        choice_advance;
    logic [LANES-1:0]        choice;
    logic [UPDATE_WIDTH-1:0] chosen;
    logic                    update_valid;
    logic [UPDATE_WIDTH-1:0] update;

    // Lowest pending slot, chosen a cycle ahead, so that the multiplexer's select comes from a register. The
    // choice holds the slice's credit as well, so it is the grant itself.
    assign choice_hold = lowest(slot_keep[slice]);
    assign choice_advance = lowest(slot_keep[slice] | slot_arrive[slice]);
    assign credits_next = credits - CREDIT_WIDTH'(|choice) + CREDIT_WIDTH'(credit_return[slice]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        choice <= '0;
      end else begin
        choice <= (slot_advance ? choice_advance : choice_hold) & {LANES{credits_next != '0}};
      end
    end

    always_comb begin
      chosen = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        chosen = chosen | ({UPDATE_WIDTH{choice[lane]}} & {slot_index[slice][lane], slot_value[slice][lane]});
      end
    end

    // credits
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credits <= CREDIT_WIDTH'(UPDATE_CREDITS);
      end else begin
        credits <= credits_next;
      end
    end

    // select register
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        update_valid <= 1'b0;
      end else begin
        update_valid <= |choice;
      end
    end

    always_ff @(posedge clk) begin
      update <= chosen;
    end

    assign select_valid[slice] = update_valid;
    assign {select_index[slice], select_value[slice]} = update;
    assign slot_grant[slice] = choice;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_flush <= 1'b0;
    end else begin
      select_flush <= flush_send;
    end
  end

endmodule
