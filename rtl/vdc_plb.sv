// Protection lookaside buffer: PLB_ENTRIES fully associative page entries with two
// combinational search ports, one outstanding walker request and a registered refill port.
// A refill is captured at the pins and written into the round-robin victim one cycle later,
// which also signals walk done. A clear empties every entry and marks an outstanding walk
// stale, so its refill is accepted and dropped.

module vdc_plb #(
  parameter int PLB_ENTRIES = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        up,
  input  logic        clear,

  input  logic [51:0] srch0_vpn,
  input  logic [11:0] srch0_domain,
  input  logic        srch0_write,
  output logic        srch0_hit,
  output logic        srch0_allow,

  input  logic [51:0] srch1_vpn,
  input  logic [11:0] srch1_domain,
  input  logic        srch1_write,
  output logic        srch1_hit,
  output logic        srch1_allow,

  input  logic        walk0_req,
  input  logic [51:0] walk0_vpn,
  input  logic [11:0] walk0_domain,
  input  logic        walk1_req,
  input  logic [51:0] walk1_vpn,
  input  logic [11:0] walk1_domain,
  output logic [1:0]  walk_grant,
  output logic        walk_busy,
  output logic        walk_done,

  output logic        plb_req_valid,
  input  logic        plb_req_ready,
  output logic [51:0] plb_req_vpn,
  output logic [11:0] plb_req_domain,
  input  logic        plb_fill_valid,
  output logic        plb_fill_ready,
  input  logic        plb_fill_kind,
  input  logic [1:0]  plb_fill_size,
  input  logic [51:0] plb_fill_vpn,
  input  logic [51:0] plb_fill_limit,
  input  logic [11:0] plb_fill_domain,
  input  logic        plb_fill_read,
  input  logic        plb_fill_write
);

  localparam int VICTIM_BITS = $clog2(PLB_ENTRIES);

  // Refill capture at the pins
  logic        fill_accept;
  logic        fill_valid_q;
  logic        fill_kind_q;
  logic [1:0]  fill_size_q;
  logic [51:0] fill_vpn_q;
  logic [11:0] fill_domain_q;
  logic        fill_read_q;
  logic        fill_write_q;
  logic        fill_gclk;

  assign fill_accept = plb_fill_valid && plb_fill_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      plb_fill_ready <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin
      plb_fill_ready <= up;
      fill_valid_q <= fill_accept;
    end
  end

  vdc_clock_gate u_cg_fill (
    .clk     (clk),
    .enable  (fill_accept),
    .scan_en (scan_en),
    .gclk    (fill_gclk)
  );

  always_ff @(posedge fill_gclk) begin
    fill_kind_q <= plb_fill_kind;
    fill_size_q <= plb_fill_size;
    fill_vpn_q <= plb_fill_vpn;
    fill_domain_q <= plb_fill_domain;
    fill_read_q <= plb_fill_read;
    fill_write_q <= plb_fill_write;
  end

  // Range entries carry no rights in this revision, and their limit is never read
  logic unused_limit;

  assign unused_limit = ^plb_fill_limit;

  // Walker request
  logic stale;
  logic grant;
  logic grant_port1;
  logic req_gclk;

  // A grant waits out a refill write so that walk done never falls in its own grant cycle
  assign grant = up && !walk_busy && !fill_valid_q && (walk0_req || walk1_req);
  assign grant_port1 = !walk0_req;
  assign walk_grant[0] = grant && !grant_port1;
  assign walk_grant[1] = grant && grant_port1;
  assign walk_done = fill_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b0;
      stale <= 1'b0;
      plb_req_valid <= 1'b0;
    end else begin
      if (grant) begin
        walk_busy <= 1'b1;
      end else if (walk_done) begin
        walk_busy <= 1'b0;
      end

      if (walk_done) begin
        stale <= 1'b0;
      end else if (clear && (walk_busy || grant)) begin
        stale <= 1'b1;
      end

      if (grant) begin
        plb_req_valid <= 1'b1;
      end else if (plb_req_ready) begin
        plb_req_valid <= 1'b0;
      end
    end
  end

  vdc_clock_gate u_cg_request (
    .clk     (clk),
    .enable  (grant),
    .scan_en (scan_en),
    .gclk    (req_gclk)
  );

  always_ff @(posedge req_gclk) begin
    plb_req_vpn <= grant_port1 ? walk1_vpn : walk0_vpn;
    plb_req_domain <= grant_port1 ? walk1_domain : walk0_domain;
  end

  // Victim choice and entry write
  logic [VICTIM_BITS-1:0] victim;
  logic                   fill_write;
  logic                   entry_ignore_low;
  logic                   entry_ignore_mid;
  logic                   entry_read;
  logic                   entry_write;

  // A clear in the write cycle wins, because the refill may predate the clear
  assign fill_write = fill_valid_q && !stale && !clear;
  assign entry_ignore_low = fill_size_q != 2'd0;
  assign entry_ignore_mid = fill_size_q[1];
  assign entry_read = fill_read_q && !fill_kind_q;
  assign entry_write = fill_write_q && !fill_kind_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      victim <= '0;
    end else if (fill_write) begin
      if (victim == VICTIM_BITS'(PLB_ENTRIES - 1)) begin
        victim <= '0;
      end else begin
        victim <= victim + 1'b1;
      end
    end
  end

  // Entries and search
  logic [PLB_ENTRIES-1:0] match0;
  logic [PLB_ENTRIES-1:0] match1;
  logic [PLB_ENTRIES-1:0] deny0;
  logic [PLB_ENTRIES-1:0] deny1;

  for (genvar i = 0; i < PLB_ENTRIES; i++) begin : g_entry
    logic        load;
    logic        valid;
    logic        ignore_low;
    logic        ignore_mid;
    logic [51:0] vpn;
    logic [11:0] domain;
    logic        can_read;
    logic        can_write;
    logic        entry_gclk;

    assign load = fill_write && (victim == VICTIM_BITS'(i));

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        valid <= 1'b0;
      end else if (load) begin
        valid <= 1'b1;
      end
    end

    vdc_clock_gate u_cg_entry (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      ignore_low <= entry_ignore_low;
      ignore_mid <= entry_ignore_mid;
      vpn <= fill_vpn_q;
      domain <= fill_domain_q;
      can_read <= entry_read;
      can_write <= entry_write;
    end

    // Masked compare: 4 KiB uses all of vpn, 2 MiB skips vpn[8:0], 1 GiB also vpn[17:9]
    logic differ0_high;
    logic differ0_mid;
    logic differ0_low;
    logic differ1_high;
    logic differ1_mid;
    logic differ1_low;

    assign differ0_high = (vpn[51:18] != srch0_vpn[51:18]) || (domain != srch0_domain);
    assign differ0_mid = (vpn[17:9] != srch0_vpn[17:9]) && !ignore_mid;
    assign differ0_low = (vpn[8:0] != srch0_vpn[8:0]) && !ignore_low;
    assign match0[i] = valid && !differ0_high && !differ0_mid && !differ0_low;
    assign deny0[i] = srch0_write ? !can_write : !can_read;

    assign differ1_high = (vpn[51:18] != srch1_vpn[51:18]) || (domain != srch1_domain);
    assign differ1_mid = (vpn[17:9] != srch1_vpn[17:9]) && !ignore_mid;
    assign differ1_low = (vpn[8:0] != srch1_vpn[8:0]) && !ignore_low;
    assign match1[i] = valid && !differ1_high && !differ1_mid && !differ1_low;
    assign deny1[i] = srch1_write ? !can_write : !can_read;
  end

  // Rights of every matching entry are ANDed
  assign srch0_hit = |match0;
  assign srch0_allow = srch0_hit && !(|(match0 & deny0));
  assign srch1_hit = |match1;
  assign srch1_allow = srch1_hit && !(|(match1 & deny1));

endmodule
