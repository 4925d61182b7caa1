// One load/store port. Accepted accesses wait in a four-entry input queue, issue from it in
// order and keep their entry until the S2 outcome is registered. A replayed access stays at the
// head as the replay slot, and the younger ones are dropped from S2 and issue again once its cause
// has cleared. S2 chooses where the word comes from (both ports' buffers and S3 stores, or the
// banks), and S3 takes the banks' word, loads the response register, merges stores into the
// four-entry store buffer and hands misses to the miss unit.

module vdc_port #(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              accept_enable,

  // request pins
  input  logic              req_valid,
  output logic              req_ready,
  input  logic              req_write,
  input  logic [63:0]       req_addr,
  input  logic [127:0]      req_wdata,
  input  logic [15:0]       req_be,
  input  logic [11:0]       req_domain,
  input  logic [5:0]        req_id,

  // response pins
  output logic              rsp_valid,
  output logic [5:0]        rsp_id,
  output logic [127:0]      rsp_rdata,
  output logic              rsp_fault,
  output logic [1:0]        rsp_fault_kind,

  // S1 request
  output logic              s1_req,
  output logic              s1_replay,
  output logic [1:0]        s1_bank,
  output logic [7:0]        s1_set,
  input  logic              s1_grant,
  output logic              s1_claimed,
  output logic [4:0]        s1_claim_match,
  input  logic [4:0]        claim_held,
  input  logic [4:0][7:0]   claim_sets,

  // store buffer write candidates: A is the oldest entry (a claimed one first), B the oldest
  // clean entry in another bank
  output logic              sb_high,
  output logic              sb_a_valid,
  output logic              sb_a_dirty,
  output logic [7:0]        sb_a_set,
  output logic [49:0]       sb_a_tag,
  output logic              sb_a_parity,
  output logic [127:0]      sb_a_data,
  output logic [15:0]       sb_a_use,
  output logic [3:0]        sb_a_tag_use,
  output logic [15:0]       sb_b_use,
  output logic [2:0][15:0]  sb_case_a_use,
  output logic [2:0][3:0]   sb_case_a_tag,
  output logic [2:0][15:0]  sb_case_b_use,
  output logic              sb_b_valid,
  output logic [7:0]        sb_b_set,
  output logic [127:0]      sb_b_data,
  input  logic              sb_grant_a,
  input  logic              sb_grant_b,
  input  logic [3:0]        sb_claimed,

  // S2 lookup
  output logic              s2_live,
  output logic [1:0]        s2_bank,
  output logic [49:0]       s2_tag,
  output logic              s2_tag_parity,
  output logic [7:0]        s2_set,
  input  logic              hit,
  input  logic [1:0]        hit_way,
  input  logic              hit_dirty,
  input  logic              parity_error,
  input  logic [1:0]        parity_way,
  output logic [51:0]       srch_vpn,
  output logic [11:0]       srch_domain,
  output logic              srch_write,
  input  logic              plb_hit,
  input  logic              plb_allow,
  input  logic [3:0]        miss_busy,
  input  logic [3:0][57:0]  miss_line,
  input  logic [2:0]        miss_free,
  input  logic              miss_release,
  output logic              s2_may_alloc,
  output logic [57:0]       s2_line,
  input  logic              other_may_alloc,
  input  logic              other_hit,
  input  logic [57:0]       other_s2_line,

  // S3 state, seen by the other port and the miss unit
  output logic              s3_busy,
  output logic [7:0]        s3_set,
  output logic              s3_alloc,
  output logic [57:0]       s3_line,
  output logic [1:0]        s3_word,
  output logic              s3_write,
  output logic [127:0]      s3_wdata,
  output logic [15:0]       s3_be,
  output logic [5:0]        s3_id,
  output logic              s3_store,
  output logic [1:0]        s3_way,
  input  logic              other_s3_alloc,
  input  logic              other_s3_store,
  input  logic [57:0]       other_s3_line,
  input  logic [1:0]        other_s3_word,
  input  logic [1:0]        other_s3_way,

  // word of the S3 access gathered from the bank columns
  input  logic [127:0]      hit_data,

  // store buffer state, seen by the other port and the miss unit
  output logic [3:0]        sb_valid,
  output logic [3:0][7:0]   sb_set,
  output logic [3:0][49:0]  sb_tag,
  output logic [3:0][1:0]   sb_way,
  output logic [3:0][1:0]   sb_bank,
  output logic [3:0]        sb_dirty,
  output logic [3:0][127:0] sb_data,
  output logic [3:0]        sb_alloc,
  input  logic [3:0]        other_sb_valid,
  input  logic [3:0][7:0]   other_sb_set,
  input  logic [3:0][49:0]  other_sb_tag,
  input  logic [3:0][1:0]   other_sb_way,
  input  logic [3:0][1:0]   other_sb_bank,
  input  logic [3:0]        other_sb_dirty,
  input  logic [3:0][127:0] other_sb_data,
  input  logic [3:0]        other_sb_alloc,

  // walker request of the replay slot
  output logic              walk_req,
  output logic [51:0]       walk_vpn,
  output logic [11:0]       walk_domain,
  input  logic              walk_grant,
  input  logic              walk_done,

  // parked response from the miss unit
  input  logic              park_valid,
  input  logic [5:0]        park_id,
  input  logic [127:0]      park_rdata,
  input  logic              park_fault,
  input  logic [1:0]        park_fault_kind,

  // tag parity error seen in S2
  output logic              s3_parity_error,
  output logic [1:0]        s3_parity_way
);

  import vdc_pkg::*;

  // ------------------------------------------------------------------ input queue

  logic [2:0]        head;
  logic [2:0]        tail;
  logic [2:0]        issue;
  logic              accept;
  logic              release_entry;
  logic              replay;
  logic [2:0]        used_next;

  logic [3:0]        q_write;
  logic [3:0][63:0]  q_addr;
  logic [3:0][127:0] q_wdata;
  logic [3:0][15:0]  q_be;
  logic [3:0][11:0]  q_domain;
  logic [3:0][5:0]   q_id;

  assign accept = req_valid && req_ready;

  // Entry registers sit at the pins, loaded only under valid and ready
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic load;
    logic gclk;

    assign load = accept && (tail[1:0] == 2'(i));

    vdc_clock_gate u_cg_entry (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic         write;
    logic [63:0]  addr;
    logic [127:0] wdata;
    logic [15:0]  be;
    logic [11:0]  domain;
    logic [5:0]   id;

    always_ff @(posedge gclk) begin
      write <= req_write;
      addr <= req_addr;
      wdata <= req_wdata;
      be <= req_be;
      domain <= req_domain;
      id <= req_id;
    end

    assign q_write[i] = write;
    assign q_addr[i] = addr;
    assign q_wdata[i] = wdata;
    assign q_be[i] = be;
    assign q_domain[i] = domain;
    assign q_id[i] = id;
  end

  // Ready counts the entries still held after this edge, accepted ones included. An entry
  // released by S2 at this edge still counts, which keeps the tag compare off the ready
  // register. Ready can therefore fall a cycle early, never late.
  assign used_next = (tail + 3'(accept)) - head;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= accept_enable && (used_next <= 3'd3);
    end
  end

  // ------------------------------------------------------------------ replay slot

  // A walk done while the slot waits, or in the cycle of the PLB miss itself, belongs to the
  // other port or to an earlier access. Its refill is in the PLB from the next edge, so the slot
  // replays without asking and asks only if it misses again. Asking at once would walk the same
  // page twice.
  typedef enum logic [2:0] {
    SLOT_NONE,
    SLOT_PLB_REQUEST,
    SLOT_PLB_WAIT,
    SLOT_MISS_WAIT,
    SLOT_READY
  } slot_t;

  slot_t slot;
  logic  replay_plb;
  logic  replay_miss;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= SLOT_NONE;
    end else begin
      case (slot)
        SLOT_NONE: begin
          if (replay_plb) begin
            if (walk_done) begin
              slot <= SLOT_READY;
            end else begin
              slot <= SLOT_PLB_REQUEST;
            end
          end else if (replay_miss) begin
            if (miss_release) begin
              slot <= SLOT_READY;
            end else begin
              slot <= SLOT_MISS_WAIT;
            end
          end
        end
        SLOT_PLB_REQUEST: begin
          if (walk_grant) begin
            slot <= SLOT_PLB_WAIT;
          end else if (walk_done) begin
            slot <= SLOT_READY;
          end
        end
        SLOT_PLB_WAIT: begin
          if (walk_done) begin
            slot <= SLOT_READY;
          end
        end
        SLOT_MISS_WAIT: begin
          if (miss_release) begin
            slot <= SLOT_READY;
          end
        end
        SLOT_READY: begin
          if (s1_grant) begin
            slot <= SLOT_NONE;
          end
        end
        default: begin
          slot <= SLOT_NONE;
        end
      endcase
    end
  end

  logic [3:0][51:0] q_vpn;

  for (genvar i = 0; i < 4; i++) begin : g_vpn
    assign q_vpn[i] = q_addr[i][63:12];
  end

  assign walk_req = slot == SLOT_PLB_REQUEST;
  assign walk_vpn = q_vpn[head[1:0]];
  assign walk_domain = q_domain[head[1:0]];

  // A replay reloads S1 from the head in the next cycle, in which nothing issues. This keeps
  // the S2 outcome off the S1 register and the issue pointer.
  logic replay_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_after <= 1'b0;
    end else begin
      replay_after <= replay;
    end
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      issue <= '0;
    end else begin
      if (accept) begin
        tail <= tail + 3'd1;
      end
      if (release_entry) begin
        head <= head + 3'd1;
      end
      // The replayed access is the head, so issue restarts there a cycle later
      if (replay_after) begin
        issue <= head;
      end else if (s1_grant) begin
        issue <= issue + 3'd1;
      end
    end
  end

  // ------------------------------------------------------------------ S1 register

  // The access that issues next waits in a register of its own, loaded at the edge that makes
  // it next: from the pins when nothing unissued is queued, else from its queue entry. The
  // arbiter therefore starts from flops and not from a queue read by pointer.
  logic [2:0]  following;
  logic        issue_is_tail;
  logic        following_is_tail;
  logic        s1_load;
  logic [63:0] next_addr;
  logic        next_write;
  logic [11:0] next_domain;
  logic [63:0] s1_addr;
  logic        s1_write;
  logic [11:0] s1_domain;
  logic        s1_valid;
  logic        s1_gclk;

  assign following = issue + 3'd1;
  assign issue_is_tail = issue == tail;
  assign following_is_tail = following == tail;
  assign s1_load = replay_after || s1_grant || (issue_is_tail && accept);

  // A replay restarts at the head, a grant moves on to the following entry
  always_comb begin
    if (replay_after) begin
      next_addr = q_addr[head[1:0]];
      next_write = q_write[head[1:0]];
      next_domain = q_domain[head[1:0]];
    end else if (s1_grant && !following_is_tail) begin
      next_addr = q_addr[following[1:0]];
      next_write = q_write[following[1:0]];
      next_domain = q_domain[following[1:0]];
    end else begin
      next_addr = req_addr;
      next_write = req_write;
      next_domain = req_domain;
    end
  end

  vdc_clock_gate u_cg_s1 (
    .clk     (clk),
    .enable  (s1_load),
    .scan_en (scan_en),
    .gclk    (s1_gclk)
  );

  always_ff @(posedge s1_gclk) begin
    s1_addr <= next_addr;
    s1_write <= next_write;
    s1_domain <= next_domain;
  end

  // Set claims compared a cycle ahead, for every place the next S1 access can come from, so
  // the grant only picks one. A miss entry's set only changes when the entry is allocated,
  // and its fill cannot claim in the next cycle, so the entry sets are taken as they are. The
  // flushed set comes as it will be after this edge.
  logic [4:0] claim_match;
  logic [4:0] match_head;
  logic [4:0] match_following;
  logic [4:0] match_pins;
  logic [4:0] match_held;
  logic [4:0] match_next;
  logic [3:0][7:0] q_set;
  logic [7:0]      head_set;
  logic [7:0]      following_set;

  for (genvar i = 0; i < 4; i++) begin : g_set
    assign q_set[i] = q_addr[i][13:6];
  end

  assign head_set = q_set[head[1:0]];
  assign following_set = q_set[following[1:0]];

  for (genvar k = 0; k < 5; k++) begin : g_claim_compare
    assign match_head[k] = head_set == claim_sets[k];
    assign match_following[k] = following_set == claim_sets[k];
    assign match_pins[k] = req_addr[13:6] == claim_sets[k];
    assign match_held[k] = s1_addr[13:6] == claim_sets[k];
  end

  always_comb begin
    if (replay_after) begin
      match_next = match_head;
    end else if (s1_grant && !following_is_tail) begin
      match_next = match_following;
    end else if (s1_load) begin
      match_next = match_pins;
    end else begin
      match_next = match_held;
    end
  end

  always_ff @(posedge clk) begin
    claim_match <= match_next;
  end

  assign s1_claim_match = claim_match;

  assign s1_claimed = |(claim_held & claim_match);

  logic        store_room;
  logic        s2_valid;
  logic        s2_write;
  logic        s3_valid;
  logic        s3_hit;

  // Nothing issues while the slot waits, and a ready slot issues from the head
  assign s1_valid = !replay_after && (((slot == SLOT_NONE) && !issue_is_tail) || (slot == SLOT_READY));
  assign s1_replay = slot == SLOT_READY;
  assign s1_bank = s1_addr[5:4];
  assign s1_set = s1_addr[13:6];

  // A store leaves S1 only with a store buffer entry reserved for it
  assign s1_req = s1_valid && (!s1_write || store_room);

  // ------------------------------------------------------------------ S2 register

  logic [63:0] s2_addr;
  logic [11:0] s2_domain;
  logic [1:0]  s2_index;
  logic        s2_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_grant;
    end
  end

  vdc_clock_gate u_cg_s2 (
    .clk     (clk),
    .enable  (s1_grant),
    .scan_en (scan_en),
    .gclk    (s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    s2_addr <= s1_addr;
    s2_tag_parity <= ^s1_addr[63:14];
    s2_domain <= s1_domain;
    s2_write <= s1_write;
    s2_index <= issue[1:0];
  end

  // ------------------------------------------------------------------ S2 outcome

  logic        misaligned;
  logic        permitted;
  logic        to_memory;
  logic [3:0]  entry_match;
  logic [2:0]  allocs_ahead;
  logic        fault;
  logic [1:0]  fault_kind;
  logic        s2_hit;
  logic        s2_alloc;

  // Accesses left in S2 behind a replay are dropped here
  assign s2_live = s2_valid && (slot == SLOT_NONE);
  assign s2_line = s2_addr[63:6];
  assign s2_tag = s2_addr[63:14];
  assign s2_set = s2_addr[13:6];
  assign s2_bank = s2_addr[5:4];
  assign srch_vpn = s2_addr[63:12];
  assign srch_domain = s2_domain;
  assign srch_write = s2_write;

  assign misaligned = |s2_addr[3:0];
  assign permitted = !misaligned && plb_hit && plb_allow;
  assign to_memory = permitted && !hit;

  for (genvar e = 0; e < 4; e++) begin : g_miss_match
    assign entry_match[e] = miss_busy[e] && (miss_line[e] == s2_line);
  end

  // A second miss to a line waits for the first, and port 0 wins a tie in S2. Port 0's S2
  // access allocates when it would allocate on a miss and its tags miss. Port 1 takes the two
  // parts apart and prepares both cases, so port 0's hit is the last input of its outcome.
  logic line_waiting_ahead;
  logic other_alloc;
  logic other_same_line;
  logic full_ahead;
  logic full_with_other;
  logic waits_alone;
  logic waits_paired;
  logic waits;

  // Port 0 never looks at port 1's S2, which also keeps the two ports free of a loop
  if (PORT == 1) begin : g_second
    assign other_alloc = other_may_alloc && !other_hit;
    assign other_same_line = other_s2_line == s2_line;
  end else begin : g_first
    logic unused_other;

    assign unused_other = other_may_alloc ^ other_hit ^ (^other_s2_line);
    assign other_alloc = 1'b0;
    assign other_same_line = 1'b0;
  end

  assign line_waiting_ahead = (|entry_match)
                           || (s3_alloc && (s3_line == s2_line))
                           || (other_s3_alloc && (other_s3_line == s2_line));
  assign allocs_ahead = 3'(s3_alloc) + 3'(other_s3_alloc);
  assign full_ahead = miss_free <= allocs_ahead;
  assign full_with_other = miss_free <= (allocs_ahead + 3'd1);
  assign waits_alone = line_waiting_ahead || full_ahead;
  assign waits_paired = line_waiting_ahead || other_same_line || full_with_other;
  assign waits = other_alloc ? waits_paired : waits_alone;

  assign replay_plb = s2_live && !misaligned && !plb_hit;
  assign replay_miss = s2_live && to_memory && waits;
  assign replay = replay_plb || replay_miss;
  assign release_entry = s2_live && !replay;
  assign s2_may_alloc = s2_live && permitted && !waits;
  assign s2_alloc = s2_may_alloc && !hit;
  assign s2_hit = permitted && hit;
  assign fault = misaligned || (plb_hit && !plb_allow);
  assign fault_kind = misaligned ? FAULT_ALIGN : FAULT_RIGHTS;

  // ------------------------------------------------------------------ forwarding

  logic [3:0]   own_forward;
  logic [3:0]   other_forward;
  logic         own_s3_forward;
  logic         other_s3_forward;
  logic [127:0] buffer_data;

  for (genvar i = 0; i < 4; i++) begin : g_forward
    assign own_forward[i] = sb_valid[i] && (sb_set[i] == s2_set) && (sb_bank[i] == s2_bank)
                         && (sb_tag[i] == s2_tag);
    assign other_forward[i] = other_sb_valid[i] && (other_sb_set[i] == s2_set)
                           && (other_sb_bank[i] == s2_bank) && (other_sb_tag[i] == s2_tag);
  end

  assign own_s3_forward = s3_store && (s3_line == s2_line) && (s3_word == s2_bank);
  assign other_s3_forward = other_s3_store && (other_s3_line == s2_line) && (other_s3_word == s2_bank);

  // At most one buffered copy of a word exists across both buffers, so the buffers are ORed
  always_comb begin
    buffer_data = '0;
    for (int i = 0; i < 4; i++) begin
      buffer_data = buffer_data | ({128{own_forward[i]}} & sb_data[i])
                                | ({128{other_forward[i]}} & other_sb_data[i]);
    end
  end

  // S3 is newest, then the buffers, then the banks. A store in S3 enters its buffer at this
  // edge, so S3 takes that store's merged word from the entry it allocates, and a load never
  // waits here for a word that S3 is still merging.
  logic         forward;
  logic [3:0]   from_own;
  logic [3:0]   from_other;

  assign forward = own_s3_forward || other_s3_forward || (|{own_forward, other_forward});
  assign from_own = {4{own_s3_forward}} & sb_alloc;
  assign from_other = {4{!own_s3_forward && other_s3_forward}} & other_sb_alloc;

  // ------------------------------------------------------------------ S3 register

  logic         s3_fault;
  logic [1:0]   s3_fault_kind;
  logic         s3_make_dirty;
  logic         s3_forward;
  logic [3:0]   s3_from_own;
  logic [3:0]   s3_from_other;
  logic [127:0] s3_buffer_data;
  logic         s3_alloc_flag;
  logic         s3_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_hit <= 1'b0;
      s3_fault <= 1'b0;
      s3_alloc_flag <= 1'b0;
      s3_parity_error <= 1'b0;
    end else begin
      s3_valid <= release_entry;
      s3_hit <= s2_hit;
      s3_fault <= fault;
      s3_alloc_flag <= s2_alloc;
      s3_parity_error <= s2_live && parity_error;
    end
  end

  vdc_clock_gate u_cg_s3 (
    .clk     (clk),
    .enable  (s2_live),
    .scan_en (scan_en),
    .gclk    (s3_gclk)
  );

  always_ff @(posedge s3_gclk) begin
    s3_line <= s2_line;
    s3_word <= s2_bank;
    s3_write <= s2_write;
    s3_way <= hit_way;
    s3_make_dirty <= !hit_dirty;
    s3_forward <= forward;
    s3_from_own <= from_own;
    s3_from_other <= from_other;
    s3_buffer_data <= buffer_data;
    s3_fault_kind <= fault_kind;
    s3_parity_way <= parity_way;
    s3_wdata <= q_wdata[s2_index];
    s3_be <= q_be[s2_index];
    s3_id <= q_id[s2_index];
  end

  assign s3_busy = s3_valid;
  assign s3_set = s3_line[7:0];
  assign s3_alloc = s3_valid && s3_alloc_flag;
  assign s3_store = s3_valid && s3_hit && s3_write;

  // S3 word: the forwarded word comes from registers alone, so the banks' word, which
  // arrives last, meets one multiplexer
  logic [127:0] entry_data;
  logic [127:0] forward_data;
  logic [127:0] s3_data;
  logic [127:0] s3_merged;

  always_comb begin
    entry_data = '0;
    for (int i = 0; i < 4; i++) begin
      entry_data = entry_data | ({128{s3_from_own[i]}} & sb_data[i])
                              | ({128{s3_from_other[i]}} & other_sb_data[i]);
    end
  end

  assign forward_data = (|{s3_from_own, s3_from_other}) ? entry_data : s3_buffer_data;
  assign s3_data = s3_forward ? forward_data : hit_data;

  // store merge
  for (genvar k = 0; k < 16; k++) begin : g_merge
    assign s3_merged[8*k +: 8] = s3_be[k] ? s3_wdata[8*k +: 8] : s3_data[8*k +: 8];
  end

  // ------------------------------------------------------------------ response register

  // The miss unit only answers in a cycle whose S3 it has emptied, so it never meets S3
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_id <= '0;
      rsp_rdata <= '0;
      rsp_fault <= 1'b0;
      rsp_fault_kind <= '0;
    end else if (park_valid) begin
      rsp_valid <= 1'b1;
      rsp_id <= park_id;
      rsp_rdata <= park_rdata;
      rsp_fault <= park_fault;
      rsp_fault_kind <= park_fault_kind;
    end else begin
      rsp_valid <= s3_valid && (s3_hit || s3_fault);
      rsp_id <= {6{s3_valid}} & s3_id;
      rsp_rdata <= (s3_valid && s3_hit && !s3_write) ? s3_data : '0;
      rsp_fault <= s3_valid && s3_fault;
      rsp_fault_kind <= (s3_valid && s3_fault) ? s3_fault_kind : 2'd0;
    end
  end

  // ------------------------------------------------------------------ store buffer

  logic [3:0]       free_slot;
  logic [3:0]       alloc_slot;
  logic [3:0]       cancel;
  logic [3:0]       inherit_own;
  logic [3:0]       inherit_other;
  logic             new_dirty;
  logic [3:0][3:0]  older;
  logic [3:0][3:0]  older_next;
  logic [3:0]       sb_parity;
  logic [3:0]       cand_a;
  logic [3:0]       cand_b;

  assign free_slot = ~sb_valid;
  assign sb_alloc = alloc_slot;
  assign alloc_slot[0] = s3_store && free_slot[0];
  assign alloc_slot[1] = s3_store && free_slot[1] && !free_slot[0];
  assign alloc_slot[2] = s3_store && free_slot[2] && !(|free_slot[1:0]);
  assign alloc_slot[3] = s3_store && free_slot[3] && !(|free_slot[2:0]);

  // A newer store to the same word cancels the older entry in either buffer and takes over
  // its dirty update, so two buffered copies of one word can never be written out of order
  for (genvar i = 0; i < 4; i++) begin : g_cancel
    logic own_same;
    logic other_same;
    logic inherit_same;

    assign own_same = (sb_set[i] == s3_set) && (sb_way[i] == s3_way) && (sb_bank[i] == s3_word);
    assign other_same = (sb_set[i] == other_s3_line[7:0]) && (sb_way[i] == other_s3_way)
                     && (sb_bank[i] == other_s3_word);
    assign cancel[i] = sb_valid[i] && ((s3_store && own_same) || (other_s3_store && other_same));
    assign inherit_own[i] = sb_valid[i] && sb_dirty[i] && own_same;
    assign inherit_same = (other_sb_set[i] == s3_set) && (other_sb_way[i] == s3_way)
                       && (other_sb_bank[i] == s3_word);
    assign inherit_other[i] = other_sb_valid[i] && other_sb_dirty[i] && inherit_same;
  end

  assign new_dirty = s3_make_dirty || (|inherit_own) || (|inherit_other);

  for (genvar i = 0; i < 4; i++) begin : g_buffer
    logic         gclk;
    logic         valid;
    logic [7:0]   set;
    logic [1:0]   way;
    logic [1:0]   bank;
    logic [49:0]  tag;
    logic         dirty;
    logic [127:0] data;
    logic         parity;
    logic         written;

    assign written = (sb_grant_a && cand_a[i]) || (sb_grant_b && cand_b[i]);

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else if (alloc_slot[i]) begin
        valid <= 1'b1;
      end else if (written || cancel[i]) begin
        valid <= 1'b0;
      end
    end

    vdc_clock_gate u_cg_buffer (
      .clk     (clk),
      .enable  (alloc_slot[i]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      set <= s3_set;
      way <= s3_way;
      bank <= s3_word;
      tag <= s3_line[57:8];
      dirty <= new_dirty;
      data <= s3_merged;
      parity <= ^s3_line[57:8];
    end

    assign sb_valid[i] = valid;
    assign sb_set[i] = set;
    assign sb_way[i] = way;
    assign sb_bank[i] = bank;
    assign sb_tag[i] = tag;
    assign sb_dirty[i] = dirty;
    assign sb_data[i] = data;
    assign sb_parity[i] = parity;
  end

  // Age order after this edge: older[i][j] means entry i is older than entry j
  for (genvar i = 0; i < 4; i++) begin : g_age
    for (genvar j = 0; j < 4; j++) begin : g_pair
      assign older_next[i][j] = alloc_slot[j] ? (i != j) : alloc_slot[i] ? 1'b0 : older[i][j];
    end
  end

  logic age_gclk;

  vdc_clock_gate u_cg_age (
    .clk     (clk),
    .enable  (s3_store),
    .scan_en (scan_en),
    .gclk    (age_gclk)
  );

  always_ff @(posedge age_gclk) begin
    older <= older_next;
  end

  // Write candidates for the next cycle, prepared for each outcome of this cycle's write so
  // that the grant only picks one at the end. Registering them keeps the write data of every
  // macro a short mux from flops.
  logic [3:0]      kept;
  logic [3:0][1:0] bank_next;
  logic [3:0][1:0] way_next;
  logic [3:0]      dirty_next;
  logic [3:0][15:0] macro_next;
  logic [2:0][15:0] case_a_use;
  logic [2:0][3:0]  case_a_tag_use;
  logic [2:0][15:0] case_b_use;
  logic [15:0]      sb_a_use_next;
  logic [3:0]       sb_a_tag_use_next;
  logic [15:0]      sb_b_use_next;
  logic [2:0][3:0] case_a;
  logic [2:0][3:0] case_b;

  assign kept = sb_valid & ~cancel;

  // Reservations after this edge: buffer entries, the store entering S2 and the store in S2,
  // which may reach S3. A store in S2 that will not hit is counted for that one cycle too,
  // because its outcome is known too late. The thresholds are prepared for each outcome of
  // this cycle's S1 grant and buffer write.
  logic [3:0] entries_next;
  logic [2:0] reserved;
  logic       room_same;
  logic       room_store;
  logic       room_write;
  logic       store_enters;
  logic       entry_leaves;

  assign entries_next = kept | alloc_slot;
  assign reserved = 3'(entries_next[0]) + 3'(entries_next[1]) + 3'(entries_next[2])
                  + 3'(entries_next[3]) + 3'(s2_valid && s2_write);
  assign room_same = reserved < 3'd4;
  assign room_store = reserved < 3'd3;
  assign room_write = reserved < 3'd5;
  assign store_enters = s1_grant && s1_write;
  assign entry_leaves = sb_grant_a || sb_grant_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_room <= 1'b1;
    end else if (store_enters && !entry_leaves) begin
      store_room <= room_store;
    end else if (entry_leaves && !store_enters) begin
      store_room <= room_write;
    end else begin
      store_room <= room_same;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_next_field
    assign bank_next[i] = alloc_slot[i] ? s3_word : sb_bank[i];
    assign way_next[i] = alloc_slot[i] ? s3_way : sb_way[i];
    assign dirty_next[i] = alloc_slot[i] ? new_dirty : sb_dirty[i];
    assign macro_next[i] = 16'd1 << {way_next[i], bank_next[i]};
  end

  // B is prepared for each entry that may become A, so the two choices run side by side
  logic [3:0][3:0] other_bank;

  for (genvar i = 0; i < 4; i++) begin : g_other_bank
    for (genvar j = 0; j < 4; j++) begin : g_entry
      assign other_bank[i][j] = bank_next[j] != bank_next[i];
    end
  end

  // case 0: nothing written, case 1: A written, case 2: B written
  logic [2:0] full_case;

  for (genvar c = 0; c < 3; c++) begin : g_case
    logic [3:0]      remaining;
    logic [3:0]      claimed_left;
    logic [3:0]      pool_a;
    logic [3:0][3:0] b_if_a;

    if (c == 0) begin : g_none
      assign remaining = kept | alloc_slot;
    end else if (c == 1) begin : g_a
      assign remaining = (kept & ~cand_a) | alloc_slot;
    end else begin : g_b
      assign remaining = (kept & ~cand_b) | alloc_slot;
    end

    assign claimed_left = remaining & sb_claimed;
    assign pool_a = (|claimed_left) ? claimed_left : remaining;
    assign full_case[c] = &remaining;

    for (genvar i = 0; i < 4; i++) begin : g_oldest
      logic [3:0] older_a;
      logic [3:0] pool_b;

      for (genvar j = 0; j < 4; j++) begin : g_other
        assign older_a[j] = pool_a[j] && older_next[j][i];
      end

      assign case_a[c][i] = pool_a[i] && !(|older_a);

      // B when entry i is A: the oldest clean entry in another bank
      assign pool_b = remaining & ~dirty_next & other_bank[i];

      for (genvar j = 0; j < 4; j++) begin : g_b
        logic [3:0] older_b;

        for (genvar k = 0; k < 4; k++) begin : g_other
          assign older_b[k] = pool_b[k] && older_next[k][j];
        end

        assign b_if_a[i][j] = pool_b[j] && !(|older_b);
      end
    end

    // the macros that each candidate names, decoded ahead for the arbiter
    always_comb begin
      case_b[c] = '0;
      for (int i = 0; i < 4; i++) begin
        case_b[c] = case_b[c] | ({4{case_a[c][i]}} & b_if_a[i]);
      end
    end

    always_comb begin
      case_a_use[c] = '0;
      case_a_tag_use[c] = '0;
      case_b_use[c] = '0;
      for (int i = 0; i < 4; i++) begin
        case_a_use[c] = case_a_use[c] | ({16{case_a[c][i]}} & macro_next[i]);
        case_a_tag_use[c] = case_a_tag_use[c] | ({4{case_a[c][i] && dirty_next[i]}} & (4'd1 << way_next[i]));
        case_b_use[c] = case_b_use[c] | ({16{case_b[c][i]}} & macro_next[i]);
      end
    end
  end

  logic [3:0] cand_a_next;
  logic [3:0] cand_b_next;

  assign sb_case_a_use = case_a_use;
  assign sb_case_a_tag = case_a_tag_use;
  assign sb_case_b_use = case_b_use;

  always_comb begin
    if (rst) begin
      cand_a_next = '0;
      cand_b_next = '0;
      sb_a_use_next = '0;
      sb_a_tag_use_next = '0;
      sb_b_use_next = '0;
    end else if (sb_grant_a) begin
      cand_a_next = case_a[1];
      cand_b_next = case_b[1];
      sb_a_use_next = case_a_use[1];
      sb_a_tag_use_next = case_a_tag_use[1];
      sb_b_use_next = case_b_use[1];
    end else if (sb_grant_b) begin
      cand_a_next = case_a[2];
      cand_b_next = case_b[2];
      sb_a_use_next = case_a_use[2];
      sb_a_tag_use_next = case_a_tag_use[2];
      sb_b_use_next = case_b_use[2];
    end else begin
      cand_a_next = case_a[0];
      cand_b_next = case_b[0];
      sb_a_use_next = case_a_use[0];
      sb_a_tag_use_next = case_a_tag_use[0];
      sb_b_use_next = case_b_use[0];
    end
  end

  always_ff @(posedge clk) begin
    cand_a <= cand_a_next;
    cand_b <= cand_b_next;
    sb_a_use <= sb_a_use_next;
    sb_a_tag_use <= sb_a_tag_use_next;
    sb_b_use <= sb_b_use_next;
  end

  logic sb_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_full <= 1'b0;
    end else if (sb_grant_a) begin
      sb_full <= full_case[1];
    end else if (sb_grant_b) begin
      sb_full <= full_case[2];
    end else begin
      sb_full <= full_case[0];
    end
  end

  assign sb_high = sb_full || (|sb_claimed);
  assign sb_a_valid = |cand_a;
  assign sb_b_valid = |cand_b;

  always_comb begin
    sb_a_dirty = 1'b0;
    sb_a_set = '0;
    sb_a_tag = '0;
    sb_a_parity = 1'b0;
    sb_a_data = '0;
    sb_b_set = '0;
    sb_b_data = '0;
    for (int i = 0; i < 4; i++) begin
      sb_a_dirty = sb_a_dirty | (cand_a[i] & sb_dirty[i]);
      sb_a_set = sb_a_set | ({8{cand_a[i]}} & sb_set[i]);
      sb_a_tag = sb_a_tag | ({50{cand_a[i]}} & sb_tag[i]);
      sb_a_parity = sb_a_parity | (cand_a[i] & sb_parity[i]);
      sb_a_data = sb_a_data | ({128{cand_a[i]}} & sb_data[i]);
      sb_b_set = sb_b_set | ({8{cand_b[i]}} & sb_set[i]);
      sb_b_data = sb_b_data | ({128{cand_b[i]}} & sb_data[i]);
    end
  end

endmodule
