`timescale 1ns/1ps

module scan_shift_tb;
  import vpk_pkg::*;

  localparam int CHAINS = TOP_CHAINS;
  localparam int LIMIT = 1000;
  // bits checked at the longest chain's scan_out
  localparam int TAIL = 128;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  wire req_ready;
  logic req_config = 1'b0;
  logic [LANES-1:0] req_lane_valid = '0;
  logic [LANES*INDEX_WIDTH-1:0] req_lane_index = '0;
  logic [LANES*VALUE_WIDTH-1:0] req_lane_value = '0;
  wire rsp_valid;
  logic rsp_ready = 1'b0;
  wire rsp_error;
  wire [VALUE_WIDTH-1:0] rsp_data;
  wire l2_valid;
  logic l2_ready = 1'b0;
  wire [L2_ADDR_WIDTH-1:0] l2_addr;
  wire [LINE_WIDTH-1:0] l2_data;
  wire [WORDS-1:0] l2_mask;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  vpk_top dut (.*);

  always #0.476 clk = ~clk;

  int length [CHAINS];
  bit [CHAINS-1:0] stream [];
  int problems = 0;

  // chain lengths from the hand-off list
  task automatic read_lengths(output bit ok);
    string path;
    string line;
    string port_in;
    string port_out;
    int file;
    int chain;
    int count;
    int found = 0;

    ok = 1'b0;
    foreach (length[index]) length[index] = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("no chain list given (+chains=FILE)");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 6 || line.substr(0, 5) != "chain ") continue;
      if ($sscanf(line, "chain %d %s %s length %d", chain, port_in, port_out, count) != 4) begin
        $display("unreadable line in %s: %s", path, line);
        return;
      end
      if (chain < 0 || chain >= CHAINS || length[chain] != 0) begin
        $display("chain %0d out of range or listed twice", chain);
        return;
      end
      if (count < 1 || count > LIMIT) begin
        $display("chain %0d has %0d flops, outside 1 to %0d", chain, count, LIMIT);
        return;
      end
      length[chain] = count;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $display("%s lists %0d chains, not %0d", path, found, CHAINS);
      return;
    end
    ok = 1'b1;
  endtask

  initial begin
    bit ok;
    int longest;
    int flops;
    int cycles;
    int checked;
    int failing;
    int wrong [CHAINS];
    int first_wrong [CHAINS];

    longest = 0;
    flops = 0;
    checked = 0;
    failing = 0;
    read_lengths(ok);
    if (!ok) begin
      $display("SCAN SHIFT FAIL: chain list unusable, nothing shifted");
      $error("scan shift");
      $finish;
    end
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      flops += length[chain];
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    cycles = longest + TAIL;
    stream = new[cycles];
    foreach (stream[cycle]) begin
      for (int chain = 0; chain < CHAINS; chain++) stream[cycle][chain] = 1'($urandom);
    end

    // new bit before each rising edge, scan_out read at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stream[cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = cycle - length[chain] + 1;
        if (entered < 0) continue;
        // every flop of the chain inverts
        expected = stream[entered][chain] ^ length[chain][0];
        checked++;
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] == 0) first_wrong[chain] = cycle;
          wrong[chain]++;
        end
      end
    end

    foreach (wrong[chain]) begin
      if (wrong[chain] != 0) begin
        failing++;
        if (failing <= 20) begin
          $display("chain %0d (%0d flops): %0d of %0d bits wrong, first at cycle %0d",
                   chain, length[chain], wrong[chain], cycles - length[chain] + 1, first_wrong[chain]);
        end
        problems += wrong[chain];
      end
    end
    if (failing == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d cycles, %0d bits checked, 0 wrong",
               CHAINS, flops, cycles, checked);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong, %0d flops, %0d cycles, %0d bits checked, %0d wrong",
               failing, CHAINS, flops, cycles, checked, problems);
      $error("scan shift");
    end
    $finish;
  end
endmodule
