// Return combine: ORs the eight slice return buses along the floorplan and registers the result
module return_combine
  import merger_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [SLICES-1:0]       return_valid,
  input  logic [SLICES-1:0]       return_last,
  input  logic [SLICES-1:0][255:0] return_data,
  input  logic [SLICES-1:0][63:0] return_header,

  output logic                    beat_valid,
  output logic                    beat_last,
  output logic [255:0]            beat_data,
  output logic [63:0]             beat_header
);

  localparam int BUS_BITS = 1 + 1 + 256 + 64;

  logic [SLICES-1:0][BUS_BITS-1:0] bus;

  for (genvar k = 0; k < SLICES; k++) begin : g_bus
    assign bus[k] = {return_valid[k], return_last[k], return_header[k], return_data[k]};
  end

  // Slices 0 to 2 come down the vertical channel, one junction per channel
  logic [BUS_BITS-1:0] junction_slice1;
  logic [BUS_BITS-1:0] junction_slice2;

  assign junction_slice1 = bus[0] | bus[1];
  assign junction_slice2 = junction_slice1 | bus[2];

  // Slice 7 comes up over slice 6
  logic [BUS_BITS-1:0] junction_slice6;

  assign junction_slice6 = bus[7] | bus[6];

  // Output stage: the vertical chain, slices 3 to 5 from the west, slices 6 and 7 from below
  logic [BUS_BITS-1:0] combined;

  assign combined = junction_slice2 | bus[3] | bus[4] | bus[5] | junction_slice6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= combined[BUS_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= combined[BUS_BITS-2];
    beat_header <= combined[BUS_BITS-3 -: 64];
    beat_data <= combined[255:0];
  end

`ifndef SYNTHESIS
  // Checks start after eight cycles of reset, because a gate-level run starts every register at
  // random and the reset registers can pass a short release at power-up
  logic [3:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= rst_n !== 1'b0 ? 4'd0 : reset_cycles + {3'd0, reset_cycles != 4'd15};
    if (reset_cycles >= 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  // Every slice returns with one latency, so two buses are never busy at once
  logic [SLICES-1:0] busy;

  for (genvar k = 0; k < SLICES; k++) begin : g_busy
    assign busy[k] = |bus[k];
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0(busy));
`endif

endmodule
