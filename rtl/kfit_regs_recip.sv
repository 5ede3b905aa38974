// Resonance reciprocal by bitwise normalization and non-restoring division.
module kfit_regs_recip
  import kfit_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic [M2_W-1:0]   msq,     // at least 1
  output logic              done,
  output logic [KM_W-1:0]   km,
  output logic [INVM_W-1:0] invm
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    DIVIDE
  } state_t;

  state_t state;

  logic [M2_W-1:0]   divisor;
  logic [M2_W:0]     partial;    // two's complement, in [-divisor, divisor)
  logic [M2_W:0]     addend;
  logic [M2_W:0]     next_partial;
  logic [INVM_W:0]   quotient;

  // Bits 41 to 19 of the dividend 2^41 give the partial remainder 2^22 and
  // no quotient bit, because the normalized divisor is at least 2^23.
  localparam logic [M2_W:0] FIRST_PARTIAL = (M2_W + 1)'(1) << (M2_W - 2);

  // The start marker in bit 0 reaches the top bit after INVM_W quotient bits.
  localparam logic [INVM_W:0] FIRST_QUOTIENT = (INVM_W + 1)'(1);

  // A negative remainder is not restored. The next step adds the divisor
  // instead, which gives the same quotient bits with no mux after the adder.
  // Bit 0 of the shifted remainder is free and takes the carry-in of a subtraction.
  assign addend = partial[M2_W] ? {1'b0, divisor} : ~{1'b0, divisor};
  assign next_partial = {partial[M2_W-1:0], ~partial[M2_W]} + addend;

  assign done = (state == DIVIDE) & quotient[INVM_W];
  assign invm = quotient[INVM_W-1:0];

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (divisor[M2_W-1]) begin
            state <= DIVIDE;
          end
        end
        default: begin
          if (quotient[INVM_W]) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          divisor <= msq;
          km <= '0;
          partial <= FIRST_PARTIAL;
          quotient <= FIRST_QUOTIENT;
        end
      end
      NORMALIZE: begin
        if (!divisor[M2_W-1]) begin
          divisor <= divisor << 1;
          km <= km + 1'b1;
        end
      end
      default: begin
        partial <= next_partial;
        quotient <= {quotient[INVM_W-1:0], ~next_partial[M2_W]};
      end
    endcase
  end

endmodule
