// Reference model of the cache as seen at its ports: memory image, accesses, page table

package vdc_tb_pkg;

  // Random numbers of the bench, seeded from +seed so that a failure repeats
  class rng_t;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned n);
      longint unsigned value;
      if (n == 0) return 0;
      value = next() >> 32;
      return int'(value % longint'(n));
    endfunction

    function int range(int low, int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] word();
      return {next(), next()};
    endfunction
  endclass

  // Contents of memory that nothing has written: a fixed hash of the address
  function automatic byte unsigned initial_byte(longint unsigned address);
    longint unsigned x;
    x = (address >> 3) + 64'h632B_E59B_D9B4_E019;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return byte'(x >> (8 * address[2:0]));
  endfunction

  // One access from acceptance to response
  class access_t;
    int port;
    int id;
    longint serial;
    bit write;
    longint unsigned addr;
    logic [127:0] wdata;
    logic [15:0] be;
    logic [11:0] domain;

    // scheduling by the driver
    longint not_before;
    bit accepted;
    longint accept_edge;
    bit responded;
    longint response_edge;
    string label;

    // expected outcome, from the page table at acceptance unless forced
    bit forced;
    bit expect_fault;
    logic [3:0] kinds_allowed;
    bit memory_fault;

    // store: the bytes it replaced, for loads on the other port
    byte unsigned old_value[16];
    bit old_known[16];
    byte unsigned old_alt[16][$];

    // store: another port's store to the word was in flight at the same time
    bit raced;

    // load: the values each byte may show
    byte unsigned allowed[16][$];
    bit any[16];
    bit settled[16];
    access_t concurrent[$];

    // what the core saw
    logic fault_seen;
    logic [1:0] kind_seen;
    logic [127:0] rdata_seen;
    bit measure_latency;

    function longint unsigned word_address();
      return addr >> 4;
    endfunction

    function longint unsigned line_address();
      return addr >> 6;
    endfunction

    function string describe();
      return $sformatf("%s port %0d id %0d %s addr %016h be %04h domain %03h accepted at edge %0d",
                       label, port, id, write ? "store" : "load", addr, be, domain, accept_edge);
    endfunction
  endclass

  // Architectural state of one line. A byte holds one value, or several when two
  // ports stored to it together, or is unknown after lost data.
  class model_line;
    byte unsigned value[64];
    byte unsigned alt[64][$];
    bit known[64];
    access_t last_store[64];

    function new(longint unsigned line_address);
      for (int i = 0; i < 64; i++) begin
        value[i] = initial_byte((line_address << 6) + longint'(i));
        known[i] = 1;
        last_store[i] = null;
      end
    endfunction

    function bit holds(int i, byte unsigned data);
      if (!known[i]) return 1;
      if (value[i] == data) return 1;
      foreach (alt[i][k]) if (alt[i][k] == data) return 1;
      return 0;
    endfunction
  endclass

  // Page table of the walker, one list for every domain
  class page_t;
    logic [11:0] domain;
    int size;
    logic [51:0] vpn;
    bit read;
    bit write;
    bit range;

    function bit covers(logic [11:0] request_domain, logic [51:0] request_vpn);
      if (request_domain != domain) return 0;
      case (size)
        0: return request_vpn == vpn;
        1: return request_vpn[51:9] == vpn[51:9];
        default: return request_vpn[51:18] == vpn[51:18];
      endcase
    endfunction
  endclass

  class page_table_t;
    page_t pages[$];

    function page_t lookup(logic [11:0] domain, logic [51:0] vpn);
      foreach (pages[i]) if (pages[i].covers(domain, vpn)) return pages[i];
      return null;
    endfunction

    function page_t map(logic [11:0] domain, longint unsigned base, int size, bit read, bit write, bit range = 0);
      page_t page = new;
      page.domain = domain;
      page.size = size;
      page.vpn = base[63:12];
      page.read = read;
      page.write = write;
      page.range = range;
      pages.push_back(page);
      return page;
    endfunction

    function void set_rights(logic [11:0] domain, longint unsigned address, bit read, bit write);
      page_t page = lookup(domain, address[63:12]);
      if (page != null) begin
        page.read = read;
        page.write = write;
      end
    endfunction
  endclass

  // Failures of the run: printed with the edge and seed, and the run ends after the last allowed one
  class report_t;
    int errors = 0;
    int max_errors = 1;
    string test_name = "";
    int unsigned seed = 0;

    function void fail(string message, longint edge_number);
      errors++;
      $display("BENCH FAIL at edge %0d, %0.3f ns, test %s seed %0d: %s", edge_number, $realtime, test_name, seed, message);
      if (errors >= max_errors) $finish;
    endfunction
  endclass

  // Memory as the write-backs left it, and the architectural state of every line touched
  class model_t;
    logic [511:0] image [longint unsigned];
    model_line lines [longint unsigned];

    function logic [511:0] memory_line(longint unsigned line_address);
      logic [511:0] data;
      if (image.exists(line_address)) return image[line_address];
      for (int i = 0; i < 64; i++) data[8*i +: 8] = initial_byte((line_address << 6) + longint'(i));
      return data;
    endfunction

    function model_line line_of(longint unsigned line_address);
      if (!lines.exists(line_address)) begin
        model_line fresh = new(line_address);
        if (image.exists(line_address)) begin
          for (int i = 0; i < 64; i++) fresh.value[i] = image[line_address][8*i +: 8];
        end
        lines[line_address] = fresh;
      end
      return lines[line_address];
    endfunction

    // The line takes memory's contents, for a line that the cache no longer holds
    function void from_memory(longint unsigned line_address);
      model_line line = line_of(line_address);
      logic [511:0] data = memory_line(line_address);
      for (int i = 0; i < 64; i++) begin
        line.value[i] = data[8*i +: 8];
        line.alt[i].delete();
        line.known[i] = 1;
      end
    endfunction

    // After rst_n the cache holds nothing, so every line is what memory holds
    function void restart();
      foreach (lines[line_address]) begin
        model_line line = lines[line_address];
        logic [511:0] data = memory_line(line_address);
        for (int b = 0; b < 64; b++) begin
          line.value[b] = data[8*b +: 8];
          line.alt[b].delete();
          line.known[b] = 1;
          line.last_store[b] = null;
        end
      end
    endfunction

    // Memory must hold every byte whose last store was answered before the given edge.
    // Returns the first mismatch, or an empty string.
    function string check_memory(longint before_edge, output int checked);
      checked = 0;
      foreach (lines[line_address]) begin
        model_line line = lines[line_address];
        logic [511:0] data = memory_line(line_address);
        for (int b = 0; b < 64; b++) begin
          access_t s = line.last_store[b];
          if (!line.known[b]) continue;
          if (s != null && !(s.responded && s.response_edge < before_edge)) continue;
          checked++;
          if (!line.holds(b, data[8*b +: 8]))
            return $sformatf("memory byte %016h is %02h, the model holds %02h (last store: %s)",
                             (line_address << 6) + longint'(b), data[8*b +: 8], line.value[b],
                             s == null ? "none" : s.describe());
        end
      end
      return "";
    endfunction
  endclass

endpackage
