// A bad input for checks/scan_ports.py, written for that check: inside the slice, scan input 1 also
// reaches a flop's D pin through a buffer, so the ten-cycle scan paths would hide a mission path.
module vpk_slice (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n0;
 wire n1;
 wire n2;

 SDFHx1_ASAP7_75t_R first0 (.CLK(clk),
    .QN(scan_out[0]),
    .D(n2),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_R buf1 (.A(scan_in[1]),
    .Y(n1));
 SDFHx1_ASAP7_75t_R first1 (.CLK(clk),
    .QN(scan_out[1]),
    .D(n0),
    .SE(scan_en),
    .SI(n1));
 SDFHx1_ASAP7_75t_R other (.CLK(clk),
    .QN(n2),
    .D(n1),
    .SE(scan_en),
    .SI(n0));
 TIELOx1_ASAP7_75t_R tie (.L(n0));
endmodule
