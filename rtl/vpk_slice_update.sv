module vpk_slice_update
  import vpk_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset_n,

  // from the hit stage, in the cycle the data read is issued
  input  logic                                       pass_valid,
  input  logic [SET_BITS-1:0]                        pass_set,
  input  logic                                       pass_way,
  input  logic [WORD_BITS-1:0]                       pass_word,
  input  logic [VALUE_WIDTH-1:0]                     pass_value,

  // data macros, write port by pair
  input  logic [WORDS-1:0][VALUE_WIDTH-1:0]          macro_read_data,
  output logic [WORDS-1:0][VALUE_WIDTH-1:0]          read_data,
  output logic [WORDS-1:0]                           write_enable,
  output logic [WORD_PAIRS-1:0][DATA_ADDR_WIDTH-1:0] write_addr,
  output logic [WORD_PAIRS-1:0][VALUE_WIDTH-1:0]     write_data,

  // written bits
  output logic [DATA_ADDR_WIDTH+WORD_BITS-1:0]       written_read_addr,
  input  logic                                       written_read_bit,
  output logic                                       written_set,
  output logic [DATA_ADDR_WIDTH+WORD_BITS-1:0]       written_set_addr,

  output logic                                       busy,
  output logic                                       retire
);

  localparam int WORD_ADDR_WIDTH = DATA_ADDR_WIDTH + WORD_BITS;

  // data read stage
  logic                       fetch_valid;
  logic [WORD_ADDR_WIDTH-1:0] fetch_addr;

  // slice-wide copy of the update stage, for the written bits and status
  logic                       update_valid;
  logic [WORD_ADDR_WIDTH-1:0] update_addr;

  // read registers
  // every data macro output is captured unconditionally with no logic in
  // front of it. the line read for an eviction passes through these as well.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      update_valid <= 1'b0;
      retire <= 1'b0;
    end else begin
      fetch_valid <= pass_valid;
      update_valid <= fetch_valid;
      retire <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_addr <= {pass_set, pass_way, pass_word};
    update_addr <= fetch_addr;
  end

  assign written_read_addr = fetch_addr;
  assign written_set = update_valid;
  assign written_set_addr = update_addr;
  assign busy = fetch_valid | update_valid;

  // each pair of macros (words 0 and 1, words 2 and 3) has its own compare,
  // select and kept results, so that a word's update loop stays in its pair's
  // channel. forwarding matches on {set, way, word}, so a kept result only
  // ever serves its own pair.
  for (genvar pair = 0; pair < WORD_PAIRS; pair++) begin : g_pair
    localparam int FIRST_WORD = PAIR_WORDS * pair;

    // data read stage
    logic [PAIR_WORDS-1:0]      fetch_word;
    logic [VALUE_WIDTH-1:0]     fetch_value;
    logic                       fetch_collision;

    // read register stage
    logic                       apply_valid;
    logic [WORD_ADDR_WIDTH-1:0] apply_addr;
    logic [PAIR_WORDS-1:0]      apply_word;
    logic [VALUE_WIDTH-1:0]     apply_value;
    logic                       apply_settled;
    logic                       apply_recent;
    logic [PAIR_WORDS-1:0]      apply_read;
    logic                       apply_collision;
    logic                       select_recent;
    logic                       select_older;
    logic [PAIR_WORDS-1:0]      select_read;
    logic                       select_preset;

    // the pair's last two results, one and two cycles old
    logic                       kept_valid [2];
    logic [WORD_ADDR_WIDTH-1:0] kept_addr [2];
    logic [VALUE_WIDTH-1:0]     kept_value [2];

    logic                       match_recent;
    logic                       match_older;
    logic                       older_lower;
    logic                       fetch_settled;
    logic                       lower_recent;
    logic [PAIR_WORDS-1:0]      lower_read;
    logic                       take_new;
    logic [VALUE_WIDTH-1:0]     current;
    logic [VALUE_WIDTH-1:0]     result;

    // data read stage
    always_ff @(posedge clk) begin
      fetch_value <= pass_value;
      fetch_collision <= apply_valid & (apply_addr == {pass_set, pass_way, pass_word});
    end

    always_comb begin
      for (int word = 0; word < PAIR_WORDS; word++) begin
        fetch_word[word] = fetch_addr[WORD_BITS-1:0] == WORD_BITS'(FIRST_WORD + word);
      end
    end

    // forwarding selects, one cycle ahead of the compare
    // the update one slot ahead writes at the edge before this one's compare,
    // and the one two slots ahead wrote at this one's read edge, where the
    // macro returns unknown data. both are taken from the kept results instead.
    assign match_recent = apply_valid & (apply_addr == fetch_addr);
    assign match_older = kept_valid[0] & (kept_addr[0] == fetch_addr);

    // the older kept result and the preset are known a cycle early, so their
    // compare is done here and only its outcome goes on.
    assign older_lower = fetch_value < kept_value[0];
    assign fetch_settled = ~match_recent & (match_older ? older_lower : ~written_read_bit & ~&fetch_value);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        apply_valid <= 1'b0;
      end else begin
        apply_valid <= fetch_valid & |fetch_word;
      end
    end

    always_ff @(posedge clk) begin
      apply_addr <= fetch_addr;
      apply_word <= fetch_word;
      apply_value <= fetch_value;
      apply_settled <= fetch_settled;
      apply_recent <= match_recent;
      apply_read <= fetch_word & {PAIR_WORDS{~match_recent & ~match_older & written_read_bit}};
      select_recent <= match_recent;
      select_older <= ~match_recent & match_older;
      select_read <= fetch_word & {PAIR_WORDS{~match_recent & ~match_older & written_read_bit}};
      select_preset <= ~match_recent & ~match_older & ~written_read_bit;
      apply_collision <= fetch_collision;
    end

    // update: unsigned minimum against every source at once
    // each possible old value has its own comparator, so the one-hot select
    // acts after the compare and the loop through the kept result stays short.
    assign lower_recent = apply_value < kept_value[0];

    always_comb begin
      for (int word = 0; word < PAIR_WORDS; word++) begin
        lower_read[word] = apply_value < read_data[FIRST_WORD + word];
      end
    end

    assign take_new = apply_recent & lower_recent | (|(apply_read & lower_read)) | apply_settled;

    // the selects are held twice, since the data mux loads them 64 times
    always_comb begin
      current = {VALUE_WIDTH{select_preset}};
      current = current | ({VALUE_WIDTH{select_recent}} & kept_value[0]);
      current = current | ({VALUE_WIDTH{select_older}} & kept_value[1]);
      for (int word = 0; word < PAIR_WORDS; word++) begin
        current = current | ({VALUE_WIDTH{select_read[word]}} & read_data[FIRST_WORD + word]);
      end
    end

    assign result = take_new ? apply_value : current;

    assign write_enable[FIRST_WORD +: PAIR_WORDS] = apply_word & {PAIR_WORDS{apply_valid}};
    assign write_addr[pair] = apply_addr[WORD_BITS +: DATA_ADDR_WIDTH];
    assign write_data[pair] = result;

    // kept results shift every cycle, so each is seen for exactly two cycles
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        kept_valid[0] <= 1'b0;
        kept_valid[1] <= 1'b0;
      end else begin
        kept_valid[0] <= apply_valid;
        kept_valid[1] <= kept_valid[0];
      end
    end

    always_ff @(posedge clk) begin
      kept_addr[0] <= apply_addr;
      kept_value[0] <= result;
      kept_addr[1] <= kept_addr[0];
      kept_value[1] <= kept_value[0];
    end

    // hazards
    collision_forwarded: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      apply_valid && apply_collision |-> select_recent || select_older);
    one_source: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      apply_valid |-> (4'(select_recent) + 4'(select_older) + 4'(select_preset) + 4'(|select_read)) == 4'd1);
  end

endmodule
