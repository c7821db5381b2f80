// Self-checking testbench of the egress cell merger
`timescale 1ns/1ps

module egress_merger_tb;

  import merger_reference_pkg::*;

  localparam int PAIRS = 4;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam int RESET_LAG = 8;
  localparam int CREDIT_HOLD = 64;

  // Register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] PLAYOUT_DELAY = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FABRIC_TIME = 12'h00C;
  localparam logic [11:0] DUPLICATE_COUNT = 12'h010;
  localparam logic [11:0] LATE_COUNT = 12'h014;
  localparam logic [11:0] MALFORMED_COUNT = 12'h020;
  localparam logic [11:0] BAD_KEY_COUNT = 12'h040;
  localparam logic [11:0] OVERFLOW_COUNT = 12'h060;
  localparam logic [11:0] BAD_GRANT_COUNT = 12'h080;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic axil_rst_n;
  logic [23:0] fabric_time;
  logic [7:0] link_valid;
  logic [7:0] link_sop;
  logic [511:0] link_data;
  logic [7:0] link_credit;
  logic mapper_valid;
  logic mapper_ready;
  logic mapper_last;
  logic [255:0] mapper_data;
  logic [63:0] mapper_header;
  logic axil_clk_out;
  logic axil_rst_n_out;
  logic axil_awvalid;
  logic axil_awready;
  logic [11:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [11:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  egress_merger dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axil_rst_n(axil_rst_n),
    .fabric_time(fabric_time),
    .link_valid(link_valid),
    .link_sop(link_sop),
    .link_data(link_data),
    .link_credit(link_credit),
    .mapper_valid(mapper_valid),
    .mapper_ready(mapper_ready),
    .mapper_last(mapper_last),
    .mapper_data(mapper_data),
    .mapper_header(mapper_header),
    .axil_clk_out(axil_clk_out),
    .axil_rst_n_out(axil_rst_n_out),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  merger_reference model;

  // Run settings
  longint unsigned seed;
  string test_name;
  int bench_errors;

  // Random numbers: our own generator, so both simulators see one stimulus per seed. It is a
  // class so that its calls stay calls; the simulator copies a task body into every caller.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned word();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function logic [511:0] payload();
      logic [511:0] words;
      for (int w = 0; w < 16; w++)
        words[32*w +: 32] = word();
      return words;
    endfunction

    function logic [63:0] header(longint stamp, int source);
      logic [63:0] bits;
      bits[31:0] = word();
      bits[63:32] = word();
      bits[23:0] = 24'(stamp);
      bits[29:24] = 6'(source);
      return bits;
    endfunction
  endclass

  random_source generator;

  function int unsigned random_word();
    return generator.word();
  endfunction

  function int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function void fail(string message);
    bench_errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // Clock
  initial begin
    real half;
    half = 1.176 / 2.0;
    if ($value$plusargs("period_ns=%f", half))
      half = half / 2.0;
    core_clk = 0;
    forever #(half) core_clk = ~core_clk;
  end

  // Agent state
  longint cycle;
  event step_done;

  bit core_reset_request;
  bit axil_reset_request;
  longint core_fall_cycle;
  longint core_rise_cycle;
  longint axil_fall_cycle;
  bit core_outputs_known;

  longint fabric_now;
  int fabric_step_low;
  int fabric_step_high;
  longint fabric_jump;

  typedef struct {
    logic [63:0] header;
    logic [511:0] payload;
    longint ready_cycle;
    int length;
    bit stray;
    bit ignore_credit;
  } link_cell_t;

  link_cell_t send_queue[LINKS][$];
  link_cell_t current_cell[LINKS];
  bit sending[LINKS];
  int beat_index[LINKS];
  int credits[LINKS];
  longint sender_hold_until[LINKS];
  int gap_percent;
  longint first_credit_cycle[LINKS];
  longint first_sop_cycle[LINKS];

  bit generate_pair[PAIRS];
  int skew_low;
  int skew_high;
  int source_low;
  int source_high;
  int stamp_lag;
  longint last_stamp[64];
  bit track_pending;
  longint pending[longint];

  int ready_percent;
  bit ready_hold_low;
  bit mapper_watch;

  // AXI4-Lite master
  typedef struct {
    int id;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } axil_request_t;

  axil_request_t write_queue[$];
  axil_request_t read_queue[$];
  int next_request;
  bit request_done[int];
  bit request_aborted[int];
  logic [1:0] request_response[int];
  logic [31:0] request_data[int];
  longint request_edge[int];
  longint request_accept_cycle[int];
  longint request_response_cycle[int];

  bit write_busy;
  bit write_accepted;
  bit aw_done;
  bit w_done;
  axil_request_t write_current;
  bit read_busy;
  bit ar_done;
  axil_request_t read_current;
  longint axil_edges;
  bit axil_level_previous;
  bit sampled_valid;
  bit sampled_reset;
  bit fire_aw;
  bit fire_w;
  bit fire_b;
  bit fire_ar;
  bit fire_r;
  logic [1:0] sampled_bresp;
  logic [1:0] sampled_rresp;
  logic [31:0] sampled_rdata;
  longint sampled_cycle;
  int edges_in_axil_reset;
  bit axil_clock_started;

  // Cell construction

  function automatic link_cell_t make_cell(longint stamp, int source);
    link_cell_t entry;
    entry.header = generator.header(stamp, source);
    entry.payload = generator.payload();
    entry.ready_cycle = cycle;
    entry.length = 9;
    entry.stray = 0;
    entry.ignore_credit = 0;
    return entry;
  endfunction

  function automatic void push_cell(int link, link_cell_t entry, longint ready_cycle);
    entry.ready_cycle = ready_cycle;
    if (send_queue[link].size() > 0 && send_queue[link][$].ready_cycle > ready_cycle)
      entry.ready_cycle = send_queue[link][$].ready_cycle;
    send_queue[link].push_back(entry);
  endfunction

  // Both planes, with the second copy released after a skew
  function automatic void push_pair(int pair, link_cell_t entry, int skew);
    push_cell(pair, entry, cycle + ((skew < 0) ? -skew : 0));
    push_cell(pair + PAIRS, entry, cycle + ((skew > 0) ? skew : 0));
  endfunction

  function automatic longint fresh_stamp();
    return model.fabric_at(cycle - 3);
  endfunction

  // Directed keys count up from a stamp far enough back to never be ahead of the slices
  function automatic longint past_stamp(longint ticks = 64);
    return model.fabric_at(cycle - 3) - ticks;
  endfunction

  function automatic int pick_source(longint stamp);
    int source;
    for (int attempt = 0; attempt < 6; attempt++) begin
      source = random_range(source_low, source_high);
      if (last_stamp[source] < stamp) begin
        last_stamp[source] = stamp;
        return source;
      end
    end
    return -1;
  endfunction

  // Per-cycle agent

  function void drive_fabric();
    longint step;
    step = random_range(fabric_step_low, fabric_step_high) + fabric_jump;
    fabric_jump = 0;
    if (step > 1024)
      step = 1024;
    fabric_now += step;
    fabric_time = 24'(fabric_now);
    model.begin_cycle(fabric_now);
  endfunction

  function void drive_resets();
    if (core_rst_n !== 1'b0 && core_reset_request) begin
      core_fall_cycle = cycle;
      model.core_reset();
      for (int i = 0; i < LINKS; i++) begin
        send_queue[i].delete();
        sending[i] = 0;
        credits[i] = 0;
        first_credit_cycle[i] = -1;
        first_sop_cycle[i] = -1;
      end
      for (int s = 0; s < 64; s++)
        last_stamp[s] = -1;
    end
    if (core_rst_n === 1'b0 && !core_reset_request)
      core_rise_cycle = cycle;
    core_rst_n = !core_reset_request;
    if (axil_rst_n !== 1'b0 && axil_reset_request)
      axil_fall_cycle = cycle;
    axil_rst_n = !axil_reset_request;
    if (core_rst_n === 1'b0 && cycle - core_fall_cycle >= RESET_LAG)
      core_outputs_known = 1;
  endfunction

  function bit sender_in_reset(int link);
    return core_rst_n !== 1'b1 || cycle < sender_hold_until[link];
  endfunction

  function void generate_cells();
    link_cell_t entry;
    longint stamp;
    int source;
    for (int p = 0; p < PAIRS; p++) begin
      if (!generate_pair[p] || sender_in_reset(p) || send_queue[p].size() > 0)
        continue;
      stamp = fresh_stamp();
      if (stamp_lag > 0)
        stamp -= random_range(0, stamp_lag);
      source = pick_source(stamp);
      if (source < 0)
        continue;
      entry = make_cell(stamp, source);
      if (track_pending)
        pending[make_key(stamp, source)] = stamp;
      push_pair(p, entry, random_range(skew_low, skew_high));
    end
  endfunction

  function void drive_links();
    link_cell_t entry;
    for (int i = 0; i < LINKS; i++) begin
      link_valid[i] = 0;
      link_sop[i] = 0;
      link_data[64*i +: 64] = '0;
      if (sender_in_reset(i)) begin
        sending[i] = 0;
        continue;
      end

      if (!sending[i] && send_queue[i].size() > 0 && send_queue[i][0].ready_cycle <= cycle &&
          (credits[i] > 0 || send_queue[i][0].ignore_credit || send_queue[i][0].stray)) begin
        entry = send_queue[i].pop_front();
        current_cell[i] = entry;
        sending[i] = 1;
        beat_index[i] = 0;
        if (!entry.stray && credits[i] > 0)
          credits[i]--;
        if (!entry.stray && first_sop_cycle[i] < 0)
          first_sop_cycle[i] = cycle;
      end
      else if (sending[i] && beat_index[i] > 0 && random_chance(gap_percent)) begin
        continue;
      end

      if (sending[i]) begin
        link_valid[i] = 1;
        link_sop[i] = (beat_index[i] == 0) && !current_cell[i].stray;
        if (beat_index[i] == 0)
          link_data[64*i +: 64] = current_cell[i].header;
        else
          link_data[64*i +: 64] = current_cell[i].payload[64*(beat_index[i]-1) +: 64];
        model.link_beat(i, link_sop[i], link_data[64*i +: 64]);
        beat_index[i]++;
        if (beat_index[i] >= current_cell[i].length)
          sending[i] = 0;
      end
    end
  endfunction

  function void watch_credits();
    for (int i = 0; i < LINKS; i++) begin
      if (link_credit[i] !== 1'b1)
        continue;
      if (core_rst_n === 1'b0 && cycle - core_fall_cycle >= RESET_LAG)
        fail($sformatf("link_credit[%0d] pulsed during the core reset", i));
      if (core_rst_n === 1'b1 && cycle - core_rise_cycle <= CREDIT_HOLD)
        fail($sformatf("link_credit[%0d] pulsed %0d cycles after the core reset ended", i, cycle - core_rise_cycle));
      if (sender_in_reset(i))
        continue;
      if (first_credit_cycle[i] < 0)
        first_credit_cycle[i] = cycle;
      credits[i]++;
      model.link_credit(i);
    end
  endfunction

  function void drive_mapper();
    bit ready;
    ready = !ready_hold_low && random_chance(ready_percent);
    mapper_ready = ready;
    if (core_rst_n !== 1'b1) begin
      mapper_watch = 0;
      return;
    end
    if (!mapper_watch) begin
      mapper_watch = 1;
      model.clear_mapper();
    end
    model.mapper_cycle(mapper_valid, ready, mapper_last, mapper_data, mapper_header);
  endfunction

  function void check_known();
    if (!core_outputs_known)
      return;
    if ($isunknown(link_credit) || $isunknown(mapper_valid) || $isunknown(axil_clk_out))
      fail("link_credit, mapper_valid or axil_clk_out unknown after reset");
    if (axil_rst_n_out === 1'b1 && axil_clock_started &&
        ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid})))
      fail("AXI4-Lite outputs unknown after reset");
  endfunction

  // AXI4-Lite master steps on core cycles: sample while axil_clk_out is low, commit once it has risen

  // A transfer in flight when the slave enters reset gets no response
  function void axil_abort();
    if (write_busy) begin
      request_done[write_current.id] = 1;
      request_aborted[write_current.id] = 1;
    end
    if (read_busy) begin
      request_done[read_current.id] = 1;
      request_aborted[read_current.id] = 1;
    end
    write_busy = 0;
    read_busy = 0;
  endfunction

  function void axil_commit();
    axil_edges++;
    if (sampled_reset) begin
      edges_in_axil_reset++;
      axil_abort();
    end
    else begin
      axil_handshakes();
    end
    if (axil_rst_n_out !== 1'b1)
      return;
    if (!write_busy && write_queue.size() > 0) begin
      write_current = write_queue.pop_front();
      write_busy = 1;
      write_accepted = 0;
      aw_done = 0;
      w_done = 0;
    end
    if (!read_busy && read_queue.size() > 0) begin
      read_current = read_queue.pop_front();
      read_busy = 1;
      ar_done = 0;
    end
  endfunction

  function void axil_handshakes();
    if (edges_in_axil_reset > 0 && edges_in_axil_reset < 4)
      fail($sformatf("axil_rst_n_out was low for only %0d axil_clk_out cycles", edges_in_axil_reset));
    edges_in_axil_reset = 0;

    if ((fire_aw || fire_w || fire_ar) && core_rst_n === 1'b0 && cycle - core_fall_cycle > RESET_LAG)
      fail("an AXI4-Lite transfer was accepted during the core reset");

    if (fire_aw)
      aw_done = 1;
    if (fire_w)
      w_done = 1;
    if (write_busy && aw_done && w_done && !write_accepted) begin
      write_accepted = 1;
      request_edge[write_current.id] = axil_edges;
      request_accept_cycle[write_current.id] = cycle;
      if (core_rst_n === 1'b1)
        model.register_written(write_current.address, write_current.data, write_current.strobe,
                               expected_write_response(write_current));
    end
    if (fire_b) begin
      if (!write_accepted)
        fail("bvalid before the write was accepted");
      request_done[write_current.id] = 1;
      request_response[write_current.id] = sampled_bresp;
      request_response_cycle[write_current.id] = sampled_cycle;
      write_busy = 0;
    end
    if (fire_ar) begin
      ar_done = 1;
      request_edge[read_current.id] = axil_edges;
      request_accept_cycle[read_current.id] = cycle;
    end
    if (fire_r) begin
      if (!ar_done)
        fail("rvalid before the read was accepted");
      request_done[read_current.id] = 1;
      request_response[read_current.id] = sampled_rresp;
      request_data[read_current.id] = sampled_rdata;
      read_busy = 0;
    end
  endfunction

  function void axil_sample();
    sampled_reset = axil_rst_n_out !== 1'b1;
    fire_aw = axil_awvalid && axil_awready === 1'b1;
    fire_w = axil_wvalid && axil_wready === 1'b1;
    fire_b = axil_bvalid === 1'b1 && axil_bready;
    fire_ar = axil_arvalid && axil_arready === 1'b1;
    fire_r = axil_rvalid === 1'b1 && axil_rready;
    sampled_bresp = axil_bresp;
    sampled_rresp = axil_rresp;
    sampled_rdata = axil_rdata;
    sampled_cycle = cycle;
    if (core_rst_n === 1'b0 && cycle - core_fall_cycle > RESET_LAG &&
        (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1))
      fail("an AXI4-Lite ready is high during the core reset");
    if (sampled_reset && cycle - axil_fall_cycle > RESET_LAG && axil_rst_n === 1'b0 &&
        (axil_bvalid === 1'b1 || axil_rvalid === 1'b1 || axil_awready === 1'b1 || axil_wready === 1'b1 ||
         axil_arready === 1'b1))
      fail("an AXI4-Lite ready or response is high during the axil reset");
  endfunction

  function void axil_drive();
    bit in_reset;
    in_reset = axil_rst_n_out !== 1'b1;
    if (in_reset && (write_busy || read_busy))
      axil_abort();
    axil_awvalid = write_busy && !aw_done && !in_reset;
    axil_wvalid = write_busy && !w_done && !in_reset;
    axil_awaddr = write_busy ? write_current.address : '0;
    axil_wdata = write_busy ? write_current.data : '0;
    axil_wstrb = write_busy ? write_current.strobe : '0;
    axil_bready = 1;
    axil_arvalid = read_busy && !ar_done && !in_reset;
    axil_araddr = read_busy ? read_current.address : '0;
    axil_rready = 1;
  endfunction

  function void axil_step();
    bit level;
    level = axil_clk_out === 1'b1;
    if (axil_clk_out !== 1'b0 && axil_clk_out !== 1'b1)
      level = axil_level_previous;
    if (level && !axil_level_previous) begin
      axil_clock_started = 1;
      if (sampled_valid)
        axil_commit();
      axil_drive();
      sampled_valid = 0;
    end
    else if (!level) begin
      axil_sample();
      sampled_valid = 1;
    end
    axil_level_previous = level;
  endfunction

  function logic [1:0] expected_write_response(axil_request_t request);
    logic [31:0] merged;
    if (request.address == PLAYOUT_DELAY) begin
      merged = 32'(model.delay_now);
      for (int b = 0; b < 4; b++)
        if (request.strobe[b])
          merged[8*b +: 8] = request.data[8*b +: 8];
      return (merged > 32'(DELAY_LIMIT)) ? SLVERR : OKAY;
    end
    return mapped(request.address) ? OKAY : SLVERR;
  endfunction

  function bit mapped(logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 0;
    if (address <= LATE_COUNT)
      return 1;
    return address >= MALFORMED_COUNT && address < BAD_GRANT_COUNT + 12'h020;
  endfunction

  always @(negedge core_clk) begin
    cycle++;
    drive_resets();
    drive_fabric();
    generate_cells();
    drive_links();
    watch_credits();
    drive_mapper();
    axil_step();
    check_known();
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
    -> step_done;
  end

  // Sequencer helpers

  task automatic step(int count = 1);
    repeat (count) @(step_done);
  endtask

  function automatic int write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axil_request_t request;
    request.id = next_request++;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request_done[request.id] = 0;
    request_aborted[request.id] = 0;
    request_edge[request.id] = -1;
    request_response_cycle[request.id] = -1;
    write_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int read_start(logic [11:0] address);
    axil_request_t request;
    request.id = next_request++;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request_done[request.id] = 0;
    request_aborted[request.id] = 0;
    request_edge[request.id] = -1;
    read_queue.push_back(request);
    return request.id;
  endfunction

  task automatic wait_request(int id, int limit = 400);
    int waited;
    waited = 0;
    while (!request_done[id]) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("AXI4-Lite request %0d got no response in %0d cycles", id, limit));
        request_done[id] = 1;
        request_aborted[id] = 1;
        return;
      end
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] expected = OKAY,
                                logic [3:0] strobe = 4'hF);
    int id;
    id = write_start(address, data, strobe);
    wait_request(id);
    if (!request_aborted[id] && request_response[id] !== expected)
      fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data, address,
                     request_response[id], expected));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    int id;
    id = read_start(address);
    wait_request(id);
    data = request_data[id];
    if (!request_aborted[id] && request_response[id] !== expected)
      fail($sformatf("read of %03h answered %0d, expected %0d", address, request_response[id], expected));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h", address, data & mask, expected & mask));
  endtask

  task automatic configure(longint delay, bit enable);
    write_register(PLAYOUT_DELAY, 32'(delay));
    write_register(CONTROL, {31'd0, enable});
  endtask

  task automatic set_enable(bit enable);
    write_register(CONTROL, {31'd0, enable});
  endtask

  task automatic wait_credits(int limit = 600);
    int waited;
    bit full;
    waited = 0;
    do begin
      full = 1;
      for (int i = 0; i < LINKS; i++)
        if (credits[i] < SLOTS)
          full = 0;
      if (!full)
        step();
      waited++;
    end while (!full && waited < limit);
    if (!full)
      for (int i = 0; i < LINKS; i++)
        if (credits[i] < SLOTS)
          fail($sformatf("link %0d has %0d credits, expected %0d", i, credits[i], SLOTS));
  endtask

  task automatic joint_reset(int axil_after = 0);
    core_reset_request = 1;
    axil_reset_request = 1;
    stop_traffic();
    step(20);
    core_reset_request = 0;
    step(axil_after);
    axil_reset_request = 0;
    wait_axil_ready();
  endtask

  task automatic wait_axil_ready();
    int waited;
    waited = 0;
    while (axil_rst_n_out !== 1'b1 && waited < 400) begin
      step();
      waited++;
    end
    if (axil_rst_n_out !== 1'b1)
      fail("axil_rst_n_out stayed low after the resets ended");
  endtask

  task automatic start_block(longint delay);
    joint_reset();
    configure(delay, 1);
    wait_credits();
  endtask

  function automatic bit senders_idle();
    for (int i = 0; i < LINKS; i++)
      if (sending[i] || send_queue[i].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic void stop_traffic();
    for (int p = 0; p < PAIRS; p++)
      generate_pair[p] = 0;
  endfunction

  function automatic void start_traffic();
    for (int p = 0; p < PAIRS; p++)
      generate_pair[p] = 1;
  endfunction

  // Waits for every sent cell to be played or dropped, then compares the counters
  task automatic drain_and_check(int limit = 6000);
    int waited;
    bit done;
    stop_traffic();
    if (fabric_step_high == 0)
      fabric_step_high = 1;
    waited = 0;
    do begin
      step();
      waited++;
      done = senders_idle() && !mapper_valid && model.finishing.size() == 0;
      for (int i = 0; i < LINKS; i++)
        if (credits[i] != SLOTS)
          done = 0;
      if (done && waited % 8 == 0) begin
        foreach (model.records[key])
          if (model.start_bound(model.records[key].time_stamp) + VISIBLE_MAX + 40 > cycle)
            done = 0;
      end
      else
        done = 0;
    end while (!done && waited < limit);
    if (!done)
      fail("the block did not drain");
    step(20);
    model.settle();
    check_counters();
    for (int i = 0; i < LINKS; i++)
      model.check_credits(i);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    int duplicate;
    int late;
    int malformed_read[LINKS];
    int bad_key_read[LINKS];
    int overflow_read[LINKS];
    int bad_grant_read[LINKS];
    read_register(DUPLICATE_COUNT, value);
    duplicate = int'(value);
    read_register(LATE_COUNT, value);
    late = int'(value);
    for (int k = 0; k < LINKS; k++) begin
      read_register(MALFORMED_COUNT + 12'(4 * k), value);
      malformed_read[k] = int'(value);
      read_register(BAD_KEY_COUNT + 12'(4 * k), value);
      bad_key_read[k] = int'(value);
      read_register(OVERFLOW_COUNT + 12'(4 * k), value);
      overflow_read[k] = int'(value);
      read_register(BAD_GRANT_COUNT + 12'(4 * k), value);
      bad_grant_read[k] = int'(value);
    end
    model.check_counters(duplicate, late, malformed_read, bad_key_read, overflow_read, bad_grant_read);
    $display("counters: duplicate %0d late %0d played %0d (model duplicate %0d..%0d, late %0d..%0d)",
             duplicate, late, model.played_count, model.duplicate_low, model.duplicate_high,
             model.late_low, model.late_high);
  endtask

  task automatic clear_counters();
    write_register(DUPLICATE_COUNT, 0);
    write_register(LATE_COUNT, 0);
    for (int k = 0; k < LINKS; k++) begin
      write_register(MALFORMED_COUNT + 12'(4 * k), 0);
      write_register(BAD_KEY_COUNT + 12'(4 * k), 0);
      write_register(OVERFLOW_COUNT + 12'(4 * k), 0);
      write_register(BAD_GRANT_COUNT + 12'(4 * k), 0);
    end
    model.counters_cleared();
  endtask

  task automatic wait_arrivals(int extra = 40, int limit = 3000);
    int waited;
    waited = 0;
    while (!senders_idle() && waited < limit) begin
      step();
      waited++;
    end
    if (!senders_idle())
      fail("the link senders did not get their cells out");
    step(extra);
  endtask

  function automatic int plays_so_far();
    return model.plays.size();
  endfunction

  task automatic wait_plays(int count, int limit = 4000);
    int waited;
    waited = 0;
    while (model.plays.size() < count && waited < limit) begin
      step();
      waited++;
    end
    if (model.plays.size() < count)
      fail($sformatf("expected %0d plays, saw %0d", count, model.plays.size()));
  endtask

  // Sends one cell with a given key on a pair or on one link
  task automatic send_key(int link, longint stamp, int source, bit both_planes = 1, int skew = 0);
    link_cell_t entry;
    entry = make_cell(stamp, source);
    push_cell(link, entry, cycle);
    if (both_planes)
      push_cell(link + PAIRS, entry, cycle + skew);
  endtask

  // Keys sent on one plane while nothing is granted, then released together. All are due by
  // then, so they must play exactly in key order.
  typedef struct {
    int link;
    longint stamp;
    int source;
  } directed_key_t;

  task automatic release_in_order(directed_key_t keys[$]);
    longint expected[$];
    int first;
    set_enable(0);
    step(REGISTER_WINDOW);
    foreach (keys[n]) begin
      send_key(keys[n].link, keys[n].stamp, keys[n].source, 0);
      expected.push_back(make_key(keys[n].stamp, keys[n].source));
    end
    expected.sort();
    wait_arrivals();
    first = plays_so_far();
    set_enable(1);
    wait_plays(first + expected.size());
    foreach (expected[n])
      if (first + n < plays_so_far() && model.plays[first + n].key != expected[n])
        fail($sformatf("play %0d of %0d released together is %s, expected %s", n, expected.size(),
                       key_text(model.plays[first + n].key), key_text(expected[n])));
  endtask

  function automatic directed_key_t directed(int link, longint stamp, int source);
    directed_key_t key;
    key.link = link;
    key.stamp = stamp;
    key.source = source;
    return key;
  endfunction

  // Workload: all links at line rate, then a backlogged window

  task automatic test_workload();
    longint release_cycle;
    longint window_end;
    int backlog;
    real cycles_per_cell;

    start_block(400);
    fabric_step_low = 1;
    fabric_step_high = 1;
    skew_low = -8;
    skew_high = 40;
    start_traffic();
    step(500);
    $display("FIGURE activity_from_ns %0d", longint'($realtime));
    step(1000);
    $display("FIGURE activity_to_ns %0d", longint'($realtime));

    ready_hold_low = 1;
    step(300);
    ready_hold_low = 0;
    release_cycle = cycle;

    // The window ends once the cells already due have been played
    window_end = release_cycle;
    backlog = 1;
    while (backlog > 0 && cycle < release_cycle + 1500) begin
      step();
      backlog = 0;
      foreach (model.records[key])
        if (!model.play_of_key.exists(key) && fabric_now - model.records[key].time_stamp > model.delay_now + VISIBLE_MAX)
          backlog++;
      if (backlog > 2)
        window_end = cycle;
    end
    cycles_per_cell = output_rate(release_cycle, window_end);
    $display("FIGURE cycles_per_cell %0.3f", cycles_per_cell);
    $display("backlogged window: cycles %0d to %0d, %0d gaps longer than two cycles", release_cycle, window_end,
             long_gaps(release_cycle, window_end));
    if (cycles_per_cell > 2.0)
      fail($sformatf("cycles per cell %0.3f over the backlogged window, target 2.0", cycles_per_cell));
    step(200);
    drain_and_check();
  endtask

  function automatic int long_gaps(longint from, longint to);
    int count;
    longint previous;
    count = 0;
    previous = -1;
    foreach (model.plays[i])
      if (model.plays[i].first_beat >= from && model.plays[i].first_beat <= to) begin
        if (previous >= 0 && model.plays[i].first_beat - previous > 2)
          count++;
        previous = model.plays[i].first_beat;
      end
    return count;
  endfunction

  // Cycles between first beats, per cell, over the plays inside a window
  function automatic real output_rate(longint from, longint to);
    int count;
    longint first;
    longint last;
    count = 0;
    foreach (model.plays[i])
      if (model.plays[i].first_beat >= from && model.plays[i].first_beat <= to) begin
        if (count == 0)
          first = model.plays[i].first_beat;
        last = model.plays[i].first_beat;
        count++;
      end
    if (count < 2)
      return 0.0;
    return real'(last - first) / real'(count - 1);
  endfunction

  // Latency: loop and due-to-beat figures on every slice, without contention

  task automatic test_latency();
    int first;
    int loop_worst;
    int due_worst;
    int loop_cycles;
    int due_cycles;
    longint due_cycle;
    longint stamp;

    start_block(64);
    fabric_step_low = 1;
    fabric_step_high = 1;
    loop_worst = 0;
    due_worst = 0;

    for (int link = 0; link < LINKS; link++) begin
      set_enable(0);
      stamp = past_stamp(200);
      for (int n = 0; n < 5; n++)
        send_key(link, stamp + n, 3, 0);
      wait_arrivals();
      first = plays_so_far();
      set_enable(1);
      wait_plays(first + 5);

      // The offers and the exact bound let the first three keys play without waiting,
      // so the fourth is the first that waits for an offer counting the first grant.
      loop_cycles = int'(model.plays[first + 3].first_beat - model.plays[first].first_beat) - 1;
      $display("slice %0d grant loop %0d cycles", link, loop_cycles);
      if (loop_cycles > loop_worst)
        loop_worst = loop_cycles;
      step(20);
    end

    for (int link = 0; link < LINKS; link++) begin
      fabric_step_low = 0;
      fabric_step_high = 0;
      stamp = fresh_stamp() - 10;
      first = plays_so_far();
      send_key(link, stamp, 7, 0);
      wait_arrivals(60);
      if (plays_so_far() != first)
        fail("a cell played before it was due");
      // Fabric time then holds exactly PLAYOUT_DELAY past the stamp, which is already due
      fabric_jump = stamp + 64 - fabric_now;
      step();
      due_cycle = cycle + 1;
      while (plays_so_far() == first && cycle < due_cycle + 40)
        step();
      if (plays_so_far() == first)
        fail($sformatf("a key exactly PLAYOUT_DELAY old did not play on link %0d", link));
      fabric_step_low = 1;
      fabric_step_high = 1;
      wait_plays(first + 1);
      due_cycles = int'(model.plays[first].first_beat - due_cycle);
      if (due_cycles > due_worst)
        due_worst = due_cycles;
      step(20);
    end

    $display("FIGURE grant_to_offer_cycles %0d", loop_worst);
    $display("FIGURE due_to_beat_cycles %0d", due_worst);
    if (loop_worst > 9)
      fail($sformatf("grant to offer takes %0d cycles, the limit is 9", loop_worst));
    if (due_worst > 12)
      fail($sformatf("due to first beat takes %0d cycles, the limit is 12", due_worst));
    drain_and_check();
  endtask

  // Order: blind slices, stand-ins and duplicate counting

  task automatic test_order();
    longint stamp;
    longint start;
    int first;
    real cycles_per_cell;
    directed_key_t keys[$];

    start_block(16);
    fabric_step_low = 1;
    fabric_step_high = 1;

    // Slices 1 and 5 hold two keys before the wrap and one after it, slices 0
    // and 4 one after it, with a higher source than the hidden key on 1 and 5.
    // Slice 0 alone also holds five keys across the wrap whose sources fall as
    // their timestamps rise, so source order alone would play them backwards.
    while (fresh_stamp() < TIME_RANGE + 8)
      step();
    keys.delete();
    for (int plane = 0; plane < 2; plane++) begin
      keys.push_back(directed(PAIRS * plane + 1, TIME_RANGE - 1, 2 * plane));
      keys.push_back(directed(PAIRS * plane + 1, TIME_RANGE - 1, 2 * plane + 1));
      keys.push_back(directed(PAIRS * plane + 1, TIME_RANGE, 2 * plane));
      keys.push_back(directed(PAIRS * plane, TIME_RANGE, 2 * plane + 1));
    end
    for (int n = 0; n < 5; n++)
      keys.push_back(directed(0, TIME_RANGE - 3 + n, 21 - n));
    release_in_order(keys);
    drain_and_check();

    // Three keys on link 0 and a later one on link 1, all due when granting starts
    set_enable(0);
    step(REGISTER_WINDOW);
    stamp = past_stamp();
    send_key(0, stamp, 1);
    send_key(0, stamp + 1, 1);
    send_key(0, stamp + 2, 1);
    send_key(1, stamp + 3, 2);
    wait_arrivals();
    first = plays_so_far();
    set_enable(1);
    wait_plays(first + 4);
    for (int n = 0; n < 4; n++)
      if (model.plays[first + n].time_stamp != stamp + n)
        fail($sformatf("play %0d of the blind-slice case has the wrong key", n));
    drain_and_check();

    // Four keys in slice 0 behind its three grants
    for (int planes = 1; planes <= 2; planes++)
      for (int sources = 1; sources <= 2; sources++) begin
        hidden_fourth_case(planes == 2, sources);
        drain_and_check();
      end

    // Two sources interleaved in slice 0 alone, so its third lowest key is the
    // lower of the two seconds and is granted before the offers catch up
    keys.delete();
    stamp = past_stamp();
    for (int n = 0; n < 6; n++)
      keys.push_back(directed(0, stamp + n, (n % 2 == 0) ? 4 : 14));
    release_in_order(keys);
    keys.delete();
    stamp = past_stamp();
    for (int n = 0; n < 6; n++)
      keys.push_back(directed(0, stamp + n, (n % 2 == 0) ? 14 : 4));
    release_in_order(keys);
    drain_and_check();

    // Bursts of near keys on random pairs, released together
    for (int round = 0; round < 12; round++) begin
      set_enable(0);
      step(REGISTER_WINDOW);
      stamp = past_stamp();
      for (int n = 0; n < 10; n++)
        send_key(random_range(0, PAIRS - 1), stamp + n / 2, (n % 2) + 2 * random_range(0, 5), 1,
                 random_range(0, 12));
      wait_arrivals();
      set_enable(1);
      step(80);
    end
    drain_and_check();

    // One slice blind after each pair of plays must not hold the others back.
    // Its keys alternate two sources so that its bound is exact; with one
    // source the bound may be its second offer, which is slower but allowed.
    for (int sources = 2; sources > 0; sources--) begin
      set_enable(0);
      step(REGISTER_WINDOW);
      stamp = past_stamp(100);
      for (int n = 0; n < 60; n++) begin
        if (n % 6 < 2)
          send_key(0, stamp + n, (sources == 2) ? 4 + 10 * (n % 2) : 4, 0);
        else
          send_key(1 + n % 3, stamp + n, 5 + n % 3, 0);
      end
      wait_arrivals();
      first = plays_so_far();
      set_enable(1);
      wait_plays(first + 60);
      cycles_per_cell = output_rate(model.plays[first].first_beat, model.plays[first + 59].first_beat);
      $display("blind slice with %0d sources: %0.3f cycles per cell", sources, cycles_per_cell);
      if (sources == 2 && cycles_per_cell > 2.2)
        fail($sformatf("a blind slice held plays back: %0.3f cycles per cell", cycles_per_cell));
    end

    // Late copies stream into one slice while the others play
    configure(200, 1);
    skew_low = 0;
    skew_high = 20;
    generate_pair[1] = 1;
    generate_pair[2] = 1;
    generate_pair[3] = 1;
    step(400);
    start = cycle;
    first = plays_so_far();
    for (int n = 0; n < 30; n++) begin
      send_key(0, fresh_stamp() - 100000, 9 + n % 10, 0);
      step(9);
    end
    $display("plays while late copies arrive: %0d in %0d cycles", plays_so_far() - first, cycle - start);
    drain_and_check();

    // Stops of plays behind a slice's three granted keys
    three_in_slice_case();
    drain_and_check();
    random_backlog_case();
    full_load_case();
  endtask

  // Four keys on link 0 and a later one on link 1, all due when granting starts. The fourth
  // key of slice 0 is hidden behind the three grants that its offers and bound take, so the
  // key on link 1 must wait until slice 0 shows it. With two sources the second key comes from
  // the other source and the bound is the first source's second.
  task automatic hidden_fourth_case(bit both_planes, int sources);
    longint stamp;
    longint expected[5];
    longint beats[5];
    int first;
    int waited;

    set_enable(0);
    step(REGISTER_WINDOW);
    stamp = past_stamp();
    for (int n = 0; n < 5; n++) begin
      expected[n] = make_key(stamp + n, (n == 4) ? 3 : (sources == 2 && n == 1) ? 17 : 6);
      send_key((n == 4) ? 1 : 0, stamp + n, int'(expected[n] % 64), both_planes);
    end
    wait_arrivals();
    first = plays_so_far();
    set_enable(1);
    waited = 0;
    while (plays_so_far() < first + 5 && waited < 400) begin
      step();
      waited++;
    end

    // A key passed over is dropped as late, so the plays seen are checked before their count
    for (int n = 0; n < 5 && first + n < plays_so_far(); n++) begin
      beats[n] = model.plays[first + n].first_beat;
      if (model.plays[first + n].key != expected[n])
        fail($sformatf("play %0d of the hidden-fourth case (%0d planes, %0d sources) is %s, expected %s", n,
                       both_planes ? 2 : 1, sources, key_text(model.plays[first + n].key), key_text(expected[n])));
    end
    if (plays_so_far() < first + 5) begin
      fail($sformatf("the hidden-fourth case (%0d planes, %0d sources) played %0d of its 5 keys",
                     both_planes ? 2 : 1, sources, plays_so_far() - first));
      return;
    end
    $display("hidden fourth key, %0d planes, %0d sources: first beats at +0 +%0d +%0d +%0d +%0d",
             both_planes ? 2 : 1, sources, beats[1] - beats[0], beats[2] - beats[0], beats[3] - beats[0],
             beats[4] - beats[0]);

    // The offers and the exact bound give three consecutive play slots
    if (beats[1] - beats[0] != 2 || beats[2] - beats[1] != 2)
      fail($sformatf("the first three keys of slice 0 did not play in consecutive slots (%0d planes, %0d sources)",
                     both_planes ? 2 : 1, sources));

    // Without twins there is no contention, so the fourth key waits one grant loop at most
    if (!both_planes && beats[3] - beats[0] - 1 > 9)
      fail($sformatf("the hidden fourth key played %0d cycles after the first, the grant loop limit is 9",
                     beats[3] - beats[0] - 1));
  endtask

  // Grant loop allowance. The select that first uses a grant's effect on its slice's offers comes
  // 9 cycles after the grant's own, so a slice takes at most three grants in any 8 cycles. The twin
  // slice on the other plane takes the drop of each played key, one cycle after the play when the
  // drop could be predicted. A twin that its slice could not yet show is dropped later, and the play
  // after that drop waits a cycle for current flags. Every first beat follows its select by the
  // same 7 cycles while mapper_ready stays high, so the loop is counted on first beats.
  localparam int GRANT_LOOP = 9;
  localparam int PLAY_SPACING = 2;
  localparam int DUE_TO_BEAT_MAX = 12;
  localparam int GAP_REPORTS = 6;

  typedef struct {
    int checked;
    int violations;
    longint allowed_extra;
  } gap_result_t;

  longint loop_grants[LINKS][$];

  function automatic longint loop_limit(int link);
    if (loop_grants[link].size() < 3)
      return -1;
    return loop_grants[link][0] + GRANT_LOOP;
  endfunction

  function automatic void loop_grant(int link, longint at);
    loop_grants[link].push_back(at);
    if (loop_grants[link].size() > 3)
      void'(loop_grants[link].pop_front());
  endfunction

  // Checks every gap over two cycles between the first beats of plays first to last against the
  // loop. A gap counts only where the next key was due and in its slice early enough to play at
  // the earliest first beat that the loop allows.
  function automatic gap_result_t check_gaps(string name, int first, int last, longint delay);
    gap_result_t result;
    longint key;
    longint beat;
    longint previous;
    longint earliest;
    longint limit;
    longint drop;
    longint next_floor;
    longint uncertain_until;
    int play_link;
    int play_copy;
    bit checkable;
    key_record record;

    result.checked = 0;
    result.violations = 0;
    result.allowed_extra = 0;
    foreach (loop_grants[link])
      loop_grants[link].delete();
    next_floor = -1;
    uncertain_until = -1;
    previous = -1;

    for (int i = first; i <= last; i++) begin
      key = model.plays[i].key;
      beat = model.plays[i].first_beat;
      if (!model.records.exists(key)) begin
        fail($sformatf("%s: play %0d %s has no record", name, i - first, key_text(key)));
        return result;
      end
      record = model.records[key];
      play_copy = -1;
      foreach (record.copies[c])
        if (record.copies[c].state == COPY_ACCEPTED && (play_copy < 0 || record.copies[c].link < record.copies[play_copy].link))
          play_copy = c;
      if (play_copy < 0) begin
        uncertain_until = beat + GRANT_LOOP;
        previous = beat;
        continue;
      end
      play_link = record.copies[play_copy].link;

      if (previous >= 0) begin
        earliest = previous + PLAY_SPACING;
        if (next_floor > earliest)
          earliest = next_floor;
        foreach (record.copies[c])
          if (record.copies[c].state == COPY_ACCEPTED && loop_limit(record.copies[c].link) > earliest)
            earliest = loop_limit(record.copies[c].link);
        checkable = earliest > uncertain_until &&
                    model.fabric_at(earliest - DUE_TO_BEAT_MAX - 1) - record.time_stamp >= delay &&
                    record.copies[play_copy].arrival + ARRIVAL_TO_BEAT_MIN + 8 <= earliest;
        if (checkable) begin
          result.checked++;
          result.allowed_extra += earliest - previous - PLAY_SPACING;
          if (beat > earliest) begin
            result.violations++;
            if (result.violations <= GAP_REPORTS)
              fail($sformatf("%s: play %0d %s from link %0d has its first beat %0d cycles after the previous, the grant loop allows %0d",
                             name, i - first, key_text(key), play_link, beat - previous, earliest - previous));
          end
        end
      end

      loop_grant(play_link, beat);
      next_floor = -1;
      foreach (record.copies[c]) begin
        if (c == play_copy)
          continue;
        if (record.copies[c].state != COPY_ACCEPTED || record.copies[c].arrival + ARRIVAL_TO_BEAT_MIN > beat) begin
          if (record.copies[c].arrival + VISIBLE_MAX + GRANT_LOOP > uncertain_until)
            uncertain_until = record.copies[c].arrival + VISIBLE_MAX + GRANT_LOOP;
          continue;
        end
        limit = loop_limit(record.copies[c].link);
        drop = (limit > beat + 1) ? limit : beat + 1;
        loop_grant(record.copies[c].link, drop);
        if (limit > beat && drop + PLAY_SPACING > next_floor)
          next_floor = drop + PLAY_SPACING;
      end
      previous = beat;
    end

    if (result.violations > GAP_REPORTS)
      fail($sformatf("%s: %0d gaps in all exceed the grant loop's allowance", name, result.violations));
    return result;
  endfunction

  // Three keys of u_slice0, granted from its offers and bound, must not hold back the next key,
  // which u_slice1 holds. Only the last key, the fourth of u_slice0 within its loop, may wait.
  task automatic three_in_slice_case();
    directed_key_t keys[$];
    longint stamp;
    longint beats[5];
    int first;
    gap_result_t result;

    fabric_step_low = 1024;
    fabric_step_high = 1024;
    step(4);
    fabric_step_low = 0;
    fabric_step_high = 0;
    configure(0, 0);
    step(REGISTER_WINDOW);
    stamp = past_stamp(300);
    keys.push_back(directed(0, stamp, 1));
    keys.push_back(directed(0, stamp + 1, 2));
    keys.push_back(directed(0, stamp + 2, 3));
    keys.push_back(directed(1, stamp + 3, 4));
    keys.push_back(directed(0, stamp + 4, 5));
    foreach (keys[n])
      send_key(keys[n].link, keys[n].stamp, keys[n].source, 0);
    wait_arrivals();
    first = plays_so_far();
    set_enable(1);
    wait_plays(first + 5);
    if (plays_so_far() < first + 5)
      return;

    foreach (keys[n]) begin
      beats[n] = model.plays[first + n].first_beat - model.plays[first].first_beat;
      if (model.plays[first + n].key != make_key(keys[n].stamp, keys[n].source))
        fail($sformatf("play %0d of the three-in-slice case is %s, expected %s", n,
                       key_text(model.plays[first + n].key), key_text(make_key(keys[n].stamp, keys[n].source))));
    end
    $display("three keys in u_slice0, the fourth on u_slice1: first beats at +0 +%0d +%0d +%0d +%0d",
             beats[1], beats[2], beats[3], beats[4]);
    result = check_gaps("three-in-slice case", first, first + 4, 0);
  endtask

  // Backlog of due keys on random plane A links, each with its copy four links higher, released
  // together. The output runs at two cycles per cell but where a slice holds four keys in a row.
  task automatic random_backlog_case();
    localparam int CELLS = 400;
    localparam int LINK_CELLS = 120;
    int count[PAIRS];
    int link;
    longint stamp;
    int first;
    real rate;
    gap_result_t result;

    fabric_step_low = 1024;
    fabric_step_high = 1024;
    step(4);
    fabric_step_low = 1;
    fabric_step_high = 1;
    configure(16, 0);
    step(REGISTER_WINDOW);
    foreach (count[p])
      count[p] = 0;
    stamp = past_stamp(CELLS + 200);
    for (int n = 0; n < CELLS; n++) begin
      do
        link = random_range(0, PAIRS - 1);
      while (count[link] >= LINK_CELLS);
      count[link]++;
      send_key(link, stamp + n, random_range(0, SURE_SOURCES - 1));
    end
    wait_arrivals();
    first = plays_so_far();
    set_enable(1);
    wait_plays(first + CELLS);
    if (plays_so_far() < first + CELLS)
      return;

    rate = output_rate(model.plays[first].first_beat, model.plays[first + CELLS - 1].first_beat);
    result = check_gaps("random backlog", first, first + CELLS - 1, 16);
    $display("random backlog: %0d cells at %0.3f cycles per cell, the grant loop allows up to %0.3f (%0d gaps checked, %0d over it)",
             CELLS, rate, 2.0 + real'(result.allowed_extra) / real'(CELLS - 1), result.checked, result.violations);
    drain_and_check();
  endtask

  // Due cells not yet played among the keys generated since tracking began, counting only those
  // due by at least margin ticks
  function automatic int due_backlog(longint margin);
    longint played[$];
    int count;
    count = 0;
    foreach (pending[key]) begin
      if (model.play_of_key.exists(key))
        played.push_back(key);
      else if (fabric_now - pending[key] >= model.delay_now + margin)
        count++;
    end
    foreach (played[n])
      pending.delete(played[n]);
    return count;
  endfunction

  // All links at full rate with the plane B copies up to 30 cycles late, and a mapper stall that
  // leaves a backlog. The links bring four new cells in nine cycles (2.25 cycles per cell) against
  // the output's two, so the backlog shrinks by 1/18 cell a cycle and is gone after 18 cycles for
  // every waiting cell. The bound adds what the grant loop allows over two cycles per cell.
  task automatic full_load_case();
    localparam int DELAY = 200;
    localparam int LOAD_CYCLES = 2000;
    localparam int STALL_CYCLES = 700;
    localparam int DRAIN_LIMIT = 12000;
    longint release_cycle;
    longint drained;
    longint bound;
    longint due_then;
    longint due_end;
    int backlog;
    int became_due;
    int first;
    int last;
    real rate;
    gap_result_t result;

    configure(DELAY, 1);
    wait_credits();
    fabric_step_low = 1;
    fabric_step_high = 1;
    skew_low = 0;
    skew_high = 30;
    source_low = 0;
    source_high = SURE_SOURCES - 1;
    stamp_lag = 40;
    pending.delete();
    track_pending = 1;
    start_traffic();
    step(LOAD_CYCLES);
    ready_hold_low = 1;
    step(STALL_CYCLES);
    ready_hold_low = 0;
    release_cycle = cycle;
    backlog = due_backlog(0);

    drained = -1;
    while (drained < 0 && cycle < release_cycle + DRAIN_LIMIT) begin
      step(8);
      if (due_backlog(VISIBLE_MAX) == 0)
        drained = cycle;
    end
    // The cell whose first beat waited through the stall is counted from that beat, so the
    // window starts at the next one
    last = plays_so_far() - 1;
    first = last + 1;
    while (first > 0 && model.plays[first - 1].first_beat >= release_cycle)
      first--;

    due_then = model.fabric_at(release_cycle);
    due_end = model.fabric_at(cycle);
    became_due = 0;
    foreach (model.records[key])
      if (due_then - model.records[key].time_stamp < DELAY && due_end - model.records[key].time_stamp >= DELAY)
        became_due++;
    rate = output_rate(release_cycle, cycle);
    result = check_gaps("full load", first, last, DELAY);
    bound = 2 * (backlog + became_due) + result.allowed_extra + VISIBLE_MAX;
    $display("full load: %0d due cells waited at the release, %0d became due in the next %0d cycles (%0.3f cycles per cell)",
             backlog, became_due, cycle - release_cycle, real'(cycle - release_cycle) / real'(became_due));
    $display("full load: output at %0.3f cycles per cell, the grant loop allows up to %0d cycles over two per cell (%0d gaps checked, %0d over it)",
             rate, result.allowed_extra, result.checked, result.violations);
    if (drained < 0) begin
      fail($sformatf("full load: %0d due cells still wait %0d cycles after the stall, the backlog of %0d should have drained in about %0d",
                     due_backlog(0), DRAIN_LIMIT, backlog, 18 * backlog));
    end
    else begin
      $display("full load: drained in %0d cycles, bound %0d (18 cycles per waiting cell give %0d)", drained - release_cycle,
               bound, 18 * backlog);
      if (drained - release_cycle > bound)
        fail($sformatf("full load: the backlog drained in %0d cycles, the bound is %0d", drained - release_cycle, bound));
    end

    stop_traffic();
    track_pending = 0;
    stamp_lag = 0;
    drain_and_check();
  endtask

  // Pop and join of one source in one cycle, swept over every phase
  task automatic test_queues();
    longint stamp;
    start_block(16);
    fabric_step_low = 1;
    fabric_step_high = 1;
    for (int delay = 18; delay < 55; delay++) begin
      configure(delay, 1);
      stamp = past_stamp(16);
      for (int n = 0; n < 10; n++)
        send_key(delay % 2, stamp + 9 * n + n % 3, 5, 1, delay % 3);
      wait_arrivals(delay + 40);
    end
    drain_and_check();

    // The head becomes due as the last cell's final beat is written
    for (int depth = 1; depth < 3; depth++)
      for (int delay = 9 * depth + 3; delay < 9 * depth + 19; delay++) begin
        configure(delay, 1);
        stamp = fresh_stamp();
        for (int n = 0; n <= depth; n++)
          send_key(1, stamp + n, 5, 0);
        wait_arrivals(delay + 40);
        for (int n = 0; n <= depth; n++)
          expect_played(stamp + n, 5);
      end
    drain_and_check();

    late_stream_case();
    drain_and_check();

    // Each link then sends as many cells as it has credits while nothing is granted, so a
    // slot that a pop lost would turn the last of them into an overflow
    set_enable(0);
    stamp = past_stamp();
    for (int n = 0; n < SLOTS; n++)
      for (int pair = 0; pair < PAIRS; pair++)
        send_key(pair, stamp + 8 * pair + n / 24, n % 24);
    wait_arrivals(40);
    set_enable(1);
    drain_and_check();
  endtask

  // Pop and join of a source that holds one cell, for every source on every link. The cells
  // precede the last played key, so each is dropped as soon as it is offered, about one cell
  // time after it joined. Gaps of 0 to 2 cycles between a source's cells sweep that phase, and
  // the links start a cycle apart so that their drops do not meet in the arbiter.
  task automatic late_stream_case();
    localparam int SOURCES_USED = 24;
    localparam int CELLS = 4;
    link_cell_t entry;
    longint stamp;
    longint ready;
    int first;

    configure(16, 1);
    stamp = past_stamp(64);
    first = plays_so_far();
    send_key(0, stamp, SOURCES_USED - 1, 0);
    wait_plays(first + 1);

    for (int link = 0; link < LINKS; link++) begin
      ready = cycle + 2 + link;
      for (int n = 0; n < SOURCES_USED * CELLS; n++) begin
        entry = make_cell(stamp - 60000 + 1000 * link + n, n / CELLS);
        push_cell(link, entry, ready);
        ready += 9 + ((n % CELLS == CELLS - 1) ? 3 : n % CELLS);
      end
    end
    wait_arrivals(60);
    if (plays_so_far() != first + 1)
      fail("a key that precedes the last played key was played");
  endtask

  // Framing errors, bad keys, corrupted copies and overflow

  task automatic test_errors();
    link_cell_t entry;
    longint stamp;
    start_block(32);
    fabric_step_low = 1;
    fabric_step_high = 2;

    // sop inside a cell, then a whole cell
    stamp = past_stamp();
    entry = make_cell(stamp, 1);
    entry.length = 4;
    push_cell(2, entry, cycle);
    entry = make_cell(stamp, 1);
    push_cell(2, entry, cycle);
    push_cell(6, entry, cycle);

    // A beat outside any cell, between whole cells
    send_key(3, stamp, 2);
    entry = make_cell(stamp, 2);
    entry.stray = 1;
    entry.length = 1;
    push_cell(3, entry, cycle);
    push_cell(7, entry, cycle);
    send_key(3, stamp + 1, 2);
    wait_arrivals(100);

    // Bad keys on every link: source out of range, ahead of fabric time, too old
    stamp = past_stamp();
    for (int link = 0; link < LINKS; link++) begin
      send_key(link, stamp, 48 + link, 0);
      send_key(link, stamp + (1 << 20), 3, 0);
      send_key(link, stamp - (1 << 22) - (1 << 20), 4, 0);
    end
    send_key(1, stamp, 63, 0);
    wait_arrivals(100);

    // Out of order behind a queued tail on every link, with the other plane's copy in order
    configure(4000, 1);
    stamp = past_stamp();
    for (int pair = 0; pair < PAIRS; pair++) begin
      send_key(pair, stamp, 6 + pair, 0);
      send_key(pair, stamp - 5, 6 + pair, 0);
      send_key(pair + PAIRS, stamp - 5, 6 + pair, 0);
      send_key(pair + PAIRS, stamp - 10, 10 + pair, 0);
      send_key(pair + PAIRS, stamp - 15, 10 + pair, 0);
      send_key(pair, stamp - 15, 10 + pair, 0);
    end
    wait_arrivals(100);

    // Every source of every link: a key, once it has joined its queue one below it, and then
    // one just above it, which is still below the tails of all higher sources
    stamp = past_stamp(600);
    for (int n = 0; n < 3 * 24; n++)
      for (int link = 0; link < LINKS; link++)
        send_key(link, stamp + 64 * link + 2 * (n % 24) + ((n < 24) ? 0 : (n < 48) ? -40 : 1), n % 24, 0);
    wait_arrivals(100);
    configure(32, 1);
    wait_arrivals(100);

    // One plane's copy corrupted: timestamp bit 22, then an in-range source
    configure(300, 1);
    stamp = past_stamp();
    for (int n = 0; n < 8; n++) begin
      entry = make_cell(stamp + 2 * n, 10);
      push_cell(4 + n % 2, entry, cycle);
      entry.header[22] = !entry.header[22];
      push_cell(n % 2, entry, cycle);
    end
    send_key(2, stamp + 40, 12, 0);
    wait_arrivals(20);
    for (int n = 0; n < 4; n++) begin
      entry = make_cell(stamp + 20 + n, 11);
      push_cell(6, entry, cycle);
      entry.header[29:24] = (n % 2 == 0) ? 6'd12 : 6'd13;
      push_cell(2, entry, cycle);
    end
    wait_arrivals(40);
    drain_and_check();

    cut_during_plays_case(0);
    drain_and_check();
    cut_during_plays_case(1);
    drain_and_check();

    // Overflow: fill every slice while nothing is granted, then send without credit. The
    // first cell of each link has no twin, and the cells sent without credit carry stamps
    // old enough that a sweep would mark any slot they wrote.
    set_enable(0);
    fabric_step_low = 1;
    fabric_step_high = 1;
    stamp = past_stamp();
    for (int link = 0; link < LINKS; link++)
      send_key(link, stamp - 8 + link, link, 0);
    for (int n = 0; n < SLOTS - 1; n++)
      for (int pair = 0; pair < PAIRS; pair++)
        send_key(pair, stamp + 8 * pair + n / 24, n % 24);
    wait_arrivals(40);
    for (int link = 0; link < LINKS; link++)
      for (int n = 0; n < 2; n++) begin
        entry = make_cell(stamp - OVERDUE_AGE - 4096, 20 + n);
        entry.ignore_credit = 1;
        push_cell(link, entry, cycle);
      end
    wait_arrivals(200);
    set_enable(1);
    drain_and_check();

    cut_burst_case();
    drain_and_check();
  endtask

  // Cuts while a slice plays at its full rate. Slice k holds 24 due keys below those of slice
  // k+1, one per source, so the slices play in turn, three cells in each grant loop. Meanwhile
  // every link sends cut cells, each followed at once by a whole cell. Cut right after the
  // header, once in 11 cycles, the second header write meets each phase of the header reads.
  // Cut after some payload, the whole cell writes beat 1 early and may be refused.
  task automatic cut_during_plays_case(bit early_cuts);
    localparam int BACKLOG = 24;
    localparam int CUTS = 48;
    link_cell_t entry;
    longint base;
    longint stamp;
    longint ready;
    int first;

    // Fabric time first jumps ahead, so every backlog key follows the last played key
    fabric_step_low = 1024;
    fabric_step_high = 1024;
    step(4);
    fabric_step_low = 1;
    fabric_step_high = 1;
    configure(1200, 0);
    step(REGISTER_WINDOW);
    base = past_stamp(1300);
    for (int link = 0; link < LINKS; link++)
      for (int n = 0; n < BACKLOG; n++)
        send_key(link, base + BACKLOG * link + n, n, 0);
    wait_arrivals();

    first = plays_so_far();
    stamp = past_stamp(16);
    for (int link = 0; link < LINKS; link++) begin
      if (early_cuts)
        model.allow_refusal(link, cycle + 2000);
      ready = cycle + 2;
      for (int n = 0; n < CUTS; n++) begin
        entry = make_cell(stamp + n, 12 + link);
        entry.length = early_cuts ? 2 + n % 7 : 1;
        push_cell(link, entry, ready);
        ready += entry.length + 10;
        entry = make_cell(stamp + n, 12 + link);
        push_cell(link, entry, ready - 10);
      end
    end
    set_enable(1);
    wait_plays(first + LINKS * BACKLOG);
    wait_arrivals();
    for (int link = 0; link < LINKS; link++)
      model.allow_refusal(link, -1);
    fabric_step_low = 16;
    fabric_step_high = 16;
    if (early_cuts)
      step(400);
    else
      wait_plays(first + LINKS * (BACKLOG + CUTS));
  endtask

  // Three header writes in three cycles while the slice plays at its full rate. Each link holds
  // a backlog of due keys in its lowest slots, below those of the next link, so the slices play
  // in turn and free their slots in slot order. During its slice's turn a link sends bursts of
  // two one-beat cuts and a cell with a bad source, each followed by a good cell above every
  // backlog key. The burst's slot is the lowest free one, so the good cell behind it takes the
  // slot that the burst's discard has just freed. A burst every 25 cycles puts its second header
  // write on each phase of the header reads, and a write buffer that kept a burst's header
  // would write it over the good cell that took its slot.
  task automatic cut_burst_case();
    localparam int BACKLOG = 96;
    localparam int BURSTS = 12;
    localparam int PERIOD = 25;
    link_cell_t entry;
    longint base;
    longint stamp;
    longint ready;
    bit started[LINKS];
    int first;
    int waited;

    fabric_step_low = 1;
    fabric_step_high = 1;
    configure(16, 0);
    step(REGISTER_WINDOW);
    base = past_stamp(BACKLOG * LINKS + 64);
    for (int link = 0; link < LINKS; link++)
      for (int n = 0; n < BACKLOG; n++)
        send_key(link, base + BACKLOG * link + n, n % 24, 0);
    wait_arrivals();

    first = plays_so_far();
    stamp = past_stamp(16);
    foreach (started[link])
      started[link] = 0;
    set_enable(1);
    waited = 0;
    while (waited < 4000 && plays_so_far() < first + LINKS * BACKLOG) begin
      for (int link = 0; link < LINKS; link++) begin
        if (started[link] || plays_so_far() == first ||
            model.plays[plays_so_far() - 1].time_stamp < base + BACKLOG * link)
          continue;
        started[link] = 1;
        ready = cycle + 2;
        for (int n = 0; n < BURSTS; n++) begin
          entry = make_cell(stamp + n, 12);
          entry.length = 1;
          push_cell(link, entry, ready);
          push_cell(link, entry, ready);
          entry = make_cell(stamp + n, 50);
          push_cell(link, entry, ready);
          push_cell(link, make_cell(stamp + BURSTS * link + n, 12 + link), ready + 15);
          ready += PERIOD;
        end
      end
      step();
      waited++;
    end
    wait_plays(first + LINKS * (BACKLOG + BURSTS));
  endtask

  // Core reset alone in mid-traffic, and accesses around it

  task automatic test_core_reset();
    int write_id;
    int read_id;
    int writes[$];
    logic [31:0] value;
    logic [31:0] last_value;

    start_block(100);
    fabric_step_low = 1;
    fabric_step_high = 1;
    skew_low = 0;
    skew_high = 30;
    start_traffic();
    step(700);

    // Reset with a write and a read waiting, and one sender leaving reset late
    core_reset_request = 1;
    step(RESET_LAG + 2);
    write_id = write_start(PLAYOUT_DELAY, 150);
    read_id = read_start(CONTROL);
    step(12);
    sender_hold_until[3] = cycle + 41;
    core_reset_request = 0;
    step();
    wait_request(write_id);
    wait_request(read_id);
    if (request_accept_cycle[write_id] < core_rise_cycle || request_accept_cycle[read_id] < core_rise_cycle)
      fail("an access was accepted before the core reset ended");
    if (request_data[read_id] !== 0)
      fail($sformatf("CONTROL reads %08h after the core reset", request_data[read_id]));
    expect_register(PLAYOUT_DELAY, 150);
    set_enable(1);
    step(300);
    for (int i = 0; i < LINKS; i++)
      if (first_sop_cycle[i] >= 0 && first_sop_cycle[i] != first_credit_cycle[i] + 1)
        fail($sformatf("link %0d sent its first cell %0d cycles after its first credit", i,
                       first_sop_cycle[i] - first_credit_cycle[i]));
    step(600);

    // Writes back to back while the core reset strikes at a random phase
    writes.delete();
    for (int n = 0; n < 6; n++)
      writes.push_back(write_start(PLAYOUT_DELAY, 32'(200 + n)));
    step(random_range(4, 20));
    core_reset_request = 1;
    step(10);
    core_reset_request = 0;
    step();
    foreach (writes[n])
      wait_request(writes[n], 600);
    last_value = 0;
    foreach (writes[n]) begin
      if (request_aborted[writes[n]] || request_response[writes[n]] !== OKAY)
        fail($sformatf("write %0d around the core reset did not complete", n));
      if (request_accept_cycle[writes[n]] >= core_rise_cycle)
        last_value = 32'(200 + n);
    end
    read_register(PLAYOUT_DELAY, value);
    if (value !== last_value) begin
      fail($sformatf("PLAYOUT_DELAY reads %0d after the core reset, expected %0d", value, last_value));
      foreach (writes[n])
        $display("write %0d accepted in cycle %0d, core reset from %0d to %0d", n,
                 request_accept_cycle[writes[n]], core_fall_cycle, core_rise_cycle);
    end
    configure(100, 1);
    step(300);

    // A write and a read presented in the first axil cycle after the reset ends
    core_reset_request = 1;
    step(12);
    core_reset_request = 0;
    step();
    write_id = write_start(PLAYOUT_DELAY, 120);
    read_id = read_start(CONTROL);
    wait_request(write_id);
    wait_request(read_id);
    if (request_response[write_id] !== OKAY || request_data[read_id] !== 0)
      fail("the accesses presented as the core reset ended did not complete normally");
    expect_register(PLAYOUT_DELAY, 120);
    set_enable(1);
    step(400);
    drain_and_check();
  endtask

  // Register domain reset alone in mid-traffic, and a joint reset

  task automatic test_axil_reset();
    int read_id;
    int write_id;
    joint_reset(6);
    configure(120, 1);
    wait_credits();
    fabric_step_low = 1;
    fabric_step_high = 1;
    skew_low = -10;
    skew_high = 10;
    start_traffic();
    step(500);

    read_id = read_start(FABRIC_TIME);
    step(1);
    axil_reset_request = 1;
    step(12);
    axil_reset_request = 0;
    read_id = read_start(PLAYOUT_DELAY);
    write_id = write_start(CONTROL, 1);
    wait_axil_ready();
    wait_request(read_id);
    wait_request(write_id);
    if (request_data[read_id] !== 120)
      fail($sformatf("PLAYOUT_DELAY reads %0d after the axil reset, expected 120", request_data[read_id]));
    step(500);
    drain_and_check();

    // Both domains at once, in mid-traffic
    start_traffic();
    step(300);
    joint_reset(0);
    configure(120, 1);
    wait_credits();
    start_traffic();
    step(500);
    drain_and_check();
  endtask

  // A mapper stall of more than 2^22 ticks, and overdue seconds in the slices

  task automatic test_stall();
    longint stamp;
    logic [31:0] value;
    start_block(DELAY_LIMIT);
    fabric_step_low = 1024;
    fabric_step_high = 1024;

    // Old cells play at once and free low slots, between fresh heads
    stamp = fresh_stamp();
    for (int n = 0; n < 6; n++) begin
      send_key(2, stamp - DELAY_LIMIT - 4096, 12 + n, 0);
      send_key(2, stamp, n, 0);
    end
    wait_arrivals(60);
    stamp = fresh_stamp();
    for (int n = 0; n < 6; n++)
      send_key(2, stamp, n, 0);

    // Fill the output buffer, then hold it
    ready_hold_low = 1;
    stamp = fresh_stamp();
    for (int n = 0; n < 10; n++)
      send_key(3, stamp - DELAY_LIMIT - 4096 + n, 20, 0);
    skew_low = 0;
    skew_high = 20;
    generate_pair[0] = 1;
    generate_pair[1] = 1;
    step(1000);
    stop_traffic();
    step(3500);
    read_register(STATUS, value);
    if (value[1] !== 1'b0)
      fail("the last played key is still held 2^22 ticks after it was played");
    step(3800);
    start_traffic();
    step(100);
    ready_hold_low = 0;
    step(600);
    drain_and_check(8000);

    // Head and second of one source overdue while nothing is granted
    for (int crossing = 0; crossing < 9; crossing++)
      overdue_second_case(crossing, 200);
    drain_and_check();

    long_hold_case();
    drain_and_check();
  endtask

  // Cells held back for more than 2^23 ticks look ahead of fresh keys on their timestamps alone,
  // so only their overdue marks keep them lowest and let a fresh key follow them in their source.
  // Every source of every link holds two such cells, and each link has keys of its own on one
  // plane, so no twin covers for a slice.
  task automatic long_hold_case();
    localparam int SOURCES_USED = 24;
    link_cell_t entry;
    longint old_stamp;
    longint held_stamp;
    longint stamp;
    longint start;
    logic [31:0] value;
    int late_before;
    int first;

    // Each source plays its first cell and keeps the next two, so its third slot is left
    // pointing at its second
    fabric_step_low = 1024;
    fabric_step_high = 1024;
    configure(DELAY_LIMIT, 0);
    held_stamp = fresh_stamp();
    old_stamp = held_stamp - DELAY_LIMIT - 65536;
    for (int source = 0; source < SOURCES_USED; source++)
      for (int link = 0; link < LINKS; link++) begin
        send_key(link, old_stamp + SOURCES_USED * link + source, source, 0);
        send_key(link, held_stamp + 64 * link + 2 * source, source, 0);
        send_key(link, held_stamp + 64 * link + 2 * source + 1, source, 0);
      end
    wait_arrivals();
    first = plays_so_far();
    set_enable(1);
    wait_plays(first + LINKS * SOURCES_USED);
    set_enable(0);

    // Hold until the kept cells are overdue and more than 2^23 ticks old
    while (fabric_now - held_stamp < HALF_RANGE + 300 * 1024)
      step();

    // One fresh key per source, the highest source first, so that every source that follows
    // finds its own tail overdue and the tails of higher sources fresh. The cells are 12
    // cycles apart, so each has joined its queue before the next header is checked.
    fabric_step_low = 1;
    fabric_step_high = 1;
    step(8);
    stamp = past_stamp(400);
    start = cycle + 2;
    for (int source = SOURCES_USED - 1; source >= 0; source--)
      for (int link = 0; link < LINKS; link++) begin
        entry = make_cell(stamp + 32 * link + SOURCES_USED - 1 - source, source);
        push_cell(link, entry, start + 12 * (SOURCES_USED - 1 - source));
      end
    wait_arrivals();

    // The kept cells go in timestamp order, so each source turns fresh while the later ones
    // are still overdue, and all of them must go before any fresh key is due
    read_register(LATE_COUNT, value);
    late_before = int'(value);
    configure(2200, 1);
    step(600);
    read_register(LATE_COUNT, value);
    if (int'(value) != late_before + 2 * LINKS * SOURCES_USED)
      fail($sformatf("LATE_COUNT rose by %0d while %0d overdue cells waited ahead of fresh keys",
                     int'(value) - late_before, 2 * LINKS * SOURCES_USED));
    if (plays_so_far() != first + LINKS * SOURCES_USED)
      fail("a fresh key played before it was due");

    fabric_step_low = 16;
    fabric_step_high = 16;
    wait_plays(first + 2 * LINKS * SOURCES_USED);
    for (int source = 0; source < SOURCES_USED; source++)
      for (int link = 0; link < LINKS; link++)
        expect_played(stamp + 32 * link + SOURCES_USED - 1 - source, source);
  endtask

  // Full slices held past 2^23 ticks. The overdue marks of the held cells must be set in every
  // slot up to the last, while a stream of cut cells writes the key table of one slice in every
  // cycle. Each link first plays SOURCES_USED old cells and keeps the rest of its slots held, a
  // round over the sources at a time, so that the last round's cells are the tails of their
  // sources in the highest slots. Fresh keys then join behind those tails, which their
  // timestamps alone would place after the fresh keys, so only the tails' marks let them in.
  task automatic test_full_hold();
    localparam int SOURCES_USED = 24;
    localparam int HELD = SLOTS - SOURCES_USED;
    localparam int STREAM_LINK = LINKS - 1;
    localparam int STREAM_HELD = 2 * SOURCES_USED;
    link_cell_t entry;
    longint old_stamp;
    longint held_stamp;
    longint stamp;
    longint start;
    logic [31:0] value;
    int late_before;
    int held_total;
    int first;

    start_block(DELAY_LIMIT);
    fabric_step_low = 256;
    fabric_step_high = 256;
    configure(DELAY_LIMIT, 0);
    held_stamp = fresh_stamp();
    old_stamp = held_stamp - DELAY_LIMIT - 65536;
    held_total = 0;
    for (int link = 0; link < LINKS; link++)
      for (int n = 0; n < SOURCES_USED; n++)
        send_key(link, old_stamp + SOURCES_USED * link + n, n, 0);
    for (int link = 0; link < LINKS; link++)
      for (int n = 0; n < ((link == STREAM_LINK) ? STREAM_HELD : HELD); n++) begin
        send_key(link, held_stamp + SLOTS * link + n, n % SOURCES_USED, 0);
        held_total++;
      end
    wait_arrivals();
    first = plays_so_far();
    set_enable(1);
    wait_plays(first + LINKS * SOURCES_USED);
    set_enable(0);

    // Hold until the kept cells are more than 2^23 ticks old. The stream starts before the
    // first of them is 2^22 ticks old and cuts a cell in every cycle until the fresh keys come.
    fabric_step_low = 1024;
    fabric_step_high = 1024;
    while (fabric_now - held_stamp < HALF_RANGE + 300 * 1024) begin
      if (fabric_now - held_stamp >= OVERDUE_AGE - 200 * 1024 && send_queue[STREAM_LINK].size() < 4) begin
        entry = make_cell(fresh_stamp(), 0);
        entry.length = 1;
        push_cell(STREAM_LINK, entry, cycle);
      end
      step();
    end

    // One fresh key per source, the highest source first, 12 cycles apart
    fabric_step_low = 1;
    fabric_step_high = 1;
    step(8);
    stamp = past_stamp(400);
    start = cycle + 2;
    for (int source = SOURCES_USED - 1; source >= 0; source--)
      for (int link = 0; link < LINKS; link++) begin
        entry = make_cell(stamp + 32 * link + SOURCES_USED - 1 - source, source);
        push_cell(link, entry, start + 12 * (SOURCES_USED - 1 - source));
      end
    wait_arrivals();

    // Every held cell is dropped as late before any fresh key is due
    read_register(LATE_COUNT, value);
    late_before = int'(value);
    configure(3000, 1);
    step(1300);
    read_register(LATE_COUNT, value);
    if (int'(value) != late_before + held_total)
      fail($sformatf("LATE_COUNT rose by %0d while %0d held cells waited ahead of fresh keys",
                     int'(value) - late_before, held_total));
    if (plays_so_far() != first + LINKS * SOURCES_USED)
      fail($sformatf("%0d keys played while the held cells were dropped, the last %s", plays_so_far() - first -
                     LINKS * SOURCES_USED, key_text(model.plays[plays_so_far() - 1].key)));

    fabric_step_low = 16;
    fabric_step_high = 16;
    wait_plays(first + 2 * LINKS * SOURCES_USED);
    for (int source = 0; source < SOURCES_USED; source++)
      for (int link = 0; link < LINKS; link++)
        expect_played(stamp + 32 * link + SOURCES_USED - 1 - source, source);
    drain_and_check();

    overdue_pair_case();
    drain_and_check();
  endtask

  // Two cells of one source, both overdue and more than 2^23 ticks apart, on every link. The slice
  // offers the older first, which the half-range compare alone would put second, and among overdue
  // keys the order is free. Both are dropped as late, and the block goes on.
  task automatic overdue_pair_case();
    longint first_stamp;
    longint second_stamp;
    longint stamp;
    logic [31:0] value;
    int late_before;
    int first;

    fabric_step_low = 1;
    fabric_step_high = 1;
    configure(64, 0);
    first_stamp = past_stamp(64);
    for (int link = 0; link < LINKS; link++)
      send_key(link, first_stamp, 10 + link, 0);
    wait_arrivals();

    fabric_step_low = 1024;
    fabric_step_high = 1024;
    while (fresh_stamp() - first_stamp < HALF_RANGE + 3000)
      step();
    second_stamp = fresh_stamp();
    for (int link = 0; link < LINKS; link++)
      send_key(link, second_stamp, 10 + link, 0);
    wait_arrivals(20);
    while (fabric_now - second_stamp < OVERDUE_AGE + 300000)
      step();

    read_register(LATE_COUNT, value);
    late_before = int'(value);
    first = plays_so_far();
    set_enable(1);
    step(200);
    read_register(LATE_COUNT, value);
    if (int'(value) != late_before + 2 * LINKS)
      fail($sformatf("LATE_COUNT rose by %0d for %0d overdue pairs, expected %0d", int'(value) - late_before, LINKS,
                     2 * LINKS));
    for (int link = 0; link < LINKS; link++) begin
      expect_dropped(first_stamp, 10 + link);
      expect_dropped(second_stamp, 10 + link);
    end

    fabric_step_low = 1;
    fabric_step_high = 1;
    step(8);
    stamp = past_stamp(64);
    for (int link = 0; link < LINKS; link++)
      send_key(link, stamp + link, 10 + link, 0);
    wait_plays(first + LINKS);
    for (int link = 0; link < LINKS; link++)
      expect_played(stamp + link, 10 + link);
  endtask

  // Register access, collisions and limits

  task automatic test_registers();
    logic [31:0] value;
    int write_id;
    int read_id;
    int malformed_total;
    link_cell_t entry;
    longint stamp;
    logic [31:0] old_value;

    joint_reset();
    expect_register(CONTROL, 0);
    expect_register(PLAYOUT_DELAY, 0);
    expect_register(STATUS, 1, 1);
    expect_register(DUPLICATE_COUNT, 0);
    expect_register(BAD_GRANT_COUNT + 12'h01C, 0);

    // Delay limit and strobes
    write_register(PLAYOUT_DELAY, 32'(DELAY_LIMIT));
    expect_register(PLAYOUT_DELAY, 32'(DELAY_LIMIT));
    write_register(PLAYOUT_DELAY, 32'(DELAY_LIMIT + 1), SLVERR);
    write_register(PLAYOUT_DELAY, 32'hFFFF_FFFF, SLVERR);
    expect_register(PLAYOUT_DELAY, 32'(DELAY_LIMIT));
    write_register(PLAYOUT_DELAY, 32'h0000_0055, OKAY, 4'b0001);
    expect_register(PLAYOUT_DELAY, 32'(DELAY_LIMIT) & 32'hFFFF_FF00 | 32'h55);
    write_register(PLAYOUT_DELAY, 32'h0000_1234, OKAY, 4'b0010);
    expect_register(PLAYOUT_DELAY, 32'(DELAY_LIMIT) & 32'hFFFF_0000 | 32'h1255);
    write_register(CONTROL, 32'h0000_0001, OKAY, 4'b1110);
    expect_register(CONTROL, 0, 1);
    write_register(CONTROL, 32'hFFFF_FFFE);
    expect_register(CONTROL, 0);

    // Read-only registers answer OKAY and keep their value
    write_register(STATUS, 32'h0000_0000);
    expect_register(STATUS, 1);
    write_register(FABRIC_TIME, 32'hFFFF_FFFF);
    read_register(FABRIC_TIME, value);
    if (value[31:24] !== 0)
      fail($sformatf("FABRIC_TIME reads %08h, its top byte must be 0", value));

    // Unmapped addresses
    write_register(12'h018, 32'h1234, SLVERR);
    read_register(12'h100, value, SLVERR);
    if (value !== 0)
      fail($sformatf("an unmapped read returned %08h", value));
    read_register(12'hFFC, value, SLVERR);

    // Fabric time as sampled by the block
    fabric_step_low = 1;
    fabric_step_high = 3;
    step(50);
    read_id = read_start(FABRIC_TIME);
    wait_request(read_id);
    begin
      longint low;
      longint high;
      low = model.fabric_at(request_accept_cycle[read_id] - 12) % TIME_RANGE;
      high = model.fabric_at(cycle) % TIME_RANGE;
      if (request_data[read_id] < low || request_data[read_id] > high)
        fail($sformatf("FABRIC_TIME reads %06h, expected %06h to %06h", request_data[read_id], low, high));
    end

    // A write and a read of one register in the same axil cycle
    for (int n = 0; n < 6; n++) begin
      read_register(PLAYOUT_DELAY, old_value);
      write_id = write_start(PLAYOUT_DELAY, 32'(1000 + n));
      read_id = read_start(PLAYOUT_DELAY);
      wait_request(write_id);
      wait_request(read_id);
      if (request_edge[write_id] == request_edge[read_id] && request_data[read_id] !== old_value)
        fail($sformatf("a read beside a write returned %0d, expected the old %0d", request_data[read_id], old_value));
      expect_register(PLAYOUT_DELAY, 32'(1000 + n));
    end

    // Largest delay: twins must still be dropped as duplicates
    fabric_step_low = 1024;
    fabric_step_high = 1024;
    configure(DELAY_LIMIT, 1);
    wait_credits();
    stamp = fresh_stamp();
    for (int n = 0; n < 6; n++)
      send_key(n % PAIRS, stamp, n, 1, 5 * n);
    step(2400);
    drain_and_check();

    // Counter increment and clear together, with the old value read beside the clear
    fabric_step_low = 1;
    fabric_step_high = 1;
    configure(16, 1);
    clear_counters();
    stamp = fresh_stamp();
    for (int n = 0; n < 40; n++) begin
      entry = make_cell(stamp, 3);
      entry.length = (n == 39) ? 9 : 1;
      push_cell(1, entry, cycle);
    end
    malformed_total = 39;
    step(20);
    write_id = write_start(MALFORMED_COUNT + 12'd4, 0);
    read_id = read_start(MALFORMED_COUNT + 12'd4);
    wait_request(write_id);
    wait_request(read_id);
    wait_arrivals(60);
    read_register(MALFORMED_COUNT + 12'd4, value);
    if (request_edge[write_id] == request_edge[read_id]) begin
      if (request_data[read_id] + value < malformed_total - 2 || request_data[read_id] + value > malformed_total)
        fail($sformatf("counter around a clear: %0d before and %0d after, %0d events",
                       request_data[read_id], value, malformed_total));
    end
    else if (value > malformed_total)
      fail($sformatf("MALFORMED_COUNT[1] reads %0d after a clear, more than the %0d events", value, malformed_total));
    write_register(MALFORMED_COUNT + 12'd4, 0, OKAY, 4'b0000);
    expect_register(MALFORMED_COUNT + 12'd4, 0);
    drain_and_check_after_clear();

    // Each sweep writes about a hundred register values, and the model's due bounds slow down
    // with every change since the last core reset, so each starts from a fresh block
    start_block(0);
    delay_write_sweep();
    drain_and_check();
    start_block(50);
    enable_write_sweep();
    drain_and_check();
  endtask

  // The collision section leaves the model without a count for one register
  task automatic drain_and_check_after_clear();
    model.malformed[1] = 0;
    drain_and_check();
  endtask

  // A write governs every select from the rising edge of axil_clk_out at which the master first
  // samples bvalid. A select's first beat is on mapper_data 7 cycles after it, so a play that
  // only the old value allows must have its first beat within 6 cycles of that sample.
  localparam int SELECT_TO_BEAT = 7;

  // PLAYOUT_DELAY raised from 0 to 1000 while a cell 100 ticks old arrives, with fabric time held,
  // over 48 arrival cycles around the write
  task automatic delay_write_sweep();
    localparam int OFFSETS = 48;
    longint stamp;
    longint key;
    longint beat;
    int write_id;
    int waited;
    int early;
    int held;

    fabric_step_low = 0;
    fabric_step_high = 0;
    configure(0, 1);
    early = 0;
    held = 0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      fabric_jump = 300;
      step(4);
      stamp = fabric_now - 100;
      key = make_key(stamp, 9);
      push_cell(offset % LINKS, make_cell(stamp, 9), cycle + offset);
      step(24);
      write_id = write_start(PLAYOUT_DELAY, 1000);
      wait_request(write_id);
      step(24);
      if (!model.play_of_key.exists(key)) begin
        held++;
      end
      else begin
        beat = model.plays[model.play_of_key[key]].first_beat;
        if (beat >= request_response_cycle[write_id] + SELECT_TO_BEAT)
          fail($sformatf("offset %0d: cell %s played with its first beat %0d cycles after the master saw bvalid for PLAYOUT_DELAY 1000",
                         offset, key_text(key), beat - request_response_cycle[write_id]));
        else
          early++;
      end

      write_register(PLAYOUT_DELAY, 0);
      waited = 0;
      while (!model.play_of_key.exists(key) && waited < 100) begin
        step();
        waited++;
      end
      if (!model.play_of_key.exists(key))
        fail($sformatf("offset %0d: cell %s did not play once PLAYOUT_DELAY was 0 again", offset, key_text(key)));
    end
    $display("PLAYOUT_DELAY raised as a cell arrives, %0d arrival cycles: %0d played before bvalid was seen, %0d held",
             OFFSETS, early, held);
    fabric_step_low = 1;
    fabric_step_high = 1;
  endtask

  // CONTROL.enable cleared while eight due keys play, with their start swept over 48 cycles
  // around the write. No first beat may come from a select at or after the bvalid sample.
  task automatic enable_write_sweep();
    localparam int OFFSETS = 48;
    localparam int KEYS = 8;
    longint stamp;
    longint start;
    longint seen;
    int write_id;
    int first;
    int played_before;
    int stopped;

    fabric_step_low = 0;
    fabric_step_high = 0;
    configure(50, 1);
    played_before = 0;
    stopped = 0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      fabric_jump = 300;
      step(4);
      stamp = fabric_now - 40;
      first = plays_so_far();
      for (int n = 0; n < KEYS; n++)
        send_key(n % PAIRS, stamp + n, 10 + n, 0);
      wait_arrivals(20);

      // The jump makes every key due, and the write is presented 24 cycles after the earliest jump
      start = cycle + 24;
      write_id = -1;
      while (cycle <= start + offset - 24 || write_id < 0 || !request_done[write_id]) begin
        if (cycle == start + offset - 24)
          fabric_jump = 20;
        if (cycle == start)
          write_id = write_start(CONTROL, 0);
        step();
      end
      step(24);
      seen = request_response_cycle[write_id];
      for (int n = first; n < plays_so_far(); n++) begin
        if (model.plays[n].first_beat >= seen + SELECT_TO_BEAT) begin
          fail($sformatf("offset %0d: cell %s played with its first beat %0d cycles after the master saw bvalid for enable clear",
                         offset, key_text(model.plays[n].key), model.plays[n].first_beat - seen));
        end
      end
      played_before += plays_so_far() - first;
      if (plays_so_far() < first + KEYS)
        stopped++;

      set_enable(1);
      wait_plays(first + KEYS);
    end
    $display("CONTROL.enable cleared during a burst, %0d start cycles: %0d plays before bvalid was seen, %0d bursts stopped",
             OFFSETS, played_before, stopped);
    fabric_step_low = 1;
    fabric_step_high = 1;
  endtask

  // Random traffic over a fabric time wrap, with backpressure and gaps

  task automatic test_random();
    joint_reset();
    configure(300, 1);
    wait_credits();
    fabric_step_low = 0;
    fabric_step_high = 3;
    ready_percent = 70;
    gap_percent = 10;
    skew_low = -60;
    skew_high = 60;
    source_low = 0;
    source_high = 23;
    start_traffic();
    step(3000);
    ready_percent = 100;
    drain_and_check();
  endtask

  // Keys that reach the top 2^22 ticks behind its fabric time

  task automatic test_top_age();
    start_block(0);
    fabric_step_low = 1024;
    fabric_step_high = 1024;

    for (int plane = 0; plane < 2; plane++)
      for (int phase = 0; phase < 128; phase += 8)
        forgotten_key_case(PAIRS * plane, PAIRS * plane + 1, 0, phase + plane * 4, 1 + phase / 8 % 2);

    forgotten_key_case(0, PAIRS, 1, 0, 1);
    forgotten_key_case(PAIRS, 0, 1, 68, 2);

    for (int crossing = 0; crossing < 9; crossing++)
      overdue_second_case(crossing, 2 + 15 * crossing);
    drain_and_check();
  endtask

  // X plays just before the top forgets it, then Y, below X, is accepted by
  // another slice just under 2^22 ticks old and must be dropped as late. The
  // sweep visits Y's slot once in 128 cycles, so the start is set by phase.
  task automatic forgotten_key_case(int x_link, int y_link, bit twin, int phase, int margin);
    localparam int Y_START = 25;
    link_cell_t x_cell;
    link_cell_t y_cell;
    longint stamp;
    logic [31:0] value;
    int late_before;

    read_register(LATE_COUNT, value);
    late_before = int'(value);
    while (cycle % 128 != phase)
      step();

    // With 1024 ticks a cycle the sop cycles set both ages exactly
    stamp = fabric_now + longint'(Y_START - 1 + margin) * 1024 - OVERDUE_AGE;
    x_cell = make_cell(stamp, 1);
    y_cell = twin ? x_cell : make_cell(stamp, 0);
    push_cell(x_link, x_cell, cycle);
    push_cell(y_link, y_cell, cycle + Y_START);
    wait_arrivals(60);

    if (!model.play_of_key.exists(make_key(stamp, 1)))
      fail($sformatf("X %s on link %0d was not played", key_text(make_key(stamp, 1)), x_link));
    if (!twin && model.play_of_key.exists(make_key(stamp, 0)))
      fail($sformatf("Y %s on link %0d, sop in phase %0d, was played after X, which the top had forgotten",
                     key_text(make_key(stamp, 0)), y_link, (phase + Y_START) % 128));
    read_register(LATE_COUNT, value);
    if (int'(value) != late_before + 1)
      fail($sformatf("LATE_COUNT rose by %0d for the %s on link %0d, expected 1", int'(value) - late_before,
                     twin ? "twin of X" : "key below X", y_link));
  endtask

  // Head H and second S of one source on links 1 and 5 cross 2^22 ticks in
  // one cycle while the arbiter is held off, so the sweep may mark either first
  task automatic overdue_second_case(int crossing, int enable_after);
    longint stamp;
    longint crossing_cycle;
    set_enable(0);
    step(REGISTER_WINDOW);

    // The stamp lies 2^22 ticks back, among the keys of earlier traffic. Step on while the run
    // has played or still holds either key, because an old play of it would pass for a play of
    // this case.
    stamp = fabric_now + 40 * 1024 + longint'(crossing) * 1024 - OVERDUE_AGE;
    while (key_used(stamp, 3) || key_used(stamp + 1, 3)) begin
      step();
      stamp = fabric_now + 40 * 1024 + longint'(crossing) * 1024 - OVERDUE_AGE;
    end
    crossing_cycle = cycle + 40 + crossing;
    send_key(1, stamp, 3);
    send_key(1, stamp + 1, 3);
    while (cycle < crossing_cycle + enable_after)
      step();
    void'(write_start(CONTROL, 1));
    wait_arrivals(200);
    expect_dropped(stamp, 3);
    expect_dropped(stamp + 1, 3);
  endtask

  function automatic bit key_used(longint stamp, int source);
    return model.records.exists(make_key(stamp, source)) || model.play_of_key.exists(make_key(stamp, source));
  endfunction

  function automatic void expect_played(longint stamp, int source);
    if (!model.play_of_key.exists(make_key(stamp, source)))
      fail($sformatf("cell %s was not played", key_text(make_key(stamp, source))));
  endfunction

  function automatic void expect_dropped(longint stamp, int source);
    if (model.play_of_key.exists(make_key(stamp, source)))
      fail($sformatf("cell %s was played, it must be dropped as late", key_text(make_key(stamp, source))));
  endfunction

  // Run

  task automatic finish_run();
    bench_errors += model.errors;
    $display("test %s seed %0d: %0d cycles, %0d plays since the last core reset, %0d keys never played, %0d copies of uncertain verdict",
             test_name, seed, cycle, model.plays.size(), model.must_play_checked, model.ambiguous_copies);
    $display("fastest play: first beat %0d cycles after the last link beat", model.fastest_play);
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("test %s seed %0d: %0d errors", test_name, seed, bench_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    generator = new(seed);

    model = new();
    bench_errors = 0;
    cycle = -1;
    core_reset_request = 1;
    axil_reset_request = 1;
    core_rst_n = 0;
    axil_rst_n = 0;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    axil_fall_cycle = 0;
    core_outputs_known = 0;
    fabric_now = 64'(random_range(0, 1 << 20));
    if (test_name == "random")
      fabric_now = TIME_RANGE - 5000 + random_range(0, 1000);
    if (test_name == "order")
      fabric_now = TIME_RANGE - 400 + random_range(0, 100);
    if (test_name == "top_age")
      fabric_now = OVERDUE_AGE + random_range(0, 1 << 20);
    fabric_step_low = 1;
    fabric_step_high = 1;
    fabric_jump = 0;
    fabric_time = 24'(fabric_now);
    link_valid = '0;
    link_sop = '0;
    link_data = '0;
    mapper_ready = 0;
    mapper_watch = 0;
    ready_percent = 100;
    ready_hold_low = 0;
    gap_percent = 0;
    skew_low = 0;
    skew_high = 0;
    source_low = 0;
    source_high = SURE_SOURCES - 1;
    stamp_lag = 0;
    track_pending = 0;
    for (int i = 0; i < LINKS; i++) begin
      sending[i] = 0;
      credits[i] = 0;
      beat_index[i] = 0;
      sender_hold_until[i] = 0;
      first_credit_cycle[i] = -1;
      first_sop_cycle[i] = -1;
    end
    for (int p = 0; p < PAIRS; p++)
      generate_pair[p] = 0;
    for (int s = 0; s < 64; s++)
      last_stamp[s] = -1;
    next_request = 0;
    write_busy = 0;
    read_busy = 0;
    write_accepted = 0;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    axil_edges = 0;
    axil_level_previous = 0;
    sampled_valid = 0;
    sampled_reset = 1;
    edges_in_axil_reset = 0;
    axil_clock_started = 0;
    axil_awvalid = 0;
    axil_awaddr = '0;
    axil_wvalid = 0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 0;
    axil_arvalid = 0;
    axil_araddr = '0;
    axil_rready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "order": test_order();
      "queues": test_queues();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "axil_reset": test_axil_reset();
      "stall": test_stall();
      "registers": test_registers();
      "random": test_random();
      "top_age": test_top_age();
      "full_hold": test_full_hold();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
