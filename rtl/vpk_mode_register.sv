module vpk_mode_register (
  input  logic clk,
  input  logic reset_n,
  input  logic next_mode,
  output logic mode
);

  logic mode_n;

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (reset_n & next_mode),
    .QN  (mode_n)
  );

  assign mode = ~mode_n;

endmodule
