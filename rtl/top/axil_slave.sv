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

  assign awready = !address_held && !bvalid && !blocked;
  assign wready = !data_held && !bvalid && !blocked;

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
      bvalid <= 1'b0;
      bresp <= OKAY;
    end
    else begin
      write_fire <= 1'b0;
      if (address_held && data_held) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        write_fire <= !write_error;
        bvalid <= 1'b1;
        bresp <= write_error ? SLVERR : OKAY;
      end
      else begin
        if (awvalid && awready) begin
          address_held <= 1'b1;
        end
        if (wvalid && wready) begin
          data_held <= 1'b1;
        end
        if (bvalid && bready) begin
          bvalid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (awvalid && awready) begin
      write_word <= awaddr[11:2];
    end
    if (wvalid && wready) begin
      data_q <= wdata;
      strobe_q <= wstrb;
    end
  end

  // Read
  logic read_pending;

  assign arready = !read_pending && !rvalid && !blocked;

  always_ff @(posedge clk) begin
    if (arvalid && arready) begin
      read_word <= araddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rvalid <= 1'b0;
      rdata <= '0;
      rresp <= OKAY;
    end
    else if (read_pending) begin
      read_pending <= 1'b0;
      rvalid <= 1'b1;
      rdata <= read_mapped ? read_data : '0;
      rresp <= read_mapped ? OKAY : SLVERR;
    end
    else if (arvalid && arready) begin
      read_pending <= 1'b1;
    end
    else if (rvalid && rready) begin
      rvalid <= 1'b0;
    end
  end

endmodule
