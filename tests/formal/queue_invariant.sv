// Queue order of the slice: a second only behind a head and a third only behind a second
module queue_invariant
  import merger_pkg::*;
#(parameter int S = 24) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              grant_valid,
  input  logic [SLOT_BITS-1:0]              grant_slot,
  input  logic                              join_valid,
  input  logic [SOURCE_BITS-1:0]            join_source,
  input  logic [SLOT_BITS-1:0]              join_slot,
  input  logic [TIME_BITS-1:0]              join_time,
  input  logic                              join_overdue,
  input  logic [SLOT_BITS-1:0]              refill_next,
  input  logic [TIME_BITS-1:0]              refill_time,
  input  logic                              refill_overdue,
  input  logic                              sweep_set,
  input  logic [SLOT_BITS-1:0]              sweep_slot,
  input  logic                              count_step

);
  logic [S-1:0] head_valid, second_valid, third_valid;
  source_queues #(.SOURCES(S)) u_queues (
    .clk(clk),
    .rst_n(rst_n),
    .grant_valid(grant_valid),
    .grant_slot(grant_slot),
    .join_valid(join_valid),
    .join_source(join_source),
    .join_slot(join_slot),
    .join_time(join_time),
    .join_overdue(join_overdue),
    .refill_next(refill_next),
    .refill_time(refill_time),
    .refill_overdue(refill_overdue),
    .sweep_set(sweep_set),
    .sweep_slot(sweep_slot),
    .head_valid(head_valid),
    .second_valid(second_valid),
    .third_valid(third_valid),
    .pop_valid(),
    .pop_slot(),
    .event_bad_grant(),
    .refill_slot(),
    .chain_valid(),
    .chain_slot(),
    .chain_next(),
    .head_slot(),
    .head_time(),
    .head_overdue(),
    .second_slot(),
    .second_time(),
    .second_overdue(),
    .third_slot(),
    .third_time(),
    .third_overdue(),
    .tail_slot(),
    .tail_time()
  );
  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;
  always @* if (!started) assume (!rst_n);
  always @* if (started) begin
    assert ((second_valid & ~head_valid) == '0);
    assert ((third_valid & ~second_valid) == '0);
  end
endmodule
