// AND gates that hold port outputs low while a reset pin is low
module reset_gate #(
  parameter int WIDTH = 1
) (
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // One kit cell a bit, so that synthesis cannot fold the pin into the logic behind it
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B (reset_n),
      .Y (data_out[i])
    );
  end

endmodule
