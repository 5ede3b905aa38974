Run r10: clean rebuild, sign-off of the frozen design and the kit-update ECO
============================================================================

The build machine was replaced again, so r10 rebuilds every stage from an
empty build folder, on the committed flow of r09 (commit ``f0b95c9``). It
ran on 2026-12-25 as the targets of ``make signoff`` one after another:
``make grt`` and ``make route``, then ``make final`` and, beside each
other, the sign-off of the frozen database and ``make eco`` with the
sign-off of the ECO database, then our own checks on both. The flow ran
at 8 threads on CPUs 7 to 14 and detailed routing at 10 threads on CPUs 5
to 14, as pinned in ``flow/flow.mk``.

Stages to global routing
------------------------

Every stage to global routing gave r09's figures exactly, so the flow is
repeatable at a fixed thread count. This machine is faster than r09's.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 5 min 39 s (Yosys)
     - 138,006 cells in Yosys's count (137,999 in sign-off's)
   * - floorplan
     - 2 min 46 s
     - as r09
   * - global placement
     - 13 min 55 s
     - as r09
   * - detailed placement with setup repair
     - 5 min 38 s and 6 min 11 s
     - as r09
   * - clock tree with repair
     - 11 min 24 s
     - setup -20.8 ps, hold +13.8 ps; hold repair inserted 8,487, 3 and
       28 buffers in three rounds, as r09
   * - global route with repair
     - 20 min 32 s
     - 27 slew and 1 capacitance misses, 53 buffers on 28 nets; WNS
       +10.7 ps, TNS 0, hold +14.9 ps at the flow's corners, 842 mm before
       repair, no overflow, as r09

The floorplan stage ran a second time when the route was started, because
its stamp did not match for a reason we did not find. Its databases came out
byte for byte equal to the first (the flow's SHA-1 column of every floorplan
step), and every later stamp then matched, so nothing after it ran again.

Detailed routing
----------------

Beside the route, a trial of the router on the same
global-route database with jemalloc in place of the C library's allocator
(``LD_PRELOAD``, 4 threads on CPUs 1 to 4) read::

    Completing 10% with 0 violations.
    elapsed time = 00:03:47, memory = 12743.33 (MB).

against 12.2 GB at the same point with the C library's allocator and 4
threads on the r06 database (run r07 record). The allocator is not the
cause, and the trial was stopped there. The route itself read 14.8, 27.4
and 32.3 GB at 10, 20 and 30% of its first pass, as the r06 trial at 10
threads did (14.5, 27.1 and 31.9 GB).

The route finished with no violation after seven passes, in 2 h 44 min for
the stage (pin access 6 min 50 s), with 604 mm of wire:

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
     - router's memory at its end
   * - 0
     - 36 min 2 s
     - 36,248 (r09: 36,248)
     - 40.0 GB
   * - 1
     - 50 min 45 s
     - 4,036 (r09: 4,036)
     - 43.6 GB
   * - 2
     - 32 min 7 s
     - 2,458
     - 42.8 GB
   * - 3
     - 17 min 43 s
     - 39
     - 42.6 GB
   * - 4, 5
     - 1 min 40 s, 45 s
     - 11, 11
     - 41.9 GB
   * - 6
     - 16 min 16 s
     - 0
     - 41.9 GB

The router's own peak was 46.1 GB and the process peaked at 47.2 GB
(``/usr/bin/time``), on a machine with 47.2 GB of memory and a 32 GB swap
file made by hand, of which about 3 GB was in use (left over from the
trial). r09's passes, on the slower machine it had, took twice as long for
the same violation counts, so its slowness was the machine's.

Repair on the routed database
-----------------------------

