// Sixteen-stage recursion ring of a fit lane, retiring one lap of one triplet per cycle.
module kfit_lane_loop
  import kfit_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic [RATIO_W-1:0]  in_r0,
  input  logic [WEIGHT_W-1:0] in_w1,
  input  logic [W12_W-1:0]    in_w12,
  output logic                head_valid,  // stage 0 holds a triplet
  output logic [1:0]          head_lap,
  output logic [5:0]          seed_addr,
  input  logic [RATIO_W-1:0]  seed,
  output logic                busy,        // stage 15 triplet goes round again at the next edge
  output logic                done,        // stage 15 triplet has run its last lap
  output logic [SCALE_W-1:0]  s1_out,
  output logic [SCALE_W-1:0]  s2_out
);

  localparam int LAST = LOOP_CYCLES - 1;
  localparam logic [1:0] LAST_LAP = 2'(LAPS - 1);
  localparam logic [SCALE_W-1:0] ONE_SCALE = 18'd65536;
  localparam logic [RATIO_W:0] ONE_RATIO = 19'd16384;
  localparam int V_W = WEIGHT_W + 3;  // v = w (c - 1) for any 17-bit weight
  localparam int SUM_W = 25;

  // RING OF TRIPLET STATE
  logic [LOOP_CYCLES-1:0]                valid_q;
  logic [LOOP_CYCLES-1:0][1:0]           lap_q;
  logic [LOOP_CYCLES-1:0][WEIGHT_W-1:0]  w1_q;
  logic [LOOP_CYCLES-1:0][W12_W-1:0]     w12_q;
  logic [LOOP_CYCLES-1:0][SCALE_W-1:0]   s1_q;
  logic [LOOP_CYCLES-1:0][SCALE_W-1:0]   s2_q;
  logic [LAST:11][RATIO_W-1:0]           r_next_q;
  logic [SCALE_W-1:0]                    s1_next;
  logic [SCALE_W-1:0]                    s2_next;

  assign busy = valid_q[LAST] & (lap_q[LAST] != LAST_LAP);
  assign done = valid_q[LAST] & (lap_q[LAST] == LAST_LAP);
  assign head_valid = valid_q[0];
  assign head_lap = lap_q[0];
  assign s1_out = s1_q[LAST];
  assign s2_out = s2_q[LAST];

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= '0;
    else
      valid_q <= {valid_q[LAST-1:0], in_valid | busy};
  end

  always_ff @(posedge clk) begin
    lap_q <= {lap_q[LAST-1:0], in_valid ? 2'd0 : lap_q[LAST] + 2'd1};
    w1_q <= {w1_q[LAST-1:0], in_valid ? in_w1 : w1_q[LAST]};
    w12_q <= {w12_q[LAST-1:0], in_valid ? in_w12 : w12_q[LAST]};
  end

  // The scales are replaced by their update, s1 at stage 13 and s2 at stage 14.
  always_ff @(posedge clk) begin
    s1_q <= {s1_q[LAST-1:13], s1_next, s1_q[11:0], in_valid ? ONE_SCALE : s1_q[LAST]};
    s2_q <= {s2_q[LAST-1:14], s2_next, s2_q[12:0], in_valid ? ONE_SCALE : s2_q[LAST]};
  end

  // STAGES 0 TO 5: RATIO
  logic [5:0][RATIO_W-1:0] r_q;

  always_ff @(posedge clk) begin
    r_q <= {r_q[4:0], in_valid ? in_r0 : r_next_q[LAST]};
  end

  // STAGES 0 TO 8: c - 1
  logic [RATIO_W:0] cm1;

  kfit_lane_recip u_recip (
    .clk        (clk),
    .r          (r_q[0]),
    .seed_addr  (seed_addr),
    .seed       (seed),
    .cm1        (cm1)
  );

  // STAGES 5 TO 8: u = w12 (1 - r)
  logic [RATIO_W:0]          om_q;
  logic [RATIO_W+W12_W:0]    u_prod;

  always_ff @(posedge clk) begin
    om_q <= ONE_RATIO - {1'b0, r_q[5]};
  end

  kfit_mul #(
    .A_W       (RATIO_W + 1),
    .B_W       (W12_W),
    .A_SIGNED  (1'b1)
  ) u_mul_u (
    .clk  (clk),
    .a    (om_q),
    .b    (w12_q[6]),
    .p    (u_prod)
  );

  // STAGES 8 TO 10: v1 AND u (c - 1)
  logic [RATIO_W+WEIGHT_W:0] v1_prod;
  logic [2*RATIO_W+1:0]      ru_prod;

  kfit_mul #(
    .A_W       (RATIO_W + 1),
    .B_W       (WEIGHT_W),
    .A_SIGNED  (1'b1)
  ) u_mul_v1 (
    .clk  (clk),
    .a    (cm1),
    .b    (w1_q[8]),
    .p    (v1_prod)
  );

  kfit_mul #(
    .A_W       (RATIO_W + 1),
    .B_W       (RATIO_W + 1),
    .A_SIGNED  (1'b1),
    .B_SIGNED  (1'b1)
  ) u_mul_ru (
    .clk  (clk),
    .a    (u_prod[RATIO_W+W12_W:16]),
    .b    (cm1),
    .p    (ru_prod)
  );

  // STAGE 10: NEXT RATIO
  // With c at most 1 whenever r is above 1, and u at most 16382, the new ratio
  // stays within 2 to 2^18 - 4, so the clamp to 1 and 2^18 - 1 is left out.
  always_ff @(posedge clk) begin
    r_next_q[11] <= ru_prod[RATIO_W+13:14] + RATIO_W'(ONE_RATIO);
    r_next_q[LAST:12] <= r_next_q[LAST-1:11];
  end

  // STAGE 10: v2 FROM v1
  // With w2 = 65536 - w1, v2 = floor(w2 (c - 1) / 2^16) equals c - 1 minus
  // the ceiling of w1 (c - 1) / 2^16, which saves the second multiplier.
  logic [RATIO_W:0]      cm1_d;
  logic [RATIO_W:0]      cm1_q;
  logic signed [V_W-1:0] v2_q;

  always_ff @(posedge clk) begin
    cm1_d <= cm1;
    cm1_q <= cm1_d;
    v2_q <= V_W'(signed'(cm1_q)) - V_W'(signed'(v1_prod[RATIO_W+WEIGHT_W:16])) - V_W'(|v1_prod[15:0]);
  end

  // STAGES 10 TO 14: SCALE UPDATE
  logic [V_W+SCALE_W-1:0] ds1_prod;
  logic [V_W+SCALE_W-1:0] ds2_prod;
  logic [SUM_W-1:0]       s1_sum;
  logic [SUM_W-1:0]       s2_sum;

  kfit_mul #(
    .A_W       (V_W),
    .B_W       (SCALE_W),
    .A_SIGNED  (1'b1)
  ) u_mul_ds1 (
    .clk  (clk),
    .a    (v1_prod[RATIO_W+WEIGHT_W:16]),
    .b    (s1_q[10]),
    .p    (ds1_prod)
  );

  kfit_mul #(
    .A_W       (V_W),
    .B_W       (SCALE_W),
    .A_SIGNED  (1'b1)
  ) u_mul_ds2 (
    .clk  (clk),
    .a    (v2_q),
    .b    (s2_q[11]),
    .p    (ds2_prod)
  );

  assign s1_sum = SUM_W'(signed'(ds1_prod[V_W+SCALE_W-1:14])) + SUM_W'(s1_q[12]);
  assign s2_sum = SUM_W'(signed'(ds2_prod[V_W+SCALE_W-1:14])) + SUM_W'(s2_q[13]);

  assign s1_next = s1_sum[SUM_W-1] ? '0 : (|s1_sum[SUM_W-2:SCALE_W]) ? '1 : s1_sum[SCALE_W-1:0];
  assign s2_next = s2_sum[SUM_W-1] ? '0 : (|s2_sum[SUM_W-2:SCALE_W]) ? '1 : s2_sum[SCALE_W-1:0];

endmodule
