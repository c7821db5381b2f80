// Header SRAM (128x64) behind a two-entry write buffer, with reads taking priority
module header_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_valid,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  output logic        write_done,
  output logic [1:0]  write_queued,
  output logic        write_refused
);

  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        drain;
  logic        accept;
  logic        push_second;
  logic [6:0]  first_address;
  logic [63:0] first_data;
  logic [6:0]  second_address;
  logic [63:0] second_data;

  assign drain = !read_valid && count != 2'd0;

  // A write that finds the buffer full is refused, and the receiver discards its cell
  assign accept = write_valid && !(count == 2'd2 && !drain);
  assign write_refused = write_valid && !accept;
  assign push_second = count == 2'd2 || (count == 2'd1 && !drain);

  always_comb begin
    count_next = count;
    if (drain)
      count_next = count_next - 2'd1;
    if (accept)
      count_next = count_next + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 2'd0;
    else
      count <= count_next;
  end

  // Buffer entries
  always_ff @(posedge clk) begin
    if (accept && !push_second) begin
      first_address <= write_address;
      first_data <= write_data;
    end
    else if (drain) begin
      first_address <= second_address;
      first_data <= second_data;
    end
    if (accept && push_second) begin
      second_address <= write_address;
      second_data <= write_data;
    end
  end

  assign write_done = drain;
  assign write_queued = count_next;

  // Macro, held idle while scan shifts
  logic        memory_enable;
  logic [6:0]  memory_address;

  assign memory_enable = (read_valid || count != 2'd0) && !scan_en;
  assign memory_address = read_valid ? read_address : first_address;

  fakeram7_128x64 u_memory (
    .rd_out  (read_data),
    .addr_in (memory_address),
    .we_in   (drain),
    .wd_in   (first_data),
    .clk     (clk),
    .ce_in   (memory_enable)
  );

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
      if (read_valid && !scan_en)
        assert (memory_enable && !drain && memory_address == read_address)
          else $error("header read delayed");
    end
  end
`endif

endmodule
