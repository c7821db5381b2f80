// Shared sizes, the cell key and its ordering
package merger_pkg;

  localparam int TIME_BITS = 24;
  localparam int SOURCE_BITS = 6;
  localparam int SLOTS = 128;
  localparam int SLOT_BITS = 7;
  localparam int SLICES = 8;
  localparam int OVERDUE_AGE = 1 << 22;

  typedef struct packed {
    logic overdue;
    logic [TIME_BITS-1:0] time_stamp;
    logic [SOURCE_BITS-1:0] source;
  } cell_key_t;

  // Timestamps compare modulo 2^24 within a half range
  function automatic logic time_precedes(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] difference;
    difference = b - a;
    return (difference != '0) && !difference[TIME_BITS-1];
  endfunction

  // Overdue keys sort below all others; among them the order is free
  function automatic logic key_less(input cell_key_t a, input cell_key_t b);
    logic same_time;
    same_time = a.time_stamp == b.time_stamp;
    if (a.overdue != b.overdue)
      return a.overdue;
    if (same_time)
      return a.source < b.source;
    return time_precedes(a.time_stamp, b.time_stamp);
  endfunction

endpackage
