// Wrapper of a 256x32 single-port table SRAM.
module kfit_sram_256x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Chip enable is held low in test mode so that scan shift never reads or writes the table.
  logic ce_func;

  assign ce_func = ce & ~scan_mode;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce_func),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
