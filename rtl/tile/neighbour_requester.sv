// Request output register towards the neighbours, with request credits and the
// rule that only one neighbour has reads in flight at a time.
module neighbour_requester
  import tile_pkg::*;
#(
  parameter int REQ_CREDITS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_valid,
  input  read_t       read,
  output logic        read_pop,
  input  logic        buffer_empty,
  input  logic        xcredit_req_n_in,
  input  logic        xcredit_req_s_in,
  input  logic        xrsp_in_valid,
  output logic        xreq_out_valid,
  output logic        xreq_out_south,
  output logic [25:0] xreq_out_addr,
  output logic        dir_south,
  output logic        reading_north,
  output logic        reading_south
);

  localparam logic [1:0] FULL_CREDITS = 2'(REQ_CREDITS);

  logic [1:0] credits_n;
  logic [1:0] credits_s;
  logic       in_hand_n;
  logic       in_hand_s;
  logic [5:0] outstanding;
  logic       idle;
  logic       direction_ok;
  logic       send_n;
  logic       send_s;

  // Nets marked keep stay in the netlist as written, so synthesis cannot pull a credit pin
  // back into the logic that works out these values from registered state.
  (* keep *) logic       want_n;
  (* keep *) logic       want_s;
  (* keep *) logic       send;
  (* keep *) logic [5:0] outstanding_up;
  (* keep *) logic [5:0] outstanding_down;

  // A switch of neighbour also waits for the stitch buffer to drain, because both
  // neighbours hold credits for the same buffer entries.
  assign idle         = (outstanding == 6'd0) && buffer_empty;
  assign direction_ok = (read.south == dir_south) || idle;
  assign want_n       = read_valid && direction_ok && !read.south;
  assign want_s       = read_valid && direction_ok && read.south;

  // A credit pin only completes a send that waits for it, and every register below takes
  // one of two values worked out from registered state.
  assign send_n   = (want_n && in_hand_n) || (want_n && xcredit_req_n_in);
  assign send_s   = (want_s && in_hand_s) || (want_s && xcredit_req_s_in);
  assign send     = send_n || send_s;
  assign read_pop = send;

  // credit counts, with and without a credit arriving
  logic [1:0] left_n;
  logic [1:0] left_s;
  logic [1:0] returned_n;
  logic [1:0] returned_s;

  assign left_n     = credits_n - 2'(want_n && in_hand_n);
  assign left_s     = credits_s - 2'(want_s && in_hand_s);
  assign returned_n = credits_n - 2'(want_n) + 2'd1;
  assign returned_s = credits_s - 2'(want_s) + 2'd1;

  // reads in flight, with and without a send
  logic [5:0] outstanding_sent;
  logic [5:0] outstanding_unsent;

  assign outstanding_up     = outstanding + 6'd1;
  assign outstanding_down   = outstanding - 6'd1;
  assign outstanding_sent   = xrsp_in_valid ? outstanding : outstanding_up;
  assign outstanding_unsent = xrsp_in_valid ? outstanding_down : outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_n      <= FULL_CREDITS;
      credits_s      <= FULL_CREDITS;
      in_hand_n      <= 1'b1;
      in_hand_s      <= 1'b1;
      outstanding    <= 6'd0;
      dir_south      <= 1'b0;
      xreq_out_valid <= 1'b0;
    end else begin
      credits_n      <= xcredit_req_n_in ? returned_n : left_n;
      credits_s      <= xcredit_req_s_in ? returned_s : left_s;
      in_hand_n      <= xcredit_req_n_in ? (returned_n != 2'd0) : (left_n != 2'd0);
      in_hand_s      <= xcredit_req_s_in ? (returned_s != 2'd0) : (left_s != 2'd0);
      outstanding    <= send ? outstanding_sent : outstanding_unsent;
      xreq_out_valid <= send;
      if (send) begin
        dir_south <= read.south;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      xreq_out_south <= read.south;
      xreq_out_addr  <= {read.slot, read.row, read.word};
    end
  end

  assign reading_north = !idle && !dir_south;
  assign reading_south = !idle && dir_south;

endmodule
