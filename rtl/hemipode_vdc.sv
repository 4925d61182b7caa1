// Hemipode-VDC: 64 KiB, 4-way L1 data cache with two load/store ports and a PLB

module hemipode_vdc #(
  parameter int PLB_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // load/store port 0
  input  logic         ls0_req_valid,
  output logic         ls0_req_ready,
  input  logic         ls0_req_write,
  input  logic [63:0]  ls0_req_addr,
  input  logic [127:0] ls0_req_wdata,
  input  logic [15:0]  ls0_req_be,
  input  logic [11:0]  ls0_req_domain,
  input  logic [5:0]   ls0_req_id,
  output logic         ls0_rsp_valid,
  output logic [5:0]   ls0_rsp_id,
  output logic [127:0] ls0_rsp_rdata,
  output logic         ls0_rsp_fault,
  output logic [1:0]   ls0_rsp_fault_kind,

  // load/store port 1
  input  logic         ls1_req_valid,
  output logic         ls1_req_ready,
  input  logic         ls1_req_write,
  input  logic [63:0]  ls1_req_addr,
  input  logic [127:0] ls1_req_wdata,
  input  logic [15:0]  ls1_req_be,
  input  logic [11:0]  ls1_req_domain,
  input  logic [5:0]   ls1_req_id,
  output logic         ls1_rsp_valid,
  output logic [5:0]   ls1_rsp_id,
  output logic [127:0] ls1_rsp_rdata,
  output logic         ls1_rsp_fault,
  output logic [1:0]   ls1_rsp_fault_kind,

  // protection walker
  output logic         plb_req_valid,
  input  logic         plb_req_ready,
  output logic [51:0]  plb_req_vpn,
  output logic [11:0]  plb_req_domain,
  input  logic         plb_fill_valid,
  output logic         plb_fill_ready,
  input  logic         plb_fill_kind,
  input  logic [1:0]   plb_fill_size,
  input  logic [51:0]  plb_fill_vpn,
  input  logic [51:0]  plb_fill_limit,
  input  logic [11:0]  plb_fill_domain,
  input  logic         plb_fill_read,
  input  logic         plb_fill_write,

  // memory links
  output logic         mem_rd_valid,
  output logic [57:0]  mem_rd_addr,
  output logic [1:0]   mem_rd_id,
  input  logic         mem_rd_credit,
  input  logic         mem_fill_valid,
  input  logic [1:0]   mem_fill_id,
  input  logic         mem_fill_beat,
  input  logic [255:0] mem_fill_data,
  input  logic         mem_fill_error,
  output logic         mem_fill_credit,
  output logic         mem_wb_valid,
  output logic         mem_wb_id,
  output logic [57:0]  mem_wb_addr,
  output logic         mem_wb_beat,
  output logic [255:0] mem_wb_data,
  input  logic         mem_wb_credit,
  input  logic         mem_wb_ack_valid,
  input  logic         mem_wb_ack_id,
  input  logic         mem_wb_ack_error,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // ------------------------------------------------------------------ resets

  logic rst;
  logic preset;

  vdc_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  vdc_reset_sync u_prst_sync (
    .clk       (pclk),
    .rst_n_pin (presetn),
    .test_mode (test_mode),
    .rst       (preset)
  );

  // Chains are stitched after placement, so the scan inputs have no reader yet
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // ------------------------------------------------------------------ shared nets

  // control
  logic             ready;
  logic             accept_enable;
  logic             init_active;
  logic [7:0]       init_set;
  logic             plb_clear;

  // S1 and arbitration
  logic [1:0]       s1_req;
  logic [1:0]       s1_replay;
  logic [1:0][1:0]  s1_bank;
  logic [1:0][7:0]  s1_set;
  logic [1:0]       s1_grant;
  logic [1:0]       s1_claimed;
  logic [1:0][4:0]  s1_claim_match;
  logic [1:0][3:0]  data_sel_port;
  logic [1:0][15:0] data_sel_sb;
  logic [3:0]       data_sel_cmd;
  logic [1:0][3:0]  tag_sel_port;
  logic [1:0][3:0]  tag_sel_sb;
  logic [1:0][3:0]  tag_sel_cmd;
  logic             tag_sel_init;

  // store buffers
  logic [1:0]            sb_high;
  logic [1:0]            sb_a_valid;
  logic [1:0]            sb_a_dirty;
  logic [1:0][7:0]       sb_a_set;
  logic [1:0][49:0]      sb_a_tag;
  logic [1:0]            sb_a_parity;
  logic [1:0][127:0]     sb_a_data;
  logic [1:0][15:0]      sb_a_use;
  logic [1:0][3:0]       sb_a_tag_use;
  logic [1:0][15:0]      sb_b_use;
  logic [1:0][2:0][15:0] sb_case_a_use;
  logic [1:0][2:0][3:0]  sb_case_a_tag;
  logic [1:0][2:0][15:0] sb_case_b_use;
  logic [1:0]            sb_b_valid;
  logic [1:0][7:0]       sb_b_set;
  logic [1:0][127:0]     sb_b_data;
  logic [1:0]            sb_grant_a;
  logic [1:0]            sb_grant_b;
  logic [3:0]            data_src_port1;
  logic [1:0][3:0]       data_src_b;
  logic [3:0]            tag_src_port1;
  logic [3:0]            data_addr_high;
  logic [3:0]            data_addr_cmd;
  logic [3:0]            data_addr_s1;
  logic [3:0]            data_addr_p1;
  logic [1:0][3:0]       sb_claimed;
  logic [1:0][3:0]       sb_valid;
  logic [1:0][3:0][7:0]  sb_set;
  logic [1:0][3:0][49:0] sb_tag;
  logic [1:0][3:0][1:0]  sb_way;
  logic [1:0][3:0][1:0]  sb_bank;
  logic [1:0][3:0]       sb_dirty;
  logic [1:0][3:0][127:0] sb_data;
  logic [1:0][3:0]       sb_alloc;

  // S2
  logic [1:0]            s2_live;
  logic [1:0][1:0]       s2_bank;
  logic [1:0][49:0]      s2_tag;
  logic [1:0]            s2_tag_parity;
  logic [1:0][7:0]       s2_set;
  logic [1:0]            s2_may_alloc;
  logic [1:0][57:0]      s2_line;
  logic [1:0]            hit;
  logic [1:0][3:0]       hit_ways;
  logic [1:0][1:0]       hit_way;
  logic [1:0]            hit_dirty;
  logic [1:0]            parity_error;
  logic [1:0][1:0]       parity_way;
  logic [1:0][51:0]      srch_vpn;
  logic [1:0][11:0]      srch_domain;
  logic [1:0]            srch_write;
  logic [1:0]            plb_hit;
  logic [1:0]            plb_allow;

  // S3
  logic [1:0]            s3_busy;
  logic [1:0][7:0]       s3_set;
  logic [1:0]            s3_alloc;
  logic [1:0][57:0]      s3_line;
  logic [1:0][1:0]       s3_word;
  logic [1:0]            s3_write;
  logic [1:0][127:0]     s3_wdata;
  logic [1:0][15:0]      s3_be;
  logic [1:0][5:0]       s3_id;
  logic [1:0]            s3_store;
  logic [1:0][1:0]       s3_way;
  logic [1:0][127:0]     hit_data;
  logic [1:0]            s3_parity_error;
  logic [1:0][1:0]       s3_parity_way;

  // walker
  logic [1:0]            walk_req;
  logic [1:0][51:0]      walk_vpn;
  logic [1:0][11:0]      walk_domain;
  logic [1:0]            walk_grant;
  logic                  walk_busy;
  logic                  walk_done;

  // miss unit
  logic [3:0]            miss_busy;
  logic [3:0][57:0]      miss_line;
  logic [2:0]            miss_free;
  logic                  miss_release;
  logic [4:0]            claim_held;
  logic [4:0][7:0]       claim_sets;
  logic                  cmd_valid;
  logic                  cmd_window;
  logic                  cmd_request;
  logic [1:0][3:0]       request_tag;
  logic [15:0]           request_data;
  logic [1:0]            request_hold;
  logic                  cmd_tag_parity;
  logic [1:0][3:0]       cmd_tag_own;
  logic [15:0]           cmd_data_own;
  logic                  cmd_grant;
  logic [7:0]            cmd_set;
  logic [1:0][3:0]       cmd_tag_ce;
  logic [3:0]            cmd_tag_we;
  logic [49:0]           cmd_tag;
  logic                  cmd_tag_valid;
  logic                  cmd_tag_dirty;
  logic [3:0]            cmd_data_ce;
  logic [3:0]            cmd_data_we;
  logic [511:0]          cmd_line;
  logic [3:0]            line_read;
  logic [1:0]            park_valid;
  logic [5:0]            park_id;
  logic [127:0]          park_rdata;
  logic                  park_fault;
  logic [1:0]            park_fault_kind;
  logic                  flush_req;
  logic [7:0]            flush_set;
  logic                  flush_ack;
  logic                  flush_busy;
  logic                  flush_write_back;
  logic [1:0]            wb_busy;
  logic                  fill_error;
  logic [57:0]           fill_error_line;
  logic                  wb_error;
  logic [57:0]           wb_error_line;
  logic                  tag_error;
  logic [1:0]            tag_error_way;
  logic [57:0]           tag_error_line;

  // macros
  logic [1:0][3:0][63:0]   tag_entry;
  logic [3:0][127:0]       bank_rdata;

  // ------------------------------------------------------------------ ports

  vdc_port #(
    .PORT (0)
  ) u_port0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .accept_enable   (accept_enable),
    .req_valid       (ls0_req_valid),
    .req_ready       (ls0_req_ready),
    .req_write       (ls0_req_write),
    .req_addr        (ls0_req_addr),
    .req_wdata       (ls0_req_wdata),
    .req_be          (ls0_req_be),
    .req_domain      (ls0_req_domain),
    .req_id          (ls0_req_id),
    .rsp_valid       (ls0_rsp_valid),
    .rsp_id          (ls0_rsp_id),
    .rsp_rdata       (ls0_rsp_rdata),
    .rsp_fault       (ls0_rsp_fault),
    .rsp_fault_kind  (ls0_rsp_fault_kind),
    .s1_req          (s1_req[0]),
    .s1_replay       (s1_replay[0]),
    .s1_bank         (s1_bank[0]),
    .s1_set          (s1_set[0]),
    .s1_grant        (s1_grant[0]),
    .s1_claimed      (s1_claimed[0]),
    .s1_claim_match  (s1_claim_match[0]),
    .claim_held      (claim_held),
    .claim_sets      (claim_sets),
    .sb_high         (sb_high[0]),
    .sb_a_valid      (sb_a_valid[0]),
    .sb_a_dirty      (sb_a_dirty[0]),
    .sb_a_set        (sb_a_set[0]),
    .sb_a_tag        (sb_a_tag[0]),
    .sb_a_parity     (sb_a_parity[0]),
    .sb_a_data       (sb_a_data[0]),
    .sb_a_use        (sb_a_use[0]),
    .sb_a_tag_use    (sb_a_tag_use[0]),
    .sb_b_use        (sb_b_use[0]),
    .sb_case_a_use   (sb_case_a_use[0]),
    .sb_case_a_tag   (sb_case_a_tag[0]),
    .sb_case_b_use   (sb_case_b_use[0]),
    .sb_b_valid      (sb_b_valid[0]),
    .sb_b_set        (sb_b_set[0]),
    .sb_b_data       (sb_b_data[0]),
    .sb_grant_a      (sb_grant_a[0]),
    .sb_grant_b      (sb_grant_b[0]),
    .sb_claimed      (sb_claimed[0]),
    .s2_live         (s2_live[0]),
    .s2_bank         (s2_bank[0]),
    .s2_tag          (s2_tag[0]),
    .s2_tag_parity   (s2_tag_parity[0]),
    .s2_set          (s2_set[0]),
    .hit             (hit[0]),
    .hit_way         (hit_way[0]),
    .hit_dirty       (hit_dirty[0]),
    .hit_data        (hit_data[0]),
    .parity_error    (parity_error[0]),
    .parity_way      (parity_way[0]),
    .srch_vpn        (srch_vpn[0]),
    .srch_domain     (srch_domain[0]),
    .srch_write      (srch_write[0]),
    .plb_hit         (plb_hit[0]),
    .plb_allow       (plb_allow[0]),
    .miss_busy       (miss_busy),
    .miss_line       (miss_line),
    .miss_free       (miss_free),
    .miss_release    (miss_release),
    .s2_may_alloc    (s2_may_alloc[0]),
    .s2_line         (s2_line[0]),
    .other_may_alloc (s2_may_alloc[1]),
    .other_hit       (hit[1]),
    .other_s2_line   (s2_line[1]),
    .s3_busy         (s3_busy[0]),
    .s3_set          (s3_set[0]),
    .s3_alloc        (s3_alloc[0]),
    .s3_line         (s3_line[0]),
    .s3_word         (s3_word[0]),
    .s3_write        (s3_write[0]),
    .s3_wdata        (s3_wdata[0]),
    .s3_be           (s3_be[0]),
    .s3_id           (s3_id[0]),
    .s3_store        (s3_store[0]),
    .s3_way          (s3_way[0]),
    .other_s3_alloc  (s3_alloc[1]),
    .other_s3_store  (s3_store[1]),
    .other_s3_line   (s3_line[1]),
    .other_s3_word   (s3_word[1]),
    .other_s3_way    (s3_way[1]),
    .sb_valid        (sb_valid[0]),
    .sb_set          (sb_set[0]),
    .sb_tag          (sb_tag[0]),
    .sb_way          (sb_way[0]),
    .sb_bank         (sb_bank[0]),
    .sb_dirty        (sb_dirty[0]),
    .sb_data         (sb_data[0]),
    .sb_alloc        (sb_alloc[0]),
    .other_sb_valid  (sb_valid[1]),
    .other_sb_set    (sb_set[1]),
    .other_sb_tag    (sb_tag[1]),
    .other_sb_way    (sb_way[1]),
    .other_sb_bank   (sb_bank[1]),
    .other_sb_dirty  (sb_dirty[1]),
    .other_sb_data   (sb_data[1]),
    .other_sb_alloc  (sb_alloc[1]),
    .walk_req        (walk_req[0]),
    .walk_vpn        (walk_vpn[0]),
    .walk_domain     (walk_domain[0]),
    .walk_grant      (walk_grant[0]),
    .walk_done       (walk_done),
    .park_valid      (park_valid[0]),
    .park_id         (park_id),
    .park_rdata      (park_rdata),
    .park_fault      (park_fault),
    .park_fault_kind (park_fault_kind),
    .s3_parity_error (s3_parity_error[0]),
    .s3_parity_way   (s3_parity_way[0])
  );

  vdc_port #(
    .PORT (1)
  ) u_port1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .accept_enable   (accept_enable),
    .req_valid       (ls1_req_valid),
    .req_ready       (ls1_req_ready),
    .req_write       (ls1_req_write),
    .req_addr        (ls1_req_addr),
    .req_wdata       (ls1_req_wdata),
    .req_be          (ls1_req_be),
    .req_domain      (ls1_req_domain),
    .req_id          (ls1_req_id),
    .rsp_valid       (ls1_rsp_valid),
    .rsp_id          (ls1_rsp_id),
    .rsp_rdata       (ls1_rsp_rdata),
    .rsp_fault       (ls1_rsp_fault),
    .rsp_fault_kind  (ls1_rsp_fault_kind),
    .s1_req          (s1_req[1]),
    .s1_replay       (s1_replay[1]),
    .s1_bank         (s1_bank[1]),
    .s1_set          (s1_set[1]),
    .s1_grant        (s1_grant[1]),
    .s1_claimed      (s1_claimed[1]),
    .s1_claim_match  (s1_claim_match[1]),
    .claim_held      (claim_held),
    .claim_sets      (claim_sets),
    .sb_high         (sb_high[1]),
    .sb_a_valid      (sb_a_valid[1]),
    .sb_a_dirty      (sb_a_dirty[1]),
    .sb_a_set        (sb_a_set[1]),
    .sb_a_tag        (sb_a_tag[1]),
    .sb_a_parity     (sb_a_parity[1]),
    .sb_a_data       (sb_a_data[1]),
    .sb_a_use        (sb_a_use[1]),
    .sb_a_tag_use    (sb_a_tag_use[1]),
    .sb_b_use        (sb_b_use[1]),
    .sb_case_a_use   (sb_case_a_use[1]),
    .sb_case_a_tag   (sb_case_a_tag[1]),
    .sb_case_b_use   (sb_case_b_use[1]),
    .sb_b_valid      (sb_b_valid[1]),
    .sb_b_set        (sb_b_set[1]),
    .sb_b_data       (sb_b_data[1]),
    .sb_grant_a      (sb_grant_a[1]),
    .sb_grant_b      (sb_grant_b[1]),
    .sb_claimed      (sb_claimed[1]),
    .s2_live         (s2_live[1]),
    .s2_bank         (s2_bank[1]),
    .s2_tag          (s2_tag[1]),
    .s2_tag_parity   (s2_tag_parity[1]),
    .s2_set          (s2_set[1]),
    .hit             (hit[1]),
    .hit_way         (hit_way[1]),
    .hit_dirty       (hit_dirty[1]),
    .hit_data        (hit_data[1]),
    .parity_error    (parity_error[1]),
    .parity_way      (parity_way[1]),
    .srch_vpn        (srch_vpn[1]),
    .srch_domain     (srch_domain[1]),
    .srch_write      (srch_write[1]),
    .plb_hit         (plb_hit[1]),
    .plb_allow       (plb_allow[1]),
    .miss_busy       (miss_busy),
    .miss_line       (miss_line),
    .miss_free       (miss_free),
    .miss_release    (miss_release),
    .s2_may_alloc    (s2_may_alloc[1]),
    .s2_line         (s2_line[1]),
    .other_may_alloc (s2_may_alloc[0]),
    .other_hit       (hit[0]),
    .other_s2_line   (s2_line[0]),
    .s3_busy         (s3_busy[1]),
    .s3_set          (s3_set[1]),
    .s3_alloc        (s3_alloc[1]),
    .s3_line         (s3_line[1]),
    .s3_word         (s3_word[1]),
    .s3_write        (s3_write[1]),
    .s3_wdata        (s3_wdata[1]),
    .s3_be           (s3_be[1]),
    .s3_id           (s3_id[1]),
    .s3_store        (s3_store[1]),
    .s3_way          (s3_way[1]),
    .other_s3_alloc  (s3_alloc[0]),
    .other_s3_store  (s3_store[0]),
    .other_s3_line   (s3_line[0]),
    .other_s3_word   (s3_word[0]),
    .other_s3_way    (s3_way[0]),
    .sb_valid        (sb_valid[1]),
    .sb_set          (sb_set[1]),
    .sb_tag          (sb_tag[1]),
    .sb_way          (sb_way[1]),
    .sb_bank         (sb_bank[1]),
    .sb_dirty        (sb_dirty[1]),
    .sb_data         (sb_data[1]),
    .sb_alloc        (sb_alloc[1]),
    .other_sb_valid  (sb_valid[0]),
    .other_sb_set    (sb_set[0]),
    .other_sb_tag    (sb_tag[0]),
    .other_sb_way    (sb_way[0]),
    .other_sb_bank   (sb_bank[0]),
    .other_sb_dirty  (sb_dirty[0]),
    .other_sb_data   (sb_data[0]),
    .other_sb_alloc  (sb_alloc[0]),
    .walk_req        (walk_req[1]),
    .walk_vpn        (walk_vpn[1]),
    .walk_domain     (walk_domain[1]),
    .walk_grant      (walk_grant[1]),
    .walk_done       (walk_done),
    .park_valid      (park_valid[1]),
    .park_id         (park_id),
    .park_rdata      (park_rdata),
    .park_fault      (park_fault),
    .park_fault_kind (park_fault_kind),
    .s3_parity_error (s3_parity_error[1]),
    .s3_parity_way   (s3_parity_way[1])
  );

  // ------------------------------------------------------------------ arbiter

  vdc_arbiter u_arbiter (
    .clk            (clk),
    .rst            (rst),
    .init_active    (init_active),
    .cmd_valid      (cmd_valid),
    .cmd_window     (cmd_window),
    .cmd_request    (cmd_request),
    .request_tag    (request_tag),
    .request_data   (request_data),
    .request_hold   (request_hold),
    .cmd_tag_own    (cmd_tag_own),
    .cmd_data_own   (cmd_data_own),
    .cmd_grant      (cmd_grant),
    .s1_req         (s1_req),
    .s1_replay      (s1_replay),
    .s1_bank        (s1_bank),
    .s1_claimed     (s1_claimed),
    .s1_grant       (s1_grant),
    .sb_high        (sb_high),
    .a_valid        (sb_a_valid),
    .a_data_use     (sb_a_use),
    .a_tag_use      (sb_a_tag_use),
    .a_dirty        (sb_a_dirty),
    .b_valid        (sb_b_valid),
    .b_data_use     (sb_b_use),
    .a_data_case    (sb_case_a_use),
    .a_tag_case     (sb_case_a_tag),
    .b_data_case    (sb_case_b_use),
    .grant_a        (sb_grant_a),
    .grant_b        (sb_grant_b),
    .data_sel_port  (data_sel_port),
    .data_sel_sb    (data_sel_sb),
    .data_sel_cmd   (data_sel_cmd),
    .tag_sel_port   (tag_sel_port),
    .tag_sel_sb     (tag_sel_sb),
    .tag_sel_cmd    (tag_sel_cmd),
    .tag_sel_init   (tag_sel_init),
    .data_src_port1 (data_src_port1),
    .data_src_b     (data_src_b),
    .tag_src_port1  (tag_src_port1),
    .data_addr_high (data_addr_high),
    .data_addr_cmd  (data_addr_cmd),
    .data_addr_s1   (data_addr_s1),
    .data_addr_p1   (data_addr_p1)
  );

  // ------------------------------------------------------------------ tag macros

  for (genvar p = 0; p < 2; p++) begin : g_tag_port
    for (genvar w = 0; w < 4; w++) begin : g_tag_way
      vdc_tag_way u_tag_way (
        .clk        (clk),
        .sel_port   (tag_sel_port[p][w]),
        .sel_sb0    (tag_sel_sb[0][w]),
        .sel_sb1    (tag_sel_sb[1][w]),
        .sel_cmd    (tag_sel_cmd[p][w]),
        .sel_init   (tag_sel_init),
        .src_cmd    (cmd_window),
        .src_port1  (tag_src_port1[w]),
        .port_set   (s1_set[p]),
        .sb0_set    (sb_a_set[0]),
        .sb0_tag    (sb_a_tag[0]),
        .sb0_parity (sb_a_parity[0]),
        .sb1_set    (sb_a_set[1]),
        .sb1_tag    (sb_a_tag[1]),
        .sb1_parity (sb_a_parity[1]),
        .cmd_set    (cmd_set),
        .cmd_ce     (cmd_tag_ce[p][w]),
        .cmd_we     (cmd_tag_we[w]),
        .cmd_tag    (cmd_tag),
        .cmd_valid  (cmd_tag_valid),
        .cmd_dirty  (cmd_tag_dirty),
        .cmd_parity (cmd_tag_parity),
        .init_set   (init_set),
        .entry      (tag_entry[p][w])
      );
    end
  end

  // ------------------------------------------------------------------ data banks

  // The reader of each bank in S2, from the S2 registers. The arbiter gives a bank to one
  // reader at a time, so at most one of them is set for a bank.
  logic [1:0][3:0] reads_bank;
  logic [1:0][3:0] s3_reads_bank;

  for (genvar p = 0; p < 2; p++) begin : g_reads
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign reads_bank[p][b] = s2_live[p] && (s2_bank[p] == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_reads_bank <= '0;
    end else begin
      s3_reads_bank <= reads_bank;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_data_bank
    logic [3:0] sel_sb0;
    logic [3:0] sel_sb1;

    for (genvar w = 0; w < 4; w++) begin : g_way
      assign sel_sb0[w] = data_sel_sb[0][4*w + b];
      assign sel_sb1[w] = data_sel_sb[1][4*w + b];
    end

    vdc_data_bank u_data_bank (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .sel_p0    (data_sel_port[0][b]),
      .sel_p1    (data_sel_port[1][b]),
      .sel_sb0   (sel_sb0),
      .sel_sb1   (sel_sb1),
      .sel_cmd   (data_sel_cmd[b]),
      .addr_high (data_addr_high[b]),
      .addr_cmd  (data_addr_cmd[b]),
      .addr_s1   (data_addr_s1[b]),
      .addr_p1   (data_addr_p1[b]),
      .src_cmd   (cmd_window),
      .src_port1 (data_src_port1[b]),
      .src_b0    (data_src_b[0][b]),
      .src_b1    (data_src_b[1][b]),
      .p0_set    (s1_set[0]),
      .p1_set    (s1_set[1]),
      .a0_set    (sb_a_set[0]),
      .a0_data   (sb_a_data[0]),
      .b0_set    (sb_b_set[0]),
      .b0_data   (sb_b_data[0]),
      .a1_set    (sb_a_set[1]),
      .a1_data   (sb_a_data[1]),
      .b1_set    (sb_b_set[1]),
      .b1_data   (sb_b_data[1]),
      .cmd_set   (cmd_set),
      .cmd_ce    (cmd_data_ce),
      .cmd_we    (cmd_data_we),
      .cmd_word  (cmd_line[128*b +: 128]),
      .p0_reads  (reads_bank[0][b]),
      .p1_reads  (reads_bank[1][b]),
      .p0_hit    (hit_ways[0]),
      .p1_hit    (hit_ways[1]),
      .line_read (line_read),
      .rdata     (bank_rdata[b])
    );
  end

  // S3 data of each port: the bank buses, each gated by whether the port read that bank
  logic [1:0][3:0][127:0] bank_term;

  for (genvar b = 0; b < 4; b++) begin : g_gather
    assign bank_term[0][b] = {128{s3_reads_bank[0][b]}} & bank_rdata[b];
    assign bank_term[1][b] = {128{s3_reads_bank[1][b]}} & bank_rdata[b];
  end

  assign hit_data[0] = bank_term[0][0] | bank_term[0][1] | bank_term[0][2] | bank_term[0][3];
  assign hit_data[1] = bank_term[1][0] | bank_term[1][1] | bank_term[1][2] | bank_term[1][3];

  // ------------------------------------------------------------------ tag compare and hit

  vdc_hit u_hit0 (
    .live         (s2_live[0]),
    .tag          (s2_tag[0]),
    .tag_parity   (s2_tag_parity[0]),
    .entry        (tag_entry[0]),
    .hit          (hit[0]),
    .hit_ways     (hit_ways[0]),
    .hit_way      (hit_way[0]),
    .hit_dirty    (hit_dirty[0]),
    .parity_error (parity_error[0]),
    .parity_way   (parity_way[0])
  );

  vdc_hit u_hit1 (
    .live         (s2_live[1]),
    .tag          (s2_tag[1]),
    .tag_parity   (s2_tag_parity[1]),
    .entry        (tag_entry[1]),
    .hit          (hit[1]),
    .hit_ways     (hit_ways[1]),
    .hit_way      (hit_way[1]),
    .hit_dirty    (hit_dirty[1]),
    .parity_error (parity_error[1]),
    .parity_way   (parity_way[1])
  );

  // ------------------------------------------------------------------ PLB

  vdc_plb #(
    .PLB_ENTRIES (PLB_ENTRIES)
  ) u_plb (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .up              (ready),
    .clear           (plb_clear),
    .srch0_vpn       (srch_vpn[0]),
    .srch0_domain    (srch_domain[0]),
    .srch0_write     (srch_write[0]),
    .srch0_hit       (plb_hit[0]),
    .srch0_allow     (plb_allow[0]),
    .srch1_vpn       (srch_vpn[1]),
    .srch1_domain    (srch_domain[1]),
    .srch1_write     (srch_write[1]),
    .srch1_hit       (plb_hit[1]),
    .srch1_allow     (plb_allow[1]),
    .walk0_req       (walk_req[0]),
    .walk0_vpn       (walk_vpn[0]),
    .walk0_domain    (walk_domain[0]),
    .walk1_req       (walk_req[1]),
    .walk1_vpn       (walk_vpn[1]),
    .walk1_domain    (walk_domain[1]),
    .walk_grant      (walk_grant),
    .walk_busy       (walk_busy),
    .walk_done       (walk_done),
    .plb_req_valid   (plb_req_valid),
    .plb_req_ready   (plb_req_ready),
    .plb_req_vpn     (plb_req_vpn),
    .plb_req_domain  (plb_req_domain),
    .plb_fill_valid  (plb_fill_valid),
    .plb_fill_ready  (plb_fill_ready),
    .plb_fill_kind   (plb_fill_kind),
    .plb_fill_size   (plb_fill_size),
    .plb_fill_vpn    (plb_fill_vpn),
    .plb_fill_limit  (plb_fill_limit),
    .plb_fill_domain (plb_fill_domain),
    .plb_fill_read   (plb_fill_read),
    .plb_fill_write  (plb_fill_write)
  );

  // ------------------------------------------------------------------ miss and write-back unit

  vdc_miss u_miss (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .alloc            (s3_alloc),
    .alloc_line       (s3_line),
    .alloc_word       (s3_word),
    .alloc_write      (s3_write),
    .alloc_wdata      (s3_wdata),
    .alloc_be         (s3_be),
    .alloc_id         (s3_id),
    .busy             (miss_busy),
    .line             (miss_line),
    .free_count       (miss_free),
    .release_pulse    (miss_release),
    .s1_grant         (s1_grant),
    .s1_match         (s1_claim_match),
    .s2_live          (s2_live),
    .s2_set           (s2_set),
    .s3_busy          (s3_busy),
    .s3_set           (s3_set),
    .sb_valid         (sb_valid),
    .sb_set           (sb_set),
    .sb_claimed       (sb_claimed),
    .claim_held       (claim_held),
    .claim_sets       (claim_sets),
    .cmd_valid        (cmd_valid),
    .cmd_window       (cmd_window),
    .cmd_request      (cmd_request),
    .request_tag      (request_tag),
    .request_data     (request_data),
    .request_hold     (request_hold),
    .cmd_tag_own      (cmd_tag_own),
    .cmd_data_own     (cmd_data_own),
    .cmd_grant        (cmd_grant),
    .cmd_set          (cmd_set),
    .cmd_tag_ce       (cmd_tag_ce),
    .cmd_tag_we       (cmd_tag_we),
    .cmd_tag          (cmd_tag),
    .cmd_tag_valid    (cmd_tag_valid),
    .cmd_tag_dirty    (cmd_tag_dirty),
    .cmd_tag_parity   (cmd_tag_parity),
    .cmd_data_ce      (cmd_data_ce),
    .cmd_data_we      (cmd_data_we),
    .cmd_line         (cmd_line),
    .tag_entry        (tag_entry[0]),
    .line_read        (line_read),
    .line_rdata       (bank_rdata),
    .park_valid       (park_valid),
    .park_id          (park_id),
    .park_rdata       (park_rdata),
    .park_fault       (park_fault),
    .park_fault_kind  (park_fault_kind),
    .flush_req        (flush_req),
    .flush_set        (flush_set),
    .flush_ack        (flush_ack),
    .flush_busy       (flush_busy),
    .flush_write_back (flush_write_back),
    .wb_busy          (wb_busy),
    .fill_error       (fill_error),
    .fill_error_line  (fill_error_line),
    .wb_error         (wb_error),
    .wb_error_line    (wb_error_line),
    .tag_error        (tag_error),
    .tag_error_way    (tag_error_way),
    .tag_error_line   (tag_error_line),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_addr      (mem_rd_addr),
    .mem_rd_id        (mem_rd_id),
    .mem_rd_credit    (mem_rd_credit),
    .mem_fill_valid   (mem_fill_valid),
    .mem_fill_id      (mem_fill_id),
    .mem_fill_beat    (mem_fill_beat),
    .mem_fill_data    (mem_fill_data),
    .mem_fill_error   (mem_fill_error),
    .mem_fill_credit  (mem_fill_credit),
    .mem_wb_valid     (mem_wb_valid),
    .mem_wb_id        (mem_wb_id),
    .mem_wb_addr      (mem_wb_addr),
    .mem_wb_beat      (mem_wb_beat),
    .mem_wb_data      (mem_wb_data),
    .mem_wb_credit    (mem_wb_credit),
    .mem_wb_ack_valid (mem_wb_ack_valid),
    .mem_wb_ack_id    (mem_wb_ack_id),
    .mem_wb_ack_error (mem_wb_ack_error)
  );

  // ------------------------------------------------------------------ control and APB

  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic        reg_priv;
  logic [31:0] reg_rdata;
  logic        reg_error;

  vdc_ctrl #(
    .PLB_ENTRIES (PLB_ENTRIES)
  ) u_ctrl (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_strb         (reg_strb),
    .reg_priv         (reg_priv),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .ready            (ready),
    .accept_enable    (accept_enable),
    .init_active      (init_active),
    .init_set         (init_set),
    .plb_clear        (plb_clear),
    .walk_busy        (walk_busy),
    .miss_busy        (miss_busy),
    .wb_busy          (wb_busy),
    .flush_req        (flush_req),
    .flush_set        (flush_set),
    .flush_ack        (flush_ack),
    .flush_busy       (flush_busy),
    .flush_write_back (flush_write_back),
    .fill_error       (fill_error),
    .fill_error_line  (fill_error_line),
    .wb_error         (wb_error),
    .wb_error_line    (wb_error_line),
    .parity_error     (s3_parity_error),
    .parity_way       (s3_parity_way),
    .parity_line      (s3_line),
    .tag_error        (tag_error),
    .tag_error_way    (tag_error_way),
    .tag_error_line   (tag_error_line)
  );

  vdc_apb u_apb (
    .pclk        (pclk),
    .preset      (preset),
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .clk_up      (ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_strb    (reg_strb),
    .reg_priv    (reg_priv),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

endmodule
