module kfit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import kfit_pkg::*;

  localparam int LANES = 2;
  localparam int LINES_MAX = 1 << 17;
  localparam int CONFIG_MAX = 4096;
  localparam int RING = 1024;
  localparam int APB_TIMEOUT = 200;           // pclk cycles before an access counts as hung
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_PHASE = 0.307;         // odd picoseconds keep pclk edges off the even clk grid
  localparam real RESET_NS = 40.0;            // minimum reset length of either pin at the nominal clocks
  localparam real CORE_RESET_GRACE = 40.0;    // a core reset this close to completion may still end OKAY

  // REGISTER MAP
  localparam logic [15:0] REG_INFO = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_QMIN = 16'h00C;
  localparam logic [15:0] REG_RES_MSQ = 16'h010;
  localparam logic [15:0] REG_WIN_LO = 16'h014;
  localparam logic [15:0] REG_WIN_HI = 16'h018;
  localparam logic [15:0] REG_COMMIT = 16'h01C;
  localparam logic [15:0] REG_ACT_RES_MSQ = 16'h020;
  localparam logic [15:0] REG_ACT_WIN_LO = 16'h024;
  localparam logic [15:0] REG_ACT_WIN_HI = 16'h028;
  localparam logic [15:0] REG_EVENTS = 16'h030;
  localparam logic [15:0] REG_DROP_EARLY = 16'h034;
  localparam logic [15:0] REG_DROP_IDLE = 16'h038;
  localparam logic [15:0] REG_OBJ_OVERFLOW = 16'h03C;
  localparam logic [15:0] REG_TRIPLETS = 16'h040;
  localparam logic [15:0] BASE_JET = 16'h1000;
  localparam logic [15:0] BASE_COS = 16'h2000;
  localparam logic [15:0] BASE_SEED = 16'h2400;

  localparam logic [31:0] INFO_VALUE = {7'd0, 9'(LATENCY), 8'(triplet_cap(LANES)), 4'd0, 4'(LANES)};
  localparam logic [64:0] EMPTY_WORD = {1'b1, 16'h0000, 16'h0000, 16'hFFFF, 4'h0, 1'b1, 11'h7FF};

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        obj_valid;
  logic        obj_sof;
  logic [63:0] obj_data;
  logic        cand_valid;
  logic [63:0] cand_data;
  logic        pclk;
  logic        presetn;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  kfit dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .obj_valid  (obj_valid),
    .obj_sof    (obj_sof),
    .obj_data   (obj_data),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // VERDICT
  int errors;
  string first_error;
  string test_name;
  string case_name;

  bit stopped;

  function automatic void error(string text);
    if (stopped)
      return;
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 50)
      $display("MISMATCH %s", text);
  endfunction

  function automatic void checked(string text);
    if (!stopped)
      $display("checked: %s", text);
  endfunction

  task automatic finish_run();
    if (stopped)
      return;
    stopped = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s, first: %s", errors, test_name, first_error);
    $finish;
  endtask

  // The calling process stops here, so nothing runs on into a later verdict.
  task automatic abort_run(string reason);
    if (!stopped)
      $display("BENCH FAIL: %s (test %s, %0d earlier errors)", reason, test_name, errors);
    stopped = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  // CLOCKS
  real clk_half;
  longint cycle;

  initial begin : clock_core
    string text;
    real period;
    period = 1.1364;
    if ($value$plusargs("period_ns=%s", text))
      period = text.atoreal();
    else
      $display("note: no +period_ns given, clk runs at %0.4f ns", period);
    // Round the half period to an even number of picoseconds, so clk edges never meet pclk edges.
    clk_half = 2.0 * $rtoi(period * 250.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin : clock_apb
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial cycle = 0;

  function automatic real edge_time(longint count);
    return real'(2 * count - 1) * clk_half;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // WATCHDOG
  real deadline = 2.0e6;

  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > deadline)
        abort_run($sformatf("watchdog expired at %0.0f ns", $realtime));
    end
  end

  // CASE VECTORS
  logic [67:0] stim [LINES_MAX];
  logic [67:0] expected [LINES_MAX];
  logic [51:0] config_mem [CONFIG_MAX];
  logic [51:0] counter_mem [16];
  bit          ref_accept [LINES_MAX];
  int          stim_lines;
  int          config_lines;
  int          counter_lines;
  int          ref_events;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(string name);
    string folder;
    int expect_lines;
    int valid_lines;
    int last;
    folder = {"tests/cases/", name, "/"};
    foreach (stim[i]) begin
      stim[i] = '1;
      expected[i] = '1;
      ref_accept[i] = 1'b0;
    end
    foreach (config_mem[i])
      config_mem[i] = '1;
    foreach (counter_mem[i])
      counter_mem[i] = '1;
    if (!file_exists({folder, "stim.mem"}) || !file_exists({folder, "expect.mem"})
        || !file_exists({folder, "config.mem"}) || !file_exists({folder, "counters.mem"}))
      abort_run($sformatf("case %s is incomplete: %s needs config, stim, expect and counters files", name, folder));
    $readmemh({folder, "stim.mem"}, stim);
    $readmemh({folder, "expect.mem"}, expected);
    $readmemh({folder, "config.mem"}, config_mem);
    $readmemh({folder, "counters.mem"}, counter_mem);

    // line counts, the unwritten lines keep their top bit set
    stim_lines = 0;
    while (stim_lines < LINES_MAX && !stim[stim_lines][67])
      stim_lines++;
    expect_lines = 0;
    while (expect_lines < LINES_MAX && !expected[expect_lines][67])
      expect_lines++;
    config_lines = 0;
    while (config_lines < CONFIG_MAX && !config_mem[config_lines][51])
      config_lines++;
    counter_lines = 0;
    while (counter_lines < 16 && !counter_mem[counter_lines][51])
      counter_lines++;
    if (stim_lines == 0 || stim_lines >= LINES_MAX - LATENCY)
      abort_run($sformatf("case %s: stim.mem has %0d lines", name, stim_lines));
    if (expect_lines != stim_lines)
      abort_run($sformatf("case %s: expect.mem has %0d lines, stim.mem %0d", name, expect_lines, stim_lines));
    if (config_lines == 0 || counter_lines == 0)
      abort_run($sformatf("case %s: empty config.mem or counters.mem", name));

    // Accepted events by the rules of the object stream, run high throughout.
    ref_events = 0;
    last = -1;
    for (int k = 0; k < stim_lines; k++)
      if (stim[k][65] && stim[k][64] && (last < 0 || k - last >= MIN_EVENT_GAP)) begin
        ref_accept[k] = 1'b1;
        last = k;
        ref_events++;
      end

    // The reference must place exactly four words at s+L-3 to s+L of every accepted event.
    valid_lines = 0;
    for (int k = 0; k < stim_lines; k++) begin
      if (expected[k][64])
        valid_lines++;
      else if (expected[k][63:0] != 64'd0)
        error($sformatf("case %s: expect.mem line %0d has data with cand_valid low", name, k));
    end
    for (int k = 0; k < stim_lines; k++)
      if (ref_accept[k])
        for (int j = 0; j < 4; j++)
          if (k + LATENCY - 3 + j >= stim_lines || !expected[k + LATENCY - 3 + j][64]) begin
            error($sformatf("case %s: event at stim line %0d has no word %0d at expect line %0d", name, k, j, k + LATENCY - 3 + j));
            break;
          end
    if (valid_lines != 4 * ref_events)
      error($sformatf("case %s: expect.mem has %0d words for %0d events accepted by the stream rules", name, valid_lines, ref_events));
    $display("case %s: %0d config writes, %0d stream cycles, %0d accepted events", name, config_lines, stim_lines, ref_events);
  endtask

  function automatic logic [31:0] config_value(logic [15:0] address, output bit found);
    found = 1'b0;
    for (int i = 0; i < config_lines; i++)
      if (config_mem[i][47:32] == address) begin
        found = 1'b1;
        return config_mem[i][31:0];
      end
    return 32'd0;
  endfunction

  function automatic logic [31:0] counter_value(logic [15:0] address, output bit found);
    found = 1'b0;
    for (int i = 0; i < counter_lines; i++)
      if (counter_mem[i][47:32] == address) begin
        found = 1'b1;
        return counter_mem[i][31:0];
      end
    return 32'd0;
  endfunction

  // STREAM MODEL
  // The bench keeps its own copy of the acceptance rules, so it can place expected words
  // when it pauses, trims or restarts a case stream.
  bit     model_run;
  bit     model_in_reset;
  bit     model_has_last;
  longint model_last;
  bit     window_open;
  longint window_start;
  int     window_words;
  int     model_events;
  int     model_drop_early;
  int     model_drop_idle;
  int     model_overflow;
  int     accepted_total;
  longint last_accept_cycle;
  longint sof_queue [$];
  bit     set_empty;                          // active window set rejects every pair
  bit     set_empty_next;
  bit     commit_open;                        // a COMMIT access is between setup and completion
  int     empty_events;                       // events fitted with the inverted window
  int     race_events;                        // events whose obj_sof met a COMMIT
  int     race_old;
  int     race_new;

  // RESET STATE
  real core_rise_time;
  real core_out_time;                         // third rising clk edge after rst_n rises
  bit  core_out;
  int  core_edges;

  // OBJECT FEEDER
  localparam int SRC_IDLE = 0;
  localparam int SRC_CASE = 1;
  localparam int SRC_RANDOM = 2;

  int          source;
  bit          plain;                         // compare line by line against expect.mem
  longint      plain_origin;                  // cycle that samples stim line 0
  int          feed_line;
  int          feed_end;
  bit          feed_loop;
  bit          hold;                          // pause before the next obj_sof of the case
  int          sof_credit;                    // obj_sof lines let through a hold
  bit          feeder_holding;
  logic [65:0] manual_word;

  // EXPECTED CANDIDATE STREAM
  localparam logic [2:0] EXP_ANY = 3'd0;
  localparam logic [2:0] EXP_ZERO = 3'd1;
  localparam logic [2:0] EXP_WORD = 3'd2;
  localparam logic [2:0] EXP_WORD_OR_ZERO = 3'd3;
  localparam logic [2:0] EXP_EITHER = 3'd4;

  typedef struct packed {
    logic [2:0]  kind;
    logic [64:0] word;
    logic [64:0] other;                       // second outcome of an EITHER entry
    int          group;
    int          line;                        // expect.mem line the word comes from
  } expect_entry_t;

  expect_entry_t ring [RING];
  logic [1:0]    group_choice [RING];
  bit            checking;
  bit            tracking;
  int            group_count;
  int            group_words;
  int            max_latency;

  function automatic expect_entry_t entry(logic [2:0] kind, logic [64:0] word, logic [64:0] other, int group, int line);
    expect_entry_t e;
    e.kind = kind;
    e.word = word;
    e.other = other;
    e.group = group;
    e.line = line;
    return e;
  endfunction

  function automatic string describe(expect_entry_t e);
    string where;
    where = e.line >= 0 ? $sformatf(" (expect line %0d)", e.line) : "";
    case (e.kind)
      EXP_ZERO: return "cand_valid 0, cand_data 0";
      EXP_WORD: return $sformatf("%h%s", e.word, where);
      EXP_WORD_OR_ZERO: return $sformatf("%h or 0%s", e.word, where);
      EXP_EITHER: return $sformatf("%h or %h%s", e.word, e.other, where);
      default: return "anything";
    endcase
  endfunction

  function automatic void track_group(logic [64:0] got, longint at);
    if (got[64]) begin
      if (group_words == 4)
        group_words = 0;
      group_words++;
      if (group_words == 4) begin
        if (sof_queue.size() == 0)
          error($sformatf("four candidate words at cycle %0d with no accepted event left", at));
        else begin
          longint sof_at;
          sof_at = sof_queue.pop_front();
          if (int'(at - sof_at) > max_latency)
            max_latency = int'(at - sof_at);
        end
      end
    end else if (group_words != 0 && group_words != 4) begin
      error($sformatf("candidate group cut after %0d words at cycle %0d", group_words, at));
      group_words = 0;
    end
  endfunction

  // last word of the event in flight when run is cleared
  bit     flight_watch;
  longint flight_cycle;
  real    flight_end;

  // Called between edges: the port value now is what a receiver samples at the next edge,
  // and that edge indexes the expectation, as it does the stim line.
  function automatic void check_cycle();
    longint at;
    int slot;
    int g;
    expect_entry_t e;
    logic [64:0] got;
    bit ok;
    at = cycle + 1;
    slot = int'(at % RING);
    e = ring[slot];
    ring[slot] = entry(EXP_ZERO, '0, '0, 0, -1);
    got = {cand_valid, cand_data};
    if (flight_watch && flight_end == 0.0 && at >= flight_cycle + LATENCY)
      flight_end = $realtime + clk_half;
    if (tracking)
      track_group(got, at);
    if (!checking)
      return;
    ok = 1'b1;
    case (e.kind)
      EXP_ZERO: ok = (got == '0);
      EXP_WORD: ok = (got == e.word);
      EXP_WORD_OR_ZERO: ok = (got == e.word) || (got == '0);
      EXP_EITHER: begin
        g = e.group % RING;
        case (group_choice[g])
          2'd1: ok = (got == e.word);
          2'd2: ok = (got == e.other);
          default: begin
            if (got == e.word && got != e.other) begin
              group_choice[g] = 2'd1;
              race_old++;
            end else if (got == e.other && got != e.word) begin
              group_choice[g] = 2'd2;
              race_new++;
            end
            else
              ok = (got == e.word);
          end
        endcase
      end
      default: ;
    endcase
    if (!ok)
      error($sformatf("cand at cycle %0d: expected %s, got %h", at, describe(e), got));
    if (scan_out != 8'h00)
      error($sformatf("scan_out is %h with scan_mode low at cycle %0d", scan_out, at));
  endfunction

  function automatic void model_clear();
    model_run = 1'b0;
    model_has_last = 1'b0;
    window_open = 1'b0;
    model_events = 0;
    model_drop_early = 0;
    model_drop_idle = 0;
    model_overflow = 0;
    sof_queue.delete();
    set_empty = 1'b0;
    set_empty_next = 1'b0;
    commit_open = 1'b0;
  endfunction

  function automatic void schedule_event(longint at, int line);
    int ref_line;
    int slot;
    logic [64:0] ref_word;
    logic [64:0] now_word;
    logic [64:0] next_word;
    if (line < 0 || !ref_accept[line]) begin
      error($sformatf("bench schedule: event accepted at cycle %0d is not an accepted event of the case (line %0d)", at, line));
      return;
    end
    group_count++;
    group_choice[group_count % RING] = 2'd0;
    for (int j = 0; j < 4; j++) begin
      ref_line = line + LATENCY - 3 + j;
      ref_word = expected[ref_line][64:0];
      now_word = set_empty ? EMPTY_WORD : ref_word;
      next_word = set_empty_next ? EMPTY_WORD : ref_word;
      slot = int'((at + LATENCY - 3 + j) % RING);
      if (j == 0 && commit_open && now_word != next_word)
        race_events++;
      if (j == 0 && !commit_open && set_empty && ref_word != EMPTY_WORD)
        empty_events++;
      if (commit_open && now_word != next_word)
        ring[slot] = entry(EXP_EITHER, now_word, next_word, group_count, ref_line);
      else
        ring[slot] = entry(EXP_WORD, now_word, '0, group_count, ref_line);
    end
  endfunction

  function automatic void model_sample(bit valid, bit sof, longint at, int line);
    if (model_in_reset)
      return;
    if (window_open && at - window_start >= CAPTURE_CYCLES)
      window_open = 1'b0;
    if (!valid)
      return;
    if (sof) begin
      window_open = 1'b0;
      if (!model_run)
        model_drop_idle++;
      else if (model_has_last && at - model_last < MIN_EVENT_GAP)
        model_drop_early++;
      else begin
        model_has_last = 1'b1;
        model_last = at;
        window_open = 1'b1;
        window_start = at;
        window_words = 1;
        model_events++;
        accepted_total++;
        last_accept_cycle = at;
        sof_queue.push_back(at);
        if (!plain && checking)
          schedule_event(at, line);
      end
    end else if (window_open) begin
      window_words++;
      if (window_words > MAX_OBJECTS)
        model_overflow++;
    end
  endfunction

  function automatic logic [65:0] random_word();
    logic [65:0] word;
    word[63:0] = {$urandom, $urandom};
    word[64] = ($urandom_range(0, 47) == 0);
    word[65] = ($urandom_range(0, 3) != 0);
    return word;
  endfunction

  function automatic void skip_to_accepted();
    while (feed_line < feed_end && !ref_accept[feed_line])
      feed_line++;
    if (feed_line < feed_end)
      return;
    if (!feed_loop) begin
      source = SRC_IDLE;
      return;
    end
    feed_line = 0;
    while (!ref_accept[feed_line])
      feed_line++;
  endfunction

  function automatic void feed();
    longint at;
    logic [65:0] word;
    logic [65:0] next;
    int line;
    at = cycle + 1;
    word = manual_word;
    line = -1;
    feeder_holding = 1'b0;
    if (source == SRC_CASE) begin
      next = stim[feed_line][65:0];
      if (next[65] && next[64] && hold && sof_credit == 0) begin
        // An early obj_sof is skipped with its words, so the pause cannot turn it into an accepted event.
        if (!ref_accept[feed_line])
          skip_to_accepted();
        feeder_holding = 1'b1;
        word = '0;
      end else begin
        if (next[65] && next[64] && hold)
          sof_credit--;
        word = next;
        line = feed_line;
        if (plain) begin
          if (feed_line == 0)
            plain_origin = at;
          ring[int'(at % RING)] = entry(EXP_WORD, expected[feed_line][64:0], '0, 0, feed_line);
        end
        feed_line++;
        if (feed_line >= feed_end) begin
          if (feed_loop)
            feed_line = 0;
          else
            source = SRC_IDLE;
        end
      end
    end else if (source == SRC_RANDOM)
      word = random_word();
    obj_valid = word[65];
    obj_sof = word[64];
    obj_data = word[63:0];
    model_sample(word[65], word[64], at, line);
  endfunction

  // Feed first, so a plain stream has placed the expectation of the coming edge.
  always @(negedge clk) begin
    feed();
    check_cycle();
  end

  // APB MASTER
  bit  apb_reset_seen;
  real apb_setup_time;                        // rising pclk edge that samples the setup phase
  real apb_done_time;                         // rising pclk edge that completes the access
  event apb_completed;

  always @(negedge presetn)
    apb_reset_seen = 1'b1;

  task automatic apb_release();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // Inputs change at falling pclk edges and pready is sampled 1 ns before the rising edge.
  // With at_once set and pclk low, the setup phase is driven at once, so it is sampled at
  // the next rising edge.
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr, output bit completed,
                            input bit at_once = 1'b0);
    completed = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    if (!at_once || pclk)
      @(negedge pclk);
    apb_reset_seen = !presetn;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'd0;
    @(posedge pclk);
    apb_setup_time = $realtime;
    @(negedge pclk);
    if (apb_reset_seen) begin
      apb_release();
      return;
    end
    penable = 1'b1;
    for (int waited = 0; ; waited++) begin
      #(PCLK_HALF - 1.0);
      if (apb_reset_seen) begin
        apb_release();
        return;
      end
      if (pready) begin
        rdata = prdata;
        slverr = pslverr;
        @(posedge pclk);
        apb_done_time = $realtime;
        completed = 1'b1;
        -> apb_completed;
        break;
      end
      if (waited == APB_TIMEOUT) begin
        error($sformatf("APB %s of %s hangs: no pready in %0d pclk cycles", direction(write), reg_name(address), APB_TIMEOUT));
        apb_release();
        return;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_release();
  endtask

  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string reg_name(logic [15:0] address);
    case (address & 16'hFFFC)
      REG_INFO: return "INFO";
      REG_CTRL: return "CTRL";
      REG_STATUS: return "STATUS";
      REG_QMIN: return "QMIN";
      REG_RES_MSQ: return "RES_MSQ";
      REG_WIN_LO: return "WIN_LO";
      REG_WIN_HI: return "WIN_HI";
      REG_COMMIT: return "COMMIT";
      REG_ACT_RES_MSQ: return "ACT_RES_MSQ";
      REG_ACT_WIN_LO: return "ACT_WIN_LO";
      REG_ACT_WIN_HI: return "ACT_WIN_HI";
      REG_EVENTS: return "EVENTS";
      REG_DROP_EARLY: return "DROP_EARLY";
      REG_DROP_IDLE: return "DROP_IDLE";
      REG_OBJ_OVERFLOW: return "OBJ_OVERFLOW";
      REG_TRIPLETS: return "TRIPLETS";
      default: return $sformatf("0x%04h", address);
    endcase
  endfunction

  // REGISTER SHADOW
  bit          shadow_run;
  logic [3:0]  shadow_qmin;
  logic [23:0] shadow_res;
  logic [23:0] shadow_lo;
  logic [23:0] shadow_hi;
  logic [23:0] shadow_act_res;
  logic [23:0] shadow_act_lo;
  logic [23:0] shadow_act_hi;

  function automatic void shadow_reset();
    shadow_run = 1'b0;
    shadow_qmin = '0;
    shadow_res = RES_MSQ_RESET;
    shadow_lo = WIN_LO_RESET;
    shadow_hi = WIN_HI_RESET;
    shadow_act_res = RES_MSQ_RESET;
    shadow_act_lo = WIN_LO_RESET;
    shadow_act_hi = WIN_HI_RESET;
  endfunction

  function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
    case (address & 16'hFFFC)
      REG_CTRL: begin
        shadow_run = data[0];
        model_run = data[0];
      end
      REG_QMIN: shadow_qmin = data[3:0];
      REG_RES_MSQ: shadow_res = data[23:0];
      REG_WIN_LO: shadow_lo = data[23:0];
      REG_WIN_HI: shadow_hi = data[23:0];
      REG_COMMIT: begin
        shadow_act_res = (shadow_res == '0) ? 24'd1 : shadow_res;
        shadow_act_lo = shadow_lo;
        shadow_act_hi = shadow_hi;
      end
      default: ;
    endcase
  endfunction

  // Where an access sits against the last core reset, for error messages.
  function automatic string since_reset();
    if (!core_out)
      return " (core reset not over)";
    return $sformatf(" (setup sampled %0.1f ns after the core left reset at %0.1f ns)", apb_setup_time - core_out_time, core_out_time);
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input bit want_error = 1'b0,
                           input bit at_once = 1'b0);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_access(1'b1, address, data, rdata, slverr, completed, at_once);
    if (!completed)
      error($sformatf("write %s = %h did not complete", reg_name(address), data));
    else if (slverr != want_error)
      error($sformatf("write %s = %h ended with pslverr %0d, expected %0d%s", reg_name(address), data, slverr, want_error, since_reset()));
    else if (!slverr)
      shadow_write(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input bit want_error = 1'b0,
                          input bit at_once = 1'b0);
    bit slverr;
    bit completed;
    apb_access(1'b0, address, 32'd0, data, slverr, completed, at_once);
    if (!completed)
      error($sformatf("read %s did not complete", reg_name(address)));
    else if (slverr != want_error)
      error($sformatf("read %s ended with pslverr %0d, expected %0d%s", reg_name(address), slverr, want_error, since_reset()));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] want, input string what = "",
                            input bit at_once = 1'b0);
    logic [31:0] data;
    bit slverr;
    bit completed;
    apb_access(1'b0, address, 32'd0, data, slverr, completed, at_once);
    if (!completed)
      error($sformatf("read %s %s did not complete", reg_name(address), what));
    else if (slverr)
      error($sformatf("read %s %s ended with pslverr%s", reg_name(address), what, since_reset()));
    else if (data != want)
      error($sformatf("read %s %s: expected %h, got %h", reg_name(address), what, want, data));
  endtask

  task automatic check_registers(string what);
    reg_expect(REG_INFO, INFO_VALUE, what);
    reg_expect(REG_CTRL, {31'd0, shadow_run}, what);
    reg_expect(REG_QMIN, {28'd0, shadow_qmin}, what);
    reg_expect(REG_RES_MSQ, {8'd0, shadow_res}, what);
    reg_expect(REG_WIN_LO, {8'd0, shadow_lo}, what);
    reg_expect(REG_WIN_HI, {8'd0, shadow_hi}, what);
    reg_expect(REG_COMMIT, 32'd0, what);
    reg_expect(REG_ACT_RES_MSQ, {8'd0, shadow_act_res}, what);
    reg_expect(REG_ACT_WIN_LO, {8'd0, shadow_act_lo}, what);
    reg_expect(REG_ACT_WIN_HI, {8'd0, shadow_act_hi}, what);
  endtask

  task automatic check_reset_values(string what);
    shadow_reset();
    check_registers(what);
    reg_expect(REG_STATUS, 32'd1, what);
    reg_expect(REG_EVENTS, 32'd0, what);
    reg_expect(REG_DROP_EARLY, 32'd0, what);
    reg_expect(REG_DROP_IDLE, 32'(model_drop_idle), what);
    reg_expect(REG_OBJ_OVERFLOW, 32'd0, what);
    reg_expect(REG_TRIPLETS, 32'd0, what);
  endtask

  task automatic check_model_counters(string what);
    reg_expect(REG_EVENTS, 32'(model_events), what);
    reg_expect(REG_DROP_EARLY, 32'(model_drop_early), what);
    reg_expect(REG_DROP_IDLE, 32'(model_drop_idle), what);
    reg_expect(REG_OBJ_OVERFLOW, 32'(model_overflow), what);
  endtask

  // APB RESET MONITOR
  // pready and pslverr must stay low from the third pclk edge after presetn falls stop_time the
  // slave leaves reset at the third edge after it rises.
  int apb_low_edges;
  int apb_high_edges;

  initial begin
    apb_low_edges = 0;
    apb_high_edges = 0;
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges <= apb_low_edges + 1;
      apb_high_edges <= 0;
    end else if (apb_high_edges < 3)
      apb_high_edges <= apb_high_edges + 1;
    else
      apb_low_edges <= 0;
  end

  always @(negedge pclk)
    if (apb_low_edges >= 3 && apb_high_edges < 3 && (pready || pslverr))
      error($sformatf("pready %0d, pslverr %0d while the APB slave is in reset (%0.1f ns)", pready, pslverr, $realtime));

  // RESET CONTROL

  // Pull rst_n low and tell the checker what to expect. The synchronizer takes the fall at
  // the next two edges and the output register clears at the third, so a receiver may still
  // sample old words at those three edges and must sample 0 from the fourth on.
  function automatic void core_reset_fall();
    int slot;
    int line;
    expect_entry_t e;
    source = SRC_IDLE;
    manual_word = '0;
    for (int k = 1; k < RING; k++) begin
      slot = int'((cycle + k) % RING);
      e = ring[slot];
      line = int'(cycle + k - plain_origin);
      if (plain && line >= 0 && line < stim_lines)
        e = entry(EXP_WORD, expected[line][64:0], '0, 0, line);
      if (k > 3)
        ring[slot] = entry(EXP_ZERO, '0, '0, 0, -1);
      else if (!checking || e.kind == EXP_EITHER)
        ring[slot] = entry(EXP_ANY, '0, '0, 0, -1);
      else if (e.kind == EXP_WORD)
        ring[slot] = entry(EXP_WORD_OR_ZERO, e.word, '0, 0, e.line);
    end
    checking = 1'b1;
    tracking = 1'b0;
    model_clear();
    model_in_reset = 1'b1;
    core_out = 1'b0;
    rst_n = 1'b0;
  endfunction

  task automatic core_reset_rise();
    core_edges = 0;
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  always @(posedge clk)
    if (rst_n && !core_out) begin
      core_edges++;
      if (core_edges == 2)
        model_in_reset = 1'b0;
      if (core_edges == 3) begin
        core_out_time = $realtime;
        core_out = 1'b1;
      end
    end

  task automatic core_reset_pulse();
    core_reset_fall();
    #(RESET_NS);
    core_reset_rise();
    wait (core_out);
  endtask

  // POWER-UP
  task automatic power_up();
    checking = 1'b0;
    #(100.0);
    @(negedge clk);
    core_reset_rise();
    presetn = 1'b1;
    wait (core_out);
    repeat (3) @(posedge pclk);
    foreach (ring[i])
      ring[i] = entry(EXP_ZERO, '0, '0, 0, -1);
    checking = 1'b1;
    model_in_reset = 1'b0;
    check_reset_values("after power-up reset");
    checked("register reset values and INFO after power-up");
  endtask

  task automatic load_config(bit with_tables);
    logic [15:0] address;
    for (int i = 0; i < config_lines; i++) begin
      address = config_mem[i][47:32];
      if (!with_tables && address >= BASE_JET)
        continue;
      reg_write(address, config_mem[i][31:0]);
    end
  endtask

  // CASE STREAM
  task automatic stream_plain(int stop_line);
    plain = 1'b1;
    hold = 1'b0;
    feed_loop = 1'b0;
    feed_line = 0;
    feed_end = stop_line;
    sof_queue.delete();
    group_words = 0;
    tracking = 1'b1;
    source = SRC_CASE;
    wait (source == SRC_IDLE);
  endtask

  task automatic settle_stream();
    repeat (4) @(negedge clk);
  endtask

  task automatic check_counter_file(string what);
    logic [31:0] value;
    bit found;
    for (int i = 0; i < counter_lines; i++)
      reg_expect(counter_mem[i][47:32], counter_mem[i][31:0], what);
    value = counter_value(REG_EVENTS, found);
    if (found && value != 32'(model_events))
      error($sformatf("stream rules give %0d accepted events, counters.mem %0d", model_events, value));
    value = counter_value(REG_DROP_EARLY, found);
    if (found && value != 32'(model_drop_early))
      error($sformatf("stream rules give %0d early drops, counters.mem %0d", model_drop_early, value));
    value = counter_value(REG_OBJ_OVERFLOW, found);
    if (found && value != 32'(model_overflow))
      error($sformatf("stream rules give %0d overflow words, counters.mem %0d", model_overflow, value));
  endtask

  // CASE RUN
  task automatic test_case();
    logic [31:0] triplets_before;
    logic [31:0] events_before;
    logic [31:0] triplets_after;
    logic [31:0] events_after;
    logic [31:0] info;
    load_case(case_name);
    deadline = $realtime + 2000.0 * config_lines + 4.0 * stim_lines * 2.0 * clk_half + 50000.0;
    power_up();
    load_config(1'b1);
    check_registers("after configuration");
    checked($sformatf("%0d configuration writes complete without pslverr", config_lines));
    reg_read(REG_TRIPLETS, triplets_before);
    reg_read(REG_EVENTS, events_before);
    max_latency = 0;
    stream_plain(stim_lines);
    settle_stream();
    if (group_words != 0 && group_words != 4)
      error("stream ended inside a candidate group");
    checked($sformatf("cand_valid and cand_data in each of %0d cycles against expect.mem", stim_lines));
    check_counter_file("after the stream");
    checked("counters against counters.mem and the stream rules");
    reg_expect(REG_STATUS, 32'd2, "after the stream");
    reg_read(REG_TRIPLETS, triplets_after);
    reg_read(REG_EVENTS, events_after);
    reg_read(REG_INFO, info);
    if (events_after == events_before)
      error("no event accepted");
    else if (test_name == "workload") begin
      $display("FIGURE triplets_per_window %0d", (triplets_after - triplets_before) / (events_after - events_before));
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("FIGURE lanes %0d", info[3:0]);
    end else
      $display("%0d events, %0d triplets, longest latency %0d cycles",
               events_after - events_before, triplets_after - triplets_before, max_latency);
  endtask

  // RANDOM TRAFFIC
  localparam logic [15:0] READ_ONLY [10] = '{REG_INFO, REG_STATUS, REG_ACT_RES_MSQ, REG_ACT_WIN_LO, REG_ACT_WIN_HI,
                                             REG_EVENTS, REG_DROP_EARLY, REG_DROP_IDLE, REG_OBJ_OVERFLOW, REG_TRIPLETS};
  localparam logic [15:0] UNMAPPED [8] = '{16'h002C, 16'h0044, 16'h0048, 16'h0FFC, 16'h2500, 16'h2800, 16'h8000, 16'hFFFC};

  task automatic random_apb_op();
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] address;
    case ($urandom_range(0, 11))
      0: reg_write(REG_CTRL, $urandom);
      1: reg_write(REG_QMIN, $urandom);
      2: reg_write(REG_RES_MSQ, $urandom | 32'd1);
      3: reg_write(REG_WIN_LO, $urandom);
      4: reg_write(REG_WIN_HI, $urandom);
      5: reg_write(REG_COMMIT, $urandom);
      6: check_registers("in random traffic");
      7: begin
        bit slverr;
        bit completed;
        address = BASE_JET + 16'(4 * $urandom_range(0, 1343));
        apb_access(1'b0, address, 32'd0, value, slverr, completed);
        if (!completed)
          error($sformatf("table read %s in random traffic did not complete", reg_name(address)));
      end
      8: reg_write(READ_ONLY[$urandom_range(0, 9)], $urandom, 1'b1);
      9: reg_write(UNMAPPED[$urandom_range(0, 7)], $urandom, 1'b1);
      10: reg_read(UNMAPPED[$urandom_range(0, 7)], data, 1'b1);
      default: reg_read(READ_ONLY[$urandom_range(5, 9)], data);
    endcase
  endtask

  task automatic random_traffic(real length);
    real stop_time;
    stop_time = $realtime + length;
    checking = 1'b0;
    tracking = 1'b0;
    plain = 1'b0;
    source = SRC_RANDOM;
    while ($realtime < stop_time)
      random_apb_op();
  endtask

  // RESETS
  // An APB read in flight when presetn falls, then the first access after the slave leaves
  // reset, with its setup phase sampled at the third rising pclk edge after presetn rises.
  task automatic apb_reset_in_read(string what);
    logic [31:0] data;
    bit slverr;
    bit completed;
    fork
      apb_access(1'b0, REG_QMIN, 32'd0, data, slverr, completed);
      begin
        @(negedge pclk);
        #(PCLK_HALF + 2.0 * PCLK_HALF + 2.0);
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
      end
    join
    if (completed)
      error($sformatf("%s: the read finished before presetn fell, so nothing was abandoned", what));
    repeat (2) @(posedge pclk);
    reg_expect(REG_QMIN, {28'd0, shadow_qmin}, {what, ", first access after APB reset"});
  endtask

  task automatic accesses_in_core_reset(string what);
    logic [31:0] data;
    bit slverr;
    bit completed;
    int count;
    count = 0;
    while (!rst_n) begin
      // Writes carry reset values, so an access that straddles the end of reset changes nothing.
      apb_access(count[0], count[1] ? REG_CTRL : REG_QMIN, 32'h0, data, slverr, completed, 1'b1);
      if (apb_setup_time < core_rise_time || !rst_n) begin
        count++;
        if (!completed)
          error($sformatf("%s: APB access during core reset did not complete", what));
        else if (!slverr)
          error($sformatf("%s: APB access at %0.1f ns during core reset ended without pslverr", what, apb_setup_time));
      end
    end
    if (count == 0)
      error($sformatf("%s: no APB access fitted in the core reset", what));
  endtask

  // The first access after a core reset, with its setup phase sampled at the second rising
  // pclk edge after the core left reset, the first that the interface serves.
  int first_after_core;

  task automatic first_access_after_core_reset(string what);
    first_after_core++;
    wait (core_out);
    if ($realtime > core_out_time)
      error($sformatf("%s: bench reached the first access after core reset late", what));
    @(posedge pclk);
    reg_expect(REG_CTRL, 32'd0, {what, ", first access after core reset"}, 1'b1);
    if (apb_setup_time - core_out_time > 4.0 * PCLK_HALF)
      error($sformatf("%s: bench sampled the setup phase %0.1f ns after the core left reset", what, apb_setup_time - core_out_time));
  endtask

  task automatic resets_together();
    logic [31:0] data;
    bit slverr;
    bit completed;
    fork
      apb_access(1'b0, REG_RES_MSQ, 32'd0, data, slverr, completed);
      begin
        @(negedge pclk);
        #(PCLK_HALF + $urandom_range(0, 30000) / 1000.0);
        presetn = 1'b0;
        core_reset_fall();
        #(RESET_NS);
        presetn = 1'b1;
        core_reset_rise();
      end
    join
    repeat (2) @(posedge pclk);
    reg_expect(REG_CTRL, 32'd0, "first access after both resets");
    check_reset_values("after both resets");
  endtask

  task automatic core_reset_alone_random();
    @(posedge clk);
    #(clk_half / 2.0);
    core_reset_fall();
    fork
      begin
        #(RESET_NS);
        core_reset_rise();
      end
      accesses_in_core_reset("core reset from a random start");
      begin
        // obj_sof sampled at the second and third clk edges after rst_n rises: only the
        // third is served, and with run at 0 it counts in DROP_IDLE.
        wait (rst_n);
        @(posedge clk);
        manual_word = {2'b11, 64'h0000_0001_0000_0040};
        @(posedge clk);
        @(posedge clk);
        manual_word = '0;
      end
    join
    if (model_drop_idle != 1)
      error("bench: the obj_sof after core reset was not placed at the third clk edge");
    check_reset_values("after core reset from a random start");
  endtask

  task automatic sweep_trial(bit core, bit write, real offset);
    logic [31:0] data;
    bit slverr;
    bit completed;
    real fall;
    string what;
    what = $sformatf("core reset %0.2f ns into a %s", offset, direction(write));
    if (!core)
      what = $sformatf("APB reset %0.2f ns into a %s", offset, direction(write));
    @(negedge pclk);
    fork
      apb_access(write, REG_QMIN, 32'hA, data, slverr, completed, 1'b1);
      begin
        #(PCLK_HALF + offset);
        fall = $realtime;
        if (core) begin
          core_reset_fall();
          #(RESET_NS);
          core_reset_rise();
        end else begin
          presetn = 1'b0;
          #(RESET_NS);
          presetn = 1'b1;
        end
      end
    join
    if (core) begin
      if (!completed)
        error($sformatf("%s: the access did not complete", what));
      else if (apb_done_time <= fall) begin
        if (slverr)
          error($sformatf("%s: access finished before the reset with pslverr", what));
      end else if (!slverr && apb_done_time - fall > CORE_RESET_GRACE)
        error($sformatf("%s: access ended %0.1f ns after the fall without pslverr", what, apb_done_time - fall));
      if (completed && !write && !slverr && data != 32'h5)
        error($sformatf("%s: read returned %h without pslverr", what, data));
      if (!core_out)
        first_access_after_core_reset(what);
      else
        reg_expect(REG_CTRL, 32'd0, what);
      reg_expect(REG_QMIN, 32'd0, what);
    end else begin
      if (completed && !write && (slverr || data != 32'h5))
        error($sformatf("%s: read before the reset returned %h, pslverr %0d", what, data, slverr));
      wait (presetn);
      repeat (2) @(posedge pclk);
      reg_read(REG_QMIN, data);
      if (data != 32'h5 && !(write && data == 32'hA))
        error($sformatf("%s: QMIN reads %h after the abandoned access", what, data));
    end
    reg_write(REG_QMIN, 32'h5);
  endtask

  task automatic reset_sweeps();
    real length;
    real step;
    int steps;
    int trials;
    plain = 1'b0;
    source = SRC_IDLE;
    reg_write(REG_QMIN, 32'h5);
    length = apb_done_time - apb_setup_time;
    reg_expect(REG_QMIN, 32'h5, "before the sweep");
    if (apb_done_time - apb_setup_time > length)
      length = apb_done_time - apb_setup_time;
    step = 2.0 * clk_half;
    steps = $rtoi(length / step) + 3;
    trials = 0;
    first_after_core = 0;
    for (int core = 0; core < 2; core++)
      for (int write = 0; write < 2; write++)
        for (int i = -1; i < steps; i++) begin
          sweep_trial(core[0], write[0], i * step);
          trials++;
        end
    if (first_after_core == 0)
      error("bench: no sweep trial reached an access in the first pclk cycle after core reset");
    checked($sformatf("%0d reset starts, one per clk cycle over a %0.1f ns QMIN access, core and APB, write and read", trials, length));
    checked($sformatf("%0d accesses in the first pclk cycle after a core reset", first_after_core));
  endtask

  task automatic test_resets();
    int cut;
    bit found;
    int mid_event;
    int seen;
    int stop_at;
    load_case(case_name);
    deadline = $realtime + 2000.0 * config_lines + 16.0 * stim_lines * 2.0 * clk_half + 1.5e6;
    power_up();
    load_config(1'b1);

    // RESETS TOGETHER FROM A RANDOM START
    random_traffic(3000.0);
    resets_together();
    checked("both resets at minimum length in random traffic: cand_valid low, reset values, first access served");

    // CORE RESET ALONE FROM A RANDOM START
    load_config(1'b0);
    random_traffic(3000.0);
    core_reset_alone_random();
    checked("core reset alone in random traffic: pslverr during reset, only the third clk edge after it served");

    // APB RESET ALONE FROM A RANDOM START
    load_config(1'b0);
    random_traffic(2000.0);
    apb_reset_in_read("APB reset from a random start");
    check_registers("after APB reset from a random start");
    checked("APB reset alone in random traffic: access abandoned, registers kept, first access served");

    // CORE RESET IN A CASE STREAM
    core_reset_pulse();
    first_access_after_core_reset("core reset with the bus idle");
    check_reset_values("after core reset with the bus idle");
    checked("access in the first pclk cycle after a core reset with the bus idle");
    load_config(1'b0);
    // Cut just before the first word of an event's output, so the receiver must see its
    // last word missing, preferring a cut inside another event's capture window.
    cut = -1;
    mid_event = 0;
    seen = 0;
    for (int s = 0; s < stim_lines && !mid_event; s++)
      if (ref_accept[s] && s + LATENCY < stim_lines) begin
        seen++;
        for (int k = 1; k < CAPTURE_CYCLES; k++)
          if (ref_accept[s + LATENCY - 3 - k])
            mid_event = 1;
        if (mid_event || (cut < 0 && seen > 1))
          cut = s + LATENCY - 3;
      end
    if (cut < 0)
      abort_run($sformatf("case %s has too few events for the core reset cut", case_name));
    stream_plain(cut);
    @(posedge clk);
    #(clk_half / 2.0);
    core_reset_fall();
    fork
      begin
        #(RESET_NS);
        core_reset_rise();
      end
      accesses_in_core_reset("core reset in the case stream");
    join
    wait (core_out);
    check_reset_values("after core reset in the case stream");
    reg_expect(BASE_COS + 16'd28, config_value(BASE_COS + 16'd28, found), "after core reset");
    reg_expect(BASE_SEED + 16'd12, config_value(BASE_SEED + 16'd12, found) & 32'h0FFF_FFFF, "after core reset");
    checked($sformatf("core reset at stream line %0d%s: words before it, cand_valid low from the third edge, pslverr during it",
                      cut, mid_event ? " inside a capture window" : ""));

    // CASE AFTER CORE RESET, WITH AN APB RESET IN IT
    load_config(1'b0);
    check_registers("after reconfiguration");
    stop_at = stim_lines / 3;
    fork
      stream_plain(stim_lines);
      begin
        wait (feed_line >= stop_at);
        apb_reset_in_read("APB reset in the case stream");
        check_registers("after APB reset in the case stream");
      end
    join
    settle_stream();
    check_counter_file("after the stream that follows the resets");
    checked("full case after core reset, tables kept, APB reset mid-stream leaves traffic and counters intact");

    // RESET SWEEPS OVER ONE TRANSFER
    reset_sweeps();
  endtask

  // APB RULES
  task automatic wait_events(int count);
    int target;
    target = accepted_total + count;
    wait (accepted_total >= target);
  endtask

  // Commits a set with the case held before its next obj_sof, and lets the obj_sof go at the
  // pclk edge that completes the access.
  task automatic commit_before_sof(input logic [23:0] res, input logic [23:0] lo, input logic [23:0] hi,
                                   input bit empty);
    real released;
    real accepted_at;
    int empty_before;
    int accepted_before;
    // Before a COMMIT to the empty window, events with no triplet are let through, because
    // they could not tell the two sets apart.
    hold = 1'b1;
    forever begin
      wait (feeder_holding);
      if (!empty || expected[feed_line + LATENCY - 3][64:0] != EMPTY_WORD)
        break;
      sof_credit = 1;
      wait (sof_credit == 0);
    end
    reg_write(REG_RES_MSQ, {8'd0, res});
    reg_write(REG_WIN_LO, {8'd0, lo});
    reg_write(REG_WIN_HI, {8'd0, hi});
    empty_before = empty_events;
    accepted_before = accepted_total;
    fork
      reg_write(REG_COMMIT, 32'h0);
      begin
        @(apb_completed);
        set_empty = empty;
        hold = 1'b0;
        released = $realtime;
        wait (accepted_total > accepted_before);
        accepted_at = edge_time(last_accept_cycle);
      end
    join
    if (accepted_at - released > 4.0 * clk_half)
      error($sformatf("bench: the obj_sof came %0.1f ns after the COMMIT completed", accepted_at - released));
    if (empty && empty_events == empty_before)
      error("bench: the event after a COMMIT to the empty window has no triplet");
  endtask

  task automatic test_apb_rules();
    logic [31:0] data;
    logic [31:0] table_value;
    logic [31:0] seed_value;
    logic [23:0] config_res;
    logic [23:0] config_lo;
    logic [23:0] config_hi;
    logic [15:0] table_address;
    logic [15:0] seed_address;
    bit found;
    bit seed_found;
    real flight_setup;
    bit busy_seen;
    bit idle_seen;
    int polls;
    load_case(case_name);
    deadline = $realtime + 2000.0 * config_lines + 12.0 * stim_lines * 2.0 * clk_half + 1.0e6;
    power_up();
    load_config(1'b1);
    config_res = shadow_act_res;
    config_lo = shadow_act_lo;
    config_hi = shadow_act_hi;
    table_address = BASE_COS + 16'd28;
    table_value = config_value(table_address, found);
    seed_address = BASE_SEED + 16'd12;
    seed_value = config_value(seed_address, seed_found);
    if (!found || !seed_found)
      abort_run($sformatf("case %s does not load cos entry 7 and seed entry 3", case_name));

    // the case runs in a loop with expected words placed per event
    plain = 1'b0;
    hold = 1'b0;
    sof_credit = 0;
    feed_loop = 1'b1;
    feed_line = 0;
    feed_end = stim_lines;
    source = SRC_CASE;
    wait_events(1);

    // TABLE ACCESS WHILE RUNNING
    reg_write(table_address, ~table_value, 1'b1);
    reg_read(table_address, data, 1'b1);
    reg_write(seed_address, ~seed_value, 1'b1);
    reg_read(BASE_JET, data, 1'b1);
    checked("table write and read while running end with pslverr");

    // READ-ONLY AND UNMAPPED ADDRESSES
    foreach (READ_ONLY[i])
      reg_write(READ_ONLY[i], 32'hFFFF_FFFF, 1'b1);
    foreach (UNMAPPED[i]) begin
      reg_write(UNMAPPED[i], 32'h0000_0001, 1'b1);
      reg_read(UNMAPPED[i], data, 1'b1);
    end
    reg_expect(REG_INFO, INFO_VALUE, "after writes to read-only registers");
    reg_expect(REG_INFO | 16'h3, INFO_VALUE, "with address bits 1:0 set");
    reg_expect(REG_COMMIT, 32'd0, "COMMIT reads 0");
    data = 32'h0;
    reg_read(REG_STATUS, data);
    if (data[1:0] != 2'b10)
      error($sformatf("STATUS while running reads %h", data));
    checked("writes to read-only registers and any access to unmapped addresses end with pslverr");

    // PENDING SET WHILE RUNNING
    // An inverted window (lower edge above upper edge) puts no pair in it, so every event
    // fitted with it gives four empty words.
    reg_write(REG_RES_MSQ, 32'hA5_12_34_56);
    reg_write(REG_WIN_LO, 32'h5A_FF_FF_F0);
    reg_write(REG_WIN_HI, 32'hFF_00_00_10);
    reg_expect(REG_RES_MSQ, 32'h0012_3456, "pending after write");
    reg_expect(REG_WIN_LO, 32'h00FF_FFF0, "pending after write");
    reg_expect(REG_WIN_HI, 32'h0000_0010, "pending after write");
    reg_expect(REG_ACT_RES_MSQ, {8'd0, config_res}, "before COMMIT");
    reg_expect(REG_ACT_WIN_LO, {8'd0, config_lo}, "before COMMIT");
    reg_expect(REG_ACT_WIN_HI, {8'd0, config_hi}, "before COMMIT");
    wait_events(2);
    checked("resonance and window writes while running change only the pending set, events keep the active set");

    // COMMIT BETWEEN EVENTS
    hold = 1'b1;
    wait (feeder_holding);
    set_empty_next = 1'b1;
    commit_open = 1'b1;
    reg_write(REG_COMMIT, 32'h0);
    set_empty = 1'b1;
    commit_open = 1'b0;
    hold = 1'b0;
    check_registers("after COMMIT");
    wait_events(3);
    checked($sformatf("events after a COMMIT use the new set (%0d events with triplets gave empty words)", empty_events));

    // COMMIT RACING THE STREAM
    reg_write(REG_RES_MSQ, {8'd0, config_res});
    for (int i = 0; i < 5; i++) begin
      if (set_empty) begin
        reg_write(REG_WIN_LO, {8'd0, config_lo});
        reg_write(REG_WIN_HI, {8'd0, config_hi});
      end else begin
        reg_write(REG_WIN_LO, 32'h00FF_FFF0);
        reg_write(REG_WIN_HI, 32'h0000_0010);
      end
      set_empty_next = !set_empty;
      commit_open = 1'b1;
      reg_write(REG_COMMIT, 32'h1);
      set_empty = set_empty_next;
      commit_open = 1'b0;
      wait_events(1);
    end
    if (set_empty)
      abort_run("bench: COMMIT sequence left the empty window active");
    check_registers("after the racing COMMITs");
    wait_events(2);
    checked($sformatf("an event meeting a COMMIT uses the old set or the new one, whole (%0d such events, %0d old, %0d new)",
                      race_events, race_old, race_new));

    // COMMIT COMPLETING JUST BEFORE AN OBJ_SOF
    // A resonance of 0 commits as 1 and takes the longest reciprocal, so a pready raised
    // before the active set has changed would leave the next event on the old set.
    for (int i = 0; i < 4; i++) begin
      commit_before_sof(24'd0, 24'hFF_FFF0, 24'h00_0010, 1'b1);
      check_registers("after a COMMIT of resonance 0");
      commit_before_sof(config_res, config_lo, config_hi, 1'b0);
    end
    check_registers("after the COMMITs before an obj_sof");
    checked("an obj_sof in the clk cycle after a COMMIT completes uses the new set, also after the slowest COMMIT; ACT_RES_MSQ reads 1 after a COMMIT of 0");

    // RUN CLEARED WITH AN EVENT IN FLIGHT
    hold = 1'b1;
    wait (feeder_holding);
    @(negedge pclk);
    sof_credit = 1;
    fork
      reg_write(REG_CTRL, 32'h0, 1'b0, 1'b1);
      begin
        wait (sof_credit == 0);
        @(negedge clk);
        flight_cycle = last_accept_cycle;
      end
    join
    if (edge_time(flight_cycle) > apb_setup_time)
      error("bench: the in-flight event was not accepted before the CTRL write");
    flight_end = 0.0;
    flight_watch = 1'b1;
    reg_write(table_address, ~table_value, 1'b1);
    if (flight_end != 0.0)
      error("bench: the table write during the in-flight event completed after its last word");
    busy_seen = 1'b0;
    idle_seen = 1'b0;
    polls = 0;
    while (!idle_seen && polls < 100) begin
      reg_read(REG_STATUS, data);
      polls++;
      flight_setup = apb_setup_time;
      if (data[1])
        error($sformatf("STATUS reads run after CTRL.run was cleared: %h", data));
      if (data[0] == data[2])
        error($sformatf("STATUS idle and busy agree: %h", data));
      if (data[2]) begin
        busy_seen = 1'b1;
        if (flight_end != 0.0 && flight_setup > flight_end + 2.0 * clk_half)
          error($sformatf("STATUS busy %0.1f ns after the last word of the event", flight_setup - flight_end));
      end else begin
        idle_seen = 1'b1;
        if (flight_end == 0.0 || apb_done_time < flight_end)
          error("STATUS idle before the last word of the in-flight event");
      end
    end
    if (!busy_seen)
      error("STATUS never read busy with an event in flight");
    if (!idle_seen)
      error("STATUS never read idle after the in-flight event");
    wait (feeder_holding);
    source = SRC_IDLE;
    checked("clearing run lets the accepted event give its words, table access with it in flight ends with pslverr, idle rises after its last word");

    // TABLE ACCESS WHEN IDLE
    reg_expect(table_address, table_value, "after the refused writes");
    reg_expect(seed_address, seed_value & 32'h0FFF_FFFF, "after the refused write");
    reg_write(table_address, ~table_value);
    reg_expect(table_address, ~table_value, "after a write when idle");
    reg_write(table_address, table_value);
    reg_expect(table_address, table_value, "restored");
    reg_write(seed_address, ~seed_value);
    reg_expect(seed_address, ~seed_value & 32'h0FFF_FFFF, "after a write when idle");
    reg_write(seed_address, seed_value);
    checked("refused table writes left the tables unchanged, table access when idle works");

    // OBJ_SOF WITH RUN LOW
    for (int e = 0; e < 3; e++) begin
      @(posedge clk);
      manual_word = {2'b11, 64'h0000_0002_0000_0064};
      repeat (5) begin
        @(posedge clk);
        manual_word = {2'b10, 64'h0000_0002_4000_1064};
      end
      @(posedge clk);
      manual_word = '0;
      repeat (MIN_EVENT_GAP + 10) @(posedge clk);
    end
    check_model_counters("after obj_sof with run at 0");
    if (model_drop_idle != 3)
      error("bench: the three idle events were not all counted by the stream rules");
    checked("obj_sof with run at 0 is dropped, counted in DROP_IDLE, and gives no words");

    // RUN SET AGAIN
    hold = 1'b1;
    source = SRC_CASE;
    wait (feeder_holding);
    reg_write(REG_CTRL, 32'h1);
    feed_loop = 1'b0;
    hold = 1'b0;
    wait (source == SRC_IDLE);
    repeat (LATENCY + 8) @(negedge clk);
    check_model_counters("at the end");
    checked("the case resumes after run is set again, counters agree with the stream rules");
  endtask

  // MAIN
  initial begin : main
    errors = 0;
    stopped = 1'b0;
    flight_watch = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_release();
    obj_valid = 1'b0;
    obj_sof = 1'b0;
    obj_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    manual_word = '0;
    source = SRC_IDLE;
    plain = 1'b0;
    hold = 1'b0;
    sof_credit = 0;
    checking = 1'b0;
    tracking = 1'b0;
    group_count = 0;
    group_words = 0;
    accepted_total = 0;
    model_in_reset = 1'b1;
    core_out = 1'b0;
    model_clear();
    shadow_reset();
    empty_events = 0;
    race_events = 0;
    race_old = 0;
    race_new = 0;
    foreach (ring[i])
      ring[i] = entry(EXP_ANY, '0, '0, 0, -1);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = (test_name == "resets" || test_name == "apb_rules") ? "random" : test_name;
    $display("test %s on case %s", test_name, case_name);
    case (test_name)
      "resets": test_resets();
      "apb_rules": test_apb_rules();
      default: test_case();
    endcase
    finish_run();
  end

endmodule
