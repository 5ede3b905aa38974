// Seed lookup and Newton step of a fit lap, giving c - 1 eight cycles after the ratio.
module kfit_lane_recip
  import kfit_pkg::*;
(
  input  logic               clk,
  input  logic [RATIO_W-1:0] r,          // stage 0
  output logic [5:0]         seed_addr,  // captured by the seed SRAM at stage 1
  input  logic [RATIO_W-1:0] seed,       // SRAM output during stage 1
  output logic [RATIO_W:0]   cm1         // stage 8, signed
);

  localparam logic [RATIO_W:0] ONE_RATIO = 19'd16384;
  localparam logic [RATIO_W+1:0] TWO_NEWTON = 20'd262144;

  // STAGE 0: NORMALIZE
  logic [4:0]         lz;
  logic [RATIO_W-1:0] n;

  always_comb begin
    lz = 5'd0;
    for (int i = 0; i < RATIO_W; i++) begin
      if (r[i])
        lz = 5'(RATIO_W - 1 - i);
    end
  end

  assign n = r << lz;
  assign seed_addr = n[16:11];

  // STAGES 1 TO 7: OPERAND PIPES
  logic [2:1][RATIO_W-1:0] n_q;
  logic [7:1][4:0]         lz_q;
  logic [5:2][RATIO_W-1:0] x0_q;

  always_ff @(posedge clk) begin
    n_q <= {n_q[1], n};
    lz_q <= {lz_q[6:1], lz};
    x0_q <= {x0_q[4:2], seed};
  end

  // STAGES 2 TO 4: y = n x0
  logic [2*RATIO_W-1:0] nx;
  logic [RATIO_W+1:0]   t_diff;
  logic [RATIO_W-1:0]   t_q;

  kfit_mul #(
    .A_W  (RATIO_W),
    .B_W  (RATIO_W)
  ) u_mul_nx (
    .clk  (clk),
    .a    (n_q[2]),
    .b    (x0_q[2]),
    .p    (nx)
  );

  assign t_diff = TWO_NEWTON - {1'b0, nx[2*RATIO_W-1:17]};

  // t reaches 2^18 only for a seed of 0, whose product is 0 anyway, so t keeps 18 bits.
  always_ff @(posedge clk) begin
    t_q <= t_diff[RATIO_W+1] ? '0 : t_diff[RATIO_W-1:0];
  end

  // STAGES 5 TO 7: x1 = x0 t
  logic [2*RATIO_W-1:0] xt;
  logic [RATIO_W-1:0]   x1;
  logic [2*RATIO_W-2:0] scaled;
  logic [RATIO_W-1:0]   c;

  kfit_mul #(
    .A_W  (RATIO_W),
    .B_W  (RATIO_W)
  ) u_mul_xt (
    .clk  (clk),
    .a    (x0_q[5]),
    .b    (t_q),
    .p    (xt)
  );

  // x0 (2 - n x0) is at most 2^17 for a normalized n, whatever the seed, so x1
  // needs no saturation. Shifting left by lz and dropping six bits covers both
  // directions of the scale to c.
  assign x1 = xt[2*RATIO_W-2:17];
  assign scaled = (2*RATIO_W-1)'(x1) << lz_q[7];
  assign c = (|scaled[2*RATIO_W-2:RATIO_W+6]) ? '1 : scaled[RATIO_W+5:6];

  always_ff @(posedge clk) begin
    cm1 <= {1'b0, c} - ONE_RATIO;
  end

endmodule
