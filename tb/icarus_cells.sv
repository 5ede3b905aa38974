// FUNCTIONAL KIT CELLS
// Icarus cannot run the kit's own models of these cells, whose data pins reach the logic
// only through the delayed nets of their timing checks, so the four-state run uses these.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      open_latch = ENA | SE;

  // An unknown enable counts as closed, as it may be in silicon, so a flop that gets its
  // reset only through an enable that is unknown during reset stays unknown.
  assign GCLK = CLK & (open_latch === 1'b1);

endmodule

module BUFx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule
