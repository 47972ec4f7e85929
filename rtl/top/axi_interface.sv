// AXI4-Lite slave on axi_clk. ID and SYS are answered here, everything else
// goes to the core-domain register file over a four-phase request and
// acknowledge. An access that finds the core domain in reset before the
// acknowledge ends with SLVERR, and whatever it wrote is cleared by that
// reset. One access is served at a time, and a write that is wholly or partly
// held goes before a held read.

module axi_interface (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // AXI4-Lite slave
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // access to the core domain
  output logic        access_req,
  output logic        access_write,
  output logic [4:0]  access_index,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  output logic        access_held,
  input  logic        access_ack,
  input  logic [31:0] access_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5354_4331;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [1:0]  DECERR = 2'b11;

  // channel holding registers
  logic       aw_full;
  logic [9:0] aw_addr;
  logic       w_full;
  logic       ar_full;
  logic [9:0] ar_addr;
  logic       aw_take;
  logic       w_take;
  logic       ar_take;

  assign axi_awready = rst_n & ~aw_full;
  assign axi_wready = rst_n & ~w_full;
  assign axi_arready = rst_n & ~ar_full;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr <= axi_awaddr[11:2];
    end
    if (w_take) begin
      access_wdata <= axi_wdata;
      access_wstrb <= axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= axi_araddr[11:2];
    end
  end

  // held-cycle registers
  logic [1:0] aw_seen;
  logic [1:0] ar_seen;
  logic [9:0] aw_view;
  logic [9:0] ar_view;

  held_address u_held_address (
    .aw_addr      (aw_addr),
    .ar_addr      (ar_addr),
    .access_write (access_write),
    .aw_seen      (aw_seen),
    .ar_seen      (ar_seen),
    .access_held  (access_held)
  );

  assign aw_view = {aw_addr[9:6], aw_seen, aw_addr[3:0]};
  assign ar_view = {ar_addr[9:6], ar_seen, ar_addr[3:0]};

  // pick the next access
  logic       active;
  logic       write_pick;
  logic       read_pick;
  logic       start;
  logic [9:0] pick_addr;

  assign write_pick = aw_full & w_full;
  assign read_pick = ar_full & ~aw_full & ~w_full;
  assign start = ~active & (write_pick | read_pick);
  assign pick_addr = write_pick ? aw_view : ar_view;

  // address decode
  logic is_id;
  logic is_sys;
  logic is_core;
  logic [1:0]  local_resp;
  logic [31:0] local_rdata;

  assign is_id = pick_addr == 10'd0;
  assign is_sys = pick_addr == 10'd1;
  assign is_core = (pick_addr[9:5] == 5'd0) & (pick_addr[4] | (pick_addr[3:0] >= 4'd2 && pick_addr[3:0] <= 4'd11));

  assign local_resp = (is_id | is_sys) ? OKAY : DECERR;

  always_comb begin
    if (is_id) begin
      local_rdata = ID_VALUE;
    end else begin
      local_rdata = {31'd0, is_sys & ~core_rst_n};
    end
  end

  // request to the core domain
  logic go_core;
  logic core_done;
  logic core_lost;

  assign go_core = start & is_core;
  assign core_done = access_req & access_ack;
  assign core_lost = access_req & ~core_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      access_req <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
        active <= 1'b0;
      end
      if (go_core) begin
        access_req <= 1'b1;
      end else if (core_lost || core_done) begin
        access_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go_core) begin
      access_write <= write_pick;
      access_index <= pick_addr[4:0];
    end
  end

  // responses
  logic       answer;
  logic       answer_write;
  logic [1:0] answer_resp;
  logic       bvalid;
  logic       rvalid;

  assign answer = (start & ~go_core) | core_lost | core_done;
  assign answer_write = access_req ? access_write : write_pick;

  always_comb begin
    if (core_lost) begin
      answer_resp = SLVERR;
    end else if (core_done) begin
      answer_resp = OKAY;
    end else begin
      answer_resp = local_resp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_full <= 1'b1;
      end else if (axi_bvalid && axi_bready) begin
        aw_full <= 1'b0;
      end
      if (w_take) begin
        w_full <= 1'b1;
      end else if (axi_bvalid && axi_bready) begin
        w_full <= 1'b0;
      end
      if (ar_take) begin
        ar_full <= 1'b1;
      end else if (axi_rvalid && axi_rready) begin
        ar_full <= 1'b0;
      end
      if (answer && answer_write) begin
        bvalid <= 1'b1;
      end else if (axi_bready) begin
        bvalid <= 1'b0;
      end
      if (answer && !answer_write) begin
        rvalid <= 1'b1;
      end else if (axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bresp <= OKAY;
      axi_rresp <= OKAY;
    end else begin
      if (answer && answer_write) begin
        axi_bresp <= answer_resp;
      end
      if (answer && !answer_write) begin
        axi_rresp <= answer_resp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer && !answer_write) begin
      if (core_done) begin
        axi_rdata <= access_rdata;
      end else if (core_lost) begin
        axi_rdata <= '0;
      end else begin
        axi_rdata <= local_rdata;
      end
    end
  end

  assign axi_bvalid = bvalid & rst_n;
  assign axi_rvalid = rvalid & rst_n;

endmodule
