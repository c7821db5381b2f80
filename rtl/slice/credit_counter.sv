// Link credits, all 128 owed from 64 cycles after reset and one more for each cell that ends
module credit_counter
  import merger_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cell_credit,
  input  logic release_valid,
  output logic link_credit
);

  logic [6:0] wait_count;
  logic [7:0] owed;
  logic       ready;
  logic       send;

  assign ready = wait_count[6];
  assign send = ready && owed != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      owed <= 8'(SLOTS);
      link_credit <= 1'b0;
    end
    else begin
      if (!ready)
        wait_count <= wait_count + 7'd1;
      owed <= owed + {7'd0, cell_credit} + {7'd0, release_valid} - {7'd0, send};
      link_credit <= send;
    end
  end

`ifndef SYNTHESIS
  // Checks
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (owed <= 8'(SLOTS))
        else $error("more credits owed than slots");
  end
`endif

endmodule
