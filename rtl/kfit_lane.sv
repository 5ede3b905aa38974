// Fit lane: three laps of the mass-constraint recursion per triplet, then the chi2 and mass tail.
module kfit_lane
  import kfit_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic                in_valid,
  input  logic [RATIO_W-1:0]  in_r0,
  input  logic [WEIGHT_W-1:0] in_w1,
  input  logic [W12_W-1:0]    in_w12,
  input  logic [B_W-1:0]      in_b1,
  input  logic [B_W-1:0]      in_b2,
  input  logic [M2_W-1:0]     in_m12,
  input  logic [M2_W-1:0]     in_m13,
  input  logic [M2_W-1:0]     in_m23,
  input  logic [CODE_W-1:0]   in_code,
  output logic                res_valid,
  output logic [CHI2_W-1:0]   res_chi2,
  output logic [M2_W-1:0]     res_mp,
  output logic [M2_W-1:0]     res_mt,
  output logic [CODE_W-1:0]   res_code,
  input  logic                tbl_rd,
  input  logic                tbl_wr,
  input  logic [2:0]          tbl_sel,
  input  logic [7:0]          tbl_addr,
  input  logic [31:0]         tbl_wdata,
  output logic [31:0]         tbl_rdata
);

  localparam int SEED_W = 28;
  localparam int SLOT_WORD_W = 2 * B_W + 3 * M2_W + CODE_W;

  // SLOT COUNTER
  // One-hot, so that the slot store needs no decoder on its write enables or read select.
  logic [LOOP_CYCLES-1:0] slot_q;

  always_ff @(posedge clk) begin
    if (rst)
      slot_q <= LOOP_CYCLES'(1);
    else
      slot_q <= {slot_q[LOOP_CYCLES-2:0], slot_q[LOOP_CYCLES-1]};
  end

  // RECURSION LOOP
  logic               head_valid;
  logic [1:0]         head_lap;
  logic [5:0]         seed_addr;
  logic [SEED_W-1:0]  seed_word;
  logic               busy;
  logic               done;
  logic [SCALE_W-1:0] s1;
  logic [SCALE_W-1:0] s2;

  kfit_lane_loop u_loop (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_r0       (in_r0),
    .in_w1       (in_w1),
    .in_w12      (in_w12),
    .head_valid  (head_valid),
    .head_lap    (head_lap),
    .seed_addr   (seed_addr),
    .seed        (seed_word[RATIO_W-1:0]),
    .busy        (busy),
    .done        (done),
    .s1_out      (s1),
    .s2_out      (s2)
  );

  // TAIL CONSTANTS
  logic [SLOT_WORD_W-1:0] slot_rdata;
  logic [B_W-1:0]         b1;
  logic [B_W-1:0]         b2;
  logic [M2_W-1:0]        m12;
  logic [M2_W-1:0]        m13;
  logic [M2_W-1:0]        m23;
  logic [CODE_W-1:0]      code;

  kfit_lane_slots #(
    .WORD_W     (SLOT_WORD_W)
  ) u_slots (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .slot       (slot_q),
    .write      (in_valid),
    .wdata      ({in_code, in_m23, in_m13, in_m12, in_b2, in_b1}),
    .rdata      (slot_rdata)
  );

  assign {code, m23, m13, m12, b2, b1} = slot_rdata;

  // TAIL
  kfit_lane_tail u_tail (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .done       (done),
    .s1         (s1),
    .s2         (s2),
    .b1         (b1),
    .b2         (b2),
    .m12        (m12),
    .m13        (m13),
    .m23        (m23),
    .code       (code),
    .res_valid  (res_valid),
    .res_chi2   (res_chi2),
    .res_mp     (res_mp),
    .res_mt     (res_mt),
    .res_code   (res_code)
  );

  // TABLE ACCESS
  // Address and data are held by the bus after the pulse, so only the pulse is registered.
  logic table_go_q;
  logic table_write_q;
  logic table_read_q;
  logic [SEED_W-1:0] table_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_go_q <= 1'b0;
      table_read_q <= 1'b0;
    end else begin
      table_go_q <= (tbl_rd | tbl_wr) & (tbl_sel == TAB_SEED);
      table_read_q <= table_go_q & ~table_write_q;
    end
  end

  always_ff @(posedge clk) begin
    table_write_q <= tbl_wr;
    if (table_read_q)
      table_data_q <= seed_word;
  end

  assign tbl_rdata = {{(32 - SEED_W){1'b0}}, table_data_q};

  // SEED SRAM
  // Table accesses come only while the core is idle, so they take the port over the loop.
  logic       ram_ce;
  logic       ram_we;
  logic [5:0] ram_addr;

  assign ram_ce = table_go_q | head_valid;
  assign ram_we = table_go_q & table_write_q;
  assign ram_addr = table_go_q ? tbl_addr[5:0] : seed_addr;

  kfit_sram_64x28 u_ram_seed (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (ram_ce),
    .we         (ram_we),
    .addr       (ram_addr),
    .wdata      (tbl_wdata[SEED_W-1:0]),
    .rdata      (seed_word)
  );

  // SCHEDULE CHECKS
  // Bit k of the history is set when a triplet entered k + 1 edges ago. Only the
  // assertions read it, so it is removed when synthesis ignores assertions.
  localparam int EXIT_AGE = LAPS * LOOP_CYCLES - 1;
  localparam int RESULT_AGE = EXIT_AGE + TAIL_DEPTH;

  logic [RESULT_AGE:0] entry_history;

  always_ff @(posedge clk) begin
    if (rst)
      entry_history <= '0;
    else
      entry_history <= {entry_history[RESULT_AGE-1:0], in_valid};
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (in_valid)
        assert (!busy) else $error("triplet entered a busy slot");
      for (int lap = 0; lap < LAPS; lap++) begin
        assert ((head_valid && head_lap == 2'(lap)) == entry_history[lap * LOOP_CYCLES])
          else $error("lap %0d does not start %0d cycles after entry", lap, lap * LOOP_CYCLES);
      end
      assert (done == entry_history[EXIT_AGE])
        else $error("triplet does not leave the loop after exactly %0d laps", LAPS);
      assert (res_valid == entry_history[RESULT_AGE])
        else $error("result not at %0d cycles after entry", RESULT_AGE + 1);
    end
  end

endmodule
