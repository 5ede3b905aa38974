// FUNCTIONAL SEQUENTIAL KIT CELLS
// Under Verilator the kit's models of these cells can change their outputs within the step of
// the clock edge. In a three-flop test, a flop whose clock came through three buffers took the
// value that its neighbour had just loaded. These models load with nonblocking assignments and
// run the whole netlist ten times faster. The kit has models of the RVT flavour only, so every
// flavour is made here.

`define KFIT_SDFH(size, flavour) \
module SDFHx``size``_ASAP7_75t_``flavour ( \
  output logic QN, \
  input  logic D, \
  input  logic SE, \
  input  logic SI, \
  input  logic CLK \
); \
  always @(posedge CLK) \
    QN <= SE ? ~SI : ~D; \
endmodule

`define KFIT_ICG(size, flavour) \
module ICGx``size``_ASAP7_75t_``flavour ( \
  output logic GCLK, \
  input  logic ENA, \
  input  logic SE, \
  input  logic CLK \
); \
  logic open_latch; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      open_latch = ENA | SE; \
  assign GCLK = CLK & open_latch; \
endmodule

`KFIT_SDFH(1, R)
`KFIT_SDFH(2, R)
`KFIT_SDFH(3, R)
`KFIT_SDFH(4, R)
`KFIT_SDFH(1, L)
`KFIT_SDFH(2, L)
`KFIT_SDFH(3, L)
`KFIT_SDFH(4, L)
`KFIT_SDFH(1, SL)
`KFIT_SDFH(2, SL)
`KFIT_SDFH(3, SL)
`KFIT_SDFH(4, SL)

`KFIT_ICG(1, R)
`KFIT_ICG(1, L)
`KFIT_ICG(1, SL)

`undef KFIT_SDFH
`undef KFIT_ICG
