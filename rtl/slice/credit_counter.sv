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
  // Checks start after eight cycles of reset, because a gate-level run of the top starts every register
  // at random and its reset synchronizer can pass a short release at power-up
  logic [3:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= rst_n !== 1'b0 ? 4'd0 : reset_cycles + {3'd0, reset_cycles != 4'd15};
    if (reset_cycles >= 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1)
      assert (owed <= 8'(SLOTS))
        else $error("more credits owed than slots");
  end
`endif

endmodule
