`timescale 1ns/1ps

module tb_slice;

  import vpk_pkg::*;

  localparam longint WATCHDOG = 100000;
  localparam int WAIT_LIMIT = 20000;
  localparam int FILL_TAG_FIRST = 1;
  localparam int AFTER_TAG_FIRST = 0;
  localparam int AFTER_TAG_SECOND = 5;

  // ports
  logic                         clk;
  logic                         rst_n;
  logic                         in_valid;
  logic                         in_flush;
  logic [LOCAL_INDEX_WIDTH-1:0] in_index;
  logic [VALUE_WIDTH-1:0]       in_value;
  wire                          in_credit;
  wire                          wb_valid;
  wire  [LINE_ADDR_WIDTH-1:0]   wb_addr;
  wire  [LINE_WIDTH-1:0]        wb_data;
  wire  [WORDS-1:0]             wb_mask;
  logic                         wb_credit;
  wire                          sts_retire;
  wire                          sts_flush_done;
  wire                          sts_error;
  logic                         mbist_mode;
  logic                         mbist_valid;
  logic                         mbist_tag;
  logic                         mbist_write;
  logic [DATA_ADDR_WIDTH-1:0]   mbist_addr;
  logic                         mbist_data;
  logic                         mbist_clear;
  wire  [MACROS_PER_SLICE-1:0]  mbist_fail;
  logic                         scan_en;
  logic [SLICE_CHAINS-1:0]      scan_in;
  wire  [SLICE_CHAINS-1:0]      scan_out;

  vpk_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_flush       (in_flush),
    .in_index       (in_index),
    .in_value       (in_value),
    .in_credit      (in_credit),
    .wb_valid       (wb_valid),
    .wb_addr        (wb_addr),
    .wb_data        (wb_data),
    .wb_mask        (wb_mask),
    .wb_credit      (wb_credit),
    .sts_retire     (sts_retire),
    .sts_flush_done (sts_flush_done),
    .sts_error      (sts_error),
    .mbist_mode     (mbist_mode),
    .mbist_valid    (mbist_valid),
    .mbist_tag      (mbist_tag),
    .mbist_write    (mbist_write),
    .mbist_addr     (mbist_addr),
    .mbist_data     (mbist_data),
    .mbist_clear    (mbist_clear),
    .mbist_fail     (mbist_fail),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench state
  string test_name;
  int seed;
  int errors = 0;
  bit finished = 0;
  bit running = 0;
  longint cycle = 0;
  int credits = UPDATE_CREDITS;
  int credit_delay = 0;
  int writebacks = 0;
  logic [WORDS-1:0] expected_mask [logic [LINE_ADDR_WIDTH-1:0]];
  logic [VALUE_WIDTH-1:0] expected_word [logic [LINE_ADDR_WIDTH+WORD_BITS-1:0]];

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.952;
    end
    clk = 1'b0;
    forever #(period / 2.0) clk = ~clk;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  task automatic finish_bench();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  function automatic logic [LOCAL_INDEX_WIDTH-1:0] local_index(int set, int tag, int word);
    return {TAG_WIDTH'(tag), SET_BITS'(set), WORD_BITS'(word)};
  endfunction

  // port monitor: credits, write-backs and the error flag
  always @(posedge clk) begin
    logic [LINE_ADDR_WIDTH+WORD_BITS-1:0] key;

    cycle++;
    if (running) begin
      if (in_credit === 1'b1) credits++;
      if (in_valid === 1'b1) credits--;
      if (credits > UPDATE_CREDITS) fail($sformatf("%0d update credits, more than %0d", credits, UPDATE_CREDITS));
      if (sts_error !== 1'b0) fail($sformatf("sts_error is %b", sts_error));
      if ($isunknown({in_credit, wb_valid, sts_flush_done})) fail("unknown control output");

      if (wb_valid === 1'b1) begin
        writebacks++;
        if (credit_delay != 0) fail("write-back sent before its credit was returned");
        credit_delay = 3;
        if (!expected_mask.exists(wb_addr)) begin
          fail($sformatf("write-back of line 0x%05h, which holds no update since the memory test", wb_addr));
        end else begin
          if (wb_mask !== expected_mask[wb_addr]) begin
            fail($sformatf("write-back of line 0x%05h: mask %b, expected %b", wb_addr, wb_mask, expected_mask[wb_addr]));
          end
          for (int word = 0; word < WORDS; word++) begin
            key = {wb_addr, WORD_BITS'(word)};
            if (wb_mask[word] && expected_word.exists(key) && wb_data[word*VALUE_WIDTH +: VALUE_WIDTH] !== expected_word[key]) begin
              fail($sformatf("write-back of line 0x%05h word %0d: 0x%016h, expected 0x%016h",
                             wb_addr, word, wb_data[word*VALUE_WIDTH +: VALUE_WIDTH], expected_word[key]));
            end
          end
          expected_mask.delete(wb_addr);
        end
      end
    end

    // one write-back credit, returned three cycles after each line
    wb_credit <= 1'b0;
    if (credit_delay > 0) begin
      credit_delay--;
      if (credit_delay == 0) wb_credit <= 1'b1;
    end

    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      finish_bench();
    end
  end

  // test steps, all at the falling edge
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_update(int set, int tag, int word, logic [VALUE_WIDTH-1:0] value);
    int waited;
    waited = 0;
    while (credits == 0) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("no update credit returned");
        finish_bench();
      end
    end
    in_valid <= 1'b1;
    in_index <= local_index(set, tag, word);
    in_value <= value;
    tick();
    in_valid <= 1'b0;
  endtask

  // idle once every credit is back and the pipeline behind the queue has drained
  task automatic wait_idle();
    int waited;
    waited = 0;
    while (credits != UPDATE_CREDITS) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("only %0d of %0d update credits came back", credits, UPDATE_CREDITS));
        finish_bench();
      end
    end
    tick(32);
  endtask

  task automatic flush();
    int waited;
    in_flush <= 1'b1;
    tick();
    in_flush <= 1'b0;
    waited = 0;
    while (sts_flush_done !== 1'b1) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("flush never finished");
        finish_bench();
      end
    end
    tick(8);
  endtask

  // every line of every set valid and dirty in words 1 to 3, with nothing evicted
  task automatic fill_lines();
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int word = 1; word < WORDS; word++) begin
          send_update(set, FILL_TAG_FIRST + way, word, {$urandom, $urandom});
        end
      end
    end
    wait_idle();
    if (writebacks != 0) fail($sformatf("%0d write-backs while filling free ways", writebacks));
  endtask

  // one pass of a word-wide background through every address of the selected macros
  task automatic march_pass(bit tag, bit write, bit background);
    int last;
    last = tag ? SETS - 1 : (1 << DATA_ADDR_WIDTH) - 1;
    for (int address = 0; address <= last; address++) begin
      mbist_valid <= 1'b1;
      mbist_tag <= tag;
      mbist_write <= write;
      mbist_addr <= DATA_ADDR_WIDTH'(address);
      mbist_data <= background;
      tick();
    end
    mbist_valid <= 1'b0;
    mbist_write <= 1'b0;
  endtask

  // ones then zeros through every macro, so that the test leaves the tag words at zero
  task automatic memory_test();
    mbist_mode <= 1'b1;
    tick(4);
    mbist_clear <= 1'b1;
    tick();
    mbist_clear <= 1'b0;
    for (int tag = 0; tag < 2; tag++) begin
      march_pass(tag, 1'b1, 1'b1);
      march_pass(tag, 1'b0, 1'b1);
      march_pass(tag, 1'b1, 1'b0);
      march_pass(tag, 1'b0, 1'b0);
    end
    tick(16);
    if (mbist_fail !== '0) fail($sformatf("fail bits %b after a memory test of sound macros", mbist_fail));
    mbist_mode <= 1'b0;
    tick(4);
  endtask

  // updates after the test: tag 0 matches the zeroed tag words, so a line left valid would hit
  task automatic lines_after_test();
    logic [VALUE_WIDTH-1:0] value;
    int tag;

    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        tag = way == 0 ? AFTER_TAG_FIRST : AFTER_TAG_SECOND;
        value = {$urandom, $urandom};
        expected_mask[{TAG_WIDTH'(tag), SET_BITS'(set)}] = WORDS'(1);
        expected_word[{TAG_WIDTH'(tag), SET_BITS'(set), WORD_BITS'(0)}] = value;
        send_update(set, tag, 0, value);
      end
    end
    wait_idle();
    if (writebacks != 0) fail($sformatf("%0d write-backs before the flush, where every update took a free way", writebacks));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "mbist_flush";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_flush = 1'b0;
    in_index = '0;
    in_value = '0;
    wb_credit = 1'b0;
    mbist_mode = 1'b0;
    mbist_valid = 1'b0;
    mbist_tag = 1'b0;
    mbist_write = 1'b0;
    mbist_addr = '0;
    mbist_data = 1'b0;
    mbist_clear = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    $assertoff;
    tick(RESET_MIN_CYCLES + 4);
    rst_n <= 1'b1;
    tick(4);
    $asserton;
    tick(8);
    running = 1;
    $display("test %s, seed %0d", test_name, seed);

    // a memory test started with every line valid must leave every line invalid
    fill_lines();
    memory_test();
    case (test_name)
      "mbist_flush": ;
      "mbist_lookup": lines_after_test();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    flush();
    if (expected_mask.size() != 0) fail($sformatf("%0d lines not written back by the flush", expected_mask.size()));
    $display("%0d write-backs, %0d cycles", writebacks, cycle);
    finish_bench();
  end

endmodule
