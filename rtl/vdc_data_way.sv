// The four bank macros of one way, their write muxes and a bank select for each port

module vdc_data_way (
  input  logic         clk,

  input  logic [3:0]   sel_p0,
  input  logic [3:0]   sel_p1,
  input  logic [3:0]   sel_sb0,
  input  logic [3:0]   sel_sb1,
  input  logic [3:0]   sel_cmd,

  input  logic [7:0]   p0_set,
  input  logic [7:0]   p1_set,
  input  logic [7:0]   sb0_set,
  input  logic [127:0] sb0_data,
  input  logic [7:0]   sb1_set,
  input  logic [127:0] sb1_data,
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
    logic [127:0] wdata;

    // owner mux
    assign ce = sel_p0[b] | sel_p1[b] | sel_sb0[b] | sel_sb1[b] | (sel_cmd[b] & cmd_ce);
    assign we = sel_sb0[b] | sel_sb1[b] | (sel_cmd[b] & cmd_we);
    assign addr = ({8{sel_p0[b]}} & p0_set)
                | ({8{sel_p1[b]}} & p1_set)
                | ({8{sel_sb0[b]}} & sb0_set)
                | ({8{sel_sb1[b]}} & sb1_set)
                | ({8{sel_cmd[b]}} & cmd_set);
    assign wdata = ({128{sel_sb0[b]}} & sb0_data)
                 | ({128{sel_sb1[b]}} & sb1_data)
                 | ({128{sel_cmd[b]}} & cmd_line[128*b +: 128]);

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
