Final RTL drop: four base-and-bound range entries in the PLB, searched in S2 with the page entries
--- a/rtl/vdc_plb.sv
+++ b/rtl/vdc_plb.sv
@@ -1,8 +1,8 @@
-// Protection lookaside buffer: PLB_ENTRIES fully associative page entries with two
-// combinational search ports, one outstanding walker request and a registered refill port.
-// A refill is captured at the pins and written into the round-robin victim one cycle later,
-// which also signals walk done. A clear empties every entry and marks an outstanding walk
-// stale, so its refill is accepted and dropped.
+// Protection lookaside buffer: PLB_ENTRIES fully associative page entries and four
+// base-and-bound range entries, searched together by two combinational search ports, with one
+// outstanding walker request and a registered refill port. A refill is captured at the pins and
+// written one cycle later into the round-robin victim of its kind, which also signals walk done.
+// A clear empties every entry and marks an outstanding walk stale, so its refill is dropped.
 
 module vdc_plb #(
   parameter int PLB_ENTRIES = 24
@@ -58,6 +58,7 @@
   logic        fill_kind_q;
   logic [1:0]  fill_size_q;
   logic [51:0] fill_vpn_q;
+  logic [51:0] fill_limit_q;
   logic [11:0] fill_domain_q;
   logic        fill_read_q;
   logic        fill_write_q;
@@ -86,16 +87,12 @@
     fill_kind_q <= plb_fill_kind;
     fill_size_q <= plb_fill_size;
     fill_vpn_q <= plb_fill_vpn;
+    fill_limit_q <= plb_fill_limit;
     fill_domain_q <= plb_fill_domain;
     fill_read_q <= plb_fill_read;
     fill_write_q <= plb_fill_write;
   end
 
-  // Range entries carry no rights in this revision, and their limit is never read
-  logic unused_limit;
-
-  assign unused_limit = ^plb_fill_limit;
-
   // Walker request
   logic stale;
   logic grant;
@@ -150,22 +147,22 @@
   // Victim choice and entry write
   logic [VICTIM_BITS-1:0] victim;
   logic                   fill_write;
+  logic                   page_write;
+  logic                   range_write;
   logic                   entry_ignore_low;
   logic                   entry_ignore_mid;
-  logic                   entry_read;
-  logic                   entry_write;
 
   // A clear in the write cycle wins, because the refill may predate the clear
   assign fill_write = fill_valid_q && !stale && !clear;
+  assign page_write = fill_write && !fill_kind_q;
+  assign range_write = fill_write && fill_kind_q;
   assign entry_ignore_low = fill_size_q != 2'd0;
   assign entry_ignore_mid = fill_size_q[1];
-  assign entry_read = fill_read_q && !fill_kind_q;
-  assign entry_write = fill_write_q && !fill_kind_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       victim <= '0;
-    end else if (fill_write) begin
+    end else if (page_write) begin
       if (victim == VICTIM_BITS'(PLB_ENTRIES - 1)) begin
         victim <= '0;
       end else begin
@@ -191,7 +188,7 @@
     logic        can_write;
     logic        entry_gclk;
 
-    assign load = fill_write && (victim == VICTIM_BITS'(i));
+    assign load = page_write && (victim == VICTIM_BITS'(i));
 
     always_ff @(posedge clk) begin
       if (rst || clear) begin
@@ -213,8 +210,8 @@
       ignore_mid <= entry_ignore_mid;
       vpn <= fill_vpn_q;
       domain <= fill_domain_q;
-      can_read <= entry_read;
-      can_write <= entry_write;
+      can_read <= fill_read_q;
+      can_write <= fill_write_q;
     end
 
     // Masked compare: 4 KiB uses all of vpn, 2 MiB skips vpn[8:0], 1 GiB also vpn[17:9]
@@ -238,10 +235,77 @@
     assign deny1[i] = srch1_write ? !can_write : !can_read;
   end
 
-  // Rights of every matching entry are ANDed
-  assign srch0_hit = |match0;
-  assign srch0_allow = srch0_hit && !(|(match0 & deny0));
-  assign srch1_hit = |match1;
-  assign srch1_allow = srch1_hit && !(|(match1 & deny1));
+  // Range victim
+  localparam int RANGE_ENTRIES = 4;
+
+  logic [1:0] range_victim;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      range_victim <= '0;
+    end else if (range_write) begin
+      range_victim <= range_victim + 1'b1;
+    end
+  end
+
+  // Range entries and search
+  logic [RANGE_ENTRIES-1:0] range_match0;
+  logic [RANGE_ENTRIES-1:0] range_match1;
+  logic [RANGE_ENTRIES-1:0] range_deny0;
+  logic [RANGE_ENTRIES-1:0] range_deny1;
+
+  for (genvar j = 0; j < RANGE_ENTRIES; j++) begin : g_range
+    logic        load;
+    logic        valid;
+    logic [51:0] base;
+    logic [51:0] limit;
+    logic [11:0] domain;
+    logic        can_read;
+    logic        can_write;
+    logic        range_gclk;
+
+    assign load = range_write && (range_victim == 2'(j));
+
+    always_ff @(posedge clk) begin
+      if (rst || clear) begin
+        valid <= 1'b0;
+      end else if (load) begin
+        valid <= 1'b1;
+      end
+    end
+
+    vdc_clock_gate u_cg_range (
+      .clk     (clk),
+      .enable  (load),
+      .scan_en (scan_en),
+      .gclk    (range_gclk)
+    );
+
+    always_ff @(posedge range_gclk) begin
+      base <= fill_vpn_q;
+      limit <= fill_limit_q;
+      domain <= fill_domain_q;
+      can_read <= fill_read_q;
+      can_write <= fill_write_q;
+    end
+
+    // Both bounds are inclusive 4 KiB page numbers, so a limit below the base matches nothing
+    logic inside0;
+    logic inside1;
+
+    assign inside0 = (base <= srch0_vpn) && (srch0_vpn <= limit);
+    assign range_match0[j] = valid && inside0 && (domain == srch0_domain);
+    assign range_deny0[j] = srch0_write ? !can_write : !can_read;
+
+    assign inside1 = (base <= srch1_vpn) && (srch1_vpn <= limit);
+    assign range_match1[j] = valid && inside1 && (domain == srch1_domain);
+    assign range_deny1[j] = srch1_write ? !can_write : !can_read;
+  end
+
+  // Rights of every matching page and range entry are ANDed
+  assign srch0_hit = (|match0) || (|range_match0);
+  assign srch0_allow = srch0_hit && !(|(match0 & deny0)) && !(|(range_match0 & range_deny0));
+  assign srch1_hit = (|match1) || (|range_match1);
+  assign srch1_allow = srch1_hit && !(|(match1 & deny1)) && !(|(range_match1 & range_deny1));
 
 endmodule
