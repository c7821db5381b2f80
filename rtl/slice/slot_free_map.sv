// Free map of the 128 cell slots, with the lowest free slot kept ready in a register
module slot_free_map
  import merger_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 take_valid,
  input  logic [SLOT_BITS-1:0] take_slot,
  input  logic                 discard_valid,
  input  logic [SLOT_BITS-1:0] discard_slot,
  input  logic                 release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,

  output logic [SLOTS-1:0]     free_map,
  output logic                 next_free_valid,
  output logic [SLOT_BITS-1:0] next_free_slot
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end
    else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (discard_valid && discard_slot == SLOT_BITS'(i))
          free_map[i] <= 1'b1;
        else if (release_valid && release_slot == SLOT_BITS'(i))
          free_map[i] <= 1'b1;
        else if (take_valid && take_slot == SLOT_BITS'(i))
          free_map[i] <= 1'b0;
      end
    end
  end

  // Lowest free slot, one cycle behind the map. Takes are at least nine cycles apart, so the
  // register never offers a slot taken in the cycle before.
  logic [SLOT_BITS-1:0] lowest;

  always_comb begin
    lowest = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (free_map[i])
        lowest = SLOT_BITS'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_free_valid <= 1'b0;
      next_free_slot <= '0;
    end
    else begin
      next_free_valid <= free_map != '0;
      next_free_slot <= lowest;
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
    if (reset_seen && rst_n === 1'b1) begin
      if (discard_valid)
        assert (!free_map[discard_slot])
          else $error("slot %0d freed twice (discard)", discard_slot);
      if (release_valid)
        assert (!free_map[release_slot])
          else $error("slot %0d freed twice (grant)", release_slot);
      if (discard_valid && release_valid)
        assert (discard_slot != release_slot)
          else $error("slot %0d freed twice in one cycle", release_slot);
      if (take_valid)
        assert (free_map[take_slot])
          else $error("slot %0d taken while in use", take_slot);
    end
  end
`endif

endmodule
