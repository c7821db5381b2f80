// Static clock select, clk_1 while select is high
module clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // The select only changes with the mode, so a plain AND-OR cell is glitch free here
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_0),
    .A2 (select_n),
    .B1 (clk_1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
