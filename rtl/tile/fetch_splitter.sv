// Takes descriptors, cuts each block at the stripe boundary and issues its store reads.
// The cut stage clamps the block to the picture, works out word indices and pad counts, and
// splits the rows into a neighbour run and a local run. Each run has its own sequencer, so
// the next block's neighbour run can be issued while the current local run is read.
module fetch_splitter
  import tile_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [13:0] fetch_x,
  input  logic [13:0] fetch_y,
  input  logic [6:0]  fetch_width,
  input  logic [6:0]  fetch_height,
  input  logic [4:0]  fetch_slot,
  input  logic [7:0]  fetch_pic,
  output logic        size_error,

  input  logic        cfg_enable,
  input  logic [12:0] cfg_pic_width,
  input  logic [12:0] cfg_row_first,
  input  logic [12:0] cfg_row_end,
  input  logic [12:0] cfg_last_row,
  input  logic [9:0]  cfg_last_off,
  input  logic [7:0]  cfg_last_word,
  input  logic        cfg_south_rows,

  output logic        order_push,
  output logic        order_has_nb,
  output logic        order_aligned,
  input  logic        order_full,

  output logic        nb_valid,
  output read_t       nb_read,
  input  logic        nb_pop,
  output logic        local_valid,
  output read_t       local_read,
  input  logic        local_pop,

  output logic        busy
);

  typedef struct packed {
    logic [13:0] x;
    logic [13:0] y;
    logic [6:0]  width;
    logic [6:0]  height;
    logic [4:0]  slot;
    logic [7:0]  pic;
  } desc_t;

  // descriptor queue
  // Two entries take the pins in turn, with nothing between pin and flop but the port buffer,
  // and the head is read through a multiplexer. The size check and the clamps work behind the
  // entries, since the west pins leave too little of the cycle for them.
  logic  desc_empty;
  logic  desc_full;
  logic  desc_accept;
  logic  desc_pop;
  logic  desc_write;
  logic  desc_read;
  desc_t desc_in;
  desc_t desc;
  desc_t desc_entry [2];

  assign fetch_ready = cfg_enable && !desc_full;
  assign desc_accept = fetch_valid && fetch_ready;

  always_comb begin
    desc_in        = '0;
    desc_in.x      = fetch_x;
    desc_in.y      = fetch_y;
    desc_in.width  = fetch_width;
    desc_in.height = fetch_height;
    desc_in.slot   = fetch_slot;
    desc_in.pic    = fetch_pic;
  end

  // fetch_valid comes late in the cycle, so every next value is worked out for both of its
  // values from registered state, and fetch_valid only picks one. The candidates are kept as
  // nets, since synthesis would otherwise fold fetch_valid back into the deeper logic.
  (* keep *) logic empty_idle;
  (* keep *) logic empty_offered;
  (* keep *) logic full_idle;
  (* keep *) logic full_offered;
  (* keep *) logic write_offered;

  assign empty_idle  = desc_empty || (desc_pop && !desc_full);
  assign empty_offered = empty_idle && !fetch_ready;
  assign full_idle   = desc_full && !desc_pop;
  assign full_offered  = fetch_ready ? (!desc_pop && !desc_empty) : full_idle;
  assign write_offered = desc_write ^ fetch_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_empty <= 1'b1;
      desc_full  <= 1'b0;
      desc_write <= 1'b0;
      desc_read  <= 1'b0;
    end else begin
      desc_empty <= fetch_valid ? empty_offered : empty_idle;
      desc_full  <= fetch_valid ? full_offered : full_idle;
      desc_write <= fetch_valid ? write_offered : desc_write;
      desc_read  <= desc_pop ? !desc_read : desc_read;
    end
  end

  // The entry at the write pointer takes the pins in every cycle that the queue has room, and
  // an accepted descriptor stays because the pointer moves on. fetch_valid then reaches no clock
  // gate, whose clock pin sits well ahead of the registers.
  for (genvar i = 0; i < 2; i++) begin : g_desc
    logic  entry_clk;
    desc_t value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_ready && (desc_write == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= desc_in;
    end

    assign desc_entry[i] = value;
  end

  assign desc = desc_entry[desc_read];

  // size check
  // The check reads the entry that took the descriptor, so size_error still rises in the cycle
  // after the descriptor is accepted.
  logic  size_check;
  logic  width_bad;
  logic  height_bad;
  desc_t newest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_check <= 1'b0;
    end else begin
      size_check <= desc_accept;
    end
  end

  assign newest     = desc_entry[!desc_write];
  assign width_bad  = (newest.width == 7'd0) || (newest.width > 7'd72);
  assign height_bad = (newest.height == 7'd0) || (newest.height > 7'd72);
  assign size_error = size_check && (width_bad || height_bad);

  // clamps
  // A width clamped to 1 or 72 stays on the same side of 32 and 64, so the segment count
  // reads the raw width and only the height is clamped.
  logic [6:0] height;

  assign height = (desc.height == 7'd0) ? 7'd1 : ((desc.height > 7'd72) ? 7'd72 : desc.height);

  // columns
  logic [9:0]      first_word;
  logic [3:0][7:0] word_index;
  logic [2:0][5:0] lpad;
  logic [2:0][5:0] rpad;
  logic [14:0]     x_wide;
  logic [15:0]     x_past_edge;
  logic [1:0]      segments_m1;
  logic [1:0]      words_m1;
  logic [4:0]      shift;

  assign shift       = desc.x[4:0];
  assign first_word  = {desc.x[13], desc.x[13:5]};
  assign x_wide      = {desc.x[13], desc.x};
  assign x_past_edge = {{2{desc.x[13]}}, desc.x} - {3'b000, cfg_pic_width};
  assign segments_m1 = (desc.width > 7'd64) ? 2'd2 : ((desc.width > 7'd32) ? 2'd1 : 2'd0);
  assign words_m1    = segments_m1 + {1'b0, (shift != 5'd0)};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [9:0] index;
      index = first_word + 10'(m);
      if (index[9]) begin
        word_index[m] = 8'd0;
      end else if (index[8:0] > {1'b0, cfg_last_word}) begin
        word_index[m] = cfg_last_word;
      end else begin
        word_index[m] = index[7:0];
      end
    end
  end

  // samples left of column 0 and right of the last column, per segment
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [14:0] start;
      logic [14:0] left;
      logic [15:0] right;
      start = x_wide + 15'(32 * k);
      left  = 15'd0 - start;
      right = x_past_edge + 16'(32 * (k + 1));
      if (!start[14]) begin
        lpad[k] = 6'd0;
      end else if (left >= 15'd32) begin
        lpad[k] = 6'd32;
      end else begin
        lpad[k] = left[5:0];
      end
      if (right[15] || right == 16'd0) begin
        rpad[k] = 6'd0;
      end else if (right >= 16'd32) begin
        rpad[k] = 6'd32;
      end else begin
        rpad[k] = right[5:0];
      end
    end
  end

  // rows: north rows come first in the block, south rows last
  logic [14:0] y_wide;
  logic [14:0] first_wide;
  logic [14:0] end_wide;
  logic [14:0] rows_above;
  logic [14:0] rows_before_end;
  logic [15:0] above_less_height;
  logic [15:0] before_end_less_height;
  logic        north;
  logic        south;
  logic        above_all;
  logic        south_all;

  assign y_wide          = {desc.y[13], desc.y};
  assign first_wide      = {2'b00, cfg_row_first};
  assign end_wide        = {2'b00, cfg_row_end};
  assign rows_above      = first_wide - y_wide;
  assign rows_before_end = end_wide - y_wide;
  assign north           = (cfg_row_first != 13'd0) && !rows_above[14] && (rows_above != 15'd0);
  assign south_all       = rows_before_end[14] || (rows_before_end == 15'd0);

  // the height compares are folded into the subtracts, to keep one carry chain
  assign above_less_height      = {1'b0, first_wide} - {y_wide[14], y_wide} - {9'd0, height};
  assign before_end_less_height = {1'b0, end_wide} - {y_wide[14], y_wide} - {9'd0, height};
  assign above_all              = !above_less_height[15];
  assign south                  = !north && cfg_south_rows && (south_all || before_end_less_height[15]);

  logic        nb_rows_any;
  logic        local_rows_any;
  logic [6:0]  nb_rows;
  logic [6:0]  nb_j_first;
  logic [14:0] nb_y_first;
  logic [6:0]  local_rows;
  logic [6:0]  local_j_first;
  logic [14:0] local_y_first;
  logic [9:0]  local_off_first;
  logic [14:0] y_offset;
  logic        y_above;
  logic        y_below;
  logic [12:0] y_row;
  logic [9:0]  y_store_row;
  logic [12:0] nb_first_row;
  logic        nb_first_above;
  logic        nb_first_below;
  logic [12:0] local_first_row;
  logic [9:0]  local_first_store_row;
  logic        local_first_above;
  logic        local_first_below;

  assign y_offset    = y_wide - first_wide;
  assign y_above     = y_wide[14];
  assign y_below     = !y_above && (y_wide[13:0] > {1'b0, cfg_last_row});
  assign y_row       = y_above ? 13'd0 : (y_below ? cfg_last_row : desc.y[12:0]);
  assign y_store_row = y_above ? 10'd0 : (y_below ? cfg_last_off : y_offset[9:0]);

  always_comb begin
    nb_rows_any           = 1'b0;
    nb_rows               = 7'd0;
    nb_j_first            = 7'd0;
    nb_y_first            = y_wide;
    local_rows_any        = 1'b1;
    local_rows            = height;
    local_j_first         = 7'd0;
    local_y_first         = y_wide;
    local_off_first       = y_offset[9:0];
    nb_first_row          = y_row;
    nb_first_above        = y_above;
    nb_first_below        = y_below;
    local_first_row       = y_row;
    local_first_store_row = y_store_row;
    local_first_above     = y_above;
    local_first_below     = y_below;
    if (north) begin
      nb_rows_any           = 1'b1;
      nb_rows               = above_all ? height : rows_above[6:0];
      local_rows_any        = !above_all;
      local_rows            = height - rows_above[6:0];
      local_j_first         = rows_above[6:0];
      local_y_first         = first_wide;
      local_off_first       = 10'd0;
      local_first_row       = cfg_row_first;
      local_first_store_row = 10'd0;
      local_first_above     = 1'b0;
      local_first_below     = 1'b0;
    end else if (south) begin
      nb_rows_any    = 1'b1;
      nb_rows        = south_all ? height : height - rows_before_end[6:0];
      nb_j_first     = south_all ? 7'd0 : rows_before_end[6:0];
      nb_y_first     = south_all ? y_wide : end_wide;
      nb_first_row   = south_all ? y_row : cfg_row_end;
      nb_first_above = south_all && y_above;
      nb_first_below = south_all && y_below;
      local_rows_any = !south_all;
      local_rows     = rows_before_end[6:0];
    end
  end

  // cut register
  logic            cut_valid;
  logic            nb_pend;
  logic            local_pend;
  logic            nb_take;
  logic            local_take;
  logic            cut_done;
  logic            cut_load;
  logic [4:0]      cut_slot;
  logic [7:0]      cut_pic;
  logic [4:0]      cut_shift;
  logic [1:0]      cut_words_m1;
  logic [3:0][7:0] cut_word_index;
  logic [2:0][5:0] cut_lpad;
  logic [2:0][5:0] cut_rpad;
  logic [12:0]     cut_last_row;
  logic [9:0]      cut_last_off;
  logic            cut_south;
  logic            cut_nb_final;
  logic [6:0]      cut_nb_rows;
  logic [6:0]      cut_nb_j_first;
  logic [14:0]     cut_nb_y_first;
  logic [6:0]      cut_local_rows;
  logic [6:0]      cut_local_j_first;
  logic [14:0]     cut_local_y_first;
  logic [9:0]      cut_local_off_first;
  logic [12:0]     cut_nb_first_row;
  logic            cut_nb_first_above;
  logic            cut_nb_first_below;
  logic [12:0]     cut_local_first_row;
  logic [9:0]      cut_local_first_store_row;
  logic            cut_local_first_above;
  logic            cut_local_first_below;
  run_t            nb_run;
  run_t            local_run;

  assign cut_done      = (!nb_pend || nb_take) && (!local_pend || local_take);
  assign cut_load      = !desc_empty && !order_full && (!cut_valid || cut_done);
  assign desc_pop      = cut_load;
  assign order_push    = cut_load;
  assign order_has_nb  = nb_rows_any;
  assign order_aligned = (shift == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_valid  <= 1'b0;
      nb_pend    <= 1'b0;
      local_pend <= 1'b0;
    end else if (cut_load) begin
      cut_valid  <= 1'b1;
      nb_pend    <= nb_rows_any;
      local_pend <= local_rows_any;
    end else begin
      cut_valid  <= cut_valid && !cut_done;
      nb_pend    <= nb_pend && !nb_take;
      local_pend <= local_pend && !local_take;
    end
  end

  always_ff @(posedge clk) begin
    if (cut_load) begin
      cut_slot                  <= desc.slot;
      cut_pic                   <= desc.pic;
      cut_shift                 <= shift;
      cut_words_m1              <= words_m1;
      cut_word_index            <= word_index;
      cut_lpad                  <= lpad;
      cut_rpad                  <= rpad;
      cut_last_row              <= cfg_last_row;
      cut_last_off              <= cfg_last_off;
      cut_south                 <= south;
      cut_nb_final              <= !local_rows_any;
      cut_nb_rows               <= nb_rows;
      cut_nb_j_first            <= nb_j_first;
      cut_nb_y_first            <= nb_y_first;
      cut_local_rows            <= local_rows;
      cut_local_j_first         <= local_j_first;
      cut_local_y_first         <= local_y_first;
      cut_local_off_first       <= local_off_first;
      cut_nb_first_row          <= nb_first_row;
      cut_nb_first_above        <= nb_first_above;
      cut_nb_first_below        <= nb_first_below;
      cut_local_first_row       <= local_first_row;
      cut_local_first_store_row <= local_first_store_row;
      cut_local_first_above     <= local_first_above;
      cut_local_first_below     <= local_first_below;
    end
  end

  always_comb begin
    nb_run             = '0;
    nb_run.slot        = cut_slot;
    nb_run.pic         = cut_pic;
    nb_run.shift       = cut_shift;
    nb_run.words_m1    = cut_words_m1;
    nb_run.word_index  = cut_word_index;
    nb_run.lpad        = cut_lpad;
    nb_run.rpad        = cut_rpad;
    nb_run.last_row    = cut_last_row;
    nb_run.last_off    = cut_last_off;
    nb_run.south       = cut_south;
    nb_run.final_run   = cut_nb_final;
    nb_run.y_first     = cut_nb_y_first;
    nb_run.off_first   = 10'd0;
    nb_run.j_first     = cut_nb_j_first;
    nb_run.rows        = cut_nb_rows;
    nb_run.first_row   = cut_nb_first_row;
    nb_run.first_above = cut_nb_first_above;
    nb_run.first_below = cut_nb_first_below;

    local_run                 = nb_run;
    local_run.south           = 1'b0;
    local_run.final_run       = 1'b1;
    local_run.y_first         = cut_local_y_first;
    local_run.off_first       = cut_local_off_first;
    local_run.j_first         = cut_local_j_first;
    local_run.rows            = cut_local_rows;
    local_run.first_row       = cut_local_first_row;
    local_run.first_store_row = cut_local_first_store_row;
    local_run.first_above     = cut_local_first_above;
    local_run.first_below     = cut_local_first_below;
  end

  // sequencers
  logic nb_busy;
  logic local_busy;

  word_sequencer u_nb_sequencer (
    .clk        (clk),
    .rst_n      (rst_n),
    .run_valid  (nb_pend),
    .run        (nb_run),
    .run_take   (nb_take),
    .read_pop   (nb_pop),
    .read_valid (nb_valid),
    .read       (nb_read),
    .busy       (nb_busy)
  );

  word_sequencer u_local_sequencer (
    .clk        (clk),
    .rst_n      (rst_n),
    .run_valid  (local_pend),
    .run        (local_run),
    .run_take   (local_take),
    .read_pop   (local_pop),
    .read_valid (local_valid),
    .read       (local_read),
    .busy       (local_busy)
  );

  assign busy = !desc_empty || cut_valid || nb_busy || local_busy;

endmodule
