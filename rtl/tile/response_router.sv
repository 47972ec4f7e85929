// Sends each store word to the local return queue or to the return queue of the neighbour
// that asked for it, and from there through the one response output register, which loads
// only with a credit for that neighbour in hand. A neighbour word goes straight into the
// rotator when the stitch buffer is empty. A record per block tells whether the block has a
// neighbour run, so we hand the rotator the neighbour run first and then the local run.
module response_router
  import tile_pkg::*;
#(
  parameter int STITCH_DEPTH     = 3,
  parameter int LOCAL_PLACES     = 6,
  parameter int NEIGHBOUR_PLACES = 5,
  parameter int TAG_DEPTH        = 12,
  parameter int ORDER_DEPTH      = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rsp_valid,
  input  logic         rsp_local,
  input  logic         rsp_south,
  input  tag_t         rsp_tag,
  input  logic [319:0] store_rsp_data,
  output logic         free_local,
  output logic         free_n,
  output logic         free_s,

  input  logic         xcredit_rsp_n_in,
  input  logic         xcredit_rsp_s_in,
  output logic         xrsp_out_valid,
  output logic         xrsp_out_south,
  output logic [319:0] xrsp_out_data,

  input  logic         xrsp_in_valid,
  input  logic [319:0] xrsp_in_data,
  input  logic         dir_south,
  output logic         credit_n,
  output logic         credit_s,
  output logic         buffer_empty,

  input  logic         tag_offer,
  input  logic         tag_push,
  input  tag_t         tag_in,

  input  logic         order_push,
  input  logic         order_has_nb,
  input  logic         order_aligned,
  output logic         order_full,

  input  logic         rot_accept,
  output logic         rot_valid,
  output logic [319:0] rot_data,
  output tag_t         rot_tag,
  output logic         rot_aligned,
  output logic         busy
);

  // store input register
  logic         in_valid;
  logic         in_local;
  logic         in_south;
  tag_t         in_tag;
  logic [319:0] in_data;
  logic         in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rsp_valid;
    end
  end

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_local <= rsp_local;
    in_south <= rsp_south;
    in_tag   <= rsp_tag;
    in_data  <= store_rsp_data;
  end

  // local return queue
  logic         lq_empty;
  logic         lq_pop;
  logic [319:0] lq_data;
  tag_t         lq_tag;

  stream_fifo #(
    .WIDTH ($bits(tag_t) + 320),
    .DEPTH (LOCAL_PLACES),
    .GATED (1'b1)
  ) u_local_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (in_valid && in_local),
    .push        (in_valid && in_local),
    .push_data   ({in_tag, in_data}),
    .pop         (lq_pop),
    .empty       (lq_empty),
    .full        (),
    .almost_full (),
    .head        ({lq_tag, lq_data})
  );

  // neighbour return queues
  // A word is written and pushed into its queue on arrival, also when it goes straight on to
  // the output register, and then popped in the same cycle. The clock gates and the push do
  // not wait for the credit pins, and the pop is the load alone.
  logic         nq_n_empty;
  logic         nq_s_empty;
  logic [319:0] nq_n_head;
  logic [319:0] nq_s_head;
  logic         word_n;
  logic         word_s;
  logic         last_south;
  logic [2:0]   rsp_credits_n;
  logic [2:0]   rsp_credits_s;
  logic         rsp_in_hand_n;
  logic         rsp_in_hand_s;

  assign word_n = in_valid && !in_local && !in_south;
  assign word_s = in_valid && !in_local && in_south;

  // Nets marked keep stay in the netlist as written, so synthesis cannot pull a credit pin
  // back into the logic that works out these values from registered state.
  (* keep *) logic         has_n;
  (* keep *) logic         has_s;
  (* keep *) logic         ready_n;
  (* keep *) logic         ready_s;
  (* keep *) logic         load_n;
  (* keep *) logic         load_s;
  (* keep *) logic [319:0] out_n;
  (* keep *) logic [319:0] out_s;

  stream_fifo #(
    .WIDTH (320),
    .DEPTH (NEIGHBOUR_PLACES),
    .GATED (1'b1)
  ) u_north_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (word_n),
    .push        (word_n),
    .push_data   (in_data),
    .pop         (load_n),
    .empty       (nq_n_empty),
    .full        (),
    .almost_full (),
    .head        (nq_n_head)
  );

  stream_fifo #(
    .WIDTH (320),
    .DEPTH (NEIGHBOUR_PLACES),
    .GATED (1'b1)
  ) u_south_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (word_s),
    .push        (word_s),
    .push_data   (in_data),
    .pop         (load_s),
    .empty       (nq_s_empty),
    .full        (),
    .almost_full (),
    .head        (nq_s_head)
  );

  assign out_n = nq_n_empty ? in_data : nq_n_head;
  assign out_s = nq_s_empty ? in_data : nq_s_head;

  // response output register
  // A credit arriving this cycle may load it. Whether a credit is in hand is registered, so
  // a credit pin passes one gate into the ready of its neighbour and one more into the load.
  assign has_n   = !nq_n_empty || word_n;
  assign has_s   = !nq_s_empty || word_s;
  assign ready_n = has_n && (rsp_in_hand_n || xcredit_rsp_n_in);
  assign ready_s = has_s && (rsp_in_hand_s || xcredit_rsp_s_in);
  assign load_s  = ready_s && !(ready_n && last_south);
  assign load_n  = ready_n && !(ready_s && !last_south);
  assign free_n  = load_n;
  assign free_s  = load_s;

  // credit counts and credit-in-hand flags, for a load and for none
  (* keep *) logic [2:0] credits_down_n;
  (* keep *) logic [2:0] credits_down_s;
  (* keep *) logic [2:0] credits_up_n;
  (* keep *) logic [2:0] credits_up_s;
  (* keep *) logic [2:0] spent_n;
  (* keep *) logic [2:0] spent_s;
  (* keep *) logic [2:0] unspent_n;
  (* keep *) logic [2:0] unspent_s;
  (* keep *) logic       hand_spent_n;
  (* keep *) logic       hand_spent_s;
  (* keep *) logic       hand_unspent_n;
  (* keep *) logic       hand_unspent_s;

  assign credits_down_n = rsp_credits_n - 3'd1;
  assign credits_down_s = rsp_credits_s - 3'd1;
  assign credits_up_n   = rsp_credits_n + 3'd1;
  assign credits_up_s   = rsp_credits_s + 3'd1;
  assign spent_n        = xcredit_rsp_n_in ? rsp_credits_n : credits_down_n;
  assign spent_s        = xcredit_rsp_s_in ? rsp_credits_s : credits_down_s;
  assign unspent_n      = xcredit_rsp_n_in ? credits_up_n : rsp_credits_n;
  assign unspent_s      = xcredit_rsp_s_in ? credits_up_s : rsp_credits_s;
  assign hand_spent_n   = xcredit_rsp_n_in ? rsp_in_hand_n : (credits_down_n != 3'd0);
  assign hand_spent_s   = xcredit_rsp_s_in ? rsp_in_hand_s : (credits_down_s != 3'd0);
  assign hand_unspent_n = xcredit_rsp_n_in ? (credits_up_n != 3'd0) : rsp_in_hand_n;
  assign hand_unspent_s = xcredit_rsp_s_in ? (credits_up_s != 3'd0) : rsp_in_hand_s;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credits_n  <= 3'(STITCH_DEPTH);
      rsp_credits_s  <= 3'(STITCH_DEPTH);
      rsp_in_hand_n  <= 1'b1;
      rsp_in_hand_s  <= 1'b1;
      last_south     <= 1'b0;
      xrsp_out_valid <= 1'b0;
    end else begin
      rsp_credits_n  <= load_n ? spent_n : unspent_n;
      rsp_credits_s  <= load_s ? spent_s : unspent_s;
      rsp_in_hand_n  <= load_n ? hand_spent_n : hand_unspent_n;
      rsp_in_hand_s  <= load_s ? hand_spent_s : hand_unspent_s;
      xrsp_out_valid <= ready_n || ready_s;
      if (ready_n || ready_s) begin
        last_south <= load_s;
      end
    end
  end

  // The gate opens for any word that is waiting, credit or not, to keep the credit pins
  // away from its enable. Without a load the register takes a word that nobody reads,
  // because the valid stays 0.
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (has_n || has_s),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The data only matter when a word leaves, so their select follows at most one credit pin,
  // that of the neighbour whose turn it is when it has no credit in hand.
  (* keep *) logic pick_s;
  (* keep *) logic follow_s;
  (* keep *) logic follow_n;
  logic            data_south;

  assign pick_s     = last_south ? !has_n : (has_s && rsp_in_hand_s);
  assign follow_s   = !last_south && has_s && !rsp_in_hand_s;
  assign follow_n   = last_south && has_n && !rsp_in_hand_n;
  assign data_south = pick_s || (follow_s && xcredit_rsp_s_in) || (follow_n && !xcredit_rsp_n_in);

  always_ff @(posedge out_clk) begin
    xrsp_out_south <= load_s;
    xrsp_out_data  <= data_south ? out_s : out_n;
  end

  // block order records
  logic order_empty;
  logic order_nb;
  logic nb_done;
  logic source_nb;
  logic take;
  logic take_nb;
  logic order_pop;
  (* keep *) logic take_buffered;
  (* keep *) logic take_direct;

  // A record is pushed one cycle after its block enters the cut stage, so the cut stage
  // stops at almost full to leave room for the record still on its way.
  logic order_push_late;
  logic order_has_nb_late;
  logic order_aligned_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_push_late <= 1'b0;
    end else begin
      order_push_late <= order_push;
    end
  end

  always_ff @(posedge clk) begin
    order_has_nb_late  <= order_has_nb;
    order_aligned_late <= order_aligned;
  end

  stream_fifo #(
    .WIDTH (2),
    .DEPTH (ORDER_DEPTH),
    .SHIFT (1'b1)
  ) u_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .write       (order_push_late),
    .push        (order_push_late),
    .push_data   ({order_aligned_late, order_has_nb_late}),
    .pop         (order_pop),
    .empty       (order_empty),
    .full        (),
    .almost_full (order_full),
    .head        ({rot_aligned, order_nb})
  );

  assign source_nb = order_nb && !nb_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nb_done <= 1'b0;
    end else if (take && rot_tag.run_last) begin
      nb_done <= !rot_tag.last;
    end
  end

  // neighbour tags, in request order
  tag_t tag_head;
  logic tag_empty;
  logic tag_full;

  stream_fifo #(
    .WIDTH ($bits(tag_t)),
    .DEPTH (TAG_DEPTH),
    .GATED (1'b1)
  ) u_tags (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (tag_offer && !tag_full),
    .push        (tag_push),
    .push_data   (tag_in),
    .pop         (take_nb),
    .empty       (tag_empty),
    .full        (tag_full),
    .almost_full (),
    .head        (tag_head)
  );

  // stitch buffer, written on every arrival for the same reason
  logic         sb_empty;
  logic [319:0] sb_head;

  stream_fifo #(
    .WIDTH (320),
    .DEPTH (STITCH_DEPTH),
    .GATED (1'b1)
  ) u_stitch_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (xrsp_in_valid),
    .push        (xrsp_in_valid && !take_direct),
    .push_data   (xrsp_in_data),
    .pop         (take_buffered),
    .empty       (sb_empty),
    .full        (),
    .almost_full (),
    .head        (sb_head)
  );

  assign buffer_empty = sb_empty;

  // rotator feed
  // xrsp_in_valid is a spine input behind the top's link reset gating. Every term that needs
  // it joins a kept term known from registered state, with xrsp_in_valid at the last gate, and
  // the local pop does not see it.
  logic            feed_local;
  logic            feed_nb;
  (* keep *) logic offer_known;
  (* keep *) logic order_pop_known;
  (* keep *) logic order_pop_direct;
  (* keep *) logic credit_n_buffered;
  (* keep *) logic credit_n_direct;
  (* keep *) logic credit_s_buffered;
  (* keep *) logic credit_s_direct;

  assign feed_local    = !order_empty && !source_nb && !lq_empty;
  assign feed_nb       = !order_empty && source_nb;
  assign offer_known   = feed_local || (feed_nb && !sb_empty);
  assign take_buffered = feed_nb && rot_accept && !sb_empty;
  assign take_direct   = feed_nb && rot_accept && sb_empty;

  assign rot_valid = offer_known || (feed_nb && xrsp_in_valid);
  assign lq_pop    = feed_local && rot_accept;
  assign take_nb   = take_buffered || (take_direct && xrsp_in_valid);
  assign take      = lq_pop || take_nb;
  assign rot_data  = source_nb ? (sb_empty ? xrsp_in_data : sb_head) : lq_data;
  assign rot_tag   = source_nb ? tag_head : lq_tag;

  assign order_pop_known  = (lq_pop && lq_tag.last) || (take_buffered && tag_head.last);
  assign order_pop_direct = take_direct && tag_head.last;
  assign order_pop        = order_pop_known || (order_pop_direct && xrsp_in_valid);

  assign credit_n_buffered = take_buffered && !dir_south;
  assign credit_n_direct   = take_direct && !dir_south;
  assign credit_s_buffered = take_buffered && dir_south;
  assign credit_s_direct   = take_direct && dir_south;
  assign credit_n          = credit_n_buffered || (credit_n_direct && xrsp_in_valid);
  assign credit_s          = credit_s_buffered || (credit_s_direct && xrsp_in_valid);

  assign free_local = lq_pop;

  assign busy = !order_empty || !tag_empty;

endmodule