The repair stage read the extracted routed database::

    [INFO FLW-0942] Setup slack 51.19 against a margin of 30, hold slack 7.44 against 15.
    [INFO FLW-0947] 35 slew and 0 capacitance limits are missed on the routed wires.
    [INFO FLW-0949] 35 pins miss the slew limit on the nets of 1 drivers; 1 drivers take a faster threshold, and 26 slew misses remain.
    [WARNING FLW-0961] Margins are still missed, and KFIT_ECO_REROUTE=0 keeps the wires as routed.

The enable nets of the split clock gates, which missed in r07, now meet the
limit, so the slew margin at global route did its job there. The misses
are elsewhere, on one net at the FF corner only: ``net6871``, driven by
``place6872``, a BUFx8 that the repair in placement put on 89 loads. Its
SLVT flavour left 26 inputs between 0.3215 and 0.3289 ns against the
Liberty limit of 0.32 ns at FF, while at SS the net passes (a session at
each corner on the extracted wires). A larger driver or a split of the
net needs new routing, so the miss stands in ``signoff/pending``. The cause
to fix is the fanout that placement repair allows: the flow sets no fanout
limit, and a net of 89 loads on one buffer met the slew limit only on
estimated wires.

Kit-update ECO
--------------

``make eco`` copied the frozen final database as its start and swapped the
banned instances in place::

    [INFO FLW-0954] SDFHx1_ASAP7_75t_SL          -> SDFHx1_ASAP7_75t_L              28
    [INFO FLW-0954] SDFHx3_ASAP7_75t_SL          -> SDFHx3_ASAP7_75t_L               1
    [INFO FLW-0954] SDFHx2_ASAP7_75t_SL          -> SDFHx2_ASAP7_75t_L               4
    [INFO FLW-0955] 33 banned instances swapped in place.
    [INFO FLW-0942] Setup slack 18.27 against a margin of 10, hold slack 11.34 against 5.
    [INFO FLW-0947] 41 slew and 0 capacitance limits are missed on the routed wires.
    [INFO FLW-0949] 41 pins miss the slew limit on the nets of 1 drivers; 0 drivers take a faster threshold, and 41 slew misses remain.

The update spent 33 ps of setup at SS (+51.2 to +18.3 ps on the flow's
extraction), as the r08 probe of r07 foretold (+18.2 ps), and hold at FF
rose from +7.4 to +11.3 ps with the heavier wires. The slew miss of the
frozen database grows with the wire capacitance to 26 inputs at SS and 41
at FF, all on ``net6871``, whose driver is already SLVT. The stage kept
the wires, wrote the database unchanged but for the swaps, and ran the
final report and GDS on the updated kit. The banned-cell count of the ECO
database is 0 (33 SLVT scan flops on the frozen database), and ``make
frozen-check`` found the 7 macros and all 119,045 supply shapes of the
start unchanged.

Sign-off of the frozen database
-------------------------------

