// Timestamp and overdue mark of every slot, with the sweep that sets the marks one slot per cycle
module key_table
  import merger_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [TIME_BITS-1:0] slice_time,
  input  logic [SLOTS-1:0]     free_map,

  // write at allocation
  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [TIME_BITS-1:0] write_time,

  // refill read
  input  logic [SLOT_BITS-1:0] refill_slot,
  output logic [TIME_BITS-1:0] refill_time,
  output logic                 refill_overdue,

  // tail mark read
  input  logic [SLOT_BITS-1:0] tail_slot,
  output logic                 tail_overdue,

  // sweep
  output logic                 sweep_set,
  output logic [SLOT_BITS-1:0] sweep_slot
);

  logic [TIME_BITS-1:0] stamp [SLOTS];
  logic [SLOTS-1:0] mark;

  always_ff @(posedge clk) begin
    if (write_valid)
      stamp[write_slot] <= write_time;
  end

  // Sweep read
  logic [SLOT_BITS-1:0] sweep_pointer;
  logic [TIME_BITS-1:0] swept_time;
  logic swept_in_use;
  logic [TIME_BITS-1:0] swept_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_pointer <= '0;
      swept_in_use <= 1'b0;
    end
    else begin
      sweep_pointer <= sweep_pointer + 1'b1;
      swept_in_use <= !free_map[sweep_pointer] && !(write_valid && write_slot == sweep_pointer);
    end
  end

  always_ff @(posedge clk) begin
    swept_time <= stamp[sweep_pointer];
    sweep_slot <= sweep_pointer;
  end

  // Mark once 2^22 ticks old. A slot taken again since its read is left alone.
  assign swept_age = slice_time - swept_time;
  assign sweep_set = swept_in_use && swept_age >= TIME_BITS'(OVERDUE_AGE) && !(write_valid && write_slot == sweep_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark <= '0;
    end
    else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (write_valid && write_slot == SLOT_BITS'(i))
          mark[i] <= 1'b0;
        else if (sweep_set && sweep_slot == SLOT_BITS'(i))
          mark[i] <= 1'b1;
      end
    end
  end

  // Reads
  assign refill_time = stamp[refill_slot];
  assign refill_overdue = mark[refill_slot] | (sweep_set && sweep_slot == refill_slot);
  assign tail_overdue = mark[tail_slot];

endmodule
