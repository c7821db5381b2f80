// Divide by two, held low while hold is asserted
module clock_divider (
  input  logic clk_in,
  input  logic hold,
  output logic clk_out
);

  // Not on a scan chain: this flop clocks the register domain
  logic divided;

  always_ff @(posedge clk_in) begin
    divided <= ~hold & ~divided;
  end

  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A (divided),
    .Y (clk_out)
  );

endmodule
