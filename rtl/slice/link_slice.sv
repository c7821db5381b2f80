// Link slice: buffers one link's cells, queues them per source and offers its two lowest keys
module link_slice #(
  parameter int SOURCES = 32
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

endmodule
