// APB register file of the fit engine, split into the APB slave and the core clock side.
module kfit_regs
  import kfit_pkg::*;
#(
  parameter int LANES = 2,
  parameter int CAP = 56
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              pclk,
  input  logic              prst,
  input  logic              scan_en,
  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [15:0]       paddr,
  input  logic [31:0]       pwdata,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,
  output logic              run,
  output logic [3:0]        qmin,
  output logic [M2_W-1:0]   act_lo,
  output logic [M2_W-1:0]   act_hi,
  output logic [KM_W-1:0]   act_km,
  output logic [INVM_W-1:0] act_invm,
  input  logic              busy,
  input  logic              inc_events,
  input  logic              inc_drop_early,
  input  logic              inc_drop_idle,
  input  logic              inc_overflow,
  input  logic              inc_triplet,
  output logic              tbl_rd,
  output logic              tbl_wr,
  output logic [2:0]        tbl_sel,
  output logic [7:0]        tbl_addr,
  output logic [31:0]       tbl_wdata,
  input  logic [31:0]       tbl_rdata_event,
  input  logic [31:0]       tbl_rdata_pair,
  input  logic [31:0]       tbl_rdata_seed
);

  // HANDSHAKE BETWEEN THE CLOCK DOMAINS
  logic        req;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_write;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        core_reset;

  // APB SIDE
  kfit_apb_slave u_slave (
    .pclk        (pclk),
    .prst        (prst),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .req         (req),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_write   (req_write),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error),
    .core_reset  (core_reset)
  );

  // CORE SIDE
  kfit_regs_core #(
    .LANES            (LANES),
    .CAP              (CAP)
  ) u_core (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .req              (req),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_write        (req_write),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_error        (ack_error),
    .core_reset       (core_reset),
    .run              (run),
    .qmin             (qmin),
    .act_lo           (act_lo),
    .act_hi           (act_hi),
    .act_km           (act_km),
    .act_invm         (act_invm),
    .busy             (busy),
    .inc_events       (inc_events),
    .inc_drop_early   (inc_drop_early),
    .inc_drop_idle    (inc_drop_idle),
    .inc_overflow     (inc_overflow),
    .inc_triplet      (inc_triplet),
    .tbl_rd           (tbl_rd),
    .tbl_wr           (tbl_wr),
    .tbl_sel          (tbl_sel),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata_event  (tbl_rdata_event),
    .tbl_rdata_pair   (tbl_rdata_pair),
    .tbl_rdata_seed   (tbl_rdata_seed)
  );

endmodule
