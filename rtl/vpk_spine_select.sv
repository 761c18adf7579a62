module vpk_spine_select
  import vpk_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // dispatch slots, with their state at the next edge
  input  logic [NUM_SLICES-1:0][LANES-1:0][LOCAL_INDEX_WIDTH-1:0] slot_index,
  input  logic [NUM_SLICES-1:0][LANES-1:0][VALUE_WIDTH-1:0]       slot_value,
  input  logic [NUM_SLICES-1:0][LANES-1:0]                        slot_next_valid,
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

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : gen_slice
    logic [CREDIT_WIDTH-1:0] credits;
    logic [CREDIT_WIDTH-1:0] credits_next;
    logic                    has_credit;
    logic [LANES-1:0]        pending_next;
    logic [LANES-1:0]        choice_next;
    logic [LANES-1:0]        choice;
    logic [LANES-1:0]        grant;
    logic [UPDATE_WIDTH-1:0] chosen;
    logic                    update_valid;
    logic [UPDATE_WIDTH-1:0] update;

    // lowest pending slot, chosen a cycle ahead so that the mux select comes from a register
    assign pending_next = slot_next_valid[slice];

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane

      if (lane == 0) begin : gen_first
        assign choice_next[lane] = pending_next[lane];
      end else begin : gen_later
        assign choice_next[lane] = pending_next[lane] & !(|pending_next[lane-1:0]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        choice <= '0;
      end else begin
        choice <= choice_next;
      end
    end

    assign grant = choice & {LANES{has_credit}};

    always_comb begin
      chosen = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        chosen = chosen | ({UPDATE_WIDTH{choice[lane]}} & {slot_index[slice][lane], slot_value[slice][lane]});
      end
    end

    // credits
    // has_credit is kept as its own register to take the count compare off the path from
    // the grant back to the accept stage
    assign credits_next = credits - CREDIT_WIDTH'(|grant) + CREDIT_WIDTH'(credit_return[slice]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credits <= CREDIT_WIDTH'(UPDATE_CREDITS);
        has_credit <= 1'b1;
      end else begin
        credits <= credits_next;
        has_credit <= credits_next != '0;
      end
    end

    // select register
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        update_valid <= 1'b0;
      end else begin
        update_valid <= |grant;
      end
    end

    always_ff @(posedge clk) begin
      update <= chosen;
    end

    assign select_valid[slice] = update_valid;
    assign {select_index[slice], select_value[slice]} = update;
    assign slot_grant[slice] = grant;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_flush <= 1'b0;
    end else begin
      select_flush <= flush_send;
    end
  end

endmodule
