// Successor of each queued cell from its source's third on
module next_table
  import merger_pkg::*;
(
  input  logic                 clk,

  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [SLOT_BITS-1:0] write_next,

  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [SLOT_BITS-1:0] read_next
);

  logic [SLOT_BITS-1:0] successor [SLOTS];

  always_ff @(posedge clk) begin
    if (write_valid)
      successor[write_slot] <= write_next;
  end

  assign read_next = successor[read_slot];

endmodule
