Verification
============

Testbench
---------

The self-checking testbench ``kfit_tb`` (``tb/kfit_tb.sv``) drives the
block through its ports only. It instantiates ``kfit`` once as ``dut`` with
the default ``LANES``, runs ``clk`` at the period given by ``+period_ns``
and ``pclk`` at 10 ns, and holds both resets low for 100 ns at power-up.
The ``pclk`` edges are placed on odd picoseconds and the ``clk`` edges on
even ones, so the two clocks never share an edge. The bench is built by
Verilator (``--binary --timing``) from the repository root and runs once for
each ``+test`` entry of the bench in ``design.json``. It reads its data with
``$readmemh`` and writes no file.

A case folder under ``tests/cases`` holds the configuration writes, the
object stream, the expected candidate stream and the expected counters, all
written by the reference model. A run loads ``config.mem`` over APB, then
feeds ``stim.mem`` one line a cycle from the first ``clk`` cycle after the
last write has completed.

Stimulus and sampling
~~~~~~~~~~~~~~~~~~~~~

Inputs change on the falling edge of their own clock. The bench samples
``pready``, ``pslverr`` and ``prdata`` 1 ns before the rising ``pclk`` edge,
so a combinational or a registered ``pready`` is read the same way.

Line ``k`` of ``stim.mem`` is sampled by the block at rising edge ``k``, and
line ``k`` of ``expect.mem`` is the value that a receiver samples on the
candidate port at edge ``k``. The specification's event schedule puts the
four words of an event at edges 249 to 252 in that sense. The bench reads
the port between edges, so the value it reads belongs to the next edge.

What every run checks
~~~~~~~~~~~~~~~~~~~~~

- ``cand_valid`` and ``cand_data`` in every cycle, with ``cand_data`` 0
  whenever ``cand_valid`` is low.
- Four consecutive words for every accepted event.
- Register reset values and ``INFO`` after power-up, and ``pslverr`` on
  every access against the expected outcome.
- ``pready`` and ``pslverr`` low from the third ``pclk`` edge after
  ``presetn`` falls until the slave leaves reset.
- No access waits more than 200 ``pclk`` cycles for ``pready``, and a
  watchdog ends a run that gives no verdict.

The bench applies the acceptance rules of the object stream itself (the
88-cycle gap, ``run`` and the reset). It checks on loading a case that the
reference agrees with them: every accepted ``obj_sof`` on line ``s`` has its
words on lines ``s + L - 3`` to ``s + L`` and there are no other words. With
these rules the bench can pause a case before an ``obj_sof``, skip an early
event, restart the case, or stop it at a reset, and still place each
event's four words from ``expect.mem``. It then also checks ``EVENTS``,
``DROP_EARLY``, ``DROP_IDLE`` and ``OBJ_OVERFLOW`` against its own count.

