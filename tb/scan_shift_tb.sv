// Scan shift through every chain of the assembled netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 36;
  localparam int MARGIN = 200;
  localparam realtime PERIOD = 10ns;

  logic         core_clk = 1'b0;
  logic [35:0]  scan_in = '0;
  wire  [35:0]  scan_out;

  // Shift mode, with every functional input held still
  egress_merger dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .axil_rst_n     (1'b1),
    .fabric_time    (24'd0),
    .link_valid     (8'd0),
    .link_sop       (8'd0),
    .link_data      (512'd0),
    .link_credit    (),
    .mapper_valid   (),
    .mapper_ready   (1'b0),
    .mapper_last    (),
    .mapper_data    (),
    .mapper_header  (),
    .axil_clk_out   (),
    .axil_rst_n_out (),
    .axil_awvalid   (1'b0),
    .axil_awready   (),
    .axil_awaddr    (12'd0),
    .axil_wvalid    (1'b0),
    .axil_wready    (),
    .axil_wdata     (32'd0),
    .axil_wstrb     (4'd0),
    .axil_bvalid    (),
    .axil_bready    (1'b0),
    .axil_bresp     (),
    .axil_arvalid   (1'b0),
    .axil_arready   (),
    .axil_araddr    (12'd0),
    .axil_rvalid    (),
    .axil_rready    (1'b0),
    .axil_rdata     (),
    .axil_rresp     (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int expected_length [CHAINS];
  int expected_inverters [CHAINS];
  int cycles;
  int failures;
  int seed = 1;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // Expected chains, from the database
  function automatic void read_chains();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected_length[chain]) ||
          !$value$plusargs($sformatf("chain_inverters_%0d=%%d", chain), expected_inverters[chain]))
        $fatal(1, "no +chain_length_%0d or +chain_inverters_%0d given", chain, chain);
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
    cycles = longest + MARGIN;
  endfunction

  // Every flop starts unknown, so scan_out stays unknown until the chain has been filled once. The first
  // known bit therefore gives the length, and each later bit must match what went in that many cycles
  // before, inverted once for every flop (QN) and inverter on the way.
  function automatic void check_chain(int chain);
    int length = 0;
    int mismatches = 0;
    int first_bad = 0;
    bit inverted;
    bit expected_inverted;
    string verdict;

    for (int cycle = 1; cycle <= cycles && length == 0; cycle++)
      if (!$isunknown(seen[cycle][chain]))
        length = cycle;
    if (length == 0) begin
      $error("chain %0d: scan_out[%0d] still unknown after %0d cycles, %0d flops expected",
             chain, chain, cycles, expected_length[chain]);
      failures++;
      return;
    end

    inverted = seen[length][chain] !== sent[1][chain];
    for (int cycle = length; cycle <= cycles; cycle++)
      if (seen[cycle][chain] !== (sent[cycle - length + 1][chain] ^ inverted)) begin
        if (mismatches == 0)
          first_bad = cycle;
        mismatches++;
      end

    expected_inverted = (expected_length[chain] + expected_inverters[chain]) % 2;
    verdict = "PASS";
    if (length != expected_length[chain] || inverted != expected_inverted || mismatches > 0) begin
      verdict = "FAIL";
      failures++;
    end
    $display("chain %2d  expected %4d  measured %4d  %s  %4d mismatches  %s",
             chain, expected_length[chain], length, inverted ? "inverted" : "true    ", mismatches, verdict);
    if (length != expected_length[chain])
      $error("chain %0d: %0d flops measured, %0d in the database", chain, length, expected_length[chain]);
    if (mismatches > 0)
      $error("chain %0d: %0d of %0d bits at scan_out[%0d] differ from scan_in, the first at cycle %0d",
             chain, mismatches, cycles - length + 1, chain, first_bad);
    if (inverted != expected_inverted)
      $error("chain %0d: data arrives %s, but %0d flops and %0d inverters make it %s",
             chain, inverted ? "inverted" : "true", expected_length[chain], expected_inverters[chain],
             expected_inverted ? "inverted" : "true");
  endfunction

  // scan_in changes at the falling edge and scan_out is read just before the next one
  initial begin
    read_chains();
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    sent = new[cycles + 1];
    seen = new[cycles + 1];

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom_range(1);
      sent[cycle] = scan_in;
      #(PERIOD / 2) core_clk = 1'b1;
      #(PERIOD / 2) core_clk = 1'b0;
      seen[cycle] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);
    if (failures > 0)
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
