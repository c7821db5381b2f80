// Output buffer: holds returned beats for the mapper and reserves room for every play in flight.
// Each play grant reserves two beats at once; a beat frees its place when the mapper takes it, so a
// play is only issued while the beats already reserved leave room for two more.
module output_buffer #(
  parameter int DEPTH = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [255:0] beat_data,
  input  logic [63:0]  beat_header,

  input  logic         play_issued,
  output logic         play_room,
  output logic         empty,

  output logic         mapper_valid,
  input  logic         mapper_ready,
  output logic         mapper_last,
  output logic [255:0] mapper_data,
  output logic [63:0]  mapper_header
);

  localparam int WORD_BITS = 1 + 64 + 256;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 2);

  // The output register holds one beat beyond the FIFO
  localparam int CAPACITY = DEPTH + 1;

  logic [WORD_BITS-1:0]  in_word;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] reserved;
  logic                  advance;
  logic                  pull;
  logic                  pop;

  assign in_word = {beat_last, beat_header, beat_data};
  assign advance = !mapper_valid || mapper_ready;
  assign pull = advance && count != '0;
  assign pop = mapper_valid && mapper_ready;

  // Storage, one gated clock per entry
  logic [DEPTH-1:0][WORD_BITS-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (beat_valid && write_index == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    logic [WORD_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= in_word;
    end

    assign entry[i] = stored;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end
    else begin
      if (beat_valid) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pull) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_BITS'(beat_valid) - COUNT_BITS'(pull);
    end
  end

  // Room for plays
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end
    else begin
      reserved <= reserved + (play_issued ? COUNT_BITS'(2) : '0) - COUNT_BITS'(pop);
    end
  end

  assign play_room = reserved <= COUNT_BITS'(CAPACITY - 2);
  assign empty = count == '0 && !mapper_valid;

  // Mapper port, zero between beats
  logic [WORD_BITS-1:0] head;

  assign head = entry[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mapper_valid <= 1'b0;
      mapper_last <= 1'b0;
      mapper_header <= '0;
      mapper_data <= '0;
    end
    else if (advance) begin
      mapper_valid <= pull;
      mapper_last <= pull && head[WORD_BITS-1];
      mapper_header <= {64{pull}} & head[255+64:256];
      mapper_data <= {256{pull}} & head[255:0];
    end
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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) beat_valid |-> count < COUNT_BITS'(DEPTH) || pull);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) reserved <= COUNT_BITS'(CAPACITY));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) mapper_valid && !mapper_ready |=> mapper_valid && $stable(mapper_data));
`endif

endmodule
