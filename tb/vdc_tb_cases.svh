// Runs of the testbench, included in hemipode_vdc_tb

  function automatic void label(string name);
    $display("case: %s (edge %0d)", name, now);
  endfunction

  task automatic until_edge(longint edge_number);
    while (now < edge_number) tick();
  endtask

  task automatic wait_walk(int limit = 2000);
    int waited = 0;
    while (!walk_busy) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("no walker request came");
        return;
      end
    end
  endtask

  task automatic wait_writeback_held(int limit = 2000);
    int waited = 0;
    while (!(writebacks[0].state == 2 || writebacks[1].state == 2)) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("no write-back came");
        return;
      end
    end
  endtask

  task automatic wait_response(access_t a, int limit = 5000);
    int waited = 0;
    while (!a.responded) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail({"no response to ", a.describe()});
        return;
      end
    end
  endtask

  function automatic int walks_for(logic [11:0] domain, longint unsigned addr);
    longint unsigned key = walk_key(domain, addr[63:12]);
    return walks_of.exists(key) ? walks_of[key] : 0;
  endfunction

  function automatic int reads_for(longint unsigned addr);
    return reads_of.exists(addr >> 6) ? reads_of[addr >> 6] : 0;
  endfunction

  function automatic int writebacks_for(longint unsigned addr);
    return writebacks_of.exists(addr >> 6) ? writebacks_of[addr >> 6] : 0;
  endfunction

  // Load every word of the lines, one port after the other, so the model checks them
  task automatic read_back(longint unsigned line_list [$]);
    foreach (line_list[k]) for (int w = 0; w < 4; w++) void'(load((k + w) % 2, line_list[k] + longint'(w) * 16));
    drain();
  endtask

  task automatic make_dirty(longint unsigned line_list [$]);
    foreach (line_list[k]) for (int w = 0; w < 4; w++) void'(store(k % 2, line_list[k] + longint'(w) * 16));
    drain();
  endtask

  // Throughput of both ports over a window of the given length, with the generator as set up
  task automatic measure_window(int length, output real rate);
    longint start;
    generate_on[0] = 1;
    generate_on[1] = 1;
    tick(40);
    window_accepted = 0;
    measuring = 1;
    start = now;
    tick(length);
    measuring = 0;
    rate = real'(window_accepted) / real'(now - start);
    generate_on[0] = 0;
    generate_on[1] = 0;
    drain();
  endtask

  // Groups of four load misses whose fills the memory side streams back to back.
  // The rate is taken between the first and last parked response of each group.
  task automatic measure_fills(longint unsigned line_list [$], output real rate);
    int completions = 0;
    longint span = 0;
    int saved_gather = fill_gather;
    fill_gather = 4;
    for (int g = 0; g + 3 < line_list.size(); g += 4) begin
      access_t group [4];
      longint first;
      longint last;
      for (int i = 0; i < 4; i++) group[i] = load(i / 2, line_list[g + i]);
      drain();
      first = group[0].response_edge;
      last = group[0].response_edge;
      for (int i = 1; i < 4; i++) begin
        if (group[i].response_edge < first) first = group[i].response_edge;
        if (group[i].response_edge > last) last = group[i].response_edge;
      end
      completions += 3;
      span += last - first;
      if (trace) note($sformatf("fill group %0d: parked responses from edge %0d to %0d", g / 4, first, last));
    end
    fill_gather = saved_gather;
    rate = span > 0 ? real'(completions) / real'(span) : 0.0;
  endtask

  // ------------------------------------------------------------------ workload

  task automatic test_workload();
    longint unsigned work [$];
    longint unsigned clean [$];
    longint unsigned dirty_sets [$];
    longint unsigned dirty_new [$];
    int reads_before;
    real access_rate;
    real fill_rate;
    real dirty_rate;

    wait_until_ready();
    read_id();
    fast_memory();
    misalign_pct = 0;
    odd_page_pct = 0;
    other_domain_pct = 0;
    same_word_pct = 0;

    label("workload: warm 64 dirty lines");
    for (int s = 0; s < 64; s++) work.push_back(line_in(REGION_A, 3, s));
    make_dirty(work);

    label("workload: two hits per cycle on alternating bank pairs");
    pool = work;
    bank_mode = 1;
    store_pct = 50;
    full_be_pct = 40;
    request_pct[0] = 100;
    request_pct[1] = 100;
    reads_before = count_reads;
    measure_window(800, access_rate);
    if (count_reads != reads_before) fail("a line of the warm working set missed during the hit window");

    label("workload: single hits on an idle cache");
    for (int k = 0; k < 16; k++) begin
      access_t a = load(k % 2, work[k * 3] + longint'(k % 4) * 16, now + 1);
      a.measure_latency = 1;
      drain();
    end

    label("workload: back-to-back fills with clean victims");
    for (int k = 0; k < 96; k++) clean.push_back(line_in(REGION_B, 1 + k / 8, 128 + (k % 8)));
    measure_fills(clean, fill_rate);

    label("workload: fills with dirty victims");
    for (int s = 0; s < 32; s++) for (int t = 0; t < 4; t++) dirty_sets.push_back(line_in(REGION_B, 20 + t, 160 + s));
    make_dirty(dirty_sets);
    ack_delay_min = 1;
    ack_delay_max = 3;
    for (int s = 0; s < 32; s++) dirty_new.push_back(line_in(REGION_B, 30, 160 + s));
    measure_fills(dirty_new, dirty_rate);

    label("workload: mixed traffic");
    default_traffic();
    run_traffic(10000);
    drain();
    flush("workload final flush", 1);

    require(measured_hits > 1000, "the hit window measured too few hits");

    // the specification's rates, less 2% for the edges of the measuring windows
    if (access_rate < 1.96) fail($sformatf("%0.3f accesses per cycle on alternating bank pairs, the rate is 2.0", access_rate));
    if (fill_rate < 0.49) fail($sformatf("%0.3f fills per cycle with clean victims, the rate is 0.5", fill_rate));
    if (worst_hit_latency > 4) fail($sformatf("a hit without a bank conflict took %0d cycles, the latency is 4", worst_hit_latency));
    $display("FIGURE accesses_per_cycle %0.3f", access_rate);
    $display("FIGURE fills_per_cycle %0.3f", fill_rate);
    $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);
    $display("FIGURE dirty_fills_per_cycle %0.3f", dirty_rate);
    $display("FIGURE cycles %0d", now);
  endtask

  // ------------------------------------------------------------------ store stream

  // A port's stream from steps such as "S0L3": S stores, L loads, and the digit is the bank
  function automatic void set_stream(int p, string steps);
    stream_write[p].delete();
    stream_bank[p].delete();
    stream_step[p] = 0;
    for (int k = 0; k + 1 < steps.len(); k += 2) begin
      stream_write[p].push_back(steps[k] == "S");
      stream_bank[p].push_back(int'(steps[k + 1]) - int'("0"));
    end
  endfunction

  task automatic test_store_stream();
    longint unsigned work [$];
    real same_rate;
    real pair_rate;
    real shared_rate;
    real crossed_rate;
    real clean_rate;

    wait_until_ready();
    read_id();
    fast_memory();
    misalign_pct = 0;
    odd_page_pct = 0;
    other_domain_pct = 0;
    same_word_pct = 0;
    for (int s = 0; s < 32; s++) work.push_back(line_in(REGION_A, 5, 100 + s));
    make_dirty(work);
    pool = work;
    store_pct = 100;
    full_be_pct = 0;
    request_pct[0] = 100;
    request_pct[1] = 100;

    label("store stream: both ports into banks 0 and 1 on every cycle");
    bank_mode = 2;
    measure_window(600, same_rate);

    label("store stream: bank pairs alternating");
    bank_mode = 1;
    measure_window(600, pair_rate);

    label("store stream: crossed, both ports storing into bank 1");
    set_stream(0, "S0S1S0S1L3");
    set_stream(1, "S3S1S3S1L0");
    measure_window(600, shared_rate);

    label("store stream: crossed over three banks in step");
    set_stream(0, "S1S2S3L0");
    set_stream(1, "S2S1S0L3");
    measure_window(600, crossed_rate);
    set_stream(0, "");
    set_stream(1, "");

    label("store stream: stores to clean lines");
    flush("store stream flush", 1);
    read_back(work);
    measure_window(300, clean_rate);
    note($sformatf("stores to clean lines on alternating bank pairs: %0.3f accesses per cycle", clean_rate));

    read_back(work);
    flush("store stream final flush", 1);
    if (same_rate < 0.98) fail($sformatf("%0.3f accesses per cycle storing into two banks, the rate is 1.0", same_rate));
    if (pair_rate < 1.96) fail($sformatf("%0.3f accesses per cycle storing on alternating bank pairs, the rate is 2.0", pair_rate));
    if (shared_rate < 1.225)
      fail($sformatf("%0.3f accesses per cycle on crossed streams sharing bank 1, the rate is 1.25", shared_rate));
    if (crossed_rate < 1.96)
      fail($sformatf("%0.3f accesses per cycle on crossed streams over three banks, the rate is 2.0", crossed_rate));
    $display("FIGURE store_accesses_per_cycle %0.3f", same_rate);
    $display("FIGURE store_pairs_accesses_per_cycle %0.3f", pair_rate);
    $display("FIGURE store_shared_bank_accesses_per_cycle %0.3f", shared_rate);
    $display("FIGURE store_crossed_accesses_per_cycle %0.3f", crossed_rate);
  endtask

  // ------------------------------------------------------------------ random traffic

  task automatic random_chunks(int total, int chunk, bit with_flush);
    for (int done = 0; done < total; done += chunk) begin
      if (rng.chance(50)) slow_memory();
      else fast_memory();
      request_pct[0] = rng.range(20, 95);
      request_pct[1] = rng.range(20, 95);
      if (with_flush && done == chunk) begin
        label("flush under random traffic");
        fork
          run_traffic(chunk);
          flush("flush under random traffic");
        join
      end else begin
        fork
          run_traffic(chunk);
          begin
            logic [31:0] status;
            repeat (3) begin
              #(real'(chunk) * period_ns / 4.0);
              apb_read(REG_STATUS, status);
              if (status[0] !== 1'b1 || status[31:10] !== '0 || status[3] !== 1'b0)
                fail($sformatf("STATUS reads %08h during traffic", status));
            end
          end
        join
      end
    end
  endtask

  task automatic test_random();
    int cycles = 150000;
    void'($value$plusargs("cycles=%d", cycles));
    wait_until_ready();
    read_id();
    label("random mixed traffic");
    store_pct = rng.range(30, 65);
    full_be_pct = rng.range(10, 50);
    same_word_pct = rng.range(5, 25);
    note($sformatf("stores %0d%%, full words %0d%%, same word %0d%%", store_pct, full_be_pct, same_word_pct));
    random_chunks(cycles, 5000, 1);
    drain();
    flush("random final flush", 1);
    require(count_reads > 200, "too few misses");
    require(count_writebacks > 20, "too few dirty evictions");
    require(count_faults[0] > 0 && count_faults[1] > 0, "no rights or alignment fault");
    require(count_walks > 10, "too few walker requests");
    require(count_second_misses > 100, "too few accesses to lines being fetched");
    require(count_hazards > 10, "too few accesses to lines in write-back");
  endtask

  task automatic test_conflict();
    int cycles = 120000;
    void'($value$plusargs("cycles=%d", cycles));
    wait_until_ready();
    read_id();
    label("conflict traffic: few sets, one word on both ports, overlapping stores");
    pool.delete();
    for (int t = 0; t < 8; t++) begin
      pool.push_back(line_in(REGION_A, 40 + t, 7));
      pool.push_back(line_in(REGION_A, 40 + t, 9));
    end
    for (int t = 0; t < 5; t++) pool.push_back(line_in(REGION_H, 9 + t, 77));
    for (int k = 0; k < SMALL_PAGE_COUNT; k++) if (small_read(k) && small_write(k)) pool.push_back(small_page(k) + 64'h7C0);
    same_word_pct = 40;
    allow_overlap = 1;
    store_pct = 55;
    full_be_pct = 20;
    other_domain_pct = 8;
    random_chunks(cycles, 5000, 0);
    drain();

    // Each line is alone in its set and therefore sits in way 0. Both ports store into banks
    // 0 and 1 of these clean lines, which fills both buffers with entries that name the same
    // data macros and wait for the tags, and the buffers take the highest class in turn.
    label("conflict traffic: both ports store into two banks of clean lines in one way");
    flush("conflict one way start", 1);
    fast_memory();
    misalign_pct = 0;
    odd_page_pct = 0;
    other_domain_pct = 0;
    bank_mode = 3;
    for (int round = 0; round < 15; round++) begin
      pool.delete();
      for (int s = 0; s < 16; s++) pool.push_back(line_in(REGION_A, 60, 8 + round * 16 + s));
      read_back(pool);
      store_pct = rng.range(50, 90);
      full_be_pct = rng.range(0, 40);
      same_word_pct = rng.range(10, 60);
      request_pct[0] = rng.range(60, 100);
      request_pct[1] = rng.range(60, 100);
      run_traffic(400);
      drain();
      read_back(pool);
    end
    flush("conflict final flush", 1);
    require(count_overlaps > 50, "too few overlapping stores");
    require(count_second_misses > 100, "too few accesses to lines being fetched");
    require(count_writebacks > 50, "too few dirty evictions");
    require(count_walks > plb_entries * 2, "the PLB was not thrashed");
  endtask

  // ------------------------------------------------------------------ PLB

  // One pass fills every PLB entry after a clear, PLB_ENTRIES refills in a row, each page
  // with its own domain. Every page must then hit with its own domain on both ports. Then,
  // oldest first, each page is loaded with its domain one bit off, or its page number one bit
  // off, which must miss and walk. The refill of that walk replaces the entry just probed, so
  // the younger entries stay. Domain passes alternate a domain and its inverse and step the
  // probed bit, so that each entry slot is probed on every domain bit with both values. Page
  // number passes step through the bits below 2 MiB, between 2 MiB and 1 GiB, and above.
  task automatic plb_domain_pass(longint unsigned page_list [$], logic [11:0] domain_list [$], int bit_offset, int fill_port,
                                 bit by_page = 0);
    int walks_before;

    plb_clear();
    walks_before = count_walks;
    foreach (page_list[k]) void'(load(fill_port, page_list[k], 0, domain_list[k]));
    drain();
    if (count_walks != walks_before + page_list.size())
      fail($sformatf("%0d pages of distinct domains took %0d walks", page_list.size(), count_walks - walks_before));

    walks_before = count_walks;
    foreach (page_list[k]) begin
      void'(load(0, page_list[k] + 64'h10, 0, domain_list[k]));
      void'(load(1, page_list[k] + 64'h20, 0, domain_list[k]));
    end
    drain();
    if (count_walks != walks_before)
      fail($sformatf("%0d walks for pages that are all in the PLB with their own domains", count_walks - walks_before));

    foreach (page_list[k]) begin
      int flipped = (k + bit_offset) % 12;
      logic [11:0] near = domain_list[k] ^ (12'h001 << flipped);
      longint unsigned near_page = page_list[k];
      if (by_page) begin
        case ((k + bit_offset) % 3)
          0: flipped = (k * 5 + bit_offset) % 9;
          1: flipped = 9 + (k * 5 + bit_offset) % 9;
          default: flipped = 18 + (k * 7 + bit_offset * 3) % 34;
        endcase
        near = domain_list[k];
        near_page = page_list[k] ^ (64'h1000 << flipped);
        foreach (page_list[j]) if (page_list[j] == near_page) near_page = page_list[k] ^ (64'h1000 << ((flipped + 1) % 52));
      end
      walks_before = count_walks;
      void'(load((k + bit_offset) % 2, near_page + 64'h30, 0, near));
      drain();
      if (count_walks != walks_before + 1)
        fail($sformatf("page %013h in domain %03h took %0d walks although only page %013h of domain %03h is in the PLB (%s bit %0d differs)",
                       near_page >> 12, near, count_walks - walks_before, page_list[k] >> 12, domain_list[k],
                       by_page ? "page number" : "domain", flipped));
    end
  endtask

  task automatic plb_domain_sweep();
    longint unsigned page_list [$];
    logic [11:0] seed_domain [$];
    logic [11:0] domain_list [$];

    // Pages with scattered page-number bits, away from the bench's regions. The probes one bit
    // off find no mapping, so they fault with kind 0.
    for (int k = 0; k < plb_entries; k++) begin
      longint unsigned page = 64'h0000_2000_0000_0000 | (rng.next() & 64'h0000_0FFF_FFFE_0000) | (longint'(k) << 12);
      logic [11:0] domain;
      do domain = 12'(rng.next());
      while (domain == DOMAIN_A || domain == DOMAIN_B || domain == ~DOMAIN_A || domain == ~DOMAIN_B);
      page_list.push_back(page);
      seed_domain.push_back(domain);
      void'(pages.map(domain, page, 0, 1, 1));
      void'(pages.map(~domain, page, 0, 1, 1));
    end
    for (int pass = 0; pass < 24; pass++) begin
      domain_list.delete();
      foreach (seed_domain[k]) domain_list.push_back(pass % 2 ? ~seed_domain[k] : seed_domain[k]);
      plb_domain_pass(page_list, domain_list, pass / 2, (pass / 2) % 2);
    end
    for (int pass = 0; pass < 12; pass++) plb_domain_pass(page_list, seed_domain, pass, pass % 2, 1);
    plb_clear();
  endtask

  task automatic test_plb();
    int walks_before;
    access_t a;
    access_t b;
    longint unsigned x;
    longint unsigned y;
    page_t small_entry;
    longint unsigned visited [$];

    label("DR-1 back-to-back PLB misses on each port after the power-on reset");
    for (int i = 0; i < 4; i++) void'(queue_access(0, i % 2, small_page(0) + longint'(i) * 16, rng.word()));
    for (int i = 0; i < 3; i++) void'(queue_access(1, i % 2, small_page(1) + longint'(i) * 16, rng.word()));
    wait_until_ready();
    drain();
    read_id();
    fast_memory();
    walk_latency_min = 3;
    walk_latency_max = 12;

    faults_intended = 1;
    label("rights of every kind, a faulting store writes nothing");
    for (int k = 0; k < 16; k++) begin
      void'(store(k % 2, small_page(k) + 64'h100));
      void'(load(k % 2, small_page(k) + 64'h100));
    end
    drain();
    require(count_faults[0] >= 8, "rights faults missing");

    label("range entry faults without asking the walker again");
    walks_before = count_walks;
    for (int k = 0; k < 6; k++) void'(queue_access(0, k % 2, SEGMENT + longint'(k) * 64'h0300_0000 + 64'h40, rng.word()));
    drain();
    if (count_walks != walks_before + 1) fail($sformatf("range segment took %0d walks, expected 1", count_walks - walks_before));

    label("both ports miss one page: one walk");
    for (int offset = 0; offset < 4; offset++) begin
      longint start = now + 4;
      longint unsigned page_base = small_page(40 + offset);
      walks_before = count_walks;
      void'(queue_access(0, 0, page_base + 64'h100, '0, 16'hFFFF, DOMAIN_A, start));
      void'(queue_access(1, 1, page_base + 64'h210, rng.word(), 16'hFFFF, DOMAIN_A, start + offset));
      drain();
      if (count_walks != walks_before + 1)
        fail($sformatf("two accesses to one page, %0d cycles apart on two ports, took %0d walks", offset, count_walks - walks_before));
    end

    label("unmapped address faults without asking again");
    walks_before = count_walks;
    for (int k = 0; k < 4; k++) void'(load(k % 2, UNMAPPED + longint'(k) * 16));
    drain();
    if (count_walks != walks_before + 1) fail($sformatf("unmapped page took %0d walks, expected 1", count_walks - walks_before));

    label("alignment fault comes before the PLB");
    walks_before = count_walks;
    for (int k = 1; k < 16; k++) void'(queue_access(k % 2, k % 2, small_page(63 - k % 2) + longint'(k), rng.word()));
    void'(load(0, small_page(7) + 64'h3));
    void'(store(1, small_page(0) + 64'h18));
    drain();
    if (count_walks != walks_before) fail("a misaligned access asked the walker");

    label("page sizes: one walk covers the page");
    plb_clear();
    walks_before = count_walks;
    void'(load(0, REGION_B));
    void'(load(0, REGION_B + 64'h1234_5670));
    void'(store(1, REGION_B + 64'h3FFF_FFF0));
    void'(load(1, REGION_B + 64'h2000_0000));
    drain();
    void'(load(0, REGION_A + 64'h1F_FFF0));
    void'(store(1, REGION_A + 64'h10_0000));
    void'(load(0, REGION_A));
    drain();
    void'(load(1, REGION_H + 64'h1F_0000));
    void'(store(0, REGION_H + 64'h80));
    drain();
    if (count_walks != walks_before + 3) fail($sformatf("three pages took %0d walks", count_walks - walks_before));

    label("domains: one page read-only for the second domain");
    void'(load(0, REGION_A + 64'h400, 0, DOMAIN_B));
    void'(queue_access(1, 1, REGION_A + 64'h400, rng.word(), 16'hFFFF, DOMAIN_B));
    void'(store(0, REGION_A + 64'h400));
    void'(load(1, REGION_A + 64'h400, 0, DOMAIN_B));
    drain();

    label("several matching entries: rights ANDed");
    x = REGION_H + 64'd77 * 4096 + 64'h200;
    y = REGION_H + 64'h1_0000;
    small_entry = new;
    small_entry.domain = DOMAIN_A;
    small_entry.size = 0;
    small_entry.vpn = x[63:12];
    small_entry.read = 1;
    small_entry.write = 0;
    pages.pages.push_front(small_entry);
    plb_clear();
    void'(load(0, x));
    drain();
    void'(store(0, x));
    drain();
    void'(load(1, y));
    drain();
    void'(store(1, x));
    drain();
    plb_clear();
    void'(store(0, y));
    drain();
    walks_before = count_walks;
    a = store(0, x);
    force_outcome(a, 0);
    drain();
    if (count_walks != walks_before) fail("the 2 MiB entry did not cover its 4 KiB page");
    void'(pages.pages.pop_front());
    plb_clear();

    label("round-robin replacement keeps the last PLB_ENTRIES refills");
    plb_clear();
    drain();
    for (int k = 0; k < SMALL_PAGE_COUNT && visited.size() < plb_entries + 8; k++) begin
      if (small_read(k) && small_write(k)) visited.push_back(small_page(k) + 64'h240);
    end
    walks_before = count_walks;
    foreach (visited[k]) begin
      void'(load(k % 2, visited[k]));
      drain();
    end
    if (count_walks != walks_before + visited.size())
      fail($sformatf("%0d new pages took %0d walks", visited.size(), count_walks - walks_before));
    walks_before = count_walks;
    for (int k = visited.size() - plb_entries; k < visited.size(); k++) void'(store(k % 2, visited[k]));
    drain();
    if (count_walks != walks_before) fail($sformatf("%0d walks for pages among the last %0d refills", count_walks - walks_before, plb_entries));
    void'(load(0, visited[0]));
    drain();
    if (count_walks != walks_before + 1) fail("the oldest page was not replaced");

    label("domains and page numbers: every entry slot probed one bit off, which misses");
    plb_domain_sweep();

    label("walker back-pressure, both ports missing the PLB");
    plb_clear();
    drain();
    walks_before = count_walks;
    walk_ready_pct = 0;
    a = load(0, small_page(16) + 64'h80, now + 3);
    b = load(1, small_page(17) + 64'h80, now + 3);
    tick(200);
    if (count_walks != walks_before || a.responded || b.responded) fail("accesses went on without the walker");
    walk_ready_pct = 100;
    drain();
    if (count_walks != walks_before + 2) fail("two pages did not take two walks");

    label("refill with no request is written");
    plb_clear();
    drain();
    small_entry = new;
    small_entry.domain = DOMAIN_A;
    small_entry.size = 0;
    small_entry.vpn = small_page(18) >> 12;
    small_entry.read = 1;
    small_entry.write = 1;
    unsolicited.push_back(small_entry);
    tick(30);
    if (answer_driving || unsolicited.size() != 0) fail("the refill without a request was not taken");
    walks_before = count_walks;
    void'(load(0, small_page(18)));
    drain();
    if (count_walks != walks_before) fail("a refill without a request was not written");

    label("stale refill: rights change, PLB_CLEAR while the walk is out");
    plb_clear();
    drain();
    walks_before = walks_for(DOMAIN_A, small_page(5));
    walk_hold = 1;
    a = store(0, small_page(5) + 64'h30);
    force_outcome(a, 0);
    wait_walk();
    pages.set_rights(DOMAIN_A, small_page(5), 1, 1);
    plb_clear();
    walk_hold = 0;
    drain();
    if (walks_for(DOMAIN_A, small_page(5)) != walks_before + 2) fail("the stale refill was not asked for again");
    pages.set_rights(DOMAIN_A, small_page(5), 1, 0);
    plb_clear();

    label("RV-6: four accesses in a row, the first missing the PLB");
    plb_clear();
    drain();
    for (int i = 0; i < 4; i++) void'(queue_access(0, i % 2, small_page(19) + longint'(i) * 16, rng.word()));
    drain();
    plb_clear();
    drain();
    void'(load(1, small_page(20)));
    drain();
    void'(load(0, small_page(24) + 64'h40));
    for (int i = 0; i < 3; i++) void'(queue_access(0, i % 2, small_page(20) + longint'(i + 1) * 16, rng.word()));
    drain();

    label("RV-6: four accesses in a row, the first a second miss");
    x = line_in(REGION_A, 60, 33);
    void'(load(1, small_page(20) + 64'h80));
    drain();
    hold_line[x >> 6] = 1;
    void'(load(1, x));
    wait_reads(1);
    void'(load(0, x + 16));
    void'(store(0, small_page(20) + 64'h80));
    void'(load(0, small_page(20) + 64'h90));
    void'(store(0, small_page(20) + 64'hA0));
    tick(60);
    hold_line.delete(x >> 6);
    drain();

    label("PLB random traffic with PLB_CLEAR");
    slow_memory();
    pool.delete();
    odd_pool.delete();
    for (int k = 0; k < SMALL_PAGE_COUNT; k++) begin
      if (small_read(k) && small_write(k)) pool.push_back(small_page(k) + longint'(rng.below(64)) * 64);
      else odd_pool.push_back(small_page(k) + longint'(rng.below(64)) * 64);
    end
    pool.push_back(line_in(REGION_A, 2, 5));
    pool.push_back(line_in(REGION_B, 700, 5));
    odd_pool.push_back(SEGMENT + 64'h40);
    odd_pool.push_back(UNMAPPED + 64'h1_0040);
    odd_page_pct = 25;
    misalign_pct = 5;
    other_domain_pct = 10;
    request_pct[0] = 70;
    request_pct[1] = 70;
    fork
      run_traffic(40000);
      repeat (20) begin
        #(1900.0 * period_ns);
        plb_clear();
      end
    join
    drain();
    flush("PLB final flush", 1);
  endtask

  // ------------------------------------------------------------------ misses

  task automatic test_miss();
    longint unsigned set_lines [$];
    longint unsigned victim;
    longint unsigned l;
    longint unsigned fresh [$];
    access_t a;
    access_t b;
    int prior;

    wait_until_ready();
    read_id();
    fast_memory();
    fill_latency_min = 2;
    fill_latency_max = 10;

    label("dirty eviction and a miss to the line before its write-back is acknowledged");
    for (int t = 0; t < 4; t++) set_lines.push_back(line_in(REGION_A, 10 + t, 40));
    make_dirty(set_lines);
    hold_acks = 1;
    void'(load(0, line_in(REGION_A, 14, 40)));
    wait_writeback_held();
    victim = writebacks[0].state == 2 ? writebacks[0].line << 6 : writebacks[1].line << 6;
    prior = reads_for(victim);
    a = load(0, victim + 16);
    b = store(1, victim + 32);
    tick(150);
    if (reads_for(victim) != prior) fail("the miss was sent before the write-back acknowledgement");
    if (a.responded || b.responded) fail("an access to a line in write-back finished before the acknowledgement");
    hold_acks = 0;
    drain();
    read_back(set_lines);

    label("write-back acknowledged with an error: the read is still sent, the data is lost");
    set_lines.delete();
    for (int t = 0; t < 4; t++) set_lines.push_back(line_in(REGION_A, 20 + t, 41));
    make_dirty(set_lines);
    foreach (set_lines[t]) ack_error_line[set_lines[t] >> 6] = 1;
    hold_acks = 1;
    void'(load(1, line_in(REGION_A, 24, 41)));
    wait_writeback_held();
    victim = writebacks[0].state == 2 ? writebacks[0].line << 6 : writebacks[1].line << 6;
    ack_error_line.delete();
    prior = reads_for(victim);
    a = load(0, victim);
    tick(60);
    hold_acks = 0;
    drain();
    if (reads_for(victim) != prior + 1) fail("no read after an acknowledgement with an error");
    if (!a.any[0]) fail("the model did not mark the lost line");
    model_from_memory(victim >> 6);
    for (int w = 0; w < 4; w++) void'(load(w % 2, victim + longint'(w) * 16));
    drain();
    apb_write(REG_ERR_INFO, 32'h3);

    label("miss entries full, fills out of order");
    hold_fills = 1;
    prior = count_reads;
    for (int k = 0; k < 6; k++) fresh.push_back(line_in(REGION_B, 50 + k, 10 + k * 9));
    foreach (fresh[k]) void'(load(k % 2, fresh[k] + longint'(k % 4) * 16));
    wait_reads(4);
    tick(80);
    if (count_reads != prior + 4) fail($sformatf("%0d reads with four miss entries", count_reads - prior));
    hold_fills = 0;
    drain();

    label("DR-4 two misses to one line on one port, back to back");
    for (int gap = 0; gap < 4; gap++) begin
      for (int kind = 0; kind < 3; kind++) begin
        longint start = now + 4;
        l = line_in(REGION_B, 60 + gap, 20 + kind * 5 + gap);
        void'(queue_access(0, kind == 2, l, rng.word(), 16'h00F0, DOMAIN_A, start));
        void'(queue_access(0, kind >= 1, l + longint'(kind) * 16, rng.word(), 16'h0F0F, DOMAIN_A, start + gap));
        drain();
        if (reads_for(l) != 1) fail($sformatf("line %016h fetched %0d times", l, reads_for(l)));
      end
    end

    label("DR-4 both ports miss one line in one cycle");
    for (int kind = 0; kind < 4; kind++) begin
      longint start = now + 4;
      l = line_in(REGION_B, 70, 40 + kind);
      void'(queue_access(0, kind[0], l + 16, rng.word(), 16'h00FF, DOMAIN_A, start));
      void'(queue_access(1, kind[1], l + (kind == 3 ? 64'd16 : 64'd48), rng.word(), 16'hFF00, DOMAIN_A, start));
      drain();
      if (reads_for(l) != 1) fail($sformatf("line %016h fetched %0d times", l, reads_for(l)));
      void'(load(0, l + 16));
      void'(load(1, l + 48));
      drain();
    end

    label("DR-6 parked store, then a load of the word on the same port");
    for (int gap = 1; gap < 4; gap++) begin
      l = line_in(REGION_B, 80 + gap, 60);
      hold_line[l >> 6] = 1;
      void'(store(0, l + 16, 16'h0FF0));
      void'(load(0, l + 16, now + gap + 1));
      tick(40);
      hold_line.delete(l >> 6);
      drain();
    end

    label("DR-6 parked store, then a load of the word on the other port");
    for (int gap = 0; gap < 4; gap++) begin
      l = line_in(REGION_B, 90 + gap, 61);
      hold_line[l >> 6] = 1;
      a = store(0, l + 32, 16'hF00F);
      void'(load(1, l + 32, now + gap + 1));
      tick(40);
      hold_line.delete(l >> 6);
      drain();
      void'(load(1, l + 32));
      drain();
    end

    label("DR-1 back-to-back second misses on one port");
    l = line_in(REGION_B, 95, 62);
    hold_line[l >> 6] = 1;
    void'(load(1, l));
    wait_reads(1);
    for (int w = 0; w < 3; w++) void'(queue_access(0, w == 1, l + longint'(w) * 16, rng.word(), 16'h3C3C));
    tick(60);
    hold_line.delete(l >> 6);
    drain();
    if (reads_for(l) != 1) fail("second misses fetched the line again");

    label("DR-1 an access losing its bank twice in a row");
    set_lines.delete();
    for (int t = 0; t < 5; t++) set_lines.push_back(line_in(REGION_A, 30 + t, 90 + t));
    make_dirty(set_lines);
    for (int r = 0; r < 4; r++) begin
      longint start = now + 4;
      for (int i = 0; i < 3; i++) void'(queue_access(0, (i + r) % 2, set_lines[i], rng.word(), 16'hFFFF, DOMAIN_A, start + i));
      for (int i = 0; i < 2; i++) void'(queue_access(1, (i + r + 1) % 2, set_lines[3 + i], rng.word(), 16'hFFFF, DOMAIN_A, start + i));
      drain();
    end

    label("dirty evictions with slow acknowledgements");
    slow_memory();
    ack_delay_min = 20;
    ack_delay_max = 90;
    pool.delete();
    for (int t = 0; t < 10; t++) begin
      pool.push_back(line_in(REGION_A, 50 + t, 120));
      pool.push_back(line_in(REGION_A, 50 + t, 121));
    end
    store_pct = 70;
    misalign_pct = 0;
    odd_page_pct = 0;
    request_pct[0] = 60;
    request_pct[1] = 60;
    prior = count_writebacks;
    run_traffic(30000);
    drain();
    require(count_writebacks - prior > 200, "too few dirty evictions");
    flush("miss final flush", 1);
  endtask

  // ------------------------------------------------------------------ hazards around fills

  task automatic test_hazard();
    int held_count = 0;
    longint unsigned set_lines [$];
    longint unsigned x;
    longint unsigned w;
    longint unsigned feeders [$];
    longint unsigned targets [$];
    longint base;
    access_t poll;
    access_t flag;
    int set;

    wait_until_ready();
    read_id();
    fast_memory();

    // Other misses held outstanding put the fill in another miss entry
    for (int others = 0; others < 4; others++) begin
      for (int dirty = 0; dirty < 2; dirty++) begin
        label($sformatf("DR-2 stores around the start of a fill, %s victims, %0d other misses outstanding",
                        dirty ? "dirty" : "clean", others));
        for (int k = -4; k <= 8; k++) begin
          longint unsigned region = others == 0 ? REGION_A : REGION_B;
          int first_tag = others == 0 ? 70 : 700 + others * 5;
          longint unsigned held [$];
          set = 20 + (dirty * 13 + k + 4);
          set_lines.delete();
          for (int t = 0; t < 4; t++) set_lines.push_back(line_in(region, first_tag + t, set));
          if (dirty) make_dirty(set_lines);
          else read_back(set_lines);
          for (int i = 0; i < others; i++) begin
            held.push_back(line_in(REGION_B, 800 + held_count, 200 + i));
            held_count++;
            hold_line[held[i] >> 6] = 1;
            void'(load(i % 2, held[i]));
          end
          wait_reads(others);
          x = line_in(region, first_tag + 4, set);
          hold_line[x >> 6] = 1;
          void'(load(1, x + 16));
          wait_reads(others + 1);
          base = now + 12;
          void'(queue_access(0, 1, set_lines[0] + longint'((k + 8) % 4) * 16, rng.word(), 16'h00FF, DOMAIN_A, base + k));
          void'(queue_access(0, 1, set_lines[1] + 16, rng.word(), 16'hFF00, DOMAIN_A, base + k + 1));
          void'(queue_access(1, 1, set_lines[2] + 32, rng.word(), 16'hFFFF, DOMAIN_A, base + k));
          void'(queue_access(1, 1, set_lines[3] + 48, rng.word(), 16'h0F0F, DOMAIN_A, base + k + 1));
          until_edge(base - 1);
          hold_line.delete(x >> 6);
          tick(40);
          foreach (held[i]) hold_line.delete(held[i] >> 6);
          drain();
          read_back(set_lines);
        end
      end
    end

    // A lone store whose S3 meets the first beat of a fill into its set must land before the
    // fill chooses its victim. Each set is filled from empty, which puts line t in way t, and
    // the store goes to the clean line in the way that the replacement counter names. Nothing
    // else touches the set while the fill waits.
    label("DR-2 a lone store to the victim line meets the first beat of the fill, each port and miss entry");
    drain();
    flush("DR-2 lone store start", 1);
    set = 40;
    for (int p = 0; p < 2; p++) begin
      for (int others = 0; others < 4; others++) begin
        for (int k = -4; k <= -2; k++) begin
          longint unsigned held [$];
          longint unsigned victim;
          set_lines.delete();
          for (int t = 0; t < 4; t++) begin
            set_lines.push_back(line_in(REGION_A, 40 + t, set));
            void'(load(t % 2, set_lines[t]));
            drain();
          end
          victim = set_lines[installs % 4];
          for (int i = 0; i < others; i++) begin
            held.push_back(line_in(REGION_B, 800 + held_count, 230 + i));
            held_count++;
            hold_line[held[i] >> 6] = 1;
            void'(load(i % 2, held[i]));
          end
          wait_reads(others);
          x = line_in(REGION_A, 44, set);
          hold_line[x >> 6] = 1;
          void'(load(1 - p, x + 16));
          wait_reads(others + 1);
          base = now + 12;
          void'(queue_access(p, 1, victim + longint'(k + 4) * 16, rng.word(), 16'h0FF0, DOMAIN_A, base + k));
          until_edge(base - 1);
          hold_line.delete(x >> 6);
          tick(40);
          foreach (held[i]) hold_line.delete(held[i] >> 6);
          drain();
          if (writebacks_for(victim) != 1)
            fail($sformatf("line %016h, stored as the fill of its set began, was written back %0d times, once expected: the store lands first and the counter names its way",
                           victim, writebacks_for(victim)));
          read_back(set_lines);
          set++;
        end
      end
    end

    label("DR-3 both ports store to clean lines of one way in one cycle");
    drain();
    flush("DR-3 start", 1);
    for (int way = 0; way < 4; way++) begin
      longint unsigned pair [$];
      longint unsigned z = line_in(REGION_B, 200 + way, 70 + way);
      pair.push_back(line_in(REGION_A, 80 + way, 10));
      pair.push_back(line_in(REGION_A, 80 + way, 20));
      read_back(pair);
      hold_line[z >> 6] = 1;
      void'(load(0, z));
      wait_reads(1);
      base = now + 10;
      void'(queue_access(0, 1, pair[0] + 16, rng.word(), 16'h0FF0, DOMAIN_A, base));
      void'(queue_access(1, 1, pair[1] + 32, rng.word(), 16'hF00F, DOMAIN_A, base));
      until_edge(base - 2 + way);
      hold_line.delete(z >> 6);
      drain();
      targets.push_back(pair[0]);
      targets.push_back(pair[1]);
    end
    // the victim counter advances on every install, so four fills in a row into one set take all its ways
    for (int k = 0; k < 8; k++) begin
      void'(load(0, line_in(REGION_A, 90 + k % 4, k < 4 ? 10 : 20)));
      drain();
    end
    foreach (targets[k]) begin
      if (writebacks_for(targets[k]) != 1)
        fail($sformatf("line %016h stored while clean was written back %0d times on eviction", targets[k], writebacks_for(targets[k])));
    end

    label("RV-1: disjoint bytes of one word from both ports while fills hold its macro");
    drain();
    flush("RV-1 start", 1);
    w = line_in(REGION_A, 100, 30) + 16;
    read_back('{w - 16});
    for (int k = 0; k < 12; k++) begin
      logic [15:0] first = 16'h0001 << (k % 8);
      logic [15:0] second = 16'h0100 << (k % 8);
      feeders.delete();
      for (int i = 0; i < 4; i++) feeders.push_back(line_in(REGION_B, 300 + k, 40 + i * 3 + (k % 3)));
      hold_fills = 1;
      foreach (feeders[i]) void'(load(i % 2, feeders[i] + 16));
      wait_reads(4);
      base = now + 10;
      void'(queue_access(1, 1, w, rng.word(), first | (k >= 8 ? 16'h0030 : 16'h0), DOMAIN_A, base + k % 6));
      void'(queue_access(0, 1, w, rng.word(), second, DOMAIN_A, base + k % 6 + 1));
      until_edge(base - 1);
      hold_fills = 0;
      drain();
      void'(load(0, w));
      void'(load(1, w));
      drain();
    end

    label("RV-4: stores on three cycles into clean lines of one way during a fill");
    drain();
    flush("RV-4 start", 1);
    for (int k = 0; k < 8; k++) begin
      longint unsigned clean_lines [$];
      feeders.delete();
      for (int i = 0; i < 6; i++) clean_lines.push_back(line_in(REGION_A, 110 + k, 140 + i + (k % 2) * 8));
      read_back(clean_lines);
      for (int i = 0; i < 2; i++) feeders.push_back(line_in(REGION_B, 400 + k, 170 + i + k * 2));
      hold_fills = 1;
      foreach (feeders[i]) void'(load(i % 2, feeders[i]));
      wait_reads(2);
      base = now + 10;
      void'(queue_access(0, 1, clean_lines[0] + 0, rng.word(), 16'h00FF, DOMAIN_A, base + k % 5));
      void'(queue_access(0, 1, clean_lines[1] + 32, rng.word(), 16'h0FF0, DOMAIN_A, base + k % 5 + 1));
      void'(queue_access(0, 1, clean_lines[2] + 0, rng.word(), 16'hF000, DOMAIN_A, base + k % 5 + 2));
      void'(queue_access(1, 1, clean_lines[3] + 16, rng.word(), 16'h00FF, DOMAIN_A, base + k % 5));
      void'(queue_access(1, 1, clean_lines[4] + 48, rng.word(), 16'h0FF0, DOMAIN_A, base + k % 5 + 1));
      void'(queue_access(1, 1, clean_lines[5] + 16, rng.word(), 16'hF000, DOMAIN_A, base + k % 5 + 2));
      until_edge(base - 1);
      hold_fills = 0;
      drain();
      read_back(clean_lines);
    end
    flush("RV-4 end", 1);

    label("RV-5: polling a line of a set whose fill is waiting");
    begin
      longint unsigned a_line = line_in(REGION_A, 120, 5);
      longint unsigned b_line = line_in(REGION_A, 121, 5);
      logic [127:0] flag_data;
      int polls = 0;
      bit seen = 0;
      read_back('{a_line});
      flag_data = 128'(memory_line(a_line >> 6));
      flag_data = ~flag_data;
      fill_latency_min = 20;
      fill_latency_max = 20;
      void'(load(1, b_line));
      void'(load(1, b_line + 16));
      flag = queue_access(1, 1, a_line, flag_data, 16'h0001);
      while (!seen && polls < 3000) begin
        poll = load(0, a_line, now + 2);
        tick(2);
        polls++;
        if (flag.responded) begin
          wait_response(poll);
          if (poll.accept_edge > flag.response_edge && poll.rdata_seen[7:0] == flag_data[7:0]) seen = 1;
        end
      end
      if (!seen) fail("the polling load never saw the flag: the fill of its set did not start");
      drain();
      fast_memory();
    end

    // Port 1 loads bank 1 on every cycle, so stores of port 0 to that bank stay in its buffer
    // unless they are written in the highest class. As many misses as stores ahead are held
    // outstanding, which puts the fill in another miss entry each time.
    for (int ahead = 0; ahead < 4; ahead++) begin
      label($sformatf("SP-1 a fill waits on a buffered store whose bank the other port reads every cycle, %0d stores ahead of it", ahead));
      begin
        longint unsigned held [$];
        longint unsigned x_line = line_in(REGION_A, 122, 9);
        longint unsigned y_line = ahead == 0 ? line_in(REGION_A, 123, 9) : line_in(REGION_B, 900 + ahead, 9);
        longint unsigned stream [$];
        access_t waiting;
        for (int k = 0; k < 8; k++) stream.push_back(line_in(REGION_A, 124, 100 + k));
        read_back(stream);
        read_back('{x_line});
        for (int i = 0; i < ahead; i++) begin
          held.push_back(line_in(REGION_B, 800 + held_count, 210 + i));
          held_count++;
          hold_line[held[i] >> 6] = 1;
          void'(load(1, held[i]));
        end
        wait_reads(ahead);
        hold_line[y_line >> 6] = 1;
        void'(load(0, y_line));
        wait_reads(ahead + 1);
        polling_stream(stream);
        tick(20);
        for (int i = 0; i < ahead; i++) void'(store(0, stream[i] + 16, 16'h00F0));
        void'(store(0, x_line + 16, 16'h0FF0));
        waiting = load(0, y_line + 32);
        tick(10);
        hold_line.delete(y_line >> 6);
        tick(400);
        if (!waiting.responded) fail("the fill waited for a buffered store while the other port read its bank");
        generate_on[1] = 0;
        foreach (held[i]) hold_line.delete(held[i] >> 6);
        drain();
        read_back('{x_line, y_line});
      end
    end

    // Only accesses to its own set may hold a fill back. One port loads and stores other sets on
    // every cycle while a miss of the other port fills, with misses held outstanding so that
    // the fill is in each miss entry in turn.
    for (int streamer = 0; streamer < 2; streamer++) begin
      label($sformatf("a fill completes while port %0d accesses other sets on every cycle, in each miss entry", streamer));
      for (int others = 0; others < 4; others++) begin
        longint unsigned held [$];
        longint unsigned stream [$];
        longint unsigned y_line = line_in(REGION_B, 950 + streamer * 4 + others, 170);
        access_t parked;
        int waited = 0;
        for (int k = 0; k < 8; k++) stream.push_back(line_in(REGION_A, 124, 100 + k));
        read_back(stream);
        for (int i = 0; i < others; i++) begin
          held.push_back(line_in(REGION_B, 800 + held_count, 220 + i));
          held_count++;
          hold_line[held[i] >> 6] = 1;
          void'(load(1 - streamer, held[i]));
        end
        wait_reads(others);
        hold_line[y_line >> 6] = 1;
        parked = load(1 - streamer, y_line + 16);
        wait_reads(others + 1);
        for (int i = 0; i < 300; i++)
          void'(queue_access(streamer, i % 3 != 0, stream[i % 8] + longint'(i % 4) * 16, rng.word(), random_be()));
        tick(20);
        hold_line.delete(y_line >> 6);
        while (!parked.responded && waited < 60) begin
          tick();
          waited++;
        end
        if (!parked.responded)
          fail($sformatf("a fill did not complete within 60 cycles while port %0d accessed other sets on every cycle", streamer));
        else if (script[streamer].size() == 0)
          fail($sformatf("port %0d's accesses to other sets ended before the fill completed", streamer));
        foreach (held[i]) hold_line.delete(held[i] >> 6);
        drain();
      end
    end

    label("a full store buffer drains while the other port reads its bank on every cycle");
    begin
      longint unsigned stream [$];
      access_t stores [$];
      for (int k = 0; k < 8; k++) stream.push_back(line_in(REGION_A, 124, 100 + k));
      polling_stream(stream);
      tick(20);
      for (int i = 0; i < 12; i++) stores.push_back(store(0, stream[i % 8] + 16, 16'h0001 << i));
      tick(150);
      foreach (stores[i]) begin
        if (!stores[i].responded) begin
          fail($sformatf("%0d of 12 stores answered while the other port read their bank on every cycle", i));
          break;
        end
      end
      generate_on[1] = 0;
      drain();
    end

    // A set filled after a flush takes its lines in way order, so line t of each set is in
    // way t. Both ports then store into one way, alternating between two banks, port 1 more
    // often so that its buffer fills first, and their buffered writes meet on those data
    // macros. Lines start clean, so the first stores also meet on the tag macros. The flush
    // after each way checks memory.
    label("store buffers of both ports on the data macros of one way, every way and bank");
    for (int way = 0; way < 4; way++) begin
      longint unsigned lines [8][4];
      drain();
      flush("store buffers on one macro, start", 1);
      for (int s = 0; s < 8; s++) begin
        for (int t = 0; t < 4; t++) begin
          lines[s][t] = line_in(REGION_B, 1300 + t, 60 + s);
          void'(load(t % 2, lines[s][t]));
          drain();
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        longint unsigned words [$];
        int next_bank = (bank + 1) % 4;
        base = now + 6;
        for (int s = 0; s < 8; s++) begin
          words.push_back(lines[s][way] + longint'(s % 2 ? next_bank : bank) * 16);
          void'(queue_access(1, 1, words[$], rng.word(), random_be(), DOMAIN_A, base));
        end
        for (int s = 0; s < 4; s++) begin
          words.push_back(lines[s][way] + longint'(s % 2 ? bank : next_bank) * 16);
          void'(queue_access(0, 1, words[$], rng.word(), random_be(), DOMAIN_A, base + way % 3));
        end
        drain();
        foreach (words[k]) void'(load(k % 2, words[k]));
        drain();
      end
      flush($sformatf("store buffers on one macro, way %0d", way));
    end

    label("SP-2 a store to the bank that the other port polls on every cycle");
    begin
      longint unsigned flag_line = line_in(REGION_A, 125, 11);
      access_t flag_store;
      access_t poll_load;
      logic [127:0] flag_data;
      access_t poll_queue [$];
      int polls = 0;
      bit seen = 0;
      read_back('{flag_line});
      flag_data = 128'(memory_line(flag_line >> 6));
      flag_data = ~flag_data;
      for (int k = 0; k < 4; k++) void'(load(0, flag_line + 16, now + 1 + k));
      flag_store = queue_access(1, 1, flag_line + 16, flag_data, 16'h0001, DOMAIN_A, now + 3);
      while (!seen && polls < 400) begin
        poll_load = load(0, flag_line + 16, now + 1);
        poll_queue.push_back(poll_load);
        tick(1);
        polls++;

        // Polls queue up ahead of acceptance, so any poll accepted after the store's response counts
        foreach (poll_queue[k]) begin
          if (flag_store.responded && poll_queue[k].responded && poll_queue[k].accept_edge > flag_store.response_edge)
            if (poll_queue[k].rdata_seen[7:0] == flag_data[7:0]) seen = 1;
        end
      end
      if (!seen) fail("a store never passed S1 while the other port polled its bank on every cycle");
      drain();
    end

    label("a replay of port 1 goes before new accesses of port 0 to its bank");
    for (int cause = 0; cause < 2; cause++) begin
      for (int bank = 1; bank < 4; bank += 2) begin
        string after;
        longint alone;
        longint polled;
        int polls_left;
        if (cause == 0) after = "a walk";
        else after = "a miss wait";
        replay_under_polls(cause, bank, 0, alone, polls_left);
        replay_under_polls(cause, bank, 1, polled, polls_left);
        note($sformatf("replay after %s, bank %0d: response %0d cycles after its wake-up alone, %0d with port 0 loading the bank (%0d loads still queued)",
                       after, bank, alone, polled, polls_left));
        if (polls_left == 0)
          fail($sformatf("every load of port 0 to bank %0d completed before port 1's replay after %s", bank, after));
        if (polled != alone)
          fail($sformatf("port 1's replay after %s responded %0d cycles after its wake-up while port 0 loaded bank %0d on every cycle, %0d without those loads",
                         after, polled, bank, alone));
      end
    end

    // A fork of its own keeps this case out of the hazard run's coroutine, whose compile time
    // grows faster than its length
    fork bank_column_case(); join

    flush("hazard final flush", 1);
  endtask

  // Port 1 loads bank 1 of the given lines on every cycle
  function automatic void polling_stream(longint unsigned stream [$]);
    pool = stream;
    bank_mode = 2;
    store_pct = 0;
    misalign_pct = 0;
    odd_page_pct = 0;
    other_domain_pct = 0;
    same_word_pct = 0;
    request_pct[1] = 100;
    generate_on[1] = 1;
  endfunction

  // Port 1's access replays, after a walk (cause 0) or after waiting on a miss entry (cause 1),
  // while port 0 may load a word of the same bank on every cycle. A replay is a higher
  // arbitration class than a new access, so those loads must not delay it by a single cycle.
  // Gives the cycles from the wake-up to the replay's response: the refill for a walk, the
  // parked response of the miss that it waited on for a miss wait.
  task automatic replay_under_polls(int cause, int bank, bit polling, output longint latency, output int polls_left);
    longint unsigned poll_line = line_in(REGION_A, 126, 13);
    longint unsigned target_line;
    access_t target;
    access_t first;
    int refills_before;
    int waited = 0;

    read_back('{poll_line});
    if (cause == 0) begin
      target_line = small_page(32 + bank) + 64'h400;
      read_back('{target_line});
      plb_clear();
      void'(load(0, poll_line));
      drain();
      if (polling) for (int i = 0; i < 300; i++) void'(load(0, poll_line + longint'(bank) * 16));
      tick(12);
      refills_before = count_refills;
      target = load(1, target_line + longint'(bank) * 16);
      while (count_refills == refills_before && waited < 2000) begin
        tick();
        waited++;
      end
      if (count_refills == refills_before) fail("no refill for port 1's PLB miss");
      wait_response(target);
      latency = target.response_edge - last_refill_edge;
    end else begin
      target_line = line_in(REGION_B, 600 + bank * 2 + int'(polling), 91);
      void'(load(1, line_in(REGION_B, 599, 92)));
      drain();
      hold_line[target_line >> 6] = 1;
      first = load(1, target_line + longint'((bank + 2) % 4) * 16);
      wait_reads(1);
      if (polling) for (int i = 0; i < 300; i++) void'(load(0, poll_line + longint'(bank) * 16));
      tick(8);
      target = load(1, target_line + longint'(bank) * 16);
      tick(20);
      hold_line.delete(target_line >> 6);
      wait_response(target);
      latency = target.response_edge - first.response_edge;
    end
    polls_left = script[0].size();
    drain();
  endtask

  // ------------------------------------------------------------------ bank columns

  // A shot: each port stores three words into its own bank, loads that bank for a while and
  // then loads another bank. Its buffered words wait while the port's loads hold the bank, and
  // are written one a cycle once nothing asks for the bank any more.
  localparam int SHOT_HOLD = 8;
  localparam int SHOT_AWAY = 20;

  access_t shot [$];
  int shot_bank [2];
  int stream_way [longint unsigned];

  task automatic queue_shot(int bank0, longint unsigned store_lines [$], longint unsigned load_lines [$], longint start);
    shot_bank[0] = bank0;
    shot_bank[1] = (bank0 + 2) % 4;
    shot.delete();
    for (int p = 0; p < 2; p++) begin
      int away = (shot_bank[p] + 1) % 4;
      for (int i = 0; i < 3; i++)
        shot.push_back(queue_access(p, 1, store_lines[i] + longint'(shot_bank[p]) * 16, rng.word(),
                                    i == 1 ? random_be() : 16'hFFFF, DOMAIN_A, start));
      for (int i = 0; i < SHOT_HOLD; i++)
        shot.push_back(load(p, load_lines[(i + p) % load_lines.size()] + longint'(shot_bank[p]) * 16, start));
      for (int i = 0; i < SHOT_AWAY; i++)
        shot.push_back(load(p, load_lines[(i + p) % load_lines.size()] + longint'(away) * 16, start));
    end
  endtask

  // Fewest entries that port p's store buffer holds for its shot bank outside way skip_way, in
  // each cycle from first on, from port events alone. A store hit enters the buffer at the
  // edge of its response. A buffer writes at most one entry a cycle, and none in a cycle in
  // which an S1 access holds the bank (three cycles before a hit's response) or that is in
  // quiet. A shot stores three distinct words, and an earlier shot's words were written while
  // its ports loaded another bank, so no entry is cancelled.
  function automatic void buffer_floor(int p, int skip_way, longint first, longint last, longint quiet [$],
                                       output int floor []);
    int span = int'(last - first) + 1;
    int entering [];
    bit closed [];
    int held = 0;
    entering = new[span];
    closed = new[span];
    floor = new[span];
    foreach (quiet[k]) if (quiet[k] >= first && quiet[k] <= last) closed[quiet[k] - first] = 1;
    foreach (shot[k]) begin
      access_t a = shot[k];
      longint grant = a.response_edge - 3;
      if (!a.responded || int'(a.addr[5:4]) != shot_bank[p]) continue;
      if (grant >= first && grant <= last) closed[grant - first] = 1;
      if (a.port != p || !a.write || stream_way[a.line_address()] == skip_way) continue;
      if (a.response_edge >= first && a.response_edge <= last) entering[a.response_edge - first]++;
    end
    for (int i = 0; i < span; i++) begin
      held += entering[i];
      floor[i] = held;
      if (!closed[i] && held > 0) held--;
    end
  endfunction

  // Port p's buffer surely holds a word of its bank in another way than the read, since the
  // cycle before, and no S1 access of either port asks for the bank. The word is then due in
  // the lowest class, and only a rule that keeps a store off a bank under a read holds it back.
  function automatic bit write_due(int p, int floor [], longint first, longint edge_number);
    int i = int'(edge_number - first);
    if (i < 1 || i >= floor.size()) return 0;
    if (floor[i] < 1 || floor[i - 1] < 1) return 0;
    foreach (shot[k]) begin
      access_t a = shot[k];
      if (int'(a.addr[5:4]) != shot_bank[p] || a.accept_edge + 1 > edge_number) continue;
      if (!a.responded || a.response_edge - 3 >= edge_number) return 0;
    end
    return 1;
  endfunction

  function automatic bit shot_meets(int read_way, longint first, longint from_edge, longint to_edge, longint quiet [$]);
    int floor0 [];
    int floor1 [];
    if (to_edge < from_edge) return 0;
    buffer_floor(0, read_way, first, now, quiet, floor0);
    buffer_floor(1, read_way, first, now, quiet, floor1);
    for (longint e = from_edge; e <= to_edge; e++)
      if (!write_due(0, floor0, first, e) && !write_due(1, floor1, first, e)) return 0;
    return 1;
  endfunction

  // Lines of the given sets, line t of each set in way t. A set filled after a flush takes its
  // lines in way order.
  task automatic fill_in_way_order(int first_tag, int set_list [$], int ways, ref longint unsigned filled [$]);
    foreach (set_list[s]) begin
      for (int t = 0; t < ways; t++) begin
        longint unsigned l = line_in(REGION_B, first_tag + t, set_list[s]);
        void'(load(t % 2, l));
        drain();
        stream_way[l >> 6] = t;
        filled.push_back(l);
      end
    end
  endtask

  // Three lines outside the given way, a different group each time
  function automatic void pick_store_lines(longint unsigned from [$], int way, int turn, ref longint unsigned picked [$]);
    longint unsigned others [$];
    foreach (from[k]) if (stream_way[from[k] >> 6] != way) others.push_back(from[k]);
    picked.delete();
    for (int i = 0; i < 3; i++) picked.push_back(others[(turn * 3 + i) % others.size()]);
  endfunction

  task automatic wait_new_writeback(longint unsigned line_list [$], int prior [$], output longint unsigned written);
    int waited = 0;
    written = 0;
    while (written == 0 && waited < 3000) begin
      foreach (line_list[k]) if (writebacks_for(line_list[k]) != prior[k]) written = line_list[k];
      if (written == 0) tick();
      waited++;
    end
    if (written == 0) fail("bench: an expected write-back did not come");
  endtask

  // A bank column has one set address and one write bus, so a store-buffer write into another
  // way of a bank must not share a cycle with a victim or flush read of that bank. Each shot
  // makes a buffered word due in the cycle of the read, which is found from port and link
  // events: a victim read-out is five cycles before the parked response of its fill, and a
  // flush read that waits for a write-back entry falls after the acknowledgement that frees
  // the entry (an input register) and at least two cycles before its own write-back. The
  // release of the fill or acknowledgement is swept over the cycles around the shot's end.
  task automatic bank_column_case();
    int victim_set = 50;
    longint unsigned all_stream [$];
    longint unsigned set_lines [$];
    longint unsigned evicted [$];
    longint unsigned picked [$];
    int readouts = 0;
    int readouts_met = 0;
    int flush_reads = 0;
    int flush_reads_met = 0;
    int turn = 0;

    label("DR-14 buffered stores due in another way of a bank in the cycle of a dirty victim read-out");
    drain();
    flush("DR-14 victim start", 1);
    fast_memory();
    stream_way.delete();
    fill_in_way_order(1400, '{180, 181, 182, 183}, 4, all_stream);
    fill_in_way_order(1410, '{victim_set}, 4, set_lines);
    make_dirty(all_stream);

    for (int round = 0; round < 18; round++) begin
      int offset = round % 5 - 1;
      int predicted = installs % 4;
      int victim_way = -1;
      int prior [$];
      int reads_before;
      longint unsigned newcomer = line_in(REGION_B, 1420 + round, victim_set);
      access_t parked;
      longint start;
      longint readout;
      bit met;

      make_dirty(set_lines);
      foreach (set_lines[t]) prior.push_back(writebacks_for(set_lines[t]));
      reads_before = count_reads;
      hold_line[newcomer >> 6] = 1;
      parked = load(1, newcomer + longint'((round % 2 + 1) % 4) * 16);
      wait_reads(1);
      tick(4);
      start = now + 2;
      pick_store_lines(all_stream, predicted, turn++, picked);
      queue_shot(round % 2, picked, all_stream, start);
      until_edge(start + SHOT_HOLD + offset);
      hold_line.delete(newcomer >> 6);
      wait_response(parked);
      drain();

      if (count_reads != reads_before + 1) fail($sformatf("bench: %0d reads in a round with one miss", count_reads - reads_before));
      foreach (set_lines[t]) if (writebacks_for(set_lines[t]) != prior[t]) victim_way = t;
      if (victim_way < 0) begin
        fail("bench: the fill into the dirty set wrote nothing back");
        continue;
      end

      // read-out, capture, install, then two cycles to the response register
      readout = parked.response_edge - 5;
      met = shot_meets(victim_way, start, readout, readout, '{parked.response_edge - 3});
      readouts++;
      if (met) readouts_met++;
      if (trace) note($sformatf("DR-14 victim read-out at edge %0d, way %0d, release offset %0d, store due: %0d", readout, victim_way, offset, met));
      evicted.push_back(set_lines[victim_way]);
      set_lines[victim_way] = newcomer;
      read_back(set_lines);
    end
    read_back(all_stream);
    read_back(evicted);

    // Two dirty lines of an earlier set take both write-back entries and their acknowledgements
    // are held, so each read of the flushed sets waits for the release of one acknowledgement
    label("DR-14 buffered stores due in another way of a bank in the cycles of flush reads");
    for (int pass = 0; pass < 2; pass++) begin
      longint unsigned stream_all [$];
      longint unsigned blockers [$];
      longint unsigned targets [$];
      longint unsigned held [$];
      bit flush_over = 0;
      int prior [$];
      int reads_before;

      drain();
      flush("DR-14 flush pass start", 1);
      stream_way.delete();
      fill_in_way_order(1430, '{232, 233, 234, 235}, 4, stream_all);
      fill_in_way_order(1440, '{30}, 2, blockers);
      fill_in_way_order(1450, '{31, 32}, 4, targets);
      make_dirty(stream_all);
      make_dirty(blockers);
      make_dirty(targets);
      foreach (blockers[k]) hold_ack_line[blockers[k] >> 6] = 1;
      foreach (targets[k]) hold_ack_line[targets[k] >> 6] = 1;
      foreach (blockers[k]) prior.push_back(writebacks_for(blockers[k]));
      fork
        begin
          flush($sformatf("DR-14 flush reads, pass %0d", pass), 1);
          flush_over = 1;
        end
      join_none
      for (int k = 0; k < 2; k++) begin
        longint unsigned written;
        wait_new_writeback(blockers, prior, written);
        held.push_back(written);
        foreach (blockers[j]) prior[j] = writebacks_for(blockers[j]);
      end

      // one walk after the flush's PLB clear, before the shots
      void'(load(0, stream_all[0]));
      void'(load(1, stream_all[1]));
      drain(30000, 0);
      reads_before = count_reads;

      // the walk reads the lowest dirty way first
      for (int j = 0; j < 8; j++) begin
        int offset = j % 3 + 1;
        longint unsigned freed;
        longint unsigned written;
        longint start;
        longint from_edge;
        longint to_edge;
        bit met;

        prior.delete();
        foreach (targets[k]) prior.push_back(writebacks_for(targets[k]));
        start = now + 2;
        pick_store_lines(stream_all, j % 4, turn++, picked);
        queue_shot(pass, picked, stream_all, start);
        until_edge(start + SHOT_HOLD + offset);
        freed = held.pop_front();
        hold_ack_line.delete(freed >> 6);
        wait_new_writeback(targets, prior, written);
        held.push_back(written);
        drain(30000, 0);

        from_edge = ack_edge_of[freed >> 6] + 1;
        to_edge = writeback_edge_of[written >> 6] - 3;
        met = shot_meets(stream_way[written >> 6], start, from_edge, to_edge, '{});
        flush_reads++;
        if (met) flush_reads_met++;
        if (trace) note($sformatf("DR-14 flush read of way %0d between edges %0d and %0d, release offset %0d, store due: %0d",
                                  stream_way[written >> 6], from_edge, to_edge, offset, met));
      end
      hold_ack_line.delete();
      while (!flush_over) tick();
      if (count_reads != reads_before) fail($sformatf("bench: %0d reads during the flush shots, which should hit", count_reads - reads_before));
      read_back(stream_all);
      read_back(blockers);
      read_back(targets);
    end

    $display("cover: DR-14 victim read-outs with a buffered store due in another way of a read bank: %0d of %0d",
             readouts_met, readouts);
    $display("cover: DR-14 flush reads with a buffered store due in another way of a read bank: %0d of %0d",
             flush_reads_met, flush_reads);
    require(readouts_met > 0, "no victim read-out met a buffered store due in another way of its bank");
    require(flush_reads_met > 0, "no flush read met a buffered store due in another way of its bank");
  endtask

  // ------------------------------------------------------------------ APB

  // Dirty lines of one set, one of them evicted by a miss and its write-back refused.
  // The model then takes memory's copy of the lost line, which the cache no longer holds.
  task automatic evict_with_error(longint unsigned set_lines [$], longint unsigned newcomer, output longint unsigned lost);
    int prior [4];
    make_dirty(set_lines);
    foreach (set_lines[t]) begin
      ack_error_line[set_lines[t] >> 6] = 1;
      prior[t] = writebacks_for(set_lines[t]);
    end
    void'(load(1, newcomer));
    drain();
    ack_error_line.delete();
    lost = 0;
    foreach (set_lines[t]) if (writebacks_for(set_lines[t]) != prior[t]) lost = set_lines[t];
    if (lost == 0) fail("no dirty victim was written back");
    else model_from_memory(lost >> 6);
  endtask

  task automatic test_apb();
    logic [31:0] data;
    longint unsigned l;
    longint unsigned l2;
    longint unsigned dirty_lines [$];
    longint unsigned parked;
    access_t a;
    int prior;
    longint flush_start;

    wait_until_ready();

    label("registers after reset");
    read_id();
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after reset");
    apb_check(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS when idle");
    apb_check(REG_ERR_INFO, 32'hFFFF_FFFF, 32'h0, "ERR_INFO after reset");
    apb_read(REG_ERR_ADDR_LO, data);
    apb_read(REG_ERR_ADDR_HI, data);

    label("unmapped addresses and unprivileged writes give PSLVERR");
    apb_expect_error(0, 12'h018, '0, 3'b001, "unmapped");
    apb_expect_error(1, 12'h01C, 32'h1, 3'b001, "unmapped");
    apb_expect_error(0, 12'h800, '0, 3'b001, "unmapped");
    apb_expect_error(1, 12'hFFC, 32'h0, 3'b001, "unmapped");
    apb_expect_error(1, REG_CTRL, 32'h0, 3'b000, "unprivileged");
    apb_expect_error(1, REG_CTRL, 32'h4, 3'b010, "unprivileged");
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after refused writes");
    apb_read(REG_ID, data, 3'b000);
    apb_check(REG_ID + 12'h3, 32'hFFFF_FF00, 32'h5644_4300, "ID with address bits 1:0 set");
    tick(4);
    if (!(req_ready[0] === 1'b1 && req_ready[1] === 1'b1)) fail("an unprivileged write disabled the ports");

    label("byte strobes");
    apb_write(REG_CTRL, 32'h0, 4'b0000);
    apb_write(REG_CTRL, 32'h0, 4'b1110);
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after writes without strobe 0");

    label("ENABLE off and on under traffic");
    slow_memory();
    request_pct[0] = 70;
    request_pct[1] = 70;
    generate_on[0] = 1;
    generate_on[1] = 1;
    tick(600);
    apb_write(REG_CTRL, 32'h0);
    expect_not_ready = 1;
    tick(500);
    if (inflight[0].size() + inflight[1].size() != 0) fail("accesses in flight did not finish with ENABLE at 0");
    apb_check(REG_CTRL, 32'h1, 32'h0, "CTRL with ENABLE cleared");
    expect_not_ready = 0;
    apb_write(REG_CTRL, 32'h1);
    prior = count_accepted[0] + count_accepted[1];
    tick(200);
    if (count_accepted[0] + count_accepted[1] == prior) fail("no access accepted after ENABLE was set again");
    generate_on[0] = 0;
    generate_on[1] = 0;
    drain();

    label("STATUS: walker, miss and write-back busy bits");
    fast_memory();
    walk_hold = 1;
    plb_clear();
    a = load(0, small_page(24) + 64'h40);
    wait_walk();
    apb_check(REG_STATUS, 32'h4, 32'h4, "WALK_PENDING");
    walk_hold = 0;
    drain();
    apb_check(REG_STATUS, 32'h3FF, 32'h1, "STATUS after the walk");
    hold_fills = 1;
    for (int k = 0; k < 4; k++) void'(load(k % 2, line_in(REGION_B, 900 + k, 3 + k)));
    wait_reads(4);
    apb_check(REG_STATUS, 32'hF0, 32'hF0, "four miss entries busy");
    hold_fills = 0;
    drain();
    flush("before the write-back busy check", 1);
    for (int t = 0; t < 4; t++) dirty_lines.push_back(line_in(REGION_B, 130 + t, 222));
    for (int t = 0; t < 4; t++) dirty_lines.push_back(line_in(REGION_B, 130 + t, 223));
    make_dirty(dirty_lines);
    hold_acks = 1;
    void'(load(0, line_in(REGION_B, 134, 222)));
    void'(load(1, line_in(REGION_B, 134, 223)));
    tick(100);
    apb_check(REG_STATUS, 32'h300, 32'h300, "two write-back entries busy");
    hold_acks = 0;
    drain();
    apb_check(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS idle again");

    label("FLUSH reads 1 while busy, PLB_CLEAR reads 0");
    make_dirty('{line_in(REGION_B, 140, 7)});
    hold_acks = 1;
    resident_unknown();
    flushing = 1;
    apb_write(REG_CTRL, 32'h3);
    wait_writeback_held();
    apb_check(REG_CTRL, 32'h7, 32'h3, "CTRL during a flush");
    apb_check(REG_STATUS, 32'h2, 32'h2, "FLUSH_BUSY during a flush");
    apb_write(REG_CTRL, 32'h3);
    hold_acks = 0;
    flush("flush after a held acknowledgement", 1);
    plb_clear();
    apb_check(REG_CTRL, 32'h7, 32'h1, "CTRL after PLB_CLEAR");

    faults_intended = 1;
    label("RV-2: changed rights apply after PLB_CLEAR and after a flush");
    // page 13 is read-only in the page table
    l = small_page(13) + 64'h500;
    plb_clear();
    void'(load(0, l));
    void'(store(0, l));
    drain();
    pages.set_rights(DOMAIN_A, small_page(13), 1, 1);
    a = store(1, l);
    force_outcome(a, 1, 4'b0001);
    drain();
    plb_clear();
    void'(store(1, l));
    drain();
    pages.set_rights(DOMAIN_A, small_page(13), 1, 0);
    a = store(0, l);
    force_outcome(a, 0);
    drain();
    flush("RV-2 flush");
    prior = walks_for(DOMAIN_A, l);
    void'(store(0, l));
    drain();
    if (walks_for(DOMAIN_A, l) != prior + 1) fail("the flush did not clear the PLB");

    faults_intended = 0;
    label("flush under traffic");
    default_traffic();
    slow_memory();
    for (int r = 0; r < 6; r++) begin
      generate_on[0] = 1;
      generate_on[1] = 1;
      tick(800);
      flush($sformatf("flush %0d under traffic", r));
      tick(200);
      generate_on[0] = 0;
      generate_on[1] = 0;
    end
    drain();

    label("quiet flush invalidates every line");
    begin
      longint unsigned held [$];
      fast_memory();
      for (int k = 0; k < 12; k++) held.push_back(line_in(REGION_B, 1000 + k, 30 + k * 5));
      make_dirty(held);
      read_back(held);
      flush("quiet flush", 1);
      prior = count_reads;
      read_back(held);
      if (count_reads != prior + held.size()) fail($sformatf("%0d of %0d lines hit after a flush", held.size() - (count_reads - prior), held.size()));
    end

    label("RV-3: flush with stores in the buffers and a parked store");
    begin
      longint unsigned hot [$];
      for (int k = 0; k < 16; k++) hot.push_back(line_in(REGION_B, 150 + k % 4, 60 + k));
      make_dirty(hot);
      parked = line_in(REGION_B, 1100, 3);
      hold_line[parked >> 6] = 1;
      a = store(1, parked + 16, 16'hFFFF);
      wait_reads(1);
      pool = hot;
      bank_mode = 0;
      store_pct = 90;
      misalign_pct = 0;
      odd_page_pct = 0;
      other_domain_pct = 0;
      same_word_pct = 0;
      request_pct[0] = 100;
      request_pct[1] = 100;
      generate_on[0] = 1;
      generate_on[1] = 1;
      tick(100);
      fork
        flush("RV-3 flush with stores in the buffers");
        begin
          tick(40);
          hold_line.delete(parked >> 6);
        end
      join
      generate_on[0] = 0;
      generate_on[1] = 0;
      drain();
      begin
        logic [511:0] mem = memory_line(parked >> 6);
        if (mem[255:128] !== a.wdata) fail("the parked store did not reach memory by the end of the flush");
      end
      flush("RV-3 second flush", 1);
    end

    label("error log: fill error, write-back error, W1C, overflow");
    apb_write(REG_ERR_INFO, 32'h3);
    logged_since_clear = 0;
    apb_check(REG_ERR_INFO, 32'hFFFF_FFFF, 32'h0, "ERR_INFO cleared");
    l = line_in(REGION_B, 1200, 9);
    error_line[l >> 6] = 1;
    a = load(0, l + 48);
    drain();
    if (!a.memory_fault) fail("a fill error did not give a memory fault");
    apb_check(REG_ERR_INFO, 32'h0000_FF3F, 32'h0000_0101, "ERR_INFO after a fill error");
    apb_check(REG_ERR_ADDR_LO, 32'hFFFF_FFFF, 32'(l), "ERR_ADDR_LO of the fill error");
    apb_check(REG_ERR_ADDR_HI, 32'hFFFF_FFFF, 32'(l >> 32), "ERR_ADDR_HI of the fill error");
    dirty_lines.delete();
    for (int t = 0; t < 4; t++) dirty_lines.push_back(line_in(REGION_B, 1210 + t, 11));
    evict_with_error(dirty_lines, line_in(REGION_B, 1214, 11), l2);
    apb_check(REG_ERR_INFO, 32'h0000_FF3F, 32'h0000_0203, "ERR_INFO after a second error");
    apb_check(REG_ERR_ADDR_LO, 32'hFFFF_FFFF, 32'(l), "ERR_ADDR_LO keeps the first error");
    apb_write(REG_ERR_INFO, 32'h0);
    apb_expect_error(1, REG_ERR_INFO, 32'h3, 3'b000, "unprivileged W1C");
    apb_check(REG_ERR_INFO, 32'h0000_FF3F, 32'h0000_0203, "ERR_INFO after writes that clear nothing");
    apb_write(REG_ERR_INFO, 32'h1);
    apb_check(REG_ERR_INFO, 32'h0000_FF3F, 32'h0000_0002, "ERR_INFO after VALID cleared");
    apb_write(REG_ERR_INFO, 32'h2);
    apb_check(REG_ERR_INFO, 32'hFFFF_FFFF, 32'h0, "ERR_INFO after OVERFLOW cleared");
    dirty_lines.delete();
    for (int t = 0; t < 4; t++) dirty_lines.push_back(line_in(REGION_B, 1220 + t, 12));
    evict_with_error(dirty_lines, line_in(REGION_B, 1224, 12), l);
    apb_check(REG_ERR_INFO, 32'h0000_FF3F, 32'h0000_0105, "ERR_INFO after a write-back error");
    apb_check(REG_ERR_ADDR_LO, 32'hFFFF_FFFF, 32'(l), "ERR_ADDR_LO of the write-back error");
    apb_check(REG_ERR_ADDR_HI, 32'hFFFF_FFFF, 32'(l >> 32), "ERR_ADDR_HI of the write-back error");
    apb_write(REG_ERR_INFO, 32'h3);
    flush("apb final flush", 1);
  endtask

  // ------------------------------------------------------------------ errors

  task automatic test_errors();
    longint unsigned l;
    access_t a;
    access_t b;
    access_t c;
    logic [31:0] info;
    int expected;

    wait_until_ready();
    read_id();
    fast_memory();
    fill_latency_min = 5;
    fill_latency_max = 15;

    for (int parked_store = 0; parked_store < 2; parked_store++) begin
      label(parked_store ? "DR-7 fill error, parked store, second misses on both ports" :
                           "DR-7 fill error, parked load, second misses on both ports");
      for (int beats = 1; beats <= 3; beats++) begin
        int reads_before;
        l = line_in(REGION_B, 2000 + beats + parked_store * 4, 50 + beats);
        hold_line[l >> 6] = 1;
        error_line[l >> 6] = beats;
        a = queue_access(0, parked_store, l + 16, rng.word(), 16'h0FF0);
        wait_reads(1);
        reads_before = reads_for(l);
        b = load(1, l + 16);
        c = queue_access(0, 1, l + 32, rng.word(), 16'h00FF);
        tick(40);
        hold_line.delete(l >> 6);
        drain();
        if (!a.memory_fault) fail({"the parked access did not fault: ", a.describe()});
        if (b.memory_fault || c.memory_fault) fail("a second miss took the fill error");
        if (reads_for(l) != reads_before + 1) fail("the second misses did not fetch the line again");
        for (int w = 0; w < 4; w++) void'(load(w % 2, l + longint'(w) * 16));
        drain();
      end
    end

    // Beat 1 comes late and fails. The dirty victim is read out only once the whole line has
    // come without an error, so nothing is written back, and the victim stays in the cache
    // with its data intact. A successful fill into another set moves the victim counter on
    // by one way in each round.
    label("fill error on a late beat 1 with a dirty victim, a victim in each way");
    beat_gap_cycles = 12;
    begin
      for (int round = 0; round < 4; round++) begin
        longint unsigned set_lines [$];
        int set = 150 + round * 3;
        int writebacks_before;
        for (int t = 0; t < 4; t++) set_lines.push_back(line_in(REGION_B, 2100 + round * 8 + t, set));
        make_dirty(set_lines);
        void'(load(round % 2, line_in(REGION_B, 2100 + round * 8 + 4, set + 1)));
        drain();
        writebacks_before = count_writebacks;
        l = line_in(REGION_B, 2100 + round * 8 + 5, set);
        error_line[l >> 6] = 2;
        a = load(round % 2, l + 16);
        drain();
        if (!a.memory_fault) fail({"the access whose fill failed on beat 1 did not fault: ", a.describe()});
        if (count_writebacks != writebacks_before)
          fail($sformatf("a fill that failed wrote %0d lines back", count_writebacks - writebacks_before));
        read_back(set_lines);
      end
    end
    beat_gap_cycles = 0;

    // A fill with a dirty victim installs three cycles after its beat 1 is in the slot, and
    // the fill behind it, which fails, has both beats in its slot by then. Its first step is
    // then its response slot, in the cycle after the install (Errors; Back-to-back fill
    // timing). The install is a response slot for both ports, and a response is loaded at the
    // end of the second cycle after its slot, so with the ports idle the fault comes in the
    // cycle after the first fill's parked response. The error is on beat 0 or on beat 1, and
    // the failed fill's access is on the port of the first or on the other.
    label("failed fill waiting behind a dirty-victim fill: its response slot follows the install");
    for (int k = 0; k < 4; k++) begin
      longint unsigned set_lines [$];
      longint unsigned ahead;
      longint unsigned failing;
      int set = 200 + k * 2;
      int writebacks_before;
      for (int t = 0; t < 4; t++) set_lines.push_back(line_in(REGION_B, 2200 + k * 8 + t, set));
      make_dirty(set_lines);
      ahead = line_in(REGION_B, 2200 + k * 8 + 4, set);
      failing = line_in(REGION_B, 2200 + k * 8 + 5, set + 1);
      hold_line[ahead >> 6] = 1;
      hold_line[failing >> 6] = 1;
      error_line[failing >> 6] = k[0] ? 2 : 1;
      writebacks_before = count_writebacks;
      a = load(0, ahead + 16);
      b = load(k[1], failing + 32);
      wait_reads(2);
      tick(fill_latency_max + 2);
      hold_line.delete(ahead >> 6);
      tick();
      hold_line.delete(failing >> 6);
      drain();
      if (!b.memory_fault || a.memory_fault)
        fail({"expected a fault on the failed fill's access alone: ", a.describe(), ", ", b.describe()});
      else if (count_writebacks != writebacks_before + 1 || !fill_beat1_edge_of.exists(failing >> 6)
               || fill_beat0_edge_of[failing >> 6] <= fill_beat1_edge_of[ahead >> 6]
               || fill_beat1_edge_of[failing >> 6] > a.response_edge - 3)
        fail($sformatf("case not set up: %0d write-backs, first fill's beat 1 at edge %0d, failed fill's beats at %0d and %0d, parked response at %0d",
                       count_writebacks - writebacks_before, fill_beat1_edge_of[ahead >> 6],
                       fill_beat0_edge_of[failing >> 6], fill_beat1_edge_of[failing >> 6], a.response_edge));
      else if (b.response_edge != a.response_edge + 1)
        fail($sformatf("failed fill's fault at edge %0d, the first fill's parked response at edge %0d: expected one edge later",
                       b.response_edge, a.response_edge));
      read_back(set_lines);
    end

    label("random traffic with fill errors and write-back errors");
    apb_write(REG_ERR_INFO, 32'h3);
    logged_since_clear = 0;
    default_traffic();
    slow_memory();
    fill_error_pct = 5;
    ack_error_pct = 10;
    misalign_pct = 0;
    random_chunks(60000, 6000, 0);
    drain();
    fill_error_pct = 0;
    ack_error_pct = 0;
    require(count_fill_errors > 5 && count_ack_errors > 3, "too few injected errors");
    apb_read(REG_ERR_INFO, info);
    expected = logged_since_clear > 255 ? 255 : logged_since_clear;
    if (info[0] !== 1'b1 || info[1] !== (logged_since_clear > 1) || int'(info[15:8]) != expected)
      fail($sformatf("ERR_INFO reads %08h after %0d errors", info, logged_since_clear));
    // a fill error is logged a few cycles after its first beat, so two errors that close are in either order
    begin
      logic [31:0] address;
      bit close = logged_since_clear > 1 && logged_second_edge - logged_first_edge < 8;
      apb_read(REG_ERR_ADDR_LO, address);
      if (!((int'(info[3:2]) == logged_first_kind && address == 32'(logged_first_line << 6))
            || (close && int'(info[3:2]) == logged_second_kind && address == 32'(logged_second_line << 6))))
        fail($sformatf("ERR_INFO %08h and ERR_ADDR_LO %08h do not give the first error (kind %0d, line %014h)",
                       info, address, logged_first_kind, logged_first_line));
    end

    label("error count saturates");
    fast_memory();
    for (int k = 0; k < 260 - logged_since_clear; k++) begin
      l = line_in(REGION_B, 3000 + k, 100 + k % 100);
      error_line[l >> 6] = 1;
      void'(load(k % 2, l));
    end
    drain();
    apb_check(REG_ERR_INFO, 32'h0000_FF03, 32'h0000_FF03, "ERR_INFO after more than 255 errors");
    apb_write(REG_ERR_INFO, 32'h1);
    apb_check(REG_ERR_INFO, 32'h0000_FF03, 32'h0000_0002, "ERR_INFO after VALID cleared");
    apb_write(REG_ERR_INFO, 32'h2);

    drain();
    flush("errors final flush", 1);
  endtask

  // ------------------------------------------------------------------ resets

  // An access on each port from the first cycle after rst_n ends: they wait for ready
  task automatic first_accesses(string why);
    if (trace) note({"first accesses after ", why});
    // pages 32, 40 and 48 and the ones after them are readable and writable
    for (int i = 0; i < 4; i++) void'(queue_access(0, i % 2, small_page(32 + 8 * (resets_done % 3)) + longint'(i) * 16, rng.word()));
    for (int i = 0; i < 3; i++) void'(queue_access(1, i == 1, small_page(33 + 8 * (resets_done % 3)) + 64'h800 + longint'(i) * 16, rng.word()));
  endtask

  task automatic apb_during_init();
    logic [31:0] data;
    bit error;
    bit aborted;
    int waited;
    apb_access(0, REG_ID, '0, 4'b0, 3'b001, data, error, aborted, waited);
    if (!cache_ready && !error && !aborted) fail("APB read during the tag initialisation completed without PSLVERR");
    if (!cache_ready && waited > 4) fail($sformatf("APB read during the initialisation waited %0d cycles", waited));
  endtask

  // At the 1.111 ns period, rst_n falls offset_ns after a pclk edge P, and psel rises at P + 15 ns,
  // so the pclk side raises its request at P + 20 ns. The clk side's ready falls on the third
  // clk edge after rst_n, before P + 10 ns for offsets up to 6.6 ns, so the pclk side sees it low
  // only after P + 20 ns. The request rises and reaches the clk side after the internal reset
  // has ended (by P + 18 ns), in the tag initialisation, which refuses it. The pclk side then
  // ends the transfer with PSLVERR a cycle later, once it sees the clk side not ready.
  task automatic refused_request(bit write, real offset_ns);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waited;

    drain();
    @(posedge pclk);
    fork
      begin
        #(offset_ns);
        pulse_rst(8);
      end
      begin
        @(negedge pclk);
        #0.1;
        apb_access(write, write ? REG_CTRL : REG_ID, 32'h0, 4'hF, 3'b001, data, error, aborted, waited);
      end
    join
    if (aborted) fail("APB access raised as the clk side went down was aborted");
    else if (!error) fail($sformatf("APB %s raised as the clk side went down completed without PSLVERR",
                                    write ? "write" : "read"));
    if (waited > 4) fail($sformatf("APB access refused by the initialising clk side took %0d wait states", waited));
    require(waited > 0, "the pclk side refused the access before raising its request");

    // the refused write of 0 must not reach CTRL, and the next access gets its own answer
    first_accesses("an APB request refused by the clk side");
    wait_until_ready();
    drain();
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after a refused APB write");
    read_id();
  endtask

  task automatic test_reset();
    logic [31:0] data;
    longint unsigned l;
    int prior;

    // the handshake may add wait states while it settles after a reset
    apb_wait_limit = 300;
    label("access in the first cycle after the power-on reset");
    first_accesses("power-on reset");
    tick(30);
    apb_during_init();
    wait_until_ready();
    drain();
    read_id();
    default_traffic();

    for (int r = 0; r < 6; r++) begin
      label($sformatf("rst_n alone in mid-traffic, %0d", r));
      slow_memory();
      l = line_in(REGION_B, 4000 + r, 17);
      error_line[l >> 6] = 1;
      void'(load(0, l));
      drain();
      apb_check(REG_ERR_INFO, 32'h1, 32'h1, "error logged before rst_n");
      apb_write(REG_CTRL, 32'h1);
      generate_on[0] = 1;
      generate_on[1] = 1;
      tick(rng.range(300, 1500));
      #(rng.range(0, 1000) * 0.001);
      fork
        pulse_rst(8);
        begin
          repeat (4) @(posedge pclk);
          apb_during_init();
        end
      join
      label("first accesses after rst_n in mid-traffic");
      first_accesses("rst_n in mid-traffic");
      wait_until_ready();
      drain();
      apb_check(REG_ERR_INFO, 32'hFFFF_FFFF, 32'h0, "ERR_INFO after rst_n");
      apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after rst_n");
      read_back('{line_in(REGION_A, 1, 16 + 37), line_in(REGION_H, 4, 201)});
    end

    label("rst_n during a waiting APB access");
    begin
      bit error;
      bit aborted;
      int waited;
      fork
        apb_access(0, REG_STATUS, '0, 4'b0, 3'b001, data, error, aborted, waited);
        begin
          #2.0;
          pulse_rst(8);
        end
      join
      if (!error && data[0] !== 1'b1) fail("APB read across rst_n returned neither PSLVERR nor STATUS");
      wait_until_ready();
    end

    label("APB request raised as the clk side goes down");
    for (int k = 0; k < 4; k++) refused_request(k % 2, 0.5 + 1.5 * k);

    for (int r = 0; r < 4; r++) begin
      label($sformatf("presetn alone in mid-APB transfer with traffic, %0d", r));
      l = line_in(REGION_B, 4100 + r, 19);
      error_line[l >> 6] = 1;
      void'(load(1, l));
      drain();
      generate_on[0] = 1;
      generate_on[1] = 1;
      fork
        begin
          bit error;
          bit aborted;
          int waited;
          apb_access(r % 2, r % 2 ? REG_CTRL : REG_ID, 32'h1, 4'hF, 3'b001, data, error, aborted, waited);
        end
        begin
          #(5.0 + r * 9.7);
          prior = count_responses[0] + count_responses[1];
          pulse_preset(4);
        end
      join
      label("APB access in the first cycle after presetn");
      apb_read(REG_ID, data);
      if (data[31:8] !== 24'h564443) fail($sformatf("first APB read after presetn gives %08h", data));
      tick(100);
      generate_on[0] = 0;
      generate_on[1] = 0;
      if (count_responses[0] + count_responses[1] == prior) fail("the cache stopped during presetn");
      apb_check(REG_ERR_INFO, 32'h1, 32'h1, "ERR_INFO survives presetn");
      apb_write(REG_ERR_INFO, 32'h3);
      drain();
    end

    label("test_mode: the reset pins act without their synchronisers");
    test_mode = 1'b1;
    apb_read(REG_ID, data);
    if (data[31:8] !== 24'h564443) fail($sformatf("APB read in test_mode gives %08h", data));
    pulse_preset(4);
    apb_read(REG_ID, data);
    if (data[31:8] !== 24'h564443) fail($sformatf("APB read after presetn in test_mode gives %08h", data));
    apb_write(REG_CTRL, 32'h0);
    pulse_rst(8);
    first_accesses("rst_n in test_mode");
    wait_until_ready();
    drain();
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after rst_n in test_mode");
    test_mode = 1'b0;

    flush("reset final flush", 1);
  endtask

  // One point of a sweep: a transfer with the resets starting a given time after psel rises.
  // The write clears ENABLE, so its effect can be seen: rst_n must restore CTRL, and after
  // presetn alone a completed write holds and an interrupted one may or may not have landed.
  int sweep_cut = 0;
  int sweep_refused = 0;
  int sweep_completed = 0;

  task automatic sweep_point(int which, real delay_ns, bit write);
    logic [31:0] data;
    logic [31:0] control;
    bit error;
    bit aborted;
    int waited;
    bit clk_reset = which != 1;
    bit apb_reset = which != 0;

    generate_on[0] = 1;
    generate_on[1] = 1;
    tick(rng.range(20, 120));
    fork
      apb_access(write, write ? REG_CTRL : REG_ID, 32'h0, 4'hF, 3'b001, data, error, aborted, waited);
      begin
        wait (apb_psel === 1'b1);
        #(delay_ns);
        fork
          if (clk_reset) pulse_rst(8);
          if (apb_reset) pulse_preset(4);
        join
      end
    join
    if (!aborted && !error && !write && data[31:8] !== 24'h564443)
      fail($sformatf("APB read across a reset returned %08h without PSLVERR", data));
    if (aborted) sweep_cut++;
    else if (error) sweep_refused++;
    else sweep_completed++;
    if (clk_reset) first_accesses("a minimum-length rst_n");
    wait_until_ready();
    generate_on[0] = 0;
    generate_on[1] = 0;
    apb_read(REG_ID, data);
    if (data[31:8] !== 24'h564443) fail($sformatf("APB read after the reset gives %08h", data));
    apb_read(REG_CTRL, control);
    if (clk_reset && control !== 32'h1) fail($sformatf("CTRL reads %08h after rst_n", control));
    if (!clk_reset && write && !aborted && !error && control !== 32'h0)
      fail($sformatf("CTRL reads %08h after a completed write of 0 and presetn", control));
    if (!clk_reset && control !== 32'h0 && control !== 32'h1)
      fail($sformatf("CTRL reads %08h after presetn cut a write of 0", control));
    if (control[0] !== 1'b1) apb_write(REG_CTRL, 32'h1);
    drain();
  endtask

  task automatic test_reset_sweep();
    int points = 48;
    void'($value$plusargs("points=%d", points));
    apb_wait_limit = 300;
    wait_until_ready();
    read_id();
    default_traffic();
    fast_memory();
    request_pct[0] = 70;
    request_pct[1] = 70;

    for (int which = 0; which < 3; which++) begin
      label(which == 0 ? "rst_n alone at 8 cycles, swept over an APB transfer" :
            which == 1 ? "presetn alone at 4 cycles, swept over an APB transfer" :
                         "both resets at their minimum, swept over an APB transfer");
      sweep_cut = 0;
      sweep_refused = 0;
      sweep_completed = 0;
      for (int k = 0; k < points; k++) sweep_point(which, k * period_ns, k % 2);
      note($sformatf("transfers across the reset: %0d completed, %0d with PSLVERR, %0d cut by presetn",
                     sweep_completed, sweep_refused, sweep_cut));
      require(sweep_completed > 0, "no swept transfer completed before its reset");
      require(sweep_refused + sweep_cut > 0, "no swept transfer met its reset");
    end
    flush("reset sweep final flush", 1);
  endtask
