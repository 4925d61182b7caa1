// Testbench of the cache, driven and checked at its ports against a reference model

`timescale 1ns/1ps

module hemipode_vdc_tb;

  import vdc_tb_pkg::*;

  // Address map of the bench
  localparam logic [11:0] DOMAIN_A = 12'h0A5;
  localparam logic [11:0] DOMAIN_B = 12'h3C1;
  localparam longint unsigned REGION_A = 64'h0000_7F00_0020_0000;
  localparam longint unsigned REGION_B = 64'h0000_0040_0000_0000;
  localparam longint unsigned REGION_H = 64'hFFFF_8000_0000_0000;
  localparam longint unsigned SMALL_PAGES = 64'h0000_1000_0000_0000;
  localparam longint unsigned SEGMENT = 64'h0000_5000_0000_0000;
  localparam longint unsigned UNMAPPED = 64'h0000_6000_0000_0000;
  localparam int SMALL_PAGE_COUNT = 64;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERR_INFO = 12'h008;
  localparam logic [11:0] REG_ERR_ADDR_LO = 12'h00C;
  localparam logic [11:0] REG_ERR_ADDR_HI = 12'h010;
  localparam logic [11:0] REG_ID = 12'h014;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Load/store ports
  logic ls0_req_valid;
  logic ls0_req_ready;
  logic ls0_req_write;
  logic [63:0] ls0_req_addr;
  logic [127:0] ls0_req_wdata;
  logic [15:0] ls0_req_be;
  logic [11:0] ls0_req_domain;
  logic [5:0] ls0_req_id;
  logic ls0_rsp_valid;
  logic [5:0] ls0_rsp_id;
  logic [127:0] ls0_rsp_rdata;
  logic ls0_rsp_fault;
  logic [1:0] ls0_rsp_fault_kind;
  logic ls1_req_valid;
  logic ls1_req_ready;
  logic ls1_req_write;
  logic [63:0] ls1_req_addr;
  logic [127:0] ls1_req_wdata;
  logic [15:0] ls1_req_be;
  logic [11:0] ls1_req_domain;
  logic [5:0] ls1_req_id;
  logic ls1_rsp_valid;
  logic [5:0] ls1_rsp_id;
  logic [127:0] ls1_rsp_rdata;
  logic ls1_rsp_fault;
  logic [1:0] ls1_rsp_fault_kind;

  // Walker and refill
  logic plb_req_valid;
  logic plb_req_ready;
  logic [51:0] plb_req_vpn;
  logic [11:0] plb_req_domain;
  logic plb_fill_valid;
  logic plb_fill_ready;
  logic plb_fill_kind;
  logic [1:0] plb_fill_size;
  logic [51:0] plb_fill_vpn;
  logic [51:0] plb_fill_limit;
  logic [11:0] plb_fill_domain;
  logic plb_fill_read;
  logic plb_fill_write;

  // Memory links
  logic mem_rd_valid;
  logic [57:0] mem_rd_addr;
  logic [1:0] mem_rd_id;
  logic mem_rd_credit;
  logic mem_fill_valid;
  logic [1:0] mem_fill_id;
  logic mem_fill_beat;
  logic [255:0] mem_fill_data;
  logic mem_fill_error;
  logic mem_fill_credit;
  logic mem_wb_valid;
  logic mem_wb_id;
  logic [57:0] mem_wb_addr;
  logic mem_wb_beat;
  logic [255:0] mem_wb_data;
  logic mem_wb_credit;
  logic mem_wb_ack_valid;
  logic mem_wb_ack_id;
  logic mem_wb_ack_error;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Test
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  hemipode_vdc dut (.*);

  // Both load/store ports as arrays
  logic req_valid [2];
  logic req_write [2];
  logic [63:0] req_addr [2];
  logic [127:0] req_wdata [2];
  logic [15:0] req_be [2];
  logic [11:0] req_domain [2];
  logic [5:0] req_id [2];
  logic req_ready [2];
  logic rsp_valid [2];
  logic [5:0] rsp_id [2];
  logic [127:0] rsp_rdata [2];
  logic rsp_fault [2];
  logic [1:0] rsp_fault_kind [2];

  assign ls0_req_valid = req_valid[0];
  assign ls0_req_write = req_write[0];
  assign ls0_req_addr = req_addr[0];
  assign ls0_req_wdata = req_wdata[0];
  assign ls0_req_be = req_be[0];
  assign ls0_req_domain = req_domain[0];
  assign ls0_req_id = req_id[0];
  assign ls1_req_valid = req_valid[1];
  assign ls1_req_write = req_write[1];
  assign ls1_req_addr = req_addr[1];
  assign ls1_req_wdata = req_wdata[1];
  assign ls1_req_be = req_be[1];
  assign ls1_req_domain = req_domain[1];
  assign ls1_req_id = req_id[1];
  assign req_ready[0] = ls0_req_ready;
  assign req_ready[1] = ls1_req_ready;
  assign rsp_valid[0] = ls0_rsp_valid;
  assign rsp_valid[1] = ls1_rsp_valid;
  assign rsp_id[0] = ls0_rsp_id;
  assign rsp_id[1] = ls1_rsp_id;
  assign rsp_rdata[0] = ls0_rsp_rdata;
  assign rsp_rdata[1] = ls1_rsp_rdata;
  assign rsp_fault[0] = ls0_rsp_fault;
  assign rsp_fault[1] = ls1_rsp_fault;
  assign rsp_fault_kind[0] = ls0_rsp_fault_kind;
  assign rsp_fault_kind[1] = ls1_rsp_fault_kind;

  // Run settings
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 1.111;
  real clk_high_ns = 0.556;
  real clk_low_ns = 0.555;
  real pclk_offset_ns = 0.0;
  bit trace = 0;
  rng_t rng;

  // Bench state
  longint now = 0;
  int plb_entries = 24;

  // Memory image (what write-backs wrote) and architectural model
  model_t model = new;
  report_t report = new;
  page_table_t pages = new;

  // Accesses
  access_t driving [2];
  access_t script [2][$];
  access_t inflight [2][$];
  access_t by_id [2][64];
  bit id_busy [2][64];
  access_t retiring [$];
  longint serial_count = 0;
  longint held_since [2];

  // Reset tracking
  int reset_edges = 0;
  bit seen_reset = 0;
  bit initialising = 0;
  bit cache_ready = 0;
  longint release_edge = 0;
  int dropped_in_reset = 0;
  bit expect_not_ready = 0;
  bit faults_intended = 0;
  int resets_done = 0;

  // Counters
  int count_accepted [2];
  int count_responses [2];
  int count_faults [4];
  int count_memory_faults = 0;
  int count_reads = 0;
  int count_fills = 0;
  int count_fill_errors = 0;
  int count_writebacks = 0;
  int count_ack_errors = 0;
  int count_walks = 0;
  int count_refills = 0;
  int count_overlaps = 0;
  int count_second_misses = 0;
  int count_hazards = 0;
  int count_torn_checks = 0;
  int reads_of [longint unsigned];
  int writebacks_of [longint unsigned];
  int walks_of [longint unsigned];
  int logged_since_clear = 0;
  int logged_first_kind = -1;
  longint unsigned logged_first_line = 0;
  longint logged_first_edge = 0;
  int logged_second_kind = -1;
  longint unsigned logged_second_line = 0;
  longint logged_second_edge = 0;

  // Hit latency and throughput figures
  bit measuring = 0;
  int window_accepted = 0;
  int worst_hit_latency = 0;
  int measured_hits = 0;

  // Fill errors not yet matched with their faulting access
  longint unsigned pending_error_line [$];
  longint pending_error_edge [$];

  // Lines installed since the last rst_n, which gives the replacement counter
  int installs = 0;

  // Lines certainly held by the cache, for the check that no line is fetched twice.
  // A flush invalidates clean lines unseen, so nothing installed during one is counted.
  longint unsigned resident [256][$];
  int set_valid_ways [256];
  bit flushing = 0;

  // Memory side agent
  typedef struct {
    bit busy;
    bit sent;
    longint unsigned line;
    logic [511:0] data;
    longint ready_at;
    bit error0;
    bit error1;
  } read_t;

  typedef struct {
    int state;
    longint unsigned line;
    logic [511:0] data;
    longint ack_at;
    bit ack_error;
  } writeback_t;

  read_t reads [4];
  writeback_t writebacks [2];
  int read_credits = 4;
  int fill_credits = 4;
  int writeback_credits = 4;
  longint read_credit_due [$];
  longint writeback_credit_due [$];
  int fill_sending = -1;
  int writeback_open = -1;
  int fill_latency_min = 2;
  int fill_latency_max = 12;
  int beat_gap_pct = 0;
  int beat_gap_cycles = 0;
  longint beat1_due = 0;
  bit fills_in_order = 0;
  int credit_delay_min = 1;
  int credit_delay_max = 3;
  int ack_delay_min = 1;
  int ack_delay_max = 8;
  int fill_error_pct = 0;
  int ack_error_pct = 0;
  bit hold_fills = 0;
  bit hold_acks = 0;
  int fill_gather = 0;
  bit gather_open = 0;
  bit hold_line [longint unsigned];
  int error_line [longint unsigned];
  bit ack_error_line [longint unsigned];
  bit hold_ack_line [longint unsigned];

  // Edges at which the last fill of each line put its beats on the pins
  longint fill_beat0_edge_of [longint unsigned];
  longint fill_beat1_edge_of [longint unsigned];

  // Edges of the last write-back beat 0 and acknowledgement of each line
  longint writeback_edge_of [longint unsigned];
  longint ack_edge_of [longint unsigned];

  // Walker agent
  bit walk_busy = 0;
  logic [51:0] walk_vpn;
  logic [11:0] walk_domain;
  longint walk_due = 0;
  bit walk_hold = 0;
  int walk_latency_min = 1;
  int walk_latency_max = 6;
  int walk_ready_pct = 100;
  bit walk_junk_low_bits = 1;
  logic answer_kind;
  logic [1:0] answer_size;
  logic [51:0] answer_vpn;
  logic [11:0] answer_domain;
  logic answer_read;
  logic answer_write;
  bit answer_driving = 0;
  bit answer_unsolicited = 0;
  page_t unsolicited [$];
  bit request_pending = 0;
  longint last_refill_edge = 0;
  logic [51:0] request_vpn;
  logic [11:0] request_domain;

  // Random traffic generator
  bit generate_on [2];
  int request_pct [2];
  int store_pct = 40;
  int misalign_pct = 0;
  int odd_page_pct = 0;
  int other_domain_pct = 0;
  int same_word_pct = 0;
  int full_be_pct = 30;
  bit allow_overlap = 0;
  int bank_mode = 0;
  longint unsigned pool [$];
  longint unsigned odd_pool [$];
  longint unsigned last_word [2];

  // Fixed stream of each port, a store or load and a bank per step, one step per access
  bit stream_write [2][$];
  int stream_bank [2][$];
  int stream_step [2];

  // ------------------------------------------------------------------ reporting

  function automatic void fail(string message);
    report.fail(message, now);
  endfunction

  function automatic model_line line_of(longint unsigned line_address);
    return model.line_of(line_address);
  endfunction

  function automatic logic [511:0] memory_line(longint unsigned line_address);
    return model.memory_line(line_address);
  endfunction

  function automatic void model_from_memory(longint unsigned line_address);
    model.from_memory(line_address);
  endfunction

  function automatic void check_memory(longint before_edge, string why);
    int checked;
    string mismatch = model.check_memory(before_edge, checked);
    if (mismatch != "") fail({why, ": ", mismatch});
    else note($sformatf("%s: %0d bytes of memory match the model", why, checked));
  endfunction

  function automatic void note(string message);
    $display("note: edge %0d: %s", now, message);
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition) fail({"coverage: ", message});
  endfunction

  // ------------------------------------------------------------------ model

  function automatic void predict(access_t a);
    page_t page;
    if (a.forced) return;
    a.kinds_allowed = 4'b0000;
    a.expect_fault = 0;
    if (a.addr[3:0] != 4'd0) begin
      a.expect_fault = 1;
      a.kinds_allowed = 4'b0010;
      return;
    end
    page = pages.lookup(a.domain, a.addr[63:12]);
    if (page == null || page.range || (a.write ? !page.write : !page.read)) begin
      a.expect_fault = 1;
      a.kinds_allowed = 4'b0001;
    end
  endfunction

  function automatic access_t latest_rival(access_t a, int i);
    access_t rival = null;
    foreach (inflight[1 - a.port][k]) begin
      access_t s = inflight[1 - a.port][k];
      if (!s.write || s.expect_fault || s.word_address() != a.word_address() || !s.be[i]) continue;
      if (rival == null || s.serial > rival.serial) rival = s;
    end
    return rival;
  endfunction

  function automatic void apply_store(access_t a);
    model_line line = line_of(a.line_address());
    int base = int'(a.addr[5:0]);
    int other = 1 - a.port;
    for (int i = 0; i < 16; i++) begin
      byte unsigned data;
      access_t rival;
      if (!a.be[i]) continue;
      data = a.wdata[8*i +: 8];
      a.old_value[i] = line.value[base + i];
      a.old_known[i] = line.known[base + i];
      a.old_alt[i] = line.alt[base + i];
      line.value[base + i] = data;
      line.alt[base + i].delete();
      line.known[base + i] = 1;
      line.last_store[base + i] = a;
      rival = latest_rival(a, i);
      if (rival != null) begin
        count_overlaps++;
        if (rival.wdata[8*i +: 8] != data) line.alt[base + i].push_back(rival.wdata[8*i +: 8]);
      end
    end
    foreach (inflight[other][k]) begin
      access_t s = inflight[other][k];
      if (s.write && !s.expect_fault && s.word_address() == a.word_address()) begin
        s.raced = 1;
        a.raced = 1;
      end
    end
    foreach (inflight[other][k]) begin
      access_t load = inflight[other][k];
      if (load.write || load.expect_fault || load.responded || load.word_address() != a.word_address()) continue;
      load.concurrent.push_back(a);
      for (int i = 0; i < 16; i++) begin
        if (!a.be[i]) continue;
        load.allowed[i].push_back(a.wdata[8*i +: 8]);
        load.settled[i] = 0;
      end
    end
  endfunction

  function automatic void open_load(access_t a);
    model_line line = line_of(a.line_address());
    int base = int'(a.addr[5:0]);
    for (int i = 0; i < 16; i++) begin
      a.allowed[i].delete();
      a.allowed[i].push_back(line.value[base + i]);
      foreach (line.alt[base + i][k]) a.allowed[i].push_back(line.alt[base + i][k]);
      a.any[i] = !line.known[base + i];
      a.settled[i] = 1;
    end
    for (int p = 0; p < 2; p++) begin
      foreach (inflight[p][k]) begin
        access_t s = inflight[p][k];
        if (!s.write || s.expect_fault || s == a || s.word_address() != a.word_address()) continue;
        if (p != a.port) a.concurrent.push_back(s);
        for (int i = 0; i < 16; i++) begin
          if (!s.be[i]) continue;
          a.settled[i] = 0;
          if (p == a.port) continue;
          a.allowed[i].push_back(s.old_value[i]);
          foreach (s.old_alt[i][j]) a.allowed[i].push_back(s.old_alt[i][j]);
          if (!s.old_known[i]) a.any[i] = 1;
        end
      end
    end
  endfunction

  function automatic bit store_in_flight(longint unsigned line_address, int byte_index);
    for (int p = 0; p < 2; p++) begin
      foreach (inflight[p][k]) begin
        access_t s = inflight[p][k];
        if (s.write && !s.expect_fault && s.line_address() == line_address
            && int'(s.addr[5:4]) == byte_index / 16 && s.be[byte_index % 16]) return 1;
      end
    end
    return 0;
  endfunction

  // A fill error loses the bytes of every store still in flight to the line, since
  // one of them is the parked store, which writes nothing.
  function automatic void fill_error_event(longint unsigned line_address);
    model_line line = line_of(line_address);
    pending_error_line.push_back(line_address);
    pending_error_edge.push_back(now);
    for (int b = 0; b < 64; b++) begin
      if (store_in_flight(line_address, b)) line.known[b] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      foreach (inflight[p][k]) begin
        access_t a = inflight[p][k];
        if (a.expect_fault || a.line_address() != line_address) continue;
        for (int i = 0; i < 16; i++) begin
          if (line.known[int'(a.addr[5:4]) * 16 + i]) continue;
          if (a.write) a.old_known[i] = 0;
          else a.any[i] = 1;
        end
      end
    end
  endfunction

  // A write-back acknowledged with an error loses the whole line
  function automatic void writeback_error_event(longint unsigned line_address);
    model_line line = line_of(line_address);
    for (int b = 0; b < 64; b++) line.known[b] = 0;
    for (int p = 0; p < 2; p++) begin
      foreach (inflight[p][k]) begin
        access_t a = inflight[p][k];
        if (a.expect_fault || a.line_address() != line_address) continue;
        for (int i = 0; i < 16; i++) begin
          if (a.write) a.old_known[i] = 0;
          else a.any[i] = 1;
        end
      end
    end
  endfunction

  function automatic bit take_memory_error(access_t a);
    foreach (pending_error_line[k]) begin
      if (pending_error_line[k] == a.line_address() && pending_error_edge[k] > a.accept_edge) begin
        pending_error_line.delete(k);
        pending_error_edge.delete(k);
        return 1;
      end
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------ responses

  function automatic void retire(access_t a);
    foreach (inflight[a.port][k]) begin
      if (inflight[a.port][k] == a) begin
        inflight[a.port].delete(k);
        return;
      end
    end
  endfunction

  function automatic string byte_choices(access_t a, int i);
    string text = "";
    foreach (a.allowed[i][k]) text = {text, $sformatf(" %02h", a.allowed[i][k])};
    return text;
  endfunction

  function automatic void check_load_data(access_t a, logic [127:0] rdata);
    model_line line = line_of(a.line_address());
    int base = int'(a.addr[5:0]);
    for (int i = 0; i < 16; i++) begin
      bit ok = a.any[i];
      foreach (a.allowed[i][k]) if (a.allowed[i][k] == rdata[8*i +: 8]) ok = 1;
      if (!ok) begin
        fail($sformatf("%s returned byte %0d = %02h, allowed:%s (data %032h)", a.describe(), i,
                       rdata[8*i +: 8], byte_choices(a, i), rdata));
        return;
      end
    end

    // A store of the other port in flight is seen whole or not at all. A store that
    // raced with a store of this port may be partly overwritten by it, so it is left out.
    if (a.concurrent.size() == 1 && !a.concurrent[0].raced) begin
      access_t s = a.concurrent[0];
      int seen_new = 0;
      int seen_old = 0;
      for (int i = 0; i < 16; i++) begin
        if (!s.be[i] || a.any[i] || !s.old_known[i] || s.old_alt[i].size() != 0) continue;
        if (s.old_value[i] == s.wdata[8*i +: 8]) continue;
        if (rdata[8*i +: 8] == s.wdata[8*i +: 8]) seen_new++;
        else if (rdata[8*i +: 8] == s.old_value[i]) seen_old++;
      end
      count_torn_checks++;
      if (seen_new > 0 && seen_old > 0)
        fail($sformatf("%s saw part of the store %s (%0d new bytes, %0d old)", a.describe(), s.describe(), seen_new, seen_old));
    end

    // With no store near it, the load tells which of two racing stores landed last
    if (a.concurrent.size() == 0) begin
      for (int i = 0; i < 16; i++) begin
        access_t last = line.last_store[base + i];
        if (!a.settled[i] || !line.known[base + i] || line.alt[base + i].size() == 0) continue;
        if (last != null && last.serial > a.serial) continue;
        if (store_in_flight(a.line_address(), base + i)) continue;
        line.value[base + i] = rdata[8*i +: 8];
        line.alt[base + i].delete();
      end
    end
  endfunction

  function automatic void on_response(int p, logic [5:0] id, logic fault, logic [1:0] kind, logic [127:0] rdata);
    access_t a = by_id[p][id];
    if (a == null) begin
      fail($sformatf("response on port %0d with id %0d, which no accepted access holds", p, id));
      return;
    end
    by_id[p][id] = null;
    id_busy[p][id] = 0;
    a.responded = 1;
    a.response_edge = now;
    a.fault_seen = fault;
    a.kind_seen = kind;
    a.rdata_seen = rdata;
    count_responses[p]++;
    if (trace) note($sformatf("response %s fault %0d kind %0d data %032h", a.describe(), fault, kind, rdata));

    if (now - a.accept_edge < 4) fail($sformatf("%s answered %0d edges after acceptance", a.describe(), now - a.accept_edge));
    if (!fault && kind !== 2'd0) fail($sformatf("%s: fault kind %0d without a fault", a.describe(), kind));

    // order within the port
    foreach (inflight[p][k]) begin
      access_t older = inflight[p][k];
      if (older.serial >= a.serial || older.responded) continue;
      if (!a.expect_fault && !older.expect_fault && older.word_address() == a.word_address())
        fail($sformatf("%s answered before the older %s to the same word", a.describe(), older.describe()));
      if (a.expect_fault && older.expect_fault)
        fail($sformatf("fault %s answered before the older fault %s", a.describe(), older.describe()));
    end

    if (a.expect_fault) begin
      if (fault !== 1'b1 || !a.kinds_allowed[kind])
        fail($sformatf("%s: expected a fault of kind mask %04b, got fault %0d kind %0d", a.describe(), a.kinds_allowed, fault, kind));
      else count_faults[kind]++;
      if (rdata !== '0) fail($sformatf("%s: fault response carries data %032h", a.describe(), rdata));
    end else if (fault) begin
      if (kind == 2'd2 && take_memory_error(a)) begin
        a.memory_fault = 1;
        count_memory_faults++;
        count_faults[2]++;
        if (rdata !== '0) fail($sformatf("%s: fault response carries data %032h", a.describe(), rdata));
      end else begin
        fail($sformatf("%s: unexpected fault of kind %0d", a.describe(), kind));
      end
    end else if (a.write) begin
      if (rdata !== '0) fail($sformatf("%s: store response carries data %032h", a.describe(), rdata));
    end else begin
      check_load_data(a, rdata);
    end

    if (a.measure_latency) begin
      int latency = int'(now - a.accept_edge);
      measured_hits++;
      if (latency > worst_hit_latency) worst_hit_latency = latency;
    end

    if (a.write) retiring.push_back(a);
    else retire(a);
  endfunction

  // ------------------------------------------------------------------ load/store drivers

  function automatic access_t make_access(bit write, longint unsigned addr, logic [127:0] data = '0,
                                          logic [15:0] be = 16'hFFFF, logic [11:0] domain = DOMAIN_A);
    access_t a = new;
    a.write = write;
    a.addr = addr;
    a.wdata = data;
    a.be = write ? be : 16'(rng.next());
    a.domain = domain;
    a.id = -1;
    a.not_before = 0;
    a.label = test_name;
    return a;
  endfunction

  function automatic access_t queue_access(int p, bit write, longint unsigned addr, logic [127:0] data = '0,
                                    logic [15:0] be = 16'hFFFF, logic [11:0] domain = DOMAIN_A, longint at = 0);
    access_t a = make_access(write, addr, data, be, domain);
    a.port = p;
    a.not_before = at;
    script[p].push_back(a);
    return a;
  endfunction

  function automatic access_t load(int p, longint unsigned addr, longint at = 0, logic [11:0] domain = DOMAIN_A);
    return queue_access(p, 0, addr, '0, 16'hFFFF, domain, at);
  endfunction

  function automatic access_t store(int p, longint unsigned addr, logic [15:0] be = 16'hFFFF, longint at = 0,
                                    logic [11:0] domain = DOMAIN_A);
    return queue_access(p, 1, addr, rng.word(), be, domain, at);
  endfunction

  function automatic void force_outcome(access_t a, bit fault, logic [3:0] kinds = 4'b0001);
    a.forced = 1;
    a.expect_fault = fault;
    a.kinds_allowed = kinds;
  endfunction

  function automatic int free_id(int p);
    int start = int'(rng.below(64));
    for (int k = 0; k < 64; k++) begin
      int id = (start + k) % 64;
      if (!id_busy[p][id]) return id;
    end
    return -1;
  endfunction

  function automatic logic [15:0] random_be();
    int choice = int'(rng.below(100));
    if (choice < full_be_pct) return 16'hFFFF;
    if (choice < full_be_pct + 20) return 16'h0001 << rng.below(16);
    if (choice < full_be_pct + 22) return 16'h0000;
    return 16'(rng.next());
  endfunction

  function automatic access_t generate_access(int p);
    access_t a;
    longint unsigned addr;
    int word;
    int half = pool.size() / 2;
    if (!rng.chance(request_pct[p]) || pool.size() == 0) return null;
    a = new;
    a.port = p;
    a.id = -1;
    a.label = "random";
    a.write = rng.chance(store_pct);
    case (bank_mode)
      1: word = int'(now[0]) * 2 + p;
      2: word = p;
      3: word = int'(rng.below(2));
      default: word = int'(rng.below(4));
    endcase
    if (stream_bank[p].size() > 0) begin
      // Each port walks its own half of the pool, so no word is stored again while an older
      // store to it may still be buffered, which would cancel that store's write.
      a.write = stream_write[p][stream_step[p] % stream_bank[p].size()];
      word = stream_bank[p][stream_step[p] % stream_bank[p].size()];
      addr = pool[p * half + stream_step[p] % half] + longint'(word) * 16;
      stream_step[p]++;
    end else if (odd_pool.size() > 0 && rng.chance(odd_page_pct)) begin
      addr = odd_pool[rng.below(odd_pool.size())] + longint'(word) * 16;
    end else if (rng.chance(same_word_pct)) begin
      addr = last_word[1 - p] << 4;
    end else begin
      addr = pool[rng.below(pool.size())] + longint'(word) * 16;
    end
    if (rng.chance(misalign_pct)) addr = addr + longint'(rng.range(1, 15));
    a.addr = addr;
    a.domain = rng.chance(other_domain_pct) ? DOMAIN_B : DOMAIN_A;
    a.wdata = rng.word();
    a.be = a.write ? random_be() : 16'(rng.next());
    if (a.write && !allow_overlap) begin
      foreach (inflight[1 - p][k]) begin
        access_t s = inflight[1 - p][k];
        if (s.write && s.word_address() == a.word_address()) a.be &= ~s.be;
      end
      if (driving[1 - p] != null && driving[1 - p].write && driving[1 - p].word_address() == a.word_address())
        a.be &= ~driving[1 - p].be;
    end
    last_word[p] = addr >> 4;
    return a;
  endfunction

  function automatic void on_accept(access_t a);
    a.accepted = 1;
    a.accept_edge = now;
    a.serial = ++serial_count;
    predict(a);
    if (a.expect_fault && a.label != "random" && !faults_intended)
      fail({"bench: a directed access would fault: ", a.describe()});
    inflight[a.port].push_back(a);
    by_id[a.port][a.id] = a;
    id_busy[a.port][a.id] = 1;
    count_accepted[a.port]++;
    for (int k = 0; k < 4; k++) if (reads[k].busy && reads[k].line == a.line_address()) count_second_misses++;
    for (int k = 0; k < 2; k++) if (writebacks[k].state != 0 && writebacks[k].line == a.line_address()) count_hazards++;
    if (measuring) begin
      window_accepted++;
      a.measure_latency = 1;
    end
    if (!a.expect_fault) begin
      if (a.write) apply_store(a);
      else open_load(a);
    end
    if (trace) note($sformatf("accepted %s fault expected %0d", a.describe(), a.expect_fault));
  endfunction

  function automatic void drive_idle_port(int p);
    req_valid[p] = 1'b0;
    req_write[p] = rng.chance(50);
    req_addr[p] = rng.next();
    req_wdata[p] = rng.word();
    req_be[p] = 16'(rng.next());
    req_domain[p] = 12'(rng.next());
    req_id[p] = 6'(rng.next());
  endfunction

  function automatic void drive_port(int p, bit in_reset, bit ready_now);
    access_t a = driving[p];
    if (a == null) begin
      if (script[p].size() > 0 && script[p][0].not_before <= now) a = script[p].pop_front();
      else if (generate_on[p] && !in_reset) a = generate_access(p);
      if (a != null) begin
        a.port = p;
        held_since[p] = now;
      end
      driving[p] = a;
    end
    if (a == null) begin
      drive_idle_port(p);
      return;
    end
    if (a.id < 0) begin
      a.id = free_id(p);
      if (a.id < 0) begin
        drive_idle_port(p);
        return;
      end
    end
    req_valid[p] = 1'b1;
    req_write[p] = a.write;
    req_addr[p] = a.addr;
    req_wdata[p] = a.wdata;
    req_be[p] = a.be;
    req_domain[p] = a.domain;
    req_id[p] = 6'(a.id);
    if (ready_now !== 1'b1) return;
    driving[p] = null;
    if (in_reset) begin
      if (reset_edges > 4) fail($sformatf("port %0d accepted an access %0d edges into rst_n", p, reset_edges));
      dropped_in_reset++;
      return;
    end
    if (initialising) fail($sformatf("port %0d accepted an access during the tag initialisation", p));
    if (expect_not_ready) fail($sformatf("port %0d accepted an access while CTRL.ENABLE is 0", p));
    on_accept(a);
  endfunction

  // ------------------------------------------------------------------ memory side

  function automatic void resident_forget(longint unsigned line_address);
    int set = int'(line_address[7:0]);
    foreach (resident[set][k]) begin
      if (resident[set][k] == line_address) begin
        resident[set].delete(k);
        return;
      end
    end
  endfunction

  function automatic bit resident_holds(longint unsigned line_address);
    int set = int'(line_address[7:0]);
    foreach (resident[set][k]) if (resident[set][k] == line_address) return 1;
    return 0;
  endfunction

  // A fill into a set with an invalid way evicts nothing, and otherwise any line of the set may go
  function automatic void resident_install(longint unsigned line_address);
    int set = int'(line_address[7:0]);
    if (flushing) return;
    if (set_valid_ways[set] < 4) set_valid_ways[set]++;
    else resident[set].delete();
    resident[set].push_back(line_address);
  endfunction

  function automatic void resident_unknown();
    for (int s = 0; s < 256; s++) begin
      resident[s].delete();
      set_valid_ways[s] = 4;
    end
  endfunction

  function automatic void resident_empty();
    for (int s = 0; s < 256; s++) begin
      resident[s].delete();
      set_valid_ways[s] = 0;
    end
  endfunction

  function automatic void on_read_request(longint unsigned line_address, int id);
    if (read_credits <= 0) fail($sformatf("mem_rd of line %014h without a credit", line_address));
    else read_credits--;
    if (reads[id].busy) fail($sformatf("mem_rd id %0d reused while its fill is outstanding", id));
    for (int k = 0; k < 4; k++) begin
      if (reads[k].busy && reads[k].line == line_address)
        fail($sformatf("mem_rd of line %014h while a read of it is outstanding (id %0d)", line_address, k));
    end
    for (int k = 0; k < 2; k++) begin
      if (writebacks[k].state != 0 && writebacks[k].line == line_address)
        fail($sformatf("mem_rd of line %014h before the acknowledgement of its write-back", line_address));
    end
    if (resident_holds(line_address))
      fail($sformatf("mem_rd of line %014h, which the cache already holds", line_address));
    reads[id].busy = 1;
    reads[id].sent = 0;
    reads[id].line = line_address;
    reads[id].data = memory_line(line_address);
    reads[id].ready_at = now + longint'(rng.range(fill_latency_min, fill_latency_max));
    reads[id].error0 = 0;
    reads[id].error1 = 0;
    if (error_line.exists(line_address)) begin
      reads[id].error0 = error_line[line_address][0];
      reads[id].error1 = error_line[line_address][1];
      error_line.delete(line_address);
    end else if (rng.chance(fill_error_pct)) begin
      int beats = rng.range(1, 3);
      reads[id].error0 = beats[0];
      reads[id].error1 = beats[1];
    end
    read_credit_due.push_back(now + longint'(rng.range(credit_delay_min, credit_delay_max)));
    count_reads++;
    if (reads_of.exists(line_address)) reads_of[line_address]++;
    else reads_of[line_address] = 1;
    if (trace) note($sformatf("mem_rd line %014h id %0d", line_address, id));
  endfunction

  function automatic void check_writeback_data(longint unsigned line_address, logic [511:0] data);
    model_line line = line_of(line_address);
    for (int b = 0; b < 64; b++) begin
      bit ok;
      byte unsigned value = data[8*b +: 8];
      if (!line.known[b]) continue;
      ok = line.holds(b, value);
      for (int p = 0; p < 2 && !ok; p++) begin
        foreach (inflight[p][k]) begin
          access_t s = inflight[p][k];
          int i = b % 16;
          if (!s.write || s.expect_fault || s.line_address() != line_address || int'(s.addr[5:4]) != b / 16 || !s.be[i]) continue;
          if (!s.old_known[i] || s.old_value[i] == value) ok = 1;
          foreach (s.old_alt[i][j]) if (s.old_alt[i][j] == value) ok = 1;
        end
      end
      if (!ok) begin
        access_t last = line.last_store[b];
        fail($sformatf("write-back of line %014h: byte %0d is %02h, the model holds %02h (last store: %s)",
                       line_address, b, value, line.value[b], last == null ? "none" : last.describe()));
        return;
      end
    end
  endfunction

  function automatic void on_writeback_beat(int id, longint unsigned line_address, bit beat, logic [255:0] data);
    if (writeback_credits <= 0) fail($sformatf("mem_wb beat of line %014h without a credit", line_address));
    else writeback_credits--;
    writeback_credit_due.push_back(now + longint'(rng.range(credit_delay_min, credit_delay_max)));
    if (beat == 1'b0) begin
      if (writeback_open >= 0) fail("mem_wb beat 0 while another write-back waits for its beat 1");
      if (writebacks[id].state != 0) fail($sformatf("mem_wb id %0d reused before its acknowledgement", id));
      for (int k = 0; k < 4; k++) begin
        if (reads[k].busy && reads[k].line == line_address)
          fail($sformatf("write-back of line %014h while a read of it is outstanding", line_address));
      end
      writebacks[id].state = 1;
      writebacks[id].line = line_address;
      writeback_edge_of[line_address] = now;
      writebacks[id].data[255:0] = data;
      writeback_open = id;
    end else begin
      if (writeback_open != id || writebacks[id].state != 1) begin
        fail($sformatf("mem_wb beat 1 of id %0d without its beat 0", id));
        return;
      end
      if (writebacks[id].line != line_address)
        fail($sformatf("mem_wb beat 1 of id %0d carries line %014h, beat 0 had %014h", id, line_address, writebacks[id].line));
      writebacks[id].data[511:256] = data;
      writebacks[id].state = 2;
      writebacks[id].ack_at = now + longint'(rng.range(ack_delay_min, ack_delay_max));
      writebacks[id].ack_error = 0;
      if (ack_error_line.exists(line_address)) begin
        writebacks[id].ack_error = 1;
        ack_error_line.delete(line_address);
      end else if (rng.chance(ack_error_pct)) begin
        writebacks[id].ack_error = 1;
      end
      writeback_open = -1;
      count_writebacks++;
      if (writebacks_of.exists(line_address)) writebacks_of[line_address]++;
      else writebacks_of[line_address] = 1;
      resident_forget(line_address);
      check_writeback_data(line_address, writebacks[id].data);
      if (trace) note($sformatf("write-back line %014h id %0d", line_address, id));
    end
  endfunction

  function automatic bit pulse_due(ref longint due [$]);
    foreach (due[k]) begin
      if (due[k] <= now) begin
        due.delete(k);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int busy_reads();
    int n = 0;
    for (int k = 0; k < 4; k++) if (reads[k].busy) n++;
    return n;
  endfunction

  function automatic void memory_idle_inputs();
    mem_rd_credit = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_id = 2'(rng.next());
    mem_fill_beat = 1'(rng.next());
    mem_fill_data = {rng.word(), rng.word()};
    mem_fill_error = 1'(rng.next());
    mem_wb_credit = 1'b0;
    mem_wb_ack_valid = 1'b0;
    mem_wb_ack_id = 1'(rng.next());
    mem_wb_ack_error = 1'(rng.next());
  endfunction

  function automatic void memory_reset();
    for (int k = 0; k < 4; k++) reads[k].busy = 0;
    for (int k = 0; k < 2; k++) writebacks[k].state = 0;
    read_credits = 4;
    fill_credits = 4;
    writeback_credits = 4;
    read_credit_due.delete();
    writeback_credit_due.delete();
    fill_sending = -1;
    writeback_open = -1;
    gather_open = 0;
  endfunction

  function automatic void send_beat(int id, bit beat);
    if (trace) note($sformatf("fill beat %0d id %0d line %014h credits %0d", beat, id, reads[id].line, fill_credits));
    mem_fill_valid = 1'b1;
    mem_fill_id = 2'(id);
    mem_fill_beat = beat;
    mem_fill_data = beat ? reads[id].data[511:256] : reads[id].data[255:0];
    mem_fill_error = beat ? reads[id].error1 : reads[id].error0;
    if (beat) fill_beat1_edge_of[reads[id].line] = now;
    else fill_beat0_edge_of[reads[id].line] = now;
    fill_credits--;
  endfunction

  function automatic void memory_step(bit fill_credit_now);
    memory_idle_inputs();

    // request credits and write-back credits
    if (pulse_due(read_credit_due)) begin
      mem_rd_credit = 1'b1;
      read_credits++;
    end
    if (pulse_due(writeback_credit_due)) begin
      mem_wb_credit = 1'b1;
      writeback_credits++;
    end

    // fill beats
    if (fill_gather > 0) begin
      if (busy_reads() >= fill_gather) gather_open = 1;
      else if (busy_reads() == 0) gather_open = 0;
    end
    if (fill_credits > 0 && !rng.chance(beat_gap_pct)) begin
      if (fill_sending >= 0) begin
        int id = fill_sending;
        if (now >= beat1_due) begin
          send_beat(id, 1'b1);
          reads[id].busy = 0;
          fill_sending = -1;
          count_fills++;
          if (reads[id].error0 || reads[id].error1) begin
            count_fill_errors++;
          end else begin
            installs++;
            resident_install(reads[id].line);
          end
        end
      end else begin
        int chosen = -1;
        int first = int'(rng.below(4));
        for (int k = 0; k < 4; k++) begin
          int id = fills_in_order ? k : (first + k) % 4;
          if (!reads[id].busy || reads[id].sent || reads[id].ready_at > now) continue;
          if (hold_fills || hold_line.exists(reads[id].line)) continue;
          if (fill_gather > 0 && !gather_open) continue;
          if (chosen < 0 || (fills_in_order && reads[id].ready_at < reads[chosen].ready_at)) chosen = id;
          if (!fills_in_order) break;
        end
        if (chosen >= 0) begin
          send_beat(chosen, 1'b0);
          reads[chosen].sent = 1;
          fill_sending = chosen;
          beat1_due = now + 1 + longint'(beat_gap_cycles);
          if (reads[chosen].error0 || reads[chosen].error1) begin
            fill_error_event(reads[chosen].line);
            note_log_event(0, reads[chosen].line);
          end
        end
      end
    end
    if (fill_credit_now === 1'b1) begin
      if (trace) note("fill credit returned");
      fill_credits++;
      if (fill_credits > 4) fail("mem_fill_credit returned a fifth credit");
    end

    // write-back acknowledgements
    for (int k = 0; k < 2; k++) begin
      if (writebacks[k].state != 2 || writebacks[k].ack_at > now) continue;
      if (hold_acks || hold_ack_line.exists(writebacks[k].line)) continue;
      mem_wb_ack_valid = 1'b1;
      mem_wb_ack_id = 1'(k);
      mem_wb_ack_error = writebacks[k].ack_error;
      writebacks[k].state = 0;
      ack_edge_of[writebacks[k].line] = now;
      if (writebacks[k].ack_error) begin
        count_ack_errors++;
        writeback_error_event(writebacks[k].line);
        note_log_event(1, writebacks[k].line);
      end else begin
        model.image[writebacks[k].line] = writebacks[k].data;
      end
      break;
    end
  endfunction

  function automatic void note_log_event(int kind, longint unsigned line_address);
    if (logged_since_clear == 0) begin
      logged_first_kind = kind;
      logged_first_line = line_address;
      logged_first_edge = now;
    end else if (logged_since_clear == 1) begin
      logged_second_kind = kind;
      logged_second_line = line_address;
      logged_second_edge = now;
    end
    logged_since_clear++;
  endfunction

  // ------------------------------------------------------------------ walker

  function automatic longint unsigned walk_key(logic [11:0] domain, logic [51:0] vpn);
    return {domain, vpn};
  endfunction

  function automatic bit access_waits_on(logic [11:0] domain, logic [51:0] vpn);
    for (int p = 0; p < 2; p++) begin
      foreach (inflight[p][k]) begin
        access_t a = inflight[p][k];
        if (!a.responded && a.domain == domain && a.addr[63:12] == vpn) return 1;
      end
    end
    return 0;
  endfunction

  function automatic void prepare_answer(logic [11:0] domain, logic [51:0] vpn);
    page_t page = pages.lookup(domain, vpn);
    answer_domain = domain;
    if (page == null) begin
      answer_kind = 1'b0;
      answer_size = 2'd0;
      answer_vpn = vpn;
      answer_read = 1'b0;
      answer_write = 1'b0;
      return;
    end
    answer_kind = page.range;
    answer_size = 2'(page.size);
    answer_vpn = page.vpn;
    if (walk_junk_low_bits) begin
      logic [51:0] junk = 52'(rng.next());
      if (page.size == 1) answer_vpn[8:0] = junk[8:0];
      else if (page.size >= 2) answer_vpn[17:0] = junk[17:0];
    end
    answer_read = page.read;
    answer_write = page.write;
  endfunction

  function automatic void walker_step(bit request_now, logic [51:0] vpn_now, logic [11:0] domain_now, bit fill_ready_now);
    bit ready;
    plb_fill_valid = 1'b0;
    plb_fill_kind = 1'(rng.next());
    plb_fill_size = 2'(rng.next());
    plb_fill_vpn = 52'(rng.next());
    plb_fill_limit = 52'(rng.next());
    plb_fill_domain = 12'(rng.next());
    plb_fill_read = 1'(rng.next());
    plb_fill_write = 1'(rng.next());

    // requests
    ready = rng.chance(walk_ready_pct) && !(answer_driving && answer_unsolicited);
    plb_req_ready = ready;
    if (request_now === 1'b1) begin
      if (walk_busy) fail($sformatf("walker request for page %013h while another is outstanding", vpn_now));
      if (request_pending && (vpn_now != request_vpn || domain_now != request_domain))
        fail("walker request changed while waiting for plb_req_ready");
      request_pending = 1;
      request_vpn = vpn_now;
      request_domain = domain_now;
      if (ready) begin
        longint unsigned key = walk_key(domain_now, vpn_now);
        request_pending = 0;
        if (!access_waits_on(domain_now, vpn_now))
          fail($sformatf("walker request for page %013h domain %03h, which no access in flight needs", vpn_now, domain_now));
        walk_busy = 1;
        walk_vpn = vpn_now;
        walk_domain = domain_now;
        walk_due = now + longint'(rng.range(walk_latency_min, walk_latency_max));
        prepare_answer(domain_now, vpn_now);
        count_walks++;
        if (walks_of.exists(key)) walks_of[key]++;
        else walks_of[key] = 1;
        if (trace) note($sformatf("walk page %013h domain %03h", vpn_now, domain_now));
      end
    end else if (request_pending) begin
      fail("walker request withdrawn before plb_req_ready");
      request_pending = 0;
    end

    // refills
    if (!answer_driving) begin
      if (walk_busy && !walk_hold && walk_due <= now) begin
        answer_driving = 1;
        answer_unsolicited = 0;
      end else if (!walk_busy && unsolicited.size() > 0 && request_now !== 1'b1) begin
        page_t page = unsolicited.pop_front();
        answer_driving = 1;
        answer_unsolicited = 1;
        answer_kind = page.range;
        answer_size = 2'(page.size);
        answer_vpn = page.vpn;
        answer_domain = page.domain;
        answer_read = page.read;
        answer_write = page.write;
        plb_req_ready = 1'b0;
      end
    end
    if (answer_driving) begin
      plb_fill_valid = 1'b1;
      plb_fill_kind = answer_kind;
      plb_fill_size = answer_size;
      plb_fill_vpn = answer_vpn;
      plb_fill_domain = answer_domain;
      plb_fill_read = answer_read;
      plb_fill_write = answer_write;
      if (fill_ready_now === 1'b1) begin
        answer_driving = 0;
        if (trace) note($sformatf("refill page %013h size %0d domain %03h rights %0d%0d%s", answer_vpn, answer_size,
                                  answer_domain, answer_read, answer_write, answer_unsolicited ? " unsolicited" : ""));
        if (!answer_unsolicited) begin
          walk_busy = 0;
          count_refills++;
          last_refill_edge = now;
        end
      end
    end
  endfunction

  function automatic void walker_reset();
    walk_busy = 0;
    answer_driving = 0;
    request_pending = 0;
    plb_req_ready = 1'b0;
    plb_fill_valid = 1'b0;
  endfunction

  // ------------------------------------------------------------------ reset

  function automatic void reset_model();
    model.restart();
    for (int p = 0; p < 2; p++) begin
      inflight[p].delete();
      for (int id = 0; id < 64; id++) begin
        by_id[p][id] = null;
        id_busy[p][id] = 0;
      end
    end
    retiring.delete();
    pending_error_line.delete();
    pending_error_edge.delete();
    memory_reset();
    walker_reset();
    resident_empty();
    logged_since_clear = 0;
    logged_first_kind = -1;
    installs = 0;
  endfunction

  // Outputs are judged from the fifth edge of rst_n on: the synchroniser takes up to
  // three edges and the flops one more.
  function automatic void check_quiet(string when);
    if (req_ready[0] === 1'b1 || req_ready[1] === 1'b1) fail({"ready high ", when});
    if (rsp_valid[0] === 1'b1 || rsp_valid[1] === 1'b1) fail({"response ", when});
    if (mem_rd_valid === 1'b1) fail({"mem_rd_valid ", when});
    if (mem_wb_valid === 1'b1) fail({"mem_wb_valid ", when});
    if (mem_fill_credit === 1'b1) fail({"mem_fill_credit ", when});
    if (plb_req_valid === 1'b1) fail({"plb_req_valid ", when});
    if (plb_fill_ready === 1'b1) fail({"plb_fill_ready ", when});
  endfunction

  // ------------------------------------------------------------------ clk domain step

  function automatic void clk_step();
    bit ready_now [2];
    bit rsp_now [2];
    bit fill_credit_now;
    bit request_now;
    logic [51:0] vpn_now;
    logic [11:0] domain_now;
    bit fill_ready_now;

    now++;
    ready_now[0] = req_ready[0] === 1'b1;
    ready_now[1] = req_ready[1] === 1'b1;
    rsp_now[0] = rsp_valid[0] === 1'b1;
    rsp_now[1] = rsp_valid[1] === 1'b1;
    fill_credit_now = mem_fill_credit === 1'b1;
    request_now = plb_req_valid === 1'b1;
    vpn_now = plb_req_vpn;
    domain_now = plb_req_domain;
    fill_ready_now = plb_fill_ready === 1'b1;

    // in reset
    if (rst_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges == 1) begin
        reset_model();
        cache_ready = 0;
        initialising = 0;
      end
      if (reset_edges >= 5) check_quiet("during rst_n");
      memory_idle_inputs();
      plb_req_ready = 1'b0;
      plb_fill_valid = 1'b0;
      for (int p = 0; p < 2; p++) drive_port(p, 1, ready_now[p]);
      return;
    end
    if (reset_edges > 0) begin
      reset_edges = 0;
      seen_reset = 1;
      initialising = 1;
      release_edge = now;
      resets_done++;
    end
    if (!seen_reset) return;

    // tag initialisation
    if (initialising) begin
      if (ready_now[0] || ready_now[1]) begin
        if (now - release_edge < 256)
          fail($sformatf("ready rose %0d edges after rst_n, before the 256-cycle tag initialisation", now - release_edge));
        initialising = 0;
        cache_ready = 1;
      end else begin
        check_quiet("during the tag initialisation");
        if (now - release_edge > 400) fail("ready did not rise within 400 cycles of rst_n");
      end
    end
    if (cache_ready && !fill_ready_now) fail("plb_fill_ready low after the initialisation");

    // responses
    for (int p = 0; p < 2; p++) begin
      if (rsp_now[p]) on_response(p, rsp_id[p], rsp_fault[p], rsp_fault_kind[p], rsp_rdata[p]);
    end

    // link requests and write-backs
    if (mem_rd_valid === 1'b1) on_read_request(longint'(mem_rd_addr), int'(mem_rd_id));
    if (mem_wb_valid === 1'b1) on_writeback_beat(int'(mem_wb_id), longint'(mem_wb_addr), mem_wb_beat, mem_wb_data);

    // new accesses
    for (int p = 0; p < 2; p++) begin
      if (expect_not_ready && ready_now[p]) fail($sformatf("port %0d ready while CTRL.ENABLE is 0", p));
      drive_port(p, 0, ready_now[p]);
    end

    // stores answered at this edge leave the model's view of stores in flight
    foreach (retiring[k]) retire(retiring[k]);
    retiring.delete();

    memory_step(fill_credit_now);
    walker_step(request_now, vpn_now, domain_now, fill_ready_now);

    if (now % 256 == 0) check_timeouts();
  endfunction

  int access_timeout = 20000;

  function automatic void check_timeouts();
    for (int p = 0; p < 2; p++) begin
      if (inflight[p].size() > 0 && now - inflight[p][0].accept_edge > access_timeout)
        fail($sformatf("no response within %0d cycles to %s", access_timeout, inflight[p][0].describe()));
      if (driving[p] != null && !expect_not_ready && cache_ready && now - held_since[p] > access_timeout)
        fail($sformatf("port %0d has not accepted %s for %0d cycles", p, driving[p].describe(), now - held_since[p]));
    end
  endfunction

  always @(negedge clk) clk_step();

  // ------------------------------------------------------------------ clocks

  initial begin
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(pclk_offset_ns);
    forever #5.0 pclk = ~pclk;
  end

  // ------------------------------------------------------------------ APB master

  int preset_edges = 0;
  bit apb_abort = 0;
  int apb_wait_limit = 8;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) preset_edges++;
    else preset_edges = 0;
  end

  always @(negedge pclk) begin
    if (preset_edges >= 5 && apb_pready === 1'b1) fail("apb_pready high while presetn is low");
  end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, input logic [2:0] prot,
                            output logic [31:0] rdata, output bit error, output bit aborted, output int waited);
    rdata = '0;
    error = 0;
    aborted = 0;
    waited = 0;
    @(negedge pclk);
    if (presetn !== 1'b1 || apb_abort) begin
      aborted = 1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = strb;
    apb_pprot = prot;
    @(negedge pclk);
    if (presetn !== 1'b1 || apb_abort) begin
      apb_psel = 1'b0;
      aborted = 1;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      #0.1;
      if (presetn !== 1'b1 || apb_abort) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        aborted = 1;
        return;
      end
      if (apb_pready === 1'b1) break;
      @(negedge pclk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB transfer to %03h not completed after 400 pclk cycles", addr));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        aborted = 1;
        return;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (error && !write && rdata !== '0) fail($sformatf("APB access to %03h with PSLVERR returned data %08h", addr, rdata));
    if (waited > apb_wait_limit) fail($sformatf("APB access to %03h took %0d wait states", addr, waited));
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(rng.next());
    apb_pwdata = 32'(rng.next());
  endtask

  // Tests post their APB accesses to one master process, so that the pin-level
  // task is expanded once instead of at every call.
  bit apb_pending = 0;
  bit apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic [3:0] apb_request_strb;
  logic [2:0] apb_request_prot;
  logic [31:0] apb_result_rdata;
  bit apb_result_error;
  bit apb_result_aborted;
  int apb_result_waited;

  initial begin
    forever begin
      wait (apb_pending);
      apb_transfer(apb_request_write, apb_request_addr, apb_request_wdata, apb_request_strb, apb_request_prot,
                   apb_result_rdata, apb_result_error, apb_result_aborted, apb_result_waited);
      apb_pending = 0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, input logic [2:0] prot,
                            output logic [31:0] rdata, output bit error, output bit aborted, output int waited);
    wait (!apb_pending);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_strb = strb;
    apb_request_prot = prot;
    apb_pending = 1;
    wait (!apb_pending);
    rdata = apb_result_rdata;
    error = apb_result_error;
    aborted = apb_result_aborted;
    waited = apb_result_waited;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input logic [2:0] prot = 3'b001);
    bit error;
    bit aborted;
    int waited;
    apb_access(0, addr, '0, 4'b0000, prot, data, error, aborted, waited);
    if (aborted) fail($sformatf("APB read of %03h aborted", addr));
    else if (error) fail($sformatf("APB read of %03h completed with PSLVERR", addr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'b1111,
                           input logic [2:0] prot = 3'b001);
    logic [31:0] unused;
    bit error;
    bit aborted;
    int waited;
    apb_access(1, addr, data, strb, prot, unused, error, aborted, waited);
    if (aborted) fail($sformatf("APB write of %03h aborted", addr));
    else if (error) fail($sformatf("APB write of %08h to %03h completed with PSLVERR", data, addr));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] addr, input logic [31:0] data = '0,
                                  input logic [2:0] prot = 3'b001, input string why = "");
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waited;
    apb_access(write, addr, data, 4'b1111, prot, rdata, error, aborted, waited);
    if (aborted) fail($sformatf("APB access to %03h aborted", addr));
    else if (!error) fail($sformatf("APB %s of %03h (%s) completed without PSLVERR", write ? "write" : "read", addr, why));
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, data, expected, mask));
  endtask

  // ------------------------------------------------------------------ test helpers

  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit ports_idle();
    for (int p = 0; p < 2; p++) begin
      if (driving[p] != null || script[p].size() > 0 || inflight[p].size() > 0) return 0;
    end
    return 1;
  endfunction

  function automatic bit links_idle();
    if (busy_reads() > 0 || walk_busy || answer_driving) return 0;
    for (int k = 0; k < 2; k++) if (writebacks[k].state != 0) return 0;
    return 1;
  endfunction

  task automatic drain(int limit = 30000, bit links = 1);
    int waited = 0;
    generate_on[0] = 0;
    generate_on[1] = 0;
    while (!ports_idle() || (links && !links_idle())) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles (port 0: %0d in flight, port 1: %0d, reads %0d)",
                       limit, inflight[0].size(), inflight[1].size(), busy_reads()));
        return;
      end
    end
    tick(4);
  endtask

  task automatic wait_until_ready(int limit = 2000);
    int waited = 0;
    while (!cache_ready) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("the cache did not become ready");
        return;
      end
    end

    // the APB side sees the ready state through a synchroniser
    repeat (3) @(posedge pclk);
  endtask

  task automatic wait_reads(int count, int limit = 2000);
    int waited = 0;
    while (busy_reads() < count) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("expected %0d outstanding reads, have %0d", count, busy_reads()));
        return;
      end
    end
  endtask

  function automatic void fast_memory();
    fill_latency_min = 1;
    fill_latency_max = 3;
    beat_gap_pct = 0;
    credit_delay_min = 1;
    credit_delay_max = 1;
    ack_delay_min = 1;
    ack_delay_max = 3;
    walk_latency_min = 1;
    walk_latency_max = 3;
    walk_ready_pct = 100;
  endfunction

  function automatic void slow_memory();
    fill_latency_min = 2;
    fill_latency_max = 40;
    beat_gap_pct = 15;
    credit_delay_min = 1;
    credit_delay_max = 8;
    ack_delay_min = 1;
    ack_delay_max = 60;
    walk_latency_min = 1;
    walk_latency_max = 30;
    walk_ready_pct = 70;
  endfunction

  function automatic longint unsigned line_in(longint unsigned region, int tag, int set);
    if ((region == REGION_A || region == REGION_H) && tag >= 128) fail($sformatf("bench: tag %0d is outside a 2 MiB page", tag));
    return region + longint'(tag) * 16384 + longint'(set) * 64;
  endfunction

  function automatic longint unsigned small_page(int k);
    return SMALL_PAGES + longint'(k) * 4096;
  endfunction

  // Rights of the small pages: 0 to 4 read and write, 5 read, 6 write, 7 none
  function automatic bit small_read(int k);
    return (k % 8) <= 5;
  endfunction

  function automatic bit small_write(int k);
    return (k % 8) <= 4 || (k % 8) == 6;
  endfunction

  function automatic void map_pages();
    void'(pages.map(DOMAIN_A, REGION_A, 1, 1, 1));
    void'(pages.map(DOMAIN_B, REGION_A, 1, 1, 0));
    void'(pages.map(DOMAIN_A, REGION_B, 2, 1, 1));
    void'(pages.map(DOMAIN_A, REGION_H, 1, 1, 1));
    for (int k = 0; k < SMALL_PAGE_COUNT; k++) void'(pages.map(DOMAIN_A, small_page(k), 0, small_read(k), small_write(k)));
    void'(pages.map(DOMAIN_A, SEGMENT, 2, 1, 1, 1));
  endfunction

  task automatic read_id();
    logic [31:0] data;
    apb_read(REG_ID, data);
    if (data[31:8] !== 24'h564443) fail($sformatf("ID reads %08h, expected 564443 in bits 31:8", data));
    if (data[7:0] < 16 || data[7:0] > 32) fail($sformatf("ID gives %0d PLB entries, outside 16 to 32", data[7:0]));
    else plb_entries = int'(data[7:0]);
  endtask

  // Flush through CTRL (ENABLE kept at 1) and wait until it is done
  task automatic flush(string why, bit quiet = 0);
    logic [31:0] data;
    longint start;
    int polls = 0;
    start = now + 1;
    resident_unknown();
    flushing = 1;
    apb_write(REG_CTRL, 32'h3);
    do begin
      apb_read(REG_CTRL, data);
      polls++;
      if (polls > 2000) begin
        fail({"flush did not finish: ", why});
        return;
      end
    end while (data[1] === 1'b1);
    apb_check(REG_STATUS, 32'h2, 32'h0, "FLUSH_BUSY after the flush");
    check_memory(start, why);
    flushing = 0;
    if (quiet) resident_empty();
    else resident_unknown();
  endtask

  task automatic plb_clear();
    apb_write(REG_CTRL, 32'h5);
  endtask

  // Reset pulses of exactly the given number of periods, from the current time
  task automatic pulse_rst(int cycles);
    rst_n = 1'b0;
    #(period_ns * cycles);
    rst_n = 1'b1;
  endtask

  task automatic pulse_preset(int cycles);
    presetn = 1'b0;
    #(10.0 * cycles);
    presetn = 1'b1;
  endtask

  task automatic run_traffic(int cycles);
    generate_on[0] = 1;
    generate_on[1] = 1;
    tick(cycles);
    generate_on[0] = 0;
    generate_on[1] = 0;
  endtask

  function automatic void default_traffic();
    request_pct[0] = 60;
    request_pct[1] = 60;
    store_pct = 45;
    misalign_pct = 1;
    odd_page_pct = 3;
    other_domain_pct = 4;
    same_word_pct = 10;
    full_be_pct = 30;
    allow_overlap = 0;
    bank_mode = 0;
    pool.delete();
    odd_pool.delete();
    for (int s = 0; s < 6; s++) for (int t = 0; t < 6; t++) pool.push_back(line_in(REGION_A, t, 16 + s * 37));
    for (int s = 0; s < 4; s++) for (int t = 0; t < 6; t++) pool.push_back(line_in(REGION_H, t * 3 + 1, 200 + s));
    for (int k = 0; k < 24; k++) pool.push_back(line_in(REGION_B, int'(rng.below(65536)), int'(rng.below(256))));
    for (int k = 0; k < SMALL_PAGE_COUNT; k++) begin
      longint unsigned addr = small_page(k) + longint'(rng.below(64)) * 64;
      if (small_read(k) && small_write(k)) pool.push_back(addr);
      else odd_pool.push_back(addr);
    end
    odd_pool.push_back(SEGMENT + 64'h1000_0000);
    odd_pool.push_back(UNMAPPED + 64'h40);
  endfunction

  function automatic void print_summary();
    $display("summary: accepted %0d/%0d, responses %0d/%0d, faults rights %0d align %0d memory %0d",
             count_accepted[0], count_accepted[1], count_responses[0], count_responses[1],
             count_faults[0], count_faults[1], count_faults[2]);
    $display("summary: reads %0d, fills %0d (errors %0d), write-backs %0d (ack errors %0d), walks %0d, refills %0d",
             count_reads, count_fills, count_fill_errors, count_writebacks, count_ack_errors, count_walks, count_refills);
    $display("summary: overlapping stores %0d, loads checked for torn stores %0d, resets %0d, edges %0d",
             count_overlaps, count_torn_checks, resets_done, now);
    $display("summary: accesses to a line being fetched %0d, to a line in write-back %0d",
             count_second_misses, count_hazards);
  endfunction

  task automatic finish_run();
    drain(50000);
    if (pending_error_line.size() != 0)
      fail($sformatf("%0d fill errors gave no fault of kind 2", pending_error_line.size()));
    print_summary();
    if (report.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", report.errors);
    $finish;
  endtask

  `include "vdc_tb_cases.svh"
  `include "vdc_tb_coverage.svh"

  // ------------------------------------------------------------------ main

  real watchdog_us = 400.0;

  initial begin
    int unsigned phase_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", report.max_errors));
    report.test_name = test_name;
    report.seed = seed;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    trace = $test$plusargs("trace");
    rng = new(longint'(seed) * 7919 + longint'(test_name.len()));
    clk_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    phase_ps = rng.below(10000);
    pclk_offset_ns = real'(phase_ps) / 1000.0;
    $display("bench: test %s seed %0d clk period %0.4f ns pclk phase %0.3f ns", test_name, seed, period_ns, pclk_offset_ns);

    for (int p = 0; p < 2; p++) begin
      generate_on[p] = 0;
      request_pct[p] = 0;
      driving[p] = null;
      count_accepted[p] = 0;
      count_responses[p] = 0;
      held_since[p] = 0;
      last_word[p] = 0;
      stream_step[p] = 0;
      drive_idle_port(p);
      for (int id = 0; id < 64; id++) begin
        by_id[p][id] = null;
        id_busy[p][id] = 0;
      end
    end
    for (int k = 0; k < 4; k++) count_faults[k] = 0;
    for (int k = 0; k < 4; k++) reads[k].busy = 0;
    for (int k = 0; k < 2; k++) writebacks[k].state = 0;
    memory_idle_inputs();
    walker_reset();
    resident_empty();
    map_pages();
    default_traffic();

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0.1f us", watchdog_us));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    // power-on reset of both domains
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    presetn = 1'b1;
    tick(4);
    rst_n = 1'b1;

    // Each case runs in its own fork, which Verilator emits as a separate coroutine. Verilator
    // expands every task call in place, and a single coroutine holding all the cases took gcc
    // over five minutes to compile.
    case (test_name)
      "workload": fork test_workload(); join
      "store_stream": fork test_store_stream(); join
      "random": fork test_random(); join
      "conflict": fork test_conflict(); join
      "plb": fork test_plb(); join
      "miss": fork test_miss(); join
      "hazard": fork test_hazard(); join
      "apb": fork test_apb(); join
      "errors": fork test_errors(); join
      "reset": fork test_reset(); join
      "reset_sweep": fork test_reset_sweep(); join
      "coverage": fork test_coverage(); join
      default: fail({"unknown test '", test_name, "'"});
    endcase
    if ($test$plusargs("coverage")) fork test_coverage(); join
    finish_run();
  end

endmodule
