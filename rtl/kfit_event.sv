// Event buffer: objects of two events, resolution lookup and per-object weight b.
module kfit_event
  import kfit_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,
  input  logic                                    scan_mode,
  input  logic [63:0]                             obj_data,
  input  logic                                    capture,
  input  logic [3:0]                              slot,
  input  logic                                    half,
  input  logic                                    evt_start,
  input  logic [3:0]                              qmin,
  input  logic [M2_W-1:0]                         act_lo,
  input  logic [M2_W-1:0]                         act_hi,
  input  logic [KM_W-1:0]                         act_km,
  input  logic [INVM_W-1:0]                       act_invm,
  output logic [1:0][MAX_OBJECTS-1:0][ET_W-1:0]    obj_et,
  output logic [1:0][MAX_OBJECTS-1:0][ETA_W-1:0]   obj_eta,
  output logic [1:0][MAX_OBJECTS-1:0][PHI_W-1:0]   obj_phi,
  output logic [1:0][MAX_OBJECTS-1:0][SIGMA_W-1:0] obj_sigma,
  output logic [1:0][MAX_OBJECTS-1:0][B_W-1:0]     obj_b,
  output logic [1:0][MAX_OBJECTS-1:0]              obj_mask,
  output logic [1:0][M2_W-1:0]                     evt_lo,
  output logic [1:0][M2_W-1:0]                     evt_hi,
  output logic [1:0][KM_W-1:0]                     evt_km,
  output logic [1:0][INVM_W-1:0]                   evt_invm,
  input  logic                                    tbl_rd,
  input  logic                                    tbl_wr,
  input  logic [2:0]                              tbl_sel,
  input  logic [7:0]                              tbl_addr,
  input  logic [31:0]                             tbl_wdata,
  output logic [31:0]                             tbl_rdata
);

  localparam int WORD_W = 36;
  localparam int LOOK_STAGES = 5;

  // INPUT REGISTER
  logic [WORD_W-1:0] word_q;  // bits 63:36 of the object word are unused

  always_ff @(posedge clk) begin
    word_q <= obj_data[WORD_W-1:0];
  end

  // OBJECT FIELDS
  logic [ET_W-1:0]  word_et;
  logic [ETA_W-1:0] word_eta;
  logic [PHI_W-1:0] word_phi;
  logic [1:0]       word_type;
  logic [3:0]       word_quality;

  assign word_et = word_q[11:0];
  assign word_eta = word_q[20:12];
  assign word_phi = word_q[29:21];
  assign word_type = word_q[31:30];
  assign word_quality = word_q[35:32];

  // Object 0 arrives in the cycle that copies QMIN, so it reads the register directly.
  logic [1:0][3:0] evt_qmin;
  logic [3:0]      qmin_used;
  logic            word_mask;

  assign qmin_used = evt_start ? qmin : evt_qmin[half];
  assign word_mask = (word_type != 2'd3) & (word_quality >= qmin_used);

  // RESOLUTION ADDRESS
  logic [3:0]     energy_bin;
  logic [ETA_W:0] eta_abs;
  logic [3:0]     eta_bin;

  always_comb begin
    energy_bin = '0;
    for (int b = 1; b < ET_W; b++) begin
      if (word_et[b])
        energy_bin = 4'(b);
    end
  end

  assign eta_abs = word_eta[ETA_W-1] ? -{word_eta[ETA_W-1], word_eta} : {1'b0, word_eta};
  assign eta_bin = (eta_abs[ETA_W:4] > 6'd15) ? 4'd15 : eta_abs[7:4];

  // TABLE REQUESTS
  // The table bus wins over a lookup. It is only used while no event is in flight.
  logic       bus_access;
  logic [2:0] bus_ce;
  logic [2:0] look_ce;
  logic [2:0] ram_ce;
  logic       ram_we;
  logic [7:0] ram_addr;
  logic [31:0] ram_wdata;

  assign bus_access = tbl_rd | tbl_wr;
  assign bus_ce[0] = bus_access & (tbl_sel == TAB_JET);
  assign bus_ce[1] = bus_access & (tbl_sel == TAB_ELE);
  assign bus_ce[2] = bus_access & (tbl_sel == TAB_MUON);

  assign look_ce[0] = capture & (word_type == 2'd0);
  assign look_ce[1] = capture & (word_type == 2'd1);
  assign look_ce[2] = capture & (word_type == 2'd2);

  always_ff @(posedge clk) begin
    if (rst)
      ram_ce <= '0;
    else if (|bus_ce)
      ram_ce <= bus_ce;
    else
      ram_ce <= look_ce;
  end

  always_ff @(posedge clk) begin
    ram_we <= tbl_wr & (|bus_ce);
    ram_addr <= (|bus_ce) ? tbl_addr : {energy_bin, eta_bin};
    ram_wdata <= tbl_wdata;
  end

  // RESOLUTION TABLES
  logic [31:0] rdata_jet;
  logic [31:0] rdata_ele;
  logic [31:0] rdata_muon;

  kfit_sram_256x32 u_ram_jet (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (ram_ce[0]),
    .we         (ram_we),
    .addr       (ram_addr),
    .wdata      (ram_wdata),
    .rdata      (rdata_jet)
  );

  kfit_sram_256x32 u_ram_ele (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (ram_ce[1]),
    .we         (ram_we),
    .addr       (ram_addr),
    .wdata      (ram_wdata),
    .rdata      (rdata_ele)
  );

  kfit_sram_256x32 u_ram_muon (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (ram_ce[2]),
    .we         (ram_we),
    .addr       (ram_addr),
    .wdata      (ram_wdata),
    .rdata      (rdata_muon)
  );

  // An object of type 3 enables no table, so its word reads as 0 and gives sigma = b = 0.
  logic [2:0]  read_sel;
  logic [31:0] table_word;

  always_ff @(posedge clk) begin
    read_sel <= ram_ce;
  end

  assign table_word = ({32{read_sel[0]}} & rdata_jet)
                    | ({32{read_sel[1]}} & rdata_ele)
                    | ({32{read_sel[2]}} & rdata_muon);

  // TABLE READ BACK
  logic [1:0] bus_read;

  always_ff @(posedge clk) begin
    if (rst)
      bus_read <= '0;
    else
      bus_read <= {bus_read[0], tbl_rd & (|bus_ce)};
  end

  always_ff @(posedge clk) begin
    if (bus_read[1])
      tbl_rdata <= table_word;
  end

  // LOOKUP PIPELINE
  logic [LOOK_STAGES:1]           look_valid;
  logic [LOOK_STAGES:1]           look_half;
  logic [LOOK_STAGES:1][3:0]      look_slot;
  logic [LOOK_STAGES:3][3:0]      look_x;
  logic [ET_W-1:0]                look_et;
  logic [11:0]                    look_f;

  always_ff @(posedge clk) begin
    if (rst)
      look_valid <= '0;
    else
      look_valid <= {look_valid[LOOK_STAGES-1:1], capture};
  end

  always_ff @(posedge clk) begin
    look_half <= {look_half[LOOK_STAGES-1:1], half};
    look_slot <= {look_slot[LOOK_STAGES-1:1], slot};
    look_et <= word_et;
    look_f <= table_word[27:16];
    look_x <= {look_x[LOOK_STAGES-1:3], table_word[31:28]};
  end

  // WEIGHT B
  // e * e * f is split on the halves of f, so that the partial products of
  // each multiplier stay within one cycle.
  logic [2*ET_W-1:0]    energy_square;
  logic [2*ET_W+5:0]    weight_low;
  logic [2*ET_W+5:0]    weight_high;
  logic [2*ET_W+11:0]   weight_product;
  logic [2*ET_W+3:0]    weight_shifted;
  logic [B_W-1:0]       weight;

  kfit_mul #(
    .A_W  (ET_W),
    .B_W  (ET_W)
  ) u_energy_square (
    .clk  (clk),
    .a    (look_et),
    .b    (look_et),
    .p    (energy_square)
  );

  kfit_mul #(
    .A_W  (2 * ET_W),
    .B_W  (6)
  ) u_weight_low (
    .clk  (clk),
    .a    (energy_square),
    .b    (look_f[5:0]),
    .p    (weight_low)
  );

  kfit_mul #(
    .A_W  (2 * ET_W),
    .B_W  (6)
  ) u_weight_high (
    .clk  (clk),
    .a    (energy_square),
    .b    (look_f[11:6]),
    .p    (weight_high)
  );

  // The shift 23 - x is split into a fixed 8 and 15 - x, which is the inverse of x.
  assign weight_product = (2*ET_W+12)'(weight_low) + {weight_high, 6'd0};
  assign weight_shifted = weight_product[2*ET_W+11:8] >> ~look_x[LOOK_STAGES];
  assign weight = (|weight_shifted[2*ET_W+3:B_W]) ? {B_W{1'b1}} : weight_shifted[B_W-1:0];

  // EVENT HALVES
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic start;
    logic object_write;
    logic sigma_write;
    logic weight_write;

    logic [MAX_OBJECTS-1:0][ET_W-1:0]    et_store;
    logic [MAX_OBJECTS-1:0][ETA_W-1:0]   eta_store;
    logic [MAX_OBJECTS-1:0][PHI_W-1:0]   phi_store;
    logic [MAX_OBJECTS-1:0][SIGMA_W-1:0] sigma_store;
    logic [MAX_OBJECTS-1:0][B_W-1:0]     b_store;
    logic [MAX_OBJECTS-1:0]              mask_store;
    logic [M2_W-1:0]                     lo_store;
    logic [M2_W-1:0]                     hi_store;
    logic [KM_W-1:0]                     km_store;
    logic [INVM_W-1:0]                   invm_store;
    logic [3:0]                          qmin_store;

    assign start = evt_start & (half == 1'(h));
    assign object_write = capture & (half == 1'(h));
    assign sigma_write = look_valid[2] & (look_half[2] == 1'(h));
    assign weight_write = look_valid[LOOK_STAGES] & (look_half[LOOK_STAGES] == 1'(h));

    logic evt_clk;

    kfit_clock_gate u_gate (
      .clk      (clk),
      .en       (start),
      .rst      (rst),
      .scan_en  (scan_en),
      .gclk     (evt_clk)
    );

    always_ff @(posedge evt_clk) begin
      lo_store <= act_lo;
      hi_store <= act_hi;
      km_store <= act_km;
      invm_store <= act_invm;
      qmin_store <= qmin;
    end

    for (genvar s = 0; s < MAX_OBJECTS; s++) begin : g_slot
      logic object_clk;
      logic sigma_clk;
      logic b_clk;

      kfit_clock_gate u_gate_object (.clk(clk), .en(object_write & (slot == 4'(s))), .rst(rst), .scan_en(scan_en), .gclk(object_clk));
      kfit_clock_gate u_gate_sigma (.clk(clk), .en(sigma_write & (look_slot[2] == 4'(s))), .rst(rst), .scan_en(scan_en), .gclk(sigma_clk));
      kfit_clock_gate u_gate_b (.clk(clk), .en(weight_write & (look_slot[LOOK_STAGES] == 4'(s))), .rst(rst), .scan_en(scan_en), .gclk(b_clk));

      always_ff @(posedge object_clk) begin
        et_store[s] <= word_et;
        eta_store[s] <= word_eta;
        phi_store[s] <= word_phi;
      end

      always_ff @(posedge clk) begin
        if (rst)
          mask_store[s] <= 1'b0;
        else if (object_write & (slot == 4'(s)))
          mask_store[s] <= word_mask;
        else if (start)
          mask_store[s] <= 1'b0;
      end

      always_ff @(posedge sigma_clk) begin
        sigma_store[s] <= table_word[SIGMA_W-1:0];
      end

      always_ff @(posedge b_clk) begin
        b_store[s] <= weight;
      end
    end

    assign obj_et[h] = et_store;
    assign obj_eta[h] = eta_store;
    assign obj_phi[h] = phi_store;
    assign obj_sigma[h] = sigma_store;
    assign obj_b[h] = b_store;
    assign obj_mask[h] = mask_store;
    assign evt_lo[h] = lo_store;
    assign evt_hi[h] = hi_store;
    assign evt_km[h] = km_store;
    assign evt_invm[h] = invm_store;
    assign evt_qmin[h] = qmin_store;
  end

endmodule
