// APB3 slave that carries each access to the core clock domain over a four-phase handshake.
module kfit_apb_slave (
  input  logic        pclk,
  input  logic        prst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic [13:0] req_addr,   // word address
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_reset
);

  logic ack_sync;
  logic core_reset_sync;
  logic waiting;
  logic start;
  logic answer;
  logic refuse;

  // CROSSINGS
  kfit_sync u_ack_sync (
    .clk  (pclk),
    .d    (ack),
    .q    (ack_sync)
  );

  kfit_sync u_core_reset_sync (
    .clk  (pclk),
    .d    (core_reset),
    .q    (core_reset_sync)
  );

  // ACCESS CONTROL
  // An access is taken in its access phase. The edge that completes it still
  // samples that phase, so a raised pready keeps it from opening a second request.
  assign waiting = psel & penable & ~pready & ~req;

  // The held request data must not move while the core may still sample it,
  // so no request opens during reset or before the last acknowledge is gone.
  assign start = waiting & ~prst & ~ack_sync & ~core_reset_sync;
  assign answer = req & ack_sync & ~core_reset_sync;
  assign refuse = core_reset_sync & (req | waiting);

  always_ff @(posedge pclk) begin
    if (prst) begin
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      req <= start | (req & ~ack_sync & ~core_reset_sync);
      pready <= answer | refuse;
      pslverr <= refuse | (answer & ack_error);
    end
  end

  // HELD REQUEST
  always_ff @(posedge pclk) begin
    if (start) begin
      req_addr <= paddr[15:2];
      req_wdata <= pwdata;
      req_write <= pwrite;
    end
  end

  // RESPONSE
  always_ff @(posedge pclk) begin
    if (answer) begin
      prdata <= ack_rdata;
    end
  end

endmodule
