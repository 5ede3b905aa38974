// Two-stage pipelined multiplier: partial products, then their sum.
module kfit_mul #(
  parameter int A_W = 18,
  parameter int B_W = 18,
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0
) (
  input  logic                 clk,
  input  logic [A_W-1:0]       a,
  input  logic [B_W-1:0]       b,
  output logic [A_W+B_W-1:0]   p
);

  localparam int LO_W = B_W / 2;
  localparam int HI_W = B_W - LO_W;
  localparam int P_W = A_W + B_W;

  logic signed [A_W:0] a_ext;
  logic signed [LO_W:0] b_lo;
  logic signed [HI_W:0] b_hi;
  logic signed [P_W-1:0] part_lo;
  logic signed [P_W-1:0] part_hi;

  // OPERANDS
  assign a_ext = {A_SIGNED & a[A_W-1], a};
  assign b_lo = {1'b0, b[LO_W-1:0]};
  assign b_hi = {B_SIGNED & b[B_W-1], b[B_W-1:LO_W]};

  // STAGE 1: two partial products
  always_ff @(posedge clk) begin
    part_lo <= P_W'(a_ext * b_lo);
    part_hi <= P_W'(a_ext * b_hi);
  end

  // STAGE 2: sum
  always_ff @(posedge clk) begin
    p <= part_lo + (part_hi <<< LO_W);
  end

endmodule
