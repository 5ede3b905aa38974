// Shared sizes and event schedule of the kinematic fit engine.
package kfit_pkg;

  // OBJECTS AND PAIRS
  localparam int MAX_OBJECTS = 12;
  localparam int NUM_PAIRS = 66;
  localparam int MAX_TRIPLETS = 56;
  localparam int CAPTURE_CYCLES = 16;
  localparam int MIN_EVENT_GAP = 88;

  // FORMATS
  localparam int ET_W = 12;
  localparam int ETA_W = 9;
  localparam int PHI_W = 9;
  localparam int SIGMA_W = 16;
  localparam int B_W = 16;
  localparam int M2_W = 24;
  localparam int RATIO_W = 18;
  localparam int SCALE_W = 18;
  localparam int WEIGHT_W = 17;
  localparam int W12_W = 16;
  localparam int INVM_W = 19;
  localparam int KM_W = 5;
  localparam int CHI2_W = 16;
  localparam int CODE_W = 11;
  localparam int MASS_W = 16;
  localparam logic [M2_W-1:0] M2_FLOOR = 24'd16;

  // EVENT SCHEDULE, cycles after the accepted obj_sof edge
  localparam int PAIR_START = 16;
  localparam int PAIR_DEPTH = 8;
  localparam int GEN_START = 90;
  localparam int GEN_DEPTH = 16;
  localparam int LOOP_CYCLES = 16;
  localparam int LAPS = 3;
  localparam int TAIL_DEPTH = 10;
  localparam int COPY_CYCLE = 240;
  localparam int LATENCY = 252;

  // One lane holds its results before the copy only up to 27 triplets an event.
  function automatic int triplet_cap(input int lanes);
    if (lanes == 1)
      return 27;
    return MAX_TRIPLETS;
  endfunction

  // TABLE SELECT CODES
  localparam logic [2:0] TAB_JET = 3'd0;
  localparam logic [2:0] TAB_ELE = 3'd1;
  localparam logic [2:0] TAB_MUON = 3'd2;
  localparam logic [2:0] TAB_COSH = 3'd3;
  localparam logic [2:0] TAB_COS = 3'd4;
  localparam logic [2:0] TAB_SEED = 3'd5;
  localparam int TABLE_READ_CYCLES = 4;

  // REGISTER RESET VALUES
  localparam logic [M2_W-1:0] RES_MSQ_RESET = 24'h0207B3;
  localparam logic [M2_W-1:0] WIN_LO_RESET = 24'h013880;
  localparam logic [M2_W-1:0] WIN_HI_RESET = 24'h030D40;

endpackage
