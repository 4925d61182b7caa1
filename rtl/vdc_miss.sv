// Miss and write-back unit. Four miss entries hold whole parked accesses and send their line
// requests on credits. Fills land in a two-line fill buffer at the pins, and the first beat
// claims the fill's set. One sequencer then takes a fill or a flushed set at a time: tag read
// once the set has drained, victim choice, read-out of a dirty victim into one of two
// write-back entries, and the install cycle, which owns every tag macro and so also frees the
// response register of both ports two cycles later for the parked response.

module vdc_miss (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // allocation from S3 of each port
  input  logic [1:0]             alloc,
  input  logic [1:0][57:0]       alloc_line,
  input  logic [1:0][1:0]        alloc_word,
  input  logic [1:0]             alloc_write,
  input  logic [1:0][127:0]      alloc_wdata,
  input  logic [1:0][15:0]       alloc_be,
  input  logic [1:0][5:0]        alloc_id,

  // miss entry state for the S2 checks
  output logic [3:0]             busy,
  output logic [3:0][57:0]       line,
  output logic [2:0]             free_count,
  output logic                   release_pulse,

  // pipeline occupancy for the drain rule
  input  logic [1:0]             s1_grant,
  input  logic [1:0][4:0]        s1_match,
  input  logic [1:0]             s2_live,
  input  logic [1:0][7:0]        s2_set,
  input  logic [1:0]             s3_busy,
  input  logic [1:0][7:0]        s3_set,
  input  logic [1:0][3:0]        sb_valid,
  input  logic [1:0][3:0][7:0]   sb_set,
  output logic [1:0][3:0]        sb_claimed,

  // set claims: the miss entries whose fill holds its first beat, and the flushed set (as it
  // will be after this edge)
  output logic [4:0]             claim_held,
  output logic [4:0][7:0]        claim_sets,

  // macro command
  output logic                   cmd_valid,
  output logic                   cmd_window,
  output logic                   cmd_request,
  output logic [1:0][3:0]        request_tag,
  output logic [15:0]            request_data,
  output logic [1:0]             request_hold,
  output logic [1:0][3:0]        cmd_tag_own,
  output logic [15:0]            cmd_data_own,
  input  logic                   cmd_grant,
  output logic [7:0]             cmd_set,
  output logic [1:0][3:0]        cmd_tag_ce,
  output logic [3:0]             cmd_tag_we,
  output logic [49:0]            cmd_tag,
  output logic                   cmd_tag_valid,
  output logic                   cmd_tag_dirty,
  output logic                   cmd_tag_parity,
  output logic [3:0]             cmd_data_ce,
  output logic [3:0]             cmd_data_we,
  output logic [511:0]           cmd_line,
  input  logic [3:0][63:0]       tag_entry,
  output logic [3:0]             line_read,
  input  logic [511:0]           line_rdata,

  // parked responses
  output logic [1:0]             park_valid,
  output logic [5:0]             park_id,
  output logic [127:0]           park_rdata,
  output logic                   park_fault,
  output logic [1:0]             park_fault_kind,

  // flush walk
  input  logic                   flush_req,
  input  logic [7:0]             flush_set,
  output logic                   flush_ack,
  output logic                   flush_busy,
  output logic                   flush_write_back,
  output logic [1:0]             wb_busy,

  // error reports
  output logic                   fill_error,
  output logic [57:0]            fill_error_line,
  output logic                   wb_error,
  output logic [57:0]            wb_error_line,
  output logic                   tag_error,
  output logic [1:0]             tag_error_way,
  output logic [57:0]            tag_error_line,

  // memory links
  output logic                   mem_rd_valid,
  output logic [57:0]            mem_rd_addr,
  output logic [1:0]             mem_rd_id,
  input  logic                   mem_rd_credit,
  input  logic                   mem_fill_valid,
  input  logic [1:0]             mem_fill_id,
  input  logic                   mem_fill_beat,
  input  logic [255:0]           mem_fill_data,
  input  logic                   mem_fill_error,
  output logic                   mem_fill_credit,
  output logic                   mem_wb_valid,
  output logic                   mem_wb_id,
  output logic [57:0]            mem_wb_addr,
  output logic                   mem_wb_beat,
  output logic [255:0]           mem_wb_data,
  input  logic                   mem_wb_credit,
  input  logic                   mem_wb_ack_valid,
  input  logic                   mem_wb_ack_id,
  input  logic                   mem_wb_ack_error
);

  import vdc_pkg::*;

  function automatic logic [3:0] lowest4(input logic [3:0] bits);
    lowest4 = bits & (~bits + 4'd1);
  endfunction

  function automatic logic [1:0] index4(input logic [3:0] onehot);
    index4 = 2'd0;
    for (int i = 1; i < 4; i++) begin
      if (onehot[i]) begin
        index4 = 2'(i);
      end
    end
  endfunction

  // The four data macros of one way. Yosys writes a variable part-select on the left as a
  // shift by a negative amount, which Verilator misreads in its netlist, so the loop keeps
  // every part-select constant.
  function automatic logic [15:0] way_banks(input logic [1:0] way);
    way_banks = '0;
    for (int w = 0; w < 4; w++) begin
      if (way == 2'(w)) begin
        way_banks[4*w +: 4] = 4'hf;
      end
    end
  endfunction

  // The operation the sequencer would start when idle
  typedef struct packed {
    logic       any;
    logic       flush;
    logic       slot;
    logic [1:0] entry;
    logic [7:0] set;
    logic       failed;
    logic       hold;
    logic       go;
  } choice_t;

  // Fills go in arrival order and take turns with the flush walk. A failed fill needs only
  // its response slot, and any other step starts once its set has drained.
  function automatic choice_t choose(
    input logic [1:0][1:0] beats,
    input logic [1:0]      errors,
    input logic            second_older,
    input logic [1:0][1:0] fill_id,
    input logic            walking,
    input logic            walk_turn,
    input logic [7:0]      walk_set,
    input logic [3:0][7:0] entry_set,
    input logic [4:0]      drained
  );
    choice_t    result;
    logic       waiting;
    logic       slot;
    logic       flush;
    logic [1:0] entry;

    waiting = beats[0][0] || beats[1][0];
    slot = (beats[0][0] && beats[1][0]) ? second_older : beats[1][0];
    flush = walking && (!waiting || walk_turn);
    entry = fill_id[slot];
    result.slot = slot;
    result.flush = flush;
    result.entry = entry;
    result.set = flush ? walk_set : entry_set[entry];
    result.any = waiting || walking;
    result.failed = !flush && (slot ? beats[1][1] && errors[1] : beats[0][1] && errors[0]);
    result.hold = waiting && (|errors);
    result.go = result.any && (flush ? drained[4] : drained[{1'b0, entry}]);
    return result;
  endfunction

  // ------------------------------------------------------------------ miss entries

  logic [3:0]        e_valid;
  logic [3:0]        e_sent;
  logic [3:0][1:0]   e_word;
  logic [3:0]        e_write;
  logic [3:0][127:0] e_wdata;
  logic [3:0][15:0]  e_be;
  logic [3:0][5:0]   e_id;
  logic [3:0]        e_parity;
  logic [3:0]        e_port;
  logic [3:0]        first_free;
  logic [3:0]        second_free;
  logic [3:0]        take0;
  logic [3:0]        take1;
  logic [3:0]        finish_entry;
  logic [3:0]        send_entry;

  // tag parity of each incoming access, for the install cycle
  logic [1:0] alloc_parity;

  assign alloc_parity[0] = ^alloc_line[0][57:8];
  assign alloc_parity[1] = ^alloc_line[1][57:8];

  assign first_free = lowest4(~e_valid);
  assign second_free = lowest4(~e_valid & ~first_free);
  assign take0 = alloc[0] ? first_free : 4'd0;
  assign take1 = alloc[1] ? (alloc[0] ? second_free : first_free) : 4'd0;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic load;
    logic from1;
    logic gclk;

    assign load = take0[e] || take1[e];
    assign from1 = take1[e];

    logic         valid;
    logic         sent;
    logic [57:0]  address;
    logic [1:0]   word;
    logic         write;
    logic [127:0] wdata;
    logic [15:0]  be;
    logic [5:0]   id;
    logic         port;
    logic         parity;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        sent <= 1'b0;
      end else begin
        if (load) begin
          valid <= 1'b1;
        end else if (finish_entry[e]) begin
          valid <= 1'b0;
        end
        if (load) begin
          sent <= 1'b0;
        end else if (send_entry[e]) begin
          sent <= 1'b1;
        end
      end
    end

    vdc_clock_gate u_cg_entry (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      address <= alloc_line[from1];
      word <= alloc_word[from1];
      write <= alloc_write[from1];
      wdata <= alloc_wdata[from1];
      be <= alloc_be[from1];
      id <= alloc_id[from1];
      port <= from1;
      parity <= alloc_parity[from1];
    end

    assign e_valid[e] = valid;
    assign e_sent[e] = sent;
    assign line[e] = address;
    assign e_word[e] = word;
    assign e_write[e] = write;
    assign e_wdata[e] = wdata;
    assign e_be[e] = be;
    assign e_id[e] = id;
    assign e_port[e] = port;
    assign e_parity[e] = parity;
  end

  // set and tag of each entry
  logic [3:0][7:0]  e_set;
  logic [3:0][49:0] e_tag;

  for (genvar e = 0; e < 4; e++) begin : g_entry_fields
    assign e_set[e] = line[e][7:0];
    assign e_tag[e] = line[e][57:8];
  end

  // entry sets as they will be after this edge, for the operation choice
  logic [3:0][7:0] e_set_next;

  for (genvar e = 0; e < 4; e++) begin : g_set_next
    assign e_set_next[e] = take0[e] ? alloc_line[0][7:0]
                         : take1[e] ? alloc_line[1][7:0]
                         : e_set[e];
  end

  assign busy = e_valid;
  assign free_count = 3'(!e_valid[0]) + 3'(!e_valid[1]) + 3'(!e_valid[2]) + 3'(!e_valid[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_pulse <= 1'b0;
    end else begin
      release_pulse <= |finish_entry;
    end
  end

  // ------------------------------------------------------------------ line requests

  logic [1:0]        wb_valid;
  logic [1:0][57:0]  wb_line;
  logic [3:0]        blocked;
  logic [3:0]        can_send;
  logic              send;
  logic              rd_credit_q;
  logic [2:0]        rd_credits;
  logic              rd_gclk;

  // A line still held by an unacknowledged write-back is not requested until the ack
  for (genvar e = 0; e < 4; e++) begin : g_block
    assign blocked[e] = (wb_valid[0] && (wb_line[0] == line[e]))
                     || (wb_valid[1] && (wb_line[1] == line[e]));
  end

  assign can_send = e_valid & ~e_sent & ~blocked;
  assign send = (|can_send) && (rd_credits != 3'd0);
  assign send_entry = send ? lowest4(can_send) : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_credit_q <= 1'b0;
      rd_credits <= 3'd4;
      mem_rd_valid <= 1'b0;
    end else begin
      rd_credit_q <= mem_rd_credit;
      rd_credits <= rd_credits + 3'(rd_credit_q) - 3'(send);
      mem_rd_valid <= send;
    end
  end

  vdc_clock_gate u_cg_rd (
    .clk     (clk),
    .enable  (send || rst),
    .scan_en (scan_en),
    .gclk    (rd_gclk)
  );

  always_ff @(posedge rd_gclk) begin
    if (rst) begin
      mem_rd_addr <= '0;
      mem_rd_id <= '0;
    end else begin
      mem_rd_addr <= line[index4(send_entry)];
      mem_rd_id <= index4(send_entry);
    end
  end

  // ------------------------------------------------------------------ fill buffer

  logic [1:0][1:0]        got;
  logic [1:0][1:0]        got_next;
  logic [1:0][1:0][255:0] slot_data;
  logic [1:0][1:0]        slot_id;
  logic [1:0][1:0]        capture;
  logic [1:0]             slot_done;
  logic                   slot1_older;
  logic                   slot1_older_next;
  logic [1:0][1:0]        slot_id_next;
  logic [2:0]             credit_owed;

  // Beats are written straight from the pins into their slot. Beat 1 follows beat 0 of the
  // same fill, and a new fill takes the lower free slot
  assign capture[0][0] = mem_fill_valid && !mem_fill_beat && !got[0][0];
  assign capture[1][0] = mem_fill_valid && !mem_fill_beat && !got[1][0] && got[0][0];
  assign capture[0][1] = mem_fill_valid && mem_fill_beat && got[0][0] && !got[0][1];
  assign capture[1][1] = mem_fill_valid && mem_fill_beat && got[1][0] && !got[1][1];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar b = 0; b < 2; b++) begin : g_beat
      logic         gclk;
      logic         arrived;
      logic [255:0] data;

      assign got_next[s][b] = !rst && !slot_done[s] && (arrived || capture[s][b]);

      always_ff @(posedge clk) begin
        arrived <= got_next[s][b];
      end

      vdc_clock_gate u_cg_beat (
        .clk     (clk),
        .enable  (capture[s][b]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        data <= mem_fill_data;
      end

      assign got[s][b] = arrived;
      assign slot_data[s][b] = data;
    end

    // fill id is taken with beat 0
    logic [1:0] id;

    always_ff @(posedge g_beat[0].gclk) begin
      id <= mem_fill_id;
    end

    assign slot_id[s] = id;
    assign slot_id_next[s] = capture[s][0] ? mem_fill_id : id;
  end

  assign slot1_older_next = rst ? 1'b0
                          : (capture[0][0] && got[1][0]) ? 1'b1
                          : (capture[1][0] && got[0][0]) ? 1'b0
                          : slot1_older;

  always_ff @(posedge clk) begin
    slot1_older <= slot1_older_next;
  end

  // Slot summaries are registered as the beats land, so that the command never looks at the
  // beats. A slot is bad once either beat carried an error, ready when both beats are in and
  // good, and failed when both are in and one was bad.
  logic [1:0] slot_bad;
  logic [1:0] slot_bad_next;
  logic [1:0] slot_ready;
  logic [1:0] slot_failed;

  for (genvar s = 0; s < 2; s++) begin : g_summary
    assign slot_bad_next[s] = !rst && !slot_done[s]
                           && (slot_bad[s] || ((capture[s][0] || capture[s][1]) && mem_fill_error));

    always_ff @(posedge clk) begin
      slot_bad[s] <= slot_bad_next[s];
      slot_ready[s] <= got_next[s][1] && !slot_bad_next[s];
      slot_failed[s] <= got_next[s][1] && slot_bad_next[s];
    end
  end

  // Fill-beat credits go back one a cycle, two for every slot emptied, the first of them
  // in the cycle after the slot empties
  logic credit_give;

  assign credit_give = (credit_owed != 3'd0) || (|slot_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_owed <= '0;
      mem_fill_credit <= 1'b0;
    end else begin
      credit_owed <= credit_owed + ((|slot_done) ? 3'd2 : 3'd0) - 3'(credit_give);
      mem_fill_credit <= credit_give;
    end
  end

  // ------------------------------------------------------------------ flush request

  logic       flush_active;
  logic [7:0] flush_set_q;
  logic       flush_done;
  logic       flush_turn;

  assign flush_ack = flush_req && !flush_active;
  assign flush_busy = flush_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_active <= 1'b0;
      flush_set_q <= '0;
    end else if (flush_ack) begin
      flush_active <= 1'b1;
      flush_set_q <= flush_set;
    end else if (flush_done) begin
      flush_active <= 1'b0;
    end
  end

  // claims
  for (genvar k = 0; k < 4; k++) begin : g_claim_set
    assign claim_sets[k] = e_set[k];
  end

  assign claim_sets[4] = flush_ack ? flush_set : flush_set_q;

  // ------------------------------------------------------------------ operation choice

  // The set has drained when no access to it is in S2 or S3 and no buffered store names it.
  // The check is made a cycle ahead for every entry's set and the flushed set, from what may
  // be there after this edge: the S1 accesses granted now, S2, S3 (which may become a buffered
  // store) and the buffers. It is never early, and it is registered with the operation choice.
  logic [4:0]      drained_next;
  logic [4:0][7:0] claimed_store;
  logic [7:0]      claimed_next;

  // the entries whose fill holds its first beat, and the flushed set
  for (genvar k = 0; k < 4; k++) begin : g_claim_held
    assign claim_held[k] = (got[0][0] && (slot_id[0] == 2'(k)))
                        || (got[1][0] && (slot_id[1] == 2'(k)));
  end

  assign claim_held[4] = flush_active;

  // occupancy of S2, S3 and both store buffers, as a flat list of twelve sets
  logic [11:0]      occupied;
  logic [11:0][7:0] occupied_set;

  assign occupied = {sb_valid[1], sb_valid[0], s3_busy, s2_live};
  assign occupied_set = {sb_set[1], sb_set[0], s3_set, s2_set};

  for (genvar k = 0; k < 5; k++) begin : g_drain
    logic [7:0]  set;
    logic [11:0] same;
    logic        entering;

    assign set = claim_sets[k];

    for (genvar j = 0; j < 12; j++) begin : g_occupant
      assign same[j] = occupied[j] && (occupied_set[j] == set);
    end

    assign entering = (s1_grant[0] && s1_match[0][k]) || (s1_grant[1] && s1_match[1][k]);
    assign claimed_store[k] = {8{claim_held[k]}} & same[11:4];

    // The ports compare S1 against the flushed set of this cycle, so a new step waits a cycle
    if (k < 4) begin : g_entry_set
      assign drained_next[k] = !(|same) && !entering;
    end else begin : g_flush_set
      assign drained_next[k] = !(|same) && !entering && !flush_ack;
    end
  end

  // Buffered stores on a claimed set are written in the arbiter's highest class, because the
  // fill or flush step waits for them and a port reading their bank on every cycle would
  // otherwise hold them off for good. The flags are a cycle old, which only delays that.
  always_comb begin
    claimed_next = '0;
    for (int k = 0; k < 5; k++) begin
      claimed_next = claimed_next | claimed_store[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_claimed <= '0;
    end else begin
      sb_claimed <= {claimed_next[7:4], claimed_next[3:0]};
    end
  end

  // ------------------------------------------------------------------ sequencer

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_DECIDE,
    SEQ_VICTIM,
    SEQ_CAPTURE,
    SEQ_FLUSH
  } seq_t;

  seq_t             state;
  seq_t             state_next;
  logic             op_flush;
  logic             op_slot;
  logic [1:0]       op_slot_select;
  logic [1:0]       op_entry;
  logic [7:0]       op_set;
  logic [1:0]       vic_way;
  logic             vic_dirty;
  logic [49:0]      vic_tag;
  logic [3:0]       flush_dirty;
  logic [3:0]       flush_dirty_next;
  logic             flush_dirty_any;
  logic [3:0][49:0] flush_tag;
  logic [1:0]       capture_way;
  logic             capture_wb;
  logic [1:0]       victim_count;

  // tag read-out of copy 0
  logic [3:0]       tag_valid;
  logic [3:0]       tag_dirty;
  logic [3:0]       tag_good;
  logic [3:0]       tag_empty;
  logic [3:0]       tag_modified;
  logic [3:0]       tag_same;
  logic [3:0]       tag_corrupt;
  logic [3:0][49:0] tag_value;
  logic [1:0]       pick_way;
  logic             pick_dirty;
  logic [1:0]       quick_way;
  logic             quick_dirty;
  logic             quick_install;
  logic [49:0]      op_tag;
  logic             op_parity;

  assign op_tag = e_tag[op_entry];
  assign op_parity = e_parity[op_entry];

  for (genvar w = 0; w < 4; w++) begin : g_tag
    assign tag_valid[w] = tag_entry[w][TAG_VALID];
    assign tag_dirty[w] = tag_entry[w][TAG_DIRTY];
    assign tag_good[w] = !(^tag_entry[w][TAG_PARITY:0]);
    assign tag_empty[w] = !tag_valid[w] || !tag_good[w];
    assign tag_modified[w] = tag_valid[w] && tag_good[w] && tag_dirty[w];
    assign tag_value[w] = tag_entry[w][49:0];
    // A way holding the line has the line's parity, so no parity tree is needed for it
    assign tag_same[w] = tag_valid[w] && (tag_value[w] == op_tag)
                      && (tag_entry[w][TAG_PARITY] == !(op_parity ^ tag_dirty[w]));
    assign tag_corrupt[w] = tag_valid[w] && !tag_good[w];
  end

  // Victim: the way that already holds the line, else an invalid way (a corrupt one counts as
  // invalid), else the round-robin counter. The line is found here only after a parity error
  // in the other copy made that port miss, and it is overwritten without a write-back, so a set
  // never holds a line twice.
  assign pick_way = (|tag_same) ? index4(lowest4(tag_same))
                  : (|tag_empty) ? index4(lowest4(tag_empty))
                  : victim_count;
  assign pick_dirty = tag_modified[pick_way] && !(|tag_same);

  // The install cycle uses a quick choice from the valid bits and the counter alone. When the
  // tag read shows a parity error or the line itself, which is rare, the full choice above is
  // registered and the install waits one cycle in the victim step, so that neither the parity
  // trees nor the compare come before the macro enables.
  logic [3:0] tag_invalid;

  assign tag_invalid = ~tag_valid;
  assign quick_way = (|tag_invalid) ? index4(lowest4(tag_invalid)) : victim_count;
  assign quick_dirty = !(|tag_invalid) && tag_dirty[victim_count];
  assign quick_install = !quick_dirty && !(|tag_same) && !(|tag_corrupt);

  // parity error seen by the tag read of a fill or flush, logged with the lowest failing way
  logic       corrupt_seen;
  logic [1:0] corrupt_way;
  logic       corrupt_gclk;

  assign corrupt_seen = (state == SEQ_DECIDE) && (|tag_corrupt);
  assign corrupt_way = index4(lowest4(tag_corrupt));

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= corrupt_seen;
    end
  end

  vdc_clock_gate u_cg_corrupt (
    .clk     (clk),
    .enable  (corrupt_seen),
    .scan_en (scan_en),
    .gclk    (corrupt_gclk)
  );

  always_ff @(posedge corrupt_gclk) begin
    tag_error_way <= corrupt_way;
    tag_error_line <= {tag_value[corrupt_way], op_set};
  end

  // fill data with the parked store merged in
  logic [511:0] fill_line;
  logic [511:0] merged_line;
  logic [127:0] fill_word;
  logic [1:0]   op_word;
  logic         op_write;
  logic [15:0]  op_be;
  logic [127:0] op_wdata;

  assign fill_line = op_slot ? {slot_data[1][1], slot_data[1][0]} : {slot_data[0][1], slot_data[0][0]};
  assign op_word = e_word[op_entry];
  assign op_write = e_write[op_entry];
  assign op_be = e_be[op_entry];
  assign op_wdata = e_wdata[op_entry];

  for (genvar b = 0; b < 4; b++) begin : g_install_bank
    for (genvar k = 0; k < 16; k++) begin : g_byte
      logic take_store;

      assign take_store = op_write && (op_word == 2'(b)) && op_be[k];
      assign merged_line[128*b + 8*k +: 8] = take_store ? op_wdata[8*k +: 8]
                                                        : fill_line[128*b + 8*k +: 8];
    end
  end

  assign fill_word = fill_line[128*op_word +: 128];
  assign cmd_line = merged_line;

  // write-back entry state used by the sequencer. An entry counts as taken from the cycle in
  // which it is loaded, so a read-out in that cycle picks the other one.
  logic       wb_free_any;
  logic       wb_free_index;
  logic       wb_load;
  logic [1:0] wb_loading;
  logic [1:0] wb_taken;
  logic [1:0] flush_pick;

  assign wb_loading = {wb_load && capture_wb, wb_load && !capture_wb};
  assign wb_taken = wb_valid | wb_loading;
  assign wb_free_any = !(&wb_taken);
  assign wb_free_index = wb_taken[0];

  logic       op_ready;
  logic       op_failed;
  logic       start_op;
  logic       finish_install;
  logic       finish_error;
  logic       finish_slot;
  logic [1:0] finish_entry_index;
  logic       readout;
  logic [1:0] readout_way;

  assign op_ready = |(op_slot_select & slot_ready);
  assign op_failed = |(op_slot_select & slot_failed);

  // The idle choice is made a cycle ahead from the state after this edge, so the idle command
  // comes from registers. It is worked out for the three ways the sequencer can leave this
  // cycle (a fill finished, a flush step done, neither) so the grant only picks the result.
  choice_t         pick;
  choice_t         pick_next;
  choice_t         pick_stay;
  choice_t         pick_finished;
  choice_t         pick_flushed;
  logic [1:0][1:0] got_stay;
  logic [1:0][1:0] got_finished;
  logic [1:0]      bad_stay;
  logic [1:0]      bad_finished;
  logic [1:0]      finish_keep;

  assign finish_keep = {!finish_slot, finish_slot};

  for (genvar s = 0; s < 2; s++) begin : g_stay
    assign got_stay[s] = got[s] | capture[s];
    assign got_finished[s] = got_stay[s] & {2{finish_keep[s]}};
    assign bad_stay[s] = slot_bad[s] || ((capture[s][0] || capture[s][1]) && mem_fill_error);
    assign bad_finished[s] = bad_stay[s] && finish_keep[s];
  end

  assign pick_stay = choose(got_stay, bad_stay, slot1_older_next, slot_id_next,
                            flush_active || flush_ack, flush_turn, claim_sets[4], e_set_next,
                            drained_next);
  assign pick_finished = choose(got_finished, bad_finished, slot1_older_next, slot_id_next,
                                flush_active || flush_ack, 1'b1, claim_sets[4], e_set_next,
                                drained_next);
  assign pick_flushed = choose(got_stay, bad_stay, slot1_older_next, slot_id_next,
                               flush_ack, 1'b0, claim_sets[4], e_set_next, drained_next);
  assign pick_next = (finish_install || finish_error) ? pick_finished
                   : flush_done ? pick_flushed
                   : pick_stay;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick <= '0;
    end else begin
      pick <= pick_next;
    end
  end

  // The miss unit may write macros in this cycle. Store buffers then stay off every macro, so
  // that the write data of each macro can be chosen from registers.
  assign cmd_window = ((state == SEQ_DECIDE) && !op_flush && op_ready)
                   || ((state == SEQ_VICTIM) && !vic_dirty && op_ready)
                   || ((state == SEQ_FLUSH) && !flush_dirty_any);

  // Tag write values, valid whenever the miss unit writes a tag: an install, or an
  // invalidation in a flush step
  assign cmd_tag = (state == SEQ_FLUSH) ? '0 : op_tag;
  assign cmd_tag_valid = state != SEQ_FLUSH;
  assign cmd_tag_dirty = (state != SEQ_FLUSH) && op_write;
  assign cmd_tag_parity = (state != SEQ_FLUSH) && !(op_parity ^ op_write);

  // What the command may take in this cycle, for the S1 holds. It comes from registers and
  // covers every command; while idle it assumes the tag read of the waiting fill or flush
  // step (or a failed fill's response slot, on both ports), so an S1 access can hold for a
  // cycle in which the command does not go.
  always_comb begin
    cmd_request = 1'b0;
    request_tag = '0;
    request_data = '0;
    request_hold = '0;
    case (state)
      SEQ_IDLE: begin
        cmd_request = pick.any;
        request_tag[0] = 4'hf;
        request_hold = {2{pick.hold}};
      end
      SEQ_DECIDE: begin
        cmd_request = !op_flush && op_ready;
        request_tag = '1;
        request_data = '1;
      end
      SEQ_VICTIM: begin
        if (op_failed) begin
          cmd_request = 1'b1;
          request_hold[e_port[op_entry]] = 1'b1;
        end else if (op_ready && !vic_dirty) begin
          cmd_request = 1'b1;
          request_tag = '1;
          request_data = '1;
        end else if (op_ready && vic_dirty && wb_free_any) begin
          cmd_request = 1'b1;
          request_data = way_banks(vic_way);
        end
      end
      SEQ_FLUSH: begin
        if (flush_dirty_any) begin
          cmd_request = wb_free_any;
          request_data = way_banks(flush_pick);
        end else begin
          cmd_request = 1'b1;
          request_tag = '1;
        end
      end
      default: begin
        cmd_request = 1'b0;
      end
    endcase
  end

  always_comb begin
    state_next = state;
    cmd_valid = 1'b0;
    cmd_tag_own = '0;
    cmd_data_own = '0;
    cmd_tag_ce = '0;
    cmd_tag_we = '0;
    cmd_data_ce = '0;
    cmd_data_we = '0;
    cmd_set = op_set;
    start_op = 1'b0;
    finish_install = 1'b0;
    finish_error = 1'b0;
    finish_slot = op_slot;
    finish_entry_index = op_entry;
    readout = 1'b0;
    readout_way = vic_way;
    flush_done = 1'b0;

    case (state)
      SEQ_IDLE: begin
        cmd_set = pick.set;
        if (pick.failed) begin
          // A failed fill installs nothing and only needs the response register
          cmd_valid = 1'b1;
          finish_error = cmd_grant;
          finish_slot = pick.slot;
          finish_entry_index = pick.entry;
        end else if (pick.go) begin
          cmd_valid = 1'b1;
          cmd_tag_own[0] = 4'hf;
          cmd_tag_ce[0] = 4'hf;
          start_op = cmd_grant;
          if (cmd_grant) begin
            state_next = SEQ_DECIDE;
          end
        end
      end

      SEQ_DECIDE: begin
        if (op_flush) begin
          state_next = SEQ_FLUSH;
        end else begin
          // The install cycle owns every macro, so its grant never waits on the victim choice
          if (op_ready) begin
            cmd_valid = 1'b1;
            cmd_tag_own = '1;
            cmd_data_own = '1;
            if (quick_install) begin
              cmd_tag_ce[0][quick_way] = 1'b1;
              cmd_tag_ce[1][quick_way] = 1'b1;
              cmd_tag_we[quick_way] = 1'b1;
              cmd_data_ce[quick_way] = 1'b1;
              cmd_data_we[quick_way] = 1'b1;
            end
            finish_install = cmd_grant && quick_install;
          end
          if (finish_install) begin
            state_next = SEQ_IDLE;
          end else begin
            state_next = SEQ_VICTIM;
          end
        end
      end

      SEQ_VICTIM: begin
        if (op_failed) begin
          cmd_valid = 1'b1;
          finish_error = cmd_grant;
        end else if (op_ready && !vic_dirty) begin
          cmd_valid = 1'b1;
          cmd_tag_own = '1;
          cmd_data_own = '1;
          cmd_tag_ce[0][vic_way] = 1'b1;
          cmd_tag_ce[1][vic_way] = 1'b1;
          cmd_tag_we[vic_way] = 1'b1;
          cmd_data_ce[vic_way] = 1'b1;
          cmd_data_we[vic_way] = 1'b1;
          finish_install = cmd_grant;
        end else if (op_ready && vic_dirty && wb_free_any) begin
          // The read-out waits for a whole, good line, because a fill that fails
          // leaves the victim in place and a second write-back of it would follow
          cmd_valid = 1'b1;
          cmd_data_own = way_banks(vic_way);
          cmd_data_ce[vic_way] = 1'b1;
          readout = cmd_grant;
        end
        if (finish_install || finish_error) begin
          state_next = SEQ_IDLE;
        end else if (readout) begin
          state_next = SEQ_CAPTURE;
        end
      end

      SEQ_CAPTURE: begin
        if (op_flush) begin
          state_next = SEQ_FLUSH;
        end else begin
          state_next = SEQ_VICTIM;
        end
      end

      SEQ_FLUSH: begin
        readout_way = flush_pick;
        if (flush_dirty_any) begin
          if (wb_free_any) begin
            cmd_valid = 1'b1;
            cmd_data_own = way_banks(flush_pick);
            cmd_data_ce[flush_pick] = 1'b1;
            readout = cmd_grant;
          end
          if (readout) begin
            state_next = SEQ_CAPTURE;
          end
        end else begin
          // every way of the set written invalid in both copies
          cmd_valid = 1'b1;
          cmd_tag_own = '1;
          cmd_tag_ce = '1;
          cmd_tag_we = 4'hf;
          flush_done = cmd_grant;
          if (cmd_grant) begin
            state_next = SEQ_IDLE;
          end
        end
      end

      default: begin
        state_next = SEQ_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEQ_IDLE;
      victim_count <= '0;
      flush_turn <= 1'b0;
    end else begin
      state <= state_next;
      if (finish_install) begin
        victim_count <= victim_count + 2'd1;
      end
      if (finish_install || finish_error) begin
        flush_turn <= 1'b1;
      end else if (flush_done) begin
        flush_turn <= 1'b0;
      end
    end
  end

  // operation registers
  logic op_gclk;
  logic victim_gclk;
  logic flush_gclk;

  vdc_clock_gate u_cg_op (
    .clk     (clk),
    .enable  (start_op),
    .scan_en (scan_en),
    .gclk    (op_gclk)
  );

  // op_slot steers the wide fill data, so the control logic reads its own one-hot copy
  always_ff @(posedge op_gclk) begin
    op_flush <= pick.flush;
    op_slot <= pick.slot;
    op_slot_select <= {pick.slot, !pick.slot};
    op_entry <= pick.entry;
    op_set <= pick.set;
  end

  // The tag read-out is valid only in the decide cycle, so the victim is kept for retries.
  // A dirty victim counts as clean once its data sits in a write-back entry.
  logic victim_saved;

  assign victim_saved = (state == SEQ_CAPTURE) && !op_flush;

  vdc_clock_gate u_cg_victim (
    .clk     (clk),
    .enable  ((state == SEQ_DECIDE) || readout || victim_saved),
    .scan_en (scan_en),
    .gclk    (victim_gclk)
  );

  // The banks register the macros' data and the read way at the end of the capture cycle
  // and select the line in the cycle after it, in which the write-back entry is loaded
  always_ff @(posedge clk) begin
    if (rst) begin
      line_read <= '0;
      wb_load <= 1'b0;
    end else begin
      line_read <= {4{readout}} & (4'd1 << readout_way);
      wb_load <= state == SEQ_CAPTURE;
    end
  end

  always_ff @(posedge victim_gclk) begin
    if (state == SEQ_DECIDE) begin
      vic_way <= pick_way;
      vic_dirty <= pick_dirty;
      vic_tag <= tag_value[pick_way];
    end
    if (victim_saved) begin
      vic_dirty <= 1'b0;
    end
    if (readout) begin
      capture_way <= readout_way;
      capture_wb <= wb_free_index;
    end
  end

  vdc_clock_gate u_cg_flush (
    .clk     (clk),
    .enable  ((state == SEQ_DECIDE) || (state == SEQ_CAPTURE)),
    .scan_en (scan_en),
    .gclk    (flush_gclk)
  );

  // The flush step's next read-out way is kept decoded, off the command path
  always_comb begin
    flush_dirty_next = flush_dirty;
    if (state == SEQ_DECIDE) begin
      flush_dirty_next = tag_modified;
    end else if (op_flush) begin
      flush_dirty_next[capture_way] = 1'b0;
    end
  end

  always_ff @(posedge flush_gclk) begin
    if (state == SEQ_DECIDE) begin
      flush_tag <= tag_value;
    end
    flush_dirty <= flush_dirty_next;
    flush_dirty_any <= |flush_dirty_next;
    flush_pick <= index4(lowest4(flush_dirty_next));
  end

  // ------------------------------------------------------------------ completion

  assign finish_entry = (finish_install || finish_error) ? (4'd1 << finish_entry_index) : 4'd0;
  assign slot_done[0] = (finish_install || finish_error) && !finish_slot;
  assign slot_done[1] = (finish_install || finish_error) && finish_slot;
  // The error log takes the fill error a cycle later, off the command grant
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_error <= 1'b0;
    end else begin
      fill_error <= finish_error;
    end
  end

  logic error_gclk;

  vdc_clock_gate u_cg_fill_error (
    .clk     (clk),
    .enable  (finish_error),
    .scan_en (scan_en),
    .gclk    (error_gclk)
  );

  always_ff @(posedge error_gclk) begin
    fill_error_line <= line[finish_entry_index];
  end

  // Parked responses are loaded into the port two cycles after the cycle that held its S1
  logic [1:0]   q1_valid;
  logic [5:0]   q1_id;
  logic [127:0] q1_rdata;
  logic         q1_fault;
  logic         q1_gclk;
  logic         q2_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      q1_valid <= '0;
      park_valid <= '0;
    end else begin
      q1_valid[0] <= (finish_install || finish_error) && !e_port[finish_entry_index];
      q1_valid[1] <= (finish_install || finish_error) && e_port[finish_entry_index];
      park_valid <= q1_valid;
    end
  end

  // The response data is loaded in every cycle that may install, so the enable does not wait
  // for the victim choice. q1_valid alone says whether it counts.
  logic install_try;

  assign install_try = cmd_window && (state != SEQ_FLUSH);

  vdc_clock_gate u_cg_park1 (
    .clk     (clk),
    .enable  (install_try || finish_error || rst),
    .scan_en (scan_en),
    .gclk    (q1_gclk)
  );

  always_ff @(posedge q1_gclk) begin
    if (rst) begin
      q1_id <= '0;
      q1_rdata <= '0;
      q1_fault <= 1'b0;
    end else begin
      q1_id <= e_id[finish_entry_index];
      q1_rdata <= (!finish_error && !e_write[finish_entry_index]) ? fill_word : '0;
      q1_fault <= finish_error;
    end
  end

  vdc_clock_gate u_cg_park2 (
    .clk     (clk),
    .enable  ((|q1_valid) || rst),
    .scan_en (scan_en),
    .gclk    (q2_gclk)
  );

  always_ff @(posedge q2_gclk) begin
    if (rst) begin
      park_id <= '0;
      park_rdata <= '0;
      park_fault <= 1'b0;
      park_fault_kind <= '0;
    end else begin
      park_id <= q1_id;
      park_rdata <= q1_rdata;
      park_fault <= q1_fault;
      park_fault_kind <= q1_fault ? FAULT_MEMORY : 2'd0;
    end
  end

  // ------------------------------------------------------------------ write-back entries

  logic [1:0]        wb_flush;
  logic [1:0][511:0] wb_data;
  logic [1:0][1:0]   wb_sent;
  logic              wb1_older;
  logic              wb_credit_q;
  logic [2:0]        wb_credits;
  logic              ack_valid_q;
  logic              ack_id_q;
  logic              ack_error_q;
  logic [1:0]        in_progress;
  logic [1:0]        fresh;
  logic              wb_pick;
  logic              wb_send;
  logic              wb_send_beat;
  logic [49:0]       capture_tag;

  assign capture_tag = op_flush ? flush_tag[capture_way] : vic_tag;

  for (genvar k = 0; k < 2; k++) begin : g_wb
    logic         load;
    logic         gclk;
    logic         valid;
    logic [1:0]   sent;
    logic [57:0]  address;
    logic [511:0] data;
    logic         flush;

    assign load = wb_load && (capture_wb == 1'(k));

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        sent <= '0;
      end else begin
        if (load) begin
          valid <= 1'b1;
          sent <= '0;
        end else begin
          if (ack_valid_q && (ack_id_q == 1'(k))) begin
            valid <= 1'b0;
          end
          if (wb_send && (wb_pick == 1'(k))) begin
            sent[wb_send_beat] <= 1'b1;
          end
        end
      end
    end

    vdc_clock_gate u_cg_wb (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      address <= {capture_tag, op_set};
      data <= line_rdata;
      flush <= op_flush;
    end

    assign wb_valid[k] = valid;
    assign wb_sent[k] = sent;
    assign wb_line[k] = address;
    assign wb_data[k] = data;
    assign wb_flush[k] = flush;

    assign in_progress[k] = wb_valid[k] && wb_sent[k][0] && !wb_sent[k][1];
    assign fresh[k] = wb_valid[k] && !wb_sent[k][0];
  end

  assign wb_busy = wb_taken;
  assign flush_write_back = |(wb_valid & wb_flush);

  always_ff @(posedge clk) begin
    if (rst) begin
      wb1_older <= 1'b0;
    end else if (wb_load && !capture_wb && wb_valid[1]) begin
      wb1_older <= 1'b1;
    end else if (wb_load && capture_wb && wb_valid[0]) begin
      wb1_older <= 1'b0;
    end
  end

  // The beats of one entry go out back to back, older entry first
  always_comb begin
    if (|in_progress) begin
      wb_pick = in_progress[1];
    end else if (&fresh) begin
      wb_pick = wb1_older;
    end else begin
      wb_pick = fresh[1];
    end
  end

  assign wb_send = ((|in_progress) || (|fresh)) && (wb_credits != 3'd0);
  logic [1:0]   first_beat_sent;
  logic [511:0] picked_data;

  assign first_beat_sent = {wb_sent[1][0], wb_sent[0][0]};
  assign picked_data = wb_data[wb_pick];
  assign wb_send_beat = first_beat_sent[wb_pick];

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_credit_q <= 1'b0;
      wb_credits <= 3'd4;
      ack_valid_q <= 1'b0;
      ack_id_q <= 1'b0;
      ack_error_q <= 1'b0;
      mem_wb_valid <= 1'b0;
    end else begin
      wb_credit_q <= mem_wb_credit;
      wb_credits <= wb_credits + 3'(wb_credit_q) - 3'(wb_send);
      ack_valid_q <= mem_wb_ack_valid;
      ack_id_q <= mem_wb_ack_id;
      ack_error_q <= mem_wb_ack_error;
      mem_wb_valid <= wb_send;
    end
  end

  logic wb_out_gclk;

  vdc_clock_gate u_cg_wb_out (
    .clk     (clk),
    .enable  (wb_send || rst),
    .scan_en (scan_en),
    .gclk    (wb_out_gclk)
  );

  always_ff @(posedge wb_out_gclk) begin
    if (rst) begin
      mem_wb_id <= 1'b0;
      mem_wb_addr <= '0;
      mem_wb_beat <= 1'b0;
      mem_wb_data <= '0;
    end else begin
      mem_wb_id <= wb_pick;
      mem_wb_addr <= wb_line[wb_pick];
      mem_wb_beat <= wb_send_beat;
      mem_wb_data <= wb_send_beat ? picked_data[511:256] : picked_data[255:0];
    end
  end

  assign wb_error = ack_valid_q && ack_error_q;
  assign wb_error_line = wb_line[ack_id_q];

endmodule
