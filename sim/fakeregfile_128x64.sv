module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];
  logic [63:0] stuck_mask;
  logic [63:0] stuck_value;
  string fault_name;

  // optional stuck-at fault for the memory test: +macro_fault=<whole names within this instance's path>
  initial begin
    stuck_mask = '0;
    stuck_value = '0;
    if ($value$plusargs("macro_fault=%s", fault_name)) begin
      if (fault_name.len() > 0 && has_part($sformatf("%m"), fault_name)) begin
        stuck_mask = 64'h0000_0000_0001_0000;
        stuck_value = '0;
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

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // a read of the address written at the same edge returns unknown data
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= (memory[raddr_in] & ~stuck_mask) | (stuck_value & stuck_mask);
      end
    end
  end

endmodule
