// Clock gate model for the proofs

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_held;

  // The latch is a falling-edge flop here, because clk2fflogic turns a latch that feeds the gated flops into a
  // combinational loop. Both hold the enable of the low phase when every enable changes only after a rising edge.
  always_ff @(negedge CLK) begin
    enable_held <= ENA | SE;
  end

  assign GCLK = CLK & enable_held;

endmodule