Each run prints one ``checked:`` line for each group of checks and ends with
``BENCH PASS``, or with ``BENCH FAIL`` and the first mismatch (cycle,
expected value and the value seen).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - what it checks
     - review finding
   * - ``workload``
     - Back-to-back full events against ``expect.mem`` and
       ``counters.mem``. Prints ``FIGURE triplets_per_window`` (the
       ``TRIPLETS`` increase over the accepted events),
       ``FIGURE latency_cycles`` (largest count of edges from an accepted
       ``obj_sof`` to its fourth word, measured) and ``FIGURE lanes``
       (``INFO`` bits 3:0). Its activity is used for power.
     - R1, R10
   * - ``random``
     - Random events against the model, every field of every word.
     - R2, S2, S5
   * - ``boundaries``
     - Pairs at every table boundary, back-to-back phi and ``|deta|``
       above 256.
     - R3
   * - ``late_pairs``
     - Events with only the last pairs in the window, back to back.
     - R4
   * - ``minimal``
     - Zero and minimal energies, saturated fits ranked last.
     - R7
   * - ``empty_after_full``
     - An event with no triplet after full ones, so a stale top four
       would show.
     - R10, S1
   * - ``ties``
     - Equal ``chi2``, ranked by code.
     - S2
   * - ``early_sof``
     - ``obj_sof`` fewer than 88 cycles after an accepted one, dropped and
       counted, the earlier event unharmed.
     - R11
   * - ``resets``
     - Both resets together, then each alone, at the minimum length of
       40 ns that holds at the nominal clocks, at which the bench runs, from
       random APB traffic and random objects. A core reset
       just before an event's output in the ``random`` case: its fourth
       word must be missing, ``cand_valid`` stays low, every access during
       the reset ends with ``pslverr``, registers read their reset values,
       tables keep their contents. The case then runs whole with an APB
       reset during a read in mid-stream, and must match ``expect.mem`` and
       ``counters.mem``. Last, one core reset and one APB reset start in
       each ``clk`` cycle of a ``QMIN`` write and of a ``QMIN`` read.
     - R12, S3
   * - ``apb_rules``
     - On the ``random`` case, run in a loop: table access while running
       and with an event in flight ends with ``pslverr`` and leaves the
       table unchanged; writes to read-only and unmapped addresses end
       with ``pslverr``; ``RES_MSQ`` and the window written while running
       change only the pending set; events after a ``COMMIT`` use the new
       set, and an event that meets a ``COMMIT`` uses one set whole; an
       ``obj_sof`` in the first ``clk`` cycle after a ``COMMIT`` of
       resonance 0 (the slowest reciprocal) completes uses the new set, and
       ``ACT_RES_MSQ`` then reads 1; clearing ``run`` lets the accepted
       event give its words and
       ``STATUS.idle`` rises after its last word; ``obj_sof`` with ``run``
       at 0 is dropped and counted.
     - R5, S4
   * - ``sparse``
     - Events of three fitted objects among up to nine that are masked
       or of type 3, so every triplet reaches the output. The tables hold
       a cosh entry of 0 and seeds of 0x3FFFF and 0, which clip ``D`` and
       ``t``, and close pairs saturate the scales. The later events are
       picked by the reference model so that inverting any bit of any
       entry of either logic seed table of the weight unit changes a
       candidate word.
     -
   * - four-state
     - ``scripts/four_state.sh``: Icarus with unknown start values, no
       ``cand_valid``, ``pready``, ``pslverr`` or ``scan_out`` unknown
       after reset, ``cand_data`` 0, ``CTRL.run`` reads 0.
     - R6

The ``resets`` and ``apb_rules`` runs use the ``random`` case unless
``+case=NAME`` is given.

The ``COMMIT`` checks need an expected result for the new set. We commit an
inverted window (lower edge above the upper edge), which admits no pair, so
every event fitted with it gives four empty words and its reference words
tell the two sets apart.

Reset timing
~~~~~~~~~~~~

The bench holds the block to these readings of the Resets section of the
interface specification. It runs at the nominal clocks, where the minimum
reset length is 40 ns:

- After ``rst_n`` falls between edges ``t - 1`` and ``t``, a receiver may
  still sample old words at edges ``t`` to ``t + 2`` and must sample 0 from
  ``t + 3`` on: two synchronizer stages, then the synchronous clear of the
  output register.
- An ``obj_sof`` at the second ``clk`` edge after ``rst_n`` rises is
  ignored and one at the third is served (with ``run`` at 0 it counts in
  ``DROP_IDLE``).
- An APB setup phase sampled at the third ``pclk`` edge after ``presetn``
  rises, or at the second ``pclk`` edge after the core left reset, must
  complete without ``pslverr``.
- An access that ends more than 40 ns after ``rst_n`` falls must end with
  ``pslverr``. One that ends sooner may still complete normally, because
  the slave learns of the reset through a synchronizer. A read that ends
  normally returns the value from before the reset.
- The master drops an access when ``presetn`` falls. The next access must
  complete, and a write that was dropped may or may not have taken effect.

Results
-------

Verilator 5.046 on the RTL of ``design.json``, wall time of the simulation
only, from the sign-off bench check, which runs four at a time (the build
takes about five minutes on two threads):

.. list-table::
   :header-rows: 1

   * - run
     - result
     - wall time (s)
   * - ``workload``
     - pass, ``triplets_per_window`` 56, ``latency_cycles`` 252, ``lanes`` 2
     - 0.9
   * - ``random``
     - pass
     - 0.6
   * - ``boundaries``
     - pass
     - 0.5
   * - ``late_pairs``
     - pass
     - 0.7
   * - ``minimal``
     - pass
     - 0.6
   * - ``empty_after_full``
     - pass
     - 1.2
   * - ``ties``
     - pass
     - 1.0
   * - ``early_sof``
     - pass
     - 0.9
   * - ``resets``
     - pass
     - 1.7
   * - ``apb_rules``
     - pass
     - 1.1
   * - ``sparse``
     - pass, 631 events
     - 1.1
   * - four-state
     - pass
     -

