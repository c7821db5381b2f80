// Clocks and resets: synchronizes both reset inputs on core_clk, divides core_clk for the register
// domain and orders the resets of both domains. The divider stops after four cycles of joint reset,
// the register domain is held in reset while it is stopped, and that reset is released four register
// clock cycles after the divider restarts.
// The core registers enter reset six core cycles after the rest of the core domain, so that a write
// the register domain took just before the readies dropped still reaches them.
module clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axil_rst_n,
  input  logic test_mode,

  output logic axil_clk,
  output logic core_reset_n,
  output logic register_reset_n,
  output logic core_up,
  output logic axil_reset_n
);

  logic axil_reset_n_core;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_axil_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (axil_rst_n),
    .reset_n_out (axil_reset_n_core)
  );

  // Joint reset for four core cycles stops the divider
  logic [3:0] joint_delay;
  logic       divider_hold;

  always_ff @(posedge core_clk) begin
    joint_delay <= {joint_delay[2:0], !core_reset_n && !axil_reset_n_core};
  end

  assign divider_hold = &joint_delay;

  logic divided_clk;

  clock_divider u_divider (
    .clk_in  (core_clk),
    .hold    (divider_hold),
    .clk_out (divided_clk)
  );

  clock_mux u_axil_clock_mux (
    .clk_0   (divided_clk),
    .clk_1   (core_clk),
    .select  (test_mode),
    .clk_out (axil_clk)
  );

  // Register domain reset: seven core cycles of running divider first, so that the last stage rises
  // with axil_clk
  logic [6:0] run_delay;
  logic       axil_release;

  always_ff @(posedge core_clk) begin
    run_delay <= divider_hold ? 7'd0 : {run_delay[5:0], 1'b1};
  end

  assign axil_release = axil_reset_n_core && run_delay[6];

  logic axil_reset_q;

  always_ff @(posedge axil_clk) begin
    axil_reset_q <= axil_release;
  end

  // From power-up the divider can stop before this flop has seen an edge, so the
  // cleared delay line also holds the register domain in reset while it is stopped
  assign axil_reset_n = axil_reset_q && run_delay[6];

`ifndef SYNTHESIS
  // The constraints give register-domain paths from run_delay[6] two core cycles. It falls only as the
  // divider stops, and it must rise only at a core edge on which axil_clk rises. The check starts at the
  // first stop, which aligns the delay with the divider.
  logic stop_seen = 1'b0;

  always @(posedge core_clk) begin
    if (divider_hold === 1'b1) begin
      stop_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!stop_seen || test_mode !== 1'b0)
    run_delay[5] && !run_delay[6] && !divider_hold |-> !divided_clk);
`endif

  // Core registers follow the core reset six cycles late
  logic [5:0] register_delay;

  always_ff @(posedge core_clk) begin
    register_delay <= {register_delay[4:0], core_reset_n};
  end

  assign register_reset_n = register_delay[5];

  // Register ports close with the first sign of a core reset and open once the delay line is clear,
  // so even a one-cycle reset blocks them for longer than a register clock cycle
  always_ff @(posedge core_clk) begin
    core_up <= core_reset_n && (&register_delay);
  end

endmodule
