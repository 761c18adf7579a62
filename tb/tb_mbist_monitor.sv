// the bench with a memory-test monitor around it, for the macro test-order check; the monitor reaches
// into the design, so it stays out of the bench itself
// cycles count from the edge at which the controller takes the start, as the length in the response does
module tb_mbist_monitor;
  import vpk_pkg::*;

  tb u_tb ();

  localparam int MONITORED_MACROS = NUM_SLICES * MACROS_PER_SLICE;
  longint mbist_edge = -1;
  int mbist_tests = 0;
  logic [MONITORED_MACROS-1:0] macro_test_access;
  string macro_path [MONITORED_MACROS];
  longint macro_first [MONITORED_MACROS];
  longint macro_last [MONITORED_MACROS];

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_macro_monitor
    for (genvar w = 0; w < WORDS; w++) begin : g_data
      assign macro_test_access[MACROS_PER_SLICE * s + w] = u_tb.dut.gen_slice[s].u_slice.g_data[w].u_collar.test_mode &
        (u_tb.dut.gen_slice[s].u_slice.g_data[w].u_ram.u_macro.wen_in | u_tb.dut.gen_slice[s].u_slice.g_data[w].u_ram.u_macro.ren_in);
    end
    assign macro_test_access[MACROS_PER_SLICE * s + WORDS] = u_tb.dut.gen_slice[s].u_slice.u_tag_collar.test_mode &
      u_tb.dut.gen_slice[s].u_slice.u_tag_ram.u_macro.ce_in;
  end

  initial begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int w = 0; w < WORDS; w++) begin
        macro_path[MACROS_PER_SLICE * s + w] = $sformatf("gen_slice[%0d].u_slice.g_data[%0d].u_ram.u_macro", s, w);
      end
      macro_path[MACROS_PER_SLICE * s + WORDS] = $sformatf("gen_slice[%0d].u_slice.u_tag_ram.u_macro", s);
    end
  end

  always @(posedge u_tb.clk) begin
    begin
      if (mbist_edge >= 0) mbist_edge++;
      if (u_tb.dut.mbist_start === 1'b1) begin
        mbist_edge = 0;
        foreach (macro_first[m]) begin
          macro_first[m] = -1;
          macro_last[m] = -1;
        end
      end else if (mbist_edge > 0) begin
        foreach (macro_first[m]) begin
          if (macro_test_access[m] === 1'b1) begin
            if (macro_first[m] < 0) macro_first[m] = mbist_edge;
            macro_last[m] = mbist_edge;
          end
        end
        if (u_tb.dut.mbist_done === 1'b1) begin
          mbist_tests++;
          foreach (macro_path[m]) begin
            $display("mbist %0d macro %s first %0d last %0d", mbist_tests, macro_path[m], macro_first[m], macro_last[m]);
          end
          $display("mbist %0d done in cycle %0d, fail bits 0x%010h", mbist_tests, mbist_edge, u_tb.dut.mbist_results);
          mbist_edge = -1;
        end
      end
    end
  end

endmodule
