// Macro arbiter. Every cycle it gives each of the four data banks one access and each of the
// 8 tag macros at most one owner, class by class: initialisation, a store buffer that is full
// (or must drain for a claimed set), the miss unit command, S1 replays, S1 new accesses, and
// last the store buffers into whatever is left. Within a class two ports on one bank take
// turns. A port's S1 access reads its own four tag macros and all four ways of bank s1_bank. A
// buffered store writes one way of its bank and, when it makes the line dirty, that way's tag
// macro in both copies. A bank serves one read of one to four ways or one write, because its
// four macros share one set address and one write bus, so data conflicts are checked on banks.
//
// The write data of every bank is chosen from registers only, so the grants steer the enables
// but never the data. Each port offers two registered candidates (A, and B in another bank), a
// registered flag says which port's candidates own a bank that both name, and a store buffer
// never writes while the miss unit may write. The set address of a bank is picked by priority
// from the conditions that the grants are built from, so it never waits for a grant.

module vdc_arbiter (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  init_active,

  // miss unit command
  input  logic                  cmd_valid,
  input  logic                  cmd_window,
  input  logic                  cmd_request,
  input  logic [1:0][3:0]       request_tag,
  input  logic [15:0]           request_data,
  input  logic [1:0]            request_hold,
  input  logic [1:0][3:0]       cmd_tag_own,
  input  logic [15:0]           cmd_data_own,
  output logic                  cmd_grant,

  // S1 accesses
  input  logic [1:0]            s1_req,
  input  logic [1:0]            s1_replay,
  input  logic [1:0][1:0]       s1_bank,
  input  logic [1:0]            s1_claimed,
  output logic [1:0]            s1_grant,

  // store buffer candidates
  input  logic [1:0]            sb_high,
  input  logic [1:0]            a_valid,
  input  logic [1:0][15:0]      a_data_use,
  input  logic [1:0][3:0]       a_tag_use,
  input  logic [1:0]            a_dirty,
  input  logic [1:0]            b_valid,
  input  logic [1:0][15:0]      b_data_use,
  input  logic [1:0][2:0][15:0] a_data_case,
  input  logic [1:0][2:0][3:0]  a_tag_case,
  input  logic [1:0][2:0][15:0] b_data_case,
  output logic [1:0]            grant_a,
  output logic [1:0]            grant_b,

  // bank owners, and the data macro that a store buffer writes (index way * 4 + bank)
  output logic [1:0][3:0]       data_sel_port,
  output logic [1:0][15:0]      data_sel_sb,
  output logic [3:0]            data_sel_cmd,
  output logic [1:0][3:0]       tag_sel_port,
  output logic [1:0][3:0]       tag_sel_sb,
  output logic [1:0][3:0]       tag_sel_cmd,
  output logic                  tag_sel_init,

  // write data sources of each bank, from registers
  output logic [3:0]            data_src_port1,
  output logic [1:0][3:0]       data_src_b,
  output logic [3:0]            tag_src_port1,

  // set address source of each bank, highest first: a full store buffer, the miss unit
  // command, an S1 access (port 1's when set), else the store buffer owner
  output logic [3:0]            data_addr_high,
  output logic [3:0]            data_addr_cmd,
  output logic [3:0]            data_addr_s1,
  output logic [3:0]            data_addr_p1
);

  // The banks that a set of data macros falls in
  function automatic logic [3:0] banks(input logic [15:0] macros);
    banks = macros[3:0] | macros[7:4] | macros[11:8] | macros[15:12];
  endfunction

  // The candidates' macros come decoded from registers in the ports
  logic [1:0][3:0] s1_use;
  logic [1:0][3:0] a_bank;
  logic [1:0][3:0] b_bank;
  logic [3:0]      cmd_bank_own;
  logic [3:0]      request_bank;

  for (genvar p = 0; p < 2; p++) begin : g_use
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign s1_use[p][b] = s1_bank[p] == 2'(b);
    end

    assign a_bank[p] = banks(a_data_use[p]);
    assign b_bank[p] = banks(b_data_use[p]);
  end

  assign cmd_bank_own = banks(cmd_data_own);
  assign request_bank = banks(request_data);

  // Which port's candidates own a bank that both name. The flag is a register, so a full
  // buffer of port 1 waits one cycle before it goes ahead of port 0.
  logic port1_owns;
  logic port1_owns_next;

  assign port1_owns_next = sb_high[1] && !sb_high[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      port1_owns <= 1'b0;
    end else begin
      port1_owns <= port1_owns_next;
    end
  end

  // A candidate that names a bank or tag owned by the other port's candidates is blocked, so
  // two buffers never write one bank, even in different ways. The check is made a cycle ahead
  // for every pair of next candidates (each port's buffer prepares three cases, by what it
  // writes now), so the grants only pick the result and no grant waits on the check.
  logic [1:0] a_blocked;
  logic [1:0] b_blocked;
  logic [1:0] a_blocked_next;
  logic [1:0] b_blocked_next;
  logic [1:0] yields_next;
  logic [1:0][2:0] case_taken;

  assign yields_next[0] = port1_owns_next;
  assign yields_next[1] = !port1_owns_next;

  for (genvar p = 0; p < 2; p++) begin : g_case_taken
    assign case_taken[p][0] = !grant_a[p] && !grant_b[p];
    assign case_taken[p][1] = grant_a[p];
    assign case_taken[p][2] = grant_b[p];
  end

  for (genvar p = 0; p < 2; p++) begin : g_blocked
    logic [8:0] a_meets;
    logic [8:0] b_meets;

    for (genvar own = 0; own < 3; own++) begin : g_own
      for (genvar other = 0; other < 3; other++) begin : g_other
        logic [3:0] other_bank;
        logic       taken;

        assign other_bank = banks(a_data_case[1-p][other] | b_data_case[1-p][other]);
        assign taken = case_taken[p][own] && case_taken[1-p][other];
        assign a_meets[own*3+other] = taken
                                   && ((|(banks(a_data_case[p][own]) & other_bank))
                                    || (|(a_tag_case[p][own] & a_tag_case[1-p][other])));
        assign b_meets[own*3+other] = taken && (|(banks(b_data_case[p][own]) & other_bank));
      end
    end

    assign a_blocked_next[p] = yields_next[p] && (|a_meets);
    assign b_blocked_next[p] = yields_next[p] && (|b_meets);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_blocked <= '0;
      b_blocked <= '0;
    end else begin
      a_blocked <= a_blocked_next;
      b_blocked <= b_blocked_next;
    end
  end

  logic [3:0] port0_owned;

  assign port0_owned = {4{!port1_owns}} & (a_bank[0] | b_bank[0]);
  assign data_src_port1 = (a_bank[1] | b_bank[1]) & ~port0_owned;
  assign data_src_b[0] = b_bank[0];
  assign data_src_b[1] = b_bank[1];
  assign tag_src_port1 = a_tag_use[1] & ~({4{!port1_owns}} & a_tag_use[0]);

  // store buffers may write only outside the miss unit's write window
  logic sb_allowed;

  assign sb_allowed = !init_active && !cmd_window;

  // Full store buffers. What they would take is worked out from registers, and sb_allowed is
  // applied last, so that the command and the other buffers do not wait for the window decode.
  logic [1:0] high_ready;
  logic [3:0] high_ready_data;
  logic [3:0] high_ready_tag;
  logic [1:0] high_go;
  logic [3:0] high_data;

  for (genvar p = 0; p < 2; p++) begin : g_high
    assign high_ready[p] = sb_high[p] && a_valid[p] && !a_blocked[p];
  end

  assign high_ready_data = ({4{high_ready[0]}} & a_bank[0]) | ({4{high_ready[1]}} & a_bank[1]);
  assign high_ready_tag = ({4{high_ready[0]}} & a_tag_use[0]) | ({4{high_ready[1]}} & a_tag_use[1]);
  assign high_go = {2{sb_allowed}} & high_ready;
  assign high_data = {4{sb_allowed}} & high_ready_data;

  // Miss unit command. A victim or flush read takes the banks of its way, so a full buffer
  // writing another way of one of them goes first. In the write window no buffer goes, so the
  // conflict is checked against the registered candidates in parallel with the window decode.
  logic [3:0]      cmd_data;
  logic [1:0][3:0] cmd_tag;
  logic [3:0]      cmd_tag_any;
  logic            cmd_meets_high;

  assign cmd_tag_any = cmd_tag_own[0] | cmd_tag_own[1];
  assign cmd_meets_high = (|(cmd_bank_own & high_ready_data)) || (|(cmd_tag_any & high_ready_tag));
  assign cmd_grant = !init_active && cmd_valid && (cmd_window || !cmd_meets_high);
  assign cmd_data = {4{cmd_grant}} & cmd_bank_own;
  assign cmd_tag[0] = {4{cmd_grant}} & cmd_tag_own[0];
  assign cmd_tag[1] = {4{cmd_grant}} & cmd_tag_own[1];

  // S1 accesses: replays, then new accesses
  logic [1:0] s1_free;
  logic       port1_first;
  logic       same_bank;

  // A tag write always goes to both copies, so it stops both ports' S1 reads. The miss unit
  // command holds S1 by what it may take, which covers its grant and keeps the command's own
  // conditions off the S1 grant. The full buffers are taken before sb_allowed: in the window
  // the command's request holds both ports anyway, so the window decode stays off the S1
  // grant. s1_ready keeps the conditions that differ between the ports.
  logic [1:0] s1_ready;

  for (genvar p = 0; p < 2; p++) begin : g_s1
    assign s1_ready[p] = s1_req[p] && !s1_claimed[p]
                      && !(cmd_request && (request_hold[p] || (|request_tag[p])));
    assign s1_free[p] = s1_ready[p] && !init_active
                     && !(cmd_request && (|(request_bank & s1_use[p])))
                     && !(|high_ready_tag) && !(|(high_ready_data & s1_use[p]));
  end

  // Two accesses of one class on one bank take turns. Port 1 goes first when port 0 won the
  // last such meeting, so port 0 reading one bank on every cycle cannot hold off port 1 for
  // good. The turn comes from registers only, which keeps it off the S1 grant path.
  logic [1:0] port1_lost;
  logic       same_class;
  logic       meet;

  assign same_class = s1_replay[0] == s1_replay[1];
  assign port1_first = (s1_replay[1] && !s1_replay[0]) || (same_class && port1_lost[s1_replay[1]]);
  assign same_bank = s1_bank[0] == s1_bank[1];
  assign s1_grant[0] = s1_free[0] && !(port1_first && s1_free[1] && same_bank);
  assign s1_grant[1] = s1_free[1] && !(!port1_first && s1_free[0] && same_bank);
  assign meet = s1_free[0] && s1_free[1] && same_bank && same_class;

  // one flag per class, index 1 for replays
  always_ff @(posedge clk) begin
    if (rst) begin
      port1_lost <= '0;
    end else if (meet) begin
      port1_lost[s1_replay[1]] <= !s1_grant[1];
    end
  end

  // Store buffers into the banks that are left. They step aside for every S1 request and for
  // whatever the miss unit command asks for, granted or not, so that their grant waits for
  // neither the S1 grants nor the command grant. Candidate B is clean, so it needs its bank
  // only. As for the full buffers, sb_allowed comes last.
  logic [1:0][3:0] s1_named;
  logic [3:0]      taken_data;
  logic [3:0]      taken_tag;
  logic            tags_read;
  logic [1:0]      a_fits;
  logic [1:0]      b_fits;
  logic [1:0]      low_a;
  logic [1:0]      low_b;

  assign s1_named[0] = {4{s1_req[0]}} & s1_use[0];
  assign s1_named[1] = {4{s1_req[1]}} & s1_use[1];
  assign taken_data = high_ready_data | cmd_bank_own | s1_named[0] | s1_named[1];
  assign taken_tag = high_ready_tag | cmd_tag_any;
  assign tags_read = |s1_req;

  for (genvar p = 0; p < 2; p++) begin : g_low
    assign a_fits[p] = !high_ready[p] && a_valid[p] && !a_blocked[p]
                    && !(|(a_bank[p] & taken_data))
                    && !(a_dirty[p] && (tags_read || |(a_tag_use[p] & taken_tag)));
    assign b_fits[p] = !high_ready[p] && !a_fits[p] && b_valid[p] && !b_blocked[p]
                    && !(|(b_bank[p] & taken_data));
    assign low_a[p] = sb_allowed && a_fits[p];
    assign low_b[p] = sb_allowed && b_fits[p];
  end

  assign grant_a = high_go | low_a;
  assign grant_b = low_b;

  // bank and macro owners
  for (genvar p = 0; p < 2; p++) begin : g_owner
    assign data_sel_port[p] = {4{s1_grant[p]}} & s1_use[p];
    assign data_sel_sb[p] = ({16{grant_a[p]}} & a_data_use[p]) | ({16{grant_b[p]}} & b_data_use[p]);
    assign tag_sel_port[p] = {4{s1_grant[p]}};
    assign tag_sel_sb[p] = {4{grant_a[p]}} & a_tag_use[p];
  end

  assign data_sel_cmd = cmd_data;
  assign tag_sel_cmd = cmd_tag;
  assign tag_sel_init = init_active;

  // Set address sources. A full buffer's bank is kept from the command and from S1, S1 keeps
  // off whatever the command may take, and the other buffers keep off all three, so the first
  // source below that names a bank is the one granted it, if anyone is. A bank that nobody is
  // granted has its enables low, so its address does not matter.
  assign data_addr_high = high_data;
  assign data_addr_cmd = cmd_bank_own;
  assign data_addr_s1 = s1_named[0] | s1_named[1];

  // Where both ports name a bank, port 1's access is picked from the conditions that differ
  // between the ports, because those they share hold both and leave the bank idle
  logic port1_wins;

  assign port1_wins = s1_ready[1] && (port1_first || !s1_ready[0]);
  assign data_addr_p1 = ~s1_named[0] | ({4{port1_wins}} & s1_named[1]);

endmodule
