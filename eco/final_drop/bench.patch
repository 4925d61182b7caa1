Final RTL drop bench: the walker answers range refills with base, limit and rights, and the model gives ranges their rights
--- a/tb/README
+++ b/tb/README
@@ -49,6 +49,11 @@
 every write-back must carry the model's data or the data before a store still
 in flight.
 
+This copy of the testbench is for the final revision, whose PLB adds four range
+entries. The walker answers a range with its base page number, its limit and its
+rights, and the model gives an access inside a range those rights, where the
+base revision would fault.
+
 The agents also check the links and the walker port:
 
   - mem_rd and mem_wb transfers need a credit, and fill credits never exceed four
@@ -95,8 +100,12 @@
                               then both ports storing into banks 0 and 1 of clean
                               lines that all sit in way 0, so that both store
                               buffers fill and name the same data macros
-  +test=plb +seed=4           refills after reset, rights of every kind, range
-                              entry, unmapped address, alignment before the PLB,
+  +test=plb +seed=4           refills after reset, rights of every kind, a range
+                              over a segment, range entries (both bounds and one
+                              page outside, a one-page range, domains inside a
+                              range, rights ANDed with a page entry or a second
+                              range, a fifth range refill, PLB_CLEAR and flush),
+                              unmapped address, alignment before the PLB,
                               page sizes, domains, rights ANDed over two entries,
                               round-robin replacement, domains and page numbers
                               one bit off in every entry slot, walker
--- a/tb/hemipode_vdc_tb.sv
+++ b/tb/hemipode_vdc_tb.sv
@@ -309,6 +309,7 @@
   logic answer_kind;
   logic [1:0] answer_size;
   logic [51:0] answer_vpn;
+  logic [51:0] answer_limit;
   logic [11:0] answer_domain;
   logic answer_read;
   logic answer_write;
@@ -381,7 +382,7 @@
       return;
     end
     page = pages.lookup(a.domain, a.addr[63:12]);
-    if (page == null || page.range || (a.write ? !page.write : !page.read)) begin
+    if (page == null || (a.write ? !page.write : !page.read)) begin
       a.expect_fault = 1;
       a.kinds_allowed = 4'b0001;
     end
@@ -1128,6 +1129,7 @@
   function automatic void prepare_answer(logic [11:0] domain, logic [51:0] vpn);
     page_t page = pages.lookup(domain, vpn);
     answer_domain = domain;
+    answer_limit = 52'(rng.next());
     if (page == null) begin
       answer_kind = 1'b0;
       answer_size = 2'd0;
@@ -1139,7 +1141,10 @@
     answer_kind = page.range;
     answer_size = 2'(page.size);
     answer_vpn = page.vpn;
-    if (walk_junk_low_bits) begin
+    if (page.range) answer_limit = page.limit;
+
+    // a range entry takes its base page number whole, so only page refills get junk below the size
+    if (walk_junk_low_bits && !page.range) begin
       logic [51:0] junk = 52'(rng.next());
       if (page.size == 1) answer_vpn[8:0] = junk[8:0];
       else if (page.size >= 2) answer_vpn[17:0] = junk[17:0];
@@ -1201,6 +1206,7 @@
         answer_kind = page.range;
         answer_size = 2'(page.size);
         answer_vpn = page.vpn;
+        answer_limit = page.range ? page.limit : 52'(rng.next());
         answer_domain = page.domain;
         answer_read = page.read;
         answer_write = page.write;
@@ -1212,13 +1218,15 @@
       plb_fill_kind = answer_kind;
       plb_fill_size = answer_size;
       plb_fill_vpn = answer_vpn;
