// Tail of a fit lane: chi2 and fitted masses of a triplet that has run its three laps.
module kfit_lane_tail
  import kfit_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               done,       // the triplet leaves the loop at this edge
  input  logic [SCALE_W-1:0] s1,
  input  logic [SCALE_W-1:0] s2,
  input  logic [B_W-1:0]     b1,
  input  logic [B_W-1:0]     b2,
  input  logic [M2_W-1:0]    m12,
  input  logic [M2_W-1:0]    m13,
  input  logic [M2_W-1:0]    m23,
  input  logic [CODE_W-1:0]  code,
  output logic               res_valid,
  output logic [CHI2_W-1:0]  res_chi2,
  output logic [M2_W-1:0]    res_mp,
  output logic [M2_W-1:0]    res_mt,
  output logic [CODE_W-1:0]  res_code
);

  localparam int LAST = TAIL_DEPTH - 1;
  localparam int Q_W = 20;               // (s - 1)^2 and s1 s2, 16 fraction bits
  localparam int PART_W = M2_W + 2;      // m13 s1 and m23 s2

  // VALID
  logic [LAST:0] valid_q;

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= '0;
    else
      valid_q <= {valid_q[LAST-1:0], done};
  end

  assign res_valid = valid_q[LAST];

  // STAGE 0: CAPTURE
  logic               entry_clk;
  logic [SCALE_W-1:0] s1_q;
  logic [SCALE_W-1:0] s2_q;
  logic [2:0]         d1_top_q;
  logic [2:0]         d2_top_q;
  logic [M2_W-1:0]    m13_q;
  logic [M2_W-1:0]    m23_q;
  logic [B_W-1:0]     b1_in_q;
  logic [B_W-1:0]     b2_in_q;
  logic [M2_W-1:0]    m12_in_q;
  logic [CODE_W-1:0]  code_in_q;
  logic [2:1][B_W-1:0]       b1_q;
  logic [2:1][B_W-1:0]       b2_q;
  logic [2:1][M2_W-1:0]      m12_q;
  logic [LAST:1][CODE_W-1:0] code_q;

  kfit_clock_gate u_gate (
    .clk      (clk),
    .en       (done),
    .rst      (rst),
    .scan_en  (scan_en),
    .gclk     (entry_clk)
  );

  // The top bits of s - 1 are formed here, so that the squares start from flops.
  always_ff @(posedge entry_clk) begin
    s1_q <= s1;
    s2_q <= s2;
    d1_top_q <= {1'b0, s1[SCALE_W-1:16]} - 3'd1;
    d2_top_q <= {1'b0, s2[SCALE_W-1:16]} - 3'd1;
    m13_q <= m13;
    m23_q <= m23;
    b1_in_q <= b1;
    b2_in_q <= b2;
    m12_in_q <= m12;
    code_in_q <= code;
  end

  always_ff @(posedge clk) begin
    b1_q <= {b1_q[1], b1_in_q};
    b2_q <= {b2_q[1], b2_in_q};
    m12_q <= {m12_q[1], m12_in_q};
    code_q <= {code_q[LAST-1:1], code_in_q};
  end

  // STAGES 0 TO 2: SQUARES AND PRODUCTS OF THE SCALES
  logic [SCALE_W:0]       d1;
  logic [SCALE_W:0]       d2;
  logic [2*SCALE_W+1:0]   dd1_prod;
  logic [2*SCALE_W+1:0]   dd2_prod;
  logic [2*SCALE_W-1:0]   ps_prod;
  logic [M2_W+SCALE_W-1:0] a13_prod;
  logic [M2_W+SCALE_W-1:0] a23_prod;

  assign d1 = {d1_top_q, s1_q[15:0]};
  assign d2 = {d2_top_q, s2_q[15:0]};

  kfit_mul #(
    .A_W       (SCALE_W + 1),
    .B_W       (SCALE_W + 1),
    .A_SIGNED  (1'b1),
    .B_SIGNED  (1'b1)
  ) u_mul_dd1 (
    .clk  (clk),
    .a    (d1),
    .b    (d1),
    .p    (dd1_prod)
  );

  kfit_mul #(
    .A_W       (SCALE_W + 1),
    .B_W       (SCALE_W + 1),
    .A_SIGNED  (1'b1),
    .B_SIGNED  (1'b1)
  ) u_mul_dd2 (
    .clk  (clk),
    .a    (d2),
    .b    (d2),
    .p    (dd2_prod)
  );

  kfit_mul #(
    .A_W  (SCALE_W),
    .B_W  (SCALE_W)
  ) u_mul_ps (
    .clk  (clk),
    .a    (s1_q),
    .b    (s2_q),
    .p    (ps_prod)
  );

  kfit_mul #(
    .A_W  (M2_W),
    .B_W  (SCALE_W)
  ) u_mul_a13 (
    .clk  (clk),
    .a    (m13_q),
    .b    (s1_q),
    .p    (a13_prod)
  );

  kfit_mul #(
    .A_W  (M2_W),
    .B_W  (SCALE_W)
  ) u_mul_a23 (
    .clk  (clk),
    .a    (m23_q),
    .b    (s2_q),
    .p    (a23_prod)
  );

  // STAGES 2 TO 4: WEIGHTED SQUARES AND PAIR MASS
  logic [Q_W+B_W-1:0]       c1_prod;
  logic [Q_W+B_W-1:0]       c2_prod;
  logic [M2_W+Q_W-1:0]      mp_prod;
  logic [5:3][PART_W:0]     part_sum_q;

  kfit_mul #(
    .A_W  (Q_W),
    .B_W  (B_W)
  ) u_mul_c1 (
    .clk  (clk),
    .a    (dd1_prod[Q_W+15:16]),
    .b    (b1_q[2]),
    .p    (c1_prod)
  );

  kfit_mul #(
    .A_W  (Q_W),
    .B_W  (B_W)
  ) u_mul_c2 (
    .clk  (clk),
    .a    (dd2_prod[Q_W+15:16]),
    .b    (b2_q[2]),
    .p    (c2_prod)
  );

  kfit_mul #(
    .A_W  (M2_W),
    .B_W  (Q_W)
  ) u_mul_mp (
    .clk  (clk),
    .a    (m12_q[2]),
    .b    (ps_prod[Q_W+15:16]),
    .p    (mp_prod)
  );

  always_ff @(posedge clk) begin
    part_sum_q[3] <= {1'b0, a13_prod[M2_W+SCALE_W-1:16]} + {1'b0, a23_prod[M2_W+SCALE_W-1:16]};
    part_sum_q[5:4] <= part_sum_q[4:3];
  end

  // STAGE 4: CHI2 AND PAIR MASS
  logic [Q_W:0]              chi2_sum;
  logic [LAST:5][CHI2_W-1:0] chi2_q;
  logic [LAST:5][M2_W-1:0]   mp_q;

  assign chi2_sum = {1'b0, c1_prod[Q_W+B_W-1:16]} + {1'b0, c2_prod[Q_W+B_W-1:16]};

  always_ff @(posedge clk) begin
    chi2_q[5] <= (|chi2_sum[Q_W:CHI2_W]) ? '1 : chi2_sum[CHI2_W-1:0];
    mp_q[5] <= (|mp_prod[M2_W+Q_W-1:M2_W+16]) ? '1 : mp_prod[M2_W+15:16];
    chi2_q[LAST:6] <= chi2_q[LAST-1:5];
    mp_q[LAST:6] <= mp_q[LAST-1:5];
  end

  // STAGES 5 AND 6: TRIPLET MASS
  logic [PART_W+1:0]       mt_sum_q;
  logic [LAST:7][M2_W-1:0] mt_q;

  always_ff @(posedge clk) begin
    mt_sum_q <= (PART_W + 2)'(mp_q[5]) + (PART_W + 2)'(part_sum_q[5]);
    mt_q[7] <= (|mt_sum_q[PART_W+1:M2_W]) ? '1 : mt_sum_q[M2_W-1:0];
    mt_q[LAST:8] <= mt_q[LAST-1:7];
  end

  // The last stages only hold the result, to present it at the scheduled edge.
  assign res_chi2 = chi2_q[LAST];
  assign res_mp = mp_q[LAST];
  assign res_mt = mt_q[LAST];
  assign res_code = code_q[LAST];

endmodule
