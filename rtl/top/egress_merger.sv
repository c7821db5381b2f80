// Egress cell merger: eight link slices, the merge arbiter and the mapper port. Each slice buffers one
// link and offers its two lowest keys; the top grants the lowest key over all slices as a play once it
// is due, or as a drop when it repeats or precedes the last key played. Played cells come back on the
// slices' return buses, which are ORed into the output buffer in front of the mapper.
module egress_merger
  import merger_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axil_rst_n,
  input  logic [23:0]  fabric_time,

  // links
  input  logic [7:0]   link_valid,
  input  logic [7:0]   link_sop,
  input  logic [511:0] link_data,
  output logic [7:0]   link_credit,

  // mapper
  output logic         mapper_valid,
  input  logic         mapper_ready,
  output logic         mapper_last,
  output logic [255:0] mapper_data,
  output logic [63:0]  mapper_header,

  // registers
  output logic         axil_clk_out,
  output logic         axil_rst_n_out,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // Clocks and resets
  logic axil_clk;
  logic core_reset_n;
  logic register_reset_n;
  logic core_up;
  logic axil_reset_n;

  clock_reset u_clock_reset (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .axil_rst_n       (axil_rst_n),
    .test_mode        (test_mode),
    .axil_clk         (axil_clk),
    .core_reset_n     (core_reset_n),
    .register_reset_n (register_reset_n),
    .core_up          (core_up),
    .axil_reset_n     (axil_reset_n)
  );

  assign axil_clk_out = axil_clk;

  // Fabric time, registered at the bottom edge
  logic [TIME_BITS-1:0] fabric_time_q;

  always_ff @(posedge core_clk) begin
    fabric_time_q <= fabric_time;
  end

  // Slices
  logic [SLICES-1:0]                    slice_reset_n;
  logic [SLICES-1:0][1:0]               offer_valid;
  logic [SLICES-1:0][2*TIME_BITS-1:0]   offer_time;
  logic [SLICES-1:0][2*SOURCE_BITS-1:0] offer_source;
  logic [SLICES-1:0][2*SLOT_BITS-1:0]   offer_slot;
  logic [SLICES-1:0][1:0]               offer_overdue;
  logic [SLICES-1:0][1:0]               offer_count;
  logic [SLICES-1:0]                    offer_bound_valid;
  logic [SLICES-1:0][TIME_BITS-1:0]     offer_bound_time;
  logic [SLICES-1:0][SOURCE_BITS-1:0]   offer_bound_source;
  logic [SLICES-1:0]                    offer_bound_overdue;
  logic [SLICES-1:0][SLOT_BITS-1:0]     offer_bound_slot;
  logic [SLICES-1:0]                    offer_bound_exact;
  logic [SLICES-1:0]                    grant_valid;
  logic [SLICES-1:0]                    grant_play;
  logic [SLICES-1:0][SLOT_BITS-1:0]     grant_slot;
  logic [SLICES-1:0]                    return_valid;
  logic [SLICES-1:0]                    return_last;
  logic [SLICES-1:0][255:0]             return_data;
  logic [SLICES-1:0][63:0]              return_header;
  logic [SLICES-1:0][3:0]               slice_event;

  // One reset register per slice, placed at its north edge
  always_ff @(posedge core_clk) begin
    slice_reset_n <= {SLICES{core_reset_n}};
  end

  link_slice u_slice0 (
    .clk                 (core_clk),
    .rst_n               (slice_reset_n[0]),
    .fabric_time         (fabric_time_q),
    .link_valid          (link_valid[0]),
    .link_sop            (link_sop[0]),
    .link_data           (link_data[63:0]),
    .link_credit         (link_credit[0]),
    .offer_valid         (offer_valid[0]),
    .offer_time          (offer_time[0]),
    .offer_source        (offer_source[0]),
    .offer_slot          (offer_slot[0]),
    .offer_overdue       (offer_overdue[0]),
    .offer_count         (offer_count[0]),
    .offer_bound_valid   (offer_bound_valid[0]),
    .offer_bound_time    (offer_bound_time[0]),
    .offer_bound_source  (offer_bound_source[0]),
    .offer_bound_overdue (offer_bound_overdue[0]),
    .offer_bound_slot    (offer_bound_slot[0]),
    .offer_bound_exact   (offer_bound_exact[0]),
    .grant_valid         (grant_valid[0]),
    .grant_play          (grant_play[0]),
    .grant_slot          (grant_slot[0]),
    .return_valid        (return_valid[0]),
    .return_last         (return_last[0]),
    .return_data         (return_data[0]),
    .return_header       (return_header[0]),
    .event_malformed     (slice_event[0][0]),
    .event_bad_key       (slice_event[0][1]),
    .event_overflow      (slice_event[0][2]),
    .event_bad_grant     (slice_event[0][3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0])
  );

  link_slice u_slice1 (
    .clk                 (core_clk),
    .rst_n               (slice_reset_n[1]),
    .fabric_time         (fabric_time_q),
    .link_valid          (link_valid[1]),
    .link_sop            (link_sop[1]),
    .link_data           (link_data[127:64]),
    .link_credit         (link_credit[1]),
    .offer_valid         (offer_valid[1]),
    .offer_time          (offer_time[1]),
    .offer_source        (offer_source[1]),
    .offer_slot          (offer_slot[1]),
    .offer_overdue       (offer_overdue[1]),
    .offer_count         (offer_count[1]),
    .offer_bound_valid   (offer_bound_valid[1]),
    .offer_bound_time    (offer_bound_time[1]),
    .offer_bound_source  (offer_bound_source[1]),
    .offer_bound_overdue (offer_bound_overdue[1]),
    .offer_bound_slot    (offer_bound_slot[1]),
    .offer_bound_exact   (offer_bound_exact[1]),
    .grant_valid         (grant_valid[1]),
    .grant_play          (grant_play[1]),
    .grant_slot          (grant_slot[1]),
    .return_valid        (return_valid[1]),
    .return_last         (return_last[1]),
    .return_data         (return_data[1]),
    .return_header       (return_header[1]),
    .event_malformed     (slice_event[1][0]),
    .event_bad_key       (slice_event[1][1]),
    .event_overflow      (slice_event[1][2]),
    .event_bad_grant     (slice_event[1][3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4])
  );

  link_slice u_slice2 (
    .clk                 (core_clk),
    .rst_n               (slice_reset_n[2]),
    .fabric_time         (fabric_time_q),
    .link_valid          (link_valid[2]),
    .link_sop            (link_sop[2]),
    .link_data           (link_data[191:128]),
    .link_credit         (link_credit[2]),
    .offer_valid         (offer_valid[2]),
    .offer_time          (offer_time[2]),
    .offer_source        (offer_source[2]),
    .offer_slot          (offer_slot[2]),
    .offer_overdue       (offer_overdue[2]),
    .offer_count         (offer_count[2]),
    .offer_bound_valid   (offer_bound_valid[2]),
    .offer_bound_time    (offer_bound_time[2]),
    .offer_bound_source  (offer_bound_source[2]),
    .offer_bound_overdue (offer_bound_overdue[2]),
    .offer_bound_slot    (offer_bound_slot[2]),
    .offer_bound_exact   (offer_bound_exact[2]),
    .grant_valid         (grant_valid[2]),
    .grant_play          (grant_play[2]),
    .grant_slot          (grant_slot[2]),
    .return_valid        (return_valid[2]),
    .return_last         (return_last[2]),
    .return_data         (return_data[2]),
    .return_header       (return_header[2]),
    .event_malformed     (slice_event[2][0]),
    .event_bad_key       (slice_event[2][1]),
    .event_overflow      (slice_event[2][2]),
    .event_bad_grant     (slice_event[2][3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8])
  );

  link_slice u_slice3 (
    .clk                 (core_clk),
    .rst_n               (slice_reset_n[3]),
    .fabric_time         (fabric_time_q),
    .link_valid          (link_valid[3]),
    .link_sop            (link_sop[3]),
    .link_data           (link_data[255:192]),
    .link_credit         (link_credit[3]),
    .offer_valid         (offer_valid[3]),
    .offer_time          (offer_time[3]),
    .offer_source        (offer_source[3]),
    .offer_slot          (offer_slot[3]),
    .offer_overdue       (offer_overdue[3]),
    .offer_count         (offer_count[3]),
    .offer_bound_valid   (offer_bound_valid[3]),
    .offer_bound_time    (offer_bound_time[3]),
    .offer_bound_source  (offer_bound_source[3]),
    .offer_bound_overdue (offer_bound_overdue[3]),
    .offer_bound_slot    (offer_bound_slot[3]),
    .offer_bound_exact   (offer_bound_exact[3]),
    .grant_valid         (grant_valid[3]),
    .grant_play          (grant_play[3]),
    .grant_slot          (grant_slot[3]),
    .return_valid        (return_valid[3]),
    .return_last         (return_last[3]),
    .return_data         (return_data[3]),
    .return_header       (return_header[3]),
    .event_malformed     (slice_event[3][0]),
    .event_bad_key       (slice_event[3][1]),
    .event_overflow      (slice_event[3][2]),
    .event_bad_grant     (slice_event[3][3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12])
  );

  link_slice u_slice4 (
    .clk                 (core_clk),
    .rst_n               (slice_reset_n[4]),
    .fabric_time         (fabric_time_q),
    .link_valid          (link_valid[4]),
    .link_sop            (link_sop[4]),
    .link_data           (link_data[319:256]),
    .link_credit         (link_credit[4]),
    .offer_valid         (offer_valid[4]),
    .offer_time          (offer_time[4]),
    .offer_source        (offer_source[4]),
    .offer_slot          (offer_slot[4]),
    .offer_overdue       (offer_overdue[4]),
    .offer_count         (offer_count[4]),
    .offer_bound_valid   (offer_bound_valid[4]),
    .offer_bound_time    (offer_bound_time[4]),
    .offer_bound_source  (offer_bound_source[4]),
    .offer_bound_overdue (offer_bound_overdue[4]),
    .offer_bound_slot    (offer_bound_slot[4]),
    .offer_bound_exact   (offer_bound_exact[4]),
    .grant_valid         (grant_valid[4]),
    .grant_play          (grant_play[4]),
    .grant_slot          (grant_slot[4]),
    .return_valid        (return_valid[4]),
    .return_last         (return_last[4]),
    .return_data         (return_data[4]),
    .return_header       (return_header[4]),
    .event_malformed     (slice_event[4][0]),
    .event_bad_key       (slice_event[4][1]),
    .event_overflow      (slice_event[4][2]),
    .event_bad_grant     (slice_event[4][3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16])
  );

  link_slice u_slice5 (
    .clk                 (core_clk),
    .rst_n               (slice_reset_n[5]),
    .fabric_time         (fabric_time_q),
    .link_valid          (link_valid[5]),
    .link_sop            (link_sop[5]),
    .link_data           (link_data[383:320]),
    .link_credit         (link_credit[5]),
    .offer_valid         (offer_valid[5]),
    .offer_time          (offer_time[5]),
    .offer_source        (offer_source[5]),
    .offer_slot          (offer_slot[5]),
    .offer_overdue       (offer_overdue[5]),
    .offer_count         (offer_count[5]),
    .offer_bound_valid   (offer_bound_valid[5]),
    .offer_bound_time    (offer_bound_time[5]),
    .offer_bound_source  (offer_bound_source[5]),
    .offer_bound_overdue (offer_bound_overdue[5]),
    .offer_bound_slot    (offer_bound_slot[5]),
    .offer_bound_exact   (offer_bound_exact[5]),
    .grant_valid         (grant_valid[5]),
    .grant_play          (grant_play[5]),
    .grant_slot          (grant_slot[5]),
    .return_valid        (return_valid[5]),
    .return_last         (return_last[5]),
    .return_data         (return_data[5]),
    .return_header       (return_header[5]),
    .event_malformed     (slice_event[5][0]),
    .event_bad_key       (slice_event[5][1]),
    .event_overflow      (slice_event[5][2]),
    .event_bad_grant     (slice_event[5][3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[23:20]),
    .scan_out            (scan_out[23:20])
  );

  link_slice u_slice6 (
    .clk                 (core_clk),
    .rst_n               (slice_reset_n[6]),
    .fabric_time         (fabric_time_q),
    .link_valid          (link_valid[6]),
    .link_sop            (link_sop[6]),
    .link_data           (link_data[447:384]),
    .link_credit         (link_credit[6]),
    .offer_valid         (offer_valid[6]),
    .offer_time          (offer_time[6]),
    .offer_source        (offer_source[6]),
    .offer_slot          (offer_slot[6]),
    .offer_overdue       (offer_overdue[6]),
    .offer_count         (offer_count[6]),
    .offer_bound_valid   (offer_bound_valid[6]),
    .offer_bound_time    (offer_bound_time[6]),
    .offer_bound_source  (offer_bound_source[6]),
    .offer_bound_overdue (offer_bound_overdue[6]),
    .offer_bound_slot    (offer_bound_slot[6]),
    .offer_bound_exact   (offer_bound_exact[6]),
    .grant_valid         (grant_valid[6]),
    .grant_play          (grant_play[6]),
    .grant_slot          (grant_slot[6]),
    .return_valid        (return_valid[6]),
    .return_last         (return_last[6]),
    .return_data         (return_data[6]),
    .return_header       (return_header[6]),
    .event_malformed     (slice_event[6][0]),
    .event_bad_key       (slice_event[6][1]),
    .event_overflow      (slice_event[6][2]),
    .event_bad_grant     (slice_event[6][3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24])
  );

  link_slice u_slice7 (
    .clk                 (core_clk),
    .rst_n               (slice_reset_n[7]),
    .fabric_time         (fabric_time_q),
    .link_valid          (link_valid[7]),
    .link_sop            (link_sop[7]),
    .link_data           (link_data[511:448]),
    .link_credit         (link_credit[7]),
    .offer_valid         (offer_valid[7]),
    .offer_time          (offer_time[7]),
    .offer_source        (offer_source[7]),
    .offer_slot          (offer_slot[7]),
    .offer_overdue       (offer_overdue[7]),
    .offer_count         (offer_count[7]),
    .offer_bound_valid   (offer_bound_valid[7]),
    .offer_bound_time    (offer_bound_time[7]),
    .offer_bound_source  (offer_bound_source[7]),
    .offer_bound_overdue (offer_bound_overdue[7]),
    .offer_bound_slot    (offer_bound_slot[7]),
    .offer_bound_exact   (offer_bound_exact[7]),
    .grant_valid         (grant_valid[7]),
    .grant_play          (grant_play[7]),
    .grant_slot          (grant_slot[7]),
    .return_valid        (return_valid[7]),
    .return_last         (return_last[7]),
    .return_data         (return_data[7]),
    .return_header       (return_header[7]),
    .event_malformed     (slice_event[7][0]),
    .event_bad_key       (slice_event[7][1]),
    .event_overflow      (slice_event[7][2]),
    .event_bad_grant     (slice_event[7][3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[31:28]),
    .scan_out            (scan_out[31:28])
  );

  // The top's own scan chains are stitched by the flow
  assign scan_out[35:32] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[35:32];

  // Offer table and merge arbiter
  logic [SLICES-1:0]                candidate_valid;
  logic [SLICES-1:0]                candidate_grantable;
  cell_key_t [SLICES-1:0]           candidate_key;
  logic [SLICES-1:0][SLOT_BITS-1:0] candidate_slot;
  logic [SLICES-1:0][SLOT_BITS-1:0] first_slot;
  logic [SLICES-1:0][3:0]           event_pulse;
  logic [SLICES-1:0]                issue;
  logic [SLICES-1:0][SLOT_BITS-1:0] issue_slot;
  logic                             issue_play;
  logic [SLICES-1:0]                predict;
  logic                             enable;
  logic [20:0]                      playout_delay;
  logic                             play_room;
  logic                             buffer_empty;
  logic                             duplicate_pulse;
  logic                             late_pulse;
  logic                             last_held;

  offer_table u_offer_table (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .offer_valid         (offer_valid),
    .offer_time          (offer_time),
    .offer_source        (offer_source),
    .offer_slot          (offer_slot),
    .offer_overdue       (offer_overdue),
    .offer_count         (offer_count),
    .offer_bound_valid   (offer_bound_valid),
    .offer_bound_time    (offer_bound_time),
    .offer_bound_source  (offer_bound_source),
    .offer_bound_overdue (offer_bound_overdue),
    .offer_bound_slot    (offer_bound_slot),
    .offer_bound_exact   (offer_bound_exact),
    .slice_event         (slice_event),
    .issue               (issue),
    .issue_slot          (issue_slot),
    .predict             (predict),
    .candidate_valid     (candidate_valid),
    .candidate_grantable (candidate_grantable),
    .candidate_key       (candidate_key),
    .candidate_slot      (candidate_slot),
    .first_slot          (first_slot),
    .event_pulse         (event_pulse)
  );

  merge_arbiter u_arbiter (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .fabric_time         (fabric_time_q),
    .playout_delay       (playout_delay),
    .enable              (enable),
    .play_room           (play_room),
    .candidate_valid     (candidate_valid),
    .candidate_grantable (candidate_grantable),
    .candidate_key       (candidate_key),
    .candidate_slot      (candidate_slot),
    .first_slot          (first_slot),
    .issue               (issue),
    .issue_slot          (issue_slot),
    .issue_play          (issue_play),
    .predict             (predict),
    .grant_valid         (grant_valid),
    .grant_play          (grant_play),
    .grant_slot          (grant_slot),
    .duplicate_pulse     (duplicate_pulse),
    .late_pulse          (late_pulse),
    .last_held           (last_held)
  );

  // Returns and output
  logic         beat_valid;
  logic         beat_last;
  logic [255:0] beat_data;
  logic [63:0]  beat_header;

  return_combine u_return_combine (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .return_valid  (return_valid),
    .return_last   (return_last),
    .return_data   (return_data),
    .return_header (return_header),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .beat_header   (beat_header)
  );

  output_buffer u_output_buffer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .beat_header   (beat_header),
    .play_issued   (issue_play),
    .play_room     (play_room),
    .empty         (buffer_empty),
    .mapper_valid  (mapper_valid),
    .mapper_ready  (mapper_ready),
    .mapper_last   (mapper_last),
    .mapper_data   (mapper_data),
    .mapper_header (mapper_header)
  );

  // Registers
  logic        write_fire;
  logic [11:2] write_word;
  logic [20:0] write_data;
  logic [2:0]  write_strobe;
  logic [11:2] read_word;
  logic [31:0] read_data;
  logic        read_mapped;
  logic        awready_slave;
  logic        wready_slave;
  logic        bvalid_slave;
  logic        arready_slave;
  logic        rvalid_slave;

  axil_slave u_axil_slave (
    .clk          (axil_clk),
    .rst_n        (axil_reset_n),
    .core_up      (core_up),
    .awvalid      (axil_awvalid),
    .awready      (awready_slave),
    .awaddr       (axil_awaddr),
    .wvalid       (axil_wvalid),
    .wready       (wready_slave),
    .wdata        (axil_wdata),
    .wstrb        (axil_wstrb),
    .bvalid       (bvalid_slave),
    .bready       (axil_bready),
    .bresp        (axil_bresp),
    .arvalid      (axil_arvalid),
    .arready      (arready_slave),
    .araddr       (axil_araddr),
    .rvalid       (rvalid_slave),
    .rready       (axil_rready),
    .rdata        (axil_rdata),
    .rresp        (axil_rresp),
    .write_fire   (write_fire),
    .write_word   (write_word),
    .write_data   (write_data),
    .write_strobe (write_strobe),
    .read_word    (read_word),
    .read_data    (read_data),
    .read_mapped  (read_mapped)
  );

  // Handshakes and the master's reset drop with the axil_rst_n pin itself. The synchronized reset holds
  // its power-up state for the first core_clk edges, and the register clock may be stopped.
  reset_gate #(
    .WIDTH (6)
  ) u_axil_reset_gate (
    .reset_n  (axil_rst_n),
    .data_in  ({axil_reset_n, awready_slave, wready_slave, bvalid_slave, arready_slave, rvalid_slave}),
    .data_out ({axil_rst_n_out, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid})
  );

  register_file u_register_file (
    .clk             (core_clk),
    .rst_n           (register_reset_n),
    .scan_en         (scan_en),
    .write_fire      (write_fire),
    .write_word      (write_word),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .read_word       (read_word),
    .read_data       (read_data),
    .read_mapped     (read_mapped),
    .fabric_time     (fabric_time_q),
    .buffer_empty    (buffer_empty),
    .last_held       (last_held),
    .duplicate_pulse (duplicate_pulse),
    .late_pulse      (late_pulse),
    .event_pulse     (event_pulse),
    .enable          (enable),
    .playout_delay   (playout_delay)
  );

endmodule
