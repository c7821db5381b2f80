// Register file: control, playout delay and discard counters in the core domain.
// Writes arrive from the register clock domain as a one-axil-cycle fire signal held with its address
// and data; the first core cycle of it is the write strobe. Reads are a plain mux sampled by the
// register clock domain, which is synchronous to the core clock.
module register_file
  import merger_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // write from the register clock domain
  input  logic                     write_fire,
  input  logic [11:2]              write_word,
  input  logic [20:0]              write_data,
  input  logic [2:0]               write_strobe,

  // read, sampled by the register clock domain
  input  logic [11:2]              read_word,
  output logic [31:0]              read_data,
  output logic                     read_mapped,

  // core
  input  logic [TIME_BITS-1:0]     fabric_time,
  input  logic                     buffer_empty,
  input  logic                     last_held,
  input  logic                     duplicate_pulse,
  input  logic                     late_pulse,
  input  logic [SLICES-1:0][3:0]   event_pulse,
  output logic                     enable,
  output logic [20:0]              playout_delay
);

  localparam int COUNTERS = 2 + 4 * SLICES;

  // Write strobe, one core cycle per write
  logic fire_seen;
  logic strobe;

  always_ff @(posedge clk) begin
    fire_seen <= write_fire;
  end

  assign strobe = write_fire && !fire_seen;

  // Word of each counter: duplicate, late, then per slice malformed, bad key, overflow, bad grant
  function automatic logic [11:2] counter_word(input int index);
    if (index < 2) begin
      return 10'(4 + index);
    end
    return 10'(8 + (index - 2));
  endfunction

  logic [COUNTERS-1:0] increment;

  assign increment[0] = duplicate_pulse;
  assign increment[1] = late_pulse;

  for (genvar k = 0; k < SLICES; k++) begin : g_events
    assign increment[2 + k] = event_pulse[k][0];
    assign increment[2 + SLICES + k] = event_pulse[k][1];
    assign increment[2 + 2 * SLICES + k] = event_pulse[k][2];
    assign increment[2 + 3 * SLICES + k] = event_pulse[k][3];
  end

  // Control and playout delay; the register clock domain never fires a rejected write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      playout_delay <= '0;
    end
    else if (strobe) begin
      if (write_word == 10'd0 && write_strobe[0]) begin
        enable <= write_data[0];
      end
      if (write_word == 10'd1) begin
        if (write_strobe[0]) begin
          playout_delay[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          playout_delay[15:8] <= write_data[15:8];
        end
        if (write_strobe[2]) begin
          playout_delay[20:16] <= write_data[20:16];
        end
      end
    end
  end

  // Counters, saturating, cleared by any write. Each byte has its own gated clock that runs only on
  // a carry into it, which keeps the increment to eight bits.
  logic [COUNTERS-1:0][31:0] counter;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic       clear;
    logic [3:0] byte_full;
    logic [3:0] byte_carry;
    logic       count_up;

    assign clear = strobe && write_word == counter_word(c);
    assign count_up = increment[c] && !(&byte_full);

    assign byte_carry[0] = 1'b1;
    assign byte_carry[1] = byte_full[0];
    assign byte_carry[2] = &byte_full[1:0];
    assign byte_carry[3] = &byte_full[2:0];

    for (genvar b = 0; b < 4; b++) begin : g_byte
      logic       byte_clk;
      logic [7:0] count;

      assign byte_full[b] = &count;

      clock_gate u_gate (
        .clk_in      (clk),
        .enable      (!rst_n || clear || (count_up && byte_carry[b])),
        .test_enable (scan_en),
        .clk_out     (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (!rst_n) begin
          count <= '0;
        end
        else if (clear) begin
          count <= (b == 0) ? 8'(increment[c]) : 8'd0;
        end
        else begin
          count <= count + 1'b1;
        end
      end

      assign counter[c][8*b +: 8] = count;
    end
  end

  // Read mux
  always_comb begin
    read_data = '0;
    read_mapped = 1'b1;
    case (read_word) inside
      10'd0: read_data = {31'd0, enable};
      10'd1: read_data = {11'd0, playout_delay};
      10'd2: read_data = {30'd0, last_held, buffer_empty};
      10'd3: read_data = {8'd0, fabric_time};
      10'd4: read_data = counter[0];
      10'd5: read_data = counter[1];
      [10'd8:10'd39]: read_data = counter[read_word - 10'd6];
      default: read_mapped = 1'b0;
    endcase
  end

endmodule
