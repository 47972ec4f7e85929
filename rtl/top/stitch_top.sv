// Stitcher top level: tiles, spine, watermarks and registers

module stitch_top (
  // core side, packed over the eight cores
  input  logic [7:0]    fetch_valid,
  output logic [7:0]    fetch_ready,
  input  logic [111:0]  fetch_x,
  input  logic [111:0]  fetch_y,
  input  logic [55:0]   fetch_width,
  input  logic [55:0]   fetch_height,
  input  logic [39:0]   fetch_slot,
  input  logic [63:0]   fetch_pic,
  output logic [7:0]    seg_valid,
  input  logic [7:0]    seg_ready,
  output logic [2559:0] seg_data,
  output logic [55:0]   seg_row,
  output logic [15:0]   seg_col,
  output logic [7:0]    seg_last,
  output logic [7:0]    store_req_valid,
  output logic [39:0]   store_req_slot,
  output logic [79:0]   store_req_row,
  output logic [63:0]   store_req_col,
  input  logic [2559:0] store_rsp_data,
  input  logic [63:0]   wm_pic,
  input  logic [103:0]  wm_row,

  // AXI4-Lite slave
  input  logic          axi_clk,
  input  logic          axi_rst_n,
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  // clock, reset and test
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  // resets
  logic rst_n_core;
  logic rst_n_axi_sync;
  logic rst_n_axi;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst_n     (rst_n_core)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n_pin (axi_rst_n),
    .rst_n     (rst_n_axi_sync)
  );

  reset_mux u_axi_bypass (
    .test_mode  (test_mode),
    .rst_n_pin  (axi_rst_n),
    .rst_n_sync (rst_n_axi_sync),
    .rst_n      (rst_n_axi)
  );

  // core reset distribution
  // The synchronised reset cannot reach the whole column in one cycle, so it
  // is registered once more in copies placed next to each user. All copies
  // load on the same edge, so the core domain still changes state together.
  logic [7:0] rst_n_tile;
  logic [7:0] rst_n_port;
  logic [6:0] rst_n_link;
  logic [6:0] rst_n_gate;
  logic       rst_n_regs;

  for (genvar c = 0; c < 8; c++) begin : g_core_reset
    reset_copy u_tile_copy (
      .clk        (clk),
      .rst_n_sync (rst_n_core),
      .rst_n_pin  (rst_n),
      .test_mode  (test_mode),
      .rst_n      (rst_n_tile[c])
    );

    reset_copy u_port_copy (
      .clk        (clk),
      .rst_n_sync (rst_n_core),
      .rst_n_pin  (rst_n),
      .test_mode  (test_mode),
      .rst_n      (rst_n_port[c])
    );
  end

  // A link's valids and credits are cleared by a copy of their own, since the copy that resets
  // the link's 700 registers reaches them only through its whole buffer tree.
  for (genvar b = 0; b < 7; b++) begin : g_link_reset
    reset_copy u_link_copy (
      .clk        (clk),
      .rst_n_sync (rst_n_core),
      .rst_n_pin  (rst_n),
      .test_mode  (test_mode),
      .rst_n      (rst_n_link[b])
    );

    reset_copy u_gate_copy (
      .clk        (clk),
      .rst_n_sync (rst_n_core),
      .rst_n_pin  (rst_n),
      .test_mode  (test_mode),
      .rst_n      (rst_n_gate[b])
    );
  end

  reset_copy u_regs_copy (
    .clk        (clk),
    .rst_n_sync (rst_n_core),
    .rst_n_pin  (rst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n_regs)
  );

  // west port strip
  // Tile outputs are not gated by reset, so each core's readies and valids
  // are cleared here from the edge at which its reset copy asserts.
  logic [7:0] tile_fetch_ready;
  logic [7:0] tile_seg_valid;
  logic [7:0] tile_store_req_valid;

  assign fetch_ready = tile_fetch_ready & rst_n_port;
  assign seg_valid = tile_seg_valid & rst_n_port;
  assign store_req_valid = tile_store_req_valid & rst_n_port;

  // The top's own chains 32 to 35 are stitched after synthesis.
  assign scan_out[35:32] = 4'd0;

  // spine links
  logic [7:0]    xreq_out_valid;
  logic [7:0]    xreq_out_south;
  logic [207:0]  xreq_out_addr;
  logic [7:0]    xreq_n_valid;
  logic [207:0]  xreq_n_addr;
  logic [7:0]    xreq_s_valid;
  logic [207:0]  xreq_s_addr;
  logic [7:0]    xcredit_req_n_in;
  logic [7:0]    xcredit_req_s_in;
  logic [7:0]    xcredit_req_n_out;
  logic [7:0]    xcredit_req_s_out;
  logic [7:0]    xrsp_out_valid;
  logic [7:0]    xrsp_out_south;
  logic [2559:0] xrsp_out_data;
  logic [7:0]    xrsp_in_valid;
  logic [2559:0] xrsp_in_data;
  logic [7:0]    xcredit_rsp_n_in;
  logic [7:0]    xcredit_rsp_s_in;
  logic [7:0]    xcredit_rsp_n_out;
  logic [7:0]    xcredit_rsp_s_out;

  spine u_spine (
    .clk               (clk),
    .rst_n             (rst_n_link),
    .gate_rst_n        (rst_n_gate),
    .scan_en           (scan_en),
    .xreq_out_valid    (xreq_out_valid),
    .xreq_out_south    (xreq_out_south),
    .xreq_out_addr     (xreq_out_addr),
    .xcredit_req_n_out (xcredit_req_n_out),
    .xcredit_req_s_out (xcredit_req_s_out),
    .xrsp_out_valid    (xrsp_out_valid),
    .xrsp_out_south    (xrsp_out_south),
    .xrsp_out_data     (xrsp_out_data),
    .xcredit_rsp_n_out (xcredit_rsp_n_out),
    .xcredit_rsp_s_out (xcredit_rsp_s_out),
    .xreq_n_valid      (xreq_n_valid),
    .xreq_n_addr       (xreq_n_addr),
    .xreq_s_valid      (xreq_s_valid),
    .xreq_s_addr       (xreq_s_addr),
    .xcredit_req_n_in  (xcredit_req_n_in),
    .xcredit_req_s_in  (xcredit_req_s_in),
    .xrsp_in_valid     (xrsp_in_valid),
    .xrsp_in_data      (xrsp_in_data),
    .xcredit_rsp_n_in  (xcredit_rsp_n_in),
    .xcredit_rsp_s_in  (xcredit_rsp_s_in)
  );

  // watermarks
  logic [63:0]  wm_own_pic;
  logic [103:0] wm_own_row;
  logic [63:0]  wm_n_pic;
  logic [103:0] wm_n_row;
  logic [63:0]  wm_s_pic;
  logic [103:0] wm_s_row;

  watermark_regs u_watermark_regs (
    .clk        (clk),
    .rst_n      (rst_n_tile),
    .wm_pic     (wm_pic),
    .wm_row     (wm_row),
    .wm_own_pic (wm_own_pic),
    .wm_own_row (wm_own_row),
    .wm_n_pic   (wm_n_pic),
    .wm_n_row   (wm_n_row),
    .wm_s_pic   (wm_s_pic),
    .wm_s_row   (wm_s_row)
  );

  // registers
  logic [7:0]   status_busy;
  logic [7:0]   status_held;
  logic [7:0]   status_north;
  logic [7:0]   status_south;
  logic [7:0]   status_error;
  logic [7:0]   cfg_enable;
  logic [103:0] cfg_pic_width;
  logic [103:0] cfg_pic_height;
  logic [103:0] cfg_row_first;
  logic [103:0] cfg_row_end;

  axi_regs u_axi_regs (
    .clk            (clk),
    .rst_n          (rst_n_regs),
    .axi_clk        (axi_clk),
    .axi_rst_n      (rst_n_axi),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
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

  // tiles in stripe order, tile 0 at the north
  stitch_tile u_tile_0 (
    .fetch_valid       (fetch_valid[0]),
    .fetch_ready       (tile_fetch_ready[0]),
    .fetch_x           (fetch_x[13:0]),
    .fetch_y           (fetch_y[13:0]),
    .fetch_width       (fetch_width[6:0]),
    .fetch_height      (fetch_height[6:0]),
    .fetch_slot        (fetch_slot[4:0]),
    .fetch_pic         (fetch_pic[7:0]),
    .seg_valid         (tile_seg_valid[0]),
    .seg_ready         (seg_ready[0]),
    .seg_data          (seg_data[319:0]),
    .seg_row           (seg_row[6:0]),
    .seg_col           (seg_col[1:0]),
    .seg_last          (seg_last[0]),
    .store_req_valid   (tile_store_req_valid[0]),
    .store_req_slot    (store_req_slot[4:0]),
    .store_req_row     (store_req_row[9:0]),
    .store_req_col     (store_req_col[7:0]),
    .store_rsp_data    (store_rsp_data[319:0]),
    .xreq_out_valid    (xreq_out_valid[0]),
    .xreq_out_south    (xreq_out_south[0]),
    .xreq_out_addr     (xreq_out_addr[25:0]),
    .xreq_n_valid      (xreq_n_valid[0]),
    .xreq_n_addr       (xreq_n_addr[25:0]),
    .xreq_s_valid      (xreq_s_valid[0]),
    .xreq_s_addr       (xreq_s_addr[25:0]),
    .xcredit_req_n_in  (xcredit_req_n_in[0]),
    .xcredit_req_s_in  (xcredit_req_s_in[0]),
    .xcredit_req_n_out (xcredit_req_n_out[0]),
    .xcredit_req_s_out (xcredit_req_s_out[0]),
    .xrsp_out_valid    (xrsp_out_valid[0]),
    .xrsp_out_south    (xrsp_out_south[0]),
    .xrsp_out_data     (xrsp_out_data[319:0]),
    .xrsp_in_valid     (xrsp_in_valid[0]),
    .xrsp_in_data      (xrsp_in_data[319:0]),
    .xcredit_rsp_n_in  (xcredit_rsp_n_in[0]),
    .xcredit_rsp_s_in  (xcredit_rsp_s_in[0]),
    .xcredit_rsp_n_out (xcredit_rsp_n_out[0]),
    .xcredit_rsp_s_out (xcredit_rsp_s_out[0]),
    .wm_own_pic        (wm_own_pic[7:0]),
    .wm_own_row        (wm_own_row[12:0]),
    .wm_n_pic          (wm_n_pic[7:0]),
    .wm_n_row          (wm_n_row[12:0]),
    .wm_s_pic          (wm_s_pic[7:0]),
    .wm_s_row          (wm_s_row[12:0]),
    .cfg_enable        (cfg_enable[0]),
    .cfg_pic_width     (cfg_pic_width[12:0]),
    .cfg_pic_height    (cfg_pic_height[12:0]),
    .cfg_row_first     (cfg_row_first[12:0]),
    .cfg_row_end       (cfg_row_end[12:0]),
    .status_busy       (status_busy[0]),
    .status_held       (status_held[0]),
    .status_north      (status_north[0]),
    .status_south      (status_south[0]),
    .status_error      (status_error[0]),
    .clk               (clk),
    .rst_n             (rst_n_tile[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  stitch_tile u_tile_1 (
    .fetch_valid       (fetch_valid[1]),
    .fetch_ready       (tile_fetch_ready[1]),
    .fetch_x           (fetch_x[27:14]),
    .fetch_y           (fetch_y[27:14]),
    .fetch_width       (fetch_width[13:7]),
    .fetch_height      (fetch_height[13:7]),
    .fetch_slot        (fetch_slot[9:5]),
    .fetch_pic         (fetch_pic[15:8]),
    .seg_valid         (tile_seg_valid[1]),
    .seg_ready         (seg_ready[1]),
    .seg_data          (seg_data[639:320]),
    .seg_row           (seg_row[13:7]),
    .seg_col           (seg_col[3:2]),
    .seg_last          (seg_last[1]),
    .store_req_valid   (tile_store_req_valid[1]),
    .store_req_slot    (store_req_slot[9:5]),
    .store_req_row     (store_req_row[19:10]),
    .store_req_col     (store_req_col[15:8]),
    .store_rsp_data    (store_rsp_data[639:320]),
    .xreq_out_valid    (xreq_out_valid[1]),
    .xreq_out_south    (xreq_out_south[1]),
    .xreq_out_addr     (xreq_out_addr[51:26]),
    .xreq_n_valid      (xreq_n_valid[1]),
    .xreq_n_addr       (xreq_n_addr[51:26]),
    .xreq_s_valid      (xreq_s_valid[1]),
    .xreq_s_addr       (xreq_s_addr[51:26]),
    .xcredit_req_n_in  (xcredit_req_n_in[1]),
    .xcredit_req_s_in  (xcredit_req_s_in[1]),
    .xcredit_req_n_out (xcredit_req_n_out[1]),
    .xcredit_req_s_out (xcredit_req_s_out[1]),
    .xrsp_out_valid    (xrsp_out_valid[1]),
    .xrsp_out_south    (xrsp_out_south[1]),
    .xrsp_out_data     (xrsp_out_data[639:320]),
    .xrsp_in_valid     (xrsp_in_valid[1]),
    .xrsp_in_data      (xrsp_in_data[639:320]),
    .xcredit_rsp_n_in  (xcredit_rsp_n_in[1]),
    .xcredit_rsp_s_in  (xcredit_rsp_s_in[1]),
    .xcredit_rsp_n_out (xcredit_rsp_n_out[1]),
    .xcredit_rsp_s_out (xcredit_rsp_s_out[1]),
    .wm_own_pic        (wm_own_pic[15:8]),
    .wm_own_row        (wm_own_row[25:13]),
    .wm_n_pic          (wm_n_pic[15:8]),
    .wm_n_row          (wm_n_row[25:13]),
    .wm_s_pic          (wm_s_pic[15:8]),
    .wm_s_row          (wm_s_row[25:13]),
    .cfg_enable        (cfg_enable[1]),
    .cfg_pic_width     (cfg_pic_width[25:13]),
    .cfg_pic_height    (cfg_pic_height[25:13]),
    .cfg_row_first     (cfg_row_first[25:13]),
    .cfg_row_end       (cfg_row_end[25:13]),
    .status_busy       (status_busy[1]),
    .status_held       (status_held[1]),
    .status_north      (status_north[1]),
    .status_south      (status_south[1]),
    .status_error      (status_error[1]),
    .clk               (clk),
    .rst_n             (rst_n_tile[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  stitch_tile u_tile_2 (
    .fetch_valid       (fetch_valid[2]),
    .fetch_ready       (tile_fetch_ready[2]),
    .fetch_x           (fetch_x[41:28]),
    .fetch_y           (fetch_y[41:28]),
    .fetch_width       (fetch_width[20:14]),
    .fetch_height      (fetch_height[20:14]),
    .fetch_slot        (fetch_slot[14:10]),
    .fetch_pic         (fetch_pic[23:16]),
    .seg_valid         (tile_seg_valid[2]),
    .seg_ready         (seg_ready[2]),
    .seg_data          (seg_data[959:640]),
    .seg_row           (seg_row[20:14]),
    .seg_col           (seg_col[5:4]),
    .seg_last          (seg_last[2]),
    .store_req_valid   (tile_store_req_valid[2]),
    .store_req_slot    (store_req_slot[14:10]),
    .store_req_row     (store_req_row[29:20]),
    .store_req_col     (store_req_col[23:16]),
    .store_rsp_data    (store_rsp_data[959:640]),
    .xreq_out_valid    (xreq_out_valid[2]),
    .xreq_out_south    (xreq_out_south[2]),
    .xreq_out_addr     (xreq_out_addr[77:52]),
    .xreq_n_valid      (xreq_n_valid[2]),
    .xreq_n_addr       (xreq_n_addr[77:52]),
    .xreq_s_valid      (xreq_s_valid[2]),
    .xreq_s_addr       (xreq_s_addr[77:52]),
    .xcredit_req_n_in  (xcredit_req_n_in[2]),
    .xcredit_req_s_in  (xcredit_req_s_in[2]),
    .xcredit_req_n_out (xcredit_req_n_out[2]),
    .xcredit_req_s_out (xcredit_req_s_out[2]),
    .xrsp_out_valid    (xrsp_out_valid[2]),
    .xrsp_out_south    (xrsp_out_south[2]),
    .xrsp_out_data     (xrsp_out_data[959:640]),
    .xrsp_in_valid     (xrsp_in_valid[2]),
    .xrsp_in_data      (xrsp_in_data[959:640]),
    .xcredit_rsp_n_in  (xcredit_rsp_n_in[2]),
    .xcredit_rsp_s_in  (xcredit_rsp_s_in[2]),
    .xcredit_rsp_n_out (xcredit_rsp_n_out[2]),
    .xcredit_rsp_s_out (xcredit_rsp_s_out[2]),
    .wm_own_pic        (wm_own_pic[23:16]),
    .wm_own_row        (wm_own_row[38:26]),
    .wm_n_pic          (wm_n_pic[23:16]),
    .wm_n_row          (wm_n_row[38:26]),
    .wm_s_pic          (wm_s_pic[23:16]),
    .wm_s_row          (wm_s_row[38:26]),
    .cfg_enable        (cfg_enable[2]),
    .cfg_pic_width     (cfg_pic_width[38:26]),
    .cfg_pic_height    (cfg_pic_height[38:26]),
    .cfg_row_first     (cfg_row_first[38:26]),
    .cfg_row_end       (cfg_row_end[38:26]),
    .status_busy       (status_busy[2]),
    .status_held       (status_held[2]),
    .status_north      (status_north[2]),
    .status_south      (status_south[2]),
    .status_error      (status_error[2]),
    .clk               (clk),
    .rst_n             (rst_n_tile[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  stitch_tile u_tile_3 (
    .fetch_valid       (fetch_valid[3]),
    .fetch_ready       (tile_fetch_ready[3]),
    .fetch_x           (fetch_x[55:42]),
    .fetch_y           (fetch_y[55:42]),
    .fetch_width       (fetch_width[27:21]),
    .fetch_height      (fetch_height[27:21]),
    .fetch_slot        (fetch_slot[19:15]),
    .fetch_pic         (fetch_pic[31:24]),
    .seg_valid         (tile_seg_valid[3]),
    .seg_ready         (seg_ready[3]),
    .seg_data          (seg_data[1279:960]),
    .seg_row           (seg_row[27:21]),
    .seg_col           (seg_col[7:6]),
    .seg_last          (seg_last[3]),
    .store_req_valid   (tile_store_req_valid[3]),
    .store_req_slot    (store_req_slot[19:15]),
    .store_req_row     (store_req_row[39:30]),
    .store_req_col     (store_req_col[31:24]),
    .store_rsp_data    (store_rsp_data[1279:960]),
    .xreq_out_valid    (xreq_out_valid[3]),
    .xreq_out_south    (xreq_out_south[3]),
    .xreq_out_addr     (xreq_out_addr[103:78]),
    .xreq_n_valid      (xreq_n_valid[3]),
    .xreq_n_addr       (xreq_n_addr[103:78]),
    .xreq_s_valid      (xreq_s_valid[3]),
    .xreq_s_addr       (xreq_s_addr[103:78]),
    .xcredit_req_n_in  (xcredit_req_n_in[3]),
    .xcredit_req_s_in  (xcredit_req_s_in[3]),
    .xcredit_req_n_out (xcredit_req_n_out[3]),
    .xcredit_req_s_out (xcredit_req_s_out[3]),
    .xrsp_out_valid    (xrsp_out_valid[3]),
    .xrsp_out_south    (xrsp_out_south[3]),
    .xrsp_out_data     (xrsp_out_data[1279:960]),
    .xrsp_in_valid     (xrsp_in_valid[3]),
    .xrsp_in_data      (xrsp_in_data[1279:960]),
    .xcredit_rsp_n_in  (xcredit_rsp_n_in[3]),
    .xcredit_rsp_s_in  (xcredit_rsp_s_in[3]),
    .xcredit_rsp_n_out (xcredit_rsp_n_out[3]),
    .xcredit_rsp_s_out (xcredit_rsp_s_out[3]),
    .wm_own_pic        (wm_own_pic[31:24]),
    .wm_own_row        (wm_own_row[51:39]),
    .wm_n_pic          (wm_n_pic[31:24]),
    .wm_n_row          (wm_n_row[51:39]),
    .wm_s_pic          (wm_s_pic[31:24]),
    .wm_s_row          (wm_s_row[51:39]),
    .cfg_enable        (cfg_enable[3]),
    .cfg_pic_width     (cfg_pic_width[51:39]),
    .cfg_pic_height    (cfg_pic_height[51:39]),
    .cfg_row_first     (cfg_row_first[51:39]),
    .cfg_row_end       (cfg_row_end[51:39]),
    .status_busy       (status_busy[3]),
    .status_held       (status_held[3]),
    .status_north      (status_north[3]),
    .status_south      (status_south[3]),
    .status_error      (status_error[3]),
    .clk               (clk),
    .rst_n             (rst_n_tile[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  stitch_tile u_tile_4 (
    .fetch_valid       (fetch_valid[4]),
    .fetch_ready       (tile_fetch_ready[4]),
    .fetch_x           (fetch_x[69:56]),
    .fetch_y           (fetch_y[69:56]),
    .fetch_width       (fetch_width[34:28]),
    .fetch_height      (fetch_height[34:28]),
    .fetch_slot        (fetch_slot[24:20]),
    .fetch_pic         (fetch_pic[39:32]),
    .seg_valid         (tile_seg_valid[4]),
    .seg_ready         (seg_ready[4]),
    .seg_data          (seg_data[1599:1280]),
    .seg_row           (seg_row[34:28]),
    .seg_col           (seg_col[9:8]),
    .seg_last          (seg_last[4]),
    .store_req_valid   (tile_store_req_valid[4]),
    .store_req_slot    (store_req_slot[24:20]),
    .store_req_row     (store_req_row[49:40]),
    .store_req_col     (store_req_col[39:32]),
    .store_rsp_data    (store_rsp_data[1599:1280]),
    .xreq_out_valid    (xreq_out_valid[4]),
    .xreq_out_south    (xreq_out_south[4]),
    .xreq_out_addr     (xreq_out_addr[129:104]),
    .xreq_n_valid      (xreq_n_valid[4]),
    .xreq_n_addr       (xreq_n_addr[129:104]),
    .xreq_s_valid      (xreq_s_valid[4]),
    .xreq_s_addr       (xreq_s_addr[129:104]),
    .xcredit_req_n_in  (xcredit_req_n_in[4]),
    .xcredit_req_s_in  (xcredit_req_s_in[4]),
    .xcredit_req_n_out (xcredit_req_n_out[4]),
    .xcredit_req_s_out (xcredit_req_s_out[4]),
    .xrsp_out_valid    (xrsp_out_valid[4]),
    .xrsp_out_south    (xrsp_out_south[4]),
    .xrsp_out_data     (xrsp_out_data[1599:1280]),
    .xrsp_in_valid     (xrsp_in_valid[4]),
    .xrsp_in_data      (xrsp_in_data[1599:1280]),
    .xcredit_rsp_n_in  (xcredit_rsp_n_in[4]),
    .xcredit_rsp_s_in  (xcredit_rsp_s_in[4]),
    .xcredit_rsp_n_out (xcredit_rsp_n_out[4]),
    .xcredit_rsp_s_out (xcredit_rsp_s_out[4]),
    .wm_own_pic        (wm_own_pic[39:32]),
    .wm_own_row        (wm_own_row[64:52]),
    .wm_n_pic          (wm_n_pic[39:32]),
    .wm_n_row          (wm_n_row[64:52]),
    .wm_s_pic          (wm_s_pic[39:32]),
    .wm_s_row          (wm_s_row[64:52]),
    .cfg_enable        (cfg_enable[4]),
    .cfg_pic_width     (cfg_pic_width[64:52]),
    .cfg_pic_height    (cfg_pic_height[64:52]),
    .cfg_row_first     (cfg_row_first[64:52]),
    .cfg_row_end       (cfg_row_end[64:52]),
    .status_busy       (status_busy[4]),
    .status_held       (status_held[4]),
    .status_north      (status_north[4]),
    .status_south      (status_south[4]),
    .status_error      (status_error[4]),
    .clk               (clk),
    .rst_n             (rst_n_tile[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16])
  );

  stitch_tile u_tile_5 (
    .fetch_valid       (fetch_valid[5]),
    .fetch_ready       (tile_fetch_ready[5]),
    .fetch_x           (fetch_x[83:70]),
    .fetch_y           (fetch_y[83:70]),
    .fetch_width       (fetch_width[41:35]),
    .fetch_height      (fetch_height[41:35]),
    .fetch_slot        (fetch_slot[29:25]),
    .fetch_pic         (fetch_pic[47:40]),
    .seg_valid         (tile_seg_valid[5]),
    .seg_ready         (seg_ready[5]),
    .seg_data          (seg_data[1919:1600]),
    .seg_row           (seg_row[41:35]),
    .seg_col           (seg_col[11:10]),
    .seg_last          (seg_last[5]),
    .store_req_valid   (tile_store_req_valid[5]),
    .store_req_slot    (store_req_slot[29:25]),
    .store_req_row     (store_req_row[59:50]),
    .store_req_col     (store_req_col[47:40]),
    .store_rsp_data    (store_rsp_data[1919:1600]),
    .xreq_out_valid    (xreq_out_valid[5]),
    .xreq_out_south    (xreq_out_south[5]),
    .xreq_out_addr     (xreq_out_addr[155:130]),
    .xreq_n_valid      (xreq_n_valid[5]),
    .xreq_n_addr       (xreq_n_addr[155:130]),
    .xreq_s_valid      (xreq_s_valid[5]),
    .xreq_s_addr       (xreq_s_addr[155:130]),
    .xcredit_req_n_in  (xcredit_req_n_in[5]),
    .xcredit_req_s_in  (xcredit_req_s_in[5]),
    .xcredit_req_n_out (xcredit_req_n_out[5]),
    .xcredit_req_s_out (xcredit_req_s_out[5]),
    .xrsp_out_valid    (xrsp_out_valid[5]),
    .xrsp_out_south    (xrsp_out_south[5]),
    .xrsp_out_data     (xrsp_out_data[1919:1600]),
    .xrsp_in_valid     (xrsp_in_valid[5]),
    .xrsp_in_data      (xrsp_in_data[1919:1600]),
    .xcredit_rsp_n_in  (xcredit_rsp_n_in[5]),
    .xcredit_rsp_s_in  (xcredit_rsp_s_in[5]),
    .xcredit_rsp_n_out (xcredit_rsp_n_out[5]),
    .xcredit_rsp_s_out (xcredit_rsp_s_out[5]),
    .wm_own_pic        (wm_own_pic[47:40]),
    .wm_own_row        (wm_own_row[77:65]),
    .wm_n_pic          (wm_n_pic[47:40]),
    .wm_n_row          (wm_n_row[77:65]),
    .wm_s_pic          (wm_s_pic[47:40]),
    .wm_s_row          (wm_s_row[77:65]),
    .cfg_enable        (cfg_enable[5]),
    .cfg_pic_width     (cfg_pic_width[77:65]),
    .cfg_pic_height    (cfg_pic_height[77:65]),
    .cfg_row_first     (cfg_row_first[77:65]),
    .cfg_row_end       (cfg_row_end[77:65]),
    .status_busy       (status_busy[5]),
    .status_held       (status_held[5]),
    .status_north      (status_north[5]),
    .status_south      (status_south[5]),
    .status_error      (status_error[5]),
    .clk               (clk),
    .rst_n             (rst_n_tile[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20])
  );

  stitch_tile u_tile_6 (
    .fetch_valid       (fetch_valid[6]),
    .fetch_ready       (tile_fetch_ready[6]),
    .fetch_x           (fetch_x[97:84]),
    .fetch_y           (fetch_y[97:84]),
    .fetch_width       (fetch_width[48:42]),
    .fetch_height      (fetch_height[48:42]),
    .fetch_slot        (fetch_slot[34:30]),
    .fetch_pic         (fetch_pic[55:48]),
    .seg_valid         (tile_seg_valid[6]),
    .seg_ready         (seg_ready[6]),
    .seg_data          (seg_data[2239:1920]),
    .seg_row           (seg_row[48:42]),
    .seg_col           (seg_col[13:12]),
    .seg_last          (seg_last[6]),
    .store_req_valid   (tile_store_req_valid[6]),
    .store_req_slot    (store_req_slot[34:30]),
    .store_req_row     (store_req_row[69:60]),
    .store_req_col     (store_req_col[55:48]),
    .store_rsp_data    (store_rsp_data[2239:1920]),
    .xreq_out_valid    (xreq_out_valid[6]),
    .xreq_out_south    (xreq_out_south[6]),
    .xreq_out_addr     (xreq_out_addr[181:156]),
    .xreq_n_valid      (xreq_n_valid[6]),
    .xreq_n_addr       (xreq_n_addr[181:156]),
    .xreq_s_valid      (xreq_s_valid[6]),
    .xreq_s_addr       (xreq_s_addr[181:156]),
    .xcredit_req_n_in  (xcredit_req_n_in[6]),
    .xcredit_req_s_in  (xcredit_req_s_in[6]),
    .xcredit_req_n_out (xcredit_req_n_out[6]),
    .xcredit_req_s_out (xcredit_req_s_out[6]),
    .xrsp_out_valid    (xrsp_out_valid[6]),
    .xrsp_out_south    (xrsp_out_south[6]),
    .xrsp_out_data     (xrsp_out_data[2239:1920]),
    .xrsp_in_valid     (xrsp_in_valid[6]),
    .xrsp_in_data      (xrsp_in_data[2239:1920]),
    .xcredit_rsp_n_in  (xcredit_rsp_n_in[6]),
    .xcredit_rsp_s_in  (xcredit_rsp_s_in[6]),
    .xcredit_rsp_n_out (xcredit_rsp_n_out[6]),
    .xcredit_rsp_s_out (xcredit_rsp_s_out[6]),
    .wm_own_pic        (wm_own_pic[55:48]),
    .wm_own_row        (wm_own_row[90:78]),
    .wm_n_pic          (wm_n_pic[55:48]),
    .wm_n_row          (wm_n_row[90:78]),
    .wm_s_pic          (wm_s_pic[55:48]),
    .wm_s_row          (wm_s_row[90:78]),
    .cfg_enable        (cfg_enable[6]),
    .cfg_pic_width     (cfg_pic_width[90:78]),
    .cfg_pic_height    (cfg_pic_height[90:78]),
    .cfg_row_first     (cfg_row_first[90:78]),
    .cfg_row_end       (cfg_row_end[90:78]),
    .status_busy       (status_busy[6]),
    .status_held       (status_held[6]),
    .status_north      (status_north[6]),
    .status_south      (status_south[6]),
    .status_error      (status_error[6]),
    .clk               (clk),
    .rst_n             (rst_n_tile[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[27:24]),
    .scan_out          (scan_out[27:24])
  );

  stitch_tile u_tile_7 (
    .fetch_valid       (fetch_valid[7]),
    .fetch_ready       (tile_fetch_ready[7]),
    .fetch_x           (fetch_x[111:98]),
    .fetch_y           (fetch_y[111:98]),
    .fetch_width       (fetch_width[55:49]),
    .fetch_height      (fetch_height[55:49]),
    .fetch_slot        (fetch_slot[39:35]),
    .fetch_pic         (fetch_pic[63:56]),
    .seg_valid         (tile_seg_valid[7]),
    .seg_ready         (seg_ready[7]),
    .seg_data          (seg_data[2559:2240]),
    .seg_row           (seg_row[55:49]),
    .seg_col           (seg_col[15:14]),
    .seg_last          (seg_last[7]),
    .store_req_valid   (tile_store_req_valid[7]),
    .store_req_slot    (store_req_slot[39:35]),
    .store_req_row     (store_req_row[79:70]),
    .store_req_col     (store_req_col[63:56]),
    .store_rsp_data    (store_rsp_data[2559:2240]),
    .xreq_out_valid    (xreq_out_valid[7]),
    .xreq_out_south    (xreq_out_south[7]),
    .xreq_out_addr     (xreq_out_addr[207:182]),
    .xreq_n_valid      (xreq_n_valid[7]),
    .xreq_n_addr       (xreq_n_addr[207:182]),
    .xreq_s_valid      (xreq_s_valid[7]),
    .xreq_s_addr       (xreq_s_addr[207:182]),
    .xcredit_req_n_in  (xcredit_req_n_in[7]),
    .xcredit_req_s_in  (xcredit_req_s_in[7]),
    .xcredit_req_n_out (xcredit_req_n_out[7]),
    .xcredit_req_s_out (xcredit_req_s_out[7]),
    .xrsp_out_valid    (xrsp_out_valid[7]),
    .xrsp_out_south    (xrsp_out_south[7]),
    .xrsp_out_data     (xrsp_out_data[2559:2240]),
    .xrsp_in_valid     (xrsp_in_valid[7]),
    .xrsp_in_data      (xrsp_in_data[2559:2240]),
    .xcredit_rsp_n_in  (xcredit_rsp_n_in[7]),
    .xcredit_rsp_s_in  (xcredit_rsp_s_in[7]),
    .xcredit_rsp_n_out (xcredit_rsp_n_out[7]),
    .xcredit_rsp_s_out (xcredit_rsp_s_out[7]),
    .wm_own_pic        (wm_own_pic[63:56]),
    .wm_own_row        (wm_own_row[103:91]),
    .wm_n_pic          (wm_n_pic[63:56]),
    .wm_n_row          (wm_n_row[103:91]),
    .wm_s_pic          (wm_s_pic[63:56]),
    .wm_s_row          (wm_s_row[103:91]),
    .cfg_enable        (cfg_enable[7]),
    .cfg_pic_width     (cfg_pic_width[103:91]),
    .cfg_pic_height    (cfg_pic_height[103:91]),
    .cfg_row_first     (cfg_row_first[103:91]),
    .cfg_row_end       (cfg_row_end[103:91]),
    .status_busy       (status_busy[7]),
    .status_held       (status_held[7]),
    .status_north      (status_north[7]),
    .status_south      (status_south[7]),
    .status_error      (status_error[7]),
    .clk               (clk),
    .rst_n             (rst_n_tile[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:28]),
    .scan_out          (scan_out[31:28])
  );

endmodule
