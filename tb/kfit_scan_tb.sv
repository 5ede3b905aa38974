module kfit_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_PERIOD = 5.0;           // 100 MHz shift on both clocks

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

  // SETTINGS
  int         cycles;
  logic [7:0] on_pclk;
  int         log_file;
  string      log_name;
  bit         running;

  // CLOCKS
  // pclk edges fall on odd picoseconds and clk edges on even ones, so the two never coincide.
  initial begin
    clk = 1'b0;
    forever #HALF_PERIOD clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #2.501;
    forever #HALF_PERIOD pclk = ~pclk;
  end

  // PATTERN
  // One 32-bit Galois LFSR a chain, each from its own seed, stepped on its own clock.
  logic [31:0] lfsr [8];

  function automatic logic [31:0] lfsr_step(input logic [31:0] value);
    return {1'b0, value[31:1]} ^ (value[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial
    for (int chain = 0; chain < 8; chain++)
      lfsr[chain] = 32'h1D87_2B41 ^ (32'(chain + 1) * 32'h9E37_79B9);

  // SHIFT
  // At its falling edge each domain samples scan_out, presents its next bits and logs both, so
  // a bit logged in cycle t returns in cycle t + length.
  int clk_cycle;
  int pclk_cycle;

  task automatic shift_cycle(input logic [7:0] chains, input string domain, input int cycle);
    logic [7:0] seen;
    seen = scan_out & chains;
    for (int chain = 0; chain < 8; chain++)
      if (chains[chain]) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
      end
    $fdisplay(log_file, "%s %0d %b %b", domain, cycle, scan_in & chains, seen);
  endtask

  always @(negedge clk)
    if (running && clk_cycle < cycles) begin
      shift_cycle(~on_pclk, "clk", clk_cycle);
      clk_cycle++;
    end

  always @(negedge pclk)
    if (running && pclk_cycle < cycles) begin
      shift_cycle(on_pclk, "pclk", pclk_cycle);
      pclk_cycle++;
    end

  // TEST MODE
  // Shift mode holds scan_mode and scan_en high and both resets released throughout.
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    obj_valid = 1'b0;
    obj_sof = 1'b0;
    obj_data = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    clk_cycle = 0;
    pclk_cycle = 0;
    running = 1'b0;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pclk_chains=%h", on_pclk)
        || !$value$plusargs("log=%s", log_name)) begin
      $display("SCAN-SHIFT FAIL: +cycles, +pclk_chains and +log are needed");
      $fatal(1);
    end
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $display("SCAN-SHIFT FAIL: cannot write %s", log_name);
      $fatal(1);
    end
    running = 1'b1;

    fork
      wait (clk_cycle == cycles && pclk_cycle == cycles);
      #((cycles + 10) * 2.0 * HALF_PERIOD);
    join_any
    if (clk_cycle != cycles || pclk_cycle != cycles) begin
      $display("SCAN-SHIFT FAIL: watchdog after %0d cycles", cycles + 10);
      $fatal(1);
    end
    $fclose(log_file);
    $display("SCAN-SHIFT DONE: %0d cycles on each clock", cycles);
    $finish;
  end

endmodule
