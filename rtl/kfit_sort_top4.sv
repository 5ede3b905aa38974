// Running four best results of one fit lane, held in sort order.
module kfit_sort_top4
  import kfit_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       clear,
  input  logic                       in_valid,
  input  logic [CHI2_W-1:0]          in_chi2,
  input  logic [M2_W-1:0]            in_mp,
  input  logic [M2_W-1:0]            in_mt,
  input  logic [CODE_W-1:0]          in_code,
  output logic [3:0]                 list_valid,
  output logic [3:0][CHI2_W-1:0]     list_chi2,
  output logic [3:0][M2_W-1:0]       list_mp,
  output logic [3:0][M2_W-1:0]       list_mt,
  output logic [3:0][CODE_W-1:0]     list_code
);

  logic [3:0] kept;       // entries that belong to the current event
  logic [3:0] ahead;      // the new result ranks before this entry
  logic [3:0] take_new;
  logic [3:1] take_prev;
  logic [3:0] next_valid;

  // INSERT POSITION
  // A clear empties the list at the same edge, so a result sampled with the clear starts the new list.
  assign kept = list_valid & ~{4{clear}};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ahead[i] = ~kept[i] | ({in_chi2, in_code} < {list_chi2[i], list_code[i]});
    end
  end

  always_comb begin
    take_new[0] = in_valid & ahead[0];
    for (int i = 1; i < 4; i++) begin
      take_new[i] = in_valid & ahead[i] & ~ahead[i-1];
      take_prev[i] = in_valid & ahead[i-1];
    end
  end

  // ENTRIES
  always_comb begin
    next_valid[0] = take_new[0] | kept[0];
    for (int i = 1; i < 4; i++) begin
      if (take_new[i])
        next_valid[i] = 1'b1;
      else if (take_prev[i])
        next_valid[i] = kept[i-1];
      else
        next_valid[i] = kept[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      list_valid <= '0;
    else
      list_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    if (take_new[0]) begin
      list_chi2[0] <= in_chi2;
      list_mp[0] <= in_mp;
      list_mt[0] <= in_mt;
      list_code[0] <= in_code;
    end
    for (int i = 1; i < 4; i++) begin
      if (take_new[i]) begin
        list_chi2[i] <= in_chi2;
        list_mp[i] <= in_mp;
        list_mt[i] <= in_mt;
        list_code[i] <= in_code;
      end else if (take_prev[i]) begin
        list_chi2[i] <= list_chi2[i-1];
        list_mp[i] <= list_mp[i-1];
        list_mt[i] <= list_mt[i-1];
        list_code[i] <= list_code[i-1];
      end
    end
  end

endmodule
