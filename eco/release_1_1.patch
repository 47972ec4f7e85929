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
