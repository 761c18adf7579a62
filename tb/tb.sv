`timescale 1ns/1ps

module tb;

  import vpk_pkg::*;
  import vpk_model_pkg::*;

  typedef struct packed {
    logic                         config_packet;
    logic [LANES-1:0]             lane_valid;
    logic [LANES*INDEX_WIDTH-1:0] lane_index;
    logic [LANES*VALUE_WIDTH-1:0] lane_value;
  } request_t;

  typedef struct {
    longint cycle;
    longint lanes [NUM_SLICES];
  } acceptance_t;

  localparam longint DEFAULT_WATCHDOG = 400000;
  localparam int WAIT_LIMIT = 60000;
  localparam int READY_EDGE = 8;

  // ports
  logic                         clk;
  logic                         rst_n;
  logic                         req_valid;
  wire                          req_ready;
  logic                         req_config;
  logic [LANES-1:0]             req_lane_valid;
  logic [LANES*INDEX_WIDTH-1:0] req_lane_index;
  logic [LANES*VALUE_WIDTH-1:0] req_lane_value;
  wire                          rsp_valid;
  logic                         rsp_ready;
  wire                          rsp_error;
  wire  [VALUE_WIDTH-1:0]       rsp_data;
  wire                          l2_valid;
  logic                         l2_ready;
  wire  [L2_ADDR_WIDTH-1:0]     l2_addr;
  wire  [LINE_WIDTH-1:0]        l2_data;
  wire  [WORDS-1:0]             l2_mask;
  logic                         scan_en;
  logic [TOP_CHAINS-1:0]        scan_in;
  wire  [TOP_CHAINS-1:0]        scan_out;

  vpk_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_config     (req_config),
    .req_lane_valid (req_lane_valid),
    .req_lane_index (req_lane_index),
    .req_lane_value (req_lane_value),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_error      (rsp_error),
    .rsp_data       (rsp_data),
    .l2_valid       (l2_valid),
    .l2_ready       (l2_ready),
    .l2_addr        (l2_addr),
    .l2_data        (l2_data),
    .l2_mask        (l2_mask),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench state
  vpk_model model;
  string test_name;
  int seed;
  int l2_stall_pct;
  int rsp_stall_pct;
  bit l2_hold = 0;
  bit random_inputs = 0;
  longint watchdog_cycles;

  request_t pending [$];
  request_t current;
  acceptance_t history [$];
  longint lanes_per_slice [NUM_SLICES] = '{default: 0};

  longint cycle = 0;
  longint since_reset = 0;
  int reset_request = 0;
  int reset_left = 0;
  int low_edges = 0;
  bit reset_seen = 0;
  bit waiting_ready = 0;
  longint first_ready_cycle = -1;
  longint first_accept_cycle = -1;

  bit packet_open = 0;
  longint packet_accept_cycle = 0;
  longint packet_first_valid = -1;
  logic [VALUE_WIDTH-1:0] last_rsp_data = '0;
  longint responses = 0;

  bit rsp_waiting = 0;
  logic [VALUE_WIDTH:0] rsp_held = '0;
  bit l2_waiting = 0;
  logic [L2_ADDR_WIDTH+LINE_WIDTH+WORDS-1:0] l2_held = '0;
  longint l2_transfers = 0;
  int blocked_run = 0;

  bit finished = 0;

  // clock from +period_ns
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.952;
    end
    clk = 1'b0;
    forever #(period / 2.0) clk = ~clk;
  end

  function automatic void fail(string message);
    model.report(message);
  endfunction

  task automatic finish_bench();
    if (finished) return;
    finished = 1;
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", model.errors);
    end
    $finish;
  endtask

  // port process: every handshake is sampled and every input driven here
  task automatic present(request_t request);
    current = request;
    req_valid <= 1'b1;
    req_config <= request.config_packet;
    req_lane_valid <= request.lane_valid;
    req_lane_index <= request.lane_index;
    req_lane_value <= request.lane_value;
  endtask

  task automatic accept_request();
    acceptance_t entry;
    logic [INDEX_WIDTH-1:0] pixel;

    if (packet_open) begin
      fail($sformatf("request accepted at cycle %0d while a packet awaits its response", since_reset));
    end
    if (waiting_ready) begin
      fail("request accepted before req_ready was seen high");
    end
    if (first_accept_cycle < 0) begin
      first_accept_cycle = since_reset;
    end

    if (current.config_packet) begin
      model.accept_config(current.lane_valid[0], current.lane_index[INDEX_WIDTH-1:0],
                          current.lane_value[VALUE_WIDTH-1:0], since_reset);
      packet_open = 1;
      packet_accept_cycle = since_reset;
      packet_first_valid = -1;
    end else begin
      model.accept_vector(current.lane_valid, current.lane_index, current.lane_value);
      for (int lane = 0; lane < LANES; lane++) begin
        pixel = current.lane_index[lane*INDEX_WIDTH +: INDEX_WIDTH];
        if (current.lane_valid[lane] && model.in_window(pixel)) begin
          lanes_per_slice[slice_of(pixel)]++;
        end
      end
      entry.cycle = since_reset;
      entry.lanes = lanes_per_slice;
      history.push_back(entry);
    end
  endtask

  task automatic watch_reset();
    if (rst_n === 1'b0) begin
      if (low_edges == 0) begin
        model.reset();
        packet_open = 0;
        rsp_waiting = 0;
        l2_waiting = 0;
      end
      low_edges++;
      // what the first low edge registers is seen here at the second
      if (low_edges > 1 && (req_ready !== 1'b0 || rsp_valid !== 1'b0 || l2_valid !== 1'b0)) begin
        fail($sformatf("in reset: req_ready %b, rsp_valid %b, l2_valid %b", req_ready, rsp_valid, l2_valid));
      end
      return;
    end

    if (low_edges >= RESET_MIN_CYCLES) begin
      reset_seen = 1;
      waiting_ready = 1;
      since_reset = 0;
      first_ready_cycle = -1;
      first_accept_cycle = -1;
      for (int s = 0; s < NUM_SLICES; s++) lanes_per_slice[s] = 0;
      history.delete();
    end
    low_edges = 0;
    if (!reset_seen) return;

    if (waiting_ready) begin
      if (rsp_valid !== 1'b0 || l2_valid !== 1'b0) begin
        fail($sformatf("after reset, before req_ready: rsp_valid %b, l2_valid %b", rsp_valid, l2_valid));
      end
      // since_reset is 0 at the edge that first samples rst_n high
      if (req_ready === 1'b1) begin
        waiting_ready = 0;
        first_ready_cycle = since_reset;
        if (since_reset != READY_EDGE) begin
          fail($sformatf("req_ready first seen high %0d cycles after reset, not %0d", since_reset, READY_EDGE));
        end
      end else begin
        if (req_ready !== 1'b0) begin
          fail($sformatf("req_ready is %b after reset", req_ready));
        end
        if (since_reset >= READY_EDGE) begin
          fail($sformatf("req_ready still low %0d cycles after reset", since_reset));
          waiting_ready = 0;
        end
      end
    end else if ($isunknown({req_ready, rsp_valid, l2_valid})) begin
      fail($sformatf("unknown control output: req_ready %b, rsp_valid %b, l2_valid %b", req_ready, rsp_valid, l2_valid));
    end
  endtask

  task automatic watch_response();
    response_t response;
    if (rsp_valid !== 1'b1) begin
      if (rsp_waiting) fail("rsp_valid fell before the transfer");
      rsp_waiting = 0;
      return;
    end
    if (packet_open && packet_first_valid < 0) begin
      packet_first_valid = since_reset;
    end
    if (rsp_waiting && rsp_held !== {rsp_error, rsp_data}) begin
      fail("response changed before its transfer");
    end
    if (rsp_ready === 1'b1) begin
      model.check_response(rsp_error, rsp_data, since_reset, response);
      last_rsp_data = rsp_data;
      responses++;
      packet_open = 0;
      rsp_waiting = 0;
    end else begin
      rsp_waiting = 1;
      rsp_held = {rsp_error, rsp_data};
    end
  endtask

  task automatic watch_l2();
    if (l2_valid !== 1'b1) begin
      if (l2_waiting) fail("l2_valid fell before the transfer");
      l2_waiting = 0;
      return;
    end
    if (l2_waiting && l2_held !== {l2_addr, l2_data, l2_mask}) begin
      fail("L2 write changed before its transfer");
    end
    if (l2_ready === 1'b1) begin
      model.l2_write(l2_addr, l2_data, l2_mask);
      l2_transfers++;
      l2_waiting = 0;
    end else begin
      l2_waiting = 1;
      l2_held = {l2_addr, l2_data, l2_mask};
    end
  endtask

  always @(posedge clk) begin
    bit releasing;
    cycle++;
    since_reset++;

    // sample
    watch_reset();
    if (rst_n === 1'b1 && reset_seen && !random_inputs) begin
      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        accept_request();
        blocked_run = 0;
      end else if (req_valid === 1'b1) begin
        blocked_run++;
      end else begin
        blocked_run = 0;
      end
      watch_response();
      watch_l2();
    end

    // drive
    releasing = 0;
    if (reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
      random_inputs = 0;
      pending.delete();
      rst_n <= 1'b0;
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        releasing = 1;
      end
    end

    if (random_inputs) begin
      req_valid <= 1'($urandom);
      req_config <= 1'($urandom);
      req_lane_valid <= LANES'($urandom);
      for (int lane = 0; lane < LANES; lane++) begin
        req_lane_index[lane*INDEX_WIDTH +: INDEX_WIDTH] <= INDEX_WIDTH'($urandom);
        req_lane_value[lane*VALUE_WIDTH +: VALUE_WIDTH] <= {$urandom, $urandom};
      end
      rsp_ready <= 1'($urandom);
      l2_ready <= 1'($urandom);
    end else if (reset_left > 0 || releasing) begin
      // the first request waits at the port from the release on
      req_valid <= 1'b0;
      rsp_ready <= 1'b0;
      l2_ready <= 1'b0;
      if (releasing && pending.size() != 0) present(pending.pop_front());
    end else begin
      if (req_valid !== 1'b1 || req_ready === 1'b1) begin
        if (pending.size() != 0) present(pending.pop_front());
        else req_valid <= 1'b0;
      end
      rsp_ready <= $urandom_range(99) >= rsp_stall_pct;
      l2_ready <= !l2_hold && $urandom_range(99) >= l2_stall_pct;
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      finish_bench();
    end
    if (model.errors >= model.error_limit) begin
      finish_bench();
    end
  end

  // test steps, all at the falling edge
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(int length);
    reset_request = length;
    tick();
    while (reset_left > 0 || reset_request > 0) tick();
  endtask

  // after a reset: wait until the block takes requests
  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!reset_seen || waiting_ready) begin
      tick();
      waited++;
      if (waited > 100) begin
        fail("block never became ready");
        return;
      end
    end
  endtask

  function automatic request_t new_vector();
    request_t request;
    request = '0;
    return request;
  endfunction

  function automatic request_t with_lane(request_t request, int lane, logic [INDEX_WIDTH-1:0] pixel, logic [VALUE_WIDTH-1:0] value);
    request.lane_valid[lane] = 1'b1;
    request.lane_index[lane*INDEX_WIDTH +: INDEX_WIDTH] = pixel;
    request.lane_value[lane*VALUE_WIDTH +: VALUE_WIDTH] = value;
    return request;
  endfunction

  function automatic request_t config_request(logic [3:0] operation, logic [7:0] register, logic [VALUE_WIDTH-1:0] data, bit lane_valid = 1);
    request_t request;
    request = '0;
    request.config_packet = 1'b1;
    request.lane_valid[0] = lane_valid;
    request.lane_index[INDEX_WIDTH-1:0] = {operation, 12'd0, register};
    request.lane_value[VALUE_WIDTH-1:0] = data;
    // other lanes carry noise, which the block ignores
    request.lane_valid[LANES-1:1] = (LANES-1)'($urandom);
    for (int lane = 1; lane < LANES; lane++) begin
      request.lane_index[lane*INDEX_WIDTH +: INDEX_WIDTH] = INDEX_WIDTH'($urandom);
      request.lane_value[lane*VALUE_WIDTH +: VALUE_WIDTH] = {$urandom, $urandom};
    end
    return request;
  endfunction

  function automatic logic [VALUE_WIDTH-1:0] random_value();
    return {$urandom, $urandom};
  endfunction

  task automatic send(request_t request);
    pending.push_back(request);
  endtask

  task automatic send_update(logic [INDEX_WIDTH-1:0] pixel, logic [VALUE_WIDTH-1:0] value);
    send(with_lane(new_vector(), $urandom_range(LANES-1), pixel, value));
  endtask

  // one lane position for every update, so that they leave the dispatch stage in order
  task automatic send_slot(logic [INDEX_WIDTH-1:0] pixel, logic [VALUE_WIDTH-1:0] value);
    send(with_lane(new_vector(), 0, pixel, value));
  endtask

  task automatic wait_sent(int limit = WAIT_LIMIT);
    int waited;
    waited = 0;
    while (pending.size() != 0 || req_valid === 1'b1 || packet_open) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests stuck: %0d pending, req_valid %b, packet open %b", pending.size(), req_valid, packet_open));
        finish_bench();
      end
    end
  endtask

  task automatic send_config(logic [3:0] operation, logic [7:0] register, logic [VALUE_WIDTH-1:0] data,
                             output logic [VALUE_WIDTH-1:0] response, input bit lane_valid = 1);
    send(config_request(operation, register, data, lane_valid));
    wait_sent();
    response = last_rsp_data;
  endtask

  task automatic flush();
    logic [VALUE_WIDTH-1:0] response;
    send_config(OP_FLUSH, 8'd0, random_value(), response);
  endtask

  task automatic read_register(logic [7:0] register, output logic [VALUE_WIDTH-1:0] value);
    send_config(OP_READ, register, random_value(), value);
  endtask

  task automatic write_register(logic [7:0] register, logic [VALUE_WIDTH-1:0] value);
    logic [VALUE_WIDTH-1:0] response;
    send_config(OP_WRITE, register, value, response);
  endtask

  task automatic read_all_registers();
    logic [VALUE_WIDTH-1:0] value;
    foreach (model.survivors[s]) read_register(REG_RETIRED_BASE + 8'(s), value);
    read_register(REG_WINDOW_BASE, value);
    read_register(REG_WINDOW_SIZE, value);
    read_register(REG_STATUS, value);
    read_register(REG_MBIST_RESULT, value);
    read_register(REG_DROPPED, value);
    read_register(REG_ERRORS, value);
    read_register(REG_CYCLES, value);
  endtask

  // lanes accepted per slice per 1,000 cycles between two accepted vectors
  function automatic int slice_rate(int first, int last, int slice);
    longint cycles;
    cycles = history[last].cycle - history[first].cycle;
    if (cycles <= 0) return 0;
    return int'((history[last].lanes[slice] - history[first].lanes[slice]) * 1000 / cycles);
  endfunction

  function automatic int least_rate(int first, int last, string label);
    int least;
    int rate;
    string line;
    // an even count of vectors, so that sweeps give every slice its share
    if ((last - first) % 2 != 0) last--;
    least = 1 << 30;
    line = $sformatf("%s, per slice:", label);
    for (int s = 0; s < NUM_SLICES; s++) begin
      rate = slice_rate(first, last, s);
      line = {line, $sformatf(" %0d", rate)};
      if (rate < least) least = rate;
    end
    $display("%s (over %0d cycles)", line, history[last].cycle - history[first].cycle);
    return least;
  endfunction

  // pixel maps: every resident word of every slice is covered by pixels 0 to 4095
  function automatic logic [INDEX_WIDTH-1:0] resident_pixel(int slice, int position);
    return make_pixel(slice, (position >> 2) % SETS, (position >> 8) % WAYS, position % WORDS);
  endfunction

  function automatic request_t sweep_vector(int number);
    request_t request;
    request = new_vector();
    for (int lane = 0; lane < LANES; lane++) begin
      request = with_lane(request, lane, INDEX_WIDTH'((number * LANES + lane) % (SETS * WAYS * WORDS * NUM_SLICES)), random_value());
    end
    return request;
  endfunction

  // shuffled traffic
  // Each slice walks its 512 resident words in order, so a word comes back only after the
  // queue has long retired it and no update merges in a queue.
  typedef enum {TRAFFIC_EVEN, TRAFFIC_SWEEPS, TRAFFIC_SINGLE} traffic_t;

  localparam int SLICE_WORDS = SETS * WAYS * WORDS;
  localparam int SWEEP_SLICES = LANES / WORDS;
  localparam int WARM_VECTORS = 64;
  localparam int WINDOW_CYCLES = 4000;

  int next_word [NUM_SLICES] = '{default: 0};

  // lanes_each lanes to each of count slices from first, in lane positions drawn afresh
  function automatic request_t shuffled_vector(int first, int count, int lanes_each);
    request_t request;
    int order [LANES];
    int pick;
    int held;
    int slice;

    for (int lane = 0; lane < LANES; lane++) order[lane] = lane;
    for (int lane = LANES - 1; lane > 0; lane--) begin
      pick = $urandom_range(lane);
      held = order[lane];
      order[lane] = order[pick];
      order[pick] = held;
    end

    request = new_vector();
    for (int number = 0; number < count * lanes_each; number++) begin
      slice = first + number / lanes_each;
      request = with_lane(request, order[number], resident_pixel(slice, next_word[slice]), random_value());
      next_word[slice] = (next_word[slice] + 1) % SLICE_WORDS;
    end
    return request;
  endfunction

  function automatic int traffic_lanes(traffic_t traffic);
    return traffic == TRAFFIC_SINGLE ? NUM_SLICES : LANES;
  endfunction

  function automatic request_t traffic_vector(traffic_t traffic, int number);
    case (traffic)
      TRAFFIC_EVEN: return shuffled_vector(0, NUM_SLICES, LANES / NUM_SLICES);
      TRAFFIC_SWEEPS: return shuffled_vector(number * SWEEP_SLICES % NUM_SLICES, SWEEP_SLICES, WORDS);
      default: return shuffled_vector(0, NUM_SLICES, 1);
    endcase
  endfunction

  // every line of every slice allocated and written
  task automatic fill_lines();
    for (int number = 0; number < SLICE_WORDS * NUM_SLICES / LANES; number++) send(sweep_vector(number));
    wait_sent();
    tick(40);
  endtask

  // The window holds as many vectors as span WINDOW_CYCLES at one update per slice per cycle, and
  // starts after a warm-up. first and last index the history.
  task automatic run_traffic(traffic_t traffic, output int first, output int last);
    int vectors;
    vectors = WINDOW_CYCLES * NUM_SLICES / traffic_lanes(traffic);
    first = history.size() + WARM_VECTORS;
    last = first + vectors;
    for (int number = 0; number <= WARM_VECTORS + vectors; number++) send(traffic_vector(traffic, number));
    wait_sent();
  endtask

  // Each end of a window is the mean over END_VECTORS vectors up to it. The port takes vectors in
  // uneven gaps (1 and 3 cycles around a mean of 2), so a single vector's edge can lie 3 cycles off,
  // and over 4,000 cycles that alone reads 999.
  localparam int END_VECTORS = 16;

  function automatic real end_cycle(int last);
    real sum;
    sum = 0.0;
    for (int number = last - END_VECTORS + 1; number <= last; number++) sum += real'(history[number].cycle);
    return sum / END_VECTORS;
  endfunction

  function automatic real end_lanes(int last, int slice);
    real sum;
    sum = 0.0;
    for (int number = last - END_VECTORS + 1; number <= last; number++) sum += real'(history[number].lanes[slice]);
    return sum / END_VECTORS;
  endfunction

  // least over the slices of lanes accepted per 1,000 cycles, rounded to the nearest
  function automatic int window_rate(int first, int last, string label);
    real cycles;
    int least;
    int rate;
    string line;
    cycles = end_cycle(last) - end_cycle(first);
    least = 1 << 30;
    line = $sformatf("%s, per slice:", label);
    for (int s = 0; s < NUM_SLICES; s++) begin
      rate = int'((end_lanes(last, s) - end_lanes(first, s)) * 1000.0 / cycles);
      line = {line, $sformatf(" %0d", rate)};
      if (rate < least) least = rate;
    end
    $display("%s (%0d vectors over %.1f cycles)", line, last - first, cycles);
    return least;
  endfunction

  task automatic check_retired();
    logic [VALUE_WIDTH-1:0] value;
    flush();
    for (int s = 0; s < NUM_SLICES; s++) begin
      read_register(REG_RETIRED_BASE + 8'(s), value);
      $display("slice %0d retired %0d of %0d accepted lanes", s, value[31:0], model.lanes_accepted[s]);
      if (longint'(value[31:0]) != model.lanes_accepted[s]) begin
        fail($sformatf("slice %0d retired %0d, but %0d lanes were accepted", s, value[31:0], model.lanes_accepted[s]));
      end
    end
    read_register(REG_DROPPED, value);
    read_register(REG_ERRORS, value);
    read_register(REG_STATUS, value);
  endtask

  // Slice 0 takes a whole vector, then lane 15 alone goes to the other slices in turn. Every
  // lone lane finds its slice idle, so the port must take a vector at every edge.
  task automatic busy_slice();
    localparam int FOLLOWERS = 28;
    int first;
    int missed;
    longint start;
    longint run_start;
    string accepted;
    request_t request;

    wait_sent();
    tick(100);
    first = history.size();
    request = new_vector();
    for (int lane = 0; lane < LANES; lane++) request = with_lane(request, lane, resident_pixel(0, lane), random_value());
    send(request);
    for (int number = 0; number < FOLLOWERS; number++) begin
      send(with_lane(new_vector(), LANES - 1, resident_pixel(1 + number % (NUM_SLICES - 1), number / (NUM_SLICES - 1)), random_value()));
    end
    wait_sent();

    // edges counted from the full vector's acceptance
    start = history[first].cycle;
    missed = -1;
    accepted = "";
    run_start = 0;
    for (int number = 1; number <= FOLLOWERS; number++) begin
      if (history[first + number].cycle != history[first + number - 1].cycle + 1) begin
        if (missed < 0) missed = int'(history[first + number - 1].cycle - start) + 1;
        accepted = {accepted, $sformatf(" %0d-%0d", run_start, history[first + number - 1].cycle - start)};
        run_start = history[first + number].cycle - start;
      end
    end
    accepted = {accepted, $sformatf(" %0d-%0d", run_start, history[first + FOLLOWERS].cycle - start)};
    $display("busy slice: vectors accepted at edges%s", accepted);
    if (missed >= 0) fail($sformatf("busy slice: no vector accepted at edge %0d", missed));
  endtask

  // workload: resident lines, duplicate-free
  // Every case runs in this one run, because sign-off takes twelve runs at most and the bench has
  // them all.
  task automatic test_workload();
    int first;
    int last;
    int least;
    int rate;

    fill_lines();
    busy_slice();

    // spread evenly
    run_traffic(TRAFFIC_EVEN, first, last);
    least = window_rate(first, last, $sformatf("%0d lanes to each slice", LANES / NUM_SLICES));
    $display("FIGURE slice_atomics_per_kcycle %0d", least);
    if (least < 1000) fail($sformatf("a slice took %0d lanes per 1,000 cycles, below 1,000", least));

    // consecutive sweeps
    // 16 consecutive pixels give four lanes to each of four slices, and the next 16 go to the
    // next four (the same four at 4 slices)
    run_traffic(TRAFFIC_SWEEPS, first, last);
    least = window_rate(first, last, "consecutive sweeps");
    $display("FIGURE sweep_atomics_per_kcycle %0d", least);
    if (least < 1000) fail($sformatf("on sweeps a slice took %0d lanes per 1,000 cycles, below 1,000", least));

    // one lane to every slice
    // This case follows the sweeps without a pause, so the dispatch stage starts with a backlog.
    // From an empty stage the pre-mend dispatch (9a6dcc5) kept up with this traffic, and behind a
    // backlog it stayed at 700 vectors per 1,000 cycles at 8 slices.
    run_traffic(TRAFFIC_SINGLE, first, last);
    void'(window_rate(first, last, "one lane to each slice"));
    rate = int'((last - first) * 1000.0 / (end_cycle(last) - end_cycle(first)));
    $display("FIGURE single_lane_vectors_per_kcycle %0d", rate);
    if (rate < 1000) fail($sformatf("one lane to each slice: %0d vectors per 1,000 cycles, below 1,000", rate));

    check_retired();
  endtask

  task automatic random_burst(int vectors, int pixels, bit wait_for_all = 1);
    request_t request;
    for (int number = 0; number < vectors; number++) begin
      request = new_vector();
      for (int lane = 0; lane < LANES; lane++) begin
        if ($urandom_range(3) != 0) request = with_lane(request, lane, INDEX_WIDTH'($urandom_range(pixels - 1)), random_value());
      end
      send(request);
    end
    if (wait_for_all) wait_sent();
  endtask

  task automatic run_mbist(output longint cycles);
    logic [VALUE_WIDTH-1:0] response;
    send_config(OP_MBIST, 8'd0, random_value(), response);
    cycles = packet_first_valid - packet_accept_cycle;
  endtask

  // memory test between two bursts of traffic
  task automatic test_mbist();
    longint cycles;
    logic [VALUE_WIDTH-1:0] value;

    random_burst(200, 8192);
    run_mbist(cycles);
    flush();
    read_register(REG_STATUS, value);
    run_mbist(cycles);
    $display("memory test: %0d cycles from acceptance to response, %0d reported", cycles, last_rsp_data[63:48]);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles > 4000) fail($sformatf("memory test took %0d cycles", cycles));
    read_register(REG_MBIST_RESULT, value);
    read_register(REG_STATUS, value);

    // lines must be invalid: their macros now hold the test's last background
    random_burst(200, 8192);
    for (int number = 0; number < 256; number++) send(sweep_vector(number));
    wait_sent();
    flush();
    read_all_registers();

    // idle gaps of every phase before the start; the model holds each length to the first
    for (int gap = 0; gap < 4; gap++) begin
      tick(gap);
      run_mbist(cycles);
    end
    read_register(REG_STATUS, value);
  endtask

  // +fault_bit=all when +macro_fault names every macro (u_macro)
  task automatic test_mbist_fault();
    string bit_text;
    longint cycles;
    logic [VALUE_WIDTH-1:0] value;
    string part;

    if (!$value$plusargs("fault_bit=%s", bit_text) || !$value$plusargs("macro_fault=%s", part)) begin
      fail("the fault run needs +macro_fault and +fault_bit");
      return;
    end
    if (bit_text == "all") begin
      model.injected_fail = '1;
    end else if (bit_text.atoi() >= 0 && bit_text.atoi() < MBIST_RESULTS && $sformatf("%0d", bit_text.atoi()) == bit_text) begin
      model.injected_fail = MBIST_RESULTS'(1) << bit_text.atoi();
    end else begin
      fail($sformatf("+fault_bit=%s is neither a fail bit nor all", bit_text));
      return;
    end
    $display("fault held in every macro matching %s, expected fail bits 0x%010h", part, model.injected_fail);
    run_mbist(cycles);
    $display("memory test with faults: %0d cycles from acceptance to response", cycles);
    if (cycles > MBIST_CYCLE_LIMIT) fail($sformatf("memory test took %0d cycles", cycles));
    $display("memory test reported fail bits 0x%010h", last_rsp_data[MBIST_RESULTS-1:0]);
    read_register(REG_MBIST_RESULT, value);
    read_register(REG_STATUS, value);
    read_register(REG_ERRORS, value);
  endtask

  // random traffic with duplicates, misses and evictions
  function automatic logic [INDEX_WIDTH-1:0] crowded_pixel(int tags, int sets);
    return make_pixel($urandom_range(NUM_SLICES - 1), $urandom_range(sets - 1), $urandom_range(tags - 1), $urandom_range(WORDS - 1));
  endfunction

  function automatic logic [VALUE_WIDTH-1:0] skewed_value();
    case ($urandom_range(3))
      0: return 64'($urandom_range(255));
      1: return {32'd0, $urandom};
      default: return random_value();
    endcase
  endfunction

  task automatic random_traffic(int vectors);
    request_t request;
    logic [INDEX_WIDTH-1:0] recent [$];
    logic [INDEX_WIDTH-1:0] pixel;
    int tags;
    int sets;
    int density;

    tags = 3;
    sets = 4;
    density = 8;
    for (int number = 0; number < vectors; number++) begin
      if (number % 64 == 0) begin
        tags = $urandom_range(6, 1);
        sets = 1 << $urandom_range(6);
        density = $urandom_range(15, 1);
      end
      request = new_vector();
      for (int lane = 0; lane < LANES; lane++) begin
        if ($urandom_range(15) >= density) continue;
        case ($urandom_range(9))
          0, 1: pixel = recent.size() != 0 ? recent[$urandom_range(recent.size() - 1)] : crowded_pixel(tags, sets);
          2: pixel = INDEX_WIDTH'($urandom);
          default: pixel = crowded_pixel(tags, sets);
        endcase
        request = with_lane(request, lane, pixel, skewed_value());
        recent.push_back(pixel);
        if (recent.size() > 48) void'(recent.pop_front());
      end
      send(request);

      case ($urandom_range(199))
        0: send(config_request(OP_FLUSH, 8'd0, random_value()));
        1: send(config_request(OP_READ, 8'($urandom_range(6)), random_value()));
        2: send(config_request(OP_READ, REG_RETIRED_BASE + 8'($urandom_range(NUM_SLICES - 1)), random_value()));
        3: begin
          wait_sent();
          l2_hold = 1;
          tick($urandom_range(300, 20));
          l2_hold = 0;
        end
        default: ;
      endcase
      if (pending.size() > 32) begin
        while (pending.size() > 8) tick();
      end
    end
    wait_sent();
  endtask

  task automatic test_random();
    int first;
    int total;
    request_t request;

    if (l2_stall_pct == 0 && rsp_stall_pct == 0) begin
      for (int number = 0; number < 256; number++) send(sweep_vector(number));
      wait_sent();
      tick(40);
      first = history.size();
      for (int number = 0; number < 1000; number++) begin
        request = new_vector();
        for (int lane = 0; lane < LANES; lane++) request = with_lane(request, lane, INDEX_WIDTH'($urandom_range(4095)), random_value());
        send(request);
      end
      wait_sent();
      total = 0;
      for (int s = 0; s < NUM_SLICES; s++) total += slice_rate(first + 64, history.size() - 1, s);
      void'(least_rate(first + 64, history.size() - 1, "random lanes"));
      $display("FIGURE random_atomics_per_kcycle %0d", total / NUM_SLICES);
      flush();
    end

    if (seed % 3 == 0) begin
      write_register(REG_WINDOW_BASE, 64'h3_ffff_8000 + 64'($urandom_range(4095)));
      write_register(REG_WINDOW_SIZE, 64'h80_0000 + 64'($urandom_range(65535)));
    end
    random_traffic(3000);
    flush();
    read_all_registers();
  endtask

  // configuration packets, the window and refusals
  task automatic test_config();
    logic [VALUE_WIDTH-1:0] value;
    request_t request;

    read_all_registers();

    write_register(REG_WINDOW_SIZE, 64'd1000);
    write_register(REG_WINDOW_BASE, 64'h1_2345_6789);
    read_register(REG_WINDOW_SIZE, value);
    read_register(REG_WINDOW_BASE, value);

    // lanes at the window's edge
    request = new_vector();
    request = with_lane(request, 0, 24'd999, 64'd7);
    request = with_lane(request, 1, 24'd1000, 64'd8);
    request = with_lane(request, 2, 24'd1001, 64'd9);
    request = with_lane(request, 5, 24'hffffff, 64'd10);
    request = with_lane(request, 6, 24'd0, 64'd11);
    request = with_lane(request, 9, 24'd1000, 64'd12);
    send(request);
    read_register(REG_DROPPED, value);
    read_register(REG_STATUS, value);

    // refused while lines are resident, and while an update is in flight
    write_register(REG_WINDOW_SIZE, 64'd2000);
    write_register(REG_WINDOW_BASE, 64'd0);
    send_update(24'd12, 64'd3);
    send(config_request(OP_WRITE, REG_WINDOW_SIZE, 64'd3000));
    wait_sent();
    read_register(REG_WINDOW_SIZE, value);
    read_register(REG_ERRORS, value);
    send(config_request(OP_MBIST, 8'd0, 64'd0));
    wait_sent();

    // packets that are refused at any time
    send(config_request(4'd0, REG_STATUS, 64'd0));
    send(config_request(4'd5, REG_STATUS, 64'd0));
    send(config_request(4'd15, REG_STATUS, 64'd0));
    send(config_request(OP_READ, 8'h07, 64'd0));
    send(config_request(OP_READ, 8'h0f, 64'd0));
    send(config_request(OP_READ, 8'h18, 64'd0));
    send(config_request(OP_READ, 8'hff, 64'd0));
    send(config_request(OP_WRITE, REG_STATUS, 64'd1));
    send(config_request(OP_WRITE, REG_DROPPED, 64'd0));
    send(config_request(OP_READ, REG_STATUS, 64'd0, 0));
    send(config_request(OP_FLUSH, 8'd0, 64'd0, 0));
    wait_sent();

    // flushed again: writes take effect for the next request
    flush();
    read_register(REG_STATUS, value);
    write_register(REG_WINDOW_BASE, 64'h7_ffff_fc00);
    read_register(REG_WINDOW_BASE, value);
    request = new_vector();
    for (int lane = 0; lane < LANES; lane++) request = with_lane(request, lane, INDEX_WIDTH'(lane * 37 + 900), 64'(1000 - lane));
    send(request);
    flush();
    read_register(REG_DROPPED, value);

    // a vector whose every lane is dropped leaves the block flushed
    request = new_vector();
    request = with_lane(request, 3, 24'd1500, 64'd1);
    request = with_lane(request, 4, 24'd1000, 64'd1);
    send(request);
    read_register(REG_STATUS, value);
    write_register(REG_WINDOW_SIZE, 64'd0);
    send(sweep_vector(5));
    read_register(REG_STATUS, value);
    write_register(REG_WINDOW_SIZE, 64'h100_0000);
    write_register(REG_WINDOW_BASE, 64'h0);
    for (int number = 0; number < 64; number++) send(sweep_vector(number));
    read_register(REG_STATUS, value);
    flush();
    read_all_registers();
  endtask

  // reset in mid-traffic, from a random start, and the first access after it
  task automatic test_reset();
    localparam int SWEEPS = SETS * WAYS * WORDS * NUM_SLICES / LANES;
    for (int round = 0; round < 5; round++) begin
      case (round)
        0: begin
          random_burst(100, 16384);
          for (int number = 0; number < 40; number++) send(sweep_vector(number));
          tick(30);
        end
        1: begin
          random_burst(60, 4096);
          send(config_request(OP_FLUSH, 8'd0, 64'd0));
          l2_hold = 1;
          tick(12);
        end
        2: begin
          random_burst(20, 4096);
          flush();
          send(config_request(OP_MBIST, 8'd0, 64'd0));
          tick(300);
        end
        3: begin
          l2_hold = 1;
          random_burst(200, 65536, 0);
          send(config_request(OP_FLUSH, 8'd0, 64'd0));
          tick(150);
        end
        4: begin
          // every line of every slice resident and written, with more updates in flight
          for (int number = 0; number < SWEEPS; number++) send(sweep_vector(number));
          wait_sent();
          tick(6);
        end
      endcase

      apply_reset_with_access(round);
      l2_hold = 0;

      // the same lines again: one that outlived the reset merges its old words
      if (round == 4) begin
        for (int number = 0; number < SWEEPS; number++) send(sweep_vector(number));
        flush();
      end
      read_all_registers();
      random_burst(50, 8192);
      flush();
    end
  endtask

  task automatic apply_reset_with_access(int round);
    reset_request = RESET_MIN_CYCLES;
    tick();
    send(sweep_vector(round * 2 + 1));
    while (reset_left > 0 || reset_request > 0) tick();
    wait_ready();
    wait_sent();
    if (first_accept_cycle != first_ready_cycle) begin
      fail($sformatf("after reset, req_ready rose at cycle %0d but the waiting vector was taken at %0d", first_ready_cycle, first_accept_cycle));
    end
    $display("reset %0d: req_ready high at cycle %0d after release, vector taken then", round, first_ready_cycle);
  endtask

  // design-review hazards, from port traffic alone
  task automatic touch(logic [INDEX_WIDTH-1:0] pixel);
    send_update(pixel, random_value());
  endtask

  // until the block has refused the waiting request for a while; 0 if it never did
  task automatic wait_blocked(int cycles, output bit stalled);
    stalled = 0;
    while (pending.size() != 0 || req_valid === 1'b1) begin
      if (blocked_run >= cycles) begin
        stalled = 1;
        return;
      end
      tick();
    end
  endtask

  task automatic settle();
    wait_sent();
    tick(40);
  endtask

  task automatic stall_slice(int slice, int first_set, int count = 16);
    // written lines in both ways, then misses that evict them while L2 is held
    for (int set = first_set; set < first_set + count; set++) begin
      touch(make_pixel(slice, set, 0, set % WORDS));
      touch(make_pixel(slice, set, 1, (set + 1) % WORDS));
    end
    settle();
    l2_hold = 1;
    for (int set = first_set; set < first_set + count; set++) touch(make_pixel(slice, set, 2, set % WORDS));
  endtask

  task automatic test_hazards();
    localparam int PATTERNS = 8;
    bit stalled;
    int word;
    logic [INDEX_WIDTH-1:0] p;
    logic [INDEX_WIDTH-1:0] q;
    logic [INDEX_WIDTH-1:0] r;
    request_t request;

    // DR-1: first touch of one line by two adjacent lanes
    request = new_vector();
    request = with_lane(request, 0, 24'd4096, 64'd11);
    request = with_lane(request, 1, 24'd4097, 64'd22);
    send(request);
    request = new_vector();
    request = with_lane(request, 7, 24'd6146, 64'd33);
    request = with_lane(request, 8, 24'd6147, 64'd44);
    send(request);
    flush();

    // DR-1: a miss that evicts line B, then B in the next slot (both LRU orders)
    for (int order = 0; order < 2; order++) begin
      for (int set = 0; set < 4; set++) begin
        p = make_pixel(0, set + 8 * order, order, 1);
        q = make_pixel(0, set + 8 * order, 1 - order, 2);
        touch(q);
        touch(p);
        settle();
        send_update(make_pixel(0, set + 8 * order, 2, 0), 64'd100 + 64'(set));
        send_update(q, 64'd5);
        send_update(q + 24'd1, 64'd6);
        settle();
      end
      flush();
    end

    // DR-2: P-P, P-Q-P, P-P-P and P-Q-R-P in consecutive slots of one slice
    // each pattern takes fresh words, and an update that forwarding drops
    // leaves a larger word in L2. the first round repeats word 1 and the
    // second word 2, since each pair of data macros forwards on its own.
    for (int slice = 0; slice < NUM_SLICES; slice += 5) begin
      for (int set = 0; set < 2 * PATTERNS; set++) begin
        p = make_pixel(slice, set, 0, set < PATTERNS ? 1 : 2);
        q = make_pixel(slice, set, 1, set < PATTERNS ? 2 : 3);
        r = make_pixel(slice, set, 0, set < PATTERNS ? 3 : 0);
        send_slot(p, 64'd100);
        send_slot(q, 64'd100);
        send_slot(r, 64'd100);
        settle();
        case (set % PATTERNS)
          0: begin send_slot(p, 64'd10); send_slot(p, 64'd20); end
          1: begin send_slot(p, 64'd20); send_slot(p, 64'd10); end
          2: begin send_slot(p, 64'd10); send_slot(q, 64'd5); send_slot(p, 64'd20); end
          3: begin send_slot(p, 64'd20); send_slot(q, 64'd5); send_slot(p, 64'd10); end
          4: begin send_slot(p, 64'd10); send_slot(p, 64'd20); send_slot(p, 64'd30); end
          5: begin send_slot(p, 64'd30); send_slot(p, 64'd10); send_slot(p, 64'd20); end
          6: begin send_slot(p, 64'd10); send_slot(q, 64'd5); send_slot(r, 64'd7); send_slot(p, 64'd20); end
          7: begin send_slot(p, 64'd20); send_slot(q, 64'd5); send_slot(r, 64'd7); send_slot(p, 64'd10); end
        endcase
        settle();
      end
      flush();
    end

    // DR-3: a repeat that reaches the queue as its entry issues, behind a stall
    // only the repeated words carry a value that matters, and each is used once
    for (int lead = 0; lead < 4; lead++) begin
      for (int set = 16; set < 64; set++) touch(make_pixel(0, set, 0, 0));
      stall_slice(0, 0);
      for (int step = 0; step < lead; step++) send_slot(make_pixel(0, 16, 0, 1), 64'd2000);
      word = 0;
      for (int distance = 4; distance < 14; distance++) begin
        for (int round = 0; round < 4; round++) begin
          p = make_pixel(0, 32 + word / WORDS, 0, word % WORDS);
          word++;
          send_slot(p, 64'd1000);
          for (int step = 0; step < distance; step++) send_slot(make_pixel(0, 16 + (step + round) % 16, 0, step % WORDS), 64'd2000);
          send_slot(p, 64'd500);
        end
      end
      wait_blocked(8, stalled);
      if (!stalled) fail("the repeat stream never stalled");
      tick(4 * lead);
      l2_hold = 0;
      settle();
      flush();
    end

    // DR-5: a flush behind queued updates to resident lines, with L2 held
    for (int variant = 0; variant < 2; variant++) begin
      for (int set = 30; set < 40; set++) touch(make_pixel(0, set, 0, 0));
      settle();
      if (variant == 0) stall_slice(0, 0);
      else l2_hold = 1;
      for (int step = 0; step < 40; step++) send_update(make_pixel(0, 30 + step % 10, 0, step % WORDS), 64'($urandom_range(1000)));
      send(config_request(OP_FLUSH, 8'd0, 64'd0));
      tick(200);
      l2_hold = 0;
      wait_sent();
    end
    read_all_registers();
    combine_pairs();
  endtask

  // two lanes of one pixel in every pair of lane positions, each lower, higher
  // and equal in turn. the vectors are spaced so that nothing merges in a
  // queue, so each slice must retire exactly one update per pair it receives.
  task automatic combine_pairs();
    logic [VALUE_WIDTH-1:0] retired_before [NUM_SLICES];
    logic [VALUE_WIDTH-1:0] retired_after;
    logic [VALUE_WIDTH-1:0] low;
    logic [INDEX_WIDTH-1:0] pixel;
    int first;
    int second;
    int vectors;
    request_t request;

    settle();
    for (int s = 0; s < NUM_SLICES; s++) read_register(REG_RETIRED_BASE + 8'(s), retired_before[s]);

    // circle schedule: lane 15 stays, the others turn one place a round
    vectors = 0;
    for (int round = 0; round < LANES - 1; round++) begin
      for (int order = 0; order < 3; order++) begin
        request = new_vector();
        for (int pair = 0; pair < LANES / 2; pair++) begin
          first = (pair == 0) ? LANES - 1 : (round + pair) % (LANES - 1);
          second = (round + LANES - 1 - pair) % (LANES - 1);
          // a pixel of its own in every vector, and values that differ only in
          // the low half, so a survivor that is not the minimum shows in L2
          pixel = make_pixel(pair % NUM_SLICES, 21, 1 + pair / NUM_SLICES + 2 * vectors, pair % WORDS);
          low = {32'($urandom), 32'($urandom_range(32'hfffffff0))};
          request = with_lane(request, first, pixel, (order == 1) ? low + 1 : low);
          request = with_lane(request, second, pixel, (order == 0) ? low + 1 : low);
        end
        send(request);
        settle();
        vectors++;
      end
    end

    for (int s = 0; s < NUM_SLICES; s++) begin
      read_register(REG_RETIRED_BASE + 8'(s), retired_after);
      if (retired_after[31:0] - retired_before[s][31:0] != 32'(vectors * LANES / 2 / NUM_SLICES)) begin
        fail($sformatf("slice %0d retired %0d updates for %0d combined pairs", s, retired_after[31:0] - retired_before[s][31:0], vectors * LANES / 2 / NUM_SLICES));
      end
    end
    flush();
  endtask

  // cases from the second review of the plan
  task automatic credit_probe(output longint accepted);
    longint start;
    longint last;
    int quiet;

    // fixed lanes and values, so that the count repeats exactly
    for (int set = 0; set < 48; set++) begin
      send(with_lane(new_vector(), set % LANES, make_pixel(0, set, 0, 0), 64'd500));
      if (set < 16) send(with_lane(new_vector(), set % LANES, make_pixel(0, set, 1, 0), 64'd500));
    end
    settle();
    l2_hold = 1;
    start = history.size();
    for (int set = 0; set < 16; set++) send(with_lane(new_vector(), set, make_pixel(0, set, 2, 0), 64'd9));
    for (int position = 0; position < 128; position++) begin
      send(with_lane(new_vector(), position % LANES, make_pixel(0, 16 + position / WORDS, 0, position % WORDS), 64'(position)));
    end
    quiet = 0;
    last = history.size();
    while (quiet < 150) begin
      tick();
      if (history.size() == last) quiet++;
      else quiet = 0;
      last = history.size();
    end
    accepted = history.size() - start;
    l2_hold = 0;
    wait_sent();
    flush();
  endtask

  task automatic test_review();
    logic [INDEX_WIDTH-1:0] a;
    logic [INDEX_WIDTH-1:0] c;
    logic [INDEX_WIDTH-1:0] q;
    logic [INDEX_WIDTH-1:0] x;
    logic [INDEX_WIDTH-1:0] y;
    logic [INDEX_WIDTH-1:0] z;
    logic [VALUE_WIDTH-1:0] value;
    longint before_stress;
    longint after_stress;
    int first;
    bit stalled;
    request_t request;

    // 1: Q resident, the other way free; A misses, Q next, C evicts A
    for (int order = 0; order < 2; order++) begin
      q = make_pixel(1, 9, order ? 4 : 1, 2);
      a = make_pixel(1, 9, order ? 1 : 4, 0);
      c = make_pixel(1, 9, 6, 3);
      flush();
      touch(q);
      settle();
      send_update(a, 64'd17);
      send_update(q, 64'd18);
      send_update(c, 64'd19);
      settle();
      flush();
    end

    // 2: X and Y in set 3; X word 1 gets 5, then Y, then Z word 1 gets 9
    x = make_pixel(2, 3, 0, 1);
    y = make_pixel(2, 3, 1, 2);
    z = make_pixel(2, 3, 2, 1);
    touch(x);
    touch(y);
    settle();
    send_update(x, 64'd5);
    send_update(y, 64'd6);
    send_update(z, 64'd9);
    settle();
    flush();
    model.new_frame();
    send_update(x, 64'd7);
    send_update(z, 64'd11);
    flush();

    // 3: start the memory test, and an update vector in the next cycle
    send(config_request(OP_MBIST, 8'd0, 64'd0));
    send(sweep_vector(3));
    wait_sent();
    flush();

    // 4: the window grows, then shrinks, each write followed at once by index 1,500
    write_register(REG_WINDOW_SIZE, 64'd1000);
    send(config_request(OP_WRITE, REG_WINDOW_SIZE, 64'd2000));
    send(with_lane(new_vector(), 4, 24'd1500, 64'd77));
    wait_sent();
    read_register(REG_DROPPED, value);
    flush();
    send(config_request(OP_WRITE, REG_WINDOW_SIZE, 64'd1000));
    send(with_lane(new_vector(), 4, 24'd1500, 64'd76));
    wait_sent();
    read_register(REG_DROPPED, value);
    flush();
    write_register(REG_WINDOW_SIZE, 64'h100_0000);

    // 5: an issue and a merge in one cycle, many times; credits must survive
    credit_probe(before_stress);
    for (int round = 0; round < 12; round++) begin
      stall_slice(0, 16);
      for (int step = 0; step < 200; step++) begin
        request = new_vector();
        request = with_lane(request, step % LANES, make_pixel(0, 40 + step % 3, 0, step % WORDS), 64'($urandom_range(100000)));
        if (step % 3 == 0) request = with_lane(request, (step + 5) % LANES, make_pixel(0, 44 + step % 5, 1, 0), 64'($urandom_range(100000)));
        send(request);
      end
      wait_blocked(8, stalled);
      if (!stalled) fail("the duplicate stream never stalled");
      tick(round * 3);
      l2_hold = 0;
      wait_sent();
      flush();
    end
    credit_probe(after_stress);
    $display("requests taken with slice 0 stalled: %0d before the stress, %0d after", before_stress, after_stress);
    if (before_stress != after_stress) fail("the stalled slice took a different number of updates after the stress");
    if (before_stress >= 144) fail("the credit probe never stalled the slice");
    read_register(REG_ERRORS, value);

    for (int position = 0; position < 512; position++) touch(resident_pixel(0, position));
    settle();
    first = history.size();
    for (int number = 0; number < 1200; number++) send_update(resident_pixel(0, number % 512), random_value());
    wait_sent();
    value = slice_rate(first + 100, history.size() - 1, 0);
    $display("slice 0 alone after the stress: %0d updates per 1,000 cycles", value);
    if (value < 990) fail($sformatf("slice 0 sustains only %0d updates per 1,000 cycles after the stress", value));
    flush();
    read_all_registers();
    compare_bits();
  endtask

  // two lanes of one pixel whose values differ in a single bit, for every bit,
  // every pair of lane positions and both orders. the lane compare is a tree of
  // spans, and only values equal above the bit make each span's low half decide.
  task automatic compare_bits();
    logic [VALUE_WIDTH-1:0] common;
    logic [VALUE_WIDTH-1:0] value [2];
    logic [INDEX_WIDTH-1:0] pixel;
    int lane [2];
    int round;
    int order;
    int position;
    int line;
    request_t request;

    // fresh L2, so that every pixel below holds its pair's minimum alone
    model.new_frame();

    // one flat loop: the two-state build unrolls loops of up to 64 passes
    for (int number = 0; number < VALUE_WIDTH * 2 * (LANES - 1); number++) begin
      round = number % (LANES - 1);
      order = (number / (LANES - 1)) % 2;
      position = number / (2 * (LANES - 1));
      line = number / WORDS;
      request = new_vector();
      for (int pair = 0; pair < LANES / 2; pair++) begin
        lane[0] = (pair == 0) ? LANES - 1 : (round + pair) % (LANES - 1);
        lane[1] = (round + LANES - 1 - pair) % (LANES - 1);
        common = random_value();
        value[order] = common & ~(VALUE_WIDTH'(1) << position);
        value[1 - order] = common | (VALUE_WIDTH'(1) << position);
        pixel = make_pixel(pair, line % SETS, 40 + line / SETS, number % WORDS);
        request = with_lane(request, lane[0], pixel, value[0]);
        request = with_lane(request, lane[1], pixel, value[1]);
      end
      send(request);
    end
    flush();
  endtask

  // directed cases from files: one request or step a line
  task automatic test_model();
    string path;
    string line;
    string word;
    int file;
    int count;
    int number;
    int lane;
    longint first;
    longint second;
    request_t request;
    int steps;

    if (!$value$plusargs("cases=%s", path)) begin
      fail("the model run needs +cases=FILE");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    steps = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      count = $sscanf(line, "%s", word);
      if (count < 1) continue;
      steps++;
      case (word)
        "case": $display("case: %s", line.substr(5, line.len() - 2));
        "reset": apply_reset(RESET_MIN_CYCLES);
        "ready": wait_ready();
        "flush": flush();
        "frame": model.new_frame();
        "wait": wait_sent();
        "settle": settle();
        "hold": l2_hold = 1;
        "release": l2_hold = 0;
        "idle": begin
          void'($sscanf(line, "%s %d", word, number));
          tick(number);
        end
        "update": begin
          // update PIXEL VALUE ... : one vector, lanes from 0
          request = new_vector();
          lane = 0;
          line = skip_words(line, 1);
          while (lane < LANES && $sscanf(line, "%d %d", first, second) == 2) begin
            request = with_lane(request, lane, INDEX_WIDTH'(first), VALUE_WIDTH'(second));
            lane++;
            line = skip_words(line, 2);
          end
          send(request);
        end
        "config": begin
          void'($sscanf(line, "%s %d %d %d", word, number, first, second));
          send(config_request(4'(number), 8'(first), VALUE_WIDTH'(second)));
        end
        default: fail($sformatf("%s: unknown step '%s'", path, word));
      endcase
    end
    $fclose(file);
    wait_sent();
    flush();
    $display("%0d steps from %s", steps, path);
  endtask

  function automatic string skip_words(string text, int count);
    int position;
    position = 0;
    for (int word = 0; word < count; word++) begin
      while (position < text.len() && (text[position] == " " || text[position] == "\t")) position++;
      while (position < text.len() && text[position] != " " && text[position] != "\t" && text[position] != "\n") position++;
    end
    return text.substr(position, text.len() - 1);
  endfunction

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("l2_stall=%d", l2_stall_pct)) l2_stall_pct = 0;
    if (!$value$plusargs("rsp_stall=%d", rsp_stall_pct)) rsp_stall_pct = 0;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = DEFAULT_WATCHDOG;
    void'($urandom(seed));

    scan_en = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_config = 1'b0;
    req_lane_valid = '0;
    req_lane_index = '0;
    req_lane_value = '0;
    rsp_ready = 1'b0;
    l2_ready = 1'b0;

    // the reset run starts from random inputs and no reset
    // the design's assertions are held off until the first reset has passed every register
    // stage, because before it the state is unknown while a registered reset can read high
    random_inputs = test_name == "reset";
    rst_n = random_inputs;
    $assertoff;
    if (random_inputs) begin
      tick(64);
    end
    apply_reset(random_inputs ? RESET_MIN_CYCLES : RESET_MIN_CYCLES + 4);
    $asserton;
    wait_ready();
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": test_workload();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "random": test_random();
      "config": test_config();
      "reset": test_reset();
      "hazards": test_hazards();
      "review": test_review();
      "model": test_model();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // every run ends flushed, with the whole image compared
    wait_sent();
    flush();
    tick(20);
    if (pending.size() != 0 || packet_open || model.expected_responses.size() != 0) begin
      fail("requests or responses outstanding at the end");
    end
    $display("%0d lanes, %0d L2 writes, %0d responses, %0d cycles", model.updates_accepted, l2_transfers, responses, cycle);
    finish_bench();
  end

endmodule
