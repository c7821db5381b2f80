// AXI4-Lite slave in the register clock domain. Address and data are taken in any order and held;
// the cycle after both are held the write fires towards the core domain and the response is raised.
// A read samples the core registers one cycle after its address is taken, so a write taken in the
// same cycle is not yet visible to it. The readies stay low while the core domain
// is in reset and for one cycle after, and no write is taken while a response is pending.
module axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_up,

  input  logic        awvalid,
  output logic        awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  // register file
  output logic        write_fire,
  output logic [11:2] write_word,
  output logic [20:0] write_data,
  output logic [2:0]  write_strobe,
  output logic [11:2] read_word,
  input  logic [31:0] read_data,
  input  logic        read_mapped
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Core domain state, seen one cycle late and held one cycle longer
  logic core_up_q;
  logic core_up_qq;
  logic blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up_q <= 1'b0;
      core_up_qq <= 1'b0;
    end
    else begin
      core_up_q <= core_up;
      core_up_qq <= core_up_q;
    end
  end

  assign blocked = !(core_up_q && core_up_qq);

  // Write address and data
  logic        address_held;
  logic        data_held;
  logic [31:0] data_q;
  logic [3:0]  strobe_q;
  logic        write_mapped;
  logic        delay_too_large;
  logic        write_error;
  logic        bvalid_q;
  logic [1:0]  bresp_q;

  // Handshake outputs are held low combinationally in reset, since the register
  // clock can be stopped then
  assign awready = rst_n && !address_held && !bvalid_q && !blocked;
  assign wready = rst_n && !data_held && !bvalid_q && !blocked;
  assign bvalid = rst_n && bvalid_q;
  assign bresp = rst_n ? bresp_q : OKAY;

  assign write_mapped = write_word <= 10'd5 || (write_word >= 10'd8 && write_word <= 10'd39);
  assign delay_too_large = write_word == 10'd1 && ((strobe_q[2] && data_q[23:21] != '0) || (strobe_q[3] && data_q[31:24] != '0));
  assign write_error = !write_mapped || delay_too_large;
  assign write_data = data_q[20:0];
  assign write_strobe = strobe_q[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_fire <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
    end
    else begin
      write_fire <= 1'b0;
      if (address_held && data_held) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        write_fire <= !write_error;
        bvalid_q <= 1'b1;
        bresp_q <= write_error ? SLVERR : OKAY;
      end
      else begin
        if (awvalid && awready) begin
          address_held <= 1'b1;
        end
        if (wvalid && wready) begin
          data_held <= 1'b1;
        end
        if (bvalid_q && bready) begin
          bvalid_q <= 1'b0;
        end
      end
    end
  end

  // Address and data load on every edge until they are held, so their enables never see the
  // handshake, and a transfer that a master reset cuts short is dropped whole
  always_ff @(posedge clk) begin
    if (!address_held) begin
      write_word <= awaddr[11:2];
    end
    if (!data_held) begin
      data_q <= wdata;
      strobe_q <= wstrb;
    end
  end

  // Read
  logic       read_pending;
  logic       rvalid_q;
  logic [1:0] rresp_q;

  assign arready = rst_n && !read_pending && !rvalid_q && !blocked;
  assign rvalid = rst_n && rvalid_q;
  assign rresp = rst_n ? rresp_q : OKAY;

  always_ff @(posedge clk) begin
    if (arvalid && arready) begin
      read_word <= araddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rvalid_q <= 1'b0;
      rdata <= '0;
      rresp_q <= OKAY;
    end
    else if (read_pending) begin
      read_pending <= 1'b0;
      rvalid_q <= 1'b1;
      rdata <= read_mapped ? read_data : '0;
      rresp_q <= read_mapped ? OKAY : SLVERR;
    end
    else if (arvalid && arready) begin
      read_pending <= 1'b1;
    end
    else if (rvalid_q && rready) begin
      rvalid_q <= 1'b0;
    end
  end

endmodule
