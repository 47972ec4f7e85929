// Spine registers at the boundary between a tile and its south neighbour

module spine_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_rst_n,
  input  logic         scan_en,

  // from the north tile
  input  logic         north_xreq_out_valid,
  input  logic         north_xreq_out_south,
  input  logic [25:0]  north_xreq_out_addr,
  input  logic         north_xrsp_out_valid,
  input  logic         north_xrsp_out_south,
  input  logic [319:0] north_xrsp_out_data,
  input  logic         north_xcredit_req_s_out,
  input  logic         north_xcredit_rsp_s_out,

  // from the south tile
  input  logic         south_xreq_out_valid,
  input  logic         south_xreq_out_south,
  input  logic [25:0]  south_xreq_out_addr,
  input  logic         south_xrsp_out_valid,
  input  logic         south_xrsp_out_south,
  input  logic [319:0] south_xrsp_out_data,
  input  logic         south_xcredit_req_n_out,
  input  logic         south_xcredit_rsp_n_out,

  // to the north tile
  output logic         north_xreq_s_valid,
  output logic [25:0]  north_xreq_s_addr,
  output logic         north_xcredit_req_s_in,
  output logic         north_xcredit_rsp_s_in,
  output logic         north_rsp_valid,
  output logic [319:0] north_rsp_data,

  // to the south tile
  output logic         south_xreq_n_valid,
  output logic [25:0]  south_xreq_n_addr,
  output logic         south_xcredit_req_n_in,
  output logic         south_xcredit_rsp_n_in,
  output logic         south_rsp_valid,
  output logic [9:0]   south_rsp_select,
  output logic [319:0] south_rsp_data
);

  logic req_south_load;
  logic req_north_load;
  logic rsp_south_load;
  logic rsp_north_load;

  assign req_south_load = north_xreq_out_valid & north_xreq_out_south;
  assign req_north_load = south_xreq_out_valid & ~south_xreq_out_south;
  assign rsp_south_load = north_xrsp_out_valid & north_xrsp_out_south;
  assign rsp_north_load = south_xrsp_out_valid & ~south_xrsp_out_south;

  // valids and credits
  logic req_south_valid;
  logic req_north_valid;
  logic rsp_south_valid;
  logic rsp_north_valid;
  logic credit_req_south;
  logic credit_req_north;
  logic credit_rsp_south;
  logic credit_rsp_north;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_south_valid <= 1'b0;
      req_north_valid <= 1'b0;
      rsp_south_valid <= 1'b0;
      rsp_north_valid <= 1'b0;
      credit_req_south <= 1'b0;
      credit_req_north <= 1'b0;
      credit_rsp_south <= 1'b0;
      credit_rsp_north <= 1'b0;
    end else begin
      req_south_valid <= req_south_load;
      req_north_valid <= req_north_load;
      rsp_south_valid <= rsp_south_load;
      rsp_north_valid <= rsp_north_load;
      credit_req_south <= north_xcredit_req_s_out;
      credit_req_north <= south_xcredit_req_n_out;
      credit_rsp_south <= north_xcredit_rsp_s_out;
      credit_rsp_north <= south_xcredit_rsp_n_out;
    end
  end

  // The response select steers 320 data bits of the southern tile's input
  // mux, so it has a copy for each band of 32 bits. Each copy loads as the
  // valid does.
  logic [9:0] rsp_south_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_south_select <= '0;
    end else begin
      rsp_south_select <= {10{rsp_south_load}};
    end
  end

  // payload banks, clocked only when loaded
  logic req_south_clk;
  logic req_north_clk;
  logic rsp_south_clk;
  logic rsp_north_clk;

  clock_gate u_req_south_gate (
    .clk         (clk),
    .enable      (req_south_load),
    .test_enable (scan_en),
    .gated_clk   (req_south_clk)
  );

  clock_gate u_req_north_gate (
    .clk         (clk),
    .enable      (req_north_load),
    .test_enable (scan_en),
    .gated_clk   (req_north_clk)
  );

  clock_gate u_rsp_south_gate (
    .clk         (clk),
    .enable      (rsp_south_load),
    .test_enable (scan_en),
    .gated_clk   (rsp_south_clk)
  );

  clock_gate u_rsp_north_gate (
    .clk         (clk),
    .enable      (rsp_north_load),
    .test_enable (scan_en),
    .gated_clk   (rsp_north_clk)
  );

  logic [25:0]  req_south_addr;
  logic [25:0]  req_north_addr;
  logic [319:0] rsp_south_data;
  logic [319:0] rsp_north_data;

  always_ff @(posedge req_south_clk) begin
    req_south_addr <= north_xreq_out_addr;
  end

  always_ff @(posedge req_north_clk) begin
    req_north_addr <= south_xreq_out_addr;
  end

  always_ff @(posedge rsp_south_clk) begin
    rsp_south_data <= north_xrsp_out_data;
  end

  always_ff @(posedge rsp_north_clk) begin
    rsp_north_data <= south_xrsp_out_data;
  end

  // Valids and credits are held at 0 from the edge at which the link's reset
  // asserts, not one cycle later as the registers alone would give. gate_rst_n
  // is a copy of rst_n that drives these gates alone.
  assign south_xreq_n_valid = req_south_valid & gate_rst_n;
  assign south_xreq_n_addr = req_south_addr;
  assign north_xreq_s_valid = req_north_valid & gate_rst_n;
  assign north_xreq_s_addr = req_north_addr;

  assign south_rsp_valid = rsp_south_valid & gate_rst_n;
  assign south_rsp_select = rsp_south_select;
  assign south_rsp_data = rsp_south_data;
  assign north_rsp_valid = rsp_north_valid & gate_rst_n;
  assign north_rsp_data = rsp_north_data;

  assign north_xcredit_req_s_in = credit_req_north & gate_rst_n;
  assign south_xcredit_req_n_in = credit_req_south & gate_rst_n;
  assign north_xcredit_rsp_s_in = credit_rsp_north & gate_rst_n;
  assign south_xcredit_rsp_n_in = credit_rsp_south & gate_rst_n;

endmodule
