module vpk_slice_writeback
  import vpk_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  // eviction, in the cycle its data macro read is issued
  input  logic                              evict_valid,
  input  logic [LINE_ADDR_WIDTH-1:0]        evict_addr,
  input  logic [WORDS-1:0]                  evict_mask,
  input  logic [WORDS-1:0][VALUE_WIDTH-1:0] read_data,

  output logic                              space,
  output logic                              idle,

  // write-back port
  output logic                              wb_valid,
  output logic [LINE_ADDR_WIDTH-1:0]        wb_addr,
  output logic [LINE_WIDTH-1:0]             wb_data,
  output logic [WORDS-1:0]                  wb_mask,
  input  logic                              credit_return,
  output logic                              credit_error
);

  localparam int POINTER_BITS = $clog2(WB_DEPTH);

  // line address and mask wait two cycles for the read registers
  logic                       pending_valid [2];
  logic [LINE_ADDR_WIDTH-1:0] pending_addr [2];
  logic [WORDS-1:0]           pending_mask [2];

  logic [WB_DEPTH-1:0]        entry_valid;
  logic [LINE_ADDR_WIDTH-1:0] entry_addr [WB_DEPTH];
  logic [WORDS-1:0]           entry_mask [WB_DEPTH];
  logic [LINE_WIDTH-1:0]      entry_data [WB_DEPTH];
  logic [WB_DEPTH-1:0]        entry_clk;
  logic [WB_DEPTH-1:0]        entry_load;
  logic [POINTER_BITS-1:0]    head;
  logic [POINTER_BITS-1:0]    tail;
  logic [POINTER_BITS:0]      used;
  logic                       credit_held;
  logic                       send;
  logic                       output_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid[0] <= 1'b0;
      pending_valid[1] <= 1'b0;
    end else begin
      pending_valid[0] <= evict_valid;
      pending_valid[1] <= pending_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    pending_addr[0] <= evict_addr;
    pending_mask[0] <= evict_mask;
    pending_addr[1] <= pending_addr[0];
    pending_mask[1] <= pending_mask[0];
  end

  // queue entries, clock gated per entry
  always_comb begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      entry_load[i] = pending_valid[1] & (tail == POINTER_BITS'(i));
    end
  end

  for (genvar i = 0; i < WB_DEPTH; i++) begin : g_entry
    vpk_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [LINE_ADDR_WIDTH-1:0] addr;
    logic [WORDS-1:0] mask;
    logic [LINE_WIDTH-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      addr <= pending_addr[1];
      mask <= pending_mask[1];
      data <= read_data;
    end

    assign entry_addr[i] = addr;
    assign entry_mask[i] = mask;
    assign entry_data[i] = data;
  end

  // a line is sent only while the one write-back credit is held
  assign send = entry_valid[head] & credit_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      used <= '0;
      credit_held <= 1'b1;
      wb_valid <= 1'b0;
    end else begin
      if (pending_valid[1]) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail + 1'b1;
      end
      if (send) begin
        entry_valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
      used <= used + (POINTER_BITS + 1)'(evict_valid) - (POINTER_BITS + 1)'(send);
      credit_held <= credit_held & ~send | credit_return;
      wb_valid <= send;
    end
  end

  // output register
  vpk_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    wb_addr <= entry_addr[head];
    wb_mask <= entry_mask[head];
    wb_data <= entry_data[head];
  end

  // space counts lines still in their read as well as queued ones
  assign space = (used != (POINTER_BITS + 1)'(WB_DEPTH));
  assign idle = (used == '0) & credit_held;
  assign credit_error = credit_return & credit_held;

  // hazards
  no_overfill: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    evict_valid |-> space);

endmodule
