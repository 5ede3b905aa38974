// Event sequencer: acceptance of the object stream, capture window and event schedule.
module kfit_sequencer
  import kfit_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       run,
  input  logic       obj_valid,
  input  logic       obj_sof,
  output logic       capture,
  output logic [3:0] slot,
  output logic       half,
  output logic       evt_start,
  output logic       pair_start,
  output logic       pair_half,
  output logic       gen_start,
  output logic       gen_half,
  output logic       copy,
  output logic       busy,
  output logic       inc_events,
  output logic       inc_drop_early,
  output logic       inc_drop_idle,
  output logic       inc_overflow
);

  // Each event holds a down-counter loaded at edge 1 and reaching 1 in the
  // cycle before edge LATENCY. A pulse flop is set in the cycle before its
  // edge, so it compares against the count two cycles ahead of that edge.
  localparam int EVENT_SLOTS = 3;
  localparam int COUNT_W = 8;
  localparam logic [COUNT_W-1:0] COUNT_LOAD = COUNT_W'(LATENCY - 1);
  localparam logic [COUNT_W-1:0] COUNT_PAIR = COUNT_W'(LATENCY - PAIR_START + 2);
  localparam logic [COUNT_W-1:0] COUNT_GEN = COUNT_W'(LATENCY - GEN_START + 2);
  localparam logic [COUNT_W-1:0] COUNT_COPY = COUNT_W'(LATENCY - COPY_CYCLE + 2);
  localparam logic [6:0] HOLDOFF_LOAD = 7'(MIN_EVENT_GAP - 1);
  localparam logic [3:0] WINDOW_LOAD = 4'(CAPTURE_CYCLES - 1);

  // INPUT REGISTERS
  // run is sampled with the pins, so a run write that lands at the obj_sof edge does not admit that event.
  logic valid_q;
  logic sof_q;
  logic run_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      run_q <= 1'b0;
    end else begin
      valid_q <= obj_valid;
      run_q <= run;
    end
  end

  always_ff @(posedge clk) begin
    sof_q <= obj_sof;
  end

  // ACCEPTANCE
  // ready is a registered copy of holdoff == 0 and half is formed from flops
  // alone, because capture and half fan out to every object register of the
  // event buffer.
  logic [6:0] holdoff;      // cycles until the next obj_sof can be accepted
  logic       ready;        // holdoff has run out
  logic [3:0] window_left;  // capture cycles left after the obj_sof
  logic [3:0] words;        // objects taken in the open window
  logic       half_last;    // half of the latest accepted event
  logic       word;
  logic       sof_word;
  logic       window_open;
  logic       accept;
  logic       drop_early;
  logic       drop_idle;
  logic       take;
  logic       overflow;

  assign word = valid_q & ~rst;
  assign sof_word = word & sof_q;
  assign window_open = (window_left != 4'd0);

  assign accept = sof_word & run_q & ready;
  assign drop_idle = sof_word & ~run_q;
  assign drop_early = sof_word & run_q & ~ready;

  assign take = word & ~sof_q & window_open & (words != 4'(MAX_OBJECTS));
  assign overflow = word & ~sof_q & window_open & (words == 4'(MAX_OBJECTS));

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff <= '0;
      ready <= 1'b1;
    end else if (accept) begin
      holdoff <= HOLDOFF_LOAD;
      ready <= 1'b0;
    end else if (holdoff != 7'd0) begin
      holdoff <= holdoff - 7'd1;
      ready <= (holdoff == 7'd1);
    end
  end

  // Any obj_sof closes the window, accepted or not.
  always_ff @(posedge clk) begin
    if (rst)
      window_left <= '0;
    else if (accept)
      window_left <= WINDOW_LOAD;
    else if (sof_word)
      window_left <= '0;
    else if (window_open)
      window_left <= window_left - 4'd1;
  end

  // The count returns to 0 once the window has closed, so object 0 of the
  // next event finds slot 0 without a separate clear.
  always_ff @(posedge clk) begin
    if (rst)
      words <= '0;
    else if (capture)
      words <= words + 4'd1;
    else if (~window_open)
      words <= '0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      half_last <= 1'b1;
    else if (accept)
      half_last <= ~half_last;
  end

  // CAPTURE CONTROL
  assign capture = accept | take;
  assign slot = words;
  assign half = half_last ^ sof_q;
  assign evt_start = accept;

  // EVENTS IN FLIGHT
  logic [EVENT_SLOTS-1:0]              live;
  logic [EVENT_SLOTS-1:0][COUNT_W-1:0] count;
  logic [EVENT_SLOTS-1:0]              event_half;
  logic [1:0]                          next_slot;

  // Events are at least MIN_EVENT_GAP apart and leave after LATENCY, so the
  // slot taken in turn is always free again.
  always_ff @(posedge clk) begin
    if (rst)
      next_slot <= '0;
    else if (accept)
      next_slot <= (next_slot == 2'(EVENT_SLOTS - 1)) ? 2'd0 : next_slot + 2'd1;
  end

  for (genvar e = 0; e < EVENT_SLOTS; e++) begin : g_event
    logic load;

    assign load = accept & (next_slot == 2'(e));

    always_ff @(posedge clk) begin
      if (rst)
        live[e] <= 1'b0;
      else if (load)
        live[e] <= 1'b1;
      else if (count[e] == COUNT_W'(1))
        live[e] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (load) begin
        count[e] <= COUNT_LOAD;
        event_half[e] <= ~half_last;
      end else if (live[e]) begin
        count[e] <= count[e] - COUNT_W'(1);
      end
    end
  end

  // SCHEDULE PULSES
  logic [EVENT_SLOTS-1:0] pair_due;
  logic [EVENT_SLOTS-1:0] gen_due;
  logic [EVENT_SLOTS-1:0] copy_due;

  for (genvar e = 0; e < EVENT_SLOTS; e++) begin : g_due
    assign pair_due[e] = live[e] & (count[e] == COUNT_PAIR);
    assign gen_due[e] = live[e] & (count[e] == COUNT_GEN);
    assign copy_due[e] = live[e] & (count[e] == COUNT_COPY);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_start <= 1'b0;
      gen_start <= 1'b0;
      copy <= 1'b0;
    end else begin
      pair_start <= |pair_due;
      gen_start <= |gen_due;
      copy <= |copy_due;
    end
  end

  always_ff @(posedge clk) begin
    pair_half <= |(pair_due & event_half);
    gen_half <= |(gen_due & event_half);
  end

  assign busy = |live;

  // COUNTER PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_events <= 1'b0;
      inc_drop_early <= 1'b0;
      inc_drop_idle <= 1'b0;
      inc_overflow <= 1'b0;
    end else begin
      inc_events <= accept;
      inc_drop_early <= drop_early;
      inc_drop_idle <= drop_idle;
      inc_overflow <= overflow;
    end
  end

endmodule
