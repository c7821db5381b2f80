// The link receiver frames the registered link beats into cells, takes a slot at each start, writes
// the beats to the SRAM buffers and checks the header one cycle later. A good cell waits until
// every word queued ahead of its last one has reached its SRAM and then joins its source queue.
// A cell with a bad key or with a write that its SRAM buffer refused is discarded at its last beat.
// A cell cut short by a new start hands its slot to the new cell, so slots are taken at most once
// every nine cycles.
module link_receiver
  import merger_pkg::*;
#(
  parameter int SOURCES = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [TIME_BITS-1:0]              slice_time,

  // link input register
  input  logic                              beat_valid,
  input  logic                              beat_sop,
  input  logic [63:0]                       beat_data,

  // free map
  input  logic                              next_free_valid,
  input  logic [SLOT_BITS-1:0]              next_free_slot,
  output logic                              take_valid,
  output logic [SLOT_BITS-1:0]              take_slot,
  output logic                              discard_valid,
  output logic [SLOT_BITS-1:0]              discard_slot,
  output logic                              cell_credit,

  // key table
  output logic                              key_write_valid,
  output logic [SLOT_BITS-1:0]              key_write_slot,
  output logic [TIME_BITS-1:0]              key_write_time,
  output logic [SLOT_BITS-1:0]              tail_mark_slot,
  input  logic                              tail_mark,
  input  logic                              sweep_set,
  input  logic [SLOT_BITS-1:0]              sweep_slot,

  // source queue tails
  input  logic [SOURCES-1:0]                queue_valid,
  input  logic [SOURCES-1:0][SLOT_BITS-1:0] tail_slot,
  input  logic [SOURCES-1:0][TIME_BITS-1:0] tail_time,

  // SRAM writes, header on buffer 4
  output logic                              header_write_valid,
  output logic [SLOT_BITS-1:0]              header_write_slot,
  output logic [3:0]                        payload_write_valid,
  output logic [SLOT_BITS:0]                payload_write_address,
  output logic [63:0]                       write_data,
  input  logic [4:0]                        write_done,
  input  logic [4:0][1:0]                   write_queued,
  input  logic [4:0]                        write_refused,

  // join
  output logic                              join_valid,
  output logic [SOURCE_BITS-1:0]            join_source,
  output logic [SLOT_BITS-1:0]              join_slot,
  output logic [TIME_BITS-1:0]              join_time,
  output logic                              join_overdue,

  // events
  output logic                              event_malformed,
  output logic                              event_overflow,
  output logic                              event_bad_key
);

  // Framing state
  logic                   in_cell;
  logic [2:0]             payload_index;
  logic [SLOT_BITS-1:0]   cell_slot;
  logic                   cell_holds_slot;
  logic                   cell_bad;
  logic                   cell_refused;
  logic [TIME_BITS-1:0]   cell_time;
  logic [SOURCE_BITS-1:0] cell_source;

  logic                   start;
  logic                   payload;
  logic                   stray;
  logic                   cut;
  logic                   reuse;
  logic                   fresh;
  logic                   overflow;
  logic [SLOT_BITS-1:0]   start_slot;
  logic                   start_holds;
  logic                   last;
  logic                   refused;
  logic                   finish_good;
  logic                   finish_bad;
  logic                   verdict_bad;

  assign start = beat_valid && beat_sop;
  assign payload = beat_valid && !beat_sop && in_cell;
  assign stray = beat_valid && !beat_sop && !in_cell;
  assign cut = start && in_cell;
  assign reuse = cut && cell_holds_slot;
  assign fresh = start && !reuse;
  assign overflow = fresh && !next_free_valid;
  assign start_slot = reuse ? cell_slot : next_free_slot;
  assign start_holds = reuse || next_free_valid;
  assign last = payload && payload_index == 3'd7;
  assign refused = write_refused != '0;
  assign finish_good = last && cell_holds_slot && !cell_bad && !refused;
  assign finish_bad = last && cell_holds_slot && (cell_bad || refused);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_cell <= 1'b0;
      cell_holds_slot <= 1'b0;
      cell_bad <= 1'b0;
      cell_refused <= 1'b0;
    end
    else begin
      if (start) begin
        in_cell <= 1'b1;
        cell_holds_slot <= start_holds;
      end
      else if (last) begin
        in_cell <= 1'b0;
      end

      // The header write of a start belongs to the new cell
      if (start) begin
        cell_bad <= refused;
        cell_refused <= refused;
      end
      else begin
        cell_bad <= cell_bad || verdict_bad || refused;
        cell_refused <= cell_refused || refused;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      payload_index <= 3'd0;
      cell_slot <= start_slot;
      cell_time <= beat_data[TIME_BITS-1:0];
      cell_source <= beat_data[TIME_BITS+SOURCE_BITS-1:TIME_BITS];
    end
    else if (payload) begin
      payload_index <= payload_index + 3'd1;
    end
  end

  // Slot and stores
  assign take_valid = fresh && next_free_valid;
  assign take_slot = next_free_slot;
  assign discard_valid = finish_bad;
  assign discard_slot = cell_slot;

  // A cut cell hands its slot on but still returns the credit it was sent on
  assign cell_credit = finish_bad || reuse;

  assign key_write_valid = start && start_holds;
  assign key_write_slot = start_slot;
  assign key_write_time = beat_data[TIME_BITS-1:0];

  assign header_write_valid = start && start_holds;
  assign header_write_slot = start_slot;
  assign write_data = beat_data;

  // Payload beat k+1 goes to SRAM k mod 4, word k / 4 of the slot. A cell already known to be
  // bad writes no more beats, to leave the buffer entries to the next cell.
  always_comb begin
    payload_write_valid = '0;
    payload_write_valid[payload_index[1:0]] = payload && cell_holds_slot && !cell_bad;
    payload_write_address = {cell_slot, payload_index[2]};
  end

  // Header check, first half: range, window and the key to follow
  logic [TIME_BITS-1:0]   header_time;
  logic [SOURCE_BITS-1:0] header_source;
  logic [TIME_BITS-1:0]   header_age;
  logic                   queue_found;
  logic [TIME_BITS-1:0]   queue_tail_time;
  logic                   pending_valid;
  logic [SLOT_BITS-1:0]   pending_slot;
  logic [TIME_BITS-1:0]   pending_time;
  logic [SOURCE_BITS-1:0] pending_source;
  logic                   pending_overdue;
  logic                   pending_same;

  assign header_time = beat_data[TIME_BITS-1:0];
  assign header_source = beat_data[TIME_BITS+SOURCE_BITS-1:TIME_BITS];
  assign header_age = slice_time - header_time;

  always_comb begin
    queue_found = 1'b0;
    queue_tail_time = '0;
    tail_mark_slot = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (header_source == SOURCE_BITS'(s)) begin
        queue_found = queue_valid[s];
        queue_tail_time = tail_time[s];
        tail_mark_slot = tail_slot[s];
      end
    end
  end

  assign pending_same = pending_valid && pending_source == header_source;

  logic                   check_valid;
  logic                   check_source_bad;
  logic                   check_window_bad;
  logic                   check_follow;
  logic [TIME_BITS-1:0]   check_follow_time;
  logic                   check_follow_overdue;
  logic [TIME_BITS-1:0]   check_time;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= start && start_holds;
  end

  always_ff @(posedge clk) begin
    check_source_bad <= header_source >= SOURCE_BITS'(SOURCES);
    check_window_bad <= header_age >= TIME_BITS'(OVERDUE_AGE);
    check_follow <= pending_same || queue_found;
    check_follow_time <= pending_same ? pending_time : queue_tail_time;
    check_follow_overdue <= pending_same ? pending_overdue : tail_mark;
    check_time <= header_time;
  end

  // Header check, second half: the key must come strictly after its source's last one
  logic order_bad;

  assign order_bad = check_follow && !check_follow_overdue && !time_precedes(check_follow_time, check_time);
  assign verdict_bad = check_valid && (check_source_bad || check_window_bad || order_bad);

  // Complete cells wait for their words to reach the SRAMs
  logic [4:0][1:0] pending_words;
  logic            words_written;

  always_comb begin
    words_written = 1'b1;
    for (int k = 0; k < 5; k++) begin
      if (pending_words[k] != 2'd0)
        words_written = 1'b0;
    end
  end

  assign join_valid = pending_valid && words_written;
  assign join_source = pending_source;
  assign join_slot = pending_slot;
  assign join_time = pending_time;
  assign join_overdue = pending_overdue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end
    else begin
      if (finish_good)
        pending_valid <= 1'b1;
      else if (join_valid)
        pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_good) begin
      pending_slot <= cell_slot;
      pending_time <= cell_time;
      pending_source <= cell_source;
      pending_overdue <= 1'b0;
      pending_words <= write_queued;
    end
    else begin
      if (sweep_set && sweep_slot == pending_slot)
        pending_overdue <= 1'b1;
      for (int k = 0; k < 5; k++) begin
        if (write_done[k] && pending_words[k] != 2'd0)
          pending_words[k] <= pending_words[k] - 2'd1;
      end
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_malformed <= 1'b0;
      event_overflow <= 1'b0;
      event_bad_key <= 1'b0;
    end
    else begin
      event_malformed <= cut || stray;
      event_overflow <= overflow || (finish_bad && (cell_refused || refused));
      event_bad_key <= verdict_bad;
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
      assert (!(finish_good && pending_valid && !join_valid))
        else $error("cell complete while the previous one still waits to join");
      assert (!(finish_good && cell_refused))
        else $error("write buffer overflow: a cell with a refused write completes as good");
    end
  end
`endif

endmodule
