// Rescale weights of a pair from the resolutions and energies of its two objects.
module kfit_comb_weight
  import kfit_pkg::*;
(
  input  logic                clk,
  input  logic [SIGMA_W-1:0]  sigma_1,
  input  logic [SIGMA_W-1:0]  sigma_2,
  input  logic [ET_W-1:0]     et_1,
  input  logic [ET_W-1:0]     et_2,
  output logic [WEIGHT_W-1:0] w1,
  output logic [W12_W-1:0]    w12
);

  // Stage numbers count edges from the one that samples the inputs. The
  // outputs are flops of stage 14, so they follow the inputs by 15 edges.

  localparam int SPREAD_W = SIGMA_W + ET_W;
  localparam int NORM_W = 18;
  localparam int SUM_W = 19;
  localparam int SEED_W = 17;
  localparam logic [WEIGHT_W-1:0] ONE = WEIGHT_W'(65536);
  localparam logic [WEIGHT_W-1:0] HALF = WEIGHT_W'(32768);

  function automatic logic [4:0] leading_zeros(input logic [SPREAD_W-1:0] value);
    leading_zeros = 5'(SPREAD_W);
    for (int n = 0; n < SPREAD_W; n++) begin
      if (value[n]) begin
        leading_zeros = 5'(SPREAD_W - 1 - n);
      end
    end
  endfunction

  // SPREADS, stages 0 and 1
  logic [SPREAD_W-1:0] spread_1;
  logic [SPREAD_W-1:0] spread_2;

  kfit_mul #(
    .A_W  (SIGMA_W),
    .B_W  (ET_W)
  ) u_spread_1 (
    .clk  (clk),
    .a    (sigma_1),
    .b    (et_2),
    .p    (spread_1)
  );

  kfit_mul #(
    .A_W  (SIGMA_W),
    .B_W  (ET_W)
  ) u_spread_2 (
    .clk  (clk),
    .a    (sigma_2),
    .b    (et_1),
    .p    (spread_2)
  );

  // NORMALIZE, stage 2
  logic [4:0]          norm_shift;
  logic [SPREAD_W-1:0] shifted_1;
  logic [SPREAD_W-1:0] shifted_2;
  logic [NORM_W-1:0]   norm_1;
  logic [NORM_W-1:0]   norm_2;

  assign norm_shift = leading_zeros(spread_1 | spread_2);
  assign shifted_1 = spread_1 << norm_shift;
  assign shifted_2 = spread_2 << norm_shift;

  always_ff @(posedge clk) begin
    norm_1 <= shifted_1[SPREAD_W-1 -: NORM_W];
    norm_2 <= shifted_2[SPREAD_W-1 -: NORM_W];
  end

  // SQUARES, stages 3 and 4
  logic [2*NORM_W-1:0] square_1;
  logic [2*NORM_W-1:0] square_2;
  logic [NORM_W-1:0]   power_1;
  logic [NORM_W-1:0]   power_2;

  kfit_mul #(
    .A_W  (NORM_W),
    .B_W  (NORM_W)
  ) u_square_1 (
    .clk  (clk),
    .a    (norm_1),
    .b    (norm_1),
    .p    (square_1)
  );

  kfit_mul #(
    .A_W  (NORM_W),
    .B_W  (NORM_W)
  ) u_square_2 (
    .clk  (clk),
    .a    (norm_2),
    .b    (norm_2),
    .p    (square_2)
  );

  assign power_1 = square_1[2*NORM_W-1 -: NORM_W];
  assign power_2 = square_2[2*NORM_W-1 -: NORM_W];

  // SUM AND SEED, stage 5
  // The larger power is at least 2^16, so the sum needs a shift of 0 to 2.
  // The shift and the seed address then depend on sum bits 18:10 only, so
  // those are formed for both carries out of bits 9:0 and picked late.
  localparam int LOW_W = 10;
  localparam int HIGH_W = SUM_W - LOW_W;

  logic [LOW_W:0]                   sum_low;
  logic [1:0][HIGH_W-1:0]           sum_high;
  logic [1:0][1:0]                  lead;
  logic [1:0][HIGH_W-1:0]           high_norm;
  logic [1:0][5:0]                  address;
  logic [1:0][SEED_W-1:0]           seed;
  logic                             carry_low;
  logic [SUM_W-1:0]                 sum;
  logic [SUM_W-1:0]                 sum_5;
  logic [9:5][SEED_W-1:0]           seed_at;
  logic [10:5][SUM_W-1:0]           part_at;

  assign sum_low = (LOW_W+1)'(power_1[LOW_W-1:0]) + (LOW_W+1)'(power_2[LOW_W-1:0]);
  assign carry_low = sum_low[LOW_W];

  for (genvar carry = 0; carry < 2; carry++) begin : g_carry
    assign sum_high[carry] = HIGH_W'(power_1[NORM_W-1:LOW_W]) + HIGH_W'(power_2[NORM_W-1:LOW_W]) + HIGH_W'(carry);
    assign lead[carry] = sum_high[carry][HIGH_W-1] ? 2'd0 : (sum_high[carry][HIGH_W-2] ? 2'd1 : 2'd2);
    assign high_norm[carry] = sum_high[carry] << lead[carry];
    assign address[carry] = high_norm[carry][HIGH_W-2 -: 6];

    kfit_comb_seed u_seed (
      .address  (address[carry]),
      .seed     (seed[carry])
    );
  end

  assign sum = {sum_high[carry_low], sum_low[LOW_W-1:0]};

  always_ff @(posedge clk) begin
    sum_5 <= sum << lead[carry_low];
    seed_at[5] <= seed[carry_low];
    part_at[5] <= SUM_W'(power_1) << lead[carry_low];
  end

  // NEWTON STEP, stages 6 to 9
  // y = (sum_5 * seed) >> 18 stays within 2^17 +- 2^10 for every normalized
  // sum, so 2^18 - y never clips and equals ~y + 1 on 18 bits. The multiplier
  // takes ~y, and the missing seed is added back after it.
  logic [SUM_W+SEED_W-1:0] estimate;
  logic [NORM_W-1:0]       error;
  logic [NORM_W+SEED_W-1:0] recip_low;

  kfit_mul #(
    .A_W  (SUM_W),
    .B_W  (SEED_W)
  ) u_estimate (
    .clk  (clk),
    .a    (sum_5),
    .b    (seed_at[5]),
    .p    (estimate)
  );

  assign error = ~estimate[SUM_W+SEED_W-1 -: NORM_W];

  kfit_mul #(
    .A_W  (NORM_W),
    .B_W  (SEED_W)
  ) u_recip (
    .clk  (clk),
    .a    (error),
    .b    (seed_at[7]),
    .p    (recip_low)
  );

  // WEIGHT PRODUCT, stages 10 and 11
  // g1 = (recip_low >> 17) + carry, where the carry is 0 or 1 and g1 < 2^17
  // for every seed, so sat18 never acts. The carry term is added after the
  // multiplier as carry * part.
  logic [SEED_W:0]                carry_sum;
  logic                           carry_10;
  logic [SUM_W+SEED_W-1:0]        weight_raw;
  logic [SUM_W-1:0]               carry_part;

  assign carry_sum = (SEED_W+1)'(recip_low[SEED_W-1:0]) + (SEED_W+1)'(seed_at[9]);

  kfit_mul #(
    .A_W  (SUM_W),
    .B_W  (SEED_W)
  ) u_weight (
    .clk  (clk),
    .a    (part_at[9]),
    .b    (recip_low[2*SEED_W-1:SEED_W]),
    .p    (weight_raw)
  );

  always_ff @(posedge clk) begin
    carry_10 <= carry_sum[SEED_W];
    carry_part <= carry_10 ? part_at[10] : '0;
  end

  // WEIGHTS, stage 12
  // An empty sum marks the case of both spreads at zero. The weight never
  // exceeds 65536 because the power is at most the sum, so min() drops out.
  logic [11:6]               both_zero;
  logic [SUM_W+SEED_W-1:0]   weight_sum;
  logic [WEIGHT_W-1:0]       weight_1;
  logic [14:12][WEIGHT_W-1:0] w1_at;
  logic [WEIGHT_W-1:0]       w2_q;

  assign weight_sum = weight_raw + (SUM_W+SEED_W)'(carry_part);
  assign weight_1 = weight_sum[SUM_W+SEED_W-1 -: WEIGHT_W];

  always_ff @(posedge clk) begin
    if (both_zero[11]) begin
      w1_at[12] <= HALF;
      w2_q <= HALF;
    end else begin
      w1_at[12] <= weight_1;
      w2_q <= ONE - weight_1;
    end
  end

  // PRODUCT OF WEIGHTS, stages 13 and 14
  logic [2*WEIGHT_W-1:0] weight_12;

  kfit_mul #(
    .A_W  (WEIGHT_W),
    .B_W  (WEIGHT_W)
  ) u_weight_12 (
    .clk  (clk),
    .a    (w1_at[12]),
    .b    (w2_q),
    .p    (weight_12)
  );

  // DELAYS
  always_ff @(posedge clk) begin
    both_zero[6] <= ~sum_5[SUM_W-1];
    for (int stage = 7; stage <= 11; stage++) begin
      both_zero[stage] <= both_zero[stage-1];
    end
    for (int stage = 6; stage <= 9; stage++) begin
      seed_at[stage] <= seed_at[stage-1];
    end
    for (int stage = 6; stage <= 10; stage++) begin
      part_at[stage] <= part_at[stage-1];
    end
    for (int stage = 13; stage <= 14; stage++) begin
      w1_at[stage] <= w1_at[stage-1];
    end
  end

  assign w1 = w1_at[14];
  assign w12 = weight_12[2*W12_W-1:W12_W];

endmodule