The eleven runs take 10.5 s of simulation together. One at a time on an
idle machine each of the first ten took about 0.5 s and ``resets`` 1.1 s.
The first ten runs were also run from all-zero, all-one and random start
values (``+verilator+rand+reset``) with three seeds each, built without
assertions, and gave the same results. With assertions on, the assertions
in ``kfit_sort`` and ``kfit_comb`` fail at 1 ns from all-one and random
starts, before the reset synchronizer has asserted.

The ``resets`` run used to fail on the first access after a core reset,
whose setup phase the bench placed at the first ``pclk`` edge after the
core left reset. The slave answers from its synchronized copy of the core
reset, which lags by two ``pclk`` edges. The Resets section of the interface
specification now states that lag, and the bench places that access at the
second edge.

The four-state run passes. It fails on a copy of the RTL whose clock gate
enable is not opened by reset (``CTRL`` then reads X), on a stand-in whose
``cand_valid`` has no reset, and when Icarus is missing. Its model of the
clock gate takes an unknown enable as closed. With the plain model the first
fault is hidden, because Icarus counts a clock edge to X as a rising edge
and so still resets the flops behind a gate whose enable is unknown in
reset.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was run once against a bad input. The vector checks were run on
the RTL with altered copies of the case files. The protocol checks were run
on a functional stand-in for the block with one fault injected at a time.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
   * - candidate word compare
     - one bit of one ``expect.mem`` word changed; cos table entries shifted
       in ``config.mem``
   * - counters against ``counters.mem``
     - ``TRIPLETS`` and ``DROP_EARLY`` values changed
   * - stream rules against the reference
     - one word removed from ``expect.mem``; ``EVENTS`` changed in
       ``counters.mem``
   * - four consecutive words, one group per accepted event
     - stand-in cuts a group to three words; stand-in adds a group
   * - ``cand_data`` 0 with ``cand_valid`` low
     - stand-in drives 1 on ``cand_data`` between words
   * - fixed latency
     - stand-in one cycle late
   * - ``INFO``, reset values, ``STATUS``, ``COMMIT`` reads 0
     - stand-in with ``LANES`` 3 in ``INFO``, a wrong ``RES_MSQ`` reset
       value, ``STATUS.run`` stuck, ``COMMIT`` reading 1
   * - ``pslverr`` rules
     - stand-in allowing table access while running, accepting writes to
       ``INFO``, decoding address bits 1:0, answering unmapped addresses
   * - pending set and ``COMMIT``
     - stand-in writing the active set directly; ``COMMIT`` not copying
       ``WIN_HI``
   * - run cleared mid-event, ``idle``
     - stand-in dropping in-flight events; ``idle`` ignoring them
   * - refused table write leaves the table unchanged
     - stand-in writing the table while refusing the access
   * - ``DROP_IDLE``, ``DROP_EARLY``, ``OBJ_OVERFLOW``, ``TRIPLETS``
     - stand-in not counting, or gap rule of 87 cycles
   * - seed table read-back width
     - stand-in returning bits 31:28 of the seed word
   * - core reset clears the output
     - stand-in keeping its events through reset
   * - reset end at the third edge
     - stand-in with a three-flop synchronizer
   * - tables kept through core reset
     - stand-in clearing its tables
   * - ``pslverr`` during and into a core reset, read data of an access
       that ends normally
     - stand-in serving accesses while the core is in reset
   * - registers kept through APB reset
     - stand-in clearing ``QMIN`` on APB reset
   * - an event uses one set whole
     - stand-in reading the window at output time instead of at
       ``obj_sof``
   * - ``obj_sof`` ignored at the second edge after reset
     - stand-in with a one-flop synchronizer
   * - ``pready`` low in APB reset
     - stand-in not resetting ``pready``
   * - no access hangs
     - stand-in whose slave state survives APB reset; slave that misses a
       setup phase at the third edge
   * - first access after core reset
     - stand-in refusing accesses for a while after core reset (and the
       RTL, when the access was placed at the first edge)
   * - ``sparse`` candidate words
     - a logic seed bit of the weight unit stuck at 0, and bit 4 of the
       ``sigma`` of object 11 stuck at 1 when it is the upper member of a
       pair (both mutants of the RTL)
   * - ``obj_sof`` right after a ``COMMIT`` uses the new set
     - a core acknowledge that toggles while the request is held, so the
       slave completes a slow ``COMMIT`` early (mutant of the RTL)
   * - ``ACT_RES_MSQ`` after a ``COMMIT`` of 0
     - expected value taken without ``max(1, RES_MSQ)``
   * - the event after a ``COMMIT`` to the empty window has triplets
     - events with no triplet not skipped before the ``COMMIT``
   * - ``obj_sof`` follows the ``COMMIT`` at once
     - bench waiting for the event after the one it released
   * - missing case folder, watchdog
     - ``+test`` naming no folder; a deadline of 20 us

