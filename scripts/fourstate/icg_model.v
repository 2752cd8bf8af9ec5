// ASAP7 clock gate model

// Built from the Liberty statetable of ICGx1_ASAP7_75t_L: the latch IQ follows ENA | SE
// while CLK is low and holds while CLK is high, and GCLK = CLK & IQ. An unknown CLK keeps
// IQ only where the latch input agrees with it.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg iq;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      iq = ENA | SE;
    else if (CLK !== 1'b1 && iq !== (ENA | SE))
      iq = 1'bx;
  end

  assign GCLK = CLK & iq;

endmodule
