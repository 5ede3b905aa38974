module icarus_reset_x;
  timeunit 1ns;
  timeprecision 1ps;

  import kfit_pkg::*;

  localparam int WATCH_CYCLES = 400;          // clk cycles watched after both resets end
  localparam int APB_TIMEOUT = 200;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        obj_valid;
  logic        obj_sof;
  logic [63:0] obj_data;
  logic        cand_valid;
  logic [63:0] cand_data;
  logic        pclk;
  logic        presetn;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  kfit dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .obj_valid  (obj_valid),
    .obj_sof    (obj_sof),
    .obj_data   (obj_data),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #0.568 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #0.307;
    forever #5.0 pclk = ~pclk;
  end

  // CHECKS
  int failures;
  bit watching;

  task automatic fail(input string text);
    failures++;
    if (failures <= 10)
      $display("X-CHECK %s at %0.3f ns", text, $realtime);
  endtask

  always @(negedge clk)
    if (watching) begin
      if ($isunknown(cand_valid))
        fail("cand_valid is X or Z");
      if ($isunknown(scan_out))
        fail("scan_out is X or Z");
      if (cand_valid !== 1'b1 && cand_data !== 64'd0)
        fail($sformatf("cand_data is %h with cand_valid low", cand_data));
    end

  always @(negedge pclk)
    if (watching) begin
      if ($isunknown(pready))
        fail("pready is X or Z");
      if ($isunknown(pslverr))
        fail("pslverr is X or Z");
    end

  // CTRL read, inputs driven at falling pclk edges
  task automatic read_ctrl();
    int waited;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 16'h0004;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (pready !== 1'b1 && waited < APB_TIMEOUT) begin
      @(negedge pclk);
      waited++;
    end
    if (pready !== 1'b1)
      fail("CTRL read got no pready");
    else if (pslverr !== 1'b0)
      fail($sformatf("CTRL read ended with pslverr %b", pslverr));
    else if ($isunknown(prdata))
      fail($sformatf("CTRL read returned %h", prdata));
    else if (prdata[0] !== 1'b0)
      fail($sformatf("CTRL.run reads %b", prdata[0]));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin
    failures = 0;
    watching = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    obj_valid = 1'b0;
    obj_sof = 1'b0;
    obj_data = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // both resets at twice their minimum length, released apart
    #80.0;
    rst_n = 1'b1;
    #7.0;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    #1.0;
    watching = 1'b1;

    read_ctrl();
    repeat (WATCH_CYCLES) @(negedge clk);
    watching = 1'b0;

    if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
