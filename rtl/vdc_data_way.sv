// The four bank macros of one way, their write muxes and a bank select for each port

module vdc_data_way (
  input  logic         clk,

  input  logic [3:0]   sel_p0,
  input  logic [3:0]   sel_p1,
  input  logic [3:0]   sel_sb0,
  input  logic [3:0]   sel_sb1,
  input  logic [3:0]   sel_cmd,

  // write data sources, chosen from registers
  input  logic         src_cmd,
  input  logic [3:0]   src_port1,
  input  logic [3:0]   src_b0,
  input  logic [3:0]   src_b1,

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
  input  logic         cmd_ce,
  input  logic         cmd_we,
  input  logic [511:0] cmd_line,

  input  logic [1:0]   p0_bank,
  input  logic [1:0]   p1_bank,
  output logic [127:0] p0_rdata,
  output logic [127:0] p1_rdata,
  output logic [511:0] line_rdata
);

  logic [3:0][127:0] bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [7:0]   sb0_set;
    logic [7:0]   sb1_set;
    logic [127:0] sb0_data;
    logic [127:0] sb1_data;
    logic [127:0] sb_data;
    logic [127:0] wdata;

    assign sb0_set = src_b0[b] ? b0_set : a0_set;
    assign sb1_set = src_b1[b] ? b1_set : a1_set;
    assign sb0_data = src_b0[b] ? b0_data : a0_data;
    assign sb1_data = src_b1[b] ? b1_data : a1_data;
    assign sb_data = src_port1[b] ? sb1_data : sb0_data;

    // owner mux
    assign ce = sel_p0[b] | sel_p1[b] | sel_sb0[b] | sel_sb1[b] | (sel_cmd[b] & cmd_ce);
    assign we = sel_sb0[b] | sel_sb1[b] | (sel_cmd[b] & cmd_we);
    assign addr = ({8{sel_p0[b]}} & p0_set)
                | ({8{sel_p1[b]}} & p1_set)
                | ({8{sel_sb0[b]}} & sb0_set)
                | ({8{sel_sb1[b]}} & sb1_set)
                | ({8{sel_cmd[b]}} & cmd_set);

    // The data ignores the grants, since it only counts when we is high
    assign wdata = src_cmd ? cmd_line[128*b +: 128] : sb_data;

    vdc_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[b])
    );
  end

  // bank select of each port, from its S2 register
  assign p0_rdata = bank_rdata[p0_bank];
  assign p1_rdata = bank_rdata[p1_bank];
  assign line_rdata = bank_rdata;

endmodule
