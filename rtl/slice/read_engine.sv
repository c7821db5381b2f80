// A play grant reads the header and payload word 0 in the cycle after the grant
// register, and payload word 1 in the next, once the head check has passed. The return register
// is zero between cells.
module read_engine
  import merger_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // grant register and head check
  input  logic                 grant_valid,
  input  logic                 grant_play,
  input  logic [SLOT_BITS-1:0] grant_slot,
  input  logic                 grant_good,

  // SRAM reads
  output logic                 payload_read_valid,
  output logic [SLOT_BITS:0]   payload_read_address,
  output logic                 header_read_valid,
  output logic [SLOT_BITS-1:0] header_read_address,
  input  logic [3:0][63:0]     payload_read_data,
  input  logic [63:0]          header_read_data,

  // return register
  output logic                 return_valid,
  output logic                 return_last,
  output logic [255:0]         return_data,
  output logic [63:0]          return_header
);

  logic                 first_read;
  logic                 second_waiting;
  logic [SLOT_BITS-1:0] second_slot;
  logic                 second_read;
  logic                 second_word;

  assign first_read = grant_valid && grant_play;
  assign second_read = second_waiting && grant_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_waiting <= 1'b0;
      second_word <= 1'b0;
    end
    else begin
      second_waiting <= first_read;
      second_word <= second_read;
    end
  end

  always_ff @(posedge clk) begin
    second_slot <= grant_slot;
  end

  assign payload_read_valid = first_read || second_read;
  assign payload_read_address = first_read ? {grant_slot, 1'b0} : {second_slot, 1'b1};
  assign header_read_valid = first_read;
  assign header_read_address = grant_slot;

  // Word 0 leaves with the header, word 1 keeps the header in place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_last <= 1'b0;
      return_data <= '0;
      return_header <= '0;
    end
    else if (second_read) begin
      return_valid <= 1'b1;
      return_last <= 1'b0;
      return_data <= payload_read_data;
      return_header <= header_read_data;
    end
    else if (second_word) begin
      return_valid <= 1'b1;
      return_last <= 1'b1;
      return_data <= payload_read_data;
    end
    else begin
      return_valid <= 1'b0;
      return_last <= 1'b0;
      return_data <= '0;
      return_header <= '0;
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
      assert (!(first_read && second_read))
        else $error("play grants in consecutive cycles, return words would overlap");
      assert (!(second_read && second_word))
        else $error("return words overlap");
    end
  end
`endif

endmodule
