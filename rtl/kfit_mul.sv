// Two-stage pipelined multiplier: a carry-save partial product tree, then one carry-propagate add.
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

  localparam int P_W = A_W + B_W;
  localparam int ROWS = B_W + 1;        // one row for each bit of b, and the sign constant

  // A bit product is negative when exactly one of its factors is a sign bit.
  function automatic bit negative(int i, int j);
    return (A_SIGNED && i == A_W - 1) != (B_SIGNED && j == B_W - 1);
  endfunction

  // Each negative bit product -x 2^k is added as (1 - x) 2^k, and the -2^k of every one is gathered here.
  function automatic logic [P_W-1:0] sign_constant();
    logic [P_W-1:0] total;
    total = '0;
    for (int i = 0; i < A_W; i++) begin
      for (int j = 0; j < B_W; j++) begin
        if (negative(i, j)) total = total - (P_W'(1) << (i + j));
      end
    end
    return total;
  endfunction

  function automatic int rows_after(int levels);
    int rows;
    rows = ROWS;
    for (int level = 0; level < levels; level++) rows = 2 * (rows / 3) + rows % 3;
    return rows;
  endfunction

  function automatic int tree_depth();
    int depth;
    depth = 0;
    while (rows_after(depth) > 2) depth++;
    return depth;
  endfunction

  localparam logic [P_W-1:0] SIGN_CONSTANT = sign_constant();
  localparam int DEPTH = tree_depth();

  logic [P_W-1:0] tree [ROWS];
  logic [P_W-1:0] level_in [ROWS];
  logic [P_W-1:0] x, y, z;
  logic [P_W-1:0] sum_d;
  logic [P_W-1:0] carry_d;
  logic [P_W-1:0] sum;
  logic [P_W-1:0] carry;

  always_comb begin
    // PARTIAL PRODUCTS
    for (int row = 0; row < ROWS; row++) tree[row] = '0;
    for (int j = 0; j < B_W; j++) begin
      for (int i = 0; i < A_W; i++) begin
        tree[j][i+j] = (a[i] & b[j]) ^ negative(i, j);
      end
    end
    tree[B_W] = SIGN_CONSTANT;

    // 3:2 REDUCTION
    // Rows are compressed in groups of three at every level, and the rows left over pass down unchanged.
    for (int level = 0; level < DEPTH; level++) begin
      for (int row = 0; row < ROWS; row++) level_in[row] = tree[row];
      for (int row = 0; row < ROWS; row++) tree[row] = '0;
      for (int group = 0; group < rows_after(level) / 3; group++) begin
        x = level_in[3*group];
        y = level_in[3*group+1];
        z = level_in[3*group+2];
        tree[2*group] = x ^ y ^ z;
        tree[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int row = 3 * (rows_after(level) / 3); row < rows_after(level); row++) begin
        tree[row-rows_after(level)/3] = level_in[row];
      end
    end

    sum_d = tree[0];
    carry_d = tree[1];
  end

  // STAGE 1: carry-save product
  always_ff @(posedge clk) begin
    sum <= sum_d;
    carry <= carry_d;
  end

  // STAGE 2: carry-propagate add
  always_ff @(posedge clk) begin
    p <= sum + carry;
  end

endmodule
