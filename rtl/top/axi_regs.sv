// AXI4-Lite register block: the slave on axi_clk and the registers on clk

module axi_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic [7:0]   status_busy,
  input  logic [7:0]   status_held,
  input  logic [7:0]   status_north,
  input  logic [7:0]   status_south,
  input  logic [7:0]   status_error,

  output logic [7:0]   cfg_enable,
  output logic [103:0] cfg_pic_width,
  output logic [103:0] cfg_pic_height,
  output logic [103:0] cfg_row_first,
  output logic [103:0] cfg_row_end
);

  // Every signal between the two halves is a timed path with a 1 ns window,
  // because axi_clk is clk divided by two with aligned rising edges.
  logic        access_req;
  logic        access_write;
  logic [4:0]  access_index;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        access_held;
  logic        access_ack;
  logic [31:0] access_rdata;

  axi_interface u_axi_interface (
    .clk          (axi_clk),
    .rst_n        (axi_rst_n),
    .core_rst_n   (rst_n),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .access_req   (access_req),
    .access_write (access_write),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .access_wstrb (access_wstrb),
    .access_held  (access_held),
    .access_ack   (access_ack),
    .access_rdata (access_rdata)
  );

  register_file u_register_file (
    .clk            (clk),
    .rst_n          (rst_n),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_held    (access_held),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .status_busy    (status_busy),
    .status_held    (status_held),
    .status_north   (status_north),
    .status_south   (status_south),
    .status_error   (status_error),
    .cfg_enable     (cfg_enable),
    .cfg_pic_width  (cfg_pic_width),
    .cfg_pic_height (cfg_pic_height),
    .cfg_row_first  (cfg_row_first),
    .cfg_row_end    (cfg_row_end)
  );

endmodule
