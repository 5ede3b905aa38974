// Two-flop synchronizer that turns a reset pin into a synchronous active-high reset.
module kfit_reset_sync (
  input  logic clk,
  input  logic pin_n,
  output logic rst
);

  logic pin_sync;

  kfit_sync u_sync (
    .clk (clk),
    .d   (pin_n),
    .q   (pin_sync)
  );

  assign rst = ~pin_sync;

endmodule
