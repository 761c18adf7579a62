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

  // optional stuck-at-0 fault for the memory test: +macro_fault=<whole names within this instance's path>
  initial begin
    stuck_mask = '0;
    if ($value$plusargs("macro_fault=%s", fault_name)) begin
      if (fault_name.len() > 0 && has_part($sformatf("%m"), fault_name)) begin
        stuck_mask = 28'h000_0100;
      end
    end
  end

  // a netlist flattens the macro's hierarchy into one escaped name (\g_data[2].u_ram.u_macro), and the
  // gate-level run renames each netlist instance with a u_ prefix, so a name may carry one extra u_
  function automatic bit has_part(string path, string part);
    string path_names[$];
    string part_names[$];
    bit same;

    split_names(path, path_names);
    split_names(part, part_names);
    if (part_names.size() == 0) begin
      return 1'b0;
    end

    for (int start = 0; start + part_names.size() <= path_names.size(); start++) begin
      same = 1'b1;
      for (int index = 0; index < part_names.size(); index++) begin
        if (path_names[start + index] != part_names[index] && path_names[start + index] != {"u_", part_names[index]}) begin
          same = 1'b0;
        end
      end
      if (same) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // some simulators print an escaped name with its backslash and closing space
  function automatic void split_names(string path, ref string names[$]);
    string name;

    names.delete();
    name = "";
    for (int index = 0; index <= path.len(); index++) begin
      if (index == path.len() || path[index] == ".") begin
        if (name.len() > 0) begin
          names.push_back(name);
        end
        name = "";
      end else if (path[index] != "\\" && path[index] != " ") begin
        name = {name, path.substr(index, index)};
      end
    end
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
