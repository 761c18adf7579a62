module vpk_model_test;

  import vpk_pkg::*;
  import vpk_model_pkg::*;

  vpk_model model;
  int failures;

  logic [LANES-1:0] lane_valid;
  logic [LANES*INDEX_WIDTH-1:0] lane_index;
  logic [LANES*VALUE_WIDTH-1:0] lane_value;

  function automatic void expect_errors(int previous, int added, string what);
    if (model.errors != previous + added) begin
      $display("SELFTEST FAIL: %s gave %0d model errors, expected %0d", what, model.errors - previous, added);
      failures++;
    end else begin
      $display("selftest: %s", what);
    end
  endfunction

  function automatic void expect_value(longint actual, longint expected, string what);
    if (actual != expected) begin
      $display("SELFTEST FAIL: %s is %0d, expected %0d", what, actual, expected);
      failures++;
    end
  endfunction

  function automatic void clear_vector();
    lane_valid = '0;
    lane_index = '0;
    lane_value = '0;
  endfunction

  function automatic void set_lane(int lane, logic [INDEX_WIDTH-1:0] pixel, logic [VALUE_WIDTH-1:0] value);
    lane_valid[lane] = 1'b1;
    lane_index[lane*INDEX_WIDTH +: INDEX_WIDTH] = pixel;
    lane_value[lane*VALUE_WIDTH +: VALUE_WIDTH] = value;
  endfunction

  function automatic logic [LINE_WIDTH-1:0] line_of(logic [VALUE_WIDTH-1:0] w0, logic [VALUE_WIDTH-1:0] w1,
                                                    logic [VALUE_WIDTH-1:0] w2, logic [VALUE_WIDTH-1:0] w3);
    return {w3, w2, w1, w0};
  endfunction

  function automatic void config_packet(logic [3:0] operation, logic [7:0] register, logic [VALUE_WIDTH-1:0] value, bit valid = 1);
    model.accept_config(valid, {operation, 12'd0, register}, value, 100);
  endfunction

  function automatic void respond(logic error, logic [VALUE_WIDTH-1:0] data, longint now = 120);
    response_t response;
    model.check_response(error, data, now, response);
  endfunction

  initial begin
    int previous;
    failures = 0;
    model = new();
    model.verbose = 0;

    // combining within a vector and per-slice counts
    clear_vector();
    set_lane(0, 24'd5, 64'd9);
    set_lane(3, 24'd5, 64'd3);
    set_lane(7, 24'd5, 64'd7);
    set_lane(9, make_pixel(6, 2, 1, 3), 64'd40);
    model.accept_vector(lane_valid, lane_index, lane_value);
    expect_value(model.expected_word(24'd5), 3, "pixel 5 after combining");
    expect_value(model.survivors[1], 1, "survivors of slice 1");
    expect_value(model.lanes_accepted[1], 3, "lanes of slice 1");
    expect_value(model.survivors[6], 1, "survivors of slice 6");
    expect_value(model.flushed, 0, "flushed after an update");

    // correct write-backs raise nothing
    previous = model.errors;
    model.l2_write(35'd1, line_of('1, 64'd3, '1, '1), 4'b0010);
    model.l2_write(35'(make_pixel(6, 2, 1, 3) >> 2), line_of(0, 0, 0, 64'd40), 4'b1000);
    expect_errors(previous, 0, "correct write-backs pass");

    // a value above the minimum from an earlier write is legal
    previous = model.errors;
    model.l2_write(35'd1, line_of('1, 64'd9, '1, '1), 4'b0010);
    expect_errors(previous, 0, "a later, larger write of a sent value passes");

    // faults the model must catch
    previous = model.errors;
    model.l2_write(35'd1, line_of('1, 64'd2, '1, '1), 4'b0010);
    expect_errors(previous, 1, "a value below every update is caught");
    previous = model.errors;
    model.l2_write(35'd1, line_of('1, 64'd8, '1, '1), 4'b0010);
    expect_errors(previous, 1, "a value that no update carried is caught");
    previous = model.errors;
    model.l2_write(35'd1, line_of(64'd4, 64'd3, '1, '1), 4'b0011);
    expect_errors(previous, 1, "an unaddressed word is caught");
    previous = model.errors;
    model.l2_write(35'd7, '0, 4'b0000);
    expect_errors(previous, 1, "an empty mask is caught");

    // the image now holds a wrong word (2 below 3), so the flush compare fails once
    previous = model.errors;
    config_packet(OP_FLUSH, 8'd0, '0);
    respond(1'b0, '0);
    expect_errors(previous, 2, "a low word and an unaddressed word are caught at the flush");
    expect_value(model.retire_floor[1], 1, "retire floor of slice 1");

    // a clean epoch: the compare passes, and a stale write after the flush is caught
    model = new();
    model.verbose = 0;
    clear_vector();
    set_lane(0, 24'd4096, 64'd11);
    set_lane(1, 24'd4097, 64'd22);
    model.accept_vector(lane_valid, lane_index, lane_value);
    model.l2_write(35'd1024, line_of(64'd11, 64'd22, '1, '1), 4'b0011);
    previous = model.errors;
    config_packet(OP_FLUSH, 8'd0, '0);
    respond(1'b0, '0);
    expect_errors(previous, 0, "a matching image passes the flush compare");
    previous = model.errors;
    model.l2_write(35'd1024, line_of(64'd11, 64'd22, '1, '1), 4'b0011);
    expect_errors(previous, 2, "a write-back after the flush is caught");

    // a lost update is caught at the next flush
    model = new();
    model.verbose = 0;
    clear_vector();
    set_lane(2, 24'd100, 64'd50);
    model.accept_vector(lane_valid, lane_index, lane_value);
    clear_vector();
    set_lane(2, 24'd100, 64'd70);
    model.accept_vector(lane_valid, lane_index, lane_value);
    model.l2_write(35'd25, line_of(64'd70, '1, '1, '1), 4'b0001);
    previous = model.errors;
    config_packet(OP_FLUSH, 8'd0, '0);
    respond(1'b0, '0);
    expect_errors(previous, 1, "a lost update is caught");

    // window check and the write rules
    model = new();
    model.verbose = 0;
    previous = model.errors;
    config_packet(OP_WRITE, REG_WINDOW_SIZE, 64'd1000);
    respond(1'b0, '0);
    config_packet(OP_WRITE, REG_WINDOW_BASE, 64'h4_0000_0000);
    respond(1'b0, '0);
    clear_vector();
    set_lane(0, 24'd999, 64'd1);
    set_lane(1, 24'd1000, 64'd1);
    set_lane(2, 24'd1500, 64'd1);
    model.accept_vector(lane_valid, lane_index, lane_value);
    expect_value(model.dropped, 2, "dropped lanes");
    config_packet(OP_WRITE, REG_WINDOW_SIZE, 64'd2000);
    respond(1'b1, '0);
    config_packet(OP_READ, REG_DROPPED, '0);
    respond(1'b0, 64'd2);
    config_packet(OP_READ, REG_ERRORS, '0);
    respond(1'b0, 64'h1_0000);
    config_packet(OP_READ, REG_STATUS, '0);
    respond(1'b0, 64'd0);
    model.l2_write(35'h4_0000_0000 + 35'd249, line_of('1, '1, '1, 64'd1), 4'b1000);
    config_packet(OP_FLUSH, 8'd0, '0);
    respond(1'b0, '0);
    config_packet(OP_READ, REG_STATUS, '0);
    respond(1'b0, 64'd1);
    config_packet(OP_READ, REG_WINDOW_BASE, '0);
    respond(1'b0, 64'h4_0000_0000);
    config_packet(OP_READ, 8'h07, '0);
    respond(1'b1, '0);
    config_packet(OP_READ, REG_STATUS, '0, 0);
    respond(1'b1, '0);
    config_packet(4'd9, REG_STATUS, '0);
    respond(1'b1, '0);
    config_packet(OP_WRITE, REG_STATUS, 64'd1);
    respond(1'b1, '0);
    config_packet(OP_READ, REG_RETIRED_BASE + 8'd1, '0);
    respond(1'b0, {32'd110, 32'd1}, 120);
    config_packet(OP_READ, REG_CYCLES, '0);
    respond(1'b0, 64'd105, 120);
    expect_errors(previous, 0, "window, refusals and register reads pass");

    previous = model.errors;
    config_packet(OP_READ, REG_DROPPED, '0);
    respond(1'b0, 64'd3);
    config_packet(OP_READ, REG_STATUS, '0);
    respond(1'b1, '0);
    config_packet(OP_READ, REG_RETIRED_BASE + 8'd1, '0);
    respond(1'b0, {32'd110, 32'd2}, 120);
    config_packet(OP_READ, REG_CYCLES, '0);
    respond(1'b0, 64'd500, 120);
    respond(1'b0, '0);
    expect_errors(previous, 5, "wrong counts, errors, retire and cycle values and a spare response are caught");

    // memory test: refused unless flushed, fail bits and length checked
    model = new();
    model.verbose = 0;
    model.injected_fail = 40'h0_0000_8000;
    previous = model.errors;
    config_packet(OP_MBIST, 8'd0, '0, 1);
    respond(1'b0, {16'd1950, 8'd0, 40'h0_0000_8000}, 2100);
    config_packet(OP_READ, REG_STATUS, '0);
    respond(1'b0, 64'd7);
    config_packet(OP_READ, REG_MBIST_RESULT, '0);
    respond(1'b0, 64'h8000);
    expect_errors(previous, 0, "a memory test with the injected fault passes");
    previous = model.errors;
    config_packet(OP_MBIST, 8'd0, '0, 1);
    respond(1'b0, {16'd1950, 8'd0, 40'h0_0000_0000}, 2100);
    config_packet(OP_MBIST, 8'd0, '0, 1);
    respond(1'b0, {16'd4100, 8'd0, 40'h0_0000_8000}, 5000);
    expect_errors(previous, 2, "missing fail bits and an overlong test are caught");
    clear_vector();
    set_lane(0, 24'd3, 64'd3);
    model.accept_vector(lane_valid, lane_index, lane_value);
    previous = model.errors;
    config_packet(OP_MBIST, 8'd0, '0, 1);
    respond(1'b0, {16'd1950, 8'd0, 40'h0});
    expect_errors(previous, 1, "a memory test accepted while lines are resident is caught");

    // reset keeps what L2 holds and forgets the epoch
    model = new();
    model.verbose = 0;
    clear_vector();
    set_lane(0, 24'd8, 64'd5);
    model.accept_vector(lane_valid, lane_index, lane_value);
    model.reset();
    previous = model.errors;
    model.l2_write(35'd2, line_of(64'd5, '1, '1, '1), 4'b0001);
    expect_errors(previous, 1, "a word from before the reset is caught");

    if (failures != 0) begin
      $fatal(1, "MODEL SELFTEST FAIL: %0d checks", failures);
    end
    $display("MODEL SELFTEST PASS");
    $finish;
  end

endmodule
