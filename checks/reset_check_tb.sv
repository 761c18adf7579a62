`timescale 1ns/1ps

module reset_check_tb;
  import vpk_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
  logic req_valid;
  logic req_ready;
  logic req_config;
  logic [LANES-1:0] req_lane_valid;
  logic [LANES*INDEX_WIDTH-1:0] req_lane_index;
  logic [LANES*VALUE_WIDTH-1:0] req_lane_value;
  logic rsp_valid;
  logic rsp_ready;
  logic rsp_error;
  logic [VALUE_WIDTH-1:0] rsp_data;
  logic l2_valid;
  logic l2_ready;
  logic [L2_ADDR_WIDTH-1:0] l2_addr;
  logic [LINE_WIDTH-1:0] l2_data;
  logic [WORDS-1:0] l2_mask;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  int unknowns = 0;
  int cycle = 0;
  bit checking = 1'b0;
  bit responded = 1'b0;

  vpk_top dut (.*);

  always #0.476 clk = ~clk;

  // control outputs of the top and of every slice, sampled once reset has ended
  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("UNKNOWN %s at cycle %0d", name, cycle);
      end
    end
  endtask

  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_watch
    always @(posedge clk) begin
      if (checking) begin
        expect_known($sformatf("slice %0d in_credit", s), dut.gen_slice[s].u_slice.in_credit);
        expect_known($sformatf("slice %0d wb_valid", s), dut.gen_slice[s].u_slice.wb_valid);
        expect_known($sformatf("slice %0d sts_retire", s), dut.gen_slice[s].u_slice.sts_retire);
        expect_known($sformatf("slice %0d sts_flush_done", s), dut.gen_slice[s].u_slice.sts_flush_done);
        expect_known($sformatf("slice %0d sts_error", s), dut.gen_slice[s].u_slice.sts_error);
        expect_known($sformatf("slice %0d mbist_fail", s), ^dut.gen_slice[s].u_slice.mbist_fail);
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      expect_known("req_ready", req_ready);
      expect_known("rsp_valid", rsp_valid);
      expect_known("l2_valid", l2_valid);
      if (rsp_valid === 1'b1) begin
        expect_known("rsp_error", rsp_error);
        responded <= 1'b1;
      end
    end
  end

  task automatic send(input logic is_config, input logic [LANES-1:0] lanes, input logic [23:0] index, input logic [63:0] value);
    req_valid <= 1'b1;
    req_config <= is_config;
    req_lane_valid <= lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      req_lane_index[lane*INDEX_WIDTH +: INDEX_WIDTH] <= index + 24'(lane);
      req_lane_value[lane*VALUE_WIDTH +: VALUE_WIDTH] <= value;
    end
    do @(posedge clk); while (req_ready !== 1'b1);
    req_valid <= 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_config = 1'b0;
    req_lane_valid = '0;
    req_lane_index = '0;
    req_lane_value = '0;
    rsp_ready = 1'b1;
    l2_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // minimum reset from every flop and memory unknown
    repeat (RESET_MIN_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    checking = 1'b1;
    repeat (40) @(posedge clk);
    if (req_ready !== 1'b1) begin
      $display("UNKNOWN req_ready still %b 40 cycles after reset", req_ready);
      unknowns++;
    end

    // one update vector and a flush, with every control output watched
    send(1'b0, 16'hffff, 24'h000100, 64'h1234);
    send(1'b1, 16'h0001, {4'(OP_FLUSH), 20'h0}, 64'h0);
    for (int wait_cycles = 0; wait_cycles < 2000 && !responded; wait_cycles++) begin
      @(posedge clk);
    end
    if (!responded) begin
      $display("UNKNOWN no flush response");
      unknowns++;
    end
    repeat (20) @(posedge clk);

    if (unknowns == 0) begin
      $display("RESET CHECK PASS: no control output unknown after reset");
    end else begin
      $display("RESET CHECK FAIL: %0d unknown control outputs", unknowns);
    end
    $finish;
  end

endmodule
