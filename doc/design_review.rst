Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan added the cases S1 to S5, and a reading of the
repository after the first full pass (run r06) added R15 to R21. Each row
gives the failing case, its severity, the fix, and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lap that chains two two-stage multiplies for the rescale and two for
       the mass update takes 18 cycles, not 16, so two lanes retire at most
       52 triplets a window and the backlog breaks the fixed latency.
     - serious
     - Mass update in closed form, carried as the ratio ``r``; the
       correction is a shift of the reciprocal; the lap closes in 16 cycles.
     - lane assertions (lap of exactly 16 cycles, three laps); bench run
       ``workload`` prints ``triplets_per_window`` and ``latency_cycles``
   * - R2
     - Weights ``w1 = b2 / (b1 + b2)`` need a division per triplet while
       the lane's reciprocal is busy; without them a lap closes only 5% of
       the gap.
     - serious
     - Per-triplet pipelined reciprocal in the generator (logic seed, one
       Newton step), weights from ``sigma`` and ``e``.
     - model test against a floating-point constrained fit; bench compares
       the RTL with the model
   * - R3
     - 256-entry tables do not cover 9-bit differences: back-to-back phi
       read cos = +1 and ``|deta|`` = 300 wrapped.
     - serious
     - cos over half a turn, negated when ``dphi[8]`` is set; cosh as two
       16-bit entries a word, 512 entries.
     - model test at every table boundary; bench run ``boundaries``
   * - R4
     - A generator that steps one pair a cycle, with only pairs 60 to 65
       in the window, retires its last fit after the latency limit.
     - serious
     - Find-next-set-bit over window bits and object mask, one triplet a
       cycle.
     - bench run ``late_pairs``
   * - R5
     - Clearing ``run`` and writing a table at once loses the write or
       gives a fit a wrong seed; the same holds for ``M2`` mid-event.
     - serious
     - Table access only when idle, else ``pslverr``; no new event with
       ``run`` at 0; resonance set copied per event at ``obj_sof``.
     - bench run ``apb_rules``
   * - R6
     - A clock gate whose enable is low in reset keeps a synchronous reset
       from the configuration registers.
     - serious
     - The gate wrapper ORs the enable with the domain's reset.
     - four-state Icarus run (no control output unknown after reset,
       ``run`` reads 0)
   * - R7
     - ``m2`` near zero gives ``M2 / m2`` beyond the operands, and a wrapped
       chi-square ranks the worst fit first.
     - serious
     - Window bit cleared below 1 GeV squared, ``r0`` clamped to at least
       one LSB, ``c`` and ``chi2`` saturate, saturated fits rank last.
     - model tests with zero and minimal energies; bench run ``minimal``
   * - R8
     - At one lane a cap of 56 retires its last fit too late, and a cap of
       29 drifts.
     - serious
     - Cap ``min(56, 29 LANES)``; the largest cap that holds at one lane is
       found with the model and given in the specification.
     - model run at ``LANES`` = 1, 2 and 3, back to back
   * - R9
     - The top-down estimate of 50,000 cells was 35% low, which would put
       the first outline near 76% utilization.
     - serious
     - Estimate by unit; trial synthesis sets ``LANES`` and the outline.
     - first synthesis, cells and area by unit in the runs table
   * - R10
     - With ``L`` near 250 the next event's fits could reach the sorter
       before the previous event's words leave.
     - minor
     - Copy to an output register at a fixed edge (240); the next event's
       first result cannot arrive before edge 252.
     - bench runs ``workload`` and ``empty_after_full``
   * - R11
     - An ``obj_sof`` 40 cycles after the last one overwrites a buffer half
       that is still being read.
     - minor
     - Such an ``obj_sof`` and its words are dropped and counted.
     - bench run ``early_sof``
   * - R12
     - The slave leaves reset two ``pclk`` edges after the pin and can miss
       an access that starts at once.
     - minor
     - Reset ends at the third edge after the pin; ``pready`` held low in
       reset.
     - bench run ``resets`` (access in the first cycle after each reset)
   * - R13
     - 300 ps of hold uncertainty on ``pclk`` costs about 3,600 buffers.
     - minor
     - HB delay cells freed for hold repair; room beside the slave.
     - hold-buffer count in the runs table after the first full pass
   * - R14
     - A 25 fF SRAM clock pin on a leaf buffer added after the tree
       breaks the clock slew limit and skews that leaf.
     - minor
     - Each SRAM clock pin is a sink of the register tree behind its own
       leaf buffer.
     - clock slew and skew of the first full pass
   * - S1
     - An event with no triplet sent the previous event's candidates,
       because the copy waited for a last fit that never came.
     - serious
     - Copy at a fixed edge for every accepted event; each running list
       restarts from four empty words with their own code and flag.
     - bench run ``empty_after_full``
   * - S2
     - An issue count as the triplet index does not tell which objects were
       fitted.
     - serious
     - The code is ``{pair number, third object}`` (11 bits), also used for
       ties.
     - bench runs compare codes with the model; run ``ties``
   * - S3
     - The effect of a core reset on the configuration was open.
     - serious
     - A core reset returns every register to its listed reset value with
       ``run`` at 0 and keeps the tables; software reconfigures.
     - bench run ``resets``
   * - S4
     - Changing the resonance with separate writes while running fits an
       event with a mix of old and new settings.
     - serious
     - Pending set and ``COMMIT``; an event copies only the active set.
     - bench run ``apb_rules``
   * - S5
     - Candidates carried mass squared where mass was asked for.
     - serious
     - Square roots of the two masses in the output stage (LSB 1/16 GeV);
       registers are named and specified as mass squared.
     - model tests; every bench run compares the mass fields
   * - R15
     - The block synthesizes to 137,582 cells (r06) against the 50,000 of the
       plan. Each lane builds its own tail with eight multipliers (about
       14,000 cells), although the generator issues at most one triplet a
       cycle and each triplet leaves its lane 48 cycles after it entered, so
       the two lanes never finish in the same cycle. The sorter then keeps
       two lists and merges them. The multipliers register both carry-save
       rows at full width, the squares are built as general multipliers, and
       every flop of a delay line is followed by an inverter (about 14,000
       inverters at the first synthesis).
     - serious
     - The RTL stays frozen at two tails for release 1.0, and the planned
       size in the specification is the measured count. Area recovery is
       the first job after 1.0, with its own outline and bit-exact against
       the bench: one shared tail and one list, Booth products and
       squarers, carry-save registers no wider than the product bits that
       are kept, and delay lines of alternating polarity.
     - size check of ``signoff run``; cells and area by unit of the r06
       netlist (``scripts/cells_by_unit.py``) in the specification, "Size"
   * - R16
     - The clock tree was built on the flow's stock settings and misses its
       limits in r06: ``clk`` skew 240 ps against the 114 ps of the
       specification, insertion up to 412 ps against 400 ps, and 8,336 hold
       buffers. The tree builder hangs the clock gates on a tree of their
       own ahead of the register tree. The SRAM clock pins were then moved
       to leaves by a netlist edit, which put the lane 0 seed table behind a
       clock gate and broke equivalence, the gate-level bench, power and IR
       drop.
     - serious
     - Open. In the flow each clock gate is split into copies of at most
       20 flops, and every copy is placed at the centre of its flops
       (``flow/clock_gates.tcl``), which turned 116 gates into 648 in r13.
       The tree builder then runs on the flow's stock settings, with no
       buffer list and no level balancing. The SRAM clock pins
       are taken off the clock net before the tree is built, and after it
       each is hung on a buffer of its own, a copy of the nearest ungated
       leaf buffer driven from that leaf's net (``flow/post_cts.tcl``), so
       every SRAM clock pin reaches ``clk`` through buffers and inverters
       only. The limits are still missed (R25).
     - own clock tree limits (``scripts/clock_tree.tcl``), failing in r13
       (insertion 301.2 to 405.1 ps, skew 153.0 ps on the frozen
       database); ``signoff`` equiv, gatesim and clocks pass in r13;
       hold-buffer count in the runs table
   * - R17
     - Setup repair aimed at 10 ps, while the specification keeps 30 ps of
       setup slack at SS for the kit update. r06 signs off with +18 ps, and
       the worst path is the APB crossing into the table write data
       (``u_regs.u_slave.req_wdata[4]`` to ``u_regs.u_core.tbl_wdata[4]``).
     - serious
     - Repair aims at the margins of the specification, with the flow's
       margins raised to suit (``flow/config.mk``, section TIMING).
     - ``signoff`` slack with at least 30 ps of setup at SS on the frozen
       design
   * - R18
     - Figures stood without a record. README gave +0.018 ns as the hold
       slack at SS, which is the setup figure, and quoted coverage without
       a run. The grid script and the physical design notes gave a 1.5%
       drop where the only record gives 2.5% on an older grid. The r06
       timing was quoted although its netlist fails equivalence.
     - serious
     - Every figure names its run, and a figure taken from a netlist that
       fails equivalence is marked as such.
     - README targets table and the documents against the runs table and
       ``runs/signoff.csv`` of the next full run
   * - R19
     - The scan chains ended near the north edge while ``scan_out`` is on
       the south edge, and each port was driven straight by its
       ``scan_mode`` AND gate, so the port buffer check of ``signoff``
       electrical failed.
     - minor
     - An output buffer on each ``scan_out``, placed by the flow
       (``flow/post_place.tcl``). The chains run north and back south in
       columns, so they end beside their ports (``flow/scan_insert.tcl``,
       ``kfit_scan_chains``).
     - ``signoff`` electrical and our own scan shift simulation
   * - R20
     - Detailed routing peaked at 47 GB at 10 threads on a machine of 48 GB
       (r06), with a swap file that no committed file creates.
     - serious
     - The peak was the C library's allocator keeping the memory that the
       router's finished workers freed: at 20% of the first pass 5.8 GB of
       the 31.1 GB held were in use. The route stage runs the router on
       jemalloc, which returns freed pages within a second, and checks for
       it and for 44 GiB of memory and swap before the router starts. The
       threads stay at 14, since they change the memory little; the peak
       is now one group of tiles' live workers. The peak memory of every
       routing run is recorded.
     - run r14: routed with the swap file off, peak 42.4 GB against 49.0 GB
       in r13, the routed database byte for byte r13's; ``make
       route-memory-faults``
   * - R21
     - The RTL comparison (``signoff`` rtl) found 166 registers and 109
       macro inputs whose next state differs from the RTL, the first being
       ``u_event.ram_addr[0]``. Synthesis and the comparison's own reading
       of the RTL both extract ``u_regs.u_core.tbl_sel`` as a state machine
       and recode it one-hot into six bits, each with a different bit
       assignment. Its bits were therefore paired with bits of another
       meaning, and every table-bus register behind them differed. The
       macro clock input was the gated lane 0 seed table clock from the
       table clock hook.
     - serious
     - ``(* fsm_encoding = "none" *)`` on ``tbl_sel`` in
       ``rtl/kfit_regs_core.sv``, so it stays binary. The table clock hook
       takes ungated leaves only.
     - ``signoff`` rtl and equiv on the next full run

