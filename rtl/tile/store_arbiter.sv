// Shares the store read port between the local run and both neighbours, one read a cycle,
// round robin local, north, south. The store never stalls, so a read is granted only with
// a place reserved for its word, given back by the response router when the word moves on.
// Owner and tag of every read travel alongside the store to meet the returning word.
module store_arbiter
  import tile_pkg::*;
#(
  parameter int LOCAL_PLACES     = 6,
  parameter int NEIGHBOUR_PLACES = 5,
  parameter int REQ_CREDITS      = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  cfg_row_first,

  input  logic        xreq_n_valid,
  input  logic [25:0] xreq_n_addr,
  input  logic        xreq_s_valid,
  input  logic [25:0] xreq_s_addr,
  output logic        credit_n,
  output logic        credit_s,

  input  logic        local_valid,
  input  read_t       local_read,
  output logic        local_pop,

  input  logic        free_local,
  input  logic        free_n,
  input  logic        free_s,

  output logic        store_req_valid,
  output logic [4:0]  store_req_slot,
  output logic [9:0]  store_req_row,
  output logic [7:0]  store_req_col,

  output logic        rsp_valid,
  output logic        rsp_local,
  output logic        rsp_south,
  output tag_t        rsp_tag
);

  // neighbour input registers
  logic        head_n_valid;
  logic        head_s_valid;
  logic [22:0] head_n;
  logic [22:0] head_s;
  logic        grant_l;
  logic        grant_n;
  logic        grant_s;

  request_queue #(
    .DEPTH (REQ_CREDITS)
  ) u_north (
    .clk        (clk),
    .rst_n      (rst_n),
    .row_first  (cfg_row_first),
    .req_valid  (xreq_n_valid),
    .req_addr   (xreq_n_addr),
    .credit     (credit_n),
    .head_valid (head_n_valid),
    .head       (head_n),
    .grant      (grant_n)
  );

  request_queue #(
    .DEPTH (REQ_CREDITS)
  ) u_south (
    .clk        (clk),
    .rst_n      (rst_n),
    .row_first  (cfg_row_first),
    .req_valid  (xreq_s_valid),
    .req_addr   (xreq_s_addr),
    .credit     (credit_s),
    .head_valid (head_s_valid),
    .head       (head_s),
    .grant      (grant_s)
  );

  // reservations
  localparam int LW = $clog2(LOCAL_PLACES + 1);
  localparam int NW = $clog2(NEIGHBOUR_PLACES + 1);

  logic [LW-1:0] reserved_l;
  logic [NW-1:0] reserved_n;
  logic [NW-1:0] reserved_s;
  logic          room_l;
  logic          room_n;
  logic          room_s;

  // The room flags are registered to keep the grant, and the request credits behind it,
  // shallow. A neighbour's place is given back by the response credit pins late in the
  // cycle, so every free only selects between the counts and flags with and without it.
  // The nets marked keep stay in the netlist as written, which leaves the free at the last
  // gate.
  (* keep *) logic [LW-1:0] taken_l;
  (* keep *) logic [NW-1:0] taken_n;
  (* keep *) logic [NW-1:0] taken_s;
  (* keep *) logic [LW-1:0] given_l;
  (* keep *) logic [NW-1:0] given_n;
  (* keep *) logic [NW-1:0] given_s;
  (* keep *) logic          room_taken_l;
  (* keep *) logic          room_taken_n;
  (* keep *) logic          room_taken_s;
  (* keep *) logic          room_given_l;
  (* keep *) logic          room_given_n;
  (* keep *) logic          room_given_s;

  assign taken_l      = reserved_l + LW'(grant_l);
  assign taken_n      = reserved_n + NW'(grant_n);
  assign taken_s      = reserved_s + NW'(grant_s);
  assign given_l      = taken_l - LW'(1);
  assign given_n      = taken_n - NW'(1);
  assign given_s      = taken_s - NW'(1);
  assign room_taken_l = (taken_l != LW'(LOCAL_PLACES));
  assign room_taken_n = (taken_n != NW'(NEIGHBOUR_PLACES));
  assign room_taken_s = (taken_s != NW'(NEIGHBOUR_PLACES));
  assign room_given_l = (given_l != LW'(LOCAL_PLACES));
  assign room_given_n = (given_n != NW'(NEIGHBOUR_PLACES));
  assign room_given_s = (given_s != NW'(NEIGHBOUR_PLACES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_l <= '0;
      reserved_n <= '0;
      reserved_s <= '0;
      room_l     <= 1'b1;
      room_n     <= 1'b1;
      room_s     <= 1'b1;
    end else begin
      reserved_l <= free_local ? given_l : taken_l;
      reserved_n <= free_n ? given_n : taken_n;
      reserved_s <= free_s ? given_s : taken_s;
      room_l     <= free_local ? room_given_l : room_taken_l;
      room_n     <= free_n ? room_given_n : room_taken_n;
      room_s     <= free_s ? room_given_s : room_taken_s;
    end
  end

  // round robin
  logic       want_l;
  logic       want_n;
  logic       want_s;
  logic [1:0] last_grant;

  assign want_l = local_valid && room_l;
  assign want_n = head_n_valid && room_n;
  assign want_s = head_s_valid && room_s;

  always_comb begin
    grant_l = 1'b0;
    grant_n = 1'b0;
    grant_s = 1'b0;
    case (last_grant)
      2'd0: begin
        grant_n = want_n;
        grant_s = want_s && !want_n;
        grant_l = want_l && !want_n && !want_s;
      end
      2'd1: begin
        grant_s = want_s;
        grant_l = want_l && !want_s;
        grant_n = want_n && !want_s && !want_l;
      end
      default: begin
        grant_l = want_l;
        grant_n = want_n && !want_l;
        grant_s = want_s && !want_l && !want_n;
      end
    endcase
  end

  assign local_pop = grant_l;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd2;
    end else if (grant_l) begin
      last_grant <= 2'd0;
    end else if (grant_n) begin
      last_grant <= 2'd1;
    end else if (grant_s) begin
      last_grant <= 2'd2;
    end
  end

  // store request register
  logic [22:0] granted;

  always_comb begin
    if (grant_n) begin
      granted = head_n;
    end else if (grant_s) begin
      granted = head_s;
    end else begin
      granted = {local_read.slot, local_read.store_row, local_read.word};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_req_valid <= 1'b0;
    end else begin
      store_req_valid <= grant_l || grant_n || grant_s;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_l || grant_n || grant_s) begin
      store_req_slot <= granted[22:18];
      store_req_row  <= granted[17:8];
      store_req_col  <= granted[7:0];
    end
  end

  // owner of each read, two cycles behind the request
  logic [2:0] owner_valid;
  logic [2:0] owner_local;
  logic [2:0] owner_south;
  tag_t       owner_tag [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid <= 3'd0;
    end else begin
      owner_valid <= {owner_valid[1:0], grant_l || grant_n || grant_s};
    end
  end

  always_ff @(posedge clk) begin
    owner_local  <= {owner_local[1:0], grant_l};
    owner_south  <= {owner_south[1:0], grant_s};
    owner_tag[0] <= local_read.tag;
    owner_tag[1] <= owner_tag[0];
    owner_tag[2] <= owner_tag[1];
  end

  assign rsp_valid = owner_valid[2];
  assign rsp_local = owner_local[2];
  assign rsp_south = owner_south[2];
  assign rsp_tag   = owner_tag[2];

endmodule