+      plb_fill_limit = answer_limit;
       plb_fill_domain = answer_domain;
       plb_fill_read = answer_read;
       plb_fill_write = answer_write;
       if (fill_ready_now === 1'b1) begin
         answer_driving = 0;
-        if (trace) note($sformatf("refill page %013h size %0d domain %03h rights %0d%0d%s", answer_vpn, answer_size,
-                                  answer_domain, answer_read, answer_write, answer_unsolicited ? " unsolicited" : ""));
+        if (trace) note($sformatf("refill %s %013h size %0d limit %013h domain %03h rights %0d%0d%s", answer_kind ? "range" : "page",
+                                  answer_vpn, answer_size, answer_limit, answer_domain, answer_read, answer_write,
+                                  answer_unsolicited ? " unsolicited" : ""));
         if (!answer_unsolicited) begin
           walk_busy = 0;
           count_refills++;
@@ -1644,7 +1652,7 @@
     void'(pages.map(DOMAIN_A, REGION_B, 2, 1, 1));
     void'(pages.map(DOMAIN_A, REGION_H, 1, 1, 1));
     for (int k = 0; k < SMALL_PAGE_COUNT; k++) void'(pages.map(DOMAIN_A, small_page(k), 0, small_read(k), small_write(k)));
-    void'(pages.map(DOMAIN_A, SEGMENT, 2, 1, 1, 1));
+    void'(pages.map_range(DOMAIN_A, SEGMENT, SEGMENT + 64'h3FFF_FFFF, 1, 1, 2));
   endfunction
 
   task automatic read_id();
--- a/tb/vdc_tb_cases.svh
+++ b/tb/vdc_tb_cases.svh
@@ -412,6 +412,120 @@
     plb_clear();
   endtask
 