Mutants
~~~~~~~

The sign-off mutant check passes with the default draw (28 of 30, and 17 of
20 in control logic) and with ``--seed 2`` (30 of 30, and 19 of 20). We
looked at every survivor. None of them changes a value that the interface
specification defines at the ports:

- The reset term of the clock gates of the lane slot store, or the core
  reset of the tail's valid bits, removed. The slot flops have no reset and
  are written before they are read. The loop clears its valid bits at the
  first reset edge, so the ten tail stages drain while the sorter lists are
  still held in reset, because the bench's 40 ns reset holds ``rst`` for
  about 35 edges of the nominal ``clk``.
- The Q of one bit of the held chi2 of the third word inverted. The hold
  path then toggles the bit every cycle, and the word is read nine edges
  after the copy, an odd count, so it reads true. The copies of two events
  are at least 88 cycles apart.
- ``tbl_wdata`` loaded in every cycle. ``req_wdata`` cannot change within
  the three cycles between the table pulse and the last RAM write, because
  the slave opens no new request before the acknowledge or an APB reset of
  at least two ``pclk`` cycles.
- A table read pulse also on table writes, or the lane's seed read-back
  register loaded when it should hold. Both change only the stale read data
  that ``prdata`` carries on a table write, which APB and the interface
  leave undefined.

The bench now catches three survivors of earlier draws: a seed bit of the
weight unit and a ``sigma`` bit of object 11 (``sparse``), and an
acknowledge that lets a slow ``COMMIT`` complete early (``apb_rules``).

Scan shift
----------

We check every scan chain of a database by simulating its gate netlist
(``make scan-shift``, or ``SCAN_ODB=...`` for another database). OpenROAD
writes the netlist, and a walk back from each ``scan_out`` port through the
scan flops, buffers, inverters and the ``scan_mode`` gate gives the chain's
flops and inverting stages. The flops must match the flow's chain listing in
number and order. Verilator runs the netlist with the kit's combinational
models and our own models of the scan flop and clock gate
(``tb/scan_cells.sv``). We use our own because the kit provides RVT models
only, and because its sequential models let a flop load its neighbour's new
value under Verilator in a three-flop test.

The testbench ``kfit_scan_tb`` holds ``scan_mode`` and ``scan_en`` high and
runs both clocks at 100 MHz. It shifts a pseudo-random pattern into every
chain for twice the longest chain. Every bit at ``scan_out`` must equal the
bit shifted in one chain length earlier, inverted once per inverting stage,
and the listing's length must be the only delay at which the output repeats
the input. Verilator has two states only, so the shift runs from all-zero
and all-one start values, and a bit that differs between the two counts as
unknown. The check fails on any mismatch or unknown bit, on a listed chain
missing from the netlist, and on a missing file, model or tool.

It passed on the globally placed, detail-placed and clock-tree databases of
run r05 (chains of 2,950 and 2,951 flops on ``clk`` and 88 on ``pclk``, no
mismatch, no unknown bit, about 4 minutes, most of it the Verilator build).
The fault case ``scan_broken_chain`` moves one scan input of chain 3, and the
check then fails on chain 3 alone (``make scan-shift-fault``). It was also
seen to fail on a cut scan input, on a listing with an extra chain, without
Verilator on the path, and on the synthesized database, whose flops have no
scan model.

Running it
----------

The sign-off builds and runs the bench itself and supplies models of the
two kit cells that the RTL instantiates (``ICGx1_ASAP7_75t_R`` and
``BUFx2_ASAP7_75t_R``). For a run by hand we use the functional models in
``tb/icarus_cells.sv``, from the repository root::

   verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module kfit_tb \
       -Mdir build/bench -o sim \
       $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
       sim/fakeram7_256x32.sv sim/fakeram7_64x28.sv tb/icarus_cells.sv tb/kfit_tb.sv
   build/bench/sim +test=resets +period_ns=1.1364

The four-state run is ``make four-state``.
