// Egress cell merger: eight link slices, the merge arbiter and the mapper port
module egress_merger (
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

endmodule
