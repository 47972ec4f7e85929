diff -ruN a/rtl/top/axi_interface.sv b/rtl/top/axi_interface.sv
--- a/rtl/top/axi_interface.sv
+++ b/rtl/top/axi_interface.sv
@@ -35,6 +35,7 @@
   output logic [4:0]  access_index,
   output logic [31:0] access_wdata,
   output logic [3:0]  access_wstrb,
+  output logic        access_held,
   input  logic        access_ack,
   input  logic [31:0] access_rdata
 );
@@ -75,6 +76,24 @@
     end
   end
 
+  // held-cycle registers
+  logic [1:0] aw_seen;
+  logic [1:0] ar_seen;
+  logic [9:0] aw_view;
+  logic [9:0] ar_view;
+
+  held_address u_held_address (
+    .aw_addr      (aw_addr),
+    .ar_addr      (ar_addr),
+    .access_write (access_write),
+    .aw_seen      (aw_seen),
+    .ar_seen      (ar_seen),
+    .access_held  (access_held)
+  );
+
+  assign aw_view = {aw_addr[9:6], aw_seen, aw_addr[3:0]};
+  assign ar_view = {ar_addr[9:6], ar_seen, ar_addr[3:0]};
+
   // pick the next access
   logic       active;
   logic       write_pick;
@@ -85,7 +104,7 @@
   assign write_pick = aw_full & w_full;
   assign read_pick = ar_full & ~aw_full & ~w_full;
   assign start = ~active & (write_pick | read_pick);
-  assign pick_addr = write_pick ? aw_addr : ar_addr;
+  assign pick_addr = write_pick ? aw_view : ar_view;
 
   // address decode
   logic is_id;
diff -ruN a/rtl/top/axi_regs.sv b/rtl/top/axi_regs.sv
--- a/rtl/top/axi_regs.sv
+++ b/rtl/top/axi_regs.sv
@@ -44,6 +44,7 @@
   logic [4:0]  access_index;
   logic [31:0] access_wdata;
   logic [3:0]  access_wstrb;
+  logic        access_held;
   logic        access_ack;
   logic [31:0] access_rdata;
 
@@ -73,6 +74,7 @@
     .access_index (access_index),
     .access_wdata (access_wdata),
     .access_wstrb (access_wstrb),
+    .access_held  (access_held),
     .access_ack   (access_ack),
     .access_rdata (access_rdata)
   );
@@ -85,6 +87,7 @@
     .access_index   (access_index),
     .access_wdata   (access_wdata),
     .access_wstrb   (access_wstrb),
+    .access_held    (access_held),
     .access_ack     (access_ack),
     .access_rdata   (access_rdata),
     .status_busy    (status_busy),
