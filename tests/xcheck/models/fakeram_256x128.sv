// Four-state model of the 256x128 SRAM macro

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Bits that a write may or may not have changed become unknown
  function automatic logic [127:0] maybe_written(input logic [127:0] old_word, input logic [127:0] new_word);
    maybe_written = old_word ^ ((old_word ^ new_word) & {128{1'bx}});
  endfunction

  // Words start unknown, and rd_out is unknown after any cycle without a known read
  always @(posedge clk) begin
    if ((ce_in === 1'b1) && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        memory[addr_in] <= maybe_written(memory[addr_in], wd_in);
      end
    end else begin
      rd_out <= {128{1'bx}};
      if ((ce_in !== 1'b0) && (we_in !== 1'b0)) begin
        for (int i = 0; i < 256; i++) begin
          if ((|(addr_in ^ 8'(i))) !== 1'b1) begin
            memory[i] <= maybe_written(memory[i], wd_in);
          end
        end
      end
    end
  end

endmodule