+  // Pages of the range cases, in domain A
+  function automatic longint unsigned range_page(int k);
+    return 64'h0000_5800_0000_0000 + longint'(k) * 4096;
+  endfunction
+
+  // One access, which must take exactly the given number of walks. A fault of -1 leaves the
+  // outcome to the page table, 0 or 1 forces it where the PLB holds entries that disagree.
+  task automatic access_walks(int p, bit write, longint unsigned addr, int walks, string what,
+                              logic [11:0] domain = DOMAIN_A, int fault = -1);
+    int walks_before = count_walks;
+    access_t a = queue_access(p, write, addr, rng.word(), 16'hFFFF, domain);
+    if (fault >= 0) force_outcome(a, fault[0]);
+    drain();
+    if (count_walks != walks_before + walks)
+      fail($sformatf("%s (%s of %016h, domain %03h): %0d walks, expected %0d", what, write ? "store" : "load", addr, domain,
+                     count_walks - walks_before, walks));
+  endtask
+
+  // Places a page entry ahead of the ranges in the page table, so the walker answers its page with it
+  function automatic void map_page_first(longint unsigned addr, bit read, bit write);
+    page_t entry = pages.map(DOMAIN_A, addr, 0, read, write);
+    void'(pages.pages.pop_back());
+    pages.pages.push_front(entry);
+  endfunction
+
+  task automatic plb_ranges();
+    longint unsigned fillers [$];
+    longint unsigned ranges [$];
+
+    label("range entries: both bounds, one page outside each bound");
+    plb_clear();
+    void'(pages.map_range(DOMAIN_A, range_page(100), range_page(137), 1, 1));
+    access_walks(0, 0, range_page(100), 1, "first page of a range");
+    access_walks(1, 1, range_page(137) + 64'hFF0, 0, "last word of the last page of a range");
+    access_walks(0, 1, range_page(100) + 64'h7C0, 0, "first page of a range again");
+    access_walks(1, 0, range_page(121) + 64'h300, 0, "a page inside a range");
+    access_walks(0, 0, range_page(99) + 64'hFF0, 1, "the page below a range");
+    access_walks(1, 1, range_page(138), 1, "the page above a range");
+
+    label("range entries: a one-page range");
+    void'(pages.map_range(DOMAIN_A, range_page(200), range_page(200), 1, 0));
+    access_walks(1, 0, range_page(200) + 64'h840, 1, "a one-page read-only range");
+    access_walks(0, 1, range_page(200) + 64'h850, 0, "a store to a one-page read-only range");
+    access_walks(1, 0, range_page(199) + 64'hFF0, 1, "the page below a one-page range");
+    access_walks(0, 0, range_page(201), 1, "the page above a one-page range");
+    access_walks(1, 0, range_page(200), 0, "a one-page range again");
+
+    label("range entries: a domain one bit off inside a range");
+    for (int bit_index = 0; bit_index < 12; bit_index += 5)
+      access_walks(bit_index % 2, 0, range_page(110 + bit_index), 1, "a domain one bit off inside a range",
+                   DOMAIN_A ^ (12'h001 << bit_index));
+    void'(pages.map_range(DOMAIN_B, range_page(100), range_page(137), 1, 0));
+    access_walks(0, 0, range_page(130), 1, "a range of the same bounds in the second domain", DOMAIN_B);
+    access_walks(1, 1, range_page(131), 0, "a store to the second domain's read-only range", DOMAIN_B);
+    access_walks(0, 1, range_page(132), 0, "a store to the first domain's read-write range");
+
+    label("range entries: rights ANDed with an overlapping page entry or range");
+    void'(pages.map_range(DOMAIN_A, range_page(300), range_page(315), 1, 1));
+    map_page_first(range_page(303), 1, 0);
+    plb_clear();
+    access_walks(0, 0, range_page(303) + 64'h100, 1, "a read-only page inside a read-write range");
+    access_walks(1, 1, range_page(300), 1, "a store to the read-write range");
+    access_walks(0, 1, range_page(303) + 64'h110, 0, "a store matching a read-only page and a read-write range");
+    access_walks(1, 0, range_page(303) + 64'h120, 0, "a load matching both");
+    plb_clear();
+    access_walks(0, 1, range_page(305), 1, "a store to the read-write range after a clear");
+    access_walks(1, 1, range_page(303) + 64'h130, 0, "a store matching the read-write range alone", DOMAIN_A, 0);
+    void'(pages.map_range(DOMAIN_A, range_page(400), range_page(407), 1, 0));
+    map_page_first(range_page(402), 1, 1);
+    plb_clear();
+    access_walks(0, 1, range_page(402) + 64'h200, 1, "a store to a read-write page inside a read-only range");
+    access_walks(1, 0, range_page(400), 1, "a load of the read-only range");
+    access_walks(0, 1, range_page(402) + 64'h210, 0, "a store matching a read-write page and a read-only range", DOMAIN_A, 1);
+    access_walks(1, 0, range_page(402) + 64'h220, 0, "a load matching both");
+
+    void'(pages.map_range(DOMAIN_A, range_page(600), range_page(609), 1, 1));
+    void'(pages.map_range(DOMAIN_A, range_page(605), range_page(614), 1, 0));
+    plb_clear();
+    access_walks(0, 0, range_page(600), 1, "a read-write range");
+    access_walks(1, 0, range_page(612), 1, "a read-only range overlapping it");
+    access_walks(0, 1, range_page(607), 0, "a store where the two ranges overlap", DOMAIN_A, 1);
+    access_walks(1, 1, range_page(602), 0, "a store to the read-write range alone");
+    access_walks(0, 0, range_page(608), 0, "a load where the two ranges overlap");
+
+    label("range entries: a fifth range refill replaces the oldest, page refills leave ranges alone");
+    plb_clear();
+    for (int k = 0; k < 2 * plb_entries; k++) begin
+      fillers.push_back(64'h0000_3000_0000_0000 + longint'(k) * 4096);
+      void'(pages.map(DOMAIN_A, fillers[k], 0, 1, 1));
+    end
+    for (int r = 0; r < 5; r++) begin
+      ranges.push_back(range_page(500 + r * 20));
+      void'(pages.map_range(DOMAIN_A, ranges[r], ranges[r] + 64'h9FFF, 1, 1));
+    end
+    for (int k = 0; k < plb_entries; k++) access_walks(k % 2, 0, fillers[k], 1, "a page refill");
+    for (int r = 0; r < 5; r++) access_walks(r % 2, 0, ranges[r] + 64'h40, 1, "a range refill");
+    for (int r = 1; r < 5; r++) access_walks(r % 2, 1, ranges[r] + 64'h9FF0, 0, "a range among the last four refilled");
+    for (int k = 0; k < plb_entries; k++) access_walks(k % 2, 1, fillers[k] + 64'h10, 0, "a page entry after five range refills");
+    access_walks(0, 0, ranges[0] + 64'h80, 1, "the oldest of five ranges");
+    for (int k = plb_entries; k < 2 * plb_entries; k++) access_walks(k % 2, 0, fillers[k], 1, "a page refill");
+    for (int r = 2; r < 5; r++) access_walks(r % 2, 0, ranges[r] + 64'h5000, 0, "a range after page refills");
+    access_walks(1, 0, ranges[0] + 64'h1000, 0, "the range refilled last, after page refills");
+    access_walks(0, 0, ranges[1] + 64'h1000, 1, "the range that the last range refill replaced");
+
+    label("range entries: PLB_CLEAR and a flush empty them");
+    access_walks(0, 0, ranges[3] + 64'h100, 0, "a resident range");
+    plb_clear();
+    access_walks(1, 0, ranges[3] + 64'h110, 1, "a range after PLB_CLEAR");
+    access_walks(0, 0, ranges[3] + 64'h120, 0, "the range refilled after PLB_CLEAR");
+    flush("range entries flush");
+    access_walks(1, 0, ranges[3] + 64'h130, 1, "a range after a flush");
+    plb_clear();
+  endtask
+
   task automatic test_plb();
     int walks_before;
     access_t a;
@@ -440,12 +554,14 @@
     drain();
     require(count_faults[0] >= 8, "rights faults missing");
 
-    label("range entry faults without asking the walker again");
+    label("range entry: one walk covers the segment");
     walks_before = count_walks;
     for (int k = 0; k < 6; k++) void'(queue_access(0, k % 2, SEGMENT + longint'(k) * 64'h0300_0000 + 64'h40, rng.word()));
     drain();
     if (count_walks != walks_before + 1) fail($sformatf("range segment took %0d walks, expected 1", count_walks - walks_before));
 
+    plb_ranges();
+
     label("both ports miss one page: one walk");
     for (int offset = 0; offset < 4; offset++) begin
       longint start = now + 4;
--- a/tb/vdc_tb_pkg.sv
+++ b/tb/vdc_tb_pkg.sv
@@ -132,17 +132,20 @@
     endfunction
   endclass
 
-  // Page table of the walker, one list for every domain
+  // Page table of the walker, one list for every domain. A range covers the page numbers
+  // from vpn to limit, both included, whatever its size.
   class page_t;
     logic [11:0] domain;
     int size;
     logic [51:0] vpn;
+    logic [51:0] limit;
     bit read;
     bit write;
     bit range;
 
     function bit covers(logic [11:0] request_domain, logic [51:0] request_vpn);
       if (request_domain != domain) return 0;
+      if (range) return vpn <= request_vpn && request_vpn <= limit;
       case (size)
         0: return request_vpn == vpn;
         1: return request_vpn[51:9] == vpn[51:9];
@@ -167,10 +170,19 @@
       page.read = read;
       page.write = write;
       page.range = range;
+      page.limit = page.vpn;
       pages.push_back(page);
       return page;
     endfunction
 
+    // A range from the page of base to the page of last, with a size for the refill port only
+    function page_t map_range(logic [11:0] domain, longint unsigned base, longint unsigned last, bit read, bit write,
+                              int size = 0);
+      page_t page = map(domain, base, size, read, write, 1);
+      page.limit = last[63:12];
+      return page;
+    endfunction
+
     function void set_rights(logic [11:0] domain, longint unsigned address, bit read, bit write);
       page_t page = lookup(domain, address[63:12]);
       if (page != null) begin
