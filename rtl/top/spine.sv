// Links between adjacent tiles and the merge into each tile's response input

module spine (
  input  logic           clk,
  input  logic [6:0]     rst_n,
  input  logic [6:0]     gate_rst_n,
  input  logic           scan_en,

  // tile outputs
  input  logic [7:0]     xreq_out_valid,
  input  logic [7:0]     xreq_out_south,
  input  logic [207:0]   xreq_out_addr,
  input  logic [7:0]     xcredit_req_n_out,
  input  logic [7:0]     xcredit_req_s_out,
  input  logic [7:0]     xrsp_out_valid,
  input  logic [7:0]     xrsp_out_south,
  input  logic [2559:0]  xrsp_out_data,
  input  logic [7:0]     xcredit_rsp_n_out,
  input  logic [7:0]     xcredit_rsp_s_out,

  // tile inputs
  output logic [7:0]     xreq_n_valid,
  output logic [207:0]   xreq_n_addr,
  output logic [7:0]     xreq_s_valid,
  output logic [207:0]   xreq_s_addr,
  output logic [7:0]     xcredit_req_n_in,
  output logic [7:0]     xcredit_req_s_in,
  output logic [7:0]     xrsp_in_valid,
  output logic [2559:0]  xrsp_in_data,
  output logic [7:0]     xcredit_rsp_n_in,
  output logic [7:0]     xcredit_rsp_s_in
);

  // Responses arriving at each tile, from the link above and the link below.
  // Index c is the tile that receives them.
  logic [7:0]    from_north_valid;
  logic [79:0]   from_north_select;
  logic [2559:0] from_north_data;
  logic [7:0]    from_south_valid;
  logic [2559:0] from_south_data;

  // one link per boundary
  for (genvar b = 0; b < 7; b++) begin : g_link
    spine_link u_link (
      .clk                     (clk),
      .rst_n                   (rst_n[b]),
      .gate_rst_n              (gate_rst_n[b]),
      .scan_en                 (scan_en),
      .north_xreq_out_valid    (xreq_out_valid[b]),
      .north_xreq_out_south    (xreq_out_south[b]),
      .north_xreq_out_addr     (xreq_out_addr[b*26 +: 26]),
      .north_xrsp_out_valid    (xrsp_out_valid[b]),
      .north_xrsp_out_south    (xrsp_out_south[b]),
      .north_xrsp_out_data     (xrsp_out_data[b*320 +: 320]),
      .north_xcredit_req_s_out (xcredit_req_s_out[b]),
      .north_xcredit_rsp_s_out (xcredit_rsp_s_out[b]),
      .south_xreq_out_valid    (xreq_out_valid[b+1]),
      .south_xreq_out_south    (xreq_out_south[b+1]),
      .south_xreq_out_addr     (xreq_out_addr[(b+1)*26 +: 26]),
      .south_xrsp_out_valid    (xrsp_out_valid[b+1]),
      .south_xrsp_out_south    (xrsp_out_south[b+1]),
      .south_xrsp_out_data     (xrsp_out_data[(b+1)*320 +: 320]),
      .south_xcredit_req_n_out (xcredit_req_n_out[b+1]),
      .south_xcredit_rsp_n_out (xcredit_rsp_n_out[b+1]),
      .north_xreq_s_valid      (xreq_s_valid[b]),
      .north_xreq_s_addr       (xreq_s_addr[b*26 +: 26]),
      .north_xcredit_req_s_in  (xcredit_req_s_in[b]),
      .north_xcredit_rsp_s_in  (xcredit_rsp_s_in[b]),
      .north_rsp_valid         (from_south_valid[b]),
      .north_rsp_data          (from_south_data[b*320 +: 320]),
      .south_xreq_n_valid      (xreq_n_valid[b+1]),
      .south_xreq_n_addr       (xreq_n_addr[(b+1)*26 +: 26]),
      .south_xcredit_req_n_in  (xcredit_req_n_in[b+1]),
      .south_xcredit_rsp_n_in  (xcredit_rsp_n_in[b+1]),
      .south_rsp_valid         (from_north_valid[b+1]),
      .south_rsp_select        (from_north_select[(b+1)*10 +: 10]),
      .south_rsp_data          (from_north_data[(b+1)*320 +: 320])
    );
  end

  // Tile 0 has no north link and tile 7 no south link
  assign xreq_n_valid[0] = 1'b0;
  assign xreq_n_addr[25:0] = '0;
  assign xcredit_req_n_in[0] = 1'b0;
  assign xcredit_rsp_n_in[0] = 1'b0;
  assign from_north_valid[0] = 1'b0;
  assign from_north_select[9:0] = '0;
  assign from_north_data[319:0] = '0;

  assign xreq_s_valid[7] = 1'b0;
  assign xreq_s_addr[207:182] = '0;
  assign xcredit_req_s_in[7] = 1'b0;
  assign xcredit_rsp_s_in[7] = 1'b0;
  assign from_south_valid[7] = 1'b0;
  assign from_south_data[2559:2240] = '0;

  // A tile reads from one neighbour at a time, so at most one of the two
  // links carries a word for it in any cycle and a plain mux is enough. The
  // data select skips the reset gate of the valid to keep its wide fan-out
  // short, since the tile ignores data without a valid.
  for (genvar c = 0; c < 8; c++) begin : g_merge
    assign xrsp_in_valid[c] = from_north_valid[c] | from_south_valid[c];
    for (genvar band = 0; band < 10; band++) begin : g_band
      assign xrsp_in_data[c*320 + band*32 +: 32] = from_north_select[c*10 + band]
          ? from_north_data[c*320 + band*32 +: 32] : from_south_data[c*320 + band*32 +: 32];
    end
  end

endmodule