diff -ruN a/rtl/top/held_address.sv b/rtl/top/held_address.sv
--- a/rtl/top/held_address.sv
+++ b/rtl/top/held_address.sv
@@ -0,0 +1,28 @@
+// Address view of the held-cycle registers on the AXI side. HELD_SELECT and
+// HELD_CYCLES (words 32 and 33) are shown to the released decode as words 16
+// and 17, which it already sends to the core domain, and access_held tells
+// the register file which of the two it is serving.
+
+module held_address (
+  input  logic [9:0] aw_addr,
+  input  logic [9:0] ar_addr,
+  input  logic       access_write,
+  output logic [1:0] aw_seen,
+  output logic [1:0] ar_seen,
+  output logic       access_held
+);
+
+  logic aw_held;
+  logic ar_held;
+
+  assign aw_held = aw_addr[9:1] == 9'd16;
+  assign ar_held = ar_addr[9:1] == 9'd16;
+
+  // bits 5:4 of the word address as the decode sees them
+  assign aw_seen = aw_held ? 2'b01 : aw_addr[5:4];
+  assign ar_seen = ar_held ? 2'b01 : ar_addr[5:4];
+
+  // The address registers hold still while their access is served.
+  assign access_held = access_write ? aw_held : ar_held;
+
+endmodule
diff -ruN a/rtl/top/held_counter.sv b/rtl/top/held_counter.sv
--- a/rtl/top/held_counter.sv
+++ b/rtl/top/held_counter.sv
@@ -0,0 +1,93 @@
+// Held-cycle count of one selected tile, in the core domain. The selected
+// tile's STATUS held bit is registered once here, at the north end of the
+// column, and each registered 1 adds one to a saturating count. A write to
+// HELD_SELECT clears that register and the count, so a count always belongs
+// to one tile. The read value is merged into the read-data register's next
+// value, so that the released read multiplexer stays as it is.
+
+module held_counter (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  // the top's STATUS held bit of each tile
+  input  logic [7:0]  status_held,
+
+  // the access being served by the register file
+  input  logic        req,
+  input  logic        ack,
+  input  logic        write,
+  input  logic        access_held,
+  input  logic        index_low,
+  input  logic [2:0]  wdata,
+  input  logic [3:0]  wstrb,
+
+  // read-data register: its next value without and with these registers
+  input  logic [31:0] read_kept,
+  output logic [31:0] read_next
+);
+
+  // access capture
+  logic held_access;
+
+  always_ff @(posedge clk) begin
+    held_access <= access_held;
+  end
+
+  // decode
+  logic serve;
+  logic write_select;
+  logic write_clear;
+  logic read_held;
+
+  assign serve = req & ~ack & held_access;
+  assign write_select = serve & write & ~index_low & wstrb[0];
+  assign write_clear = serve & write & index_low & (wstrb != 4'd0);
+  assign read_held = serve & ~write;
+
+  // select
+  logic [2:0] select;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      select <= 3'd0;
+    end else if (write_select) begin
+      select <= wdata;
+    end
+  end
+
+  // registered held bit of the selected tile
+  logic held;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held <= 1'b0;
+    end else if (write_select) begin
+      held <= 1'b0;
+    end else begin
+      held <= status_held[select];
+    end
+  end
+
+  // count
+  // A clearing write that meets a held cycle leaves 1, as the error counters do.
+  logic [31:0] count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count <= '0;
+    end else if (write_select) begin
+      count <= '0;
+    end else if (write_clear) begin
+      count <= {31'd0, held};
+    end else if (held && count != '1) begin
+      count <= count + 32'd1;
+    end
+  end
+
+  // read merge
+  logic [31:0] read_value;
+
+  assign read_value = index_low ? count : {29'd0, select};
+  assign read_next = read_held ? read_value : read_kept;
+
+endmodule
diff -ruN a/rtl/top/register_file.sv b/rtl/top/register_file.sv
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -1,4 +1,5 @@
-// Core-domain registers: configuration, tile status and error counters.
+// Core-domain registers: configuration, tile status, error counters and the
+// held-cycle count.
 // The AXI side raises access_req with a held payload. We register both on clk
 // first, so that every path from axi_clk is a plain flop-to-flop path, then
 // serve the access once and return an acknowledge that follows the request.
@@ -15,6 +16,7 @@
   input  logic [4:0]   access_index,
   input  logic [31:0]  access_wdata,
   input  logic [3:0]   access_wstrb,
+  input  logic         access_held,
   output logic         access_ack,
   output logic [31:0]  access_rdata,
 
@@ -197,10 +199,33 @@
     end
   end
 
+  logic [31:0] read_kept;
+  logic [31:0] read_next;
+  logic [7:0]  held_status;
+
+  assign read_kept = (serve && !write) ? read_value : access_rdata;
+
+  for (genvar c = 0; c < 8; c++) begin : g_held_status
+    assign held_status[c] = status[c][1];
+  end
+
+  held_counter u_held_counter (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .status_held (held_status),
+    .req         (req),
+    .ack         (ack),
+    .write       (write),
+    .access_held (access_held),
+    .index_low   (index[0]),
+    .wdata       (wdata[2:0]),
+    .wstrb       (wstrb),
+    .read_kept   (read_kept),
+    .read_next   (read_next)
+  );
+
   always_ff @(posedge clk) begin
-    if (serve && !write) begin
-      access_rdata <= read_value;
-    end
+    access_rdata <= read_next;
   end
 
   // per-tile copies
diff -ruN a/rtl/top.f b/rtl/top.f
--- a/rtl/top.f
+++ b/rtl/top.f
@@ -5,7 +5,9 @@
 rtl/top/spine_link.sv
 rtl/top/spine.sv
 rtl/top/watermark_regs.sv
+rtl/top/held_counter.sv
 rtl/top/register_file.sv
+rtl/top/held_address.sv
 rtl/top/axi_interface.sv
 rtl/top/axi_regs.sv
 rtl/top/stitch_top.sv
diff -ruN a/tb/held_counter_tb.sv b/tb/held_counter_tb.sv
--- a/tb/held_counter_tb.sv
+++ b/tb/held_counter_tb.sv
@@ -0,0 +1,178 @@
+// Saturation of the held-cycle count, with the count deposited near all ones
+`timescale 1ns/1ps
+
+module held_counter_tb;
+
+  logic        clk;
+  logic        rst_n;
+  logic [7:0]  status_held;
+  logic        req;
+  logic        ack;
+  logic        write;
+  logic        access_held;
+  logic        index_low;
+  logic [2:0]  wdata;
+  logic [3:0]  wstrb;
+  logic [31:0] read_kept;
+  logic [31:0] read_next;
+
+  int errors;
+  int cycle;
+
+  held_counter dut (.*);
+
+  initial begin
+    clk = 0;
+    forever #0.5 clk = !clk;
+  end
+
+  always @(posedge clk)
+    cycle++;
+
+  function automatic void fail(string message);
+    errors++;
+    $display("ERROR cycle %0d: %s", cycle, message);
+  endfunction
+
+  // one access served in the next cycle, with the request and acknowledge of the register file
+  task automatic serve(input bit is_write, input bit low, input logic [2:0] data, input logic [3:0] strobe);
+    @(negedge clk);
+    req = 1;
+    ack = 0;
+    write = is_write;
+    index_low = low;
+    wdata = data;
+    wstrb = strobe;
+    access_held = 1;
+    @(negedge clk);
+    access_held = 0;
+    @(negedge clk);
+    req = 0;
+  endtask
+
+  // count as a read of HELD_CYCLES returns it
+  task automatic read_count(output logic [31:0] value);
+    @(negedge clk);
+    req = 1;
+    ack = 0;
+    write = 0;
+    index_low = 1;
+    access_held = 1;
+    @(negedge clk);
+    access_held = 0;
+    value = read_next;
+    req = 0;
+    @(negedge clk);
+  endtask
+
+  task automatic deposit(input logic [31:0] value);
+    @(negedge clk);
+    dut.count = value;
+  endtask
+
+  task automatic expect_count(input logic [31:0] want, input string what);
+    logic [31:0] value;
+    read_count(value);
+    if (value !== want)
+      fail($sformatf("%s: count %08h, expected %08h", what, value, want));
+  endtask
+
+  initial begin
+    logic [31:0] value;
+    logic [31:0] last;
+    errors = 0;
+    cycle = 0;
+    rst_n = 0;
+    status_held = 8'h00;
+    req = 0;
+    ack = 0;
+    write = 0;
+    access_held = 0;
+    index_low = 0;
+    wdata = 0;
+    wstrb = 0;
+    read_kept = 32'h1234_5678;
+    repeat (4) @(negedge clk);
+    rst_n = 1;
+    serve(1, 0, 3'd5, 4'h1);
+
+    // held in every cycle from 16 below all ones: the count climbs, then stays
+    status_held = 8'h20;
+    repeat (4) @(negedge clk);
+    deposit(32'hFFFF_FFF0);
+    last = 32'hFFFF_FFF0;
+    for (int n = 0; n < 30; n++) begin
+      read_count(value);
+      if (value < last || value - last > 32'd3 || (last == 32'hFFFF_FFFF && value !== last))
+        fail($sformatf("count went from %08h to %08h while held", last, value));
+      last = value;
+    end
+    if (last !== 32'hFFFF_FFFF)
+      fail($sformatf("count %08h after 16 held cycles from FFFFFFF0", last));
+    repeat (20) @(negedge clk);
+    expect_count(32'hFFFF_FFFF, "saturated and still held");
+
+    // stays when the tile is no longer held
+    status_held = 8'h00;
+    repeat (6) @(negedge clk);
+    expect_count(32'hFFFF_FFFF, "saturated, tile idle");
+
+    // a clear leaves it at 0, or 1 with the tile held in the clearing cycle
+    serve(1, 1, 3'd0, 4'h2);
+    expect_count(32'h0, "cleared from saturation, tile idle");
+    deposit(32'hFFFF_FFFF);
+    status_held = 8'h20;
+    repeat (6) @(negedge clk);
+    expect_count(32'hFFFF_FFFF, "deposited at all ones and held");
+    serve(1, 1, 3'd0, 4'h8);
+    status_held = 8'h00;
+    repeat (6) @(negedge clk);
+    read_count(value);
+    if (value === 32'hFFFF_FFFF || value > 32'd4)
+      fail($sformatf("count %08h after a clear from saturation", value));
+
+    // a select write from saturation restarts the count at 0
+    deposit(32'hFFFF_FFFF);
+    status_held = 8'h20;
+    repeat (4) @(negedge clk);
+    serve(1, 0, 3'd2, 4'h1);
+    repeat (6) @(negedge clk);
+    expect_count(32'h0, "select of an idle tile from saturation");
+    serve(1, 0, 3'd5, 4'h1);
+    repeat (10) @(negedge clk);
+    read_count(value);
+    if (value === 32'hFFFF_FFFF || value > 32'd12)
+      fail($sformatf("count %08h after a select write from saturation", value));
+
+    // near all ones without a hold it holds still
+    status_held = 8'h00;
+    repeat (6) @(negedge clk);
+    deposit(32'hFFFF_FFFE);
+    repeat (10) @(negedge clk);
+    expect_count(32'hFFFF_FFFE, "one below all ones, tile idle");
+    status_held = 8'hDF;
+    repeat (10) @(negedge clk);
+    expect_count(32'hFFFF_FFFE, "other tiles held");
+
+    // no access served: the read data register keeps its own next value
+    @(negedge clk);
+    if (read_next !== read_kept)
+      fail($sformatf("read data %08h with no access served, expected %08h", read_next, read_kept));
+
+    if (errors == 0)
+      $display("BENCH PASS");
+    else begin
+      $display("%0d errors", errors);
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+  initial begin : watchdog
+    #5000;
+    $display("ERROR watchdog");
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/stitch_tb.sv b/tb/stitch_tb.sv
--- a/tb/stitch_tb.sv
+++ b/tb/stitch_tb.sv
@@ -16,6 +16,8 @@
   localparam logic [11:0] ADDR_STRIPE_FIRST = 12'h010;
   localparam logic [11:0] ADDR_STATUS = 12'h040;
   localparam logic [11:0] ADDR_ERRORS = 12'h060;
+  localparam logic [11:0] ADDR_HELD_SELECT = 12'h080;
+  localparam logic [11:0] ADDR_HELD_CYCLES = 12'h084;
   localparam logic [31:0] ID_VALUE = 32'h5354_4331;
 
   localparam int FIRST_PIC = 253;
@@ -128,6 +130,7 @@
   int blocks_accepted[CORES];
   int last_segment_cycle[CORES];
   int first_segment_cycle[CORES];
+  int accept_cycle[CORES];
   int error_count[CORES];
   bit error_count_known[CORES];
   int outstanding_refs[int];
@@ -201,6 +204,18 @@
   logic [31:0] shadow_pic_size;
   logic [31:0] shadow_stripe[CORES];
 
+  // Held-cycle model: the cycles in which each tile's status_held pin is 1, as one
+  // interval for each held block that a run sets up, from the cycle in which its
+  // descriptor was accepted to the cycle in which the releasing watermark was at the
+  // ports (-1 while held). The first pin cycle that the count takes in is bounded by
+  // the service window of the access that restarted it.
+  int held_accept[CORES][$];
+  int held_release[CORES][$];
+  int held_owner[CORES][$];
+  int held_tile;
+  int count_from_lo;
+  int count_from_hi;
+
   // fault reporting
   function automatic void fail(string message);
     errors++;
@@ -271,6 +286,7 @@
     info.track = offer.track;
     block_q[tile].push_back(info);
     blocks_accepted[tile]++;
+    accept_cycle[tile] = cycle;
     if (block.error)
       error_count[tile]++;
     if (outstanding_refs.exists(tile * 65536 + int'(offer.content & 16'hFFFF)))
@@ -541,6 +557,8 @@
     end
     if (zero_check)
       core_judge = 1;
+    if (first_after_reset && !test_mode)
+      count_from_hi = cycle;
     if (rst_n && core_high_edges > 3)
       core_low_edges = 0;
 
@@ -582,8 +600,10 @@
         end
     end
 
-    if (!rst_n && core_low_edges == (test_mode ? 1 : 3))
+    if (!rst_n && core_low_edges == (test_mode ? 1 : 3)) begin
       flush_core();
+      held_reset();
+    end
 
     // store responses, two cycles after the request
     for (int s = 0; s < CORES; s++) begin
@@ -661,6 +681,15 @@
   int bready_percent;
   int rready_percent;
 
+  // clk cycles of the last handshakes and of the first cycle of each response
+  int aw_cycle;
+  int w_cycle;
+  int ar_cycle;
+  int b_first_cycle;
+  int r_first_cycle;
+  bit b_waiting;
+  bit r_waiting;
+
   // AXI side: reset behaviour and response rules
   int aw_count;
   int w_count;
@@ -734,6 +763,20 @@
 
     // master: transfers taken at this edge, once the reset has acted
     if (axi_judge && !zero_check) begin
+      int edge_cycle;
+      edge_cycle = $rtoi($realtime / period_ns);
+      if (axi_awvalid && axi_awready)
+        aw_cycle = edge_cycle;
+      if (axi_wvalid && axi_wready)
+        w_cycle = edge_cycle;
+      if (axi_arvalid && axi_arready)
+        ar_cycle = edge_cycle;
+      if (axi_bvalid && !b_waiting)
+        b_first_cycle = edge_cycle;
+      if (axi_rvalid && !r_waiting)
+        r_first_cycle = edge_cycle;
+      b_waiting = axi_bvalid && !axi_bready;
+      r_waiting = axi_rvalid && !axi_rready;
       if (axi_awvalid && axi_awready) begin
         void'(aw_q.pop_front());
         aw_taken++;
@@ -805,7 +848,7 @@
   endfunction
 
   function automatic bit is_mapped(logic [11:0] addr);
-    return addr < 12'h030 || (addr >= 12'h040 && addr < 12'h080);
+    return addr < 12'h030 || (addr >= 12'h040 && addr < 12'h088);
   endfunction
 
   // Register write that the core domain answers, with the shadow kept in step
@@ -2130,6 +2173,9 @@
     random_traffic(10, 4, 5);
     drain(6000);
     final_register_check();
+
+    held_reset_cases();
+    final_register_check();
   endtask
 
   task automatic run_axi_reset();
@@ -2233,7 +2279,7 @@
     logic [1:0] resp_write;
     logic [1:0] resp_read;
     logic [31:0] data;
-    logic [11:0] unmapped[6] = '{12'h030, 12'h03C, 12'h080, 12'h0FC, 12'h400, 12'hFFC};
+    logic [11:0] unmapped[6] = '{12'h030, 12'h03C, 12'h088, 12'h0FC, 12'h400, 12'hFFC};
     int base;
     int burst_start;
     int burst_done;
@@ -2464,6 +2510,505 @@
     ready_percent[5] = 100;
     drain(1000);
     final_register_check();
+
+    held_count_cases();
+    held_race_cases();
+    final_register_check();
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Held-cycle count
+
+  // The core reset drops every held read and restarts the count at tile 0.
+  function automatic void held_reset();
+    for (int c = 0; c < CORES; c++)
+      for (int n = 0; n < held_release[c].size(); n++)
+        if (held_release[c][n] < 0)
+          held_release[c][n] = cycle;
+    held_tile = 0;
+    count_from_lo = cycle;
+    count_from_hi = cycle;
+  endfunction
+
+  // Cycles of one tile's status_held pin at 1, from cycle first to cycle last, at
+  // least or at most. The first read of a block is at the gate 1 to 7 cycles after
+  // its descriptor, since a read that passes reaches the neighbour's store after 8,
+  // so the pin is 1 from 2 to 8 cycles after it. The gate sees a release through two
+  // registers, and the read has left the gate 4 cycles after the release is at the
+  // ports, so the pin is 1 up to 2 to 4 cycles after it.
+  function automatic int held_pins(int tile, int first, int last, bit most);
+    int total;
+    total = 0;
+    for (int n = 0; n < held_accept[tile].size(); n++) begin
+      int from;
+      int to;
+      int rise;
+      int fall;
+      rise = held_accept[tile][n] + (most ? 2 : 8);
+      fall = held_release[tile][n] + (most ? 4 : 2);
+      from = rise > first ? rise : first;
+      to = held_release[tile][n] < 0 || fall > last ? last : fall;
+      if (to >= from)
+        total += to - from + 1;
+    end
+    return total;
+  endfunction
+
+  // Held cycles of one whole hold, less the cycles from its descriptor to its release
+  function automatic int hold_offset(int tile, int count);
+    int n;
+    n = held_accept[tile].size() - 1;
+    return count - (held_release[tile][n] - held_accept[tile][n]);
+  endfunction
+
+  // Owners build picture pic with no row complete, every other core has finished pic + 1
+  function automatic void hold_pictures(int pic, bit owner[CORES]);
+    for (int c = 0; c < CORES; c++) begin
+      pictures.current_pic[c] = owner[c] ? pic : pic + 1;
+      pictures.wm_row[c] = owner[c] ? geo.stripe_first[c] : geo.stripe_end(c);
+    end
+  endfunction
+
+  // A crossing block of picture pic whose neighbour run waits for the owner
+  task automatic offer_held_block(input int tile, input int owner, input int column);
+    int taken;
+    offer_t offer;
+    taken = blocks_accepted[tile];
+    if (owner < tile)
+      offer = make_offer(tile, 32 * (column % (geo.words() - 2)), geo.stripe_first[tile] - 12, 32, 24, 1);
+    else
+      offer = make_offer(tile, 32 * (column % (geo.words() - 2)), geo.stripe_end(tile) - 12, 32, 24, 1);
+    offer_q[tile].push_back(offer);
+    while (blocks_accepted[tile] == taken)
+      wait_cycles(1);
+    held_accept[tile].push_back(accept_cycle[tile]);
+    held_release[tile].push_back(-1);
+    held_owner[tile].push_back(owner);
+  endtask
+
+  // The owner completes its picture, at the ports in the next cycle
+  function automatic void release_owner(int owner);
+    pictures.wm_row[owner] = geo.stripe_end(owner);
+    for (int c = 0; c < CORES; c++)
+      for (int n = 0; n < held_release[c].size(); n++)
+        if (held_release[c][n] < 0 && held_owner[c][n] == owner)
+          held_release[c][n] = cycle + 1;
+  endfunction
+
+  // Access to the held-cycle registers, with the model moved by what it restarts.
+  // The core domain serves an access after its last handshake and before its
+  // response, which bounds the service cycle.
+  task automatic held_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
+                            input logic [1:0] want = OKAY);
+    logic [1:0] resp;
+    int first;
+    int last;
+    axi_write(addr, data, strobe, resp);
+    first = aw_cycle > w_cycle ? aw_cycle : w_cycle;
+    last = b_first_cycle;
+    if (resp !== want)
+      fail($sformatf("write of %08h with strobes %b to %03h answered %0d, expected %0d", data, strobe, addr, resp,
+                     want));
+    if (resp !== OKAY)
+      return;
+    if (addr == ADDR_HELD_SELECT && strobe[0]) begin
+      held_tile = data[2:0];
+      count_from_lo = first;
+      count_from_hi = last;
+    end else if (addr == ADDR_HELD_CYCLES && strobe != 4'h0) begin
+      count_from_lo = first - 2;
+      count_from_hi = last - 2;
+    end
+  endtask
+
+  task automatic held_count(input string what, output logic [31:0] data);
+    logic [1:0] resp;
+    int low;
+    int high;
+    axi_read(ADDR_HELD_CYCLES, data, resp);
+    low = held_pins(held_tile, count_from_hi, ar_cycle - 3, 0);
+    high = held_pins(held_tile, count_from_lo, r_first_cycle - 3, 1);
+    if (resp !== OKAY)
+      fail($sformatf("%s: read of HELD_CYCLES answered %0d", what, resp));
+    else if (data < 32'(low) || data > 32'(high))
+      fail($sformatf("%s: HELD_CYCLES of tile %0d reads %0d, expected %0d to %0d", what, held_tile, data, low,
+                     high));
+  endtask
+
+  task automatic held_check(input string what);
+    logic [31:0] data;
+    held_count(what, data);
+  endtask
+
+  task automatic held_select_check();
+    reg_expect(ADDR_HELD_SELECT, 32'(held_tile), 32'hFFFF_FFFF);
+  endtask
+
+  // Reads held at tiles 1, 3, 5 and 7 for different times, with each tile selected in
+  // turn, then a select change to a tile never held, then patterns and strobes
+  task automatic held_count_cases();
+    int order[5] = '{3, 1, 7, 5, 2};
+    int release_at[CORES];
+    bit released[CORES];
+    int offset;
+    bit offset_known;
+    bit owner[CORES];
+    int pic;
+    logic [31:0] data;
+    logic [31:0] earlier;
+    auto_pictures = 0;
+    set_traffic(100, 0);
+    for (int c = 0; c < CORES; c++)
+      owner[c] = c % 2 == 0;
+    offset_known = 0;
+
+    pic = latest_picture() + 1;
+    foreach (order[e]) begin
+      hold_pictures(pic, owner);
+      wait_cycles(10);
+      held_write(ADDR_HELD_SELECT, 32'(order[e]), 4'h1);
+      held_select_check();
+      held_check("before the holds");
+      for (int c = 1; c < CORES; c += 2) begin
+        offer_held_block(c, c - 1, 8 * e + c);
+        release_at[c] = cycle + 60 + 29 * ((c + e) % 4);
+        released[c] = 0;
+      end
+
+      // during the holds, and once each owner completes
+      held_check("while held");
+      for (int step = 0; step < 200; step++) begin
+        for (int c = 1; c < CORES; c += 2)
+          if (cycle >= release_at[c] && !released[c]) begin
+            release_owner(c - 1);
+            released[c] = 1;
+          end
+        wait_cycles(1);
+        if (step == 70)
+          held_check("while partly released");
+      end
+      drain(1000);
+      held_count("after the holds", data);
+      if (held_tile % 2 == 1)
+        $display("tile %0d selected: %0d held cycles, %0d cycles from its descriptor to its release", held_tile, data,
+                 data - hold_offset(held_tile, data));
+      else
+        $display("tile %0d selected: %0d held cycles", held_tile, data);
+
+      // the lag is the same for every tile, so every whole hold gives the same offset
+      if (held_tile % 2 == 1) begin
+        if (offset_known && hold_offset(held_tile, data) != offset)
+          fail($sformatf("tile %0d: %0d held cycles, %0d from its descriptor to its release, where tile %0d gave %0d",
+                         held_tile, data, data - hold_offset(held_tile, data), order[0], offset));
+        offset = hold_offset(held_tile, data);
+        offset_known = 1;
+      end
+      pic += 2;
+    end
+
+    // tile 3 held in every cycle, then tile 6, never held, selected: reads of 0
+    owner = '{0, 0, 1, 0, 0, 0, 0, 0};
+    hold_pictures(pic, owner);
+    wait_cycles(10);
+    held_write(ADDR_HELD_SELECT, 32'h3, 4'hF);
+    offer_held_block(3, 2, 40);
+    wait_cycles(60);
+    held_check("tile 3 held");
+    held_write(ADDR_HELD_SELECT, 32'h6, 4'hF);
+    reg_expect(ADDR_HELD_CYCLES, 32'h0, 32'hFFFF_FFFF);
+    wait_cycles(40);
+    reg_expect(ADDR_HELD_CYCLES, 32'h0, 32'hFFFF_FFFF);
+    held_select_check();
+    held_write(ADDR_HELD_SELECT, 32'h3, 4'hF);
+    held_check("tile 3 selected again");
+    wait_cycles(50);
+    held_check("tile 3 selected again, later");
+
+    // a pattern written to HELD_CYCLES clears it, and reads give the count since
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      wait_cycles(30);
+      held_count("before a write to HELD_CYCLES", earlier);
+      held_write(ADDR_HELD_CYCLES, 32'hA5C3_96E1 ^ {4{8'(strobe * 37)}}, 4'(strobe));
+      held_count($sformatf("after a write to HELD_CYCLES with strobes %b", 4'(strobe)), data);
+      if (data == (32'hA5C3_96E1 ^ {4{8'(strobe * 37)}}))
+        fail("HELD_CYCLES reads back the pattern written");
+      if (strobe == 0 && data <= earlier)
+        fail($sformatf("a write with no strobe cleared HELD_CYCLES: %0d after %0d", data, earlier));
+    end
+
+    // the same with tile 6, never held, selected: reads of 0
+    held_write(ADDR_HELD_SELECT, 32'h6, 4'h1);
+    for (int n = 0; n < 4; n++) begin
+      held_write(ADDR_HELD_CYCLES, 32'h3C96_E1A5 << n, 4'h1 << n);
+      held_count("after a pattern written with tile 6 selected", data);
+      if (data == 32'h3C96_E1A5 << n)
+        fail("HELD_CYCLES reads back the pattern written");
+    end
+
+    // HELD_SELECT keeps bits 2:0, and only a strobe on byte 0 writes it
+    for (int n = 0; n < 8; n++) begin
+      held_write(ADDR_HELD_SELECT, 32'h9E37_79B8 * (n + 5) & 32'hFFFF_FFF8 | 32'(n), 4'hF);
+      held_select_check();
+      held_check("after a select write with all strobes");
+    end
+    held_write(ADDR_HELD_SELECT, 32'hFFFF_FFFB, 4'h1);
+    held_select_check();
+    wait_cycles(100);
+    for (int strobe = 2; strobe < 16; strobe += 2) begin
+      held_write(ADDR_HELD_SELECT, 32'hFFFF_FFFC | 32'(strobe), 4'(strobe));
+      held_select_check();
+      held_check($sformatf("after a select write with strobes %b", 4'(strobe)));
+    end
+
+    // writes to the other core-domain registers leave both
+    wait_cycles(40);
+    reg_write(ADDR_CTRL, 32'hFFFF_FFFD, 4'hF);
+    held_select_check();
+    held_check("after a write to CTRL");
+    reg_write(ADDR_PIC_SIZE, shadow_pic_size | 32'hE000_E000, 4'hF);
+    held_select_check();
+    held_check("after a write to PIC_SIZE");
+    for (int c = 0; c < CORES; c++) begin
+      reg_write(ADDR_STRIPE_FIRST + 12'(4 * c), shadow_stripe[c] | 32'hFFFF_E000, 4'hF);
+      reg_write(ADDR_STATUS + 12'(4 * c), 32'hFFFF_FFFC, 4'hF);
+      reg_write(ADDR_ERRORS + 12'(4 * c), 32'hFFFF_FFFC, 4'h1);
+      held_select_check();
+      held_check($sformatf("after writes to the registers of tile %0d", c));
+    end
+
+    // read and clear offered together: the write goes first
+    begin
+      logic [1:0] resp_write;
+      logic [1:0] resp_read;
+      int first;
+      int last;
+      fork
+        axi_write(ADDR_HELD_CYCLES, 32'hFFFF_FFFF, 4'hF, resp_write);
+        axi_read(ADDR_HELD_CYCLES, data, resp_read);
+      join
+      first = aw_cycle > w_cycle ? aw_cycle : w_cycle;
+      last = b_first_cycle;
+      count_from_lo = first - 2;
+      count_from_hi = last - 2;
+      if (resp_write !== OKAY || resp_read !== OKAY || data > 32'(held_pins(3, first - 2, r_first_cycle - 3, 1)))
+        fail($sformatf("clear and read together: read %0d (%0d), more than the %0d cycles since the clear", data,
+                       resp_read, held_pins(3, first - 2, r_first_cycle - 3, 1)));
+    end
+    // read, then clear: the read gives the count before the clear
+    wait_cycles(40);
+    held_count("read before a clear", earlier);
+    held_write(ADDR_HELD_CYCLES, 32'h0, 4'h8);
+    held_count("after the clear", data);
+    if (data >= earlier)
+      fail($sformatf("clear after a read: %0d, then %0d", earlier, data));
+
+    release_owner(2);
+    drain(1000);
+    held_check("after the release");
+    wait_cycles(30);
+    held_check("after the release, later");
+  endtask
+
+  // A clear, and then a select write, racing the last held cycle: the release moves by one
+  // cycle a pass against the write, so one pass meets the clearing cycle.
+  task automatic held_race_cases();
+    bit owner[CORES];
+    int pic;
+    int counts[2][16];
+    int first_one[2];
+    string name;
+    auto_pictures = 0;
+    set_traffic(100, 0);
+    owner = '{0, 0, 1, 0, 0, 0, 0, 0};
+    pic = latest_picture() + 1;
+    held_write(ADDR_HELD_SELECT, 32'h3, 4'h1);
+
+    for (int kind = 0; kind < 2; kind++) begin
+      if (kind == 0)
+        name = "clear";
+      else
+        name = "select";
+      first_one[kind] = -1;
+      for (int d = 0; d < 16; d++) begin
+        logic [31:0] data;
+        hold_pictures(pic, owner);
+        wait_cycles(10);
+        offer_held_block(3, 2, 5 + d + 16 * kind);
+        wait_cycles(20);
+        @(posedge axi_clk);
+        @(negedge clk);
+        fork
+          if (kind == 0)
+            held_write(ADDR_HELD_CYCLES, 32'h0, 4'hF);
+          else
+            held_write(ADDR_HELD_SELECT, 32'h3, 4'h1);
+          begin
+            wait_cycles(d);
+            release_owner(2);
+          end
+        join
+        drain(1000);
+        held_count($sformatf("%s with the release %0d cycles after the write", name, d), data);
+        counts[kind][d] = data;
+        if (data == 1 && first_one[kind] < 0)
+          first_one[kind] = d;
+        if (d > 0 && counts[kind][d] != counts[kind][d - 1] && counts[kind][d] != counts[kind][d - 1] + 1)
+          fail($sformatf("%s: a release one cycle later moved the count from %0d to %0d", name, counts[kind][d - 1],
+                         data));
+        pic += 2;
+      end
+      $display("%s against the release: counts %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
+               name, counts[kind][0], counts[kind][1], counts[kind][2], counts[kind][3],
+               counts[kind][4], counts[kind][5], counts[kind][6], counts[kind][7], counts[kind][8], counts[kind][9],
+               counts[kind][10], counts[kind][11], counts[kind][12], counts[kind][13], counts[kind][14],
+               counts[kind][15]);
+      if (first_one[kind] < 0 || counts[kind][0] != 0)
+        fail($sformatf("%s: no pass left the count at exactly 1 after a pass at 0", name));
+    end
+
+    // Both writes take the same path and are offered alike, so they are served alike. A clear
+    // keeps two cycles more than a select write, which drops what is on its way.
+    if (first_one[0] >= 0 && first_one[1] >= 0 && first_one[1] - first_one[0] != 2)
+      fail($sformatf("first count of 1 with the release %0d cycles after a clear and %0d after a select write, expected 2 apart",
+                     first_one[0], first_one[1]));
+  endtask
+
+  // Each domain's reset alone in mid-count, and the accesses around it
+  task automatic held_reset_cases();
+    bit owner[CORES];
+    int pic;
+    int answered[2];
+    int offset;
+    int rise_edge;
+    logic [33:0] beat;
+    logic [31:0] data;
+    auto_pictures = 0;
+    set_traffic(100, 0);
+    owner = '{0, 0, 1, 0, 0, 0, 0, 0};
+    pic = latest_picture() + 1;
+
+    // core reset while tile 3 is held and counted, with accesses through and after it
+    answered = '{0, 0};
+    rready_percent = 100;
+    for (int delay = 0; delay < 10; delay++) begin
+      hold_pictures(pic, owner);
+      wait_cycles(10);
+      held_write(ADDR_HELD_SELECT, 32'h3, 4'h1);
+      offer_held_block(3, 2, 4 + delay);
+      wait_cycles(30 + delay);
+      held_check("before the core reset");
+      @(posedge clk);
+      #(period_ns * 0.3);
+      rst_n = 0;
+      wait_cycles(6);
+      held_write(ADDR_HELD_SELECT, 32'h5, 4'hF, SLVERR);
+      held_write(ADDR_HELD_CYCLES, 32'h0, 4'hF, SLVERR);
+      reg_expect(ADDR_HELD_CYCLES, 0, 0, SLVERR);
+      reg_expect(ADDR_HELD_SELECT, 0, 0, SLVERR);
+      pictures_at_rest(pic + 1);
+      @(posedge axi_clk);
+      #(period_ns * 0.5);
+      ar_q.push_back(delay % 2 == 0 ? ADDR_HELD_CYCLES : ADDR_HELD_SELECT);
+      repeat (delay) @(posedge clk);
+      #(period_ns * 0.6);
+      rst_n = 1;
+      axi_wait_response(0);
+      beat = r_q.pop_front();
+      if (beat[33:32] === SLVERR)
+        answered[1]++;
+      else if (beat === {OKAY, 32'h0})
+        answered[0]++;
+      else
+        fail($sformatf("read of %s at the end of a core reset (pin up %0d cycles after the read) gave %08h (%0d)",
+                       delay % 2 == 0 ? "HELD_CYCLES" : "HELD_SELECT", delay, beat[31:0], beat[33:32]));
+      wait_cycles(6);
+      reg_expect(ADDR_HELD_SELECT, 32'h0, 32'hFFFF_FFFF);
+      held_check("after the core reset");
+      pic += 2;
+    end
+    $display("reads of the held-cycle registers at the end of a core reset: %0d OKAY, %0d SLVERR", answered[0],
+             answered[1]);
+    if (answered[0] == 0 || answered[1] == 0)
+      fail("the reads did not span the end of the core reset");
+    rready_percent = 70;
+
+    // tile 0 held since the reset ended is counted with no select write
+    owner = '{0, 1, 0, 0, 0, 0, 0, 0};
+    hold_pictures(pic, owner);
+    wait_cycles(10);
+    offer_held_block(0, 1, 30);
+    wait_cycles(40);
+    held_check("tile 0 held after the core reset");
+    release_owner(1);
+    drain(1000);
+    held_count("tile 0 released", data);
+    offset = hold_offset(0, data);
+    pic += 2;
+
+    // AXI reset while tile 3 is held and counted: the count goes on, and the read offered
+    // through the reset is taken at the third edge and reads the count so far
+    owner = '{0, 0, 1, 0, 0, 0, 0, 0};
+    hold_pictures(pic, owner);
+    wait_cycles(10);
+    held_write(ADDR_HELD_SELECT, 32'h3, 4'h1);
+    offer_held_block(3, 2, 50);
+    for (int pass = 0; pass < 3; pass++) begin
+      wait_cycles(30);
+      held_check("before the AXI reset");
+      @(posedge axi_clk);
+      #(period_ns * 0.35);
+      axi_rst_n = 0;
+      wait_cycles(12);
+      r_q.delete();
+      ar_q.push_back(pass == 1 ? ADDR_HELD_SELECT : ADDR_HELD_CYCLES);
+      rise_edge = axi_edge;
+      axi_rst_n = 1;
+      axi_wait_response(0);
+      beat = r_q.pop_front();
+      if (ar_taken_edge != rise_edge + 2)
+        fail($sformatf("read taken at AXI edge %0d after the reset pin rose, expected the third",
+                       ar_taken_edge - rise_edge + 1));
+      if (pass == 1) begin
+        if (beat !== {OKAY, 32'h3})
+          fail($sformatf("first read of HELD_SELECT after the AXI reset gave %08h (%0d)", beat[31:0], beat[33:32]));
+      end else if (beat[33:32] !== OKAY
+                   || beat[31:0] < 32'(held_pins(3, count_from_hi, ar_cycle - 3, 0))
+                   || beat[31:0] > 32'(held_pins(3, count_from_lo, r_first_cycle - 3, 1)))
+        fail($sformatf("first read of HELD_CYCLES after the AXI reset gave %0d (%0d), expected %0d to %0d",
+                       beat[31:0], beat[33:32], held_pins(3, count_from_hi, ar_cycle - 3, 0),
+                       held_pins(3, count_from_lo, r_first_cycle - 3, 1)));
+      held_check("after the AXI reset");
+    end
+    release_owner(2);
+    drain(1000);
+    held_count("after the release", data);
+
+    // the lag is the same for every tile, and the AXI reset took no cycle from the count
+    if (hold_offset(3, data) != offset)
+      fail($sformatf("tile 3: %0d held cycles through the AXI resets, %0d from its descriptor to its release, where tile 0 gave an offset of %0d",
+                     data, data - hold_offset(3, data), offset));
+  endtask
+
+  // The held-cycle cases, each on a fresh bring-up. The registers and corereset runs
+  // make the same cases after their own.
+  task automatic run_held_count();
+    bring_up(geometry_8k());
+    reg_expect(ADDR_HELD_SELECT, 32'h0, 32'hFFFF_FFFF);
+    reg_expect(ADDR_HELD_CYCLES, 32'h0, 32'hFFFF_FFFF);
+    held_count_cases();
+    final_register_check();
+  endtask
+
+  task automatic run_held_race();
+    bring_up(geometry_8k());
+    held_race_cases();
+    final_register_check();
+  endtask
+
+  task automatic run_held_reset();
+    bring_up(geometry_8k());
+    held_reset_cases();
+    final_register_check();
   endtask
 
   //--------------------------------------------------------------------------
@@ -2530,6 +3075,16 @@
     return_latency_count = 0;
     core_low_edges = 0;
     core_high_edges = 0;
+    held_tile = 0;
+    count_from_lo = 0;
+    count_from_hi = 0;
+    aw_cycle = 0;
+    w_cycle = 0;
+    ar_cycle = 0;
+    b_first_cycle = 0;
+    r_first_cycle = 0;
+    b_waiting = 0;
+    r_waiting = 0;
     core_judge = 0;
     axi_low_edges = 0;
     axi_high_edges = 0;
@@ -2562,6 +3117,7 @@
       segments_seen[c] = 0;
       blocks_accepted[c] = 0;
       first_segment_cycle[c] = 0;
+      accept_cycle[c] = 0;
       last_segment_cycle[c] = 0;
       error_count[c] = 0;
       error_count_known[c] = 1;
@@ -2611,6 +3167,9 @@
       "corereset": run_core_reset();
       "axireset": run_axi_reset();
       "registers": run_registers();
+      "heldcount": run_held_count();
+      "heldrace": run_held_race();
+      "heldreset": run_held_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
