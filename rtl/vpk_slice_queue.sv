module vpk_slice_queue
  import vpk_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // arrivals from the port registers
  input  logic                         arrive_valid,
  input  logic                         arrive_refused,
  input  logic [LOCAL_INDEX_WIDTH-1:0] arrive_index,
  input  logic [VALUE_WIDTH-1:0]       arrive_value,

  // issue register towards the tag read
  output logic                         issue_valid,
  output logic [LOCAL_INDEX_WIDTH-1:0] issue_index,
  output logic [VALUE_WIDTH-1:0]       issue_value,
  input  logic                         issue_ready,

  output logic                         empty,
  output logic                         overflow,
  output logic                         credit
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int OWED_BITS = $clog2(UPDATE_CREDITS + 1) + 1;

  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [LOCAL_INDEX_WIDTH-1:0] entry_index [QUEUE_DEPTH];
  logic [VALUE_WIDTH-1:0] entry_value [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [OWED_BITS-1:0] owed;

  logic issue_free;
  logic arrive;
  logic full;
  logic issue;
  logic bypass;
  logic merge;
  logic insert;
  logic [QUEUE_DEPTH-1:0] match;
  logic [QUEUE_DEPTH-1:0] lower;
  logic [QUEUE_DEPTH-1:0] entry_load;
  logic [QUEUE_DEPTH-1:0] entry_clk;
  logic [1:0] credits_due;
  logic [1:0] credits_registered;
  logic credit_now;
  logic credit_pass;

  assign issue_free = ~issue_valid | issue_ready;
  assign arrive = arrive_valid & ~arrive_refused;
  assign empty = ~|entry_valid;
  assign full = &entry_valid;
  assign issue = ~empty & issue_free;

  // match and merge
  // the entry that issues at this edge is left out of the match, so a repeat
  // arriving in its issue cycle is inserted and ordered later by forwarding.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      match[i] = entry_valid[i] & (entry_index[i] == arrive_index) & ~(issue & (head == POINTER_BITS'(i)));
      lower[i] = arrive_value < entry_value[i];
    end
  end

  assign merge = arrive & (|match);
  assign bypass = arrive & empty & issue_free;
  assign insert = arrive & ~merge & ~bypass & ~full;
  assign overflow = arrive & ~merge & ~bypass & full;

  // entry data, clock gated per entry
  // the free entry at the tail is loaded on every arrival, inserted or not,
  // which keeps the merge decision out of the clock gate enables. an entry
  // that is not inserted stays invalid, and the issuing entry is left anyway.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_load[i] = arrive & (entry_valid[i] & (entry_index[i] == arrive_index) | ~full & (tail == POINTER_BITS'(i)));
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    vpk_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [LOCAL_INDEX_WIDTH-1:0] index;
    logic [VALUE_WIDTH-1:0] value;

    // a merge keeps the index, so the index is loaded from the arrival either way
    always_ff @(posedge entry_clk[i]) begin
      index <= arrive_index;
      if (!entry_valid[i] || lower[i]) begin
        value <= arrive_value;
      end
    end

    assign entry_index[i] = index;
    assign entry_value[i] = value;
  end

  // order and occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (issue) begin
        entry_valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (insert) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail + 1'b1;
      end
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else if (issue_free) begin
      issue_valid <= issue | bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_index <= entry_index[head];
      issue_value <= entry_value[head];
    end else if (bypass) begin
      issue_index <= arrive_index;
      issue_value <= arrive_value;
    end
  end

  // credits owed to the spine
  // an issue and a merge or bypass can fall due together, and a refused
  // arrival gives its credit straight back.
  assign credit_pass = merge | bypass | arrive_valid & arrive_refused;
  assign credits_due = 2'(issue) + 2'(credit_pass);

  assign credit_now = (owed != '0) | (credits_registered != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_registered <= '0;
      owed <= '0;
      credit <= 1'b0;
    end else begin
      credits_registered <= credits_due;
      owed <= owed + OWED_BITS'(credits_registered) - OWED_BITS'(credit_now);
      credit <= credit_now;
    end
  end

  // hazards
  onehot_match: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (match & (match - 1'b1)) == '0);
  owed_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) owed <= OWED_BITS'(UPDATE_CREDITS));
  no_merge_into_issue: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(issue && match[head]));

endmodule