``make signoff-run SIGNOFF_ARGS=--record`` (``signoff run
signoff/kfit.toml -j 7 --record``) started before the pending list was
brought up to date, so it still held r07's two slew rows at SS, under which
nothing failed any more::

    FAIL  electrical   11 of 15 items passed, 715 s
            fail slew/func/FF: 26 pins over; worst _161214_/A 0.3289 ns (at most 0.32), _160332_/A 0.3288 ns (at most 0.32)
            fail slew/shift/FF: 26 pins over; worst _161214_/A 0.3289 ns (at most 0.32), _160332_/A 0.3288 ns (at most 0.32)
            fail pending/slew/func/SS: nothing fails under the pending row kfit:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row kfit:electrical:slew/shift/SS: remove the row
    SIGNOFF FAIL kfit (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, mutants (28 of 30 and 17 of 20), gate-level
bench, equivalence, RTL comparison, DRC and LVS among them. With the
pending list of this commit (the SS rows removed, an FF row for the net),
``signoff run --only electrical`` on the same database read::

    OPEN  electrical   11 of 13 items passed, 451 s

A second whole run with that list (``signoff run signoff/kfit.toml -j 12
--record``, 25 minutes) then gave the same figures and::

    OPEN  electrical   11 of 13 items passed
    SIGNOFF OPEN kfit (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures went to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r10
   * - setup at SS (func)
     - +51.6 ps
     - +51.2 ps
   * - hold at FF
     - +7.3 ps
     - +7.4 ps
   * - setup at SS (shift)
     - +3.27 ns
     - +3.26 ns
   * - power on the workload
     - 60.7 mW
     - 60.7 mW
   * - IR drop, worst rail
     - 1.59% (11.1 mV)
     - 1.59% (11.1 mV), VDD 1.57%
   * - signal wire
     - 604 mm
     - 604 mm
   * - slew
     - 54 pins at SS (clock gate enables)
     - 26 pins at FF (one net)

Our own checks on the frozen database: four-state run PASS, scan shift
simulation PASS (8 chains, no mismatch), SLVT share 4.0% PASS (6,128 of
152,897 cells), ``check_floorplan.py --final`` PASS (utilization 64.07%),
and the clock tree FAIL::

    clock clk insertion 301.2 to 406.0 ps, sink spread 104.7 ps, skew 152.9 ps (limits 400, 114)
    clock pclk insertion 67.3 to 83.9 ps, sink spread 16.5 ps, skew 9.5 ps (limits 400, 114)

Sign-off of the ECO database
----------------------------

The first start of ``signoff run signoff/kfit_eco.toml`` also read the
pending list before its slew rows were written, and was stopped after its
layout export; the second gave::

    OPEN  electrical   7 of 13 items passed, 643 s
            fail slew/func/SS: 26 pins over; worst _161214_/A 0.3267 ns (at most 0.32), _160332_/A 0.3267 ns (at most 0.32)
            fail slew/func/TT: 23 pins over; worst _161214_/A 0.3235 ns (at most 0.32), _160332_/A 0.3234 ns (at most 0.32)
            fail slew/func/FF: 41 pins over; worst _161214_/A 0.3362 ns (at most 0.32), _160332_/A 0.336 ns (at most 0.32)
    SIGNOFF OPEN kfit_eco (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

(the shift mode's three items read the same). The ``frozen`` check passed
(11 of 11, 33 cells resized, none added, moved or removed), and so did
equivalence, the RTL comparison, the gate-level bench, mutants, DRC and LVS
on the updated kit.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen database
     - ECO database
   * - setup at SS / TT / FF (func)
     - +51.2 / +326.7 / +373.2 ps
     - +18.3 / +314.9 / +371.3 ps
   * - hold at SS / TT / FF
     - +20.3 / +18.5 / +7.4 ps
     - +20.4 / +19.0 / +11.3 ps
   * - setup at SS (shift)
     - +3.26 ns
     - +3.25 ns
   * - power on the workload
     - 60.7 mW
     - 60.9 mW
   * - IR drop, VDD / VSS
     - 1.57% / 1.59%
     - 1.57% / 1.59%
   * - banned cells
     - 33
     - 0

Our own checks on the ECO database (``make eco-checks``): scan shift
simulation PASS (8 chains), SLVT share 4.0% PASS (6,095 cells),
``check_floorplan.py --final`` PASS, banned-cell count 0 PASS, frozen macro
and grid check PASS, and the clock tree FAIL (insertion 308.2 to 414.4 ps,
skew 154.9 ps). The first ``make eco-checks`` stopped after the clock
tree's fail without running the last two, so the target now runs every
check whatever the others give. ``make views-eco`` wrote and read back the
GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of both
modes on the updated kit (``VIEWS PASS``). ``make views`` did the same for
the frozen database on the original kit, and ``make views-fault`` saw each
of the 7 read-back checks fail on its case.

Open after r10
--------------

- The slew of ``net6871`` on both databases: a fanout limit before global
  routing, from the next run from placement.
- The clock tree limits and the hold margin of 15 ps at FF, as before.
- ``signoff run --release`` on both configurations, and release 1.0.
