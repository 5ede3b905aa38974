// Mass-constrained kinematic fit engine, one of four behind the crossing demultiplexer.
module kfit
  import kfit_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        obj_valid,
  input  logic        obj_sof,
  input  logic [63:0] obj_data,
  output logic        cand_valid,
  output logic [63:0] cand_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CAP = triplet_cap(LANES);

  // RESETS
  logic rst;
  logic prst;

  kfit_reset_sync u_rst_core (
    .clk     (clk),
    .pin_n   (rst_n),
    .rst     (rst)
  );

  kfit_reset_sync u_rst_apb (
    .clk     (pclk),
    .pin_n   (presetn),
    .rst     (prst)
  );

  // REGISTER FILE
  logic              run;
  logic [3:0]        qmin;
  logic [M2_W-1:0]   act_lo;
  logic [M2_W-1:0]   act_hi;
  logic [KM_W-1:0]   act_km;
  logic [INVM_W-1:0] act_invm;
  logic              tbl_rd;
  logic              tbl_wr;
  logic [2:0]        tbl_sel;
  logic [7:0]        tbl_addr;
  logic [31:0]       tbl_wdata;
  logic [31:0]       tbl_rdata_event;
  logic [31:0]       tbl_rdata_pair;
  logic [31:0]       tbl_rdata_seed;
  logic              busy;
  logic              inc_events;
  logic              inc_drop_early;
  logic              inc_drop_idle;
  logic              inc_overflow;
  logic              inc_triplet;

  kfit_regs #(
    .LANES            (LANES),
    .CAP              (CAP)
  ) u_regs (
    .clk              (clk),
    .rst              (rst),
    .pclk             (pclk),
    .prst             (prst),
    .scan_en          (scan_en),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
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

  // EVENT SEQUENCER
  logic       seq_capture;
  logic [3:0] seq_slot;
  logic       seq_half;
  logic       seq_evt_start;
  logic       seq_pair_start;
  logic       seq_pair_half;
  logic       seq_gen_start;
  logic       seq_gen_half;
  logic       seq_copy;

  kfit_sequencer u_seq (
    .clk             (clk),
    .rst             (rst),
    .run             (run),
    .obj_valid       (obj_valid),
    .obj_sof         (obj_sof),
    .capture         (seq_capture),
    .slot            (seq_slot),
    .half            (seq_half),
    .evt_start       (seq_evt_start),
    .pair_start      (seq_pair_start),
    .pair_half       (seq_pair_half),
    .gen_start       (seq_gen_start),
    .gen_half        (seq_gen_half),
    .copy            (seq_copy),
    .busy            (busy),
    .inc_events      (inc_events),
    .inc_drop_early  (inc_drop_early),
    .inc_drop_idle   (inc_drop_idle),
    .inc_overflow    (inc_overflow)
  );

  // EVENT BUFFER
  logic [1:0][MAX_OBJECTS-1:0][ET_W-1:0]    obj_et;
  logic [1:0][MAX_OBJECTS-1:0][ETA_W-1:0]   obj_eta;
  logic [1:0][MAX_OBJECTS-1:0][PHI_W-1:0]   obj_phi;
  logic [1:0][MAX_OBJECTS-1:0][SIGMA_W-1:0] obj_sigma;
  logic [1:0][MAX_OBJECTS-1:0][B_W-1:0]     obj_b;
  logic [1:0][MAX_OBJECTS-1:0]              obj_mask;
  logic [1:0][M2_W-1:0]                     evt_lo;
  logic [1:0][M2_W-1:0]                     evt_hi;
  logic [1:0][KM_W-1:0]                     evt_km;
  logic [1:0][INVM_W-1:0]                   evt_invm;

  kfit_event u_event (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .obj_data   (obj_data),
    .capture    (seq_capture),
    .slot       (seq_slot),
    .half       (seq_half),
    .evt_start  (seq_evt_start),
    .qmin       (qmin),
    .act_lo     (act_lo),
    .act_hi     (act_hi),
    .act_km     (act_km),
    .act_invm   (act_invm),
    .obj_et     (obj_et),
    .obj_eta    (obj_eta),
    .obj_phi    (obj_phi),
    .obj_sigma  (obj_sigma),
    .obj_b      (obj_b),
    .obj_mask   (obj_mask),
    .evt_lo     (evt_lo),
    .evt_hi     (evt_hi),
    .evt_km     (evt_km),
    .evt_invm   (evt_invm),
    .tbl_rd     (tbl_rd),
    .tbl_wr     (tbl_wr),
    .tbl_sel    (tbl_sel),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (tbl_rdata_event)
  );

  // PAIR STAGE
  logic [1:0][NUM_PAIRS-1:0][M2_W-1:0] pair_m2;
  logic [1:0][NUM_PAIRS-1:0]           pair_win;

  kfit_pair u_pair (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .pair_start  (seq_pair_start),
    .pair_half   (seq_pair_half),
    .obj_et      (obj_et),
    .obj_eta     (obj_eta),
    .obj_phi     (obj_phi),
    .obj_mask    (obj_mask),
    .evt_lo      (evt_lo),
    .evt_hi      (evt_hi),
    .pair_m2     (pair_m2),
    .pair_win    (pair_win),
    .tbl_rd      (tbl_rd),
    .tbl_wr      (tbl_wr),
    .tbl_sel     (tbl_sel),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rdata   (tbl_rdata_pair)
  );

  // COMBINATION GENERATOR
  logic [LANES-1:0]    tri_valid;
  logic [RATIO_W-1:0]  tri_r0;
  logic [WEIGHT_W-1:0] tri_w1;
  logic [W12_W-1:0]    tri_w12;
  logic [B_W-1:0]      tri_b1;
  logic [B_W-1:0]      tri_b2;
  logic [M2_W-1:0]     tri_m12;
  logic [M2_W-1:0]     tri_m13;
  logic [M2_W-1:0]     tri_m23;
  logic [CODE_W-1:0]   tri_code;

  kfit_comb #(
    .LANES      (LANES),
    .CAP        (CAP)
  ) u_comb (
    .clk        (clk),
    .rst        (rst),
    .gen_start  (seq_gen_start),
    .gen_half   (seq_gen_half),
    .obj_et     (obj_et),
    .obj_sigma  (obj_sigma),
    .obj_b      (obj_b),
    .obj_mask   (obj_mask),
    .evt_km     (evt_km),
    .evt_invm   (evt_invm),
    .pair_m2    (pair_m2),
    .pair_win   (pair_win),
    .tri_valid  (tri_valid),
    .tri_r0     (tri_r0),
    .tri_w1     (tri_w1),
    .tri_w12    (tri_w12),
    .tri_b1     (tri_b1),
    .tri_b2     (tri_b2),
    .tri_m12    (tri_m12),
    .tri_m13    (tri_m13),
    .tri_m23    (tri_m23),
    .tri_code   (tri_code),
    .inc_triplet(inc_triplet)
  );

  // FIT LANES
  logic [LANES-1:0]                    res_valid;
  logic [LANES-1:0][CHI2_W-1:0]        res_chi2;
  logic [LANES-1:0][M2_W-1:0]          res_mp;
  logic [LANES-1:0][M2_W-1:0]          res_mt;
  logic [LANES-1:0][CODE_W-1:0]        res_code;
  logic [LANES-1:0][31:0]              seed_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    kfit_lane u_fit (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .scan_mode  (scan_mode),
      .in_valid   (tri_valid[lane]),
      .in_r0      (tri_r0),
      .in_w1      (tri_w1),
      .in_w12     (tri_w12),
      .in_b1      (tri_b1),
      .in_b2      (tri_b2),
      .in_m12     (tri_m12),
      .in_m13     (tri_m13),
      .in_m23     (tri_m23),
      .in_code    (tri_code),
      .res_valid  (res_valid[lane]),
      .res_chi2   (res_chi2[lane]),
      .res_mp     (res_mp[lane]),
      .res_mt     (res_mt[lane]),
      .res_code   (res_code[lane]),
      .tbl_rd     (tbl_rd),
      .tbl_wr     (tbl_wr),
      .tbl_sel    (tbl_sel),
      .tbl_addr   (tbl_addr),
      .tbl_wdata  (tbl_wdata),
      .tbl_rdata  (seed_rdata[lane])
    );
  end

  assign tbl_rdata_seed = seed_rdata[0];

  // SORTER AND OUTPUT
  logic [7:0] scan_tail;

  kfit_sort #(
    .LANES       (LANES)
  ) u_sort (
    .clk         (clk),
    .rst         (rst),
    .res_valid   (res_valid),
    .res_chi2    (res_chi2),
    .res_mp      (res_mp),
    .res_mt      (res_mt),
    .res_code    (res_code),
    .copy        (seq_copy),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data)
  );

  // SCAN OUTPUTS
  kfit_scan_tail u_scan_tail (
    .scan_tail  (scan_tail)
  );

  assign scan_out = scan_mode ? scan_tail : 8'h00;

endmodule
