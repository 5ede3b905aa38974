// Reciprocal seed table in logic, holding the same 64 values as the seed SRAM.
module kfit_comb_seed (
  input  logic [5:0]  address,
  output logic [16:0] seed
);

  // round(2^24 / (129 + 2 a)), never a tie because the divisor is odd
  always_comb begin
    seed = '0;
    for (int a = 0; a < 64; a++) begin
      if (address == 6'(a)) begin
        seed = 17'((2 ** 25 + 129 + 2 * a) / (258 + 4 * a));
      end
    end
  end

endmodule
