module vpk_spine_config
  import vpk_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         pin_rst_n,

  // packet from the compare stage
  input  logic                         packet_take,
  input  logic                         packet_lane_valid,
  input  logic [3:0]                   packet_operation,
  input  logic [7:0]                   packet_register,
  input  logic [L2_ADDR_WIDTH-1:0]     packet_value,
  output logic                         config_idle,

  // update traffic
  input  logic                         vector_in_window,
  input  logic [LANE_BITS:0]           dropped_count,
  output logic [L2_ADDR_WIDTH-1:0]     window_base,
  output logic [WINDOW_SIZE_WIDTH-1:0] window_size,

  // slices
  output logic                         flush_send,
  input  logic [NUM_SLICES-1:0]        flush_done,
  input  logic [NUM_SLICES-1:0]        retire,
  input  logic [NUM_SLICES-1:0]        slice_error,
  input  logic                         writeback_busy,

  // memory test
  output logic                         mbist_start,
  input  logic                         mbist_done,
  input  logic [MBIST_RESULTS-1:0]     mbist_results,
  input  logic [15:0]                  mbist_cycles,

  // response port
  output logic                         rsp_valid,
  input  logic                         rsp_ready,
  output logic                         rsp_error,
  output logic [VALUE_WIDTH-1:0]       rsp_data,
  output logic                         packet_done
);

  // local copy of the reset, so that the spine's reset nets stay within each unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int CYCLE_WIDTH = 48;
  localparam int ERROR_REFUSED = 16;
  localparam logic [WINDOW_SIZE_WIDTH-1:0] WINDOW_SIZE_RESET = WINDOW_SIZE_WIDTH'(1) << INDEX_WIDTH;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    READ,
    FLUSH_WAIT,
    MBIST_WAIT,
    RESPOND
  } state_t;

  state_t state;

  // packet register
  logic       packet_valid;
  logic [3:0] operation;
  logic [7:0] register_number;
  logic [L2_ADDR_WIDTH-1:0] packet_data;

  always_ff @(posedge clk) begin
    if (packet_take) begin
      packet_valid <= packet_lane_valid;
      operation <= packet_operation;
      register_number <= packet_register;
      packet_data <= packet_value;
    end
  end

  // counters
  logic [CYCLE_WIDTH-1:0]                     cycles;
  logic [LANE_BITS:0]                         dropped_pending;
  logic [COUNTER_WIDTH-1:0]                   dropped;
  logic [NUM_SLICES-1:0][COUNTER_WIDTH-1:0]   retired;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycles <= '0;
      dropped_pending <= '0;
      dropped <= '0;
    end else begin
      cycles <= cycles + 1'b1;
      dropped_pending <= dropped_count;
      dropped <= dropped + COUNTER_WIDTH'(dropped_pending);
    end
  end

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : gen_retired
    logic [COUNTER_WIDTH-1:0] count;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count <= '0;
      end else begin
        count <= count + COUNTER_WIDTH'(retire[slice]);
      end
    end

    assign retired[slice] = count;
  end

  // register read
  logic                   read_known;
  logic [VALUE_WIDTH-1:0] read_data;
  logic [7:0]             retired_slice;
  logic                   refused_seen;
  logic                   flushed;
  logic                   mbist_ran;
  logic                   mbist_fault;

  assign retired_slice = register_number - REG_RETIRED_BASE;

  always_comb begin
    read_known = 1'b1;
    read_data = '0;
    case (register_number)
      REG_WINDOW_BASE: read_data = VALUE_WIDTH'(window_base);
      REG_WINDOW_SIZE: read_data = VALUE_WIDTH'(window_size);
      REG_STATUS: read_data = VALUE_WIDTH'({mbist_fault, mbist_ran, flushed});
      REG_MBIST_RESULT: read_data = VALUE_WIDTH'(mbist_results);
      REG_DROPPED: read_data = VALUE_WIDTH'(dropped);
      REG_ERRORS: begin
        read_data[NUM_SLICES-1:0] = slice_error;
        read_data[ERROR_REFUSED] = refused_seen;
      end
      REG_CYCLES: read_data = VALUE_WIDTH'(cycles);
      default: begin
        read_known = retired_slice < 8'(NUM_SLICES);
        read_data = {cycles[COUNTER_WIDTH-1:0], retired[retired_slice[SLICE_BITS-1:0]]};
      end
    endcase
  end

  // the read data is registered in the execute cycle and answered from the register a cycle later,
  // because the register mux gathers counters and results from across the head
  logic [VALUE_WIDTH-1:0] read_value;

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      read_value <= read_data;
    end
  end

  // packet decode
  logic known_write;
  logic refuse;

  assign known_write = (register_number == REG_WINDOW_BASE) | (register_number == REG_WINDOW_SIZE);

  always_comb begin
    case (operation)
      OP_WRITE: refuse = !flushed | !known_write;
      OP_FLUSH: refuse = 1'b0;
      OP_MBIST: refuse = !flushed;
      OP_READ: refuse = !read_known;
      default: refuse = 1'b1;
    endcase
    if (!packet_valid) begin
      refuse = 1'b1;
    end
  end

  // packet execution
  logic [NUM_SLICES-1:0]  done_seen;
  logic                   flush_complete;
  logic                   respond;
  logic                   respond_error;
  logic [VALUE_WIDTH-1:0] respond_data;

  assign flush_complete = (state == FLUSH_WAIT) & (&done_seen) & !writeback_busy;

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    if (state == EXECUTE) begin
      respond = refuse | (operation == OP_WRITE);
      respond_error = refuse;
    end else if (state == READ) begin
      respond = 1'b1;
      respond_data = read_value;
    end else if (flush_complete) begin
      respond = 1'b1;
    end else if ((state == MBIST_WAIT) & mbist_done) begin
      respond = 1'b1;
      respond_data = {mbist_cycles, (VALUE_WIDTH - 16)'(mbist_results)};
    end
  end

  assign flush_send = (state == EXECUTE) & !refuse & (operation == OP_FLUSH);
  assign mbist_start = (state == EXECUTE) & !refuse & (operation == OP_MBIST);
  assign packet_done = rsp_valid & rsp_ready;
  assign config_idle = state == IDLE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: if (packet_take) state <= EXECUTE;
        EXECUTE: begin
          if (flush_send) begin
            state <= FLUSH_WAIT;
          end else if (mbist_start) begin
            state <= MBIST_WAIT;
          end else if (!refuse & (operation == OP_READ)) begin
            state <= READ;
          end else begin
            state <= RESPOND;
          end
        end
        READ: state <= RESPOND;
        FLUSH_WAIT: if (flush_complete) state <= RESPOND;
        MBIST_WAIT: if (mbist_done) state <= RESPOND;
        RESPOND: if (packet_done) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_seen <= '0;
    end else if (flush_send) begin
      done_seen <= '0;
    end else begin
      done_seen <= done_seen | flush_done;
    end
  end

  // registers and status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_base <= '0;
      window_size <= WINDOW_SIZE_RESET;
      flushed <= 1'b1;
      mbist_ran <= 1'b0;
      mbist_fault <= 1'b0;
      refused_seen <= 1'b0;
    end else begin
      if ((state == EXECUTE) & !refuse & (operation == OP_WRITE)) begin
        if (register_number == REG_WINDOW_BASE) begin
          window_base <= packet_data;
        end else begin
          window_size <= packet_data[WINDOW_SIZE_WIDTH-1:0];
        end
      end
      if (vector_in_window) begin
        flushed <= 1'b0;
      end else if (flush_complete | ((state == MBIST_WAIT) & mbist_done)) begin
        flushed <= 1'b1;
      end
      if ((state == MBIST_WAIT) & mbist_done) begin
        mbist_ran <= 1'b1;
        mbist_fault <= |mbist_results;
      end
      if ((state == EXECUTE) & refuse) begin
        refused_seen <= 1'b1;
      end
    end
  end

  // response register
  always_ff @(posedge clk) begin
    if (!reset_n | !pin_rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= respond | (rsp_valid & !rsp_ready);
      if (respond) begin
        rsp_error <= respond_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      rsp_data <= respond_data;
    end
  end

endmodule
