// The slice tournament finds the three lowest source heads, each carrying its own second, and
// the lowest head also carries its third. From them it picks the two offers and the bound, which
// is always exactly the third lowest key, with its slot. A second always ranks below its own head,
// so the two lowest keys are the lowest head and the lower of its second and the next head, and
// the third lowest follows the same way. The first stage sorts blocks of four sources with all
// their compares in parallel and merges pairs of blocks, the later stages merge on up to the root,
// and the last also picks the offers and the bound into the offer register.
module slice_tournament
  import merger_pkg::*;
#(
  parameter int SOURCES = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // leaves
  input  logic [SOURCES-1:0]                head_valid,
  input  logic [SOURCES-1:0][SLOT_BITS-1:0] head_slot,
  input  logic [SOURCES-1:0][TIME_BITS-1:0] head_time,
  input  logic [SOURCES-1:0]                head_overdue,
  input  logic [SOURCES-1:0]                second_valid,
  input  logic [SOURCES-1:0][SLOT_BITS-1:0] second_slot,
  input  logic [SOURCES-1:0][TIME_BITS-1:0] second_time,
  input  logic [SOURCES-1:0]                second_overdue,
  input  logic [SOURCES-1:0]                third_valid,
  input  logic [SOURCES-1:0][SLOT_BITS-1:0] third_slot,
  input  logic [SOURCES-1:0][TIME_BITS-1:0] third_time,
  input  logic [SOURCES-1:0]                third_overdue,

  // one grant reflected in the leaves from this cycle on
  input  logic                              count_step,

  // offer register
  output logic [1:0]                        offer_valid,
  output logic [2*TIME_BITS-1:0]            offer_time,
  output logic [2*SOURCE_BITS-1:0]          offer_source,
  output logic [2*SLOT_BITS-1:0]            offer_slot,
  output logic [1:0]                        offer_overdue,
  output logic [1:0]                        offer_count,
  output logic                              bound_valid,
  output logic [TIME_BITS-1:0]              bound_time,
  output logic [SOURCE_BITS-1:0]            bound_source,
  output logic                              bound_overdue,
  output logic [SLOT_BITS-1:0]              bound_slot,
  output logic                              bound_exact
);

  localparam int LEVELS = $clog2(SOURCES);
  localparam int LEAVES = 1 << LEVELS;

  typedef struct packed {
    logic valid;
    cell_key_t key;
    logic [SLOT_BITS-1:0] slot;
  } entry_t;

  typedef struct packed {
    logic valid;
    logic overdue;
    logic [TIME_BITS-1:0] time_stamp;
    logic [SLOT_BITS-1:0] slot;
  } follower_t;

  typedef struct packed {
    entry_t head;
    follower_t second;
  } leader_t;

  typedef struct packed {
    leader_t leader;
    follower_t third;
  } leaf_t;

  // Only the lowest head's third can be the bound, so only rank 1 carries one
  typedef struct packed {
    leader_t rank1;
    follower_t rank1_third;
    leader_t rank2;
    entry_t rank3;
  } group_t;

  // Invalid entries sort above every valid one
  function automatic logic entry_less(input logic a_valid, input cell_key_t a_key, input logic b_valid, input cell_key_t b_key);
    return a_valid && (!b_valid || key_less(a_key, b_key));
  endfunction

  function automatic entry_t follower_entry(input follower_t second, input logic [SOURCE_BITS-1:0] source);
    entry_t entry;
    entry.valid = second.valid;
    entry.key.overdue = second.overdue;
    entry.key.time_stamp = second.time_stamp;
    entry.key.source = source;
    entry.slot = second.slot;
    return entry;
  endfunction

  // Three lowest of two sorted groups
  function automatic group_t merge(input group_t a, input group_t b);
    group_t c;
    logic a1_b1;
    logic a1_b2;
    logic a2_b1;
    logic a2_b2;
    logic a1_b3;
    logic a3_b1;
    a1_b1 = entry_less(a.rank1.head.valid, a.rank1.head.key, b.rank1.head.valid, b.rank1.head.key);
    a1_b2 = entry_less(a.rank1.head.valid, a.rank1.head.key, b.rank2.head.valid, b.rank2.head.key);
    a2_b1 = entry_less(a.rank2.head.valid, a.rank2.head.key, b.rank1.head.valid, b.rank1.head.key);
    a2_b2 = entry_less(a.rank2.head.valid, a.rank2.head.key, b.rank2.head.valid, b.rank2.head.key);
    a1_b3 = entry_less(a.rank1.head.valid, a.rank1.head.key, b.rank3.valid, b.rank3.key);
    a3_b1 = entry_less(a.rank3.valid, a.rank3.key, b.rank1.head.valid, b.rank1.head.key);
    if (a1_b1) begin
      c.rank1 = a.rank1;
      c.rank1_third = a.rank1_third;
      if (a2_b1) begin
        c.rank2 = a.rank2;
        c.rank3 = a3_b1 ? a.rank3 : b.rank1.head;
      end
      else begin
        c.rank2 = b.rank1;
        c.rank3 = a2_b2 ? a.rank2.head : b.rank2.head;
      end
    end
    else begin
      c.rank1 = b.rank1;
      c.rank1_third = b.rank1_third;
      if (a1_b2) begin
        c.rank2 = a.rank1;
        c.rank3 = a2_b2 ? a.rank2.head : b.rank2.head;
      end
      else begin
        c.rank2 = b.rank2;
        c.rank3 = a1_b3 ? a.rank1.head : b.rank3;
      end
    end
    return c;
  endfunction

  // Lowest three of four leaves, from all six compares at once
  function automatic group_t sort_four(input leaf_t leaf0, input leaf_t leaf1, input leaf_t leaf2, input leaf_t leaf3);
    leaf_t leaf [4];
    logic [3:0][3:0] ahead;
    logic [3:0][1:0] place;
    group_t c;
    leaf[0] = leaf0;
    leaf[1] = leaf1;
    leaf[2] = leaf2;
    leaf[3] = leaf3;
    ahead = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        ahead[j][i] = entry_less(leaf[j].leader.head.valid, leaf[j].leader.head.key, leaf[i].leader.head.valid, leaf[i].leader.head.key);
        ahead[i][j] = !ahead[j][i];
      end
    end
    for (int i = 0; i < 4; i++)
      place[i] = 2'(ahead[0][i]) + 2'(ahead[1][i]) + 2'(ahead[2][i]) + 2'(ahead[3][i]);
    c = '0;
    for (int i = 0; i < 4; i++) begin
      if (place[i] == 2'd0) begin
        c.rank1 = c.rank1 | leaf[i].leader;
        c.rank1_third = c.rank1_third | leaf[i].third;
      end
      if (place[i] == 2'd1)
        c.rank2 = c.rank2 | leaf[i].leader;
      if (place[i] == 2'd2)
        c.rank3 = c.rank3 | leaf[i].leader.head;
    end
    return c;
  endfunction

  // Every stage takes two compare levels, counting the blocks as one and the offer choice as one.
  // With 32 leaves the root is registered, with 64 the nodes below it.
  function automatic logic staged(input int depth);
    return depth == LEVELS - 3 || depth == LEVELS - 5;
  endfunction

  localparam int BLOCKS = LEAVES / 4;

  if (SOURCES < 17 || SOURCES > 64) begin : g_range
    $error("slice_tournament is staged for 17 to 64 sources");
  end

  // Tree in heap order: node i merges 2i and 2i+1, block node BLOCKS+b sorts leaves 4b to 4b+3
  leaf_t leaf [LEAVES];
  group_t node_value [1:2*BLOCKS-1] /* verilator split_var */;
  group_t node_out [2:2*BLOCKS-1] /* verilator split_var */;

  for (genvar s = 0; s < LEAVES; s++) begin : g_leaf
    if (s < SOURCES) begin : g_used
      // A key counts as overdue only while every key ahead of it in its queue does, so that
      // the sweep, which marks slots in any order, never lets it pass them.
      always_comb begin
        leaf[s].leader.head.valid = head_valid[s];
        leaf[s].leader.head.key.overdue = head_overdue[s];
        leaf[s].leader.head.key.time_stamp = head_time[s];
        leaf[s].leader.head.key.source = SOURCE_BITS'(s);
        leaf[s].leader.head.slot = head_slot[s];
        leaf[s].leader.second.valid = second_valid[s];
        leaf[s].leader.second.overdue = second_overdue[s] & head_overdue[s];
        leaf[s].leader.second.time_stamp = second_time[s];
        leaf[s].leader.second.slot = second_slot[s];
        leaf[s].third.valid = third_valid[s];
        leaf[s].third.overdue = third_overdue[s] & second_overdue[s] & head_overdue[s];
        leaf[s].third.time_stamp = third_time[s];
        leaf[s].third.slot = third_slot[s];
      end
    end
    else begin : g_unused
      assign leaf[s] = '0;
    end
  end

  for (genvar i = 1; i < 2 * BLOCKS; i++) begin : g_node
    localparam int DEPTH = $clog2(i + 1) - 1;
    if (i >= BLOCKS) begin : g_block
      assign node_value[i] = sort_four(leaf[4*(i-BLOCKS)], leaf[4*(i-BLOCKS)+1], leaf[4*(i-BLOCKS)+2], leaf[4*(i-BLOCKS)+3]);
    end
    else begin : g_merge
      assign node_value[i] = merge(node_out[2*i], node_out[2*i+1]);
    end
    if (i > 1) begin : g_link
      if (staged(DEPTH)) begin : g_stage
        always_ff @(posedge clk) begin
          node_out[i] <= node_value[i];
        end
      end
      else begin : g_wire
        assign node_out[i] = node_value[i];
      end
    end
  end

  // Root selection
  group_t root;

  if (staged(0)) begin : g_root_stage
    always_ff @(posedge clk) begin
      root <= node_value[1];
    end
  end
  else begin : g_root_wire
    assign root = node_value[1];
  end

  entry_t lowest_head;
  entry_t lowest_second;
  entry_t lowest_third;
  entry_t middle_head;
  entry_t middle_second;
  entry_t third_head;
  logic same_source;
  logic third_below_middle;
  logic first_below_middle;
  logic first_below_third;
  logic middle_below_third;
  entry_t offer_low;
  entry_t offer_high;
  logic bound_entry_valid;
  cell_key_t bound_key;
  logic [SLOT_BITS-1:0] bound_entry_slot;

  always_comb begin
    lowest_head = root.rank1.head;
    lowest_second = follower_entry(root.rank1.second, root.rank1.head.key.source);
    lowest_third = follower_entry(root.rank1_third, root.rank1.head.key.source);
    middle_head = root.rank2.head;
    middle_second = follower_entry(root.rank2.second, root.rank2.head.key.source);
    third_head = root.rank3;
    same_source = entry_less(lowest_second.valid, lowest_second.key, middle_head.valid, middle_head.key);
    third_below_middle = entry_less(lowest_third.valid, lowest_third.key, middle_head.valid, middle_head.key);
    first_below_middle = entry_less(lowest_second.valid, lowest_second.key, middle_second.valid, middle_second.key);
    first_below_third = entry_less(lowest_second.valid, lowest_second.key, third_head.valid, third_head.key);
    middle_below_third = entry_less(middle_second.valid, middle_second.key, third_head.valid, third_head.key);
    offer_low = lowest_head;
    offer_high = same_source ? lowest_second : middle_head;

    if (same_source) begin
      bound_entry_valid = third_below_middle ? lowest_third.valid : middle_head.valid;
      bound_key = third_below_middle ? lowest_third.key : middle_head.key;
      bound_entry_slot = third_below_middle ? lowest_third.slot : middle_head.slot;
    end
    else if (first_below_middle) begin
      bound_entry_valid = first_below_third ? lowest_second.valid : third_head.valid;
      bound_key = first_below_third ? lowest_second.key : third_head.key;
      bound_entry_slot = first_below_third ? lowest_second.slot : third_head.slot;
    end
    else begin
      bound_entry_valid = middle_below_third ? middle_second.valid : third_head.valid;
      bound_key = middle_below_third ? middle_second.key : third_head.key;
      bound_entry_slot = middle_below_third ? middle_second.slot : third_head.slot;
    end
  end

  // Count pipeline, one register for each tree stage
  logic [1:0] count_steps;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_steps <= '0;
    else
      count_steps <= {count_steps[0], count_step};
  end

  // Offer register, zero where not valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= '0;
      offer_time <= '0;
      offer_source <= '0;
      offer_slot <= '0;
      offer_overdue <= '0;
      offer_count <= '0;
      bound_valid <= 1'b0;
      bound_time <= '0;
      bound_source <= '0;
      bound_overdue <= 1'b0;
      bound_slot <= '0;
      bound_exact <= 1'b0;
    end
    else begin
      offer_valid <= {offer_high.valid, offer_low.valid};
      offer_time <= {offer_high.valid ? offer_high.key.time_stamp : '0, offer_low.valid ? offer_low.key.time_stamp : '0};
      offer_source <= {offer_high.valid ? offer_high.key.source : '0, offer_low.valid ? offer_low.key.source : '0};
      offer_slot <= {offer_high.valid ? offer_high.slot : '0, offer_low.valid ? offer_low.slot : '0};
      offer_overdue <= {offer_high.valid & offer_high.key.overdue, offer_low.valid & offer_low.key.overdue};
      offer_count <= offer_count + {1'b0, count_steps[1]};
      bound_valid <= bound_entry_valid;
      bound_time <= bound_entry_valid ? bound_key.time_stamp : '0;
      bound_source <= bound_entry_valid ? bound_key.source : '0;
      bound_overdue <= bound_entry_valid & bound_key.overdue;
      bound_slot <= bound_entry_valid ? bound_entry_slot : '0;
      bound_exact <= bound_entry_valid;
    end
  end

endmodule
