// Store of the tail constants of a lane, one entry per loop slot.
module kfit_lane_slots #(
  parameter int WORD_W = 115
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [15:0]       slot,       // one-hot
  input  logic              write,
  input  logic [WORD_W-1:0] wdata,
  output logic [WORD_W-1:0] rdata
);

  localparam int ENTRIES = 16;

  // A triplet is written when it enters and read as it leaves, 48 cycles later
  // in the same slot, so one slot counter addresses both.
  logic [WORD_W-1:0] entry [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic              entry_clk;
    logic [WORD_W-1:0] word_q;

    kfit_clock_gate u_gate (
      .clk      (clk),
      .en       (write & slot[e]),
      .rst      (rst),
      .scan_en  (scan_en),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= wdata;
    end

    assign entry[e] = word_q;
  end

  always_comb begin
    rdata = '0;
    for (int e = 0; e < ENTRIES; e++)
      rdata = rdata | (entry[e] & {WORD_W{slot[e]}});
  end

endmodule
