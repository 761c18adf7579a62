module vpk_slice_lookup
  import vpk_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,

  // issue register
  input  logic                         issue_valid,
  input  logic [LOCAL_INDEX_WIDTH-1:0] issue_index,
  input  logic [VALUE_WIDTH-1:0]       issue_value,
  output logic                         issue_ready,

  // tag macro, functional side
  output logic                         tag_enable,
  output logic                         tag_write,
  output logic [SET_BITS-1:0]          tag_addr,
  output logic [TAG_RAM_WIDTH-1:0]     tag_write_data,
  input  logic [TAG_RAM_WIDTH-1:0]     tag_read_data,

  // data macro read ports
  output logic [WORDS-1:0]             data_read_enable,
  output logic [DATA_ADDR_WIDTH-1:0]   data_read_addr,

  // towards the data read stage
  output logic                         pass_valid,
  output logic [SET_BITS-1:0]          pass_set,
  output logic                         pass_way,
  output logic [WORD_BITS-1:0]         pass_word,
  output logic [VALUE_WIDTH-1:0]       pass_value,
  input  logic                         update_busy,

  // written bits, read at the data read stage and set at the update
  input  logic [DATA_ADDR_WIDTH+WORD_BITS-1:0] written_read_addr,
  output logic                         written_read_bit,
  input  logic                         written_set,
  input  logic [DATA_ADDR_WIDTH+WORD_BITS-1:0] written_set_addr,

  // eviction towards the write-back queue
  output logic                         evict_valid,
  output logic [LINE_ADDR_WIDTH-1:0]   evict_addr,
  output logic [WORDS-1:0]             evict_mask,
  input  logic                         writeback_space,
  input  logic                         writeback_idle,

  // flush and memory test
  input  logic                         flush_start,
  input  logic                         queue_empty,
  output logic                         flush_busy,
  output logic                         flush_done,
  input  logic                         invalidate_all
);

  localparam int LINES = SETS * WAYS;
  localparam int SET_LSB = WORD_BITS;
  localparam int TAG_LSB = WORD_BITS + SET_BITS;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_TAG,
    FLUSH_CAPTURE,
    FLUSH_LINE,
    FLUSH_FINISH
  } flush_state_t;

  // line state in flops
  logic [WAYS-1:0] line_valid [SETS];
  logic [SETS-1:0] lru_way;
  logic [WORDS-1:0] written [LINES];

  // tag read stage
  logic                         read_valid;
  logic [LOCAL_INDEX_WIDTH-1:0] read_index;
  logic [VALUE_WIDTH-1:0]       read_value;
  logic                         read_fresh;
  logic [TAG_RAM_WIDTH-1:0]     read_tag_word;

  // hit stage
  logic                         hit_valid;
  logic [LOCAL_INDEX_WIDTH-1:0] hit_index;
  logic [VALUE_WIDTH-1:0]       hit_value;
  logic                         hit_way;
  logic                         hit_resident;
  logic                         hit_clean;
  logic                         hit_drained;
  logic [WORDS-1:0]             hit_mask;
  logic [TAG_RAM_WIDTH-1:0]     hit_tag_word;

  // flush walk
  flush_state_t                 flush_state;
  logic [SET_BITS-1:0]          walk_set;
  logic                         walk_way;
  logic [TAG_RAM_WIDTH-1:0]     walk_tag_word;
  logic [WORDS-1:0]             walk_mask [WAYS];
  logic [WAYS-1:0]              walk_dirty_way;
  logic                         walk_dirty;
  logic                         walk_evict;
  logic                         walk_step;

  logic [SET_BITS-1:0]          read_set;
  logic [TAG_FIELD-1:0]         read_tag;
  logic [SET_BITS-1:0]          hit_set;
  logic [TAG_FIELD-1:0]         hit_tag;
  logic [WORD_BITS-1:0]         hit_word_select;
  logic                         allocate;
  logic                         hit_evict;
  logic                         hit_advance;
  logic                         hit_free;
  logic                         read_advance;
  logic                         read_free;
  logic                         bypass;
  logic [TAG_RAM_WIDTH-1:0]     lookup_tag_word;
  logic [WAYS-1:0]              lookup_valid;
  logic                         lookup_lru;
  logic [WAYS-1:0]              lookup_match;
  logic                         lookup_hit;
  logic                         lookup_victim;
  logic [WORDS-1:0]             victim_written;

  assign read_set = read_index[SET_LSB +: SET_BITS];
  assign read_tag = TAG_FIELD'(read_index[TAG_LSB +: TAG_WIDTH]);
  assign hit_set = hit_index[SET_LSB +: SET_BITS];
  assign hit_tag = TAG_FIELD'(hit_index[TAG_LSB +: TAG_WIDTH]);
  assign hit_word_select = hit_index[WORD_BITS-1:0];

  // miss handling at the hit stage
  // a miss into a free way allocates at once. a miss that replaces a valid
  // line first waits for every write ahead of it to land, then samples the
  // victim's written bits, and only then allocates and evicts.
  assign allocate = hit_valid & ~hit_resident & (hit_clean | hit_drained & ((hit_mask == '0) | writeback_space));
  assign hit_evict = allocate & ~hit_clean & (hit_mask != '0);
  assign hit_advance = hit_valid & (hit_resident | allocate & ~hit_evict);
  assign hit_free = ~hit_valid | hit_advance;

  assign read_advance = read_valid & hit_free;
  assign read_free = ~read_valid | read_advance;

  // the tag macro has one port, so an allocation holds back the next lookup
  assign issue_ready = read_free & ~allocate;

  // tag write, built from the word as bypassed into the hit stage
  // each field has its own constant select. a part-select write at hit_way's
  // offset becomes a shift with a negative offset in the flattened netlist,
  // which simulators read as zero there, so way 1 would lose its tag.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (hit_way == 1'(way)) begin
        tag_write_data[way * TAG_FIELD +: TAG_FIELD] = hit_tag;
      end else begin
        tag_write_data[way * TAG_FIELD +: TAG_FIELD] = hit_tag_word[way * TAG_FIELD +: TAG_FIELD];
      end
    end
  end

  assign tag_write = allocate;
  assign tag_enable = allocate | issue_valid & issue_ready | (flush_state == FLUSH_TAG);

  always_comb begin
    if (allocate) begin
      tag_addr = hit_set;
    end else if (flush_state == FLUSH_TAG) begin
      tag_addr = walk_set;
    end else begin
      tag_addr = issue_index[SET_LSB +: SET_BITS];
    end
  end

  // tag compare
  // a lookup that read the macro before an allocation to its set landed sees
  // the word being written, with its valid bits and replacement order.
  assign bypass = allocate & (hit_set == read_set);

  always_comb begin
    if (bypass) begin
      lookup_tag_word = tag_write_data;
      lookup_valid = line_valid[read_set];
      lookup_valid[hit_way] = 1'b1;
      lookup_lru = ~hit_way;
    end else begin
      lookup_tag_word = read_fresh ? tag_read_data : read_tag_word;
      lookup_valid = line_valid[read_set];
      lookup_lru = lru_way[read_set];
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      lookup_match[way] = lookup_valid[way] & (lookup_tag_word[way * TAG_FIELD +: TAG_FIELD] == read_tag);
    end
  end

  assign lookup_hit = |lookup_match;

  always_comb begin
    if (!lookup_valid[0]) begin
      lookup_victim = 1'b0;
    end else if (!lookup_valid[1]) begin
      lookup_victim = 1'b1;
    end else begin
      lookup_victim = lookup_lru;
    end
  end

  // tag read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else if (read_free) begin
      read_valid <= issue_valid & issue_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (read_free) begin
      read_index <= issue_index;
      read_value <= issue_value;
      read_fresh <= 1'b1;
    end else begin
      read_tag_word <= lookup_tag_word;
      read_fresh <= 1'b0;
    end
  end

  // hit stage
  assign victim_written = written[{hit_set, hit_way}];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_valid <= 1'b0;
    end else if (hit_free) begin
      hit_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_free) begin
      hit_index <= read_index;
      hit_value <= read_value;
      hit_tag_word <= lookup_tag_word;
      hit_resident <= lookup_hit;
      hit_way <= lookup_hit ? lookup_match[1] : lookup_victim;
      hit_clean <= ~lookup_hit & ~lookup_valid[lookup_victim];
      hit_drained <= 1'b0;
    end else if (hit_evict) begin
      hit_resident <= 1'b1;
    end else if (!hit_resident && !hit_clean && !hit_drained && !update_busy) begin
      hit_drained <= 1'b1;
      hit_mask <= victim_written;
    end
  end

  // pass to the data read stage
  assign pass_valid = hit_advance;
  assign pass_set = hit_set;
  assign pass_way = hit_way;
  assign pass_word = hit_word_select;
  assign pass_value = hit_value;

  // data macro reads: the update's word, or a whole line for eviction
  assign walk_dirty = walk_way ? walk_dirty_way[1] : walk_dirty_way[0];
  assign walk_step = (flush_state == FLUSH_LINE) & (~walk_dirty | writeback_space);
  assign walk_evict = walk_step & walk_dirty;

  assign evict_valid = hit_evict | walk_evict;

  always_comb begin
    if (flush_state == FLUSH_LINE) begin
      data_read_addr = {walk_set, walk_way};
      evict_addr = {walk_tag_word[walk_way * TAG_FIELD +: TAG_WIDTH], walk_set};
      evict_mask = walk_way ? walk_mask[1] : walk_mask[0];
    end else begin
      data_read_addr = {hit_set, hit_way};
      evict_addr = {hit_tag_word[hit_way * TAG_FIELD +: TAG_WIDTH], hit_set};
      evict_mask = hit_mask;
    end
  end

  always_comb begin
    if (evict_valid) begin
      data_read_enable = '1;
    end else begin
      data_read_enable = '0;
      data_read_enable[hit_word_select] = hit_advance;
    end
  end

  // valid bits and replacement order
  // a hit passing into the hit stage updates the order after an allocation
  // to the same set in that cycle, since it is the younger access.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int set = 0; set < SETS; set++) begin
        line_valid[set] <= '0;
      end
      lru_way <= '0;
    end else if (invalidate_all) begin
      for (int set = 0; set < SETS; set++) begin
        line_valid[set] <= '0;
      end
    end else begin
      if (allocate) begin
        line_valid[hit_set][hit_way] <= 1'b1;
        lru_way[hit_set] <= ~hit_way;
      end
      if (read_advance && lookup_hit) begin
        lru_way[read_set] <= ~lookup_match[1];
      end
      if (walk_step) begin
        line_valid[walk_set][walk_way] <= 1'b0;
      end
    end
  end

  // written bits: cleared by allocation, set by the update
  always_ff @(posedge clk) begin
    if (allocate) begin
      written[{hit_set, hit_way}] <= '0;
    end
    if (written_set) begin
      written[written_set_addr[WORD_BITS +: DATA_ADDR_WIDTH]][written_set_addr[WORD_BITS-1:0]] <= 1'b1;
    end
  end

  assign written_read_bit = written[written_read_addr[WORD_BITS +: DATA_ADDR_WIDTH]][written_read_addr[WORD_BITS-1:0]];

  // flush walk
  // every line is visited after the queue and the pipeline have drained, so
  // the tag macro and the data read ports are free for the walk.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_state <= FLUSH_IDLE;
      flush_done <= 1'b0;
      walk_set <= '0;
      walk_way <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (queue_empty && !issue_valid && !read_valid && !hit_valid && !update_busy) begin
            flush_state <= FLUSH_TAG;
            walk_set <= '0;
            walk_way <= 1'b0;
          end
        end
        FLUSH_TAG: begin
          flush_state <= FLUSH_CAPTURE;
        end
        FLUSH_CAPTURE: begin
          flush_state <= FLUSH_LINE;
        end
        FLUSH_LINE: begin
          if (walk_step) begin
            walk_way <= ~walk_way;
            if (walk_way) begin
              walk_set <= walk_set + 1'b1;
              flush_state <= (walk_set == SET_BITS'(SETS - 1)) ? FLUSH_FINISH : FLUSH_TAG;
            end
          end
        end
        FLUSH_FINISH: begin
          if (writeback_idle) begin
            flush_state <= FLUSH_IDLE;
            flush_done <= 1'b1;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  // both lines of the set are sampled once, ahead of their eviction reads
  always_ff @(posedge clk) begin
    if (flush_state == FLUSH_CAPTURE) begin
      walk_tag_word <= tag_read_data;
      for (int way = 0; way < WAYS; way++) begin
        walk_mask[way] <= written[{walk_set, 1'(way)}];
        walk_dirty_way[way] <= line_valid[walk_set][way] & (written[{walk_set, 1'(way)}] != '0);
      end
    end
  end

  assign flush_busy = (flush_state != FLUSH_IDLE);

  // hazards
  one_way_per_tag: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    read_valid && hit_free |-> !(&lookup_match));
  evict_after_drain: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    hit_evict |-> !update_busy && !written_set);
  allocate_outside_flush: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    allocate |-> flush_state == FLUSH_IDLE || flush_state == FLUSH_DRAIN);
  walk_alone: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    flush_state == FLUSH_LINE |-> !hit_valid && !update_busy);

endmodule
