// A small top for checks/scan_ports.py's bad-input test, written for that check: two slices, whose scan
// inputs come from the top's scan ports through a buffer and an inverter pair.
module vpk_top (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire a;
 wire b;

 BUFx2_ASAP7_75t_R in0 (.A(scan_in[0]),
    .Y(a));
 INVx1_ASAP7_75t_R in1 (.A(scan_in[1]),
    .Y(b));
 INVx1_ASAP7_75t_R in2 (.A(b),
    .Y(c));
 vpk_slice \gen_slice[0].u_slice  (.clk(clk),
    .scan_en(scan_en),
    .scan_in({c,
    a}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 vpk_slice \gen_slice[1].u_slice  (.clk(clk),
    .scan_en(scan_en),
    .scan_in({scan_in[3],
    scan_in[2]}),
    .scan_out({scan_out[3],
    scan_out[2]}));
endmodule
