// Macro arbiter. Every cycle it gives each of the 16 data macros and 8 tag macros at most one
// owner, class by class: initialisation, a store buffer that is full (or must drain for a
// claimed set), the miss unit command, S1 replays, S1 new accesses, and last the store buffers
// into whatever is left. Within a class two ports on one bank take turns. A port's S1 access
// reads its own four tag macros and bank s1_bank of all four data ways. A buffered store writes
// one data macro and, when it makes the line dirty, that way's tag macro in both copies.

module vdc_arbiter (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  init_active,

  // miss unit command
  input  logic                  cmd_valid,
  input  logic [1:0][3:0]       cmd_tag_own,
  input  logic [15:0]           cmd_data_own,
  input  logic [1:0]            cmd_hold,
  output logic                  cmd_grant,

  // S1 accesses
  input  logic [1:0]            s1_req,
  input  logic [1:0]            s1_replay,
  input  logic [1:0][1:0]       s1_bank,
  input  logic [1:0][7:0]       s1_set,
  output logic [1:0]            s1_grant,

  // set claims of fills and flush
  input  logic [2:0]            claim_valid,
  input  logic [2:0][7:0]       claim_set,

  // store buffer candidates
  input  logic [1:0]            sb_valid,
  input  logic [1:0]            sb_high,
  input  logic [1:0][1:0]       sb_way,
  input  logic [1:0][1:0]       sb_bank,
  input  logic [1:0]            sb_dirty,
  output logic [1:0]            sb_grant,

  // macro owners, data index = way * 4 + bank
  output logic [1:0][15:0]      data_sel_port,
  output logic [1:0][15:0]      data_sel_sb,
  output logic [15:0]           data_sel_cmd,
  output logic [1:0][3:0]       tag_sel_port,
  output logic [1:0][3:0]       tag_sel_sb,
  output logic [1:0][3:0]       tag_sel_cmd,
  output logic                  tag_sel_init
);

  logic [1:0][15:0] sb_data_use;
  logic [1:0][3:0]  sb_tag_use;
  logic [1:0][15:0] s1_data_use;

  for (genvar p = 0; p < 2; p++) begin : g_use
    for (genvar w = 0; w < 4; w++) begin : g_way
      for (genvar b = 0; b < 4; b++) begin : g_bank
        assign sb_data_use[p][w*4+b] = sb_valid[p] && (sb_way[p] == 2'(w)) && (sb_bank[p] == 2'(b));
        assign s1_data_use[p][w*4+b] = s1_bank[p] == 2'(b);
      end
      assign sb_tag_use[p][w] = sb_valid[p] && sb_dirty[p] && (sb_way[p] == 2'(w));
    end
  end

  // full store buffers
  logic [1:0]  high_go;
  logic [15:0] high_data;
  logic [3:0]  high_tag;

  assign high_go[0] = !init_active && sb_high[0] && sb_valid[0];
  assign high_go[1] = !init_active && sb_high[1] && sb_valid[1]
                   && !(high_go[0] && |((sb_data_use[0] & sb_data_use[1]) | {12'd0, sb_tag_use[0] & sb_tag_use[1]}));
  assign high_data = ({16{high_go[0]}} & sb_data_use[0]) | ({16{high_go[1]}} & sb_data_use[1]);
  assign high_tag = ({4{high_go[0]}} & sb_tag_use[0]) | ({4{high_go[1]}} & sb_tag_use[1]);

  // miss unit command
  logic [15:0]     cmd_data;
  logic [1:0][3:0] cmd_tag;

  assign cmd_grant = !init_active && cmd_valid
                  && !(|(cmd_data_own & high_data))
                  && !(|((cmd_tag_own[0] | cmd_tag_own[1]) & high_tag));
  assign cmd_data = {16{cmd_grant}} & cmd_data_own;
  assign cmd_tag[0] = {4{cmd_grant}} & cmd_tag_own[0];
  assign cmd_tag[1] = {4{cmd_grant}} & cmd_tag_own[1];

  // S1 accesses: replays, then new accesses
  logic [1:0] claimed;
  logic [1:0] s1_free;
  logic       port1_first;
  logic       same_bank;

  for (genvar p = 0; p < 2; p++) begin : g_s1
    logic [2:0] claim_match;

    for (genvar k = 0; k < 3; k++) begin : g_claim
      assign claim_match[k] = claim_valid[k] && (claim_set[k] == s1_set[p]);
    end

    // A tag write always goes to both copies, so it stops both ports' S1 reads
    assign claimed[p] = |claim_match;
    assign s1_free[p] = s1_req[p] && !init_active && !claimed[p]
                     && !(cmd_grant && cmd_hold[p])
                     && !(|high_tag) && !(|cmd_tag[p])
                     && !(|((high_data | cmd_data) & s1_data_use[p]));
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

  // Store buffers into what is left. They step aside for every S1 request, granted or not,
  // so that their grant does not wait for the S1 grants.
  logic [15:0] taken_data;
  logic [3:0]  taken_tag;
  logic        tags_read;
  logic [1:0]  low_go;

  assign taken_data = high_data | cmd_data
                    | ({16{s1_req[0]}} & s1_data_use[0])
                    | ({16{s1_req[1]}} & s1_data_use[1]);
  assign taken_tag = high_tag | cmd_tag[0] | cmd_tag[1];
  assign tags_read = |s1_req;

  assign low_go[0] = !init_active && !high_go[0] && sb_valid[0]
                  && !(|(sb_data_use[0] & taken_data))
                  && !(sb_dirty[0] && (tags_read || |(sb_tag_use[0] & taken_tag)));
  assign low_go[1] = !init_active && !high_go[1] && sb_valid[1]
                  && !(|(sb_data_use[1] & taken_data))
                  && !(sb_dirty[1] && (tags_read || |(sb_tag_use[1] & taken_tag)))
                  && !(low_go[0] && |((sb_data_use[0] & sb_data_use[1]) | {12'd0, sb_tag_use[0] & sb_tag_use[1]}));

  assign sb_grant = high_go | low_go;

  // macro owners
  assign data_sel_port[0] = {16{s1_grant[0]}} & s1_data_use[0];
  assign data_sel_port[1] = {16{s1_grant[1]}} & s1_data_use[1];
  assign data_sel_sb[0] = {16{sb_grant[0]}} & sb_data_use[0];
  assign data_sel_sb[1] = {16{sb_grant[1]}} & sb_data_use[1];
  assign data_sel_cmd = cmd_data;
  assign tag_sel_port[0] = {4{s1_grant[0]}};
  assign tag_sel_port[1] = {4{s1_grant[1]}};
  assign tag_sel_sb[0] = {4{sb_grant[0]}} & sb_tag_use[0];
  assign tag_sel_sb[1] = {4{sb_grant[1]}} & sb_tag_use[1];
  assign tag_sel_cmd = cmd_tag;
  assign tag_sel_init = init_active;

endmodule
