module vpk_slice
  import vpk_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // update channel
  input  logic                         in_valid,
  input  logic                         in_flush,
  input  logic [LOCAL_INDEX_WIDTH-1:0] in_index,
  input  logic [VALUE_WIDTH-1:0]       in_value,
  output logic                         in_credit,

  // write-back channel
  output logic                         wb_valid,
  output logic [LINE_ADDR_WIDTH-1:0]   wb_addr,
  output logic [LINE_WIDTH-1:0]        wb_data,
  output logic [WORDS-1:0]             wb_mask,
  input  logic                         wb_credit,

  // status
  output logic                         sts_retire,
  output logic                         sts_flush_done,
  output logic                         sts_error,

  // memory test
  input  logic                         mbist_mode,
  input  logic                         mbist_valid,
  input  logic                         mbist_tag,
  input  logic                         mbist_write,
  input  logic [DATA_ADDR_WIDTH-1:0]   mbist_addr,
  input  logic                         mbist_data,
  input  logic                         mbist_clear,
  output logic [MACROS_PER_SLICE-1:0]  mbist_fail,

  // scan
  input  logic                         scan_en,
  input  logic [SLICE_CHAINS-1:0]      scan_in,
  output logic [SLICE_CHAINS-1:0]      scan_out
);

  localparam int TAG_ADDR_BITS = SET_BITS;

  // port registers
  logic                         reset_n;
  logic                         port_valid;
  logic                         port_flush;
  logic [LOCAL_INDEX_WIDTH-1:0] port_index;
  logic [VALUE_WIDTH-1:0]       port_value;
  logic                         port_wb_credit;
  logic                         port_mbist_mode;
  logic                         port_mbist_valid;
  logic                         port_mbist_tag;
  logic                         port_mbist_write;
  logic [DATA_ADDR_WIDTH-1:0]   port_mbist_addr;
  logic                         port_mbist_data;
  logic                         port_mbist_clear;
  logic                         mbist_mode_before;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_flush <= 1'b0;
      port_wb_credit <= 1'b0;
      port_mbist_valid <= 1'b0;
      port_mbist_clear <= 1'b0;
      mbist_mode_before <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_flush <= in_flush;
      port_wb_credit <= wb_credit;
      port_mbist_valid <= mbist_valid;
      port_mbist_clear <= mbist_clear;
      mbist_mode_before <= port_mbist_mode;
    end
  end

  // collar select
  // its flop is an instantiated cell, because the slice's constraints hold it by the flop's name
  vpk_mode_register u_collar_select (
    .clk       (clk),
    .reset_n   (reset_n),
    .next_mode (mbist_mode),
    .mode      (port_mbist_mode)
  );

  always_ff @(posedge clk) begin
    port_index <= in_index;
    port_value <= in_value;
    port_mbist_tag <= mbist_tag;
    port_mbist_write <= mbist_write;
    port_mbist_addr <= mbist_addr;
    port_mbist_data <= mbist_data;
  end

  // combining queue
  logic                         flush_busy;
  logic                         queue_empty;
  logic                         queue_overflow;
  logic                         issue_valid;
  logic [LOCAL_INDEX_WIDTH-1:0] issue_index;
  logic [VALUE_WIDTH-1:0]       issue_value;
  logic                         issue_ready;

  vpk_slice_queue u_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .arrive_valid   (port_valid),
    .arrive_refused (flush_busy),
    .arrive_index   (port_index),
    .arrive_value   (port_value),
    .issue_valid    (issue_valid),
    .issue_index    (issue_index),
    .issue_value    (issue_value),
    .issue_ready    (issue_ready),
    .empty          (queue_empty),
    .overflow       (queue_overflow),
    .credit         (in_credit)
  );

  // tag lookup, line state and flush walk
  logic                                 tag_enable;
  logic                                 tag_write;
  logic [TAG_ADDR_BITS-1:0]             tag_addr;
  logic [TAG_RAM_WIDTH-1:0]             tag_write_data;
  logic [TAG_RAM_WIDTH-1:0]             tag_read_data;
  logic [WORDS-1:0]                     data_read_enable;
  logic [DATA_ADDR_WIDTH-1:0]           data_read_addr;
  logic                                 pass_valid;
  logic [SET_BITS-1:0]                  pass_set;
  logic                                 pass_way;
  logic [WORD_BITS-1:0]                 pass_word;
  logic [VALUE_WIDTH-1:0]               pass_value;
  logic                                 update_busy;
  logic [DATA_ADDR_WIDTH+WORD_BITS-1:0] written_read_addr;
  logic                                 written_read_bit;
  logic                                 written_set;
  logic [DATA_ADDR_WIDTH+WORD_BITS-1:0] written_set_addr;
  logic                                 evict_valid;
  logic [LINE_ADDR_WIDTH-1:0]           evict_addr;
  logic [WORDS-1:0]                     evict_mask;
  logic                                 writeback_space;
  logic                                 writeback_idle;
  logic                                 flush_done;

  vpk_slice_lookup u_lookup (
    .clk               (clk),
    .reset_n           (reset_n),
    .issue_valid       (issue_valid),
    .issue_index       (issue_index),
    .issue_value       (issue_value),
    .issue_ready       (issue_ready),
    .tag_enable        (tag_enable),
    .tag_write         (tag_write),
    .tag_addr          (tag_addr),
    .tag_write_data    (tag_write_data),
    .tag_read_data     (tag_read_data),
    .data_read_enable  (data_read_enable),
    .data_read_addr    (data_read_addr),
    .pass_valid        (pass_valid),
    .pass_set          (pass_set),
    .pass_way          (pass_way),
    .pass_word         (pass_word),
    .pass_value        (pass_value),
    .update_busy       (update_busy),
    .written_read_addr (written_read_addr),
    .written_read_bit  (written_read_bit),
    .written_set       (written_set),
    .written_set_addr  (written_set_addr),
    .evict_valid       (evict_valid),
    .evict_addr        (evict_addr),
    .evict_mask        (evict_mask),
    .writeback_space   (writeback_space),
    .writeback_idle    (writeback_idle),
    .flush_start       (port_flush),
    .queue_empty       (queue_empty),
    .flush_busy        (flush_busy),
    .flush_done        (flush_done),
    .invalidate_all    (port_mbist_mode & ~mbist_mode_before)
  );

  assign sts_flush_done = flush_done;

  // data read, read register and update
  logic [WORDS-1:0][VALUE_WIDTH-1:0]          macro_read_data;
  logic [WORDS-1:0][VALUE_WIDTH-1:0]          read_data;
  logic [WORDS-1:0]                           data_write_enable;
  logic [WORD_PAIRS-1:0][DATA_ADDR_WIDTH-1:0] data_write_addr;
  logic [WORD_PAIRS-1:0][VALUE_WIDTH-1:0]     data_write_data;

  vpk_slice_update u_update (
    .clk               (clk),
    .reset_n           (reset_n),
    .pass_valid        (pass_valid),
    .pass_set          (pass_set),
    .pass_way          (pass_way),
    .pass_word         (pass_word),
    .pass_value        (pass_value),
    .macro_read_data   (macro_read_data),
    .read_data         (read_data),
    .write_enable      (data_write_enable),
    .write_addr        (data_write_addr),
    .write_data        (data_write_data),
    .written_read_addr (written_read_addr),
    .written_read_bit  (written_read_bit),
    .written_set       (written_set),
    .written_set_addr  (written_set_addr),
    .busy              (update_busy),
    .retire            (sts_retire)
  );

  // write-back queue
  logic writeback_credit_error;

  vpk_slice_writeback u_writeback (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .evict_valid   (evict_valid),
    .evict_addr    (evict_addr),
    .evict_mask    (evict_mask),
    .read_data     (read_data),
    .space         (writeback_space),
    .idle          (writeback_idle),
    .wb_valid      (wb_valid),
    .wb_addr       (wb_addr),
    .wb_data       (wb_data),
    .wb_mask       (wb_mask),
    .credit_return (port_wb_credit),
    .credit_error  (writeback_credit_error)
  );

  // sticky protocol error
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_error <= 1'b0;
    end else if (queue_overflow || port_valid && flush_busy || port_valid && port_flush || writeback_credit_error) begin
      sts_error <= 1'b1;
    end
  end

  // data macros behind their collars, each fed by its pair's write port
  for (genvar word = 0; word < WORDS; word++) begin : g_data
    logic                       ram_read_enable;
    logic [DATA_ADDR_WIDTH-1:0] ram_read_addr;
    logic                       ram_write_enable;
    logic [DATA_ADDR_WIDTH-1:0] ram_write_addr;
    logic [VALUE_WIDTH-1:0]     ram_write_data;

    vpk_mbist_collar #(
      .WIDTH       (VALUE_WIDTH),
      .ADDR_WIDTH  (DATA_ADDR_WIDTH),
      .CHECK_DELAY (2)
    ) u_collar (
      .clk               (clk),
      .reset_n           (reset_n),
      .test_mode         (port_mbist_mode),
      .test_valid        (port_mbist_valid),
      .test_select       (~port_mbist_tag),
      .test_write        (port_mbist_write),
      .test_addr         (port_mbist_addr),
      .test_data         (port_mbist_data),
      .test_clear        (port_mbist_clear),
      .func_read_enable  (data_read_enable[word]),
      .func_read_addr    (data_read_addr),
      .func_write_enable (data_write_enable[word]),
      .func_write_addr   (data_write_addr[word / PAIR_WORDS]),
      .func_write_data   (data_write_data[word / PAIR_WORDS]),
      .ram_read_enable   (ram_read_enable),
      .ram_read_addr     (ram_read_addr),
      .ram_write_enable  (ram_write_enable),
      .ram_write_addr    (ram_write_addr),
      .ram_write_data    (ram_write_data),
      .check_data        (read_data[word]),
      .fail              (mbist_fail[word])
    );

    vpk_ram_data u_ram (
      .clk          (clk),
      .read_enable  (ram_read_enable),
      .read_addr    (ram_read_addr),
      .read_data    (macro_read_data[word]),
      .write_enable (ram_write_enable),
      .write_addr   (ram_write_addr),
      .write_data   (ram_write_data)
    );
  end

  // tag macro behind its collar
  // the macro has one port, so the collar's read and write addresses are the
  // same functional address and both enables open the port.
  logic                     tag_ram_read_enable;
  logic [TAG_ADDR_BITS-1:0] tag_ram_read_addr;
  logic                     tag_ram_write_enable;
  logic [TAG_ADDR_BITS-1:0] tag_ram_write_addr;
  logic [TAG_RAM_WIDTH-1:0] tag_ram_write_data;

  vpk_mbist_collar #(
    .WIDTH       (TAG_RAM_WIDTH),
    .ADDR_WIDTH  (TAG_ADDR_BITS),
    .CHECK_DELAY (1)
  ) u_tag_collar (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (port_mbist_mode),
    .test_valid        (port_mbist_valid),
    .test_select       (port_mbist_tag),
    .test_write        (port_mbist_write),
    .test_addr         (port_mbist_addr[TAG_ADDR_BITS-1:0]),
    .test_data         (port_mbist_data),
    .test_clear        (port_mbist_clear),
    .func_read_enable  (tag_enable & ~tag_write),
    .func_read_addr    (tag_addr),
    .func_write_enable (tag_write),
    .func_write_addr   (tag_addr),
    .func_write_data   (tag_write_data),
    .ram_read_enable   (tag_ram_read_enable),
    .ram_read_addr     (tag_ram_read_addr),
    .ram_write_enable  (tag_ram_write_enable),
    .ram_write_addr    (tag_ram_write_addr),
    .ram_write_data    (tag_ram_write_data),
    .check_data        (tag_read_data),
    .fail              (mbist_fail[WORDS])
  );

  vpk_ram_tag u_tag_ram (
    .clk          (clk),
    .enable       (tag_ram_read_enable | tag_ram_write_enable),
    .write_enable (tag_ram_write_enable),
    .addr         (tag_ram_read_addr),
    .write_data   (tag_ram_write_data),
    .read_data    (tag_read_data)
  );

  tag_port_address: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    tag_ram_write_enable |-> tag_ram_write_addr == tag_ram_read_addr);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
