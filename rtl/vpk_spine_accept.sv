module vpk_spine_accept
  import vpk_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         pin_rst_n,

  // request port
  input  logic                         req_valid,
  output logic                         req_ready,
  input  logic                         req_config,
  input  logic [LANES-1:0]             req_lane_valid,
  input  logic [LANES*INDEX_WIDTH-1:0] req_lane_index,
  input  logic [LANES*VALUE_WIDTH-1:0] req_lane_value,

  // oldest accepted request
  output logic                         head_valid,
  output logic                         head_config,
  output logic [LANES-1:0]             head_lane_valid,
  output logic [LANES*INDEX_WIDTH-1:0] head_index,
  output logic [LANES*VALUE_WIDTH-1:0] head_value,
  input  logic                         head_take,

  input  logic                         packet_done
);

  // local copy of the reset, so that the spine's reset nets stay within each unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int ENTRY_WIDTH = 1 + LANES + LANES * (INDEX_WIDTH + VALUE_WIDTH);
  localparam int SKID_DEPTH = 2;
  localparam int CHUNK = 64;
  localparam int CHUNKS = (ENTRY_WIDTH + CHUNK - 1) / CHUNK;
  localparam int WAKE_CYCLES = 4;
  localparam int WAKE_WIDTH = $clog2(WAKE_CYCLES + 1);

  // port registers
  logic                   port_valid;
  logic                   port_ready;
  logic [ENTRY_WIDTH-1:0] port_entry;
  logic                   port_config;

  always_ff @(posedge clk) begin
    port_valid <= req_valid;
    port_entry <= {req_config, req_lane_valid, req_lane_index, req_lane_value};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= req_ready;
    end
  end

  assign port_config = port_entry[ENTRY_WIDTH-1];

  // skid buffer
  logic                   taken;
  logic                   skid_empty;
  logic                   push;
  logic                   pop;
  logic [1:0]             skid_count;
  logic [1:0]             skid_count_next;
  logic                   skid_head;
  logic                   skid_tail;
  logic [ENTRY_WIDTH-1:0] skid_entry [SKID_DEPTH];

  assign taken = port_valid & port_ready;
  assign skid_empty = skid_count == 2'd0;
  assign push = taken & !(skid_empty & head_take);
  assign pop = head_take & !skid_empty;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  // every accepted request is written at the tail, so the load depends on the handshake registers alone
  always_ff @(posedge clk) begin
    if (taken) begin
      skid_entry[skid_tail] <= port_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_head <= skid_head ^ pop;
      skid_tail <= skid_tail ^ push;
    end
  end

  // head select
  // the source of the head is decoded a cycle early into one-hot registers, one copy for every
  // 64 bits of the entry, so the compares behind it see a single and-or level
  logic [CHUNKS-1:0]      from_port;
  logic [CHUNKS-1:0]      from_first;
  logic [CHUNKS-1:0]      from_second;
  logic                   head_next;
  logic [ENTRY_WIDTH-1:0] head_entry;

  assign head_next = skid_head ^ pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      from_port <= '1;
      from_first <= '0;
      from_second <= '0;
    end else begin
      from_port <= {CHUNKS{skid_count_next == 2'd0}};
      from_first <= {CHUNKS{(skid_count_next != 2'd0) & !head_next}};
      from_second <= {CHUNKS{(skid_count_next != 2'd0) & head_next}};
    end
  end

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : gen_head
    localparam int LOW = chunk * CHUNK;
    localparam int WIDTH = (LOW + CHUNK > ENTRY_WIDTH) ? ENTRY_WIDTH - LOW : CHUNK;

    assign head_entry[LOW +: WIDTH] = ({WIDTH{from_port[chunk]}} & port_entry[LOW +: WIDTH])
                                    | ({WIDTH{from_first[chunk]}} & skid_entry[0][LOW +: WIDTH])
                                    | ({WIDTH{from_second[chunk]}} & skid_entry[1][LOW +: WIDTH]);
  end

  assign head_valid = taken | !skid_empty;
  assign {head_config, head_lane_valid, head_index, head_value} = head_entry;

  // wake-up after reset
  logic [WAKE_WIDTH-1:0] wake_count;
  logic                  awake;

  assign awake = wake_count == WAKE_WIDTH'(WAKE_CYCLES);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wake_count <= '0;
    end else if (!awake) begin
      wake_count <= wake_count + 1'b1;
    end
  end

  // packet hold
  logic holding;
  logic holding_next;

  assign holding_next = (holding | (taken & port_config)) & !packet_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      holding <= 1'b0;
    end else begin
      holding <= holding_next;
    end
  end

  // ready
  // ready counts on the port register taking one more request, so it stays high only while the
  // skid buffer has room for it. a packet seen at the pins drops ready at once, which puts one
  // gate between req_config and this register.
  logic room;
  logic packet_at_pins;

  assign room = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & !req_ready);
  assign packet_at_pins = req_valid & req_config & req_ready;

  // the valid and ready outputs also take the reset straight from the pin, so they are low from the
  // first edge of a reset and not only once the registered reset arrives
  always_ff @(posedge clk) begin
    if (!reset_n | !pin_rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= awake & room & !holding_next & !packet_at_pins;
    end
  end

endmodule
