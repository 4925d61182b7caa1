// Reset synchroniser, active-low pin to active-high synchronous reset

module vdc_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // The pin is sampled as data, so assertion takes two edges and release takes two edges
  always_ff @(posedge clk) begin
    stage1 <= !rst_n_pin;
    stage2 <= stage1;
  end

  // Scan needs the reset pin to reach the flops directly
  assign rst = test_mode ? !rst_n_pin : stage2;

endmodule
