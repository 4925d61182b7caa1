// One way of one port's tag copy: the macro and its write mux. The write entry is chosen from
// registers only, and the parity bit of every source is computed ahead, so neither a grant nor
// a parity tree comes before the macro's data input.

module vdc_tag_way (
  input  logic        clk,

  input  logic        sel_port,
  input  logic        sel_sb0,
  input  logic        sel_sb1,
  input  logic        sel_cmd,
  input  logic        sel_init,

  // write data sources, chosen from registers
  input  logic        src_cmd,
  input  logic        src_port1,

  input  logic [7:0]  port_set,
  input  logic [7:0]  sb0_set,
  input  logic [49:0] sb0_tag,
  input  logic        sb0_parity,
  input  logic [7:0]  sb1_set,
  input  logic [49:0] sb1_tag,
  input  logic        sb1_parity,
  input  logic [7:0]  cmd_set,
  input  logic        cmd_ce,
  input  logic        cmd_we,
  input  logic [49:0] cmd_tag,
  input  logic        cmd_valid,
  input  logic        cmd_dirty,
  input  logic        cmd_parity,
  input  logic [7:0]  init_set,

  output logic [63:0] entry
);

  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [49:0] write_tag;
  logic        write_valid;
  logic        write_dirty;
  logic        write_parity;
  logic [63:0] write_entry;

  // owner mux
  assign ce = sel_port | sel_sb0 | sel_sb1 | (sel_cmd & cmd_ce) | sel_init;
  assign we = sel_sb0 | sel_sb1 | (sel_cmd & cmd_we) | sel_init;
  assign addr = ({8{sel_port}} & port_set)
              | ({8{sel_sb0}} & sb0_set)
              | ({8{sel_sb1}} & sb1_set)
              | ({8{sel_cmd}} & cmd_set)
              | ({8{sel_init}} & init_set);

  // A store buffer write only ever marks its line dirty, and initialisation writes zero
  always_comb begin
    if (sel_init) begin
      write_tag = '0;
      write_valid = 1'b0;
      write_dirty = 1'b0;
      write_parity = 1'b0;
    end else if (src_cmd) begin
      write_tag = cmd_tag;
      write_valid = cmd_valid;
      write_dirty = cmd_dirty;
      write_parity = cmd_parity;
    end else if (src_port1) begin
      write_tag = sb1_tag;
      write_valid = 1'b1;
      write_dirty = 1'b1;
      write_parity = sb1_parity;
    end else begin
      write_tag = sb0_tag;
      write_valid = 1'b1;
      write_dirty = 1'b1;
      write_parity = sb0_parity;
    end
  end

  assign write_entry = {11'd0, write_parity, write_dirty, write_valid, write_tag};

  vdc_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (write_entry),
    .rdata (entry)
  );

endmodule
