// Each source queue is a linked list with its head, second, third and tail slots in registers
// and the keys of all four beside them. A grant is checked against the heads in one cycle and
// popped in the next, where the third moves up to the second and the next-slot table and the key
// table give the new third. A cell joining the popped source in that same cycle is forwarded into
// the place the pop leaves free, which is the head, the second or the third depending on the
// queue length.
module source_queues
  import merger_pkg::*;
#(
  parameter int SOURCES = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // grant check
  input  logic                              grant_valid,
  input  logic [SLOT_BITS-1:0]              grant_slot,
  output logic                              pop_valid,
  output logic [SLOT_BITS-1:0]              pop_slot,
  output logic                              event_bad_grant,

  // join
  input  logic                              join_valid,
  input  logic [SOURCE_BITS-1:0]            join_source,
  input  logic [SLOT_BITS-1:0]              join_slot,
  input  logic [TIME_BITS-1:0]              join_time,
  input  logic                              join_overdue,

  // key table and next-slot table
  output logic [SLOT_BITS-1:0]              refill_slot,
  input  logic [SLOT_BITS-1:0]              refill_next,
  input  logic [TIME_BITS-1:0]              refill_time,
  input  logic                              refill_overdue,
  output logic                              chain_valid,
  output logic [SLOT_BITS-1:0]              chain_slot,
  output logic [SLOT_BITS-1:0]              chain_next,

  // overdue sweep
  input  logic                              sweep_set,
  input  logic [SLOT_BITS-1:0]              sweep_slot,

  // queue state
  output logic [SOURCES-1:0]                head_valid,
  output logic [SOURCES-1:0][SLOT_BITS-1:0] head_slot,
  output logic [SOURCES-1:0][TIME_BITS-1:0] head_time,
  output logic [SOURCES-1:0]                head_overdue,
  output logic [SOURCES-1:0]                second_valid,
  output logic [SOURCES-1:0][SLOT_BITS-1:0] second_slot,
  output logic [SOURCES-1:0][TIME_BITS-1:0] second_time,
  output logic [SOURCES-1:0]                second_overdue,
  output logic [SOURCES-1:0]                third_valid,
  output logic [SOURCES-1:0][SLOT_BITS-1:0] third_slot,
  output logic [SOURCES-1:0][TIME_BITS-1:0] third_time,
  output logic [SOURCES-1:0]                third_overdue,
  output logic [SOURCES-1:0][SLOT_BITS-1:0] tail_slot,
  output logic [SOURCES-1:0][TIME_BITS-1:0] tail_time
);

  // Grant check against the heads as they stand after the pop in flight
  logic [SOURCES-1:0] pop_select;
  logic [SOURCES-1:0] match;
  logic [SOURCES-1:0] popping;

  assign popping = pop_valid ? pop_select : '0;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      if (popping[s])
        match[s] = second_valid[s] && second_slot[s] == grant_slot;
      else
        match[s] = head_valid[s] && head_slot[s] == grant_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      event_bad_grant <= 1'b0;
    end
    else begin
      pop_valid <= grant_valid && match != '0;
      event_bad_grant <= grant_valid && match == '0;
    end
  end

  always_ff @(posedge clk) begin
    pop_select <= match;
    pop_slot <= grant_slot;
  end

  // Reads for the popped source
  logic [SLOT_BITS-1:0] popped_tail;
  logic more_than_three;

  always_comb begin
    refill_slot = '0;
    popped_tail = '0;
    for (int s = 0; s < SOURCES; s++) begin
      refill_slot = refill_slot | (pop_select[s] ? third_slot[s] : '0);
      popped_tail = popped_tail | (pop_select[s] ? tail_slot[s] : '0);
    end
    more_than_three = refill_slot != popped_tail;
  end

  // Join
  logic [SOURCES-1:0] joining;
  logic join_marked;
  logic [SLOT_BITS-1:0] join_tail;
  logic [SOURCES-1:0] join_deep;

  always_comb begin
    for (int s = 0; s < SOURCES; s++)
      joining[s] = join_valid && join_source == SOURCE_BITS'(s);
  end

  assign join_marked = join_overdue | (sweep_set && sweep_slot == join_slot);

  always_comb begin
    join_tail = '0;
    join_deep = '0;
    for (int s = 0; s < SOURCES; s++) begin
      join_tail = join_tail | (joining[s] ? tail_slot[s] : '0);
      join_deep[s] = joining[s] & third_valid[s];
    end
  end

  // The tail gets its successor once the queue reaches past its third cell
  assign chain_valid = join_deep != '0;
  assign chain_slot = join_tail;
  assign chain_next = join_slot;

  // Next state of each queue
  logic [SOURCES-1:0]                head_valid_next;
  logic [SOURCES-1:0][SLOT_BITS-1:0] head_slot_next;
  logic [SOURCES-1:0][TIME_BITS-1:0] head_time_next;
  logic [SOURCES-1:0]                head_overdue_next;
  logic [SOURCES-1:0]                second_valid_next;
  logic [SOURCES-1:0][SLOT_BITS-1:0] second_slot_next;
  logic [SOURCES-1:0][TIME_BITS-1:0] second_time_next;
  logic [SOURCES-1:0]                second_overdue_next;
  logic [SOURCES-1:0]                third_valid_next;
  logic [SOURCES-1:0][SLOT_BITS-1:0] third_slot_next;
  logic [SOURCES-1:0][TIME_BITS-1:0] third_time_next;
  logic [SOURCES-1:0]                third_overdue_next;
  logic [SOURCES-1:0]                head_swept;
  logic [SOURCES-1:0]                second_swept;
  logic [SOURCES-1:0]                third_swept;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      head_swept[s] = sweep_set && sweep_slot == head_slot[s];
      second_swept[s] = sweep_set && sweep_slot == second_slot[s];
      third_swept[s] = sweep_set && sweep_slot == third_slot[s];

      head_valid_next[s] = head_valid[s];
      head_slot_next[s] = head_slot[s];
      head_time_next[s] = head_time[s];
      head_overdue_next[s] = head_overdue[s] | head_swept[s];
      second_valid_next[s] = second_valid[s];
      second_slot_next[s] = second_slot[s];
      second_time_next[s] = second_time[s];
      second_overdue_next[s] = second_overdue[s] | second_swept[s];
      third_valid_next[s] = third_valid[s];
      third_slot_next[s] = third_slot[s];
      third_time_next[s] = third_time[s];
      third_overdue_next[s] = third_overdue[s] | third_swept[s];

      if (popping[s]) begin
        if (!second_valid[s]) begin
          head_valid_next[s] = joining[s];
          head_slot_next[s] = join_slot;
          head_time_next[s] = join_time;
          head_overdue_next[s] = join_marked;
        end
        else begin
          head_slot_next[s] = second_slot[s];
          head_time_next[s] = second_time[s];
          head_overdue_next[s] = second_overdue[s] | second_swept[s];
          if (!third_valid[s]) begin
            second_valid_next[s] = joining[s];
            second_slot_next[s] = join_slot;
            second_time_next[s] = join_time;
            second_overdue_next[s] = join_marked;
          end
          else begin
            second_slot_next[s] = third_slot[s];
            second_time_next[s] = third_time[s];
            second_overdue_next[s] = third_overdue[s] | third_swept[s];
            if (more_than_three) begin
              third_slot_next[s] = refill_next;
              third_time_next[s] = refill_time;
              third_overdue_next[s] = refill_overdue;
            end
            else begin
              third_valid_next[s] = joining[s];
              third_slot_next[s] = join_slot;
              third_time_next[s] = join_time;
              third_overdue_next[s] = join_marked;
            end
          end
        end
      end
      else if (joining[s]) begin
        if (!head_valid[s]) begin
          head_valid_next[s] = 1'b1;
          head_slot_next[s] = join_slot;
          head_time_next[s] = join_time;
          head_overdue_next[s] = join_marked;
        end
        else if (!second_valid[s]) begin
          second_valid_next[s] = 1'b1;
          second_slot_next[s] = join_slot;
          second_time_next[s] = join_time;
          second_overdue_next[s] = join_marked;
        end
        else if (!third_valid[s]) begin
          third_valid_next[s] = 1'b1;
          third_slot_next[s] = join_slot;
          third_time_next[s] = join_time;
          third_overdue_next[s] = join_marked;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      second_valid <= '0;
      third_valid <= '0;
    end
    else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      third_valid <= third_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    head_slot <= head_slot_next;
    head_time <= head_time_next;
    head_overdue <= head_overdue_next;
    second_slot <= second_slot_next;
    second_time <= second_time_next;
    second_overdue <= second_overdue_next;
    third_slot <= third_slot_next;
    third_time <= third_time_next;
    third_overdue <= third_overdue_next;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (joining[s]) begin
        tail_slot[s] <= join_slot;
        tail_time[s] <= join_time;
      end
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
      if (pop_valid)
        assert ($onehot(pop_select))
          else $error("pop names more than one source");
      for (int s = 0; s < SOURCES; s++) begin
        if (popping[s])
          assert (head_valid[s])
            else $error("pop of an empty queue, source %0d", s);
        assert (!second_valid[s] || head_valid[s])
          else $error("second without head, source %0d", s);
        assert (!third_valid[s] || second_valid[s])
          else $error("third without second, source %0d", s);
      end
    end
  end
`endif

endmodule
