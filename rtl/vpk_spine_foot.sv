module vpk_spine_foot
  import vpk_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         pin_rst_n,

  input  logic [L2_ADDR_WIDTH-1:0]     window_base,

  // last merge stage
  input  logic                         line_valid,
  input  logic [GLOBAL_LINE_WIDTH-1:0] line_address,
  input  logic [LINE_WIDTH-1:0]        line_data,
  input  logic [WORDS-1:0]             line_mask,
  output logic                         line_take,
  output logic                         busy,

  // level-two write channel
  output logic                         l2_valid,
  input  logic                         l2_ready,
  output logic [L2_ADDR_WIDTH-1:0]     l2_addr,
  output logic [LINE_WIDTH-1:0]        l2_data,
  output logic [WORDS-1:0]             l2_mask
);

  // local copy of the reset, so that the spine's reset nets stay within each unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int WRITE_WIDTH = L2_ADDR_WIDTH + LINE_WIDTH + WORDS;

  // window base
  // a copy is kept beside the adder because the register itself sits in the head. the base only
  // changes while the block is flushed, so the copy's cycle of delay is never seen by a line.
  logic [L2_ADDR_WIDTH-1:0] base;
  logic [WRITE_WIDTH-1:0]   incoming;

  always_ff @(posedge clk) begin
    base <= window_base;
  end

  assign incoming = {base + L2_ADDR_WIDTH'(line_address), line_data, line_mask};

  // the spare register takes a line while L2 stalls, so the merge chain above never sees l2_ready
  logic                   spare_valid;
  logic [WRITE_WIDTH-1:0] spare;
  logic                   output_load;
  logic                   spare_load;

  assign line_take = line_valid & !spare_valid;
  assign output_load = !l2_valid | l2_ready;
  assign spare_load = line_take & l2_valid & !l2_ready;

  always_ff @(posedge clk) begin
    if (!reset_n | !pin_rst_n) begin
      l2_valid <= 1'b0;
    end else if (output_load) begin
      l2_valid <= spare_valid | line_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= (spare_valid & !l2_ready) | spare_load;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      {l2_addr, l2_data, l2_mask} <= spare_valid ? spare : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare <= incoming;
    end
  end

  assign busy = l2_valid | spare_valid;

endmodule
