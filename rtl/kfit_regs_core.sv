// Core clock side of the register file: registers, counters and the table port.
module kfit_regs_core
  import kfit_pkg::*;
#(
  parameter int LANES = 2,
  parameter int CAP = 56
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              req,
  input  logic [13:0]       req_addr,   // word address
  input  logic [31:0]       req_wdata,
  input  logic              req_write,
  output logic              ack,
  output logic [31:0]       ack_rdata,
  output logic              ack_error,
  output logic              core_reset,
  output logic              run,
  output logic [3:0]        qmin,
  output logic [M2_W-1:0]   act_lo,
  output logic [M2_W-1:0]   act_hi,
  output logic [KM_W-1:0]   act_km,
  output logic [INVM_W-1:0] act_invm,
  input  logic              busy,
  input  logic              inc_events,
  input  logic              inc_drop_early,
  input  logic              inc_drop_idle,
  input  logic              inc_overflow,
  input  logic              inc_triplet,
  output logic              tbl_rd,
  output logic              tbl_wr,
  // Kept binary: synthesis and the RTL comparison both recode it as a state
  // machine, with encodings that differ.
  (* fsm_encoding = "none" *)
  output logic [2:0]        tbl_sel,
  output logic [7:0]        tbl_addr,
  output logic [31:0]       tbl_wdata,
  input  logic [31:0]       tbl_rdata_event,
  input  logic [31:0]       tbl_rdata_pair,
  input  logic [31:0]       tbl_rdata_seed
);

  // REGISTER MAP
  localparam logic [15:0] ADDR_INFO = 16'h000;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_STATUS = 16'h008;
  localparam logic [15:0] ADDR_QMIN = 16'h00C;
  localparam logic [15:0] ADDR_RES_MSQ = 16'h010;
  localparam logic [15:0] ADDR_WIN_LO = 16'h014;
  localparam logic [15:0] ADDR_WIN_HI = 16'h018;
  localparam logic [15:0] ADDR_COMMIT = 16'h01C;
  localparam logic [15:0] ADDR_ACT_RES_MSQ = 16'h020;
  localparam logic [15:0] ADDR_ACT_WIN_LO = 16'h024;
  localparam logic [15:0] ADDR_ACT_WIN_HI = 16'h028;
  localparam logic [15:0] ADDR_EVENTS = 16'h030;
  localparam logic [15:0] ADDR_DROP_EARLY = 16'h034;
  localparam logic [15:0] ADDR_DROP_IDLE = 16'h038;
  localparam logic [15:0] ADDR_OBJ_OVERFLOW = 16'h03C;
  localparam logic [15:0] ADDR_TRIPLETS = 16'h040;

  localparam logic [31:0] INFO_VALUE = {7'd0, 9'(LATENCY), 8'(CAP), 4'd0, 4'(LANES)};

  // RECIPROCAL OF THE RESET RESONANCE
  function automatic int leading_zeros(input logic [M2_W-1:0] value);
    for (int position = M2_W - 1; position >= 0; position--) begin
      if (value[position]) begin
        return M2_W - 1 - position;
      end
    end
    return M2_W;
  endfunction

  localparam int RESET_SHIFT = leading_zeros(RES_MSQ_RESET);
  localparam logic [KM_W-1:0] KM_RESET = KM_W'(RESET_SHIFT);
  localparam logic [INVM_W-1:0] INVM_RESET = INVM_W'((64'd1 << 41) / (64'(RES_MSQ_RESET) << RESET_SHIFT));

  typedef enum logic [1:0] {
    IDLE,
    TABLE,
    COMMIT
  } state_t;

  state_t state;

  logic              req_sync;
  logic              armed;
  logic              start;
  logic              finish;
  logic              idle;
  logic [15:0]       byte_addr;
  logic              reg_hit;
  logic              read_only;
  logic [31:0]       read_value;
  logic              table_hit;
  logic [2:0]        table_sel;
  logic              access_error;
  logic              table_go;
  logic              commit_go;
  logic [2:0]        table_wait;
  logic [31:0]       table_value;
  logic              write_ctrl;
  logic              write_qmin;
  logic              write_res;
  logic              write_lo;
  logic              write_hi;
  logic [M2_W-1:0]   pend_res;
  logic [M2_W-1:0]   pend_lo;
  logic [M2_W-1:0]   pend_hi;
  logic [M2_W-1:0]   commit_msq;
  logic [M2_W-1:0]   act_res;
  logic              recip_done;
  logic [KM_W-1:0]   recip_km;
  logic [INVM_W-1:0] recip_invm;
  logic [31:0]       count_events;
  logic [31:0]       count_drop_early;
  logic [31:0]       count_drop_idle;
  logic [31:0]       count_overflow;
  logic [31:0]       count_triplets;
  logic [4:0]        increment;

  // HANDSHAKE
  kfit_sync u_req_sync (
    .clk  (clk),
    .d    (req),
    .q    (req_sync)
  );

  always_ff @(posedge clk) begin
    core_reset <= rst;
  end

  // A request is served only after it has been seen low, so neither a request
  // that outlived a core reset nor one dropped by an APB reset is served twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end else if (start) begin
      armed <= 1'b0;
    end
  end

  assign start = req_sync & armed & (state == IDLE);
  assign idle = ~run & ~busy;

  // DECODE
  assign byte_addr = {req_addr, 2'b00};

  always_comb begin
    reg_hit = 1'b1;
    read_only = 1'b1;
    read_value = '0;
    case (byte_addr)
      ADDR_INFO: begin
        read_value = INFO_VALUE;
      end
      ADDR_CTRL: begin
        read_only = 1'b0;
        read_value = {31'd0, run};
      end
      ADDR_STATUS: begin
        read_value = {29'd0, busy, run, idle};
      end
      ADDR_QMIN: begin
        read_only = 1'b0;
        read_value = {28'd0, qmin};
      end
      ADDR_RES_MSQ: begin
        read_only = 1'b0;
        read_value = {8'd0, pend_res};
      end
      ADDR_WIN_LO: begin
        read_only = 1'b0;
        read_value = {8'd0, pend_lo};
      end
      ADDR_WIN_HI: begin
        read_only = 1'b0;
        read_value = {8'd0, pend_hi};
      end
      ADDR_COMMIT: begin
        read_only = 1'b0;
      end
      ADDR_ACT_RES_MSQ: begin
        read_value = {8'd0, act_res};
      end
      ADDR_ACT_WIN_LO: begin
        read_value = {8'd0, act_lo};
      end
      ADDR_ACT_WIN_HI: begin
        read_value = {8'd0, act_hi};
      end
      ADDR_EVENTS: begin
        read_value = count_events;
      end
      ADDR_DROP_EARLY: begin
        read_value = count_drop_early;
      end
      ADDR_DROP_IDLE: begin
        read_value = count_drop_idle;
      end
      ADDR_OBJ_OVERFLOW: begin
        read_value = count_overflow;
      end
      ADDR_TRIPLETS: begin
        read_value = count_triplets;
      end
      default: begin
        reg_hit = 1'b0;
      end
    endcase
  end

  // Table windows are 1 KB apart from 0x1000; the seed table fills the first quarter of its window.
  always_comb begin
    table_hit = 1'b1;
    table_sel = TAB_JET;
    case (byte_addr[15:10])
      6'h04: table_sel = TAB_JET;
      6'h05: table_sel = TAB_ELE;
      6'h06: table_sel = TAB_MUON;
      6'h07: table_sel = TAB_COSH;
      6'h08: table_sel = TAB_COS;
      6'h09: begin
        table_sel = TAB_SEED;
        table_hit = (byte_addr[9:8] == 2'b00);
      end
      default: table_hit = 1'b0;
    endcase
  end

  assign access_error = ~(reg_hit | table_hit) | (reg_hit & read_only & req_write) | (table_hit & ~idle);
  assign table_go = start & table_hit & idle;
  assign commit_go = start & req_write & (byte_addr == ADDR_COMMIT);

  assign write_ctrl = start & req_write & (byte_addr == ADDR_CTRL);
  assign write_qmin = start & req_write & (byte_addr == ADDR_QMIN);
  assign write_res = start & req_write & (byte_addr == ADDR_RES_MSQ);
  assign write_lo = start & req_write & (byte_addr == ADDR_WIN_LO);
  assign write_hi = start & req_write & (byte_addr == ADDR_WIN_HI);

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (table_go) begin
            state <= TABLE;
          end else if (commit_go) begin
            state <= COMMIT;
          end
        end
        TABLE: begin
          if (table_wait == 3'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          if (recip_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign finish = ((state == TABLE) & (table_wait == 3'd0)) | ((state == COMMIT) & recip_done);

  // An access that lost its request on the way is finished without an acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (start & ~table_go & ~commit_go) begin
      ack <= 1'b1;
    end else if (finish) begin
      ack <= req_sync & ~armed;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (start) begin
      ack_rdata <= read_value;
      ack_error <= access_error;
    end else if ((state == TABLE) & (table_wait == 3'd0)) begin
      ack_rdata <= table_value;
    end
  end

  // TABLE PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_rd <= 1'b0;
      tbl_wr <= 1'b0;
    end else begin
      tbl_rd <= table_go & ~req_write;
      tbl_wr <= table_go & req_write;
    end
  end

  // The count runs from the pulse edge, so a read samples the table exactly
  // TABLE_READ_CYCLES cycles after the cycle in which the units see the pulse.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_wait <= 3'd0;
    end else if (table_go) begin
      table_wait <= req_write ? 3'd0 : 3'(TABLE_READ_CYCLES);
    end else if (table_wait != 3'd0) begin
      table_wait <= table_wait - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (table_go) begin
      tbl_sel <= table_sel;
      tbl_addr <= byte_addr[9:2];
      tbl_wdata <= req_wdata;
    end
  end

  always_comb begin
    case (tbl_sel)
      TAB_COSH, TAB_COS: table_value = tbl_rdata_pair;
      TAB_SEED: table_value = tbl_rdata_seed;
      default: table_value = tbl_rdata_event;
    endcase
  end

  // CONFIGURATION REGISTERS
  logic run_clk;
  logic qmin_clk;
  logic res_clk;
  logic lo_clk;
  logic hi_clk;
  logic active_clk;

  kfit_clock_gate u_run_gate (
    .clk      (clk),
    .en       (write_ctrl),
    .rst      (rst),
    .scan_en  (scan_en),
    .gclk     (run_clk)
  );

  kfit_clock_gate u_qmin_gate (
    .clk      (clk),
    .en       (write_qmin),
    .rst      (rst),
    .scan_en  (scan_en),
    .gclk     (qmin_clk)
  );

  kfit_clock_gate u_res_gate (
    .clk      (clk),
    .en       (write_res),
    .rst      (rst),
    .scan_en  (scan_en),
    .gclk     (res_clk)
  );

  kfit_clock_gate u_lo_gate (
    .clk      (clk),
    .en       (write_lo),
    .rst      (rst),
    .scan_en  (scan_en),
    .gclk     (lo_clk)
  );

  kfit_clock_gate u_hi_gate (
    .clk      (clk),
    .en       (write_hi),
    .rst      (rst),
    .scan_en  (scan_en),
    .gclk     (hi_clk)
  );

  kfit_clock_gate u_active_gate (
    .clk      (clk),
    .en       (recip_done),
    .rst      (rst),
    .scan_en  (scan_en),
    .gclk     (active_clk)
  );

  always_ff @(posedge run_clk) begin
    if (rst) begin
      run <= 1'b0;
    end else begin
      run <= req_wdata[0];
    end
  end

  always_ff @(posedge qmin_clk) begin
    if (rst) begin
      qmin <= '0;
    end else begin
      qmin <= req_wdata[3:0];
    end
  end

  // PENDING SET
  always_ff @(posedge res_clk) begin
    if (rst) begin
      pend_res <= RES_MSQ_RESET;
    end else begin
      pend_res <= req_wdata[M2_W-1:0];
    end
  end

  always_ff @(posedge lo_clk) begin
    if (rst) begin
      pend_lo <= WIN_LO_RESET;
    end else begin
      pend_lo <= req_wdata[M2_W-1:0];
    end
  end

  always_ff @(posedge hi_clk) begin
    if (rst) begin
      pend_hi <= WIN_HI_RESET;
    end else begin
      pend_hi <= req_wdata[M2_W-1:0];
    end
  end

  // ACTIVE SET
  // A resonance of 0 is taken as 1 so that the reciprocal stays finite.
  assign commit_msq = {pend_res[M2_W-1:1], pend_res[0] | ~|pend_res[M2_W-1:1]};

  kfit_regs_recip u_recip (
    .clk    (clk),
    .rst    (rst),
    .start  (commit_go),
    .msq    (commit_msq),
    .done   (recip_done),
    .km     (recip_km),
    .invm   (recip_invm)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      act_res <= RES_MSQ_RESET;
      act_lo <= WIN_LO_RESET;
      act_hi <= WIN_HI_RESET;
      act_km <= KM_RESET;
      act_invm <= INVM_RESET;
    end else begin
      act_res <= commit_msq;
      act_lo <= pend_lo;
      act_hi <= pend_hi;
      act_km <= recip_km;
      act_invm <= recip_invm;
    end
  end

  // EVENT COUNTERS
  // The pulses are registered first, so every carry chain starts at a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      increment <= '0;
    end else begin
      increment <= {inc_triplet, inc_overflow, inc_drop_idle, inc_drop_early, inc_events};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_events <= '0;
      count_drop_early <= '0;
      count_drop_idle <= '0;
      count_overflow <= '0;
      count_triplets <= '0;
    end else begin
      count_events <= count_events + 32'(increment[0]);
      count_drop_early <= count_drop_early + 32'(increment[1]);
      count_drop_idle <= count_drop_idle + 32'(increment[2]);
      count_overflow <= count_overflow + 32'(increment[3]);
      count_triplets <= count_triplets + 32'(increment[4]);
    end
  end

endmodule
