// Four-state model of the ASAP7 integrated clock gate

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Transparent while CLK is low, and an unknown CLK keeps only a value that cannot change
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latched = ENA | SE;
    end else if ((CLK !== 1'b1) && (enable_latched !== (ENA | SE))) begin
      enable_latched = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;

  // Icarus takes a rise of GCLK from 0 to X as a clock edge, so a register behind an unknown
  // enable loads its input instead of going unknown. The testbench is told of every such edge.
  always @(posedge CLK) begin
    if (xcheck_tb.watch_gates && $isunknown(enable_latched)) begin
      xcheck_tb.unknown_gate($sformatf("%m"));
    end
  end

endmodule
