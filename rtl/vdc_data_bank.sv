// One word bank: the four way macros of the bank with one set address and one write bus for
// the whole column. A bank takes one access per cycle, a read of its ways or one write, so the
// bank's single owner drives the address and the write data of all four macros. The address
// is chosen by priority from early selects and the grants drive only the enables. The macros'
// read data and the way of the bank's reader are registered at the end of S2, and in S3 the
// word is pre-selected within the north pair (ways 0 and 1) and the south pair (ways 2 and 3),
// then between the pairs, so one word leaves the bank.

module vdc_data_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // bank owner, at most one in a cycle
  input  logic         sel_p0,
  input  logic         sel_p1,
  input  logic [3:0]   sel_sb0,
  input  logic [3:0]   sel_sb1,
  input  logic         sel_cmd,

  // set address source, highest first
  input  logic         addr_high,
  input  logic         addr_cmd,
  input  logic         addr_s1,
  input  logic         addr_p1,

  // write data sources, chosen from registers
  input  logic         src_cmd,
  input  logic         src_port1,
  input  logic         src_b0,
  input  logic         src_b1,

  input  logic [7:0]   p0_set,
  input  logic [7:0]   p1_set,
  input  logic [7:0]   a0_set,
  input  logic [127:0] a0_data,
  input  logic [7:0]   b0_set,
  input  logic [127:0] b0_data,
  input  logic [7:0]   a1_set,
  input  logic [127:0] a1_data,
  input  logic [7:0]   b1_set,
  input  logic [127:0] b1_data,
  input  logic [7:0]   cmd_set,
  input  logic [3:0]   cmd_ce,
  input  logic [3:0]   cmd_we,
  input  logic [127:0] cmd_word,

  // reader of the bank in S2
  input  logic         p0_reads,
  input  logic         p1_reads,
  input  logic [3:0]   p0_hit,
  input  logic [3:0]   p1_hit,
  input  logic [3:0]   line_read,

  // selected word of the reader in S3
  output logic [127:0] rdata
);

  logic [7:0]   sb0_set;
  logic [7:0]   sb1_set;
  logic [7:0]   sb_set;
  logic [7:0]   port_set;
  logic [127:0] sb0_data;
  logic [127:0] sb1_data;
  logic [127:0] sb_data;
  logic [7:0]   addr;
  logic [127:0] wdata;

  // A store buffer's set and data come from the same register selects, so whichever buffer
  // writes the bank, full or not, gets its own set
  assign sb0_set = src_b0 ? b0_set : a0_set;
  assign sb1_set = src_b1 ? b1_set : a1_set;
  assign sb_set = src_port1 ? sb1_set : sb0_set;
  assign sb0_data = src_b0 ? b0_data : a0_data;
  assign sb1_data = src_b1 ? b1_data : a1_data;
  assign sb_data = src_port1 ? sb1_data : sb0_data;

  // set address of the column
  assign port_set = addr_p1 ? p1_set : p0_set;

  always_comb begin
    if (addr_high) begin
      addr = sb_set;
    end else if (addr_cmd) begin
      addr = cmd_set;
    end else if (addr_s1) begin
      addr = port_set;
    end else begin
      addr = sb_set;
    end
  end

  // The data ignores the grants, since it only counts when a write enable is high
  assign wdata = src_cmd ? cmd_word : sb_data;

  logic [3:0][127:0] macro_rdata;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic ce;
    logic we;

    assign ce = sel_p0 | sel_p1 | sel_sb0[w] | sel_sb1[w] | (sel_cmd & cmd_ce[w]);
    assign we = sel_sb0[w] | sel_sb1[w] | (sel_cmd & cmd_we[w]);

    vdc_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (macro_rdata[w])
    );
  end

  // way of the reader, a port's hit or the miss unit's read
  logic       reads;
  logic [3:0] read_way;

  assign reads = p0_reads | p1_reads;
  assign read_way = ({4{p0_reads}} & p0_hit) | ({4{p1_reads}} & p1_hit) | line_read;

  // E2 registers. Each macro's word is held beside its pair, loaded only when the bank has a
  // reader in S2, so the hit way never meets the macro outputs in one cycle.
  logic [3:0][127:0] way_rdata;
  logic [3:0]        way_select;

  for (genvar w = 0; w < 4; w++) begin : g_hold
    logic         gclk;
    logic [127:0] word;

    vdc_clock_gate u_cg_word (
      .clk     (clk),
      .enable  (reads | line_read[w]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= macro_rdata[w];
    end

    assign way_rdata[w] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      way_select <= '0;
    end else begin
      way_select <= read_way;
    end
  end

  // Pair multiplexers between facing macros, then the north and south merge. They are kept
  // as separate terms so that the flat netlist places each pair's multiplexer by its macros.
  logic [127:0] north_rdata;
  logic [127:0] south_rdata;
  logic         north_read;
  logic         south_read;

  assign north_rdata = way_select[1] ? way_rdata[1] : way_rdata[0];
  assign south_rdata = way_select[3] ? way_rdata[3] : way_rdata[2];

  assign north_read = way_select[0] | way_select[1];
  assign south_read = way_select[2] | way_select[3];
  assign rdata = ({128{north_read}} & north_rdata) | ({128{south_read}} & south_rdata);

endmodule
