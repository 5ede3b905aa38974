// Combination generator that issues the triplets of an event to free lane slots.
module kfit_comb
  import kfit_pkg::*;
#(
  parameter int LANES = 2,
  parameter int CAP = MAX_TRIPLETS
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     gen_start,
  input  logic                                     gen_half,
  input  logic [1:0][MAX_OBJECTS-1:0][ET_W-1:0]    obj_et,
  input  logic [1:0][MAX_OBJECTS-1:0][SIGMA_W-1:0] obj_sigma,
  input  logic [1:0][MAX_OBJECTS-1:0][B_W-1:0]     obj_b,
  input  logic [1:0][MAX_OBJECTS-1:0]              obj_mask,
  input  logic [1:0][KM_W-1:0]                     evt_km,
  input  logic [1:0][INVM_W-1:0]                   evt_invm,
  input  logic [1:0][NUM_PAIRS-1:0][M2_W-1:0]      pair_m2,
  input  logic [1:0][NUM_PAIRS-1:0]                pair_win,
  output logic [LANES-1:0]                         tri_valid,
  output logic [RATIO_W-1:0]                       tri_r0,
  output logic [WEIGHT_W-1:0]                      tri_w1,
  output logic [W12_W-1:0]                         tri_w12,
  output logic [B_W-1:0]                           tri_b1,
  output logic [B_W-1:0]                           tri_b2,
  output logic [M2_W-1:0]                          tri_m12,
  output logic [M2_W-1:0]                          tri_m13,
  output logic [M2_W-1:0]                          tri_m23,
  output logic [CODE_W-1:0]                        tri_code,
  output logic                                     inc_triplet
);

  localparam int PAIR_W = $clog2(NUM_PAIRS);
  localparam int OBJECT_W = $clog2(MAX_OBJECTS);
  localparam int COUNT_W = $clog2(CAP + 1);
  localparam int BOARD_DEPTH = (LAPS - 1) * LOOP_CYCLES;
  localparam int RATIO_SHIFT = 27;

  // A triplet is decided at the edge after gen_start at the earliest and its
  // flops reach the outputs at stage OUT, so a lane samples it GEN_DEPTH edges
  // after gen_start. kfit_comb_weight is built for exactly this depth.
  localparam int OUT = GEN_DEPTH - 2;
  localparam int READ = OUT - 3;
  localparam int INDEX = READ - 1;

  // The last triplet must reach its lane by edge 2 * MIN_EVENT_GAP + GEN_DEPTH
  // after obj_sof, so no triplet may wait past this many edges after gen_start.
  localparam int LAST_DECISION = 2 * MIN_EVENT_GAP + 1 - GEN_START;

  function automatic logic [PAIR_W-1:0] pair_number(
    input logic [OBJECT_W-1:0] lower,
    input logic [OBJECT_W-1:0] upper
  );
    return PAIR_W'(int'(upper) * (int'(upper) - 1) / 2 + int'(lower));
  endfunction

  function automatic logic [PAIR_W-1:0] pair_index(input logic [NUM_PAIRS-1:0] onehot);
    pair_index = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_index |= onehot[pair] ? PAIR_W'(pair) : '0;
    end
  endfunction

  function automatic logic [OBJECT_W-1:0] object_index(input logic [MAX_OBJECTS-1:0] onehot);
    object_index = '0;
    for (int object = 0; object < MAX_OBJECTS; object++) begin
      object_index |= onehot[object] ? OBJECT_W'(object) : '0;
    end
  endfunction

  // PAIR SCAN
  logic                      current_valid;
  logic                      current_half;
  logic [PAIR_W-1:0]         current_pair;
  logic [OBJECT_W-1:0]       current_lower;
  logic [OBJECT_W-1:0]       current_upper;
  logic [MAX_OBJECTS-1:0]    current_thirds;
  logic [SIGMA_W-1:0]        current_sigma_1;
  logic [SIGMA_W-1:0]        current_sigma_2;
  logic [ET_W-1:0]           current_et_1;
  logic [ET_W-1:0]           current_et_2;
  logic [B_W-1:0]            current_b1;
  logic [B_W-1:0]            current_b2;
  logic [NUM_PAIRS-1:0]      remaining;
  logic                      scan_half;
  logic [NUM_PAIRS-1:0]      scan_source;
  logic [NUM_PAIRS-1:0]      scan_first;
  logic [MAX_OBJECTS-1:0]    first_lower;
  logic [MAX_OBJECTS-1:0]    first_upper;
  logic [SIGMA_W-1:0]        first_sigma_1;
  logic [SIGMA_W-1:0]        first_sigma_2;
  logic [ET_W-1:0]           first_et_1;
  logic [ET_W-1:0]           first_et_2;
  logic [B_W-1:0]            first_b1;
  logic [B_W-1:0]            first_b2;
  logic                      load;

  assign scan_half = gen_start ? gen_half : current_half;
  assign scan_source = gen_start ? pair_win[gen_half] : remaining;

  // The pairs of one upper object are contiguous, so the lowest window pair
  // is the lowest pair of the lowest row that holds one.
  logic [MAX_OBJECTS-1:0]                  row_any;
  logic [MAX_OBJECTS-1:0][MAX_OBJECTS-1:0] row_first;

  assign row_any[0] = 1'b0;
  assign row_first[0] = '0;

  for (genvar upper = 1; upper < MAX_OBJECTS; upper++) begin : g_row
    localparam int BASE = upper * (upper - 1) / 2;

    assign row_any[upper] = |scan_source[BASE +: upper];
    assign row_first[upper][MAX_OBJECTS-1:upper] = '0;

    kfit_comb_scan #(
      .WIDTH  (upper)
    ) u_row (
      .bits   (scan_source[BASE +: upper]),
      .first  (row_first[upper][upper-1:0])
    );

    for (genvar lower = 0; lower < upper; lower++) begin : g_pair
      assign scan_first[BASE+lower] = first_upper[upper] & row_first[upper][lower];
    end
  end

  kfit_comb_scan #(
    .WIDTH  (MAX_OBJECTS)
  ) u_rows (
    .bits   (row_any),
    .first  (first_upper)
  );

  always_comb begin
    first_lower = '0;
    for (int upper = 1; upper < MAX_OBJECTS; upper++) begin
      first_lower |= row_first[upper] & {MAX_OBJECTS{first_upper[upper]}};
    end
  end

  // operands of the next pair
  logic [MAX_OBJECTS-1:0][SIGMA_W-1:0] half_sigma;
  logic [MAX_OBJECTS-1:0][ET_W-1:0]    half_et;
  logic [MAX_OBJECTS-1:0][B_W-1:0]     half_b;

  assign half_sigma = obj_sigma[scan_half];
  assign half_et = obj_et[scan_half];
  assign half_b = obj_b[scan_half];

  always_comb begin
    first_sigma_1 = '0;
    first_sigma_2 = '0;
    first_et_1 = '0;
    first_et_2 = '0;
    first_b1 = '0;
    first_b2 = '0;
    for (int object = 0; object < MAX_OBJECTS; object++) begin
      first_sigma_1 |= half_sigma[object] & {SIGMA_W{first_lower[object]}};
      first_sigma_2 |= half_sigma[object] & {SIGMA_W{first_upper[object]}};
      first_et_1 |= half_et[object] & {ET_W{first_lower[object]}};
      first_et_2 |= half_et[object] & {ET_W{first_upper[object]}};
      first_b1 |= half_b[object] & {B_W{first_lower[object]}};
      first_b2 |= half_b[object] & {B_W{first_upper[object]}};
    end
  end

  // DECISION
  logic [MAX_OBJECTS-1:0]  third_first;
  logic [MAX_OBJECTS-1:0]  third_rest;
  logic [COUNT_W-1:0]      issued;
  logic                    pending;
  logic [LANES-1:0]        lane_free;
  logic [LANES-1:0]        lane_pick;
  logic                    issue;
  logic                    advance;

  assign third_first = current_thirds & (~current_thirds + 1'b1);
  assign third_rest = current_thirds & ~third_first;
  assign pending = current_valid & (current_thirds != '0) & (issued != COUNT_W'(CAP));
  assign issue = pending & (lane_free != '0);

  // A pair without a third object occurs only with two objects in the event,
  // and is dropped without a triplet.
  assign advance = current_valid & (issue ? (third_rest == '0) : (current_thirds == '0));
  assign load = gen_start | advance;

  always_comb begin
    lane_pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        lane_pick = LANES'(1) << lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (load) begin
      current_valid <= scan_source != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
    end else if (gen_start) begin
      issued <= '0;
    end else if (issue) begin
      issued <= issued + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_start) begin
      current_half <= gen_half;
    end
    if (load) begin
      remaining <= scan_source & ~scan_first;
      current_pair <= pair_index(scan_first);
      current_lower <= object_index(first_lower);
      current_upper <= object_index(first_upper);
      current_thirds <= obj_mask[scan_half] & ~first_lower & ~first_upper;
      current_sigma_1 <= first_sigma_1;
      current_sigma_2 <= first_sigma_2;
      current_et_1 <= first_et_1;
      current_et_2 <= first_et_2;
      current_b1 <= first_b1;
      current_b2 <= first_b2;
    end else if (issue) begin
      current_thirds <= third_rest;
    end
  end

  // LANE SLOTS
  // board[lane][n] is set when the lane took a triplet decided n + 1 edges ago.
  // A slot stays busy for LAPS rounds of LOOP_CYCLES, so the decisions one and
  // two rounds back block it.
  logic [LANES-1:0][BOARD_DEPTH-1:0] board;
  logic [LANES-1:0][BOARD_DEPTH-1:0] board_next;

  function automatic logic [BOARD_DEPTH-1:0] blocking_taps();
    blocking_taps = '0;
    for (int round = 1; round < LAPS; round++) begin
      blocking_taps[round*LOOP_CYCLES-1] = 1'b1;
    end
  endfunction

  localparam logic [BOARD_DEPTH-1:0] BLOCKING = blocking_taps();

  for (genvar lane = 0; lane < LANES; lane++) begin : g_board
    assign lane_free[lane] = (board[lane] & BLOCKING) == '0;
    assign board_next[lane] = {board[lane][BOARD_DEPTH-2:0], issue & lane_pick[lane]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      board <= '0;
    end else begin
      board <= board_next;
    end
  end

  // RESCALE WEIGHTS
  // The weights follow the pair held in the cycle of the decision, so they
  // line up with the triplet at stage OUT without a valid bit.
  kfit_comb_weight u_weight (
    .clk      (clk),
    .sigma_1  (current_sigma_1),
    .sigma_2  (current_sigma_2),
    .et_1     (current_et_1),
    .et_2     (current_et_2),
    .w1       (tri_w1),
    .w12      (tri_w12)
  );

  // TRIPLET PIPELINE
  logic [OUT:0][LANES-1:0]     lane_at;
  logic [OUT:0][CODE_W-1:0]    code_at;
  logic [OUT:0][B_W-1:0]       b1_at;
  logic [OUT:0][B_W-1:0]       b2_at;
  logic [OUT-1:0]              half_at;
  logic [INDEX-1:0][OBJECT_W-1:0] lower_at;
  logic [INDEX-1:0][OBJECT_W-1:0] upper_at;
  logic [PAIR_W-1:0]           pair_13;
  logic [PAIR_W-1:0]           pair_23;
  logic [OUT:READ][M2_W-1:0]   m12_at;
  logic [OUT:READ][M2_W-1:0]   m13_at;
  logic [OUT:READ][M2_W-1:0]   m23_at;
  logic [OBJECT_W-1:0]         third;
  logic [OBJECT_W-1:0]         lower;
  logic [OBJECT_W-1:0]         upper;
  logic [NUM_PAIRS-1:0][M2_W-1:0] bank;

  // The three table ports read at one stage, so they share one half select.
  assign third = code_at[INDEX-1][OBJECT_W-1:0];
  assign lower = lower_at[INDEX-1];
  assign upper = upper_at[INDEX-1];
  assign bank = pair_m2[half_at[INDEX]];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_at <= '0;
      inc_triplet <= 1'b0;
    end else begin
      lane_at[0] <= issue ? lane_pick : '0;
      for (int stage = 1; stage <= OUT; stage++) begin
        lane_at[stage] <= lane_at[stage-1];
      end
      inc_triplet <= lane_at[OUT-1] != '0;
    end
  end

  always_ff @(posedge clk) begin
    code_at[0] <= {current_pair, object_index(third_first)};
    half_at[0] <= current_half;
    lower_at[0] <= current_lower;
    upper_at[0] <= current_upper;
    b1_at[0] <= current_b1;
    b2_at[0] <= current_b2;
    for (int stage = 1; stage <= OUT; stage++) begin
      code_at[stage] <= code_at[stage-1];
      b1_at[stage] <= b1_at[stage-1];
      b2_at[stage] <= b2_at[stage-1];
    end
    for (int stage = 1; stage < OUT; stage++) begin
      half_at[stage] <= half_at[stage-1];
    end
    for (int stage = 1; stage < INDEX; stage++) begin
      lower_at[stage] <= lower_at[stage-1];
      upper_at[stage] <= upper_at[stage-1];
    end

    // pair table reads
    pair_13 <= third < lower ? pair_number(third, lower) : pair_number(lower, third);
    pair_23 <= third < upper ? pair_number(third, upper) : pair_number(upper, third);
    m12_at[READ] <= bank[code_at[INDEX][CODE_W-1:OBJECT_W]];
    m13_at[READ] <= bank[pair_13];
    m23_at[READ] <= bank[pair_23];
    for (int stage = READ + 1; stage <= OUT; stage++) begin
      m12_at[stage] <= m12_at[stage-1];
      m13_at[stage] <= m13_at[stage-1];
      m23_at[stage] <= m23_at[stage-1];
    end
  end

  // RATIO
  // km and invm are copied at gen_start into a slot per half, because the
  // event buffer may refill its own at edge 176 while the last triplets of the
  // event still need them here.
  logic [1:0][KM_W-1:0]             km_copy;
  logic [1:0][INVM_W-1:0]           invm_copy;
  logic [INVM_W-1:0]                invm_read;
  logic [M2_W+INVM_W-1:0]           ratio_product;
  logic [M2_W+INVM_W-1:0]           ratio_scaled;
  logic [RATIO_W-1:0]               ratio;

  always_ff @(posedge clk) begin
    if (gen_start) begin
      km_copy[gen_half] <= evt_km[gen_half];
      invm_copy[gen_half] <= evt_invm[gen_half];
    end
    invm_read <= invm_copy[half_at[INDEX]];
  end

  kfit_mul #(
    .A_W  (M2_W),
    .B_W  (INVM_W)
  ) u_ratio (
    .clk  (clk),
    .a    (m12_at[READ]),
    .b    (invm_read),
    .p    (ratio_product)
  );

  assign ratio_scaled = ratio_product >> (KM_W'(RATIO_SHIFT) - km_copy[half_at[OUT-1]]);

  always_ff @(posedge clk) begin
    if (ratio_scaled[M2_W+INVM_W-1:RATIO_W] != '0) begin
      ratio <= '1;
    end else if (ratio_scaled[RATIO_W-1:0] == '0) begin
      ratio <= RATIO_W'(1);
    end else begin
      ratio <= ratio_scaled[RATIO_W-1:0];
    end
  end

  // OUTPUTS
  assign tri_valid = lane_at[OUT];
  assign tri_code = code_at[OUT];
  assign tri_b1 = b1_at[OUT];
  assign tri_b2 = b2_at[OUT];
  assign tri_m12 = m12_at[OUT];
  assign tri_m13 = m13_at[OUT];
  assign tri_m23 = m23_at[OUT];
  assign tri_r0 = ratio;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) $onehot0(tri_valid));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot_check
    for (genvar round = 1; round < LAPS; round++) begin : g_round
      assert property (@(posedge clk) disable iff (rst)
        !(tri_valid[lane] && $past(tri_valid[lane], round * LOOP_CYCLES)));
    end
  end

  assert property (@(posedge clk) disable iff (rst) !($past(gen_start, LAST_DECISION + 1) && pending));

endmodule
