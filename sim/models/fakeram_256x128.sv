// Simulation model of the 256x128 SRAM macro

module fakeram_256x128 (
  output logic [128-1:0] rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [128-1:0] wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [128-1:0] memory [256];

  // A cycle without ce_in leaves a junk pattern on rd_out, so logic that reads it then is caught
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {(128/8){8'hA5}};
    end
  end

endmodule
