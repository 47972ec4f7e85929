// Self-checking testbench of stitch_top
`timescale 1ns/1ps

module stitch_tb;
  import stitch_ref_pkg::*;
  import stitch_bench_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SYS = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_PIC_SIZE = 12'h00C;
  localparam logic [11:0] ADDR_STRIPE_FIRST = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [11:0] ADDR_ERRORS = 12'h060;
  localparam logic [11:0] ADDR_HELD_SELECT = 12'h080;
  localparam logic [11:0] ADDR_HELD_CYCLES = 12'h084;
  localparam logic [31:0] ID_VALUE = 32'h5354_4331;

  localparam int FIRST_PIC = 253;

  // run settings
  string test_name;
  int unsigned seed;
  int rate_floor;
  real period_ns;
  int max_cycles;

  // clocks, axi_clk rising with every second rising edge of clk
  logic clk;
  logic axi_clk;

  initial begin
    clk = 0;
    axi_clk = 0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // design ports
  logic rst_n;
  logic axi_rst_n;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  logic [CORES-1:0] fetch_valid;
  logic [CORES-1:0] fetch_ready;
  logic [CORES*14-1:0] fetch_x;
  logic [CORES*14-1:0] fetch_y;
  logic [CORES*7-1:0] fetch_width;
  logic [CORES*7-1:0] fetch_height;
  logic [CORES*5-1:0] fetch_slot;
  logic [CORES*8-1:0] fetch_pic;
  logic [CORES-1:0] seg_valid;
  logic [CORES-1:0] seg_ready;
  logic [CORES*WORD_BITS-1:0] seg_data;
  logic [CORES*7-1:0] seg_row;
  logic [CORES*2-1:0] seg_col;
  logic [CORES-1:0] seg_last;
  logic [CORES-1:0] store_req_valid;
  logic [CORES*5-1:0] store_req_slot;
  logic [CORES*10-1:0] store_req_row;
  logic [CORES*8-1:0] store_req_col;
  logic [CORES*WORD_BITS-1:0] store_rsp_data;
  logic [CORES*8-1:0] wm_pic;
  logic [CORES*13-1:0] wm_row;

  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  stitch_top dut (.*);

  // bench state
  typedef struct packed {
    descriptor_t d;
    int unsigned content;
    logic track;
    int not_before;
  } offer_t;

  typedef struct packed {
    int unsigned content;
    logic track;
    logic ambiguous;
    logic [1:0] variant;
  } block_info_t;

  geometry geo;
  picture_state pictures;
  expected_view expected;
  random_source rng;

  int cycle;
  int errors;

  offer_t offer_q[CORES][$];
  segment_t expect_q[CORES][$];
  block_info_t block_q[CORES][$];
  bit offering[CORES];
  int ready_percent[CORES];
  int gap_percent[CORES];
  int segments_seen[CORES];
  int blocks_accepted[CORES];
  int last_segment_cycle[CORES];
  int first_segment_cycle[CORES];
  int accept_cycle[CORES];
  int error_count[CORES];
  bit error_count_known[CORES];
  int outstanding_refs[int];
  bit fetch_blocked;
  bit traffic_stop;
  bit segment_waiting[CORES];
  logic [WORD_BITS+9:0] waiting_segment[CORES];

  // outstanding store reads, by store, requester, slot, row and word
  int pending[bit [28:0]];
  logic [7:0] pending_pic[bit [28:0]];
  int pending_total;
  int pending_pair[CORES][3];

  // Blocks accepted around a configuration write may be served with either
  // configuration, but each one wholly with one of them.
  bit config_window;
  geometry geo_next;
  segment_t alternative_q[CORES][$];
  int loose[bit [28:0]];
  logic [7:0] loose_pic[bit [28:0]];
  int variant_count[3];

  // grant order at one store while all three requesters are busy
  int rotation_store;
  int rotation_last;
  int rotation_checked;
  int rotation_kept;

  // store response pipeline
  bit response_due[CORES];
  word_t response_word[CORES];

  // watermarks at the ports, by cycle
  logic [7:0] wm_pic_ring[CORES][16];
  int wm_row_ring[CORES][16];
  int wm_ring_from;
  bit auto_pictures;
  int wm_rate;
  int start_rate;

  // measured window
  bit window_open;
  int window_first;
  int window_segments[CORES];
  bit partner_only;

  // latency tracking of isolated crossing blocks
  bit track_active[CORES];
  int track_accepted[CORES];
  int track_owner[CORES];
  bit track_first_seen[CORES];
  int last_request_cycle[bit [20:0]];
  int request_latency_max;
  int request_latency_min;
  int request_latency_count;
  int return_latency_min;
  int return_latency_max;
  int return_latency_count;

  // reset tracking, by edges of the pin's own clock
  int core_low_edges;
  int core_high_edges;
  bit core_judge;
  int axi_low_edges;
  int axi_high_edges;
  bit axi_judge;

  // register shadow
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_pic_size;
  logic [31:0] shadow_stripe[CORES];

  // Held-cycle model: the cycles in which each tile's status_held pin is 1, as one
  // interval for each held block that a run sets up, from the cycle in which its
  // descriptor was accepted to the cycle in which the releasing watermark was at the
  // ports (-1 while held). The first pin cycle that the count takes in is bounded by
  // the service window of the access that restarted it.
  int held_accept[CORES][$];
  int held_release[CORES][$];
  int held_owner[CORES][$];
  int held_tile;
  int count_from_lo;
  int count_from_hi;

  // fault reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR t=%0t cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic logic [28:0] read_key(int store, int requester, int slot, int row, int word_index);
    return {3'(store), 3'(requester), 5'(slot), 10'(row), 8'(word_index)};
  endfunction

  function automatic int rate_permille(int count, int cycles);
    if (cycles <= 0)
      return 0;
    return (count * 1000 + cycles / 2) / cycles;
  endfunction

  // Descriptor accepted at a tile
  function automatic void accept_block(int tile, offer_t offer);
    block_model block;
    block_info_t info;
    expected.content = offer.content;
    block = new(geo, tile, offer.d, expected);
    info.ambiguous = config_window;
    info.variant = 0;

    if (config_window) begin
      block_model other;
      other = new(geo_next, tile, offer.d, expected);
      foreach (block.segments[n]) begin
        expect_q[tile].push_back(block.segments[n]);
        alternative_q[tile].push_back(other.segments[n]);
      end
      for (int n = 0; n < block.reads.size() + other.reads.size(); n++) begin
        read_t rd;
        logic [28:0] key;
        rd = n < block.reads.size() ? block.reads[n] : other.reads[n - block.reads.size()];
        key = read_key(rd.owner, tile, rd.slot, rd.row, rd.word);
        if (loose.exists(key))
          loose[key]++;
        else
          loose[key] = 1;
        loose_pic[key] = offer.d.pic;
      end
    end else
      foreach (block.segments[n]) begin
        expect_q[tile].push_back(block.segments[n]);
        alternative_q[tile].push_back(block.segments[n]);
      end

    foreach (block.reads[n]) begin
      if (config_window)
        break;
      begin
      logic [28:0] key;
      key = read_key(block.reads[n].owner, tile, block.reads[n].slot, block.reads[n].row, block.reads[n].word);
      if (pending.exists(key))
        pending[key]++;
      else
        pending[key] = 1;
      pending_pic[key] = offer.d.pic;
      pending_total++;
      pending_pair[block.reads[n].owner][tile - block.reads[n].owner + 1]++;
      end
    end

    info.content = offer.content;
    info.track = offer.track;
    block_q[tile].push_back(info);
    blocks_accepted[tile]++;
    accept_cycle[tile] = cycle;
    if (block.error)
      error_count[tile]++;
    if (outstanding_refs.exists(tile * 65536 + int'(offer.content & 16'hFFFF)))
      outstanding_refs[tile * 65536 + int'(offer.content & 16'hFFFF)]++;
    else
      outstanding_refs[tile * 65536 + int'(offer.content & 16'hFFFF)] = 1;

    if (offer.track) begin
      if (block.neighbour_rows == 0)
        fail($sformatf("tile %0d: tracked block has no neighbour rows", tile));
      track_active[tile] = 1;
      track_accepted[tile] = cycle;
      track_owner[tile] = block.owner_neighbour;
      track_first_seen[tile] = 0;
    end
  endfunction

  // A read may reach the store only after its watermark has passed the gate.
  function automatic void check_gate_timing(int store, int requester, logic [7:0] pic, int row);
    int lag;
    int index;
    lag = requester == store ? 4 : 5;
    if (cycle - lag >= wm_ring_from) begin
      index = (cycle - lag) & 15;
      if (!gate_passes(pic, geo.stripe_first[store] + row, wm_pic_ring[store][index], wm_row_ring[store][index]))
        fail($sformatf("store %0d: read for tile %0d of picture %0d row %0d came before its watermark (owner at %0d row %0d, %0d cycles earlier)",
                       store, requester, pic, geo.stripe_first[store] + row, wm_pic_ring[store][index],
                       wm_row_ring[store][index], lag));
    end
  endfunction

  // Store read seen at a store port
  function automatic void check_store_read(int store, int slot, int row, int word_index);
    int requester;
    bit bool_busy;
    logic [28:0] key;
    requester = -1;
    for (int n = 0; n < 3 && requester < 0; n++) begin
      int candidate;
      candidate = n == 0 ? store : (n == 1 ? store - 1 : store + 1);
      if (candidate >= 0 && candidate < CORES) begin
        key = read_key(store, candidate, slot, row, word_index);
        if (pending.exists(key) && pending[key] > 0)
          requester = candidate;
      end
    end

    if (requester < 0) begin
      for (int n = 0; n < 3; n++) begin
        int candidate;
        candidate = n == 0 ? store : (n == 1 ? store - 1 : store + 1);
        if (candidate >= 0 && candidate < CORES && requester < 0) begin
          key = read_key(store, candidate, slot, row, word_index);
          if (loose.exists(key) && loose[key] > 0) begin
            requester = candidate;
            loose[key]--;
            check_gate_timing(store, requester, loose_pic[key], row);
          end
        end
      end
      if (requester < 0)
        fail($sformatf("store %0d: read of slot %0d row %0d word %0d belongs to no outstanding block",
                       store, slot, row, word_index));
      return;
    end
    // after a local read come the north neighbour's and then the south neighbour's
    if (store == rotation_store) begin
      bool_busy = pending_pair[store][0] >= 6 && pending_pair[store][1] >= 6 && pending_pair[store][2] >= 6;
      if (bool_busy && rotation_last >= 0) begin
        rotation_checked++;
        if (requester == (rotation_last == store ? store - 1 : (rotation_last == store - 1 ? store + 1 : store)))
          rotation_kept++;
      end
      rotation_last = bool_busy ? requester : -1;
    end

    pending[key]--;
    pending_total--;
    pending_pair[store][requester - store + 1]--;

    check_gate_timing(store, requester, pending_pic[key], row);


    if (partner_only && window_open && requester != (store ^ 1))
      fail($sformatf("store %0d: served tile %0d in the measured window, not its partner", store, requester));

    if (requester != store && track_active[requester] && track_owner[requester] == store
        && !track_first_seen[requester]) begin
      int latency;
      latency = cycle - track_accepted[requester];
      track_first_seen[requester] = 1;
      request_latency_count++;
      if (latency > request_latency_max)
        request_latency_max = latency;
      if (latency < request_latency_min)
        request_latency_min = latency;
      if (latency > 9)
        fail($sformatf("tile %0d: first neighbour read reached store %0d %0d cycles after the descriptor (limit 9)",
                       requester, store, latency));
    end
    last_request_cycle[{3'(store), 10'(row), 8'(word_index)}] = cycle;
  endfunction

  // Segment taken at a core
  function automatic void check_segment(int tile);
    segment_t want;
    segment_t other;
    word_t data;
    logic [6:0] row;
    logic [1:0] col;
    logic last;
    data = seg_data[WORD_BITS*tile +: WORD_BITS];
    row = seg_row[7*tile +: 7];
    col = seg_col[2*tile +: 2];
    last = seg_last[tile];

    if (expect_q[tile].size() == 0) begin
      fail($sformatf("tile %0d: segment row %0d col %0d with no block outstanding", tile, row, col));
      return;
    end
    want = expect_q[tile].pop_front();
    other = alternative_q[tile].pop_front();
    if (block_q[tile].size() > 0 && block_q[tile][0].ambiguous) begin
      block_info_t head;
      head = block_q[tile].pop_front();
      // decided by the first segment that differs between the two
      if (head.variant == 0 && {want.data, want.row, want.col, want.last}
                               !== {other.data, other.row, other.col, other.last}) begin
        head.variant = ({data, row, col, last} === {want.data, want.row, want.col, want.last}
                        || {data, row, col, last} !== {other.data, other.row, other.col, other.last}) ? 1 : 2;
        variant_count[head.variant]++;
      end
      if (head.variant == 2)
        want = other;
      block_q[tile].push_front(head);
    end

    if (row !== want.row || col !== want.col || last !== want.last)
      fail($sformatf("tile %0d: segment row %0d col %0d last %0d, expected row %0d col %0d last %0d",
                     tile, row, col, last, want.row, want.col, want.last));
    if (data !== want.data) begin
      int first_bad;
      first_bad = -1;
      for (int i = SAMPLES - 1; i >= 0; i--)
        if (data[SAMPLE_BITS*i +: SAMPLE_BITS] !== want.data[SAMPLE_BITS*i +: SAMPLE_BITS])
          first_bad = i;
      fail($sformatf("tile %0d: segment row %0d col %0d sample %0d is %03h, expected %03h (owner %0d)",
                     tile, want.row, want.col, first_bad, data[SAMPLE_BITS*first_bad +: SAMPLE_BITS],
                     want.data[SAMPLE_BITS*first_bad +: SAMPLE_BITS], want.owner));
    end

    if (block_q[tile].size() == 0) begin
      fail($sformatf("tile %0d: block record missing", tile));
      return;
    end

    if (block_q[tile][0].track && want.owner != tile) begin
      logic [20:0] key;
      key = {3'(want.owner), want.store_row, want.store_word};
      if (!last_request_cycle.exists(key))
        fail($sformatf("tile %0d: segment row %0d col %0d has no store read at store %0d", tile, want.row,
                       want.col, want.owner));
      else begin
        int latency;
        latency = cycle - (last_request_cycle[key] + 2);
        return_latency_count++;
        if (latency > return_latency_max)
          return_latency_max = latency;
        if (latency < return_latency_min)
          return_latency_min = latency;
        if (latency > 10)
          fail($sformatf("tile %0d: segment row %0d col %0d left %0d cycles after its store word (limit 10)",
                         tile, want.row, want.col, latency));
      end
    end

    if (segments_seen[tile] == 0)
      first_segment_cycle[tile] = cycle;
    segments_seen[tile]++;
    last_segment_cycle[tile] = cycle;
    if (window_open)
      window_segments[tile]++;

    if (want.last) begin
      block_info_t info;
      int ref_key;
      info = block_q[tile].pop_front();
      ref_key = tile * 65536 + int'(info.content & 16'hFFFF);
      if (outstanding_refs.exists(ref_key)) begin
        outstanding_refs[ref_key]--;
        if (outstanding_refs[ref_key] == 0)
          outstanding_refs.delete(ref_key);
      end
      if (info.track)
        track_active[tile] = 0;
    end
  endfunction

  // Configuration after a core reset: 8K picture, eight equal stripes, enabled
  function automatic void reset_shadow();
    shadow_ctrl = 1;
    shadow_pic_size = {3'd0, 13'd4320, 3'd0, 13'd7680};
    for (int c = 0; c < CORES; c++)
      shadow_stripe[c] = 540 * c;
    fetch_blocked = 0;
    geo = geometry_8k();
    pictures.geo = geo;
  endfunction

  // In-flight work dropped by a core reset
  function automatic void flush_core();
    for (int c = 0; c < CORES; c++) begin
      expect_q[c].delete();
      alternative_q[c].delete();
      block_q[c].delete();
      track_active[c] = 0;
      error_count[c] = 0;
      error_count_known[c] = 1;
    end
    pending.delete();
    pending_pic.delete();
    pending_total = 0;
    loose.delete();
    for (int c = 0; c < CORES; c++)
      for (int r = 0; r < 3; r++)
        pending_pair[c][r] = 0;
    outstanding_refs.delete();
    reset_shadow();
  endfunction

  // A core may start a picture when it stays within two of its neighbours
  // and nobody still reads the picture that leaves its slot.
  function automatic bit may_start(int core);
    int next_pic;
    next_pic = pictures.current_pic[core] + 1;
    for (int n = core - 1; n <= core + 1; n += 2)
      if (n >= 0 && n < CORES && next_pic > pictures.current_pic[n] + 2)
        return 0;
    for (int t = core - 1; t <= core + 1; t++)
      if (t >= 0 && t < CORES) begin
        if (outstanding_refs.exists(t * 65536 + ((next_pic - ROTATION) & 16'hFFFF)))
          return 0;
        for (int n = 0; n < offer_q[t].size(); n++)
          if (offer_q[t][n].content == next_pic - ROTATION)
            return 0;
      end
    return 1;
  endfunction

  // core side, one pass per rising edge of clk
  always @(posedge clk) begin : core_side
    bit zero_check;
    bit first_after_reset;

    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else
      core_high_edges++;
    // The core reset passes two synchroniser stages and one distribution stage, and in test
    // mode none, so that the pin acts at the next edge.
    if (test_mode) begin
      zero_check = !rst_n;
      first_after_reset = core_low_edges >= 1 && rst_n && core_high_edges == 1;
    end else begin
      zero_check = core_low_edges >= 4 && (!rst_n || core_high_edges <= 3);
      first_after_reset = core_low_edges >= 4 && rst_n && core_high_edges == 4;
    end
    if (zero_check)
      core_judge = 1;
    if (first_after_reset && !test_mode)
      count_from_hi = cycle;
    if (rst_n && core_high_edges > 3)
      core_low_edges = 0;

    if (first_after_reset)
      for (int c = 0; c < CORES; c++)
        if (fetch_valid[c] && !fetch_ready[c])
          fail($sformatf("tile %0d did not take a descriptor in the first cycle after the core reset", c));

    if (zero_check) begin
      for (int c = 0; c < CORES; c++)
        segment_waiting[c] = 0;
      if (fetch_ready !== '0 || seg_valid !== '0 || store_req_valid !== '0)
        fail($sformatf("core domain in reset: fetch_ready %b seg_valid %b store_req_valid %b", fetch_ready,
                       seg_valid, store_req_valid));
    end else if (core_judge) begin
      for (int s = 0; s < CORES; s++)
        if (store_req_valid[s])
          check_store_read(s, store_req_slot[5*s +: 5], store_req_row[10*s +: 10], store_req_col[8*s +: 8]);

      for (int c = 0; c < CORES; c++) begin
        if (segment_waiting[c] && (!seg_valid[c] || {seg_data[WORD_BITS*c +: WORD_BITS], seg_row[7*c +: 7],
                                   seg_col[2*c +: 2], seg_last[c]} !== waiting_segment[c]))
          fail($sformatf("tile %0d: offered segment changed before it was taken", c));
        if (seg_valid[c] && seg_ready[c])
          check_segment(c);
        segment_waiting[c] = seg_valid[c] && !seg_ready[c];
        waiting_segment[c] = {seg_data[WORD_BITS*c +: WORD_BITS], seg_row[7*c +: 7], seg_col[2*c +: 2], seg_last[c]};
      end

      if (fetch_blocked && fetch_ready !== '0)
        fail($sformatf("fetch_ready %b while CTRL.ENABLE is 0", fetch_ready));
      for (int c = 0; c < CORES; c++)
        if (fetch_valid[c] && fetch_ready[c]) begin
          if (offer_q[c].size() == 0)
            fail($sformatf("tile %0d: handshake with no descriptor offered", c));
          else
            accept_block(c, offer_q[c].pop_front());
          offering[c] = 0;
        end
    end

    if (!rst_n && core_low_edges == (test_mode ? 1 : 3)) begin
      flush_core();
      held_reset();
    end

    // store responses, two cycles after the request
    for (int s = 0; s < CORES; s++) begin
      if (response_due[s])
        store_rsp_data[WORD_BITS*s +: WORD_BITS] <= response_word[s];
      else
        store_rsp_data[WORD_BITS*s +: WORD_BITS] <= rng.word();
      response_due[s] = store_req_valid[s];
      if (store_req_valid[s])
        response_word[s] = pictures.store_word(s, store_req_slot[5*s +: 5], store_req_row[10*s +: 10],
                                               store_req_col[8*s +: 8]);
    end

    // segment readies
    for (int c = 0; c < CORES; c++)
      seg_ready[c] <= rng.chance(ready_percent[c]);

    // descriptors
    for (int c = 0; c < CORES; c++) begin
      if (!offering[c] && offer_q[c].size() > 0 && cycle + 1 >= offer_q[c][0].not_before
          && !rng.chance(gap_percent[c]))
        offering[c] = 1;
      fetch_valid[c] <= offering[c];
      if (offering[c]) begin
        fetch_x[14*c +: 14] <= offer_q[c][0].d.x;
        fetch_y[14*c +: 14] <= offer_q[c][0].d.y;
        fetch_width[7*c +: 7] <= offer_q[c][0].d.width;
        fetch_height[7*c +: 7] <= offer_q[c][0].d.height;
        fetch_slot[5*c +: 5] <= offer_q[c][0].d.slot;
        fetch_pic[8*c +: 8] <= offer_q[c][0].d.pic;
      end else begin
        fetch_x[14*c +: 14] <= 14'(rng.next());
        fetch_y[14*c +: 14] <= 14'(rng.next());
        fetch_width[7*c +: 7] <= 7'(rng.next());
        fetch_height[7*c +: 7] <= 7'(rng.next());
        fetch_slot[5*c +: 5] <= 5'(rng.next());
        fetch_pic[8*c +: 8] <= 8'(rng.next());
      end
    end

    // cores build their pictures
    if (auto_pictures)
      for (int c = 0; c < CORES; c++) begin
        if (!pictures.complete(c)) begin
          if (rng.chance(wm_rate))
            pictures.wm_row[c] = clamp(pictures.wm_row[c] + rng.range(1, 6), 0, geo.stripe_end(c));
        end else if (rng.chance(start_rate) && may_start(c)) begin
          pictures.current_pic[c]++;
          pictures.wm_row[c] = geo.stripe_first[c];
        end
      end

    for (int c = 0; c < CORES; c++) begin
      wm_pic[8*c +: 8] <= 8'(pictures.current_pic[c]);
      wm_row[13*c +: 13] <= 13'(pictures.wm_row[c]);
      wm_pic_ring[c][(cycle + 1) & 15] = 8'(pictures.current_pic[c]);
      wm_row_ring[c][(cycle + 1) & 15] = pictures.wm_row[c];
    end

    cycle++;
  end

  // AXI4-Lite master: the runs queue transfers, and one clocked process drives
  // them, so that every handshake is judged on the values before the edge
  logic [11:0] aw_q[$];
  logic [35:0] w_q[$];
  logic [11:0] ar_q[$];
  logic [1:0] b_q[$];
  logic [33:0] r_q[$];
  int axi_edge;
  int aw_taken;
  int ar_taken;
  int aw_taken_edge;
  int ar_taken_edge;
  int bready_percent;
  int rready_percent;

  // clk cycles of the last handshakes and of the first cycle of each response
  int aw_cycle;
  int w_cycle;
  int ar_cycle;
  int b_first_cycle;
  int r_first_cycle;
  bit b_waiting;
  bit r_waiting;

  // AXI side: reset behaviour and response rules
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  bit last_bvalid;
  bit last_bready;
  logic [1:0] last_bresp;
  bit last_rvalid;
  bit last_rready;
  logic [33:0] last_r;

  always @(posedge axi_clk) begin : axi_side
    bit zero_check;

    if (!axi_rst_n) begin
      axi_low_edges++;
      axi_high_edges = 0;
    end else
      axi_high_edges++;
    if (test_mode)
      zero_check = !axi_rst_n;
    else
      zero_check = axi_low_edges >= 3 && (!axi_rst_n || axi_high_edges <= 2);
    if (zero_check)
      axi_judge = 1;
    if (axi_rst_n && axi_high_edges > 2)
      axi_low_edges = 0;

    if (zero_check) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== '0)
        fail($sformatf("AXI domain in reset: awready %b wready %b arready %b bvalid %b rvalid %b", axi_awready,
                       axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end else if (axi_judge) begin
      if (last_bvalid && !last_bready && (!axi_bvalid || axi_bresp !== last_bresp))
        fail("bvalid or bresp changed before bready");
      if (last_rvalid && !last_rready && (!axi_rvalid || {axi_rresp, axi_rdata} !== last_r))
        fail("rvalid, rresp or rdata changed before rready");
      if (axi_bvalid && (aw_count <= b_count || w_count <= b_count))
        fail("bvalid with no write outstanding");
      if (axi_rvalid && ar_count <= r_count)
        fail("rvalid with no read outstanding");
      if (axi_awvalid && axi_awready)
        aw_count++;
      if (axi_wvalid && axi_wready)
        w_count++;
      if (axi_bvalid && axi_bready)
        b_count++;
      if (axi_arvalid && axi_arready)
        ar_count++;
      if (axi_rvalid && axi_rready)
        r_count++;
    end

    // an access in flight is abandoned by the reset
    if (!axi_rst_n && axi_low_edges == (test_mode ? 1 : 2)) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end

    last_bvalid = axi_bvalid && !zero_check;
    last_bready = axi_bready;
    last_bresp = axi_bresp;
    last_rvalid = axi_rvalid && !zero_check;
    last_rready = axi_rready;
    last_r = {axi_rresp, axi_rdata};

    // master: transfers taken at this edge, once the reset has acted
    if (axi_judge && !zero_check) begin
      int edge_cycle;
      edge_cycle = $rtoi($realtime / period_ns);
      if (axi_awvalid && axi_awready)
        aw_cycle = edge_cycle;
      if (axi_wvalid && axi_wready)
        w_cycle = edge_cycle;
      if (axi_arvalid && axi_arready)
        ar_cycle = edge_cycle;
      if (axi_bvalid && !b_waiting)
        b_first_cycle = edge_cycle;
      if (axi_rvalid && !r_waiting)
        r_first_cycle = edge_cycle;
      b_waiting = axi_bvalid && !axi_bready;
      r_waiting = axi_rvalid && !axi_rready;
      if (axi_awvalid && axi_awready) begin
        void'(aw_q.pop_front());
        aw_taken++;
        aw_taken_edge = axi_edge;
      end
      if (axi_wvalid && axi_wready)
        void'(w_q.pop_front());
      if (axi_arvalid && axi_arready) begin
        void'(ar_q.pop_front());
        ar_taken++;
        ar_taken_edge = axi_edge;
      end
      if (axi_bvalid && axi_bready)
        b_q.push_back(axi_bresp);
      if (axi_rvalid && axi_rready)
        r_q.push_back({axi_rresp, axi_rdata});
    end

    // master: next transfers
    axi_awvalid <= aw_q.size() > 0;
    axi_awaddr <= aw_q.size() > 0 ? aw_q[0] : 12'(rng.next());
    axi_wvalid <= w_q.size() > 0;
    axi_wdata <= w_q.size() > 0 ? w_q[0][31:0] : rng.next();
    axi_wstrb <= w_q.size() > 0 ? w_q[0][35:32] : 4'(rng.next());
    axi_arvalid <= ar_q.size() > 0;
    axi_araddr <= ar_q.size() > 0 ? ar_q[0] : 12'(rng.next());
    axi_bready <= rng.chance(bready_percent);
    axi_rready <= rng.chance(rready_percent);
    axi_edge++;
  end

  task automatic axi_wait_response(input bit write_side, input int count = 1);
    int waited;
    waited = 0;
    while ((write_side ? b_q.size() : r_q.size()) < count && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("no AXI %s response", write_side ? "write" : "read"));
      end_run();
    end
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    aw_q.push_back(addr);
    w_q.push_back({strobe, data});
    axi_wait_response(1);
    resp = b_q.pop_front();
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic [33:0] beat;
    ar_q.push_back(addr);
    axi_wait_response(0);
    beat = r_q.pop_front();
    data = beat[31:0];
    resp = beat[33:32];
  endtask

  function automatic logic [31:0] merge_strobes(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        value[8*b +: 8] = data[8*b +: 8];
    return value;
  endfunction

  function automatic bit is_mapped(logic [11:0] addr);
    return addr < 12'h030 || (addr >= 12'h040 && addr < 12'h088);
  endfunction

  // Register write that the core domain answers, with the shadow kept in step
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input logic [1:0] want = OKAY);
    logic [1:0] resp;
    if (addr == ADDR_CTRL && strobe[0] && data[0])
      fetch_blocked = 0;
    axi_write(addr, data, strobe, resp);
    if (resp !== want)
      fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data, addr, resp, want));
    if (resp !== OKAY)
      return;
    if (addr == ADDR_CTRL) begin
      shadow_ctrl = merge_strobes(shadow_ctrl, data, strobe) & register_mask(addr);
      // the tiles take the new value a few cycles after the response
      if (!shadow_ctrl[0]) begin
        wait_cycles(4);
        fetch_blocked = 1;
      end
    end else if (addr == ADDR_PIC_SIZE)
      shadow_pic_size = merge_strobes(shadow_pic_size, data, strobe) & register_mask(addr);
    else if (addr >= ADDR_STRIPE_FIRST && addr < ADDR_STRIPE_FIRST + 4 * CORES)
      shadow_stripe[(addr - ADDR_STRIPE_FIRST) / 4] =
        merge_strobes(shadow_stripe[(addr - ADDR_STRIPE_FIRST) / 4], data, strobe) & register_mask(addr);
    else if (addr >= ADDR_ERRORS && addr < ADDR_ERRORS + 4 * CORES && (strobe[0] || strobe[1]))
      error_count[(addr - ADDR_ERRORS) / 4] = 0;
  endtask

  function automatic logic [31:0] register_mask(logic [11:0] addr);
    if (addr == ADDR_CTRL)
      return 32'h0000_0001;
    if (addr == ADDR_PIC_SIZE)
      return 32'h1FFF_1FFF;
    if (addr >= ADDR_STRIPE_FIRST && addr < ADDR_STRIPE_FIRST + 4 * CORES)
      return 32'h0000_1FFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] shadow_of(logic [11:0] addr);
    if (addr == ADDR_ID)
      return ID_VALUE;
    if (addr == ADDR_CTRL)
      return shadow_ctrl;
    if (addr == ADDR_PIC_SIZE)
      return shadow_pic_size;
    if (addr >= ADDR_STRIPE_FIRST && addr < ADDR_STRIPE_FIRST + 4 * CORES)
      return shadow_stripe[(addr - ADDR_STRIPE_FIRST) / 4];
    return 0;
  endfunction

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask,
                            input logic [1:0] want_resp = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== want_resp)
      fail($sformatf("read of %03h answered %0d, expected %0d", addr, resp, want_resp));
    else if (resp === OKAY && (data & mask) !== (want & mask))
      fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", addr, data, want, mask));
  endtask

  task automatic reg_check(input logic [11:0] addr);
    reg_expect(addr, shadow_of(addr), 32'hFFFF_FFFF);
  endtask

  function automatic void end_run();
    $display("%0d cycles, %0d segments", cycle, segments_seen.sum());
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Geometry and configuration
  function automatic geometry make_geometry(int pic_width, int pic_height, int first0, int first1, int first2,
                                            int first3, int first4, int first5, int first6, int first7);
    geometry g;
    g = new();
    g.pic_width = pic_width;
    g.pic_height = pic_height;
    g.stripe_first = '{first0, first1, first2, first3, first4, first5, first6, first7};
    return g;
  endfunction

  function automatic geometry geometry_8k();
    return make_geometry(7680, 4320, 0, 540, 1080, 1620, 2160, 2700, 3240, 3780);
  endfunction

  function automatic geometry geometry_uneven();
    return make_geometry(992, 2100, 0, 128, 300, 431, 600, 1624, 1752, 1900);
  endfunction

  function automatic geometry geometry_wide();
    return make_geometry(8160, 1088, 0, 136, 272, 408, 544, 680, 816, 952);
  endfunction

  function automatic void pictures_at_rest(int pic);
    for (int c = 0; c < CORES; c++) begin
      pictures.current_pic[c] = pic;
      pictures.wm_row[c] = geo.stripe_end(c);
    end
  endfunction

  task automatic program_geometry(input geometry g);
    reg_write(ADDR_PIC_SIZE, {3'd0, 13'(g.pic_height), 3'd0, 13'(g.pic_width)});
    for (int c = 0; c < CORES; c++)
      reg_write(ADDR_STRIPE_FIRST + 12'(4 * c), 32'(g.stripe_first[c]));
    reg_check(ADDR_PIC_SIZE);
    for (int c = 0; c < CORES; c++)
      reg_check(ADDR_STRIPE_FIRST + 12'(4 * c));
    geo = g;
    pictures.geo = g;
  endtask

  task automatic set_enable(input bit enable);
    reg_write(ADDR_CTRL, {31'h0, enable});
  endtask

  // Both domains out of reset, registers programmed, tiles enabled
  task automatic bring_up(input geometry g);
    pictures_at_rest(FIRST_PIC);
    wait_cycles(8);
    #(period_ns * 0.2);
    rst_n = 1;
    wait_cycles(1);
    #(period_ns * 0.7);
    axi_rst_n = 1;
    wait_cycles(6);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(ADDR_SYS, 32'h0, 32'hFFFF_FFFF);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_PIC_SIZE);
    for (int c = 0; c < CORES; c++)
      reg_check(ADDR_STRIPE_FIRST + 12'(4 * c));
    program_geometry(g);
    pictures_at_rest(FIRST_PIC);
    set_enable(1);
    reg_check(ADDR_CTRL);
  endtask

  // Reference picture for a descriptor at a tile
  function automatic void choose_reference(int tile, int age, output logic [4:0] slot, output logic [7:0] pic,
                                            output int unsigned content);
    int q;
    if (age < 0) begin
      slot = LONG_TERM_SLOT;
      pic = 8'(pictures.current_pic[tile] - 64);
      content = LONG_TERM_CONTENT;
      return;
    end
    q = pictures.current_pic[tile] - age;
    slot = 5'(slot_of(q));
    pic = 8'(q);
    content = q;
  endfunction

  function automatic offer_t make_offer(int tile, int x, int y, int width, int height, int age, bit track = 0);
    offer_t offer;
    offer.d.x = 14'(x);
    offer.d.y = 14'(y);
    offer.d.width = 7'(width);
    offer.d.height = 7'(height);
    choose_reference(tile, age, offer.d.slot, offer.d.pic, offer.content);
    offer.track = track;
    offer.not_before = 0;
    return offer;
  endfunction

  // Random blocks: local, crossing, in a neighbour's stripe, or past an edge
  function automatic offer_t random_offer(int tile, int error_percent, int edge_percent);
    int width;
    int height;
    int rows;
    int x;
    int y;
    int kind;
    int age;
    int first;
    int last_end;

    width = rng.chance(30) ? (rng.chance(50) ? 32 : 64) : rng.range(1, 72);
    if (rng.chance(10))
      width = rng.chance(50) ? 1 : 72;
    height = rng.range(1, 72);
    if (rng.chance(error_percent))
      width = rng.chance(30) ? 0 : rng.range(73, 127);
    if (rng.chance(error_percent))
      height = rng.chance(30) ? 0 : rng.range(73, 127);
    rows = clamp_size(height);

    first = geo.stripe_first[tile];
    last_end = geo.stripe_end(tile);
    // kinds: 2 crossing north, 3 crossing south, 4 and 5 wholly in that neighbour's stripe,
    // 9 at a picture edge, others local
    kind = rng.range(0, 9);
    if (kind >= 2 && kind <= 5 && rows < 2)
      kind = 0;
    if ((kind == 2 || kind == 4) && tile == 0)
      kind = 3;
    if ((kind == 3 || kind == 5) && tile == CORES - 1)
      kind = 2;
    if (rng.chance(edge_percent))
      kind = 9;

    case (kind)
      2: y = first - rng.range(1, rows - 1);
      3: y = last_end - rng.range(1, rows - 1);
      4: y = rng.range(geo.stripe_first[tile - 1], first - rows);
      5: y = rng.range(last_end, geo.stripe_end(tile + 1) - rows);
      9: begin
        if (tile == 0 && rng.chance(60))
          y = rng.range(-140, 3);
        else if (tile == CORES - 1 && rng.chance(60))
          y = rng.range(geo.pic_height - rows - 3, geo.pic_height + 140);
        else
          y = rng.range(first, last_end - rows);
      end
      default: y = rng.range(first, last_end - rows);
    endcase

    if (kind == 9 || rng.chance(10))
      x = rng.chance(50) ? rng.range(-120, 8) : rng.range(geo.pic_width - 80, geo.pic_width + 100);
    else if (rng.chance(40))
      x = 32 * rng.range(0, geo.words() - 3);
    else
      x = rng.range(0, geo.pic_width - 72);

    age = auto_pictures ? rng.range(1, 3) : rng.range(0, 7);
    if (auto_pictures && rng.chance(8))
      age = 0;
    if (rng.chance(5))
      age = -1;
    return make_offer(tile, x, y, width, height, age);
  endfunction

  // Completion of everything offered
  function automatic bit all_done();
    for (int c = 0; c < CORES; c++)
      if (offer_q[c].size() != 0 || expect_q[c].size() != 0)
        return 0;
    return pending_total == 0;
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!all_done()) begin
      for (int c = 0; c < CORES; c++)
        if (offer_q[c].size() != 0 || expect_q[c].size() != 0)
          fail($sformatf("tile %0d stalled: %0d descriptors not accepted, %0d segments not delivered", c,
                         offer_q[c].size(), expect_q[c].size()));
      if (pending_total != 0)
        fail($sformatf("%0d store reads never issued", pending_total));
      end_run();
    end
  endtask

  task automatic wait_tile_idle(input int tile, input int limit);
    int waited;
    waited = 0;
    while ((offer_q[tile].size() != 0 || expect_q[tile].size() != 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("tile %0d did not finish its block", tile));
      end_run();
    end
  endtask

  // Idle status and error counters, read at the end of each run
  task automatic final_register_check();
    wait_cycles(20);
    for (int c = 0; c < CORES; c++)
      reg_expect(ADDR_STATUS + 12'(4 * c), 32'h0, 32'hFFFF_FFFF);
    for (int c = 0; c < CORES; c++)
      if (error_count_known[c])
        reg_expect(ADDR_ERRORS + 12'(4 * c), 32'(error_count[c] > 65535 ? 65535 : error_count[c]), 32'hFFFF_FFFF);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_PIC_SIZE);
  endtask

  function automatic void set_traffic(int ready, int gap);
    for (int c = 0; c < CORES; c++) begin
      ready_percent[c] = ready;
      gap_percent[c] = gap;
    end
  endfunction

  // Random traffic on every tile until each has taken its share of blocks
  task automatic random_traffic(input int blocks_per_tile, input int error_percent, input int edge_percent);
    int issued[CORES];
    bit busy;
    for (int c = 0; c < CORES; c++)
      issued[c] = 0;
    busy = 1;
    traffic_stop = 0;
    while (busy && !traffic_stop) begin
      wait_cycles(1);
      busy = 0;
      for (int c = 0; c < CORES; c++) begin
        if (issued[c] < blocks_per_tile && offer_q[c].size() < 2) begin
          offer_q[c].push_back(random_offer(c, error_percent, edge_percent));
          issued[c]++;
        end
        if (issued[c] < blocks_per_tile)
          busy = 1;
      end
    end
  endtask

  task automatic randomise_traffic_settings(input int ready_low);
    for (int c = 0; c < CORES; c++) begin
      ready_percent[c] = rng.range(ready_low, 100);
      gap_percent[c] = rng.range(0, 40);
    end
  endtask

  function automatic int latest_picture();
    int latest;
    latest = pictures.current_pic[0];
    for (int c = 1; c < CORES; c++)
      if (pictures.current_pic[c] > latest)
        latest = pictures.current_pic[c];
    return latest;
  endfunction

  task automatic start_pictures();
    int base;
    base = latest_picture();
    // every core starts a newer picture, so that no watermark moves back
    for (int c = 0; c < CORES; c++) begin
      pictures.current_pic[c] = base + rng.range(1, 2);
      pictures.wm_row[c] = rng.range(geo.stripe_first[c], geo.stripe_end(c));
    end
    wm_rate = 30;
    start_rate = 5;
    auto_pictures = 1;
  endtask

  //--------------------------------------------------------------------------
  // Runs

  // Peak workload: tiles exchange in pairs, aligned blocks only
  task automatic run_workload();
    int window_length;
    int lowest;
    bit generating;
    bring_up(geometry_8k());
    set_traffic(100, 0);
    window_length = 3000;
    generating = 1;
    fork
      while (generating) begin
        wait_cycles(1);
        for (int c = 0; c < CORES; c++)
          while (offer_q[c].size() < 3) begin
            int partner;
            int rows;
            int width;
            partner = c ^ 1;
            rows = rng.range(8, 72);
            width = rng.chance(50) ? 32 : 64;
            offer_q[c].push_back(make_offer(c, 32 * rng.range(0, geo.words() - 2),
                                            rng.range(geo.stripe_first[partner], geo.stripe_end(partner) - rows),
                                            width, rows, rng.range(0, 7)));
          end
      end
      begin
        wait_cycles(300);
        window_first = cycle;
        partner_only = 1;
        for (int c = 0; c < CORES; c++)
          window_segments[c] = 0;
        window_open = 1;
        $display("FIGURE workload_start_ns %0d", int'($realtime));
        wait_cycles(window_length);
        window_open = 0;
        $display("FIGURE workload_end_ns %0d", int'($realtime));
        generating = 0;
      end
    join
    drain(3000);

    lowest = 1000000;
    for (int c = 0; c < CORES; c++) begin
      int rate;
      rate = rate_permille(window_segments[c], window_length);
      $display("tile %0d: %0d segments in %0d cycles", c, window_segments[c], window_length);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE segment_rate_permille %0d", lowest);
    if (lowest < rate_floor)
      fail($sformatf("segment rate %0d per mille, below %0d", lowest, rate_floor));

    // store 2 shared by its own tile and both neighbours, all with work queued
    rotation_store = 2;
    for (int b = 0; b < 10; b++) begin
      offer_q[2].push_back(make_offer(2, 32 * rng.range(0, 200), geo.stripe_first[2] + rng.range(0, 400), 64, 40, 1));
      offer_q[1].push_back(make_offer(1, 32 * rng.range(0, 200), geo.stripe_first[2] + rng.range(0, 400), 64, 40, 2));
      offer_q[3].push_back(make_offer(3, 32 * rng.range(0, 200), geo.stripe_first[2] + rng.range(0, 400), 64, 40, 3));
      for (int c = 4; c <= 6; c++)
        offer_q[c].push_back(make_offer(c, rng.range(0, 6400), geo.stripe_first[5] + rng.range(0, 400),
                                        rng.range(33, 72), rng.range(20, 40), c - 3));
    end
    drain(4000);
    $display("store 2 shared three ways: %0d of %0d grants in rotation order", rotation_kept, rotation_checked);
    if (rotation_checked < 600 || rotation_kept * 100 < rotation_checked * 98)
      fail("store grants did not rotate local, north, south");
    rotation_store = -1;
    final_register_check();
  endtask

  // Isolated crossing blocks at every boundary, both ways
  task automatic run_latency();
    int widths[5] = '{1, 32, 64, 72, 72};
    int offsets[5] = '{7, 0, 19, 0, 5};
    int locals[12] = '{1, 71, 36, 8, 60, 23, 47, 2, 15, 64, 30, 55};
    int groups[3][3] = '{'{0, 3, 6}, '{1, 4, -1}, '{2, 5, -1}};
    int round;
    bring_up(geometry_8k());
    set_traffic(100, 0);

    round = 0;
    for (int pass = 0; pass < 8; pass++)
      for (int g = 0; g < 3; g++) begin
        bit south;
        int shape;
        int local_rows;
        int neighbour_rows;
        south = pass % 2;
        shape = (pass / 2 + g) % 5;
        local_rows = locals[round % 12];
        neighbour_rows = (round % 3 == 0) ? 1 : 72 - local_rows;
        if (neighbour_rows < 1)
          neighbour_rows = 1;
        if (local_rows + neighbour_rows > 72)
          neighbour_rows = 72 - local_rows;
        round++;

        for (int b = 0; b < 3; b++) begin
          int boundary;
          int tile;
          int x;
          int y;
          boundary = groups[g][b];
          if (boundary < 0)
            continue;
          tile = south ? boundary : boundary + 1;
          x = 32 * (10 + 7 * boundary + pass) + offsets[shape];
          if (south)
            y = geo.stripe_end(tile) - local_rows;
          else
            y = geo.stripe_first[tile] - neighbour_rows;
          offer_q[tile].push_back(make_offer(tile, x, y, widths[shape], local_rows + neighbour_rows,
                                             rng.range(0, 7), 1));
        end
        drain(2000);
        wait_cycles(8);
      end

    $display("FIGURE cross_request_cycles %0d", request_latency_max);
    $display("FIGURE cross_return_cycles %0d", return_latency_max);
    $display("measured %0d blocks and %0d neighbour segments", request_latency_count, return_latency_count);
    if (request_latency_count < 40 || return_latency_count < 400)
      fail("latency run measured too few blocks or segments");
    // the interface states both paths exactly, inside their limits
    if (request_latency_min != 8 || request_latency_max != 8)
      fail($sformatf("request path took %0d to %0d cycles, stated 8", request_latency_min, request_latency_max));
    if (return_latency_min != 6 || return_latency_max != 6)
      fail($sformatf("return path took %0d to %0d cycles, stated 6", return_latency_min, return_latency_max));
    final_register_check();
  endtask

  // Blocks wholly in the neighbour's stripe, one serving store each
  task automatic run_neighbour();
    int tiles[4] = '{1, 2, 5, 6};
    int sources[4] = '{0, 3, 4, 7};
    int window_length;
    int lowest;
    bit generating;
    bring_up(geometry_8k());
    set_traffic(100, 0);
    window_length = 2000;
    generating = 1;
    fork
      while (generating) begin
        wait_cycles(1);
        for (int n = 0; n < 4; n++)
          while (offer_q[tiles[n]].size() < 3) begin
            int rows;
            rows = rng.range(16, 72);
            offer_q[tiles[n]].push_back(make_offer(tiles[n], 32 * rng.range(0, geo.words() - 2),
                                                   rng.range(geo.stripe_first[sources[n]],
                                                             geo.stripe_end(sources[n]) - rows),
                                                   rng.chance(50) ? 32 : 64, rows, rng.range(0, 7)));
          end
      end
      begin
        wait_cycles(200);
        window_first = cycle;
        for (int c = 0; c < CORES; c++)
          window_segments[c] = 0;
        window_open = 1;
        wait_cycles(100);
        for (int n = 0; n < 4; n++)
          reg_expect(ADDR_STATUS + 12'(4 * tiles[n]), {28'h0, sources[n] > tiles[n], sources[n] < tiles[n], 2'b01},
                     32'h0000_000F);
        wait_cycles(window_length - (cycle - window_first));
        window_open = 0;
        window_length = cycle - window_first;
        generating = 0;
      end
    join
    drain(3000);

    lowest = 1000000;
    for (int n = 0; n < 4; n++) begin
      int rate;
      rate = rate_permille(window_segments[tiles[n]], window_length);
      $display("tile %0d: %0d segments in %0d cycles", tiles[n], window_segments[tiles[n]], window_length);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE neighbour_rate_permille %0d", lowest);
    if (lowest < rate_floor)
      fail($sformatf("neighbour rate %0d per mille, below %0d", lowest, rate_floor));
    final_register_check();
  endtask

  function automatic bit has_work(int tile);
    return offer_q[tile].size() != 0 || expect_q[tile].size() != 0;
  endfunction

  // Tiles 2 and 4 read store 3 together while core 3 is idle, and tile 2 stalls once
  task automatic run_share();
    localparam int SERVER = 3;
    localparam int STALL_CYCLES = 60;
    localparam int GAP_LIMIT = 2;
    localparam int CREDIT_LOOP = 3;
    int readers[2] = '{SERVER - 1, SERVER + 1};
    string sides[2] = '{"north", "south"};
    int gap_max[2];
    int gap_end[2];
    int counted[2];
    int stalled_count;
    int first_after;
    int measure_from;

    bring_up(geometry_8k());
    set_traffic(100, 0);
    for (int b = 0; b < 8; b++)
      foreach (readers[n])
        offer_q[readers[n]].push_back(make_offer(readers[n], 32 * rng.range(0, geo.words() - 2),
                                                 rng.range(geo.stripe_first[SERVER], geo.stripe_end(SERVER) - 72),
                                                 64, 72, rng.range(0, 7)));

    // north reader stalls
    wait_cycles(150);
    ready_percent[readers[0]] = 0;
    wait_cycles(2);
    stalled_count = segments_seen[readers[0]];
    wait_cycles(STALL_CYCLES);
    if (segments_seen[readers[0]] != stalled_count)
      fail($sformatf("tile %0d took segments with seg_ready at 0", readers[0]));
    if (!seg_valid[readers[0]] || !has_work(readers[1]))
      fail($sformatf("share: tile %0d has no segment waiting or tile %0d has finished at the end of the stall",
                     readers[0], readers[1]));
    ready_percent[readers[0]] = 100;

    // Turns alternate from the first credit that tile 2 returns after the stall, and only while
    // both readers hold a credit. We skip three credit loops after its first segment: one for that
    // credit to leave, one for the word it calls back, and one for tile 4, whose credits came back
    // in its own rhythm while it had the output register alone.
    while (segments_seen[readers[0]] == stalled_count && has_work(readers[0]))
      wait_cycles(1);
    first_after = cycle;
    wait_cycles(3 * CREDIT_LOOP);
    measure_from = cycle;

    // longest gap while both readers have blocks outstanding
    foreach (readers[n]) begin
      gap_max[n] = 0;
      gap_end[n] = 0;
      counted[n] = segments_seen[readers[n]];
    end
    while (has_work(readers[0]) && has_work(readers[1]) && cycle - measure_from < 4000) begin
      wait_cycles(1);
      foreach (readers[n])
        if (cycle - last_segment_cycle[readers[n]] > gap_max[n]) begin
          gap_max[n] = cycle - last_segment_cycle[readers[n]];
          gap_end[n] = cycle;
        end
    end
    foreach (readers[n])
      counted[n] = segments_seen[readers[n]] - counted[n];
    $display("share: stall ended at cycle %0d, gaps measured in cycles %0d to %0d, %0d and %0d segments",
             first_after, measure_from, cycle, counted[0], counted[1]);

    foreach (readers[n]) begin
      $display("FIGURE share_gap_%s_cycles %0d", sides[n], gap_max[n]);
      if (gap_max[n] > GAP_LIMIT)
        fail($sformatf("tile %0d: %0d cycles without a segment up to cycle %0d while tiles %0d and %0d share store %0d (limit %0d)",
                       readers[n], gap_max[n], gap_end[n], readers[0], readers[1], SERVER, GAP_LIMIT));
      else if (counted[n] < 100)
        fail($sformatf("share: tile %0d delivered %0d segments while both readers were busy, too few to judge",
                       readers[n], counted[n]));
    end
    drain(6000);
    final_register_check();
  endtask

  // Back-to-back crossing blocks, changing direction every four blocks
  task automatic run_backtoback();
    int tiles[2] = '{1, 4};
    int lowest;
    bring_up(geometry_8k());
    set_traffic(100, 0);
    for (int n = 0; n < 2; n++) begin
      int tile;
      tile = tiles[n];
      segments_seen[tile] = 0;
      for (int b = 0; b < 20; b++) begin
        bit south;
        int size;
        int neighbour_rows;
        int y;
        south = (b / 4) % 2;
        size = (b % 3 == 1) ? 72 : 23;
        neighbour_rows = rng.range(1, size - 1);
        y = south ? geo.stripe_end(tile) - (size - neighbour_rows) : geo.stripe_first[tile] - neighbour_rows;
        offer_q[tile].push_back(make_offer(tile, 32 * rng.range(0, geo.words() - 3), y, size, size,
                                           rng.range(0, 7)));
      end
    end
    drain(8000);

    lowest = 1000000;
    for (int n = 0; n < 2; n++) begin
      int tile;
      int span;
      int rate;
      tile = tiles[n];
      span = last_segment_cycle[tile] - first_segment_cycle[tile] + 1;
      rate = rate_permille(segments_seen[tile], span);
      $display("tile %0d: %0d segments in %0d cycles", tile, segments_seen[tile], span);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE crossing_rate_permille %0d", lowest);

    // direction switch while the segment port is stalled and the stitch buffer is full
    for (int n = 0; n < 2; n++) begin
      int tile;
      tile = tiles[n];
      ready_percent[tile] = 0;
      offer_q[tile].push_back(make_offer(tile, 320, geo.stripe_first[tile] - 40, 72, 48, 1));
      offer_q[tile].push_back(make_offer(tile, 640, geo.stripe_end(tile) - 8, 64, 30, 2));
      offer_q[tile].push_back(make_offer(tile, 960, geo.stripe_first[tile] - 5, 40, 10, 3));
    end
    wait_cycles(300);
    ready_percent[1] = 100;
    ready_percent[4] = 30;
    drain(3000);
    for (int kind = 0; kind < 7; kind++)
      stall_small_blocks(kind, 36);
    final_register_check();
  endtask

  // One-row blocks for the stalls below: 0 local, 1 local and unaligned, 2 in the neighbour's
  // stripe, 3 crossing, 4 in the neighbour's stripe except blocks 3 to 9, which are local,
  // 5 as 4 with every odd block unaligned, and 6 aligned, in the own and the neighbour's
  // stripe by turns.
  function automatic offer_t small_offer(int tile, int n, int kind);
    int first;
    int x;
    int y_neighbour;
    first = geo.stripe_first[tile];
    x = 32 * (3 + 5 * n + tile);
    y_neighbour = tile == 0 ? geo.stripe_first[1] + n : first - 1 - n;
    case (kind)
      0: return make_offer(tile, x, first + 9 + 2 * n, 32, 1, 1 + n % 3);
      1: return make_offer(tile, x + 7 + n % 20, first + 3 + n, 1 + n % 24, 1, 1 + n % 3);
      2: return make_offer(tile, x, y_neighbour, 32, 1, 1 + n % 3);
      3: return make_offer(tile, x, tile == 0 ? geo.stripe_end(0) - 1 : first - 1, 32, 2, 1 + n % 3);
      4: return make_offer(tile, x, n >= 3 && n <= 9 ? first + 20 + n : y_neighbour, 32, 1, 1 + n % 3);
      6: return make_offer(tile, x, n % 2 ? first + 20 + n : y_neighbour, 32, 1, 1 + n % 3);
      default: return make_offer(tile, n % 2 ? x + 7 : x, n >= 3 && n <= 9 ? first + 20 + n : y_neighbour,
                                 n % 2 ? 25 : 32, 1, 1 + n % 3);
    endcase
  endfunction

  // Small blocks queued behind a long segment stall, until no tile takes another descriptor.
  // Neighbour blocks fill the block order queue to its last entry. With kind 4 its records
  // differ along the queue, so one that moves wrongly as the queue drains shows as a segment
  // out of order. Kind 5 fills the queue in the same way, and every record differs from the
  // one before it, so a queue that takes a block past its last entry loses a record and shows
  // a wrong segment. Kind 6 needs one read a block, so a tile takes a block every cycle up to
  // the moment its queue fills, and the last entry is used. Each record differs from the next
  // one, so a last entry that holds the record of the block still waiting shows as a segment
  // out of order.
  task automatic stall_small_blocks(input int kind, input int count);
    int accepted[CORES];
    int quiet;
    int fewest;
    for (int c = 0; c < CORES; c++) begin
      accepted[c] = blocks_accepted[c];
      ready_percent[c] = 0;
      gap_percent[c] = 0;
      for (int n = 0; n < count; n++)
        offer_q[c].push_back(small_offer(c, n, kind));
    end

    quiet = 0;
    while (quiet < 40) begin
      bit moved;
      moved = 0;
      for (int c = 0; c < CORES; c++)
        if (accepted[c] != blocks_accepted[c]) begin
          moved = 1;
          accepted[c] = blocks_accepted[c];
        end
      quiet = moved ? 0 : quiet + 1;
      wait_cycles(1);
    end

    fewest = count;
    for (int c = 0; c < CORES; c++) begin
      if (offer_q[c].size() < fewest)
        fewest = offer_q[c].size();
      if (offer_q[c].size() == 0)
        fail($sformatf("tile %0d took all %0d small blocks behind a stalled segment port", c, count));
    end
    $display("small blocks of kind %0d behind a stall: every tile stopped with %0d or more waiting", kind, fewest);
    set_traffic(100, 0);
    drain(3000);
  endtask

  task automatic run_random(input geometry g, input int blocks, input int ready_low);
    bring_up(g);
    start_pictures();
    randomise_traffic_settings(ready_low);
    random_traffic(blocks, 4, 10);
    drain(6000);
    final_register_check();
  endtask

  // Blocks partly and wholly outside each picture edge
  task automatic run_edges();
    int widths[6] = '{1, 16, 32, 40, 64, 72};
    geometry g;
    g = geometry_8k();
    bring_up(g);
    set_traffic(100, 0);

    // the two cases of the review, then every edge and corner
    offer_q[0].push_back(make_offer(0, 7700, 10, 16, 4, 1));
    offer_q[0].push_back(make_offer(0, -40, 10, 16, 4, 1));
    offer_q[7].push_back(make_offer(7, 7700, 4300, 16, 4, 1));
    offer_q[7].push_back(make_offer(7, -40, 4300, 16, 4, 1));
    for (int n = 0; n < 24; n++) begin
      int width;
      int height;
      int x_choice[6];
      int x;
      width = widths[n % 6];
      height = 1 + (n * 11) % 72;
      x_choice = '{-width - 5, -width / 2 - 1, -1, g.pic_width - width / 2, g.pic_width + 3, 32 * (n + 3) + n % 5};
      x = x_choice[(n / 2) % 6];
      offer_q[0].push_back(make_offer(0, x, n % 2 ? -height / 2 : -height - 40 - n, width, height, n % 8));
      offer_q[7].push_back(make_offer(7, x, n % 2 ? g.pic_height - height / 2 : g.pic_height + 5 + n, width, height,
                                      n % 8));
      offer_q[0].push_back(make_offer(0, x, g.stripe_end(0) - 1 - n, width, height, n % 8));
      offer_q[7].push_back(make_offer(7, x, g.stripe_first[7] - 1 - n, width, height, n % 8));
      offer_q[3].push_back(make_offer(3, x, g.stripe_first[3] - n, width, height, n % 8));
    end
    drain(8000);

    // right-edge blocks at every tile, an odd number of samples past the edge
    for (int n = 0; n < 12; n++) begin
      int widths_right[4] = '{72, 41, 17, 64};
      for (int c = 0; c < CORES; c++) begin
        int width;
        int past;
        width = widths_right[(n + c) % 4];
        past = 1 + 6 * n + 2 * (c % 3);
        offer_q[c].push_back(make_offer(c, g.pic_width - width + past, g.stripe_first[c] + 20 + 7 * n,
                                        width, 1 + (5 * n) % 8, n % 8));
      end
    end
    drain(3000);

    randomise_traffic_settings(60);
    random_traffic(12, 3, 60);
    drain(6000);
    bottom_edge_tall();
    final_register_check();
  endtask

  // A picture whose last row has bit 8 set, with a stripe 7 that holds row PIC_HEIGHT - 257,
  // so that a last row taken with one bit wrong falls inside the stripe
  function automatic geometry geometry_tall_last();
    return make_geometry(2048, 2400, 0, 290, 580, 870, 1160, 1450, 1740, 1990);
  endfunction

  // Blocks at the bottom edge of a second picture height: tile 7 across its stripe and past
  // the edge, tile 6 past the edge in its south neighbour's stripe
  task automatic bottom_edge_tall();
    geometry g;
    int last;
    g = geometry_tall_last();
    last = g.pic_height - 1;
    set_traffic(100, 0);
    set_enable(0);
    program_geometry(g);
    pictures_at_rest(latest_picture() + 1);
    set_enable(1);

    for (int n = 0; n < 6; n++) begin
      int height;
      height = 6 + 13 * n;
      offer_q[7].push_back(make_offer(7, 32 * (2 + 4 * n) + n % 3, last - 256 - height / 2, 40, height, n % 8));
      offer_q[7].push_back(make_offer(7, 32 * (3 + 4 * n), last - height / 3, 64, height, n % 8));
      offer_q[6].push_back(make_offer(6, 32 * (1 + 4 * n) + 9, last - height / 2, 33, height, n % 8));
      offer_q[6].push_back(make_offer(6, 32 * (2 + 4 * n), g.pic_height + 3 * n, 32, height, n % 8));
    end
    drain(4000);
  endtask

  // Outstanding reads of one requester at one store, below or from a row offset
  function automatic int reads_left(int store, int requester, int first_row, int end_row);
    int count;
    count = 0;
    foreach (pending[key])
      if (key[28:26] == store && key[25:23] == requester && key[17:8] >= first_row && key[17:8] < end_row)
        count += pending[key];
    return count;
  endfunction

  task automatic advance_rows(input int core, input int target, input int step, input int pause);
    while (pictures.wm_row[core] < target) begin
      pictures.wm_row[core] = clamp(pictures.wm_row[core] + step, 0, target);
      wait_cycles(pause);
    end
  endtask

  // Cases found by the protocol models, with pictures that wrap from 255 to 0
  task automatic protocol_cases(input geometry g);
    int first1;
    int seen;
    first1 = g.stripe_first[1];

    // requester two pictures ahead of the owner: held until the owner starts and builds the picture
    pictures.current_pic[1] = 254;
    pictures.wm_row[1] = first1 + 4;
    pictures.current_pic[0] = 256;
    wait_cycles(4);
    offer_q[0].push_back(make_offer(0, 512, first1 - 6, 40, 10, 1));
    wait_cycles(150);
    if (segments_seen[0] != 0 || expect_q[0].size() == 0)
      fail("tile 0 was served a picture that its owner had not started");
    pictures.wm_row[1] = g.stripe_end(1);
    wait_cycles(60);
    if (segments_seen[0] != 0)
      fail("tile 0 was served a picture that its owner had not started");
    pictures.current_pic[1] = 255;
    pictures.wm_row[1] = first1;
    advance_rows(1, first1 + 20, 1, 10);
    wait_tile_idle(0, 1000);

    // across the wrap: picture 1 is two ahead of an owner at 255 and held
    pictures.current_pic[0] = 258;
    wait_cycles(4);
    offer_q[0].push_back(make_offer(0, 704, first1 - 3, 33, 7, 1));
    wait_cycles(100);
    if (expect_q[0].size() == 0)
      fail("tile 0 read picture 1 while its owner was at picture 255");

    // owner at picture 0: picture 255 is older and passes at once
    pictures.wm_row[1] = g.stripe_end(1);
    wait_cycles(10);
    pictures.current_pic[1] = 256;
    pictures.wm_row[1] = first1 + 2;
    pictures.current_pic[2] = 256;
    request_latency_count = 0;
    request_latency_max = 0;
    wait_cycles(4);
    offer_q[2].push_back(make_offer(2, 1200, g.stripe_end(1) - 8, 64, 16, 1, 1));
    wait_tile_idle(2, 1000);
    if (request_latency_count != 1 || request_latency_max != 8)
      fail($sformatf("picture 255 with its owner at 0: first read after %0d cycles", request_latency_max));

    // same picture by rows: the two complete rows pass, the others wait
    pictures.wm_row[1] = g.stripe_end(1);
    wait_cycles(10);
    pictures.current_pic[1] = 257;
    pictures.wm_row[1] = first1 + 2;
    wait_cycles(120);
    seen = reads_left(1, 0, 0, 2);
    if (seen != 0)
      fail($sformatf("%0d reads of complete rows still held", seen));
    if (reads_left(1, 0, 2, 4) == 0)
      fail("reads of incomplete rows passed the gate");
    advance_rows(1, g.stripe_end(1), 1, 6);
    wait_tile_idle(0, 1000);

    // direction switch with the segment port stalled and the stitch buffer full
    ready_percent[5] = 0;
    seen = blocks_accepted[5];
    offer_q[5].push_back(make_offer(5, 224, g.stripe_first[4] + 50, 32, 7, 1));
    offer_q[5].push_back(make_offer(5, 448, g.stripe_first[6] + 50, 32, 7, 1));
    while (blocks_accepted[5] < seen + 2)
      wait_cycles(1);
    wait_cycles(40);
    ready_percent[5] = 100;
    ready_percent[6] = 33;
    offer_q[6].push_back(make_offer(6, 224, g.stripe_first[5] + 50, 32, 9, 1));
    offer_q[6].push_back(make_offer(6, 448, g.stripe_first[7] + 50, 64, 9, 1));
    offer_q[6].push_back(make_offer(6, 96, g.stripe_first[5] + 90, 32, 9, 1));
    drain(2000);
    ready_percent[6] = 100;

    // a stall straight after the first neighbour segment
    seen = segments_seen[1];
    offer_q[1].push_back(make_offer(1, 640, g.stripe_first[0] + 100, 64, 20, 1));
    while (segments_seen[1] == seen)
      wait_cycles(1);
    ready_percent[1] = 0;
    wait_cycles(25);
    ready_percent[1] = 100;
    drain(2000);
  endtask

  // Local reads of a picture being built, held behind their first row and released in two
  // steps. Each step sees a read that passed the gate early and one still held after its row
  // was complete.
  task automatic release_in_steps(input int local_first[CORES], input bit use_tile[CORES],
                                  input offer_t blocks[CORES], input int local_rows);
    int complete_rows[2] = '{1, 6};
    for (int c = 0; c < CORES; c++)
      if (use_tile[c])
        pictures.wm_row[c] = local_first[c] + 1;
    wait_cycles(8);
    for (int c = 0; c < CORES; c++)
      if (use_tile[c])
        offer_q[c].push_back(blocks[c]);
    wait_cycles(60);

    foreach (complete_rows[step]) begin
      if (step > 0) begin
        for (int c = 0; c < CORES; c++)
          if (use_tile[c])
            pictures.wm_row[c] = local_first[c] + complete_rows[step];
        wait_cycles(30);
      end
      for (int c = 0; c < CORES; c++)
        if (use_tile[c]) begin
          int offset;
          int held;
          offset = local_first[c] - geo.stripe_first[c];
          if (reads_left(c, c, 0, offset + complete_rows[step]) != 0)
            fail($sformatf("tile %0d: reads of rows %0d to %0d still held with the rows complete", c,
                           local_first[c], local_first[c] + complete_rows[step] - 1));
          held = reads_left(c, c, offset + complete_rows[step], offset + local_rows);
          if (held != local_rows - complete_rows[step])
            fail($sformatf("tile %0d: %0d of %0d reads from row %0d held, with the owner at row %0d", c, held,
                           local_rows - complete_rows[step], local_first[c] + complete_rows[step],
                           local_first[c] + complete_rows[step]));
        end
    end

    for (int c = 0; c < CORES; c++)
      pictures.wm_row[c] = geo.stripe_end(c);
    drain(1000);
  endtask

  task automatic local_rows_in_steps(input geometry g);
    int base;
    int local_first[CORES];
    bit use_tile[CORES];
    offer_t blocks[CORES];
    base = latest_picture() + 1;

    // blocks in the own stripe, first rows at every alignment of eight
    for (int a = 0; a < 8; a++) begin
      for (int c = 0; c < CORES; c++) begin
        pictures.current_pic[c] = base + a;
        pictures.wm_row[c] = g.stripe_end(c);
        local_first[c] = ((g.stripe_first[c] + 64) & ~7) + 25 * a;
        use_tile[c] = 1;
        blocks[c] = make_offer(c, 32 * (4 + 9 * a + c), local_first[c], 32, 12, 0);
      end
      release_in_steps(local_first, use_tile, blocks, 12);
    end

    // blocks entering from the north and leaving to the south, every second tile at a time
    // so that the neighbour's rows are complete
    for (int pass = 0; pass < 4; pass++) begin
      bit south;
      south = pass >= 2;
      for (int c = 0; c < CORES; c++) begin
        pictures.current_pic[c] = base + 8 + pass;
        pictures.wm_row[c] = g.stripe_end(c);
        use_tile[c] = c % 2 == pass % 2 && (south ? c < CORES - 1 : c > 0);
        local_first[c] = south ? g.stripe_end(c) - 9 : g.stripe_first[c];
        blocks[c] = make_offer(c, 32 * (7 + 11 * pass + c), south ? g.stripe_end(c) - 9 : g.stripe_first[c] - 3, 32,
                               12, 0);
      end
      release_in_steps(local_first, use_tile, blocks, 9);
    end
  endtask

  // Watermark gate: a core stalled mid-picture
  task automatic run_watermark();
    int owner;
    int building;
    geometry g;
    g = geometry_8k();
    bring_up(g);
    set_traffic(100, 0);

    // core 3 is still building a picture that its neighbours have finished
    owner = 3;
    building = FIRST_PIC + 1;
    pictures.current_pic[owner] = building;
    pictures.wm_row[owner] = g.stripe_first[owner] + 200;
    pictures.current_pic[2] = building + 1;
    pictures.current_pic[4] = building + 1;
    wait_cycles(10);

    // tile 2 asks for the picture after it: held
    offer_q[2].push_back(make_offer(2, 320, g.stripe_first[owner] - 20, 64, 40, 0));
    // a later local block of tile 2 waits behind it
    offer_q[2].push_back(make_offer(2, 64, g.stripe_first[2] + 30, 32, 8, 2));
    wait_cycles(40);

    // tile 4 reads the finished picture before: passes at once
    offer_q[4].push_back(make_offer(4, 1000, g.stripe_first[4] - 30, 72, 50, 2, 1));
    wait_tile_idle(4, 1000);
    // a long-term reference, sent as the current picture less 64: passes at once
    offer_q[4].push_back(make_offer(4, 1500, g.stripe_first[4] - 12, 40, 20, -1, 1));
    wait_tile_idle(4, 1000);
    if (request_latency_count != 2)
      fail($sformatf("older and long-term reads: %0d of 2 measured", request_latency_count));
    $display("older and long-term picture reads reached the store in %0d cycles at most", request_latency_max);
    if (request_latency_max != 8)
      fail("a read of a finished picture was held");

    // tile 4 reads the picture being built, past its watermark: held
    offer_q[4].push_back(make_offer(4, 2000, g.stripe_first[4] - 10, 32, 30, 1));
    wait_cycles(200);
    if (expect_q[2].size() == 0 || expect_q[4].size() == 0)
      fail("held blocks finished before their rows were complete");
    reg_expect(ADDR_STATUS + 12'(4 * 2), 32'h3, 32'h3);
    reg_expect(ADDR_STATUS + 12'(4 * 4), 32'h3, 32'h3);
    wait_cycles(200);

    // owner completes the picture a few rows at a time
    while (pictures.wm_row[owner] < g.stripe_end(owner)) begin
      pictures.wm_row[owner] = clamp(pictures.wm_row[owner] + rng.range(5, 60), 0, g.stripe_end(owner));
      wait_cycles(rng.range(3, 30));
    end
    wait_tile_idle(4, 2000);
    if (expect_q[2].size() == 0)
      fail("tile 2 read a picture that its owner had not started");

    // owner starts the next picture, and tile 2 follows its watermark
    wait_cycles(50);
    pictures.current_pic[owner] = building + 1;
    pictures.wm_row[owner] = g.stripe_first[owner];
    wait_cycles(50);
    while (pictures.wm_row[owner] < g.stripe_end(owner)) begin
      pictures.wm_row[owner] = clamp(pictures.wm_row[owner] + rng.range(1, 4), 0, g.stripe_end(owner));
      wait_cycles(rng.range(1, 8));
    end
    drain(3000);

    protocol_cases(g);
    local_rows_in_steps(g);

    // the same cases with random traffic and cores that move on
    start_pictures();
    randomise_traffic_settings(70);
    random_traffic(10, 0, 0);
    drain(6000);
    final_register_check();
  endtask

  // Ready and valid outputs must not move between the edges around a reset pin change
  function automatic logic [3*CORES-1:0] core_handshakes();
    return {fetch_ready, seg_valid, store_req_valid};
  endfunction

  function automatic logic [4:0] axi_handshakes();
    return {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
  endfunction

  // In test mode the pins drive both domains directly, so a pulse over two edges resets them.
  // The synchronisers see the same pulse, so func mode returns only after it has passed them.
  task automatic test_mode_resets();
    int taken_before[CORES];
    int taken;
    int rise_edge;
    logic [33:0] beat;
    auto_pictures = 0;
    pictures_at_rest(latest_picture() + 1);

    // every tile holds a block behind a stalled segment port
    for (int c = 0; c < CORES; c++) begin
      ready_percent[c] = 0;
      gap_percent[c] = 0;
      taken_before[c] = blocks_accepted[c];
      offer_q[c].push_back(make_offer(c, 64 + 32 * c, geo.stripe_first[c] + 10, 64, 20, 1));
    end
    wait_cycles(40);
    for (int c = 0; c < CORES; c++)
      if (blocks_accepted[c] != taken_before[c] + 1 || expect_q[c].size() == 0)
        fail($sformatf("tile %0d holds no block before the test-mode reset", c));

    // core pin low at two edges, descriptors offered through the pulse
    test_mode = 1;
    wait_cycles(6);
    @(posedge clk);
    #(period_ns * 0.35);
    rst_n = 0;
    @(negedge clk);
    for (int c = 0; c < CORES; c++) begin
      taken_before[c] = blocks_accepted[c];
      offer_q[c].push_back(make_offer(c, 96 + 32 * c, geo.stripe_first[c] + 30, 40, 6, 2));
    end
    @(posedge clk);
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1;
    wait_cycles(3);
    set_traffic(100, 0);
    drain(2000);
    for (int c = 0; c < CORES; c++)
      if (blocks_accepted[c] != taken_before[c] + 1)
        fail($sformatf("tile %0d took %0d descriptors after the test-mode reset, expected 1", c,
                       blocks_accepted[c] - taken_before[c]));

    // AXI pin low at two edges, a read offered through the pulse
    rready_percent = 100;
    taken = ar_taken;
    @(posedge axi_clk);
    #(period_ns * 0.35);
    axi_rst_n = 0;
    ar_q.push_back(ADDR_ID);
    @(posedge axi_clk);
    @(posedge axi_clk);
    #(period_ns * 0.6);
    rise_edge = axi_edge;
    axi_rst_n = 1;
    wait_cycles(8);
    if (ar_taken != taken + 1 || ar_taken_edge != rise_edge)
      fail($sformatf("test mode: read taken at AXI edge %0d after the reset pin rose, expected the first",
                     ar_taken_edge - rise_edge + 1));
    axi_wait_response(0);
    beat = r_q.pop_front();
    if (beat !== {OKAY, ID_VALUE})
      fail($sformatf("test mode: read of ID after the AXI reset gave %08h (%0d)", beat[31:0], beat[33:32]));
    rready_percent = 70;

    // back to func mode, and a reset through the synchronisers that catches a read on its way
    wait_cycles(8);
    test_mode = 0;
    wait_cycles(4);
    taken = ar_taken;
    ar_q.push_back(ADDR_STRIPE_FIRST + 12'h8);
    while (ar_taken == taken)
      wait_cycles(1);
    #(period_ns * 0.3);
    rst_n = 0;
    axi_wait_response(0);
    beat = r_q.pop_front();
    if (beat[33:32] !== SLVERR && beat !== {OKAY, shadow_stripe[2]})
      fail($sformatf("read caught by the core reset gave %08h (%0d)", beat[31:0], beat[33:32]));
    wait_cycles(8);
    rst_n = 1;
    wait_cycles(6);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_PIC_SIZE);
    reg_check(ADDR_STRIPE_FIRST + 12'h8);
  endtask

  // A read of a core-domain register that meets the end of a core reset is answered SLVERR,
  // or OKAY with the register's value. The pin rises one clk cycle later on each pass, so that
  // one read reaches the core domain in its first cycles out of reset. The read before each
  // reset asks for another value, so that an answer left over from it shows.
  task automatic reads_at_release();
    int answered[2];
    logic [33:0] beat;
    answered = '{0, 0};
    rready_percent = 100;
    for (int delay = 0; delay < 12; delay++) begin
      reg_expect(ADDR_STRIPE_FIRST + 12'h4, shadow_stripe[1], 32'hFFFF_FFFF);
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 0;
      wait_cycles(6);
      @(posedge axi_clk);
      #(period_ns * 0.5);
      ar_q.push_back(ADDR_PIC_SIZE);
      repeat (delay) @(posedge clk);
      #(period_ns * 0.6);
      rst_n = 1;
      axi_wait_response(0);
      beat = r_q.pop_front();
      if (beat[33:32] === SLVERR)
        answered[1]++;
      else if (beat === {OKAY, shadow_pic_size})
        answered[0]++;
      else
        fail($sformatf("read of PIC_SIZE at the end of a core reset (pin up %0d cycles after the read) gave %08h (%0d)",
                       delay, beat[31:0], beat[33:32]));
      wait_cycles(6);
    end
    $display("reads of PIC_SIZE at the end of a core reset: %0d OKAY, %0d SLVERR", answered[0], answered[1]);
    if (answered[0] == 0 || answered[1] == 0)
      fail("the reads did not span the end of the core reset");
    rready_percent = 70;
  endtask

  task automatic run_core_reset();
    logic [3*CORES-1:0] snapshot;
    logic [1:0] resp;
    int taken_before[CORES];
    bring_up(geometry_uneven());
    start_pictures();
    randomise_traffic_settings(70);
    fork
      random_traffic(60, 4, 5);
      begin
        wait_cycles(700);

        // an access that the reset may catch
        fork
          begin
            axi_write(ADDR_STRIPE_FIRST + 12'h4, 32'(geo.stripe_first[1]), 4'hF, resp);
            if (resp !== OKAY && resp !== SLVERR)
              fail($sformatf("write caught by the core reset answered %0d", resp));
          end
          begin
            @(posedge clk);
            #(period_ns * 0.35);
            snapshot = core_handshakes();
            rst_n = 0;
            #(period_ns * 0.01);
            if (core_handshakes() !== snapshot)
              fail("core readies or valids changed with the reset pin");
            #(period_ns * 0.5);
            if (core_handshakes() !== snapshot)
              fail("core readies or valids changed before the next edge");
          end
        join
        traffic_stop = 1;
      end
    join

    // accesses during reset answer SLVERR and change nothing
    wait_cycles(6);
    reg_expect(ADDR_SYS, 32'h1, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_write(ADDR_PIC_SIZE, 32'h0100_0100, 4'hF, SLVERR);
    reg_write(ADDR_CTRL, 32'h1, 4'hF, SLVERR);
    reg_expect(ADDR_PIC_SIZE, 0, 0, SLVERR);
    reg_expect(ADDR_ERRORS, 0, 0, SLVERR);

    // descriptors offered through the release, taken in its first cycle with the 8K default
    for (int c = 0; c < CORES; c++) begin
      offer_q[c].delete();
      gap_percent[c] = 0;
    end
    auto_pictures = 0;
    pictures_at_rest(latest_picture() + 1);
    for (int c = 0; c < CORES; c++) begin
      taken_before[c] = blocks_accepted[c];
      offer_q[c].push_back(make_offer(c, 100 + 3 * c, geo.stripe_first[c] + 2, 50, 9, 1));
    end
    wait_cycles(2);
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1;

    // the first AXI accesses after the release reach the core domain
    wait_cycles(2);
    reg_write(ADDR_ERRORS, 32'h0);
    reg_expect(ADDR_SYS, 32'h0, 32'hFFFF_FFFF);
    reg_check(ADDR_PIC_SIZE);
    reg_check(ADDR_CTRL);
    for (int c = 0; c < CORES; c++) begin
      reg_check(ADDR_STRIPE_FIRST + 12'(4 * c));
      reg_expect(ADDR_ERRORS + 12'(4 * c), 32'h0, 32'hFFFF_FFFF);
    end
    drain(2000);
    for (int c = 0; c < CORES; c++)
      if (blocks_accepted[c] != taken_before[c] + 1)
        fail($sformatf("tile %0d took %0d descriptors after the core reset, expected 1", c,
                       blocks_accepted[c] - taken_before[c]));

    start_pictures();
    random_traffic(15, 4, 5);
    drain(6000);
    test_mode_resets();
    reads_at_release();
    start_pictures();
    randomise_traffic_settings(70);
    random_traffic(10, 4, 5);
    drain(6000);
    final_register_check();

    held_reset_cases();
    final_register_check();
  endtask

  task automatic run_axi_reset();
    logic [4:0] snapshot;
    int taken;
    int rise_edge;
    bring_up(geometry_8k());
    start_pictures();
    randomise_traffic_settings(70);
    fork
      random_traffic(30, 5, 5);
      begin
        // a read in flight, its answer refused, and another read offered through the reset
        wait_cycles(400);
        reg_write(ADDR_STRIPE_FIRST + 12'hC, 32'(geo.stripe_first[3]));
        rready_percent = 0;
        taken = ar_taken;
        ar_q.push_back(ADDR_STRIPE_FIRST + 12'hC);
        while (ar_taken == taken)
          wait_cycles(1);
        ar_q.push_back(ADDR_PIC_SIZE);
        wait_cycles(1);
        snapshot = axi_handshakes();
        axi_rst_n = 0;
        #(period_ns * 0.01);
        if (axi_handshakes() !== snapshot)
          fail("AXI readies or valids changed with the reset pin");
        #(period_ns * 0.45);
        if (axi_handshakes() !== snapshot)
          fail("AXI readies or valids changed before the next edge");
        wait_cycles(12);
        r_q.delete();
        rise_edge = axi_edge;
        axi_rst_n = 1;

        // the offered read is taken in the first cycle after the reset ends
        wait_cycles(8);
        if (ar_taken_edge != rise_edge + 2)
          fail($sformatf("read taken at AXI edge %0d after the reset pin rose, expected the third",
                         ar_taken_edge - rise_edge + 1));
        rready_percent = 100;
        axi_wait_response(0);
        wait_cycles(10);
        if (r_q.size() != 1)
          fail($sformatf("%0d read responses after the AXI reset, expected 1", r_q.size()));
        if (r_q[0][33:32] !== OKAY || (r_q[0][31:0] & 32'h1FFF_1FFF) !== (shadow_pic_size & 32'h1FFF_1FFF))
          fail($sformatf("read after the AXI reset gave %08h (%0d), expected PIC_SIZE %08h", r_q[0][31:0],
                         r_q[0][33:32], shadow_pic_size));
        r_q.delete();
        rready_percent = 70;

        // a write whose data never came, then a write offered from the release
        aw_q.push_back(ADDR_STRIPE_FIRST + 12'h14);
        wait_cycles(7);
        axi_rst_n = 0;
        wait_cycles(12);
        aw_q.delete();
        b_q.delete();
        aw_q.push_back(ADDR_CTRL);
        w_q.push_back({4'hF, 32'h1});
        rise_edge = axi_edge;
        axi_rst_n = 1;
        axi_wait_response(1);
        if (aw_taken_edge != rise_edge + 2)
          fail($sformatf("write taken at AXI edge %0d after the reset pin rose, expected the third",
                         aw_taken_edge - rise_edge + 1));
        if (b_q.pop_front() !== OKAY)
          fail("write after the AXI reset not answered OKAY");
        wait_cycles(4);

        // configuration untouched
        reg_check(ADDR_CTRL);
        reg_check(ADDR_PIC_SIZE);
        for (int c = 0; c < CORES; c++)
          reg_check(ADDR_STRIPE_FIRST + 12'(4 * c));

        // a reset while a core-domain read is on its way, then the next accesses at once
        for (int delay = 0; delay < 4; delay++) begin
          taken = ar_taken;
          ar_q.push_back(ADDR_STRIPE_FIRST + 12'(4 * delay));
          while (ar_taken == taken)
            wait_cycles(1);
          wait_cycles(2 * delay);
          axi_rst_n = 0;
          wait_cycles(10);
          ar_q.delete();
          r_q.delete();
          axi_rst_n = 1;
          reg_check(ADDR_PIC_SIZE);
          reg_write(ADDR_STRIPE_FIRST + 12'(4 * delay), shadow_stripe[delay]);
          reg_check(ADDR_STRIPE_FIRST + 12'(4 * delay));
        end
      end
    join
    drain(6000);
    final_register_check();
  endtask

  // Register map, strobes, decode errors and error counters
  task automatic run_registers();
    logic [1:0] resp_write;
    logic [1:0] resp_read;
    logic [31:0] data;
    logic [11:0] unmapped[6] = '{12'h030, 12'h03C, 12'h088, 12'h0FC, 12'h400, 12'hFFC};
    int base;
    int burst_start;
    int burst_done;
    int clear_begin;
    int clear_end;
    int before_clear;
    int after_response;
    geometry g;

    g = geometry_wide();
    bring_up(g);
    set_traffic(100, 0);

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0, 4'hF);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_write(ADDR_SYS, 32'hFFFF_FFFF, 4'hF);
    reg_expect(ADDR_SYS, 32'h0, 32'hFFFF_FFFF);
    for (int c = 0; c < CORES; c++) begin
      reg_write(ADDR_STATUS + 12'(4 * c), 32'hF, 4'hF);
      reg_expect(ADDR_STATUS + 12'(4 * c), 32'h0, 32'hFFFF_FFFF);
    end

    // byte strobes
    for (int strobe = 0; strobe < 16; strobe++) begin
      reg_write(ADDR_PIC_SIZE, 32'hA5C3_96E1 ^ {4{8'(strobe * 37)}}, 4'(strobe));
      reg_check(ADDR_PIC_SIZE);
      reg_write(ADDR_STRIPE_FIRST + 12'h8, 32'h5A3C_6B1E ^ {4{8'(strobe * 19)}}, 4'(strobe));
      reg_check(ADDR_STRIPE_FIRST + 12'h8);
    end
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE, 4'hF);
    reg_check(ADDR_CTRL);
    fetch_blocked = 1;
    reg_write(ADDR_CTRL, 32'h1, 4'h0);
    reg_check(ADDR_CTRL);

    // one register written, then all of them read back
    for (int n = 0; n < 2 + CORES; n++) begin
      logic [11:0] addr;
      addr = n == 0 ? ADDR_CTRL : (n == 1 ? ADDR_PIC_SIZE : ADDR_STRIPE_FIRST + 12'(4 * (n - 2)));
      reg_write(addr, 32'h9E37_79B9 * (n + 3));
      reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
      reg_check(ADDR_CTRL);
      reg_check(ADDR_PIC_SIZE);
      for (int c = 0; c < CORES; c++)
        reg_check(ADDR_STRIPE_FIRST + 12'(4 * c));
    end

    // accesses queued back to back, and write data ahead of its address or behind it
    bready_percent = 100;
    for (int c = 0; c < CORES; c++) begin
      aw_q.push_back(ADDR_STRIPE_FIRST + 12'(4 * c));
      w_q.push_back({4'hF, 32'(100 + 37 * c)});
      shadow_stripe[c] = 100 + 37 * c;
    end
    axi_wait_response(1, CORES);
    while (b_q.size() > 0)
      if (b_q.pop_front() !== OKAY)
        fail("queued write not answered OKAY");
    for (int c = 0; c < CORES; c++)
      ar_q.push_back(ADDR_STRIPE_FIRST + 12'(4 * c));
    axi_wait_response(0, CORES);
    for (int c = 0; c < CORES; c++) begin
      logic [33:0] beat;
      beat = r_q.pop_front();
      if (beat !== {OKAY, shadow_stripe[c]})
        fail($sformatf("queued read of STRIPE_FIRST[%0d] gave %08h (%0d)", c, beat[31:0], beat[33:32]));
    end
    w_q.push_back({4'hF, 32'h0777});
    wait_cycles(9);
    aw_q.push_back(ADDR_STRIPE_FIRST + 12'h4);
    axi_wait_response(1);
    void'(b_q.pop_front());
    shadow_stripe[1] = 32'h0777;
    aw_q.push_back(ADDR_STRIPE_FIRST + 12'h8);
    wait_cycles(9);
    w_q.push_back({4'h3, 32'h0555});
    axi_wait_response(1);
    void'(b_q.pop_front());
    shadow_stripe[2] = 32'h0555;
    for (int c = 0; c < CORES; c++)
      reg_check(ADDR_STRIPE_FIRST + 12'(4 * c));
    bready_percent = 70;

    // decode errors change nothing
    foreach (unmapped[n]) begin
      reg_write(unmapped[n], 32'hFFFF_FFFF, 4'hF, DECERR);
      reg_expect(unmapped[n], 0, 0, DECERR);
    end

    // a write and a read offered together: the read sees the new value
    fork
      axi_write(ADDR_PIC_SIZE, 32'h0123_0456, 4'hF, resp_write);
      axi_read(ADDR_PIC_SIZE, data, resp_read);
    join
    if (resp_write !== OKAY || resp_read !== OKAY || (data & 32'h1FFF_1FFF) !== 32'h0123_0456)
      fail($sformatf("write and read together: read %08h (%0d), expected 01230456", data, resp_read));
    shadow_pic_size = 32'h0123_0456;
    fork
      axi_write(ADDR_STRIPE_FIRST + 12'h1C, 32'h0000_0ABC, 4'h3, resp_write);
      axi_read(ADDR_STRIPE_FIRST + 12'h1C, data, resp_read);
    join
    if (resp_write !== OKAY || resp_read !== OKAY || (data & 32'h1FFF) !== 32'h0ABC)
      fail($sformatf("write and read together: read %08h (%0d), expected 00000abc", data, resp_read));
    shadow_stripe[7] = 32'h0ABC;
    fork
      axi_write(12'h200, 32'h1, 4'hF, resp_write);
      axi_read(ADDR_ID, data, resp_read);
    join
    if (resp_write !== DECERR || resp_read !== OKAY || data !== ID_VALUE)
      fail("decode error and ID read together answered wrongly");

    for (int c = 0; c < CORES; c++)
      reg_check(ADDR_STRIPE_FIRST + 12'(4 * c));
    program_geometry(g);
    set_enable(1);

    // size errors on consecutive cycles, and every second cycle from either phase
    base = cycle + 40;
    for (int n = 0; n < 6; n++) begin
      offer_t offer;
      offer = make_offer(0, 64 * n, g.stripe_first[0] + n, 0, 2, 1);
      offer.not_before = base;
      offer_q[0].push_back(offer);
      offer = make_offer(1, 100 + n, g.stripe_first[1] + 3, 90 + n, 1, 1);
      offer.not_before = base + 2 * n;
      offer_q[1].push_back(offer);
      offer = make_offer(2, 7 * n, g.stripe_first[2] + 5, 3, 0, 2);
      offer.not_before = base + 1 + 2 * n;
      offer_q[2].push_back(offer);
    end
    for (int c = 3; c < CORES; c++) begin
      offer_q[c].push_back(make_offer(c, 32, g.stripe_first[c] + 1, 127, 127, 3));
      offer_q[c].push_back(make_offer(c, 32, g.stripe_first[c] + 1, 5, 5, 3));
      offer_q[c].push_back(make_offer(c, -9, g.stripe_first[c] + 4, 73, 73, 3));
    end
    drain(3000);
    for (int c = 0; c < CORES; c++)
      reg_expect(ADDR_ERRORS + 12'(4 * c), 32'(error_count[c]), 32'hFFFF_FFFF);
    reg_write(ADDR_ERRORS + 12'h4, 32'h0, 4'hC);
    reg_expect(ADDR_ERRORS + 12'h4, 32'(error_count[1]), 32'hFFFF_FFFF);
    reg_write(ADDR_ERRORS + 12'h4, 32'h0, 4'h1);
    reg_expect(ADDR_ERRORS + 12'h4, 32'h0, 32'hFFFF_FFFF);
    reg_write(ADDR_ERRORS + 12'h8, 32'hFFFF_FFFF, 4'h2);
    reg_expect(ADDR_ERRORS + 12'h8, 32'h0, 32'hFFFF_FFFF);
    reg_write(ADDR_ERRORS + 12'hC, 32'h1234, 4'hF);
    reg_expect(ADDR_ERRORS + 12'hC, 32'h0, 32'hFFFF_FFFF);

    // clearing a counter during an error every cycle
    for (int n = 0; n < 60; n++)
      offer_q[5].push_back(make_offer(5, 32 * n, g.stripe_first[5] + 2, 0, 0, 1));
    burst_start = cycle;
    wait_cycles(20);
    before_clear = error_count[5];
    clear_begin = cycle;
    axi_write(ADDR_ERRORS + 12'h14, 32'h0, 4'hF, resp_write);
    clear_end = cycle;
    after_response = error_count[5];
    drain(2000);
    burst_done = error_count[5];
    axi_read(ADDR_ERRORS + 12'h14, data, resp_read);
    $display("counter of tile 5 cleared in cycles %0d to %0d of a burst from cycle %0d: reads %0d, bounds %0d to %0d",
             clear_begin, clear_end, burst_start, data, burst_done - after_response, burst_done - before_clear);
    if (resp_write !== OKAY || resp_read !== OKAY || data > 32'(burst_done - before_clear)
        || data < 32'(burst_done - after_response) || data == 0)
      fail($sformatf("ERRORS after a clear during a burst reads %0d", data));
    error_count_known[5] = 0;

    // clearing ENABLE stops new descriptors, and blocks in flight complete
    randomise_traffic_settings(80);
    fork
      random_traffic(8, 3, 5);
      begin
        wait_cycles(150);
        set_enable(0);
        wait_cycles(200);
        set_enable(1);
      end
    join
    drain(6000);
    reg_check(ADDR_CTRL);

    // a picture width written during traffic changes whole blocks only
    geo_next = make_geometry(g.pic_width - 160, g.pic_height, g.stripe_first[0], g.stripe_first[1], g.stripe_first[2],
                             g.stripe_first[3], g.stripe_first[4], g.stripe_first[5], g.stripe_first[6],
                             g.stripe_first[7]);
    config_window = 1;
    fork
      for (int n = 0; n < 8; n++)
        for (int c = 0; c < CORES; c++)
          offer_q[c].push_back(make_offer(c, rng.range(g.pic_width - 260, g.pic_width + 10),
                                          rng.range(g.stripe_first[c], g.stripe_end(c) - 72), rng.range(1, 72),
                                          rng.range(1, 12), 1));
      begin
        wait_cycles(60);
        reg_write(ADDR_PIC_SIZE, {3'd0, 13'(geo_next.pic_height), 3'd0, 13'(geo_next.pic_width)});
        wait_cycles(10);
        geo = geo_next;
        config_window = 0;
        for (int c = 0; c < CORES; c++)
          for (int n = 0; n < 3; n++)
            offer_q[c].push_back(make_offer(c, rng.range(geo.pic_width - 100, geo.pic_width + 10),
                                            geo.stripe_first[c] + 10, rng.range(1, 72), 4, 1));
      end
    join
    drain(3000);
    $display("blocks around the width change: %0d with the old width, %0d with the new", variant_count[1],
             variant_count[2]);
    if (variant_count[1] == 0 || variant_count[2] == 0)
      fail("no block was served with one of the two widths");
    loose.delete();
    pictures.geo = geo;

    // status while only the segment port holds the tiles up
    set_traffic(100, 0);
    ready_percent[7] = 0;
    ready_percent[6] = 0;
    ready_percent[5] = 0;
    offer_q[7].push_back(make_offer(7, 40, g.stripe_first[7] + 20, 1, 1, 1));
    offer_q[6].push_back(make_offer(6, 96, g.stripe_first[6] + 20, 64, 4, 1));
    offer_q[5].push_back(make_offer(5, 160, g.stripe_first[5] - 12, 72, 16, 1));
    wait_cycles(80);
    reg_expect(ADDR_STATUS + 12'(4 * 7), 32'h1, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS + 12'(4 * 6), 32'h1, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS + 12'(4 * 5), 32'h5, 32'hFFFF_FFFF);
    ready_percent[7] = 100;
    ready_percent[6] = 100;
    ready_percent[5] = 100;
    drain(1000);
    final_register_check();

    held_count_cases();
    held_race_cases();
    final_register_check();
  endtask

  //--------------------------------------------------------------------------
  // Held-cycle count

  // The core reset drops every held read and restarts the count at tile 0.
  function automatic void held_reset();
    for (int c = 0; c < CORES; c++)
      for (int n = 0; n < held_release[c].size(); n++)
        if (held_release[c][n] < 0)
          held_release[c][n] = cycle;
    held_tile = 0;
    count_from_lo = cycle;
    count_from_hi = cycle;
  endfunction

  // Cycles of one tile's status_held pin at 1, from cycle first to cycle last, at
  // least or at most. The first read of a block is at the gate 1 to 7 cycles after
  // its descriptor, since a read that passes reaches the neighbour's store after 8,
  // so the pin is 1 from 2 to 8 cycles after it. The gate sees a release through two
  // registers, and the read has left the gate 4 cycles after the release is at the
  // ports, so the pin is 1 up to 2 to 4 cycles after it.
  function automatic int held_pins(int tile, int first, int last, bit most);
    int total;
    total = 0;
    for (int n = 0; n < held_accept[tile].size(); n++) begin
      int from;
      int to;
      int rise;
      int fall;
      rise = held_accept[tile][n] + (most ? 2 : 8);
      fall = held_release[tile][n] + (most ? 4 : 2);
      from = rise > first ? rise : first;
      to = held_release[tile][n] < 0 || fall > last ? last : fall;
      if (to >= from)
        total += to - from + 1;
    end
    return total;
  endfunction

  // Held cycles of one whole hold, less the cycles from its descriptor to its release
  function automatic int hold_offset(int tile, int count);
    int n;
    n = held_accept[tile].size() - 1;
    return count - (held_release[tile][n] - held_accept[tile][n]);
  endfunction

  // Owners build picture pic with no row complete, every other core has finished pic + 1
  function automatic void hold_pictures(int pic, bit owner[CORES]);
    for (int c = 0; c < CORES; c++) begin
      pictures.current_pic[c] = owner[c] ? pic : pic + 1;
      pictures.wm_row[c] = owner[c] ? geo.stripe_first[c] : geo.stripe_end(c);
    end
  endfunction

  // A crossing block of picture pic whose neighbour run waits for the owner
  task automatic offer_held_block(input int tile, input int owner, input int column);
    int taken;
    offer_t offer;
    taken = blocks_accepted[tile];
    if (owner < tile)
      offer = make_offer(tile, 32 * (column % (geo.words() - 2)), geo.stripe_first[tile] - 12, 32, 24, 1);
    else
      offer = make_offer(tile, 32 * (column % (geo.words() - 2)), geo.stripe_end(tile) - 12, 32, 24, 1);
    offer_q[tile].push_back(offer);
    while (blocks_accepted[tile] == taken)
      wait_cycles(1);
    held_accept[tile].push_back(accept_cycle[tile]);
    held_release[tile].push_back(-1);
    held_owner[tile].push_back(owner);
  endtask

  // The owner completes its picture, at the ports in the next cycle
  function automatic void release_owner(int owner);
    pictures.wm_row[owner] = geo.stripe_end(owner);
    for (int c = 0; c < CORES; c++)
      for (int n = 0; n < held_release[c].size(); n++)
        if (held_release[c][n] < 0 && held_owner[c][n] == owner)
          held_release[c][n] = cycle + 1;
  endfunction

  // Access to the held-cycle registers, with the model moved by what it restarts.
  // The core domain serves an access after its last handshake and before its
  // response, which bounds the service cycle.
  task automatic held_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                            input logic [1:0] want = OKAY);
    logic [1:0] resp;
    int first;
    int last;
    axi_write(addr, data, strobe, resp);
    first = aw_cycle > w_cycle ? aw_cycle : w_cycle;
    last = b_first_cycle;
    if (resp !== want)
      fail($sformatf("write of %08h with strobes %b to %03h answered %0d, expected %0d", data, strobe, addr, resp,
                     want));
    if (resp !== OKAY)
      return;
    if (addr == ADDR_HELD_SELECT && strobe[0]) begin
      held_tile = data[2:0];
      count_from_lo = first;
      count_from_hi = last;
    end else if (addr == ADDR_HELD_CYCLES && strobe != 4'h0) begin
      count_from_lo = first - 2;
      count_from_hi = last - 2;
    end
  endtask

  task automatic held_count(input string what, output logic [31:0] data);
    logic [1:0] resp;
    int low;
    int high;
    axi_read(ADDR_HELD_CYCLES, data, resp);
    low = held_pins(held_tile, count_from_hi, ar_cycle - 3, 0);
    high = held_pins(held_tile, count_from_lo, r_first_cycle - 3, 1);
    if (resp !== OKAY)
      fail($sformatf("%s: read of HELD_CYCLES answered %0d", what, resp));
    else if (data < 32'(low) || data > 32'(high))
      fail($sformatf("%s: HELD_CYCLES of tile %0d reads %0d, expected %0d to %0d", what, held_tile, data, low,
                     high));
  endtask

  task automatic held_check(input string what);
    logic [31:0] data;
    held_count(what, data);
  endtask

  task automatic held_select_check();
    reg_expect(ADDR_HELD_SELECT, 32'(held_tile), 32'hFFFF_FFFF);
  endtask

  // Reads held at tiles 1, 3, 5 and 7 for different times, with each tile selected in
  // turn, then a select change to a tile never held, then patterns and strobes
  task automatic held_count_cases();
    int order[5] = '{3, 1, 7, 5, 2};
    int release_at[CORES];
    bit released[CORES];
    int offset;
    bit offset_known;
    bit owner[CORES];
    int pic;
    logic [31:0] data;
    logic [31:0] earlier;
    auto_pictures = 0;
    set_traffic(100, 0);
    for (int c = 0; c < CORES; c++)
      owner[c] = c % 2 == 0;
    offset_known = 0;

    pic = latest_picture() + 1;
    foreach (order[e]) begin
      hold_pictures(pic, owner);
      wait_cycles(10);
      held_write(ADDR_HELD_SELECT, 32'(order[e]), 4'h1);
      held_select_check();
      held_check("before the holds");
      for (int c = 1; c < CORES; c += 2) begin
        offer_held_block(c, c - 1, 8 * e + c);
        release_at[c] = cycle + 60 + 29 * ((c + e) % 4);
        released[c] = 0;
      end

      // during the holds, and once each owner completes
      held_check("while held");
      for (int step = 0; step < 200; step++) begin
        for (int c = 1; c < CORES; c += 2)
          if (cycle >= release_at[c] && !released[c]) begin
            release_owner(c - 1);
            released[c] = 1;
          end
        wait_cycles(1);
        if (step == 70)
          held_check("while partly released");
      end
      drain(1000);
      held_count("after the holds", data);
      if (held_tile % 2 == 1)
        $display("tile %0d selected: %0d held cycles, %0d cycles from its descriptor to its release", held_tile, data,
                 data - hold_offset(held_tile, data));
      else
        $display("tile %0d selected: %0d held cycles", held_tile, data);

      // the lag is the same for every tile, so every whole hold gives the same offset
      if (held_tile % 2 == 1) begin
        if (offset_known && hold_offset(held_tile, data) != offset)
          fail($sformatf("tile %0d: %0d held cycles, %0d from its descriptor to its release, where tile %0d gave %0d",
                         held_tile, data, data - hold_offset(held_tile, data), order[0], offset));
        offset = hold_offset(held_tile, data);
        offset_known = 1;
      end
      pic += 2;
    end

    // tile 3 held in every cycle, then tile 6, never held, selected: reads of 0
    owner = '{0, 0, 1, 0, 0, 0, 0, 0};
    hold_pictures(pic, owner);
    wait_cycles(10);
    held_write(ADDR_HELD_SELECT, 32'h3, 4'hF);
    offer_held_block(3, 2, 40);
    wait_cycles(60);
    held_check("tile 3 held");
    held_write(ADDR_HELD_SELECT, 32'h6, 4'hF);
    reg_expect(ADDR_HELD_CYCLES, 32'h0, 32'hFFFF_FFFF);
    wait_cycles(40);
    reg_expect(ADDR_HELD_CYCLES, 32'h0, 32'hFFFF_FFFF);
    held_select_check();
    held_write(ADDR_HELD_SELECT, 32'h3, 4'hF);
    held_check("tile 3 selected again");
    wait_cycles(50);
    held_check("tile 3 selected again, later");

    // a pattern written to HELD_CYCLES clears it, and reads give the count since
    for (int strobe = 0; strobe < 16; strobe++) begin
      wait_cycles(30);
      held_count("before a write to HELD_CYCLES", earlier);
      held_write(ADDR_HELD_CYCLES, 32'hA5C3_96E1 ^ {4{8'(strobe * 37)}}, 4'(strobe));
      held_count($sformatf("after a write to HELD_CYCLES with strobes %b", 4'(strobe)), data);
      if (data == (32'hA5C3_96E1 ^ {4{8'(strobe * 37)}}))
        fail("HELD_CYCLES reads back the pattern written");
      if (strobe == 0 && data <= earlier)
        fail($sformatf("a write with no strobe cleared HELD_CYCLES: %0d after %0d", data, earlier));
    end

    // the same with tile 6, never held, selected: reads of 0
    held_write(ADDR_HELD_SELECT, 32'h6, 4'h1);
    for (int n = 0; n < 4; n++) begin
      held_write(ADDR_HELD_CYCLES, 32'h3C96_E1A5 << n, 4'h1 << n);
      held_count("after a pattern written with tile 6 selected", data);
      if (data == 32'h3C96_E1A5 << n)
        fail("HELD_CYCLES reads back the pattern written");
    end

    // HELD_SELECT keeps bits 2:0, and only a strobe on byte 0 writes it
    for (int n = 0; n < 8; n++) begin
      held_write(ADDR_HELD_SELECT, 32'h9E37_79B8 * (n + 5) & 32'hFFFF_FFF8 | 32'(n), 4'hF);
      held_select_check();
      held_check("after a select write with all strobes");
    end
    held_write(ADDR_HELD_SELECT, 32'hFFFF_FFFB, 4'h1);
    held_select_check();
    wait_cycles(100);
    for (int strobe = 2; strobe < 16; strobe += 2) begin
      held_write(ADDR_HELD_SELECT, 32'hFFFF_FFFC | 32'(strobe), 4'(strobe));
      held_select_check();
      held_check($sformatf("after a select write with strobes %b", 4'(strobe)));
    end

    // writes to the other core-domain registers leave both
    wait_cycles(40);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFD, 4'hF);
    held_select_check();
    held_check("after a write to CTRL");
    reg_write(ADDR_PIC_SIZE, shadow_pic_size | 32'hE000_E000, 4'hF);
    held_select_check();
    held_check("after a write to PIC_SIZE");
    for (int c = 0; c < CORES; c++) begin
      reg_write(ADDR_STRIPE_FIRST + 12'(4 * c), shadow_stripe[c] | 32'hFFFF_E000, 4'hF);
      reg_write(ADDR_STATUS + 12'(4 * c), 32'hFFFF_FFFC, 4'hF);
      reg_write(ADDR_ERRORS + 12'(4 * c), 32'hFFFF_FFFC, 4'h1);
      held_select_check();
      held_check($sformatf("after writes to the registers of tile %0d", c));
    end

    // read and clear offered together: the write goes first
    begin
      logic [1:0] resp_write;
      logic [1:0] resp_read;
      int first;
      int last;
      fork
        axi_write(ADDR_HELD_CYCLES, 32'hFFFF_FFFF, 4'hF, resp_write);
        axi_read(ADDR_HELD_CYCLES, data, resp_read);
      join
      first = aw_cycle > w_cycle ? aw_cycle : w_cycle;
      last = b_first_cycle;
      count_from_lo = first - 2;
      count_from_hi = last - 2;
      if (resp_write !== OKAY || resp_read !== OKAY || data > 32'(held_pins(3, first - 2, r_first_cycle - 3, 1)))
        fail($sformatf("clear and read together: read %0d (%0d), more than the %0d cycles since the clear", data,
                       resp_read, held_pins(3, first - 2, r_first_cycle - 3, 1)));
    end
    // read, then clear: the read gives the count before the clear
    wait_cycles(40);
    held_count("read before a clear", earlier);
    held_write(ADDR_HELD_CYCLES, 32'h0, 4'h8);
    held_count("after the clear", data);
    if (data >= earlier)
      fail($sformatf("clear after a read: %0d, then %0d", earlier, data));

    release_owner(2);
    drain(1000);
    held_check("after the release");
    wait_cycles(30);
    held_check("after the release, later");
  endtask

  // A clear, and then a select write, racing the last held cycle: the release moves by one
  // cycle a pass against the write, so one pass meets the clearing cycle.
  task automatic held_race_cases();
    bit owner[CORES];
    int pic;
    int counts[2][16];
    int first_one[2];
    string name;
    auto_pictures = 0;
    set_traffic(100, 0);
    owner = '{0, 0, 1, 0, 0, 0, 0, 0};
    pic = latest_picture() + 1;
    held_write(ADDR_HELD_SELECT, 32'h3, 4'h1);

    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 0)
        name = "clear";
      else
        name = "select";
      first_one[kind] = -1;
      for (int d = 0; d < 16; d++) begin
        logic [31:0] data;
        hold_pictures(pic, owner);
        wait_cycles(10);
        offer_held_block(3, 2, 5 + d + 16 * kind);
        wait_cycles(20);
        @(posedge axi_clk);
        @(negedge clk);
        fork
          if (kind == 0)
            held_write(ADDR_HELD_CYCLES, 32'h0, 4'hF);
          else
            held_write(ADDR_HELD_SELECT, 32'h3, 4'h1);
          begin
            wait_cycles(d);
            release_owner(2);
          end
        join
        drain(1000);
        held_count($sformatf("%s with the release %0d cycles after the write", name, d), data);
        counts[kind][d] = data;
        if (data == 1 && first_one[kind] < 0)
          first_one[kind] = d;
        if (d > 0 && counts[kind][d] != counts[kind][d - 1] && counts[kind][d] != counts[kind][d - 1] + 1)
          fail($sformatf("%s: a release one cycle later moved the count from %0d to %0d", name, counts[kind][d - 1],
                         data));
        pic += 2;
      end
      $display("%s against the release: counts %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               name, counts[kind][0], counts[kind][1], counts[kind][2], counts[kind][3],
               counts[kind][4], counts[kind][5], counts[kind][6], counts[kind][7], counts[kind][8], counts[kind][9],
               counts[kind][10], counts[kind][11], counts[kind][12], counts[kind][13], counts[kind][14],
               counts[kind][15]);
      if (first_one[kind] < 0 || counts[kind][0] != 0)
        fail($sformatf("%s: no pass left the count at exactly 1 after a pass at 0", name));
    end

    // Both writes take the same path and are offered alike, so they are served alike. A clear
    // keeps two cycles more than a select write, which drops what is on its way.
    if (first_one[0] >= 0 && first_one[1] >= 0 && first_one[1] - first_one[0] != 2)
      fail($sformatf("first count of 1 with the release %0d cycles after a clear and %0d after a select write, expected 2 apart",
                     first_one[0], first_one[1]));
  endtask

  // Each domain's reset alone in mid-count, and the accesses around it
  task automatic held_reset_cases();
    bit owner[CORES];
    int pic;
    int answered[2];
    int offset;
    int rise_edge;
    logic [33:0] beat;
    logic [31:0] data;
    auto_pictures = 0;
    set_traffic(100, 0);
    owner = '{0, 0, 1, 0, 0, 0, 0, 0};
    pic = latest_picture() + 1;

    // core reset while tile 3 is held and counted, with accesses through and after it
    answered = '{0, 0};
    rready_percent = 100;
    for (int delay = 0; delay < 10; delay++) begin
      hold_pictures(pic, owner);
      wait_cycles(10);
      held_write(ADDR_HELD_SELECT, 32'h3, 4'h1);
      offer_held_block(3, 2, 4 + delay);
      wait_cycles(30 + delay);
      held_check("before the core reset");
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 0;
      wait_cycles(6);
      held_write(ADDR_HELD_SELECT, 32'h5, 4'hF, SLVERR);
      held_write(ADDR_HELD_CYCLES, 32'h0, 4'hF, SLVERR);
      reg_expect(ADDR_HELD_CYCLES, 0, 0, SLVERR);
      reg_expect(ADDR_HELD_SELECT, 0, 0, SLVERR);
      pictures_at_rest(pic + 1);
      @(posedge axi_clk);
      #(period_ns * 0.5);
      ar_q.push_back(delay % 2 == 0 ? ADDR_HELD_CYCLES : ADDR_HELD_SELECT);
      repeat (delay) @(posedge clk);
      #(period_ns * 0.6);
      rst_n = 1;
      axi_wait_response(0);
      beat = r_q.pop_front();
      if (beat[33:32] === SLVERR)
        answered[1]++;
      else if (beat === {OKAY, 32'h0})
        answered[0]++;
      else
        fail($sformatf("read of %s at the end of a core reset (pin up %0d cycles after the read) gave %08h (%0d)",
                       delay % 2 == 0 ? "HELD_CYCLES" : "HELD_SELECT", delay, beat[31:0], beat[33:32]));
      wait_cycles(6);
      reg_expect(ADDR_HELD_SELECT, 32'h0, 32'hFFFF_FFFF);
      held_check("after the core reset");
      pic += 2;
    end
    $display("reads of the held-cycle registers at the end of a core reset: %0d OKAY, %0d SLVERR", answered[0],
             answered[1]);
    if (answered[0] == 0 || answered[1] == 0)
      fail("the reads did not span the end of the core reset");
    rready_percent = 70;

    // tile 0 held since the reset ended is counted with no select write
    owner = '{0, 1, 0, 0, 0, 0, 0, 0};
    hold_pictures(pic, owner);
    wait_cycles(10);
    offer_held_block(0, 1, 30);
    wait_cycles(40);
    held_check("tile 0 held after the core reset");
    release_owner(1);
    drain(1000);
    held_count("tile 0 released", data);
    offset = hold_offset(0, data);
    pic += 2;

    // AXI reset while tile 3 is held and counted: the count goes on, and the read offered
    // through the reset is taken at the third edge and reads the count so far
    owner = '{0, 0, 1, 0, 0, 0, 0, 0};
    hold_pictures(pic, owner);
    wait_cycles(10);
    held_write(ADDR_HELD_SELECT, 32'h3, 4'h1);
    offer_held_block(3, 2, 50);
    for (int pass = 0; pass < 3; pass++) begin
      wait_cycles(30);
      held_check("before the AXI reset");
      @(posedge axi_clk);
      #(period_ns * 0.35);
      axi_rst_n = 0;
      wait_cycles(12);
      r_q.delete();
      ar_q.push_back(pass == 1 ? ADDR_HELD_SELECT : ADDR_HELD_CYCLES);
      rise_edge = axi_edge;
      axi_rst_n = 1;
      axi_wait_response(0);
      beat = r_q.pop_front();
      if (ar_taken_edge != rise_edge + 2)
        fail($sformatf("read taken at AXI edge %0d after the reset pin rose, expected the third",
                       ar_taken_edge - rise_edge + 1));
      if (pass == 1) begin
        if (beat !== {OKAY, 32'h3})
          fail($sformatf("first read of HELD_SELECT after the AXI reset gave %08h (%0d)", beat[31:0], beat[33:32]));
      end else if (beat[33:32] !== OKAY
                   || beat[31:0] < 32'(held_pins(3, count_from_hi, ar_cycle - 3, 0))
                   || beat[31:0] > 32'(held_pins(3, count_from_lo, r_first_cycle - 3, 1)))
        fail($sformatf("first read of HELD_CYCLES after the AXI reset gave %0d (%0d), expected %0d to %0d",
                       beat[31:0], beat[33:32], held_pins(3, count_from_hi, ar_cycle - 3, 0),
                       held_pins(3, count_from_lo, r_first_cycle - 3, 1)));
      held_check("after the AXI reset");
    end
    release_owner(2);
    drain(1000);
    held_count("after the release", data);

    // the lag is the same for every tile, and the AXI reset took no cycle from the count
    if (hold_offset(3, data) != offset)
      fail($sformatf("tile 3: %0d held cycles through the AXI resets, %0d from its descriptor to its release, where tile 0 gave an offset of %0d",
                     data, data - hold_offset(3, data), offset));
  endtask

  // The held-cycle cases, each on a fresh bring-up. The registers and corereset runs
  // make the same cases after their own.
  task automatic run_held_count();
    bring_up(geometry_8k());
    reg_expect(ADDR_HELD_SELECT, 32'h0, 32'hFFFF_FFFF);
    reg_expect(ADDR_HELD_CYCLES, 32'h0, 32'hFFFF_FFFF);
    held_count_cases();
    final_register_check();
  endtask

  task automatic run_held_race();
    bring_up(geometry_8k());
    held_race_cases();
    final_register_check();
  endtask

  task automatic run_held_reset();
    bring_up(geometry_8k());
    held_reset_cases();
    final_register_check();
  endtask

  //--------------------------------------------------------------------------

  initial begin : watchdog
    max_cycles = 20000;
    wait (cycle > max_cycles);
    fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    rst_n = 0;
    axi_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    fetch_valid = '0;
    fetch_x = '0;
    fetch_y = '0;
    fetch_width = '0;
    fetch_height = '0;
    fetch_slot = '0;
    fetch_pic = '0;
    seg_ready = '0;
    store_rsp_data = '0;
    wm_pic = '0;
    wm_row = '0;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;

    cycle = 0;
    errors = 0;
    fetch_blocked = 1;
    traffic_stop = 0;
    pending_total = 0;
    wm_ring_from = 2;
    auto_pictures = 0;
    wm_rate = 0;
    start_rate = 0;
    window_open = 0;
    window_first = 0;
    partner_only = 0;
    config_window = 0;
    for (int v = 0; v < 3; v++)
      variant_count[v] = 0;
    rotation_store = -1;
    rotation_last = -1;
    rotation_checked = 0;
    rotation_kept = 0;
    request_latency_max = 0;
    request_latency_min = 1000;
    return_latency_min = 1000;
    request_latency_count = 0;
    return_latency_max = 0;
    return_latency_count = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    held_tile = 0;
    count_from_lo = 0;
    count_from_hi = 0;
    aw_cycle = 0;
    w_cycle = 0;
    ar_cycle = 0;
    b_first_cycle = 0;
    r_first_cycle = 0;
    b_waiting = 0;
    r_waiting = 0;
    core_judge = 0;
    axi_low_edges = 0;
    axi_high_edges = 0;
    axi_judge = 0;
    axi_edge = 0;
    aw_taken = 0;
    ar_taken = 0;
    aw_taken_edge = 0;
    ar_taken_edge = 0;
    bready_percent = 70;
    rready_percent = 70;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    last_bvalid = 0;
    last_bready = 0;
    last_bresp = 0;
    last_rvalid = 0;
    last_rready = 0;
    last_r = 0;
    shadow_ctrl = 0;
    shadow_pic_size = 0;
    for (int c = 0; c < CORES; c++) begin
      shadow_stripe[c] = 0;
      offering[c] = 0;
      ready_percent[c] = 100;
      gap_percent[c] = 0;
      segments_seen[c] = 0;
      blocks_accepted[c] = 0;
      first_segment_cycle[c] = 0;
      accept_cycle[c] = 0;
      last_segment_cycle[c] = 0;
      error_count[c] = 0;
      error_count_known[c] = 1;
      window_segments[c] = 0;
      track_active[c] = 0;
      track_accepted[c] = 0;
      track_owner[c] = 0;
      track_first_seen[c] = 0;
      response_due[c] = 0;
      for (int r = 0; r < 3; r++)
        pending_pair[c][r] = 0;
      segment_waiting[c] = 0;
      waiting_segment[c] = '0;
      response_word[c] = '0;
      for (int i = 0; i < 16; i++) begin
        wm_pic_ring[c][i] = 0;
        wm_row_ring[c][i] = 0;
      end
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rate_floor=%d", rate_floor))
      rate_floor = 990;
    rng = new(seed);
    pictures = new();
    expected = new();
    pictures.seed = seed * 32'h0101_0101;
    expected.seed = pictures.seed;
    geo = geometry_8k();
    pictures.geo = geo;
    pictures_at_rest(FIRST_PIC);
    $display("run %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "neighbour": run_neighbour();
      "share": run_share();
      "backtoback": run_backtoback();
      "random": run_random(seed % 3 == 1 ? geometry_8k() : (seed % 3 == 2 ? geometry_uneven() : geometry_wide()),
                           seed % 3 == 0 ? 25 : 30, seed % 3 == 0 ? 30 : 60);
      "edges": run_edges();
      "watermark": run_watermark();
      "corereset": run_core_reset();
      "axireset": run_axi_reset();
      "registers": run_registers();
      "heldcount": run_held_count();
      "heldrace": run_held_race();
      "heldreset": run_held_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    end_run();
  end

endmodule
