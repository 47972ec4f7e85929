// Core-domain registers: configuration, tile status, error counters and the
// held-cycle count.
// The AXI side raises access_req with a held payload. We register both on clk
// first, so that every path from axi_clk is a plain flop-to-flop path, then
// serve the access once and return an acknowledge that follows the request.
// Configuration is copied once more next to each tile for the long wires down
// the column.

module register_file (
  input  logic         clk,
  input  logic         rst_n,

  // access from the AXI side
  input  logic         access_req,
  input  logic         access_write,
  input  logic [4:0]   access_index,
  input  logic [31:0]  access_wdata,
  input  logic [3:0]   access_wstrb,
  input  logic         access_held,
  output logic         access_ack,
  output logic [31:0]  access_rdata,

  // tile status
  input  logic [7:0]   status_busy,
  input  logic [7:0]   status_held,
  input  logic [7:0]   status_north,
  input  logic [7:0]   status_south,
  input  logic [7:0]   status_error,

  // tile configuration
  output logic [7:0]   cfg_enable,
  output logic [103:0] cfg_pic_width,
  output logic [103:0] cfg_pic_height,
  output logic [103:0] cfg_row_first,
  output logic [103:0] cfg_row_end
);

  // request capture
  logic        req;
  logic        write;
  logic [4:0]  index;
  logic [31:0] wdata;
  logic [3:0]  wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else begin
      req <= access_req;
    end
  end

  always_ff @(posedge clk) begin
    write <= access_write;
    index <= access_index;
    wdata <= access_wdata;
    wstrb <= access_wstrb;
  end

  // handshake
  logic ack;
  logic serve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req;
    end
  end

  assign serve = req & ~ack;
  assign access_ack = ack & rst_n;

  // write decode
  logic       write_ctrl;
  logic       write_size;
  logic [7:0] write_stripe;
  logic [7:0] write_errors;
  logic [2:0] stripe_index;

  assign stripe_index = index[2:0] - 3'd4;
  assign write_ctrl = serve & write & (index == 5'd2);
  assign write_size = serve & write & (index == 5'd3);

  for (genvar c = 0; c < 8; c++) begin : g_write_decode
    assign write_stripe[c] = serve & write & ~index[4] & (index != 5'd2) & (index != 5'd3) & (stripe_index == c);
    assign write_errors[c] = serve & write & (index[4:3] == 2'b11) & (index[2:0] == c);
  end

  // configuration, reset to an 8K picture in eight equal stripes
  localparam logic [12:0] WIDTH_8K = 13'd7680;
  localparam logic [12:0] HEIGHT_8K = 13'd4320;
  localparam logic [12:0] STRIPE_8K = 13'd540;

  logic                enable;
  logic [12:0]         pic_width;
  logic [12:0]         pic_height;
  logic [7:0][12:0]    stripe_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else if (write_ctrl && wstrb[0]) begin
      enable <= wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pic_width <= WIDTH_8K;
      pic_height <= HEIGHT_8K;
    end else if (write_size) begin
      if (wstrb[0]) begin
        pic_width[7:0] <= wdata[7:0];
      end
      if (wstrb[1]) begin
        pic_width[12:8] <= wdata[12:8];
      end
      if (wstrb[2]) begin
        pic_height[7:0] <= wdata[23:16];
      end
      if (wstrb[3]) begin
        pic_height[12:8] <= wdata[28:24];
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_stripe
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stripe_first[c] <= 13'(STRIPE_8K * c);
      end else if (write_stripe[c]) begin
        if (wstrb[0]) begin
          stripe_first[c][7:0] <= wdata[7:0];
        end
        if (wstrb[1]) begin
          stripe_first[c][12:8] <= wdata[12:8];
        end
      end
    end
  end

  // status capture at the tiles
  logic [7:0][3:0] status;
  logic [7:0]      error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      error_seen <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        status[c] <= {status_south[c], status_north[c], status_held[c], status_busy[c]};
      end
      error_seen <= status_error;
    end
  end

  // error counters
  logic [7:0][15:0] errors;

  // A clearing write that meets an error in the same cycle leaves 1, so the
  // error is never lost.
  for (genvar c = 0; c < 8; c++) begin : g_errors
    logic clear;

    assign clear = write_errors[c] & (wstrb[0] | wstrb[1]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        errors[c] <= '0;
      end else if (clear) begin
        errors[c] <= {15'd0, error_seen[c]};
      end else if (error_seen[c] && errors[c] != 16'hffff) begin
        errors[c] <= errors[c] + 16'd1;
      end
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    if (index[4]) begin
      if (index[3]) begin
        read_value = {16'd0, errors[index[2:0]]};
      end else begin
        read_value = {28'd0, status[index[2:0]]};
      end
    end else if (index[4:1] == 4'b0001) begin
      if (index[0]) begin
        read_value = {3'd0, pic_height, 3'd0, pic_width};
      end else begin
        read_value = {31'd0, enable};
      end
    end else begin
      read_value = {19'd0, stripe_first[stripe_index]};
    end
  end

  logic [31:0] read_kept;
  logic [31:0] read_next;
  logic [7:0]  held_status;

  assign read_kept = (serve && !write) ? read_value : access_rdata;

  for (genvar c = 0; c < 8; c++) begin : g_held_status
    assign held_status[c] = status[c][1];
  end

  held_counter u_held_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .status_held (held_status),
    .req         (req),
    .ack         (ack),
    .write       (write),
    .access_held (access_held),
    .index_low   (index[0]),
    .wdata       (wdata[2:0]),
    .wstrb       (wstrb),
    .read_kept   (read_kept),
    .read_next   (read_next)
  );

  always_ff @(posedge clk) begin
    access_rdata <= read_next;
  end

  // per-tile copies
  logic [8:0][12:0] stripe_bound;

  assign stripe_bound = {pic_height, stripe_first};

  // The copies take no reset of their own. They load the registers above in every cycle, so
  // one clock into a reset they hold the reset values too, while the tiles are still in reset.
  // A reset here ran the register block's reset down the whole column.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      cfg_enable[c] <= enable;
      cfg_pic_width[c*13 +: 13] <= pic_width;
      cfg_pic_height[c*13 +: 13] <= pic_height;
      cfg_row_first[c*13 +: 13] <= stripe_bound[c];
      cfg_row_end[c*13 +: 13] <= stripe_bound[c+1];
    end
  end

endmodule
