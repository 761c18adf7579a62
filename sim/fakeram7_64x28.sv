module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [0:63];
  logic [27:0] stuck_mask;
  string fault_name;

  // optional stuck-at-0 fault for the memory test: +macro_fault=<part of this instance's path>
  initial begin
    stuck_mask = '0;
    if ($value$plusargs("macro_fault=%s", fault_name)) begin
      if (fault_name.len() > 0 && has_part($sformatf("%m"), fault_name)) begin
        stuck_mask = 28'h000_0100;
      end
    end
  end

  // a flattened netlist escapes hierarchical names, so backslashes and spaces are left out
  function automatic bit has_part(string path, string part);
    string whole;
    whole = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") begin
        whole = {whole, path.substr(index, index)};
      end
    end
    for (int start = 0; start + part.len() <= whole.len(); start++) begin
      if (whole.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // single port: a write returns no read data
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in] & ~stuck_mask;
      end
    end
  end

endmodule
