// Pair stage: mass squared and window bit of every object pair into a double-buffered table.
module kfit_pair
  import kfit_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,
  input  logic                                    scan_mode,
  input  logic                                    pair_start,
  input  logic                                    pair_half,
  input  logic [1:0][MAX_OBJECTS-1:0][ET_W-1:0]    obj_et,
  input  logic [1:0][MAX_OBJECTS-1:0][ETA_W-1:0]   obj_eta,
  input  logic [1:0][MAX_OBJECTS-1:0][PHI_W-1:0]   obj_phi,
  input  logic [1:0][MAX_OBJECTS-1:0]              obj_mask,
  input  logic [1:0][M2_W-1:0]                     evt_lo,
  input  logic [1:0][M2_W-1:0]                     evt_hi,
  output logic [1:0][NUM_PAIRS-1:0][M2_W-1:0]      pair_m2,
  output logic [1:0][NUM_PAIRS-1:0]                pair_win,
  input  logic                                    tbl_rd,
  input  logic                                    tbl_wr,
  input  logic [2:0]                              tbl_sel,
  input  logic [7:0]                              tbl_addr,
  input  logic [31:0]                             tbl_wdata,
  output logic [31:0]                             tbl_rdata
);

  // Stage n of the pipeline holds the pair issued n edges earlier. The table
  // takes a pair at stage 8, so the last pair lands at PAIR_START + 73.
  localparam int STAGES = 7;
  localparam int COSH_FRAC_SHIFT = 6;
  localparam int D_W = 23;
  localparam int PRODUCT_W = 2 * ET_W + D_W;
  localparam int M2_SHIFT = 13;

  // PAIR ISSUE
  logic       running;
  logic [3:0] pair_i;
  logic [3:0] pair_j;
  logic       bank;
  logic       row_end;
  logic       last_pair;

  assign row_end = (pair_i + 4'd1 == pair_j);
  assign last_pair = row_end & (pair_j == 4'(MAX_OBJECTS - 1));

  always_ff @(posedge clk) begin
    if (rst)
      running <= 1'b0;
    else if (pair_start)
      running <= 1'b1;
    else if (last_pair)
      running <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pair_start) begin
      pair_i <= 4'd0;
      pair_j <= 4'd1;
      bank <= pair_half;
    end else if (running) begin
      if (row_end) begin
        pair_i <= 4'd0;
        pair_j <= pair_j + 4'd1;
      end else begin
        pair_i <= pair_i + 4'd1;
      end
    end
  end

  // EVENT HALF
  logic [MAX_OBJECTS-1:0][ET_W-1:0]  bank_et;
  logic [MAX_OBJECTS-1:0][ETA_W-1:0] bank_eta;
  logic [MAX_OBJECTS-1:0][PHI_W-1:0] bank_phi;
  logic [MAX_OBJECTS-1:0]            bank_mask;

  assign bank_et = bank ? obj_et[1] : obj_et[0];
  assign bank_eta = bank ? obj_eta[1] : obj_eta[0];
  assign bank_phi = bank ? obj_phi[1] : obj_phi[0];
  assign bank_mask = bank ? obj_mask[1] : obj_mask[0];

  // STAGE CONTROL
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_mask;  // both objects take part

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-1:1], running};
  end

  always_ff @(posedge clk) begin
    stage_mask <= {stage_mask[STAGES-1:1], bank_mask[pair_i] & bank_mask[pair_j]};
  end

  // STAGE 1: operands
  logic [ET_W-1:0]  et_i;
  logic [ET_W-1:0]  et_j;
  logic [ETA_W-1:0] eta_i;
  logic [ETA_W-1:0] eta_j;
  logic [PHI_W-1:0] phi_i;
  logic [PHI_W-1:0] phi_j;

  always_ff @(posedge clk) begin
    et_i <= bank_et[pair_i];
    et_j <= bank_et[pair_j];
    eta_i <= bank_eta[pair_i];
    eta_j <= bank_eta[pair_j];
    phi_i <= bank_phi[pair_i];
    phi_j <= bank_phi[pair_j];
  end

  // STAGE 2: differences and table addresses
  logic [ETA_W:0]   deta;
  logic [ETA_W-1:0] deta_abs;
  logic [PHI_W-1:0] dphi;

  assign deta = {eta_i[ETA_W-1], eta_i} - {eta_j[ETA_W-1], eta_j};
  assign deta_abs = deta[ETA_W] ? ETA_W'(-deta) : deta[ETA_W-1:0];
  assign dphi = phi_i - phi_j;

  // The table bus wins over the pair pipeline. It is only used while no event is in flight.
  logic       bus_cosh;
  logic       bus_cos;
  logic       bus_access;
  logic       ram_cosh_ce;
  logic       ram_cos_ce;
  logic       ram_we;
  logic [7:0] ram_cosh_addr;
  logic [7:0] ram_cos_addr;
  logic [31:0] ram_wdata;
  logic [2:1] cosh_odd;
  logic [2:1] cos_negate;
  logic [ET_W-1:0] et_i_delay;
  logic [ET_W-1:0] et_j_delay;

  assign bus_cosh = (tbl_rd | tbl_wr) & (tbl_sel == TAB_COSH);
  assign bus_cos = (tbl_rd | tbl_wr) & (tbl_sel == TAB_COS);
  assign bus_access = bus_cosh | bus_cos;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_cosh_ce <= 1'b0;
      ram_cos_ce <= 1'b0;
    end else if (bus_access) begin
      ram_cosh_ce <= bus_cosh;
      ram_cos_ce <= bus_cos;
    end else begin
      ram_cosh_ce <= stage_valid[1];
      ram_cos_ce <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    ram_we <= tbl_wr & bus_access;
    ram_cosh_addr <= bus_access ? tbl_addr : deta_abs[ETA_W-1:1];
    ram_cos_addr <= bus_access ? tbl_addr : dphi[7:0];
    ram_wdata <= tbl_wdata;
    cosh_odd <= {cosh_odd[1], deta_abs[0]};
    cos_negate <= {cos_negate[1], dphi[8]};
    et_i_delay <= et_i;
    et_j_delay <= et_j;
  end

  // STAGE 3: cosh and cos tables
  logic [31:0] rdata_cosh;
  logic [31:0] rdata_cos;

  kfit_sram_256x32 u_ram_cosh (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (ram_cosh_ce),
    .we         (ram_we),
    .addr       (ram_cosh_addr),
    .wdata      (ram_wdata),
    .rdata      (rdata_cosh)
  );

  kfit_sram_256x32 u_ram_cos (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (ram_cos_ce),
    .we         (ram_we),
    .addr       (ram_cos_addr),
    .wdata      (ram_wdata),
    .rdata      (rdata_cos)
  );

  // TABLE READ BACK
  // tbl_sel is held after the pulse, so it still selects the table when the word returns.
  logic [1:0] bus_read;

  always_ff @(posedge clk) begin
    if (rst)
      bus_read <= '0;
    else
      bus_read <= {bus_read[0], tbl_rd & bus_access};
  end

  always_ff @(posedge clk) begin
    if (bus_read[1])
      tbl_rdata <= (tbl_sel == TAB_COS) ? rdata_cos : rdata_cosh;
  end

  // STAGE 4: D = (cosh << 6) - cos
  // Both signs of the cos term are summed side by side to keep the select out of the adder.
  logic [15:0]     cosh_value;
  logic [M2_W-1:0] cosh_scaled;
  logic [M2_W-1:0] cos_value;
  logic [M2_W-1:0] diff_plus;
  logic [M2_W-1:0] diff_minus;
  logic [M2_W-1:0] diff;
  logic [D_W-1:0]  d_value;
  logic [STAGES:4] d_negative;

  assign cosh_value = cosh_odd[2] ? rdata_cosh[31:16] : rdata_cosh[15:0];
  assign cosh_scaled = {2'b00, cosh_value, COSH_FRAC_SHIFT'(0)};
  assign cos_value = {{(M2_W - 18){rdata_cos[17]}}, rdata_cos[17:0]};
  assign diff_plus = cosh_scaled + cos_value;
  assign diff_minus = cosh_scaled - cos_value;
  assign diff = cos_negate[2] ? diff_plus : diff_minus;

  always_ff @(posedge clk) begin
    d_value <= diff[D_W-1:0];
    d_negative <= {d_negative[STAGES-1:4], diff[M2_W-1]};
  end

  // STAGES 3 TO 6: e_i * e_j, then times D
  // The 24 x 23 product is split into three multipliers on bytes of D, so
  // that the partial products of each stay within one cycle.
  logic [2*ET_W-1:0]      energy_product;
  logic [2*ET_W+7:0]      product_low;
  logic [2*ET_W+7:0]      product_middle;
  logic [2*ET_W+6:0]      product_high;
  logic [PRODUCT_W-1:0]   product;

  kfit_mul #(
    .A_W  (ET_W),
    .B_W  (ET_W)
  ) u_energy_product (
    .clk  (clk),
    .a    (et_i_delay),
    .b    (et_j_delay),
    .p    (energy_product)
  );

  kfit_mul #(
    .A_W  (2 * ET_W),
    .B_W  (8)
  ) u_mass_low (
    .clk  (clk),
    .a    (energy_product),
    .b    (d_value[7:0]),
    .p    (product_low)
  );

  kfit_mul #(
    .A_W  (2 * ET_W),
    .B_W  (8)
  ) u_mass_middle (
    .clk  (clk),
    .a    (energy_product),
    .b    (d_value[15:8]),
    .p    (product_middle)
  );

  kfit_mul #(
    .A_W  (2 * ET_W),
    .B_W  (D_W - 16)
  ) u_mass_high (
    .clk  (clk),
    .a    (energy_product),
    .b    (d_value[D_W-1:16]),
    .p    (product_high)
  );

  // STAGE 7: sum of the three products
  logic [PRODUCT_W-M2_SHIFT-1:0] product_q;

  assign product = PRODUCT_W'(product_low) + PRODUCT_W'({product_middle, 8'd0}) + {product_high, 16'd0};

  always_ff @(posedge clk) begin
    product_q <= product[PRODUCT_W-1:M2_SHIFT];
  end

  // STAGE 8: saturation, window and table write
  logic [M2_W-1:0] m2_value;
  logic [M2_W-1:0] win_lo;
  logic [M2_W-1:0] win_hi;
  logic            window;

  always_comb begin
    if (d_negative[STAGES])
      m2_value = '0;
    else if (|product_q[PRODUCT_W-M2_SHIFT-1:M2_W])
      m2_value = '1;
    else
      m2_value = product_q[M2_W-1:0];
  end

  assign win_lo = bank ? evt_lo[1] : evt_lo[0];
  assign win_hi = bank ? evt_hi[1] : evt_hi[0];
  assign window = stage_mask[STAGES] & (|m2_value[M2_W-1:4]) & (m2_value >= win_lo) & (m2_value <= win_hi);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_clk;
    logic [NUM_PAIRS-1:0][M2_W-1:0] m2_store;
    logic [NUM_PAIRS-1:0]           win_store;

    kfit_clock_gate u_gate (
      .clk      (clk),
      .en       (stage_valid[STAGES] & (bank == 1'(b))),
      .rst      (rst),
      .scan_en  (scan_en),
      .gclk     (bank_clk)
    );

    // Pairs enter at the top entry and move down one entry per write, so
    // after the 66 writes of an event entry p holds pair p. The gated clock
    // is the write enable, which saves a multiplexer on every table flop.
    always_ff @(posedge bank_clk) begin
      m2_store <= {m2_value, m2_store[NUM_PAIRS-1:1]};
    end

    always_ff @(posedge bank_clk) begin
      if (rst)
        win_store <= '0;
      else
        win_store <= {window, win_store[NUM_PAIRS-1:1]};
    end

    assign pair_m2[b] = m2_store;
    assign pair_win[b] = win_store;
  end

endmodule
