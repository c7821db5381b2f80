// Reset testbench of the egress cell merger, checked at its ports
`timescale 1ns/1ps

module reset_tb;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] PLAYOUT_DELAY = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [31:0] DELAY_MASK = 32'h001F_FFFF;
  localparam int PULSE_CYCLES = 6;
  localparam int BRING_UP_CYCLES = 16;
  localparam int AXIL_LOW_EDGES = 4;
  localparam int REQUEST_LIMIT = 400;
  localparam int ERROR_LIMIT = 40;
  localparam realtime SETTLE = 0.001;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic [23:0]  fabric_time = '0;
  logic [7:0]   link_credit;
  logic         mapper_valid;
  logic         mapper_last;
  logic [255:0] mapper_data;
  logic [63:0]  mapper_header;
  logic         axil_clk_out;
  logic         axil_rst_n_out;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [35:0]  scan_out;

  // Idle links, a mapper that is always ready, functional mode
  egress_merger dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axil_rst_n     (axil_rst_n),
    .fabric_time    (fabric_time),
    .link_valid     (8'd0),
    .link_sop       (8'd0),
    .link_data      (512'd0),
    .link_credit    (link_credit),
    .mapper_valid   (mapper_valid),
    .mapper_ready   (1'b1),
    .mapper_last    (mapper_last),
    .mapper_data    (mapper_data),
    .mapper_header  (mapper_header),
    .axil_clk_out   (axil_clk_out),
    .axil_rst_n_out (axil_rst_n_out),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name;
  string start_state;
  longint unsigned seed;
  int pulse_cycles;
  int bench_errors;
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  // Text by a condition, kept as strings so that no simulator pads the shorter one
  function automatic string choose(bit condition, string when_set, string when_clear);
    return condition ? when_set : when_clear;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // Clock and edge counts
  realtime half_period = 0.588;
  longint core_edges;
  longint core_low_edges;
  longint core_high_edges;
  longint axil_edges;
  realtime axil_rise_time = -1.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      half_period = period / 2.0;
    forever #(half_period) core_clk = ~core_clk;
  end

  // Edges of core_clk at which the core reset pin was low, and high, since it last changed
  always @(posedge core_clk) begin
    core_edges++;
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end
    else begin
      core_high_edges++;
      core_low_edges = 0;
    end
  end

  longint credit_pulses;

  always @(posedge core_clk)
    if (!$isunknown(link_credit))
      credit_pulses += $countones(link_credit);

  always @(posedge axil_clk_out) begin
    axil_edges++;
    axil_rise_time = $realtime;
  end

  // Each port check reports its first three failures and counts the rest
  localparam int PORT_CHECKS = 6;
  localparam string PORT_CHECK_NAMES [PORT_CHECKS] = '{
    "axil_rst_n gates its outputs", "axil_rst_n_out gates the handshakes", "mapper_valid in core reset",
    "link_credit in core reset", "axil_rst_n_out high in core reset", "readies low in core reset"};
  int port_check_failures [PORT_CHECKS];

  function automatic void finish_run();
    for (int check = 0; check < PORT_CHECKS; check++)
      if (port_check_failures[check] > 0)
        $display("port check '%s' failed at %0d samples", PORT_CHECK_NAMES[check], port_check_failures[check]);
    if (bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // A run that has gone wrong this often has nothing more to show
  int reported_errors;

  function automatic void fail(string message);
    bench_errors++;
    reported_errors++;
    $error("%0.3f ns, core edge %0d: %s", $realtime, core_edges, message);
    if (reported_errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  // Port checks, made just after every clock edge and reset pin change
  bit check_pin_gate;
  bit check_core_outputs;
  bit check_master_reset_high;
  bit check_readies_low;
  bit watch_master_reset;
  int master_reset_falls;
  int master_reset_rises;
  int master_reset_low_edges;
  logic master_reset_seen;
  longint readies_low_from;

  function automatic logic [4:0] handshakes();
    return {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid};
  endfunction

  function automatic void port_fail(int check, string message);
    port_check_failures[check]++;
    if (port_check_failures[check] <= 3)
      fail(message);
    else
      bench_errors++;
  endfunction

  function automatic void check_ports();
    if (check_pin_gate && axil_rst_n === 1'b0 && (axil_rst_n_out !== 1'b0 || handshakes() !== '0))
      port_fail(0, $sformatf("axil_rst_n low but axil_rst_n_out %b and awready, wready, arready, bvalid, rvalid %b",
                             axil_rst_n_out, handshakes()));
    if (check_pin_gate && axil_rst_n_out === 1'b0 && handshakes() !== '0)
      port_fail(1, $sformatf("axil_rst_n_out low but awready, wready, arready, bvalid, rvalid %b", handshakes()));
    if (check_core_outputs && core_rst_n === 1'b0 && core_low_edges >= 3 && mapper_valid !== 1'b0)
      port_fail(2, $sformatf("mapper_valid %b at rising edge %0d of core_clk with core_rst_n low", mapper_valid,
                             core_low_edges));
    if (check_core_outputs && core_rst_n === 1'b0 && core_low_edges >= 4 && link_credit !== '0)
      port_fail(3, $sformatf("link_credit %b at rising edge %0d of core_clk with core_rst_n low", link_credit,
                             core_low_edges));
    if (check_master_reset_high && axil_rst_n_out !== 1'b1)
      port_fail(4, $sformatf("axil_rst_n_out %b during a core reset alone", axil_rst_n_out));
    if (check_readies_low && axil_edges >= readies_low_from &&
        {axil_awready, axil_wready, axil_arready} !== 3'b000)
      port_fail(5, $sformatf("awready, wready, arready %b during the core reset",
                             {axil_awready, axil_wready, axil_arready}));
    if (watch_master_reset && axil_rst_n_out !== master_reset_seen) begin
      if (axil_rst_n_out === 1'b0)
        master_reset_falls++;
      else if (axil_rst_n_out === 1'b1) begin
        master_reset_rises++;
        if ($realtime - axil_rise_time > 2 * SETTLE)
          fail($sformatf("axil_rst_n_out rose by %0.3f ns, away from a rising edge of axil_clk_out",
                         $realtime));
      end
      else
        fail($sformatf("axil_rst_n_out %b while it was watched for a runt pulse", axil_rst_n_out));
      master_reset_seen = axil_rst_n_out;
    end
  endfunction

  always begin
    @(core_clk, core_rst_n, axil_rst_n);
    #(SETTLE);
    check_ports();
  end

  // Power-up state: the reset synchronizers, the restart and delay stages and the slave's flops all
  // at one. They are forced at time 0 and released before the first clock edge, so they keep that
  // value until their first update.
  task automatic force_start_state();
    force dut.u_clock_reset.u_core_reset_sync.stage = '1;
    force dut.u_clock_reset.u_axil_reset_sync.stage = '1;
    force dut.u_clock_reset.joint_delay = '1;
    force dut.u_clock_reset.run_delay = '1;
    force dut.u_clock_reset.axil_reset_q = '1;
    force dut.u_clock_reset.register_delay = '1;
    force dut.u_clock_reset.core_up = '1;
    force dut.u_axil_slave.core_up_q = '1;
    force dut.u_axil_slave.core_up_qq = '1;
    force dut.u_axil_slave.address_held = '1;
    force dut.u_axil_slave.data_held = '1;
    force dut.u_axil_slave.data_q = '1;
    force dut.u_axil_slave.strobe_q = '1;
    force dut.u_axil_slave.write_word = '1;
    force dut.u_axil_slave.write_fire = '1;
    force dut.u_axil_slave.bvalid_q = '1;
    force dut.u_axil_slave.bresp_q = '1;
    force dut.u_axil_slave.read_word = '1;
    force dut.u_axil_slave.read_pending = '1;
    force dut.u_axil_slave.rvalid_q = '1;
    force dut.u_axil_slave.rdata = '1;
    force dut.u_axil_slave.rresp_q = '1;
    #(half_period / 2);
    release dut.u_clock_reset.u_core_reset_sync.stage;
    release dut.u_clock_reset.u_axil_reset_sync.stage;
    release dut.u_clock_reset.joint_delay;
    release dut.u_clock_reset.run_delay;
    release dut.u_clock_reset.axil_reset_q;
    release dut.u_clock_reset.register_delay;
    release dut.u_clock_reset.core_up;
    release dut.u_axil_slave.core_up_q;
    release dut.u_axil_slave.core_up_qq;
    release dut.u_axil_slave.address_held;
    release dut.u_axil_slave.data_held;
    release dut.u_axil_slave.data_q;
    release dut.u_axil_slave.strobe_q;
    release dut.u_axil_slave.write_word;
    release dut.u_axil_slave.write_fire;
    release dut.u_axil_slave.bvalid_q;
    release dut.u_axil_slave.bresp_q;
    release dut.u_axil_slave.read_word;
    release dut.u_axil_slave.read_pending;
    release dut.u_axil_slave.rvalid_q;
    release dut.u_axil_slave.rdata;
    release dut.u_axil_slave.rresp_q;
  endtask

  // AXI4-Lite master
  // It samples the ports at the falling core_clk edge before each rising edge of axil_clk_out and
  // drives them at the one after, as a master on axil_clk_out with its own synchronous reset from
  // axil_rst_n_out. Address and data of a write may each wait a number of axil cycles, and a
  // negative wait holds that half back until the test lets it go.
  typedef struct {
    int id;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_wait;
    int data_wait;
  } request_t;

  request_t write_queue[$];
  request_t read_queue[$];
  int next_request;
  bit request_done[int];
  bit request_aborted[int];
  logic [1:0] request_response[int];
  logic [31:0] request_data[int];
  longint request_accept_edge[int];

  bit write_busy;
  bit aw_done;
  bit w_done;
  request_t write_current;
  bit read_busy;
  bit ar_done;
  request_t read_current;
  bit hold_responses;
  bit master_in_reset = 1'b1;
  bit sampled;
  bit fire_aw;
  bit fire_w;
  bit fire_b;
  bit fire_ar;
  bit fire_r;
  bit sampled_reset;
  logic [1:0] sampled_bresp;
  logic [1:0] sampled_rresp;
  logic [31:0] sampled_rdata;

  function automatic void master_sample();
    sampled = 1;
    sampled_reset = axil_rst_n_out !== 1'b1;
    fire_aw = axil_awvalid && axil_awready === 1'b1;
    fire_w = axil_wvalid && axil_wready === 1'b1;
    fire_b = axil_bready && axil_bvalid === 1'b1;
    fire_ar = axil_arvalid && axil_arready === 1'b1;
    fire_r = axil_rready && axil_rvalid === 1'b1;
    sampled_bresp = axil_bresp;
    sampled_rresp = axil_rresp;
    sampled_rdata = axil_rdata;
  endfunction

  function automatic void master_abort();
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

  function automatic void master_commit();
    master_in_reset = sampled_reset;
    if (master_in_reset && watch_master_reset)
      master_reset_low_edges++;
    if (master_in_reset) begin
      master_abort();
      return;
    end

    if (fire_aw)
      aw_done = 1;
    if (fire_w)
      w_done = 1;
    if (write_busy && aw_done && w_done && !request_accept_edge.exists(write_current.id))
      request_accept_edge[write_current.id] = core_edges;
    if (fire_b) begin
      if (!write_busy || !aw_done || !w_done)
        fail("bvalid without a write accepted");
      else begin
        request_done[write_current.id] = 1;
        request_response[write_current.id] = sampled_bresp;
        write_busy = 0;
      end
    end
    if (fire_ar)
      ar_done = 1;
    if (fire_r) begin
      if (!read_busy || !ar_done)
        fail("rvalid without a read accepted");
      else begin
        request_done[read_current.id] = 1;
        request_response[read_current.id] = sampled_rresp;
        request_data[read_current.id] = sampled_rdata;
        read_busy = 0;
      end
    end

    if (write_busy && !aw_done && write_current.address_wait > 0)
      write_current.address_wait--;
    if (write_busy && !w_done && write_current.data_wait > 0)
      write_current.data_wait--;
  endfunction

  // New transfers start in the first axil cycle in which axil_rst_n_out is high
  function automatic void master_drive();
    if (axil_rst_n_out === 1'b1) begin
      if (!write_busy && write_queue.size() > 0) begin
        write_current = write_queue.pop_front();
        write_busy = 1;
        aw_done = 0;
        w_done = 0;
      end
      if (!read_busy && read_queue.size() > 0) begin
        read_current = read_queue.pop_front();
        read_busy = 1;
        ar_done = 0;
      end
    end
    axil_awvalid = write_busy && !aw_done && write_current.address_wait == 0;
    axil_awaddr = write_busy ? write_current.address : '0;
    axil_wvalid = write_busy && !w_done && write_current.data_wait == 0;
    axil_wdata = write_busy ? write_current.data : '0;
    axil_wstrb = write_busy ? write_current.strobe : '0;
    axil_bready = !hold_responses;
    axil_arvalid = read_busy && !ar_done;
    axil_araddr = read_busy ? read_current.address : '0;
    axil_rready = !hold_responses;
  endfunction

  initial begin
    forever begin
      @(negedge core_clk);
      #(SETTLE);
      if (axil_clk_out === 1'b1 && sampled) begin
        sampled = 0;
        master_commit();
        master_drive();
      end
      else if (axil_clk_out === 1'b0) begin
        master_sample();
      end
    end
  end

  function automatic int write_start(logic [11:0] address, logic [31:0] data, int address_wait = 0,
                                     int data_wait = 0);
    request_t request;
    request.id = next_request++;
    request.address = address;
    request.data = data;
    request.strobe = 4'hF;
    request.address_wait = address_wait;
    request.data_wait = data_wait;
    request_done[request.id] = 0;
    request_aborted[request.id] = 0;
    request_data[request.id] = '0;
    write_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int read_start(logic [11:0] address);
    request_t request;
    request.id = next_request++;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.address_wait = 0;
    request.data_wait = 0;
    request_done[request.id] = 0;
    request_aborted[request.id] = 0;
    request_data[request.id] = '0;
    read_queue.push_back(request);
    return request.id;
  endfunction

  task automatic step(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_request(int id, string what, output bit answered);
    int waited;
    waited = 0;
    while (!request_done[id] && waited < REQUEST_LIMIT) begin
      step();
      waited++;
    end
    answered = request_done[id];
    if (!answered) begin
      fail($sformatf("%s got no response in %0d cycles", what, REQUEST_LIMIT));
      request_done[id] = 1;
      request_aborted[id] = 1;
    end
  endtask

  // A transfer that the test expects to complete normally
  task automatic expect_complete(int id, string what, logic [31:0] data = '0, logic [31:0] mask = '0);
    bit answered;
    wait_request(id, what, answered);
    if (!answered)
      return;
    if (request_aborted[id])
      fail($sformatf("%s did not complete", what));
    else if (request_response[id] !== OKAY)
      fail($sformatf("%s answered %b", what, request_response[id]));
    else if ((request_data[id] & mask) !== (data & mask))
      fail($sformatf("%s returned %08h, expected %08h", what, request_data[id] & mask, data & mask));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    expect_complete(write_start(address, data), $sformatf("write of %08h to %03h", data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int id;
    id = read_start(address);
    expect_complete(id, $sformatf("read of %03h", address));
    data = request_data[id];
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    expect_complete(read_start(address), $sformatf("read of %03h", address), expected, mask);
  endtask

  task automatic wait_master_reset_high();
    int waited;
    waited = 0;
    while (axil_rst_n_out !== 1'b1 && waited < REQUEST_LIMIT) begin
      step();
      waited++;
    end
    if (axil_rst_n_out !== 1'b1)
      fail("axil_rst_n_out stayed low after the reset");
  endtask

  // Waits for a falling core_clk edge at which axil_clk_out is at the given level
  task automatic align_phase(bit level);
    do
      step();
    while (axil_clk_out !== level);
  endtask

  // Both pins low from time 0, core_rst_n released first
  task automatic bring_up();
    step(BRING_UP_CYCLES);
    core_rst_n = 1'b1;
    step(2);
    axil_rst_n = 1'b1;
    wait_master_reset_high();
    step(4);
  endtask

  // Power-up

  task automatic test_power_up();
    int write_id;
    int read_id;
    check_pin_gate = 1;
    check_core_outputs = 1;
    if (start_state == "ones")
      fork
        force_start_state();
      join_none
    #(SETTLE);
    check_ports();

    step(40);
    core_rst_n = 1'b1;
    step(4);
    axil_rst_n = 1'b1;

    // Both presented in the first axil cycle with axil_rst_n_out high
    write_id = write_start(PLAYOUT_DELAY, 32'h0001_2345);
    read_id = read_start(STATUS);
    wait_master_reset_high();
    expect_complete(write_id, "write presented as axil_rst_n_out rose");
    expect_complete(read_id, "read presented as axil_rst_n_out rose", 32'h1, 32'h3);
    expect_register(PLAYOUT_DELAY, 32'h0001_2345, DELAY_MASK);
    expect_register(CONTROL, 32'h0, 32'h1);
  endtask


  // axil_rst_n alone, six cycles, with the slave idle or with both responses waiting

  task automatic axil_pulse(bit phase, bit responses_waiting, logic [31:0] control);
    int waiting_write;
    int waiting_read;
    int write_id;
    int read_id;
    logic [31:0] written;

    if (responses_waiting) begin
      hold_responses = 1;
      waiting_write = write_start(PLAYOUT_DELAY, 32'(random_word()) & DELAY_MASK);
      waiting_read = read_start(STATUS);
      step(24);
      if (axil_bvalid !== 1'b1 || axil_rvalid !== 1'b1)
        fail("bvalid and rvalid not both high before the axil reset");
    end
    else if ({axil_awready, axil_wready, axil_arready} !== 3'b111)
      fail("awready, wready and arready not all high before the axil reset");

    align_phase(phase);
    master_reset_seen = axil_rst_n_out;
    master_reset_falls = 0;
    master_reset_rises = 0;
    master_reset_low_edges = 0;
    watch_master_reset = 1;
    axil_rst_n = 1'b0;
    #(SETTLE);
    if ({axil_rst_n_out, handshakes()} !== '0)
      fail($sformatf("axil_rst_n_out %b and awready, wready, arready, bvalid, rvalid %b just after axil_rst_n fell",
                     axil_rst_n_out, handshakes()));
    step(pulse_cycles);
    axil_rst_n = 1'b1;
    hold_responses = 0;

    // Both presented in the first axil cycle with axil_rst_n_out high
    written = 32'(random_word()) & DELAY_MASK;
    write_id = write_start(PLAYOUT_DELAY, written);
    read_id = read_start(CONTROL);
    wait_master_reset_high();
    expect_complete(write_id, "write presented as axil_rst_n_out rose");
    expect_complete(read_id, "read presented as axil_rst_n_out rose", control, 32'h1);
    step(8);
    watch_master_reset = 0;

    if (master_reset_falls != 1 || master_reset_rises != 1)
      fail($sformatf("axil_rst_n_out fell %0d and rose %0d times in one axil reset", master_reset_falls,
                     master_reset_rises));
    if (master_reset_low_edges < AXIL_LOW_EDGES)
      fail($sformatf("axil_rst_n_out low at only %0d rising edges of axil_clk_out", master_reset_low_edges));
    $display("axil reset at axil_clk_out %0d with responses %s: axil_rst_n_out low at %0d rising edges",
             phase, choose(responses_waiting, "waiting", "idle"), master_reset_low_edges);
    expect_register(PLAYOUT_DELAY, written, DELAY_MASK);
  endtask

  task automatic test_axil_pulse();
    logic [31:0] control;
    bring_up();
    check_pin_gate = 1;
    control = 32'(random_range(0, 1));
    write_register(CONTROL, control);
    for (int phase = 0; phase < 2; phase++)
      for (int waiting = 0; waiting < 2; waiting++)
        axil_pulse(phase[0], waiting[0], control);
  endtask

  // core_rst_n alone, six cycles, with a write and a read presented as it falls or just after it

  task automatic core_pulse(bit phase, bit mid_traffic);
    int write_id;
    int read_id;
    longint credits;
    longint rise_edge;
    int waited;
    bit answered;
    logic [31:0] old_delay;
    logic [31:0] new_delay;
    logic [31:0] expected;

    write_register(CONTROL, 32'h1);
    old_delay = 32'(random_word()) & DELAY_MASK;
    new_delay = 32'(random_word()) & DELAY_MASK;
    write_register(PLAYOUT_DELAY, old_delay);

    // Strike while the slices return their credits
    waited = 0;
    while (link_credit === '0 && waited < REQUEST_LIMIT) begin
      step();
      waited++;
    end
    credits = credit_pulses;
    step(8);
    align_phase(phase);
    credits = credit_pulses - credits;

    check_master_reset_high = 1;
    core_rst_n = 1'b0;
    if (mid_traffic) begin
      write_id = write_start(PLAYOUT_DELAY, new_delay);
      read_id = read_start(CONTROL);
    end
    repeat (2)
      @(posedge core_clk);
    #(SETTLE);
    readies_low_from = axil_edges + 2;
    check_readies_low = 1;
    step(pulse_cycles - 2);
    core_rst_n = 1'b1;
    rise_edge = core_edges;
    if (!mid_traffic) begin
      write_id = write_start(PLAYOUT_DELAY, new_delay);
      read_id = read_start(CONTROL);
    end

    // Readies held until the core domain has left reset
    while (core_high_edges < 2)
      @(posedge core_clk);
    #(SETTLE);
    check_readies_low = 0;

    expect_complete(write_id, choose(mid_traffic, "write presented as core_rst_n fell",
                                        "write presented after core_rst_n rose"));
    wait_request(read_id, "read around the core reset", answered);
    if (answered && (request_aborted[read_id] || request_response[read_id] !== OKAY))
      fail("read around the core reset did not complete normally");
    else if (answered && !mid_traffic && request_data[read_id][0] !== 1'b0)
      fail($sformatf("CONTROL reads %08h after the core reset", request_data[read_id]));
    waited = 0;
    while ({axil_awready, axil_wready, axil_arready} !== 3'b111 && waited < REQUEST_LIMIT) begin
      step();
      waited++;
    end
    if ({axil_awready, axil_wready, axil_arready} !== 3'b111)
      fail("awready, wready and arready did not come back after the core reset");
    step(8);
    check_master_reset_high = 0;

    // A write taken before the reset ended reached the registers first and was then reset with them
    expected = new_delay;
    if (request_accept_edge.exists(write_id) && request_accept_edge[write_id] <= rise_edge)
      expected = 0;
    expect_register(PLAYOUT_DELAY, expected, DELAY_MASK);
    $display("core reset at axil_clk_out %0d, write and read %s: write accepted %s it, %0d link credits %s",
             phase, choose(mid_traffic, "as it fell", "after it"), choose(expected == 0, "during", "after"), credits,
             "in the 8 cycles before");
  endtask

  task automatic test_core_pulse();
    bring_up();
    check_pin_gate = 1;
    check_core_outputs = 1;
    for (int phase = 0; phase < 2; phase++)
      for (int mid_traffic = 1; mid_traffic >= 0; mid_traffic--)
        core_pulse(phase[0], mid_traffic[0]);
  endtask

  // An axil reset in the middle of a write, then a complete write to the other register. Bit 0 of
  // the cut write's data equals the old CONTROL and that of the complete write differs from it, so
  // that every mix of address and data shows in one of the two registers. Where the cut write must
  // leave CONTROL unchanged, its bit 0 differs from the old one instead.

  task automatic torn_write(bit data_first, bit late_half, bit phase, bit cut_delay, bit dropped_whole);
    logic [11:0] cut_register;
    logic [11:0] whole_register;
    logic [31:0] cut_mask;
    logic [31:0] whole_mask;
    logic [31:0] old_delay;
    logic old_control;
    logic [31:0] cut_data;
    logic [31:0] whole_data;
    logic [31:0] old_cut;
    logic [31:0] cut_value;
    logic [31:0] whole_value;
    int cut_id;
    int whole_id;
    int order;
    string what;

    old_control = random_word() & 1;
    do begin
      old_delay = 32'(random_word()) & DELAY_MASK;
      cut_data = (32'(random_word()) & DELAY_MASK & ~32'h1) | 32'(old_control ^ (dropped_whole && !cut_delay));
      whole_data = (32'(random_word()) & DELAY_MASK & ~32'h1) | 32'(!old_control);
    end while (old_delay == cut_data || old_delay == whole_data || old_delay[0] == whole_data[0]);
    cut_register = cut_delay ? PLAYOUT_DELAY : CONTROL;
    whole_register = cut_delay ? CONTROL : PLAYOUT_DELAY;
    cut_mask = cut_delay ? DELAY_MASK : 32'h1;
    whole_mask = cut_delay ? 32'h1 : DELAY_MASK;
    old_cut = cut_delay ? old_delay : 32'(old_control);
    what = $sformatf("%s taken%s, axil_clk_out %0d, cut write to %s",
                     choose(data_first, "data", "address"), choose(late_half, " and the rest offered at the reset", ""),
                     phase, choose(cut_delay, "PLAYOUT_DELAY", "CONTROL"));

    write_register(PLAYOUT_DELAY, old_delay);
    write_register(CONTROL, 32'(old_control));

    cut_id = write_start(cut_register, cut_data, data_first ? -1 : 0, data_first ? 0 : -1);
    do
      step();
    while (!(write_busy && write_current.id == cut_id && (aw_done || w_done)));
    step(random_range(0, 4));
    align_phase(phase);
    axil_rst_n = 1'b0;
    if (late_half) begin
      write_current.address_wait = 0;
      write_current.data_wait = 0;
      axil_awvalid = !aw_done;
      axil_wvalid = !w_done;
    end
    step(pulse_cycles);
    axil_rst_n = 1'b1;
    wait_master_reset_high();

    order = random_range(0, 2);
    whole_id = write_start(whole_register, whole_data, order == 1 ? 2 : 0, order == 2 ? 2 : 0);
    expect_complete(whole_id, $sformatf("%s: the complete write", what));

    read_register(cut_register, cut_value);
    read_register(whole_register, whole_value);
    cut_value &= cut_mask;
    whole_value &= whole_mask;
    if (whole_value !== (whole_data & whole_mask))
      fail($sformatf("torn write, %s: %03h reads %08h, the complete write gave %08h", what, whole_register,
                     whole_value, whole_data & whole_mask));
    if (cut_value !== (old_cut & cut_mask) && cut_value !== (cut_data & cut_mask))
      fail($sformatf("torn write, %s: %03h reads %08h, neither its old %08h nor the cut write's %08h", what,
                     cut_register, cut_value, old_cut & cut_mask, cut_data & cut_mask));
    if (dropped_whole && !request_accept_edge.exists(cut_id) && cut_value !== (old_cut & cut_mask))
      fail($sformatf("cut write landed, %s: %03h reads %08h, but the ports never took the whole write", what,
                     cut_register, cut_value));
    $display("%s: %03h reads the %s value", what, cut_register,
             choose(cut_value === (old_cut & cut_mask), "old", "cut write's"));
  endtask

  task automatic test_torn_write();
    bring_up();
    check_pin_gate = 1;
    for (int variant = 0; variant < 16; variant++)
      torn_write(variant[0], variant[1], variant[2], variant[3], 0);
  endtask

  // A write cut by the axil reset is dropped whole, also where the master still offers its other half
  // at the first rising edge of axil_clk_out after the pin falls, when the ports show the readies low
  task automatic test_cut_write();
    bring_up();
    check_pin_gate = 1;
    for (int variant = 0; variant < 8; variant++)
      torn_write(variant[0], 1, variant[1], variant[2], 1);
  endtask

  // Run


  initial begin
    #(200us);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    seed = 1;
    test_name = "power_up";
    start_state = "ones";
    pulse_cycles = PULSE_CYCLES;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("start=%s", start_state));
    void'($value$plusargs("pulse_cycles=%d", pulse_cycles));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
    $display("test %s, seed %0d, start state %s, reset pulses of %0d cycles", test_name, seed, start_state,
             pulse_cycles);

    case (test_name)
      "power_up": test_power_up();
      "axil_pulse": test_axil_pulse();
      "core_pulse": test_core_pulse();
      "torn_write": test_torn_write();
      "cut_write": test_cut_write();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    step(4);
    finish_run();
  end

endmodule
