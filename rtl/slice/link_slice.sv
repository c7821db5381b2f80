// Link slice: buffers one link's cells, queues them per source and offers its two lowest keys
// A grant is checked against the source heads in the cycle after it is seen at the port and popped
// in the cycle after that. The offers and offer_count show its effect six cycles after the port,
// and a play returns its two words three and four cycles after the port.
module link_slice #(
  parameter int SOURCES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [23:0]  fabric_time,

  // link
  input  logic         link_valid,
  input  logic         link_sop,
  input  logic [63:0]  link_data,
  output logic         link_credit,

  // offers
  output logic [1:0]   offer_valid,
  output logic [47:0]  offer_time,
  output logic [11:0]  offer_source,
  output logic [13:0]  offer_slot,
  output logic [1:0]   offer_overdue,
  output logic [1:0]   offer_count,
  output logic         offer_bound_valid,
  output logic [23:0]  offer_bound_time,
  output logic [5:0]   offer_bound_source,
  output logic         offer_bound_overdue,
  output logic [6:0]   offer_bound_slot,
  output logic         offer_bound_exact,

  // grants
  input  logic         grant_valid,
  input  logic         grant_play,
  input  logic [6:0]   grant_slot,

  // returns
  output logic         return_valid,
  output logic         return_last,
  output logic [255:0] return_data,
  output logic [63:0]  return_header,

  // events
  output logic         event_malformed,
  output logic         event_bad_key,
  output logic         event_overflow,
  output logic         event_bad_grant,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import merger_pkg::*;

  // Input registers
  logic [TIME_BITS-1:0] slice_time;
  logic                 beat_valid;
  logic                 beat_sop;
  logic [63:0]          beat_data;
  logic                 grant_valid_in;
  logic                 grant_play_in;
  logic [SLOT_BITS-1:0] grant_slot_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      grant_valid_in <= 1'b0;
    end
    else begin
      beat_valid <= link_valid;
      grant_valid_in <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_time <= fabric_time;
    beat_sop <= link_sop;
    beat_data <= link_data;
    grant_play_in <= grant_play;
    grant_slot_in <= grant_slot;
  end

  // Free map
  logic [SLOTS-1:0]     free_map;
  logic                 next_free_valid;
  logic [SLOT_BITS-1:0] next_free_slot;
  logic                 take_valid;
  logic [SLOT_BITS-1:0] take_slot;
  logic                 discard_valid;
  logic [SLOT_BITS-1:0] discard_slot;
  logic                 release_valid;
  logic [SLOT_BITS-1:0] release_slot;
  logic                 cell_credit;

  slot_free_map u_free_map (
    .clk             (clk),
    .rst_n           (rst_n),
    .take_valid      (take_valid),
    .take_slot       (take_slot),
    .discard_valid   (discard_valid),
    .discard_slot    (discard_slot),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .free_map        (free_map),
    .next_free_valid (next_free_valid),
    .next_free_slot  (next_free_slot)
  );

  // Receiver
  logic                              key_write_valid;
  logic [SLOT_BITS-1:0]              key_write_slot;
  logic [TIME_BITS-1:0]              key_write_time;
  logic [SLOT_BITS-1:0]              tail_mark_slot;
  logic                              tail_mark;
  logic                              sweep_set;
  logic [SLOT_BITS-1:0]              sweep_slot;
  logic                              header_write_valid;
  logic [SLOT_BITS-1:0]              header_write_slot;
  logic [3:0]                        payload_write_valid;
  logic [SLOT_BITS:0]                payload_write_address;
  logic [63:0]                       write_data;
  logic [4:0]                        write_done;
  logic [4:0][1:0]                   write_queued;
  logic [4:0]                        write_refused;
  logic                              join_valid;
  logic [SOURCE_BITS-1:0]            join_source;
  logic [SLOT_BITS-1:0]              join_slot;
  logic [TIME_BITS-1:0]              join_time;
  logic                              join_overdue;
  logic [SOURCES-1:0]                head_valid;
  logic [SOURCES-1:0][SLOT_BITS-1:0] head_slot;
  logic [SOURCES-1:0][TIME_BITS-1:0] head_time;
  logic [SOURCES-1:0]                head_overdue;
  logic [SOURCES-1:0]                second_valid;
  logic [SOURCES-1:0][SLOT_BITS-1:0] second_slot;
  logic [SOURCES-1:0][TIME_BITS-1:0] second_time;
  logic [SOURCES-1:0]                second_overdue;
  logic [SOURCES-1:0]                third_valid;
  logic [SOURCES-1:0][SLOT_BITS-1:0] third_slot;
  logic [SOURCES-1:0][TIME_BITS-1:0] third_time;
  logic [SOURCES-1:0]                third_overdue;
  logic [SOURCES-1:0][SLOT_BITS-1:0] tail_slot;
  logic [SOURCES-1:0][TIME_BITS-1:0] tail_time;

  link_receiver #(
    .SOURCES (SOURCES)
  ) u_receiver (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .slice_time            (slice_time),
    .beat_valid            (beat_valid),
    .beat_sop              (beat_sop),
    .beat_data             (beat_data),
    .next_free_valid       (next_free_valid),
    .next_free_slot        (next_free_slot),
    .take_valid            (take_valid),
    .take_slot             (take_slot),
    .discard_valid         (discard_valid),
    .discard_slot          (discard_slot),
    .cell_credit           (cell_credit),
    .key_write_valid       (key_write_valid),
    .key_write_slot        (key_write_slot),
    .key_write_time        (key_write_time),
    .tail_mark_slot        (tail_mark_slot),
    .tail_mark             (tail_mark),
    .sweep_set             (sweep_set),
    .sweep_slot            (sweep_slot),
    .queue_valid           (head_valid),
    .tail_slot             (tail_slot),
    .tail_time             (tail_time),
    .header_write_valid    (header_write_valid),
    .header_write_slot     (header_write_slot),
    .payload_write_valid   (payload_write_valid),
    .payload_write_address (payload_write_address),
    .write_data            (write_data),
    .write_done            (write_done),
    .write_queued          (write_queued),
    .write_refused         (write_refused),
    .join_valid            (join_valid),
    .join_source           (join_source),
    .join_slot             (join_slot),
    .join_time             (join_time),
    .join_overdue          (join_overdue),
    .event_malformed       (event_malformed),
    .event_overflow        (event_overflow),
    .event_bad_key         (event_bad_key)
  );

  // Key table and next-slot table
  logic [SLOT_BITS-1:0] refill_slot;
  logic [TIME_BITS-1:0] refill_time;
  logic                 refill_overdue;
  logic [SLOT_BITS-1:0] refill_next;
  logic                 chain_valid;
  logic [SLOT_BITS-1:0] chain_slot;
  logic [SLOT_BITS-1:0] chain_next;

  key_table u_key_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .slice_time     (slice_time),
    .free_map       (free_map),
    .write_valid    (key_write_valid),
    .write_slot     (key_write_slot),
    .write_time     (key_write_time),
    .refill_slot    (refill_next),
    .refill_time    (refill_time),
    .refill_overdue (refill_overdue),
    .tail_slot      (tail_mark_slot),
    .tail_overdue   (tail_mark),
    .sweep_set      (sweep_set),
    .sweep_slot     (sweep_slot)
  );

  next_table u_next_table (
    .clk         (clk),
    .write_valid (chain_valid),
    .write_slot  (chain_slot),
    .write_next  (chain_next),
    .read_slot   (refill_slot),
    .read_next   (refill_next)
  );

  // Source queues
  logic pop_valid;
  logic [SLOT_BITS-1:0] pop_slot;

  source_queues #(
    .SOURCES (SOURCES)
  ) u_queues (
    .clk             (clk),
    .rst_n           (rst_n),
    .grant_valid     (grant_valid_in),
    .grant_slot      (grant_slot_in),
    .pop_valid       (pop_valid),
    .pop_slot        (pop_slot),
    .event_bad_grant (event_bad_grant),
    .join_valid      (join_valid),
    .join_source     (join_source),
    .join_slot       (join_slot),
    .join_time       (join_time),
    .join_overdue    (join_overdue),
    .refill_slot     (refill_slot),
    .refill_next     (refill_next),
    .refill_time     (refill_time),
    .refill_overdue  (refill_overdue),
    .chain_valid     (chain_valid),
    .chain_slot      (chain_slot),
    .chain_next      (chain_next),
    .sweep_set       (sweep_set),
    .sweep_slot      (sweep_slot),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_time       (head_time),
    .head_overdue    (head_overdue),
    .second_valid    (second_valid),
    .second_slot     (second_slot),
    .second_time     (second_time),
    .second_overdue  (second_overdue),
    .third_valid     (third_valid),
    .third_slot      (third_slot),
    .third_time      (third_time),
    .third_overdue   (third_overdue),
    .tail_slot       (tail_slot),
    .tail_time       (tail_time)
  );

  // A popped slot is free once both of its reads are issued
  assign release_valid = pop_valid;
  assign release_slot = pop_slot;

  // Tournament. A grant shows in the queues two cycles after its input register.
  logic grant_checked;
  logic grant_popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_checked <= 1'b0;
      grant_popped <= 1'b0;
    end
    else begin
      grant_checked <= grant_valid_in;
      grant_popped <= grant_checked;
    end
  end

  slice_tournament #(
    .SOURCES (SOURCES)
  ) u_tournament (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_time      (head_time),
    .head_overdue   (head_overdue),
    .second_valid   (second_valid),
    .second_slot    (second_slot),
    .second_time    (second_time),
    .second_overdue (second_overdue),
    .third_valid    (third_valid),
    .third_slot     (third_slot),
    .third_time     (third_time),
    .third_overdue  (third_overdue),
    .count_step     (grant_popped),
    .offer_valid    (offer_valid),
    .offer_time     (offer_time),
    .offer_source   (offer_source),
    .offer_slot     (offer_slot),
    .offer_overdue  (offer_overdue),
    .offer_count    (offer_count),
    .bound_valid    (offer_bound_valid),
    .bound_time     (offer_bound_time),
    .bound_source   (offer_bound_source),
    .bound_overdue  (offer_bound_overdue),
    .bound_slot     (offer_bound_slot),
    .bound_exact    (offer_bound_exact)
  );

  // Reads and returns
  logic                 payload_read_valid;
  logic [SLOT_BITS:0]   payload_read_address;
  logic                 header_read_valid;
  logic [SLOT_BITS-1:0] header_read_address;
  logic [3:0][63:0]     payload_read_data;
  logic [63:0]          header_read_data;

  read_engine u_read_engine (
    .clk                  (clk),
    .rst_n                (rst_n),
    .grant_valid          (grant_valid_in),
    .grant_play           (grant_play_in),
    .grant_slot           (grant_slot_in),
    .grant_good           (pop_valid),
    .payload_read_valid   (payload_read_valid),
    .payload_read_address (payload_read_address),
    .header_read_valid    (header_read_valid),
    .header_read_address  (header_read_address),
    .payload_read_data    (payload_read_data),
    .header_read_data     (header_read_data),
    .return_valid         (return_valid),
    .return_last          (return_last),
    .return_data          (return_data),
    .return_header        (return_header)
  );

  // SRAMs
  for (genvar k = 0; k < 4; k++) begin : g_payload
    payload_sram u_payload (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read_valid    (payload_read_valid),
      .read_address  (payload_read_address),
      .read_data     (payload_read_data[k]),
      .write_valid   (payload_write_valid[k]),
      .write_address (payload_write_address),
      .write_data    (write_data),
      .write_done    (write_done[k]),
      .write_queued  (write_queued[k]),
      .write_refused (write_refused[k])
    );
  end

  header_sram u_header (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_valid    (header_read_valid),
    .read_address  (header_read_address),
    .read_data     (header_read_data),
    .write_valid   (header_write_valid),
    .write_address (header_write_slot),
    .write_data    (write_data),
    .write_done    (write_done[4]),
    .write_queued  (write_queued[4]),
    .write_refused (write_refused[4])
  );

  // Credits
  credit_counter u_credits (
    .clk           (clk),
    .rst_n         (rst_n),
    .cell_credit   (cell_credit),
    .release_valid (release_valid),
    .link_credit   (link_credit)
  );

`ifndef SYNTHESIS
  // Slots with a refused write since they were taken
  logic [SLOTS-1:0] refused_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_slots <= '0;
    end
    else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (write_refused[4] && header_write_slot == SLOT_BITS'(i))
          refused_slots[i] <= 1'b1;
        else if (write_refused[3:0] != '0 && payload_write_address[SLOT_BITS:1] == SLOT_BITS'(i))
          refused_slots[i] <= 1'b1;
        else if (key_write_valid && key_write_slot == SLOT_BITS'(i))
          refused_slots[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && join_valid)
      assert (!refused_slots[join_slot])
        else $error("slot %0d joins its queue with a refused write", join_slot);
  end
`endif

  // Scan chains are stitched after synthesis
  logic unused_test;

  assign unused_test = ^{test_mode, scan_in};
  assign scan_out = '0;

endmodule
