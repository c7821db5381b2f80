// Offer table: registers every slice's latest offers and events, keeps the grants sent to each slice,
// and reduces each slice to one candidate. The candidate is its lowest offer with no grant
// outstanding, or else its bound, and is grantable while it is an offer or an ungranted exact bound
// and fewer than three grants are outstanding. Any other candidate is a stand-in. For the slice named
// by predict the candidate is taken one step further, as if it had been granted in this cycle.
module offer_table
  import merger_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // slice ports
  input  logic [SLICES-1:0][1:0]             offer_valid,
  input  logic [SLICES-1:0][2*TIME_BITS-1:0] offer_time,
  input  logic [SLICES-1:0][2*SOURCE_BITS-1:0] offer_source,
  input  logic [SLICES-1:0][2*SLOT_BITS-1:0] offer_slot,
  input  logic [SLICES-1:0][1:0]             offer_overdue,
  input  logic [SLICES-1:0][1:0]             offer_count,
  input  logic [SLICES-1:0]                  offer_bound_valid,
  input  logic [SLICES-1:0][TIME_BITS-1:0]   offer_bound_time,
  input  logic [SLICES-1:0][SOURCE_BITS-1:0] offer_bound_source,
  input  logic [SLICES-1:0]                  offer_bound_overdue,
  input  logic [SLICES-1:0][SLOT_BITS-1:0]   offer_bound_slot,
  input  logic [SLICES-1:0]                  offer_bound_exact,
  input  logic [SLICES-1:0][3:0]             slice_event,

  // grant being issued in this cycle
  input  logic [SLICES-1:0]                  issue,
  input  logic [SLICES-1:0][SLOT_BITS-1:0]   issue_slot,
  input  logic [SLICES-1:0]                  predict,

  // candidates
  output logic [SLICES-1:0]                  candidate_valid,
  output logic [SLICES-1:0]                  candidate_grantable,
  output cell_key_t [SLICES-1:0]             candidate_key,
  output logic [SLICES-1:0][SLOT_BITS-1:0]   candidate_slot,
  output logic [SLICES-1:0][SLOT_BITS-1:0]   first_slot,
  output logic [SLICES-1:0][3:0]             event_pulse
);

  // Offer register
  logic [SLICES-1:0][1:0]               valid_q;
  logic [SLICES-1:0][1:0]               count_q;
  logic [SLICES-1:0]                    bound_valid_q;
  logic [SLICES-1:0]                    bound_exact_q;
  logic [SLICES-1:0][2*TIME_BITS-1:0]   time_q;
  logic [SLICES-1:0][2*SOURCE_BITS-1:0] source_q;
  logic [SLICES-1:0][2*SLOT_BITS-1:0]   slot_q;
  logic [SLICES-1:0][1:0]               overdue_q;
  logic [SLICES-1:0][TIME_BITS-1:0]     bound_time_q;
  logic [SLICES-1:0][SOURCE_BITS-1:0]   bound_source_q;
  logic [SLICES-1:0]                    bound_overdue_q;
  logic [SLICES-1:0][SLOT_BITS-1:0]     bound_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      count_q <= '0;
      bound_valid_q <= '0;
      bound_exact_q <= '0;
      event_pulse <= '0;
    end
    else begin
      valid_q <= offer_valid;
      count_q <= offer_count;
      bound_valid_q <= offer_bound_valid;
      bound_exact_q <= offer_bound_exact;
      event_pulse <= slice_event;
    end
  end

  always_ff @(posedge clk) begin
    time_q <= offer_time;
    source_q <= offer_source;
    slot_q <= offer_slot;
    overdue_q <= offer_overdue;
    bound_time_q <= offer_bound_time;
    bound_source_q <= offer_bound_source;
    bound_overdue_q <= offer_bound_overdue;
    bound_slot_q <= offer_bound_slot;
  end

  // Grants sent, and the slots of the last three
  logic [SLICES-1:0][1:0]           sent_q;
  logic [SLICES-1:0][SLOT_BITS-1:0] recent_slot_q;
  logic [SLICES-1:0][SLOT_BITS-1:0] older_slot_q;
  logic [SLICES-1:0][SLOT_BITS-1:0] oldest_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= '0;
    end
    else begin
      for (int k = 0; k < SLICES; k++) begin
        if (issue[k]) begin
          sent_q[k] <= sent_q[k] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (issue[k]) begin
        recent_slot_q[k] <= issue_slot[k];
        older_slot_q[k] <= recent_slot_q[k];
        oldest_slot_q[k] <= older_slot_q[k];
      end
    end
  end

  // Candidate of each slice
  for (genvar k = 0; k < SLICES; k++) begin : g_slice

    logic [1:0]           outstanding;
    logic                 one_out;
    logic                 two_out;
    logic                 three_out;
    logic [SLOT_BITS-1:0] first_slot_seen;
    logic [SLOT_BITS-1:0] second_slot_seen;
    cell_key_t            first_key;
    cell_key_t            second_key;
    cell_key_t            bound_key;
    logic                 first_taken;
    logic                 second_taken;
    logic                 bound_taken;
    logic                 first_usable;
    logic                 second_usable;
    logic                 bound_open;
    logic                 now_first;
    logic                 now_second;
    logic                 now_bound;
    logic                 now_grantable;
    logic                 next_second;
    logic                 next_bound;
    logic                 next_grantable;
    logic                 step;
    logic                 pick_first;
    logic                 pick_second;
    logic                 pick_bound;

    assign outstanding = sent_q[k] - count_q[k];
    assign one_out = outstanding != 2'd0;
    assign two_out = outstanding[1];
    assign three_out = outstanding == 2'd3;

    assign first_slot_seen = slot_q[k][SLOT_BITS-1:0];
    assign second_slot_seen = slot_q[k][2*SLOT_BITS-1:SLOT_BITS];
    assign first_key = '{overdue: overdue_q[k][0], time_stamp: time_q[k][TIME_BITS-1:0], source: source_q[k][SOURCE_BITS-1:0]};
    assign second_key = '{overdue: overdue_q[k][1], time_stamp: time_q[k][2*TIME_BITS-1:TIME_BITS], source: source_q[k][2*SOURCE_BITS-1:SOURCE_BITS]};
    assign bound_key = '{overdue: bound_overdue_q[k], time_stamp: bound_time_q[k], source: bound_source_q[k]};

    // Keys already granted
    assign first_taken = (one_out && first_slot_seen == recent_slot_q[k]) || (two_out && first_slot_seen == older_slot_q[k]) || (three_out && first_slot_seen == oldest_slot_q[k]);
    assign second_taken = (one_out && second_slot_seen == recent_slot_q[k]) || (two_out && second_slot_seen == older_slot_q[k]) || (three_out && second_slot_seen == oldest_slot_q[k]);
    assign bound_taken = (one_out && bound_slot_q[k] == recent_slot_q[k]) || (two_out && bound_slot_q[k] == older_slot_q[k]) || (three_out && bound_slot_q[k] == oldest_slot_q[k]);

    assign first_usable = valid_q[k][0] && !first_taken;
    assign second_usable = valid_q[k][1] && !second_taken;
    assign bound_open = bound_exact_q[k] && !bound_taken;

    // Candidate now. A granted exact bound is also the last key granted, so it stays as the stand-in.
    assign now_first = first_usable;
    assign now_second = !first_usable && second_usable;
    assign now_bound = !first_usable && !second_usable && bound_valid_q[k];
    assign now_grantable = (now_first || now_second || (now_bound && bound_open)) && !three_out;

    // Candidate once the current one is granted
    assign next_second = now_first && second_usable;
    assign next_bound = (now_first && !second_usable) || now_second || now_bound;
    assign next_grantable = (next_second || (next_bound && bound_open && !now_bound)) && !two_out;

    assign step = predict[k] && now_grantable;
    assign pick_first = !step && now_first;
    assign pick_second = step ? next_second : now_second;
    assign pick_bound = (step ? next_bound : now_bound) && bound_valid_q[k];

    assign candidate_valid[k] = pick_first || pick_second || pick_bound;
    assign candidate_grantable[k] = step ? next_grantable : now_grantable;
    assign candidate_key[k] = ({$bits(cell_key_t){pick_first}} & first_key) | ({$bits(cell_key_t){pick_second}} & second_key) | ({$bits(cell_key_t){pick_bound}} & bound_key);
    assign candidate_slot[k] = pick_first ? first_slot_seen : (pick_second ? second_slot_seen : bound_slot_q[k]);
    assign first_slot[k] = now_first ? first_slot_seen : (now_second ? second_slot_seen : bound_slot_q[k]);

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

    // The slice sorts its offers and its bound
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) valid_q[k][1] |-> valid_q[k][0]);
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) &valid_q[k] |-> key_less(first_key, second_key));
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) valid_q[k][1] && bound_valid_q[k] |-> !key_less(bound_key, second_key));
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) bound_exact_q[k] |-> bound_valid_q[k] && valid_q[k][1]);
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) bound_exact_q[k] |-> bound_slot_q[k] != first_slot_seen && bound_slot_q[k] != second_slot_seen);

    // The slice never counts a grant that was not sent
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) offer_count[k] != count_q[k] |-> one_out && offer_count[k] == count_q[k] + 2'd1);

    // At most three grants outstanding, none of them granted again
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) issue[k] |-> !three_out);
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) issue[k] |-> !(one_out && issue_slot[k] == recent_slot_q[k]) && !(two_out && issue_slot[k] == older_slot_q[k]) && !(three_out && issue_slot[k] == oldest_slot_q[k]));
`endif

  end

endmodule