Review of release 1.2
---------------------

The review of release 1.2 (run r13) added R22 to R26. Runs r15 and r16
were to be release 1.3 and are named below as the evidence. Their ECO
databases fail sign-off on routing (and r15's on DRC), so release 1.3 is
not cut and R22 stays open for that. R16 and R25 stay open, and the clock
tree is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R22
     - The kit update's "AOI and OAI cells with three-input stacks" was
       read as the cells with an input group of three. That bans no cell
       the design could use, since every such master is an xp33, xp5 or
       xp67 cell that the flow keeps out anyway. AOI211 and AOI221 have a
       stack of three in one network, where their groups are in series,
       and the synthesized netlist of r13 holds 377 of them (170 AOI211x1,
       207 AOI221x1).
     - serious
     - Ban by stack depth. For the group sizes g1 to gk in the cell's name,
       the cell is banned when the largest group or k is 3 or more, which
       leaves AOI21, AOI22, OAI21 and OAI22. AO and OA cells and NAND3 and
       NOR3 stay allowed. The ECO replaces each banned instance by allowed
       cells of the same function, legalizes them with ECO placement and
       routes only the nets it touched.
     - Partly met. ``make kit-check-fault`` (the kit-update check fails on
       the narrow reading) and ``make banned-count-fault`` (a fault case
       for each class) on r15's build; ``make banned-count`` at 0 on r15's
       ECO database (409 on the frozen one); ``signoff`` equiv and size
       pass on the copies against the RTL synthesized on the updated kit
       (run r16), and frozen passes on the kit's Liberty (``make
       eco-kit-checks``) and is open as a tool item on the copies. Open:
       the ECO route leaves violations against held wires (197 in r15),
       and its repair in rounds (``make eco-route-fix``) did not converge
       in r16 (212, 41, 11, 16, 22 new markers; run r16 record)
   * - R23
     - The ECO's sign-off corners read the kit's stock Liberty, which holds
       every banned master.
     - serious
     - The kit update writes copies of the Liberty without the banned
       masters. The ECO flow, the ECO's sign-off corners and the ECO's
       views read the copies.
     - ``signoff run`` of the ECO configuration on the copies in run r15:
       timing passes at every corner (setup at SS +18.3 ps, hold at FF
       +15.04 ps); ``make kit-check``, which checks that the copies hold
       every allowed master and no banned one, and its fault case with
       AOI211x1 kept
   * - R24
     - The release commit was never built end to end. Release 1.2 is run
       r13 on commit ``e5739cf``, and the later commits that change the
       flow were run only in part (``9a7dade`` from detailed routing on in r14,
       ``d9e6698`` through global placement in CI).
     - serious
     - Each release is one ``make signoff`` from a clean checkout of the
       release commit with an empty build folder, and its figures are
       compared with the README.
     - Partly met. Run r16 built both databases from a clean checkout of
       commit ``8e44850`` with an empty build folder; the frozen database
       equals r15's and r13's in content (DEF and netlist line for line)
       and passes sign-off. Its ``make signoff`` was stopped in the ECO's
       route repair, which did not converge, and the sign-off runs were
       started by hand on the same commit, so r16 is not one ``make
       signoff`` either (run r16 record)
   * - R25
     - R16's row claimed balanced levels and a buffer list taken from the
       tree report, which the flow does not set. The five tree structures
       were tried on r06's placement with placement parasitics, and none
       of them attacked the depth of the tree.
     - serious
     - Open. R16 stays open and says what landed. The next trials change
       one thing at a time, on the current placement with extracted
       parasitics: skew reported apart for register to register and for a
       gate to its own flops, stronger gates for the copies, a trunk from
       the clock pin to the die centre, and the SRAM clock pins as ordinary
       sinks. The clock tree is not changed in release 1.3.
     - own clock tree limits (``scripts/clock_tree.tcl``) on each trial
   * - R26
     - The README's DRC and LVS rows dropped sign-off's notes, and its
       cells row hid the planned 50,000. The integration notes quoted r07
       figures for the current design. The banned-cell count's fault case
       covered an SLVT clock gate only. The placed picture shows the pair
       stage's registers 60 to 70 um south of the cosh and cos tables,
       which the physical design notes did not say.
     - minor
     - The README carries sign-off's notes into the rows they qualify (DRC
       windows sampled, no LVS deck, SRAM views typical only) and gives
       the planned 50,000 beside the cell counts. The integration notes
       quote r13. The fault cases of the banned-cell count cover every
       class (R22). The physical design notes give the pair stage's place
       as measured on r13's placed database.
     - README targets table and the documents against the runs table,
       ``runs/signoff.csv`` and the r15 record; ``make
       banned-count-fault`` on r15's build, each of its six cases failing
