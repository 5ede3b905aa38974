// Non-restoring square root of a mass squared shifted left by four, three root bits per stage.
module kfit_sort_sqrt
  import kfit_pkg::*;
(
  input  logic                     clk,
  input  logic [3:0][5:0]          m2_bits,   // bits 23:18, 17:12, 11:6 and 5:0, each one cycle after the one before
  output logic [13:0]              root       // four cycles after bits 23:18
);

  // ROOT STEPS
  // Step i settles root bit 13-i and leaves a signed remainder of i+3 bits. A register follows
  // every third step. The radicand bits of the last two steps are the zeros of the shift by four.
  for (genvar i = 0; i < 14; i++) begin : g_step
    logic [1:0]   digit;
    logic [i+2:0] remainder;
    logic [i:0]   partial;

    if (i < 12) begin : g_digit
      assign digit = m2_bits[i / 3][5 - 2 * (i % 3) -: 2];
    end else begin : g_zero
      assign digit = 2'b00;
    end

    if (i == 0) begin : g_first
      assign remainder = {1'b0, digit} + 3'b111;
      assign partial = ~remainder[2];
    end else begin : g_next
      logic [i+1:0] remainder_in;
      logic [i-1:0] partial_in;
      logic         negative;

      if (i % 3 == 0) begin : g_register
        always_ff @(posedge clk) begin
          remainder_in <= g_step[i-1].remainder;
          partial_in <= g_step[i-1].partial;
        end
      end else begin : g_wire
        assign remainder_in = g_step[i-1].remainder;
        assign partial_in = g_step[i-1].partial;
      end

      // Subtract 4Q+1 after a positive remainder and add 4Q+3 after a negative one.
      assign negative = remainder_in[i+1];
      assign remainder = {remainder_in[i:0], digit} + {~negative, partial_in ^ {i{~negative}}, 2'b11};
      assign partial = {partial_in, ~remainder[i+2]};
    end
  end

  assign root = g_step[13].partial;

endmodule
