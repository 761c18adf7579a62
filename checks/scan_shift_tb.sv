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

  // The shift runs at the shift mode's 10 ns unless +shift_period_ps=N gives another period.
  realtime period = 10.0;

  // one shift-clock cycle, rising half a period in
  task automatic clock_cycle();
    #(period / 2) clk = 1'b1;
    #(period / 2) clk = 1'b0;
  endtask

  // The func constraints give scan_en ten cycles, hold on the same edge. Asserted: the rising clock edges
  // before and after every change of scan_en are at least 10 x 952 ps apart.
  localparam int SCAN_EN_GAP_PS = 10 * 952;
  realtime last_rise = -1.0;
  realtime scan_en_moved_at = -1.0;
  int narrowest = 0;
  bit scan_en_moved = 1'b0;
  int scan_en_changes = 0;
  int scan_en_faults = 0;

  always @(scan_en) begin
    scan_en_moved = 1'b1;
    scan_en_moved_at = $realtime;
  end

  // A change in the same time step as a rising edge counts as after it, as the edge's own flops see it.
  always @(posedge clk) begin
    int gap;
    if (scan_en_moved && scan_en_moved_at < $realtime && last_rise >= 0.0) begin
      // Compared in whole picoseconds, the time precision, because a sum of real half periods can come out a
      // hair under 9520 ps.
      gap = $rtoi(($realtime - last_rise) * 1000.0 + 0.5);
      if (scan_en_changes == 0 || gap < narrowest) narrowest = gap;
      scan_en_changes++;
      if (gap < SCAN_EN_GAP_PS) scan_en_faults++;
      scan_en_gap: assert (gap >= SCAN_EN_GAP_PS)
        else $error("scan_en changed at %0.3f ns between rising edges %0d ps apart, under %0d ps",
                    scan_en_moved_at, gap, SCAN_EN_GAP_PS);
    end
    if (scan_en_moved && scan_en_moved_at < $realtime) scan_en_moved = 1'b0;
    last_rise = $realtime;
  end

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
    int capture;
    int shift_period_ps;
    int checked;
    int failing;
    int wrong [CHAINS];
    int first_wrong [CHAINS];
    int tested [CHAINS];

    longest = 0;
    flops = 0;
    checked = 0;
    failing = 0;
    if ($value$plusargs("shift_period_ps=%d", shift_period_ps)) period = shift_period_ps / 1000.0;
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
      tested[chain] = 0;
    end

    // every chain filled and checked, one capture, then every chain filled and checked again
    capture = longest + TAIL;
    cycles = 2 * capture;
    stream = new[cycles];
    foreach (stream[cycle]) begin
      for (int chain = 0; chain < CHAINS; chain++) stream[cycle][chain] = 1'($urandom);
    end

    // new bit before each rising edge, scan_out read at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // scan capture: scan_en low for one shift-clock cycle, changed while the clock is low
      if (cycle == capture) begin
        scan_en = 1'b0;
        clock_cycle();
        scan_en = 1'b1;
      end
      scan_in = stream[cycle];
      clock_cycle();
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = cycle - length[chain] + 1;
        // bits still in the chain at the capture edge were replaced
        if (entered < 0 || (entered < capture && cycle >= capture)) continue;
        // every flop of the chain inverts
        expected = stream[entered][chain] ^ length[chain][0];
        checked++;
        tested[chain]++;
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
                   chain, length[chain], wrong[chain], tested[chain], first_wrong[chain]);
        end
        problems += wrong[chain];
      end
    end
    // the capture's fall and rise of scan_en, both judged
    if (failing == 0 && scan_en_faults == 0 && scan_en_changes == 2) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d cycles of %0.3f ns and a capture, %0d bits checked, 0 wrong, scan_en gaps %0d ps or more",
               CHAINS, flops, cycles, period, checked, narrowest);
    end else begin
      if (failing != 0) begin
        $display("SCAN SHIFT FAIL: %0d of %0d chains wrong, %0d flops, %0d cycles, %0d bits checked, %0d wrong",
                 failing, CHAINS, flops, cycles, checked, problems);
      end
      if (scan_en_faults != 0 || scan_en_changes != 2) begin
        $display("SCAN SHIFT FAIL: scan_en changed %0d times, %0d between rising edges under %0d ps apart (narrowest %0d ps)",
                 scan_en_changes, scan_en_faults, SCAN_EN_GAP_PS, narrowest);
      end
      $error("scan shift");
    end
    $finish;
  end
endmodule
