// Lowest set bit of a vector as a one-hot, through a log-depth prefix OR.
module kfit_comb_scan #(
  parameter int WIDTH = 66
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first
);

  localparam int LEVELS = $clog2(WIDTH);

  // seen[LEVELS][n] is the OR of bits n down to 0
  logic [LEVELS:0][WIDTH-1:0] seen;

  assign seen[0] = bits;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign seen[level+1] = seen[level] | (seen[level] << (1 << level));
  end

  assign first = bits & ~(seen[LEVELS] << 1);

endmodule
