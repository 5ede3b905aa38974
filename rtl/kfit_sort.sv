// Sorter of the fit results and driver of the four candidate words of each event.
module kfit_sort
  import kfit_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [LANES-1:0]              res_valid,
  input  logic [LANES-1:0][CHI2_W-1:0]  res_chi2,
  input  logic [LANES-1:0][M2_W-1:0]    res_mp,
  input  logic [LANES-1:0][M2_W-1:0]    res_mt,
  input  logic [LANES-1:0][CODE_W-1:0]  res_code,
  input  logic                          copy,
  output logic                          cand_valid,
  output logic [63:0]                   cand_data
);

  // RUNNING LISTS
  logic [4*LANES-1:0]              list_valid;   // entry 4*lane+slot
  logic [4*LANES-1:0][CHI2_W-1:0]  list_chi2;
  logic [4*LANES-1:0][M2_W-1:0]    list_mp;
  logic [4*LANES-1:0][M2_W-1:0]    list_mt;
  logic [4*LANES-1:0][CODE_W-1:0]  list_code;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kfit_sort_top4 u_list (
      .clk         (clk),
      .rst         (rst),
      .clear       (copy),
      .in_valid    (res_valid[lane]),
      .in_chi2     (res_chi2[lane]),
      .in_mp       (res_mp[lane]),
      .in_mt       (res_mt[lane]),
      .in_code     (res_code[lane]),
      .list_valid  (list_valid[4*lane +: 4]),
      .list_chi2   (list_chi2[4*lane +: 4]),
      .list_mp     (list_mp[4*lane +: 4]),
      .list_mt     (list_mt[4*lane +: 4]),
      .list_code   (list_code[4*lane +: 4])
    );
  end

  // EVENT MERGE
  logic [3:0]              best_valid;
  logic [3:0][CHI2_W-1:0]  best_chi2;
  logic [3:0][M2_W-1:0]    best_mp;
  logic [3:0][M2_W-1:0]    best_mt;
  logic [3:0][CODE_W-1:0]  best_code;

  kfit_sort_merge #(
    .LANES       (LANES)
  ) u_merge (
    .clk         (clk),
    .copy        (copy),
    .list_valid  (list_valid),
    .list_chi2   (list_chi2),
    .list_mp     (list_mp),
    .list_mt     (list_mt),
    .list_code   (list_code),
    .best_valid  (best_valid),
    .best_chi2   (best_chi2),
    .best_mp     (best_mp),
    .best_mt     (best_mt),
    .best_code   (best_code)
  );

  // OUTPUT SCHEDULE
  // phase[j] is high in the cycle that ends j edges after the copy edge. Word k enters the
  // root pipelines in the cycle ending at copy + 4 + k and is registered at copy + 8 + k.
  logic [11:1] phase;
  logic [3:0]  word_hit;

  always_ff @(posedge clk) begin
    if (rst)
      phase <= '0;
    else
      phase <= {phase[10:1], copy};
  end

  // A new copy would overwrite the held result before its last word has been read.
  always_ff @(posedge clk) begin
    if (!rst && copy)
      assert (phase[10:1] == '0)
      else $error("copy while the previous candidate words are still being formed");
  end

  // MASSES
  // Every root stage takes its six radicand bits straight from the held result, selected by the
  // phase of the word it holds, so the pipelines carry no radicand.
  logic [3:0][5:0] pair_bits;
  logic [3:0][5:0] triplet_bits;
  logic [13:0]     pair_root;
  logic [13:0]     triplet_root;

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    logic [3:0][5:0] pair_part;
    logic [3:0][5:0] triplet_part;

    for (genvar k = 0; k < 4; k++) begin : g_word
      assign pair_part[k] = best_mp[k][23 - 6 * stage -: 6] & {6{phase[4 + k + stage]}};
      assign triplet_part[k] = best_mt[k][23 - 6 * stage -: 6] & {6{phase[4 + k + stage]}};
    end

    assign pair_bits[stage] = pair_part[0] | pair_part[1] | pair_part[2] | pair_part[3];
    assign triplet_bits[stage] = triplet_part[0] | triplet_part[1] | triplet_part[2] | triplet_part[3];
  end

  kfit_sort_sqrt u_pair_root (
    .clk      (clk),
    .m2_bits  (pair_bits),
    .root     (pair_root)
  );

  kfit_sort_sqrt u_triplet_root (
    .clk      (clk),
    .m2_bits  (triplet_bits),
    .root     (triplet_root)
  );

  // CANDIDATE WORDS
  // Reset masks the word select, so cand_data returns to 0 together with cand_valid.
  logic [3:0]         word_full;
  logic [3:0]         word_empty;
  logic               out_empty;
  logic [CODE_W-1:0]  out_code;
  logic [CHI2_W-1:0]  out_chi2;
  logic [13:0]        out_pair;
  logic [13:0]        out_triplet;
  logic [CODE_W-1:0]  next_code;
  logic [CHI2_W-1:0]  next_chi2;

  assign word_hit = phase[11:8] & ~{4{rst}};
  assign word_full = word_hit & best_valid;
  assign word_empty = word_hit & ~best_valid;

  always_comb begin
    next_code = {CODE_W{|word_empty}};
    next_chi2 = {CHI2_W{|word_empty}};
    for (int k = 0; k < 4; k++) begin
      next_code = next_code | (best_code[k] & {CODE_W{word_full[k]}});
      next_chi2 = next_chi2 | (best_chi2[k] & {CHI2_W{word_full[k]}});
    end
  end

  always_ff @(posedge clk) begin
    cand_valid <= |word_hit;
    out_empty <= |word_empty;
    out_code <= next_code;
    out_chi2 <= next_chi2;
    out_pair <= pair_root & {14{|word_full}};
    out_triplet <= triplet_root & {14{|word_full}};
  end

  assign cand_data = {2'b00, out_triplet, 2'b00, out_pair, out_chi2, 4'b0000, out_empty, out_code};

endmodule
