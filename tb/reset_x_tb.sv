// Four-state check that no control output is unknown once the resets end
`timescale 1ns/10ps

module reset_x_tb;

  localparam realtime PERIOD = 1.176ns;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;

  wire  [7:0]   link_credit;
  wire          mapper_valid;
  wire          mapper_last;
  wire          axil_clk_out;
  wire          axil_rst_n_out;
  wire          axil_awready;
  wire          axil_wready;
  wire          axil_bvalid;
  wire  [1:0]   axil_bresp;
  wire          axil_arready;
  wire          axil_rvalid;
  wire  [1:0]   axil_rresp;

  // Functional mode with idle links, an idle register master and a mapper that is always ready
  egress_merger dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axil_rst_n     (axil_rst_n),
    .fabric_time    (24'd0),
    .link_valid     (8'd0),
    .link_sop       (8'd0),
    .link_data      (512'd0),
    .link_credit    (link_credit),
    .mapper_valid   (mapper_valid),
    .mapper_ready   (1'b1),
    .mapper_last    (mapper_last),
    .mapper_data    (),
    .mapper_header  (),
    .axil_clk_out   (axil_clk_out),
    .axil_rst_n_out (axil_rst_n_out),
    .axil_awvalid   (1'b0),
    .axil_awready   (axil_awready),
    .axil_awaddr    (12'd0),
    .axil_wvalid    (1'b0),
    .axil_wready    (axil_wready),
    .axil_wdata     (32'd0),
    .axil_wstrb     (4'd0),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (1'b1),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (1'b0),
    .axil_arready   (axil_arready),
    .axil_araddr    (12'd0),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (1'b1),
    .axil_rdata     (),
    .axil_rresp     (axil_rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       ()
  );

  // Control outputs, in the order of the report
  localparam int CONTROLS = 12;
  localparam string NAMES [CONTROLS] = '{
    "link_credit", "mapper_valid", "mapper_last", "axil_clk_out", "axil_rst_n_out", "axil_awready",
    "axil_wready", "axil_bvalid", "axil_bresp", "axil_arready", "axil_rvalid", "axil_rresp"};

  function automatic logic [CONTROLS-1:0] unknown_controls();
    return {$isunknown(axil_rresp), $isunknown(axil_rvalid), $isunknown(axil_arready),
            $isunknown(axil_bresp), $isunknown(axil_bvalid), $isunknown(axil_wready),
            $isunknown(axil_awready), $isunknown(axil_rst_n_out), $isunknown(axil_clk_out),
            $isunknown(mapper_last), $isunknown(mapper_valid), $isunknown(link_credit)};
  endfunction

  int core_reset_cycles = 16;
  int axil_reset_cycles = 24;
  int after_cycles = 400;
  int first_unknown [CONTROLS];
  int unknown_cycles [CONTROLS];
  int credits;
  int axil_edges;
  int failures;

  always @(posedge axil_clk_out)
    axil_edges++;

  // Both resets are low from the start and each rises after its own count of core_clk cycles. Outputs
  // are read at the falling edge, from the cycle in which the later reset rises.
  initial begin
    int release_cycle;
    logic [CONTROLS-1:0] unknown;

    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axil_reset_cycles=%d", axil_reset_cycles));
    void'($value$plusargs("after_cycles=%d", after_cycles));
    release_cycle = core_reset_cycles > axil_reset_cycles ? core_reset_cycles : axil_reset_cycles;
    $display("core_rst_n low for %0d cycles, axil_rst_n for %0d, outputs read for %0d cycles after",
             core_reset_cycles, axil_reset_cycles, after_cycles);

    for (int cycle = 0; cycle < release_cycle + after_cycles; cycle++) begin
      if (cycle == core_reset_cycles)
        core_rst_n = 1'b1;
      if (cycle == axil_reset_cycles)
        axil_rst_n = 1'b1;
      #(PERIOD / 2) core_clk = 1'b1;
      #(PERIOD / 2) core_clk = 1'b0;
      if (cycle < release_cycle)
        continue;
      unknown = unknown_controls();
      for (int index = 0; index < CONTROLS; index++)
        if (unknown[index]) begin
          if (unknown_cycles[index] == 0)
            first_unknown[index] = cycle - release_cycle;
          unknown_cycles[index]++;
        end
      if (!$isunknown(link_credit))
        credits += $countones(link_credit);
    end

    for (int index = 0; index < CONTROLS; index++)
      if (unknown_cycles[index] > 0) begin
        $error("%s unknown in %0d of %0d cycles after reset, first in cycle %0d",
               NAMES[index], unknown_cycles[index], after_cycles, first_unknown[index]);
        failures++;
      end
    $display("%0d link credits after reset, %0d rising edges of axil_clk_out in the run", credits, axil_edges);
    if (failures > 0)
      $error("RESET X FAIL: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    else
      $display("RESET X PASS: %0d control outputs known in all %0d cycles after reset", CONTROLS, after_cycles);
    $finish;
  end

endmodule
