module vpk_mbist_controller
  import vpk_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       start,
  output logic                       done,
  output logic [MBIST_RESULTS-1:0]   results,
  output logic [15:0]                cycles,

  // broadcast towards the transport registers
  output logic                       mbist_mode,
  output logic                       mbist_valid,
  output logic                       mbist_tag,
  output logic                       mbist_write,
  output logic [DATA_ADDR_WIDTH-1:0] mbist_addr,
  output logic                       mbist_data,
  output logic                       mbist_clear,
  input  logic [MBIST_RESULTS-1:0]   mbist_fail
);

  // local copy of the reset, so that the spine's reset nets stay within each unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam logic [DATA_ADDR_WIDTH-1:0] DATA_LAST = '1;
  localparam logic [DATA_ADDR_WIDTH-1:0] TAG_LAST = DATA_ADDR_WIDTH'(SETS - 1);
  localparam int LAST_ELEMENT = 5;

  // the collars need a few cycles after mbist_mode rises, and the last compare needs the
  // command pipeline, the collar and the status register on the way back before the fail bits hold
  localparam int SETTLE_CYCLES = 4;
  localparam int DRAIN_CYCLES = 16;
  localparam int RELEASE_CYCLES = 4;
  localparam int TIMER_WIDTH = $clog2(DRAIN_CYCLES + 1);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    RUN,
    DRAIN,
    RELEASE
  } state_t;

  state_t                     state;
  logic [TIMER_WIDTH-1:0]     timer;
  logic                       tag_phase;
  logic [2:0]                 element;
  logic                       second;
  logic [DATA_ADDR_WIDTH-1:0] address;

  // march c-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  logic                       two_operations;
  logic                       descending;
  logic                       operation_write;
  logic                       operation_data;
  logic [DATA_ADDR_WIDTH-1:0] last_address;
  logic                       element_end;
  logic [DATA_ADDR_WIDTH-1:0] next_start;

  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign operation_write = (element == 3'd0) | second;
  assign operation_data = ((element == 3'd1) | (element == 3'd3)) ? second :
                          ((element == 3'd2) | (element == 3'd4)) ? !second : 1'b0;
  assign last_address = tag_phase ? TAG_LAST : DATA_LAST;
  assign element_end = (!two_operations | second) & (descending ? (address == '0) : (address == last_address));
  assign next_start = ((element == 3'd2) | (element == 3'd3)) ? last_address : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      timer <= '0;
      tag_phase <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETTLE;
            timer <= TIMER_WIDTH'(SETTLE_CYCLES - 1);
            tag_phase <= 1'b0;
            element <= 3'd0;
            second <= 1'b0;
            address <= '0;
          end
        end
        SETTLE: begin
          timer <= timer - 1'b1;
          if (timer == '0) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (two_operations & !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_end) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element != 3'(LAST_ELEMENT)) begin
              element <= element + 1'b1;
              address <= next_start;
            end else if (!tag_phase) begin
              tag_phase <= 1'b1;
              element <= 3'd0;
              address <= '0;
            end else begin
              state <= DRAIN;
              timer <= TIMER_WIDTH'(DRAIN_CYCLES - 1);
            end
          end
        end
        DRAIN: begin
          timer <= timer - 1'b1;
          if (timer == '0) begin
            state <= RELEASE;
            timer <= TIMER_WIDTH'(RELEASE_CYCLES - 1);
          end
        end
        RELEASE: begin
          timer <= timer - 1'b1;
          if (timer == '0) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // mode register
  // its flop is an instantiated cell, because the top's constraints hold the collar select by the
  // flop's name, which synthesis would otherwise make up
  vpk_mode_register u_mode_register (
    .clk       (clk),
    .reset_n   (reset_n),
    .next_mode ((state == SETTLE) | (state == RUN) | (state == DRAIN)),
    .mode      (mbist_mode)
  );

  // command register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_valid <= 1'b0;
      mbist_write <= 1'b0;
      mbist_clear <= 1'b0;
      mbist_tag <= 1'b0;
      mbist_addr <= '0;
      mbist_data <= 1'b0;
    end else begin
      mbist_valid <= state == RUN;
      mbist_write <= (state == RUN) & operation_write;
      mbist_clear <= (state == SETTLE) & (timer == TIMER_WIDTH'(SETTLE_CYCLES - 1));
      mbist_tag <= tag_phase;
      mbist_addr <= address;
      mbist_data <= operation_data;
    end
  end

  // results and length
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      results <= '0;
      cycles <= '0;
      done <= 1'b0;
    end else begin
      done <= (state == RELEASE) & (timer == '0);
      if (start & (state == IDLE)) begin
        cycles <= 16'd1;
      end else if (state != IDLE) begin
        cycles <= cycles + 1'b1;
      end
      if ((state == DRAIN) & (timer == '0)) begin
        results <= mbist_fail;
      end
    end
  end

endmodule
