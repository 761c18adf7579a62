package vpk_model_pkg;

  import vpk_pkg::*;

  localparam logic [VALUE_WIDTH-1:0] PRESET = '1;
  localparam int WORD_KEY_WIDTH = L2_ADDR_WIDTH + WORD_BITS;
  localparam int CYCLE_SLACK = 16;
  localparam int MBIST_CYCLE_LIMIT = 4000;

  typedef logic [WORD_KEY_WIDTH-1:0] word_key_t;
  typedef logic [WORD_KEY_WIDTH+VALUE_WIDTH-1:0] value_key_t;

  typedef enum int {
    CHECK_EXACT,
    CHECK_CYCLES,
    CHECK_RETIRED,
    CHECK_MBIST
  } check_kind_t;

  typedef struct {
    logic [3:0] operation;
    logic [7:0] register;
    bit error;
    logic [VALUE_WIDTH-1:0] data;
    check_kind_t kind;
    int slice;
    longint low;
    longint high;
    longint accept_cycle;
  } response_t;

  function automatic int slice_of(logic [INDEX_WIDTH-1:0] pixel);
    return int'(pixel[WORD_BITS +: SLICE_BITS]);
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] make_pixel(int slice, int set, int tag, int word);
    logic [INDEX_WIDTH-1:0] pixel;
    pixel = '0;
    pixel[WORD_BITS-1:0] = word[WORD_BITS-1:0];
    pixel[WORD_BITS +: SLICE_BITS] = slice[SLICE_BITS-1:0];
    pixel[WORD_BITS+SLICE_BITS +: SET_BITS] = set[SET_BITS-1:0];
    pixel[INDEX_WIDTH-1 : WORD_BITS+SLICE_BITS+SET_BITS] = tag[TAG_WIDTH-1:0];
    return pixel;
  endfunction

  class vpk_model;

    // configuration state
    logic [L2_ADDR_WIDTH-1:0] window_base;
    logic [WINDOW_SIZE_WIDTH-1:0] window_size;
    bit flushed;
    bit mbist_ran;
    bit mbist_fault;
    logic [MBIST_RESULTS-1:0] mbist_result;
    logic [MBIST_RESULTS-1:0] injected_fail;
    bit packet_refused;
    int mbist_length;

    // counts
    longint dropped;
    longint survivors [NUM_SLICES];
    longint retire_floor [NUM_SLICES];
    longint retire_seen [NUM_SLICES];
    longint lanes_accepted [NUM_SLICES];
    longint updates_accepted;

    // L2 images and the words addressed since the last flush
    logic [VALUE_WIDTH-1:0] expected_image [word_key_t];
    logic [VALUE_WIDTH-1:0] actual_image [word_key_t];
    logic [VALUE_WIDTH-1:0] epoch_minimum [word_key_t];
    bit epoch_values [value_key_t];
    bit epoch_pixels [logic [INDEX_WIDTH-1:0]];
    longint l2_writes;

    response_t expected_responses [$];

    int errors;
    int error_limit;
    bit verbose;

    function new();
      errors = 0;
      l2_writes = 0;
      error_limit = 20;
      verbose = 1;
      injected_fail = '0;
      mbist_length = 0;
      reset();
    endfunction

    function void report(string message);
      errors++;
      if (verbose && errors <= error_limit) begin
        $display("ERROR at %0t: %s", $time, message);
      end
    endfunction

    // reset: what L2 holds now is the new starting image
    function void reset();
      window_base = '0;
      window_size = WINDOW_SIZE_WIDTH'(1 << INDEX_WIDTH);
      flushed = 1;
      mbist_ran = 0;
      mbist_fault = 0;
      mbist_result = '0;
      packet_refused = 0;
      dropped = 0;
      updates_accepted = 0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        survivors[s] = 0;
        retire_floor[s] = 0;
        retire_seen[s] = 0;
        lanes_accepted[s] = 0;
      end
      expected_image = actual_image;
      epoch_minimum.delete();
      epoch_values.delete();
      epoch_pixels.delete();
      expected_responses.delete();
    endfunction

    // a new frame: L2 is cleared to the preset by its owner while the block is flushed
    function void new_frame();
      if (epoch_minimum.size() != 0) begin
        report("new frame started while updates are unflushed");
      end
      expected_image.delete();
      actual_image.delete();
    endfunction

    function word_key_t word_key(logic [INDEX_WIDTH-1:0] pixel);
      logic [L2_ADDR_WIDTH-1:0] line;
      line = window_base + L2_ADDR_WIDTH'(pixel[INDEX_WIDTH-1:WORD_BITS]);
      return {line, pixel[WORD_BITS-1:0]};
    endfunction

    function logic [VALUE_WIDTH-1:0] expected_word(logic [INDEX_WIDTH-1:0] pixel);
      word_key_t key;
      key = word_key(pixel);
      return expected_image.exists(key) ? expected_image[key] : PRESET;
    endfunction

    function bit in_window(logic [INDEX_WIDTH-1:0] pixel);
      return WINDOW_SIZE_WIDTH'(pixel) < window_size;
    endfunction

    // update vector accepted at the request port
    function void accept_vector(logic [LANES-1:0] lane_valid,
                                logic [LANES*INDEX_WIDTH-1:0] lane_index,
                                logic [LANES*VALUE_WIDTH-1:0] lane_value);
      logic [INDEX_WIDTH-1:0] pixel;
      logic [VALUE_WIDTH-1:0] value;
      word_key_t key;
      bit seen [logic [INDEX_WIDTH-1:0]];

      for (int lane = 0; lane < LANES; lane++) begin
        if (!lane_valid[lane]) continue;
        pixel = lane_index[lane*INDEX_WIDTH +: INDEX_WIDTH];
        value = lane_value[lane*VALUE_WIDTH +: VALUE_WIDTH];
        if (!in_window(pixel)) begin
          dropped++;
          continue;
        end

        flushed = 0;
        lanes_accepted[slice_of(pixel)]++;
        updates_accepted++;
        if (!seen.exists(pixel)) begin
          seen[pixel] = 1;
          survivors[slice_of(pixel)]++;
        end

        key = word_key(pixel);
        if (!expected_image.exists(key) || value < expected_image[key]) begin
          expected_image[key] = value;
        end
        if (!epoch_minimum.exists(key) || value < epoch_minimum[key]) begin
          epoch_minimum[key] = value;
        end
        epoch_values[{key, value}] = 1;
        epoch_pixels[pixel] = 1;
      end
    endfunction

    // line write on the L2 channel
    function void l2_write(logic [L2_ADDR_WIDTH-1:0] address,
                           logic [LINE_WIDTH-1:0] data,
                           logic [WORDS-1:0] mask);
      word_key_t key;
      logic [VALUE_WIDTH-1:0] value;

      l2_writes++;
      if ($isunknown(mask) || mask == '0) begin
        report($sformatf("L2 write to line 0x%0h with mask %b", address, mask));
        return;
      end
      if ($isunknown(address)) begin
        report("L2 write with an unknown address");
        return;
      end

      for (int word = 0; word < WORDS; word++) begin
        if (!mask[word]) continue;
        key = {address, WORD_BITS'(word)};
        value = data[word*VALUE_WIDTH +: VALUE_WIDTH];
        if ($isunknown(value)) begin
          report($sformatf("L2 word 0x%0h written with unknown data", key));
          continue;
        end
        if (!epoch_minimum.exists(key)) begin
          report($sformatf("L2 word 0x%0h written with 0x%0h, but no update since the last flush addressed it", key, value));
        end else if (value < epoch_minimum[key]) begin
          report($sformatf("L2 word 0x%0h written with 0x%0h, below every update (least 0x%0h)", key, value, epoch_minimum[key]));
        end else if (!epoch_values.exists({key, value})) begin
          report($sformatf("L2 word 0x%0h written with 0x%0h, which no update since the last flush carried", key, value));
        end
        if (!actual_image.exists(key) || value < actual_image[key]) begin
          actual_image[key] = value;
        end
      end
    endfunction

    // whole-image compare; every word that either image holds
    function int compare_images(string when);
      int mismatches;
      logic [VALUE_WIDTH-1:0] expected;
      logic [VALUE_WIDTH-1:0] actual;
      mismatches = 0;
      foreach (expected_image[key]) begin
        actual = actual_image.exists(key) ? actual_image[key] : PRESET;
        if (actual !== expected_image[key]) begin
          mismatches++;
          if (mismatches <= 8) begin
            report($sformatf("%s: L2 word 0x%0h holds 0x%0h, expected 0x%0h", when, key, actual, expected_image[key]));
          end
        end
      end
      foreach (actual_image[key]) begin
        expected = expected_image.exists(key) ? expected_image[key] : PRESET;
        if (!expected_image.exists(key) && actual_image[key] !== expected) begin
          mismatches++;
          if (mismatches <= 8) begin
            report($sformatf("%s: L2 word 0x%0h holds 0x%0h, never addressed", when, key, actual_image[key]));
          end
        end
      end
      if (mismatches > 8) begin
        report($sformatf("%s: %0d L2 words differ in all", when, mismatches));
      end
      return mismatches;
    endfunction

    // flush response: every word is in L2 and the next epoch starts empty
    function void flush_done();
      int distinct [NUM_SLICES];
      void'(compare_images("after flush"));
      for (int s = 0; s < NUM_SLICES; s++) distinct[s] = 0;
      foreach (epoch_pixels[pixel]) distinct[slice_of(pixel)]++;
      for (int s = 0; s < NUM_SLICES; s++) retire_floor[s] += distinct[s];
      epoch_minimum.delete();
      epoch_values.delete();
      epoch_pixels.delete();
    endfunction

    // configuration packet accepted: effects in order, and the response it owes
    function void accept_config(logic lane_valid,
                                logic [INDEX_WIDTH-1:0] index,
                                logic [VALUE_WIDTH-1:0] value,
                                longint cycle);
      response_t response;
      logic [7:0] register;
      bit refused;

      response.operation = index[23:20];
      response.register = index[7:0];
      response.error = 0;
      response.data = '0;
      response.kind = CHECK_EXACT;
      response.slice = 0;
      response.low = 0;
      response.high = 0;
      response.accept_cycle = cycle;
      register = index[7:0];
      refused = !lane_valid;

      if (!refused) begin
        case (index[23:20])
          OP_WRITE: begin
            if (register == REG_WINDOW_BASE && flushed) begin
              window_base = value[L2_ADDR_WIDTH-1:0];
            end else if (register == REG_WINDOW_SIZE && flushed) begin
              window_size = value[WINDOW_SIZE_WIDTH-1:0];
            end else begin
              refused = 1;
            end
          end
          OP_FLUSH: begin
            flushed = 1;
          end
          OP_MBIST: begin
            if (flushed) begin
              response.kind = CHECK_MBIST;
              response.data = 64'(injected_fail);
              mbist_ran = 1;
              mbist_fault = |injected_fail;
              mbist_result = injected_fail;
            end else begin
              refused = 1;
            end
          end
          OP_READ: begin
            if (register >= REG_RETIRED_BASE && register < REG_RETIRED_BASE + NUM_SLICES) begin
              response.kind = CHECK_RETIRED;
              response.slice = register - REG_RETIRED_BASE;
              response.low = retire_floor[response.slice];
              response.high = survivors[response.slice];
            end else begin
              case (register)
                REG_WINDOW_BASE: response.data = 64'(window_base);
                REG_WINDOW_SIZE: response.data = 64'(window_size);
                REG_STATUS: response.data = {61'd0, mbist_fault, mbist_ran, flushed};
                REG_MBIST_RESULT: response.data = 64'(mbist_result);
                REG_DROPPED: response.data = 64'(dropped[COUNTER_WIDTH-1:0]);
                REG_ERRORS: response.data = 64'(packet_refused) << 16;
                REG_CYCLES: response.kind = CHECK_CYCLES;
                default: refused = 1;
              endcase
            end
          end
          default: refused = 1;
        endcase
      end

      if (refused) begin
        response.error = 1;
        response.data = '0;
        response.kind = CHECK_EXACT;
        packet_refused = 1;
      end
      expected_responses.push_back(response);
    endfunction

    function bit cycles_plausible(longint sampled, longint accept_cycle, longint now, int width);
      longint low;
      longint high;
      low = accept_cycle - CYCLE_SLACK;
      high = now;
      if (width < 64) begin
        longint modulus;
        modulus = longint'(1) << width;
        if (low < 0) low = 0;
        // compare within the counter's own width
        if (high - low >= modulus) return 1;
        low = low % modulus;
        high = high % modulus;
        if (low <= high) return sampled >= low && sampled <= high;
        return sampled >= low || sampled <= high;
      end
      return sampled >= low && sampled <= high;
    endfunction

    // response transferred; now is the bench's cycle count since reset
    function void check_response(logic error, logic [VALUE_WIDTH-1:0] data, longint now, output response_t response);
      string name;
      if (expected_responses.size() == 0) begin
        report($sformatf("response (error %b, data 0x%0h) with no packet outstanding", error, data));
        response.kind = CHECK_EXACT;
        response.operation = 0;
        return;
      end
      response = expected_responses.pop_front();
      name = $sformatf("response to operation %0d register 0x%0h", response.operation, response.register);

      if (error !== response.error) begin
        report($sformatf("%s: error %b, expected %b", name, error, response.error));
        return;
      end
      if ($isunknown(data)) begin
        report($sformatf("%s: data 0x%0h holds unknown bits", name, data));
        return;
      end

      case (response.kind)
        CHECK_EXACT: begin
          if (data !== response.data) begin
            report($sformatf("%s: data 0x%0h, expected 0x%0h", name, data, response.data));
          end
          if (response.operation == OP_FLUSH && !response.error) begin
            flush_done();
          end
        end
        CHECK_CYCLES: begin
          if (data[63:48] != 0 || !cycles_plausible(longint'(data[47:0]), response.accept_cycle, now, 48)) begin
            report($sformatf("%s: cycle count %0d, read between cycles %0d and %0d", name, data, response.accept_cycle, now));
          end
        end
        CHECK_RETIRED: begin
          if (longint'(data[31:0]) < response.low || longint'(data[31:0]) > response.high) begin
            report($sformatf("%s: slice %0d retired %0d, expected %0d to %0d", name, response.slice, data[31:0], response.low, response.high));
          end
          if (longint'(data[31:0]) < retire_seen[response.slice]) begin
            report($sformatf("%s: slice %0d retired count fell from %0d to %0d", name, response.slice, retire_seen[response.slice], data[31:0]));
          end
          retire_seen[response.slice] = longint'(data[31:0]);
          if (!cycles_plausible(longint'(data[63:32]), response.accept_cycle, now, 32)) begin
            report($sformatf("%s: sampled cycle %0d, read between cycles %0d and %0d", name, data[63:32], response.accept_cycle, now));
          end
        end
        CHECK_MBIST: begin
          if (data[MBIST_RESULTS-1:0] !== response.data[MBIST_RESULTS-1:0]) begin
            report($sformatf("%s: fail bits 0x%0h, expected 0x%0h", name, data[MBIST_RESULTS-1:0], response.data[MBIST_RESULTS-1:0]));
          end
          if (data[63:48] == 0 || data[63:48] > MBIST_CYCLE_LIMIT || longint'(data[63:48]) > now - response.accept_cycle) begin
            report($sformatf("%s: test length %0d cycles, %0d cycles from acceptance to response", name, data[63:48], now - response.accept_cycle));
          end else if (mbist_length == 0) begin
            mbist_length = int'(data[63:48]);
          end else if (int'(data[63:48]) != mbist_length) begin
            // the march is fixed, so every test has the length of the first, across resets too
            report($sformatf("%s: test length %0d cycles, %0d in the first test", name, data[63:48], mbist_length));
          end
        end
      endcase
    endfunction

  endclass

endpackage
