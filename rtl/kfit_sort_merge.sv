// Merge of the lane lists into the four best results of the event, held from the copy edge.
module kfit_sort_merge
  import kfit_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                  clk,
  input  logic                                  copy,
  input  logic [4*LANES-1:0]                    list_valid,   // entry 4*lane+slot
  input  logic [4*LANES-1:0][CHI2_W-1:0]        list_chi2,
  input  logic [4*LANES-1:0][M2_W-1:0]          list_mp,
  input  logic [4*LANES-1:0][M2_W-1:0]          list_mt,
  input  logic [4*LANES-1:0][CODE_W-1:0]        list_code,
  output logic [3:0]                            best_valid,
  output logic [3:0][CHI2_W-1:0]                best_chi2,
  output logic [3:0][M2_W-1:0]                  best_mp,
  output logic [3:0][M2_W-1:0]                  best_mt,
  output logic [3:0][CODE_W-1:0]                best_code
);

  localparam int ENTRIES = 4 * LANES;
  localparam int KEY_W = CHI2_W + CODE_W;

  logic [ENTRIES-1:0][KEY_W-1:0]    key;
  logic [ENTRIES-1:0][ENTRIES-1:0]  ahead;   // entries that rank before this one
  logic [3:0][ENTRIES-1:0]          pick;    // entry that takes each place
  logic [3:0]                       found;
  logic [3:0][CHI2_W-1:0]           found_chi2;
  logic [3:0][M2_W-1:0]             found_mp;
  logic [3:0][M2_W-1:0]             found_mt;
  logic [3:0][CODE_W-1:0]           found_code;

  // Moves a one-hot place down by the count of a thermometer code, dropping it past the fourth.
  function automatic logic [3:0] advance(input logic [3:0] place, input logic [3:0] thermometer);
    logic [4:0] count;
    count[0] = ~thermometer[0];
    for (int c = 1; c < 4; c++) begin
      count[c] = thermometer[c-1] & ~thermometer[c];
    end
    count[4] = thermometer[3];
    advance = '0;
    for (int s = 0; s < 4; s++) begin
      for (int a = 0; a <= s; a++) begin
        advance[s] = advance[s] | (place[a] & count[s-a]);
      end
    end
  endfunction

  // RANKS
  // Both orders of a lane pair use the same comparator and the lower lane wins a tie, so the
  // places stay a permutation even if an event repeated a code.
  for (genvar n = 0; n < ENTRIES; n++) begin : g_entry
    logic [3:0] place;

    assign key[n] = {list_chi2[n], list_code[n]};

    for (genvar m = 0; m < ENTRIES; m++) begin : g_other
      if (m / 4 < n / 4) begin : g_lower
        assign ahead[n][m] = list_valid[m] & (key[m] < key[n]);
      end else if (m / 4 > n / 4) begin : g_higher
        assign ahead[n][m] = list_valid[m] & ~(key[n] < key[m]);
      end else begin : g_same
        assign ahead[n][m] = m < n;
      end
    end

    always_comb begin
      place = 4'b0001;
      for (int lane = 0; lane < LANES; lane++) begin
        place = advance(place, ahead[n][4*lane +: 4]);
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_pick
      assign pick[k][n] = list_valid[n] & place[k];
    end
  end

  // SELECTION
  for (genvar k = 0; k < 4; k++) begin : g_place
    always_comb begin
      found[k] = |pick[k];
      found_chi2[k] = '0;
      found_mp[k] = '0;
      found_mt[k] = '0;
      found_code[k] = '0;
      for (int n = 0; n < ENTRIES; n++) begin
        found_chi2[k] = found_chi2[k] | (list_chi2[n] & {CHI2_W{pick[k][n]}});
        found_mp[k] = found_mp[k] | (list_mp[n] & {M2_W{pick[k][n]}});
        found_mt[k] = found_mt[k] | (list_mt[n] & {M2_W{pick[k][n]}});
        found_code[k] = found_code[k] | (list_code[n] & {CODE_W{pick[k][n]}});
      end
    end
  end

  // EVENT RESULT
  always_ff @(posedge clk) begin
    if (copy) begin
      best_valid <= found;
      best_chi2 <= found_chi2;
      best_mp <= found_mp;
      best_mt <= found_mt;
      best_code <= found_code;
    end
  end

endmodule
