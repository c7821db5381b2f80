// Merge arbiter: picks the lowest candidate over the eight slices and grants it as a play or a drop.
// The compare stage orders every pair of candidates and checks each against the last played key and
// the due time; the select stage reads those flags and issues at most one grant. Because the flags are
// one cycle old, the select stage handles the grant still in flight: after a play it only drops,
// and after a drop it can play only if the dropped slice was the one predicted a cycle earlier, whose
// candidate the offer table has already moved on.
module merge_arbiter
  import merger_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [TIME_BITS-1:0]             fabric_time,
  input  logic [20:0]                      playout_delay,
  input  logic                             enable,
  input  logic                             play_room,

  // candidates from the offer table
  input  logic [SLICES-1:0]                candidate_valid,
  input  logic [SLICES-1:0]                candidate_grantable,
  input  cell_key_t [SLICES-1:0]           candidate_key,
  input  logic [SLICES-1:0][SLOT_BITS-1:0] candidate_slot,
  input  logic [SLICES-1:0][SLOT_BITS-1:0] first_slot,

  // grant decided in this cycle
  output logic [SLICES-1:0]                issue,
  output logic [SLICES-1:0][SLOT_BITS-1:0] issue_slot,
  output logic                             issue_play,
  output logic [SLICES-1:0]                predict,

  // grant registers
  output logic [SLICES-1:0]                grant_valid,
  output logic [SLICES-1:0]                grant_play,
  output logic [SLICES-1:0][SLOT_BITS-1:0] grant_slot,

  output logic                             duplicate_pulse,
  output logic                             late_pulse,
  output logic                             last_held
);

  localparam int PAIRS = SLICES * SLICES;

  // Due horizon
  logic [TIME_BITS-1:0] horizon_q;

  always_ff @(posedge clk) begin
    horizon_q <= fabric_time - TIME_BITS'(playout_delay);
  end

  // Last played key
  logic [TIME_BITS-1:0]   last_time_q;
  logic [SOURCE_BITS-1:0] last_source_q;
  cell_key_t              last_key;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TIME_BITS-1:0]   last_age;
  /* verilator lint_on UNUSEDSIGNAL */

  assign last_key = '{overdue: 1'b0, time_stamp: last_time_q, source: last_source_q};
  assign last_age = fabric_time - last_time_q;

  // Compare stage
  logic [SLICES-1:0]                valid_q;
  logic [SLICES-1:0]                grantable_q;
  cell_key_t [SLICES-1:0]           key_q;
  logic [SLICES-1:0][SLOT_BITS-1:0] slot_q;
  logic [SLICES-1:0]                same_slot_q;
  logic [SLICES-1:0]                at_last_q;
  logic [SLICES-1:0]                below_last_q;
  logic [SLICES-1:0]                due_q;
  logic [SLICES-1:0]                aged_q;
  logic [PAIRS-1:0]                 ahead_q;
  logic [PAIRS-1:0]                 equal_q;
  logic [SLICES-1:0]                predict_seen_q;
  logic [PAIRS-1:0]                 ahead;
  logic [PAIRS-1:0]                 equal;
  logic [SLICES-1:0]                at_last;
  logic [SLICES-1:0]                below_last;
  logic [SLICES-1:0]                due;
  logic [SLICES-1:0]                aged;
  logic [SLICES-1:0]                same_slot;
  logic [SLICES-1:0][TIME_BITS-1:0] age;

  // Pair order, ties to the lower slice
  always_comb begin
    ahead = '0;
    equal = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int t = s + 1; t < SLICES; t++) begin
        ahead[s*SLICES+t] = !key_less(candidate_key[t], candidate_key[s]);
        equal[s*SLICES+t] = candidate_key[s] == candidate_key[t];
      end
    end
  end

  // A key 2^22 ticks old is dropped as late even before its slice marks it overdue. The last played
  // key is forgotten at that age, so such a key could otherwise play after a later one.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      at_last[s] = last_held && candidate_key[s] == last_key;
      below_last[s] = last_held && key_less(candidate_key[s], last_key);
      due[s] = !time_precedes(horizon_q, candidate_key[s].time_stamp);
      age[s] = fabric_time - candidate_key[s].time_stamp;
      aged[s] = age[s][TIME_BITS-1:TIME_BITS-2] == 2'b01;
      same_slot[s] = first_slot[s] == slot_q[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      grantable_q <= '0;
      predict_seen_q <= '0;
    end
    else begin
      valid_q <= candidate_valid;
      grantable_q <= candidate_grantable;
      predict_seen_q <= predict;
    end
  end

  always_ff @(posedge clk) begin
    key_q <= candidate_key;
    slot_q <= candidate_slot;
    same_slot_q <= same_slot;
    at_last_q <= at_last;
    below_last_q <= below_last;
    due_q <= due;
    aged_q <= aged;
    ahead_q <= ahead;
    equal_q <= equal;
  end

  // Select stage
  logic [SLICES-1:0] in_flight;
  logic              in_flight_any;
  logic              in_flight_play;
  logic              slot_kept;
  logic              verified;
  logic              fresh;
  logic              drops_blocked;
  logic [SLICES-1:0] exclude;
  logic [SLICES-1:0] at_played;
  logic [SLICES-1:0] below_played;
  logic [SLICES-1:0] duplicate;
  logic [SLICES-1:0] drop_type;
  logic [SLICES-1:0] drop_candidate;
  logic [SLICES-1:0] drop_pick;
  logic [SLICES-1:0] lowest;
  logic [SLICES-1:0] play_candidate;
  logic [SLICES-1:0] twin;
  logic [SLICES-1:0] twin_pick;
  logic              any_drop;
  logic              played_last_q;
  logic              issue_play_q;

  assign in_flight = grant_valid;
  assign in_flight_any = |grant_valid;
  assign in_flight_play = issue_play_q;
  assign slot_kept = |(in_flight & same_slot_q);

  // The view is current when nothing is in flight and nothing was predicted, or when the grant in
  // flight is the predicted drop of the slot the view already skipped
  assign verified = in_flight_any && !in_flight_play && (predict_seen_q == in_flight) && slot_kept;
  assign fresh = in_flight_any ? verified : !(|predict_seen_q);
  assign exclude = (in_flight & {SLICES{!verified}}) | (predict_seen_q & {SLICES{!fresh}});

  // A play in flight moved the last played key to that slice's candidate
  assign drops_blocked = in_flight_play && !slot_kept;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      at_played[s] = 1'b0;
      below_played[s] = 1'b0;
      for (int t = 0; t < SLICES; t++) begin
        if (s < t) begin
          at_played[s] = at_played[s] | (in_flight[t] & equal_q[s*SLICES+t]);
          below_played[s] = below_played[s] | (in_flight[t] & ahead_q[s*SLICES+t] & !equal_q[s*SLICES+t]);
        end
        else if (t < s) begin
          at_played[s] = at_played[s] | (in_flight[t] & equal_q[t*SLICES+s]);
          below_played[s] = below_played[s] | (in_flight[t] & !ahead_q[t*SLICES+s]);
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      duplicate[s] = !key_q[s].overdue && (in_flight_play ? at_played[s] : at_last_q[s]);
      drop_type[s] = key_q[s].overdue || aged_q[s] || duplicate[s] || (in_flight_play ? below_played[s] : below_last_q[s]);
    end
  end

  assign drop_candidate = grantable_q & drop_type & ~exclude & {SLICES{enable && !drops_blocked}};
  assign any_drop = |drop_candidate;

  // Lowest candidate of all, stand-ins included
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      lowest[s] = valid_q[s];
      for (int t = 0; t < SLICES; t++) begin
        if (s < t) begin
          lowest[s] = lowest[s] & (!valid_q[t] | ahead_q[s*SLICES+t]);
        end
        else if (t < s) begin
          lowest[s] = lowest[s] & (!valid_q[t] | !ahead_q[t*SLICES+s]);
        end
      end
    end
  end

  assign play_candidate = lowest & grantable_q & ~drop_type & due_q & {SLICES{fresh && enable && play_room && !played_last_q && !any_drop}};

  // Drop the predicted slice first, else the lowest numbered one
  always_comb begin
    drop_pick = '0;
    if (|(drop_candidate & predict)) begin
      drop_pick = predict;
    end
    else begin
      for (int s = SLICES - 1; s >= 0; s--) begin
        if (drop_candidate[s]) begin
          drop_pick = SLICES'(1) << s;
        end
      end
    end
  end

  assign issue = any_drop ? drop_pick : play_candidate;
  assign issue_play = |play_candidate;

  // A slice is only ever granted its own candidate
  assign issue_slot = slot_q;

  // After a play, predict the drop of its twin in the next cycle
  always_comb begin
    for (int t = 0; t < SLICES; t++) begin
      twin[t] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        if (s < t) begin
          twin[t] = twin[t] | (play_candidate[s] & equal_q[s*SLICES+t]);
        end
        else if (t < s) begin
          twin[t] = twin[t] | (play_candidate[s] & equal_q[t*SLICES+s]);
        end
      end
    end
  end

  always_comb begin
    twin_pick = '0;
    for (int t = SLICES - 1; t >= 0; t--) begin
      if (twin[t] && grantable_q[t] && !exclude[t]) begin
        twin_pick = SLICES'(1) << t;
      end
    end
  end

  // Grant registers and state
  logic [TIME_BITS-1:0]   issue_time;
  logic [SOURCE_BITS-1:0] issue_source;

  always_comb begin
    issue_time = '0;
    issue_source = '0;
    for (int s = 0; s < SLICES; s++) begin
      issue_time = issue_time | ({TIME_BITS{play_candidate[s]}} & key_q[s].time_stamp);
      issue_source = issue_source | ({SOURCE_BITS{play_candidate[s]}} & key_q[s].source);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      predict <= '0;
      played_last_q <= 1'b0;
      issue_play_q <= 1'b0;
      last_held <= 1'b0;
      duplicate_pulse <= 1'b0;
      late_pulse <= 1'b0;
    end
    else begin
      grant_valid <= issue;
      predict <= twin_pick;
      played_last_q <= issue_play;
      issue_play_q <= issue_play;
      duplicate_pulse <= |(drop_pick & duplicate) && any_drop;
      late_pulse <= |(drop_pick & ~duplicate) && any_drop;
      if (issue_play) begin
        last_held <= 1'b1;
      end
      else if (last_age[TIME_BITS-1:TIME_BITS-2] == 2'b01) begin
        last_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_play <= {SLICES{issue_play}};
    grant_slot <= slot_q;
    if (issue_play) begin
      last_time_q <= issue_time;
      last_source_q <= issue_source;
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

  // One grant per cycle, one play per two cycles
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0(issue));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) issue_play |-> !played_last_q);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) issue_play |-> $onehot(issue));

  // Played keys rise
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) issue_play && last_held |-> key_less(last_key, '{overdue: 1'b0, time_stamp: issue_time, source: issue_source}));
`endif

endmodule
