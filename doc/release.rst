Voussoir-KFIT release 1.2
=========================

Release 1.2 is the kinematic fit engine as frozen at RTL freeze (two fit
lanes, carry-save multiplier), laid out flat on ASAP7 at 880 MHz, and the
same layout after the ECO that absorbs the kit update. Both databases come
from run r13 (2026-12-25), one ``make signoff`` from an empty build folder
on commit ``e5739cf``. One later commit, ``9a7dade``, changes how the
flow runs the router (on jemalloc, so that it routes without swap); run r14
routed r13's global-route database with it and gave r13's routed database
byte for byte, and ``signoff run --release`` passed again on both
configurations (29 and 30 checks; ``runs/r14_route_memory.rst``).
Another, ``d9e6698``, leaves the flow's metrics report out of floorplan and
global placement; a clean CI rehearsal wrote r13's databases through
global placement byte for byte with it. The other later commits add only
records and documents.

The wires, cells and placement are those of releases 1.0 and 1.1, since
every stage up to routing gave r11's result again (the same databases byte
for byte up to the clock tree, and the same wire length and router passes
after it). Release 1.2 meets the
specification's 15 ps of hold at FF on both databases. The frozen database
differs from release 1.1 in one leaf clock buffer, which went from LVT to
SLVT so that the event store's gated flops are clocked earlier. The ECO
database also gives three more launching flops their RVT twin. Setup at SS
is unchanged.

Release 1.3, not cut
--------------------

Release 1.3 was to carry the kit update under the stack rule, which bans
AOI211 and AOI221 as well, and the ECO signed off on Liberty copies without
the banned masters. Runs r15 and r16 built it (``runs/r15_release.rst``,
``runs/r16_release.rst``):

- Run r16 rebuilt both databases from a clean checkout of commit
  ``8e44850`` with an empty build folder. The frozen database has the same
  DEF and netlist as release 1.2's and gave SIGNOFF PASS, and ``signoff run
  --release`` passed on it (29 checks).
- The ECO replaced the 377 AOI211 and AOI221 cells by 754 allowed cells
  beside them, swapped the 32 SLVT flops in place and left 0 banned
  instances. Timing passes on the update's Liberty at every corner (setup
  at SS +21.6 ps, hold at FF +15.07 ps), and equivalence passes against the
  RTL synthesized on the updated kit.
- Its route holds the untouched nets, and the repair of that route in
  rounds did not converge; the ECO database, continued from the round with
  the fewest new markers, fails sign-off on 6 corner-spacing violations
  (r15: 197 violations and 3 DRC markers). The frozen comparison is open
  there as a tool item. So release 1.3 is not cut, and r16's ``make
  signoff`` was not one run from end to end (the sign-off runs were started
  by hand after the ECO stages). Release 1.2 below stays the last release,
  and its ECO database holds the 377 cells that the stack rule bans.

Contents
--------

- RTL, SRAM models, testbenches, the Python reference model and its
  vectors, as frozen.
- The flow (``flow/``), which rebuilds the frozen database from the RTL,
  and the kit-update ECO (``make eco``), which starts from the frozen
  database and never from the RTL.
- The sign-off configurations ``signoff/kfit.toml`` and
  ``signoff/kfit_eco.toml``, with the specification's limits unchanged, and
  the pending list.
- Hand-off views of the ECO database, built by ``make views-eco`` into
  ``build/views/eco``: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF,
  and the SDC of each mode. They are built, not committed. ``make views``
  builds the same set for the frozen database.
- The integration notes, the interface, the specification and the
  physical design notes in ``doc/``.

Measured
--------

All figures are of run r13 on extracted parasitics
(``runs/r13_empty_build.rst``). The release runs (``signoff run --release``)
ran from the project's checkout on the build folder of r13, so they also
compared the locked limits and the figures recorded in
``runs/signoff.csv``. Their notes say what
sign-off leaves out: the DRC deck ran on 90 of the die's 450 windows, the
SRAM views are typical only, so paths through the tables and their power
are estimates, and the kit has no LVS deck or antenna rules.

======================================== ========================== ==========================
figure                                   frozen database            ECO database
======================================== ========================== ==========================
``signoff run --record``                 SIGNOFF PASS (27 checks)   SIGNOFF PASS (28 checks)
``signoff run --release``                SIGNOFF PASS (29 checks)   SIGNOFF PASS (30 checks)
setup at SS, func                        +48.7 ps                   +20.1 ps
hold at FF                               +15.0 ps                   +15.0 ps
worst slew (FF)                          0.259 ns                   0.274 ns
static IR drop, VDD / VSS                1.57% / 1.59%              1.57% / 1.59%
banned cells of the kit update           32                         0
placed cells, SLVT share                 152,958, 4.0%              152,958, 4.0%
utilization, routed                      64.10%                     64.10%
``clk`` insertion, skew                  301.2 to 405.1 ps, 153.0   307.8 to 413.4 ps, 155.2
======================================== ========================== ==========================

The scan shift simulation, the final floorplan check and the SLVT share
pass on both databases, the four-state run on the RTL, and the banned-cell
count and the frozen macro and grid check on the ECO database. ``make
views`` and ``make views-eco`` gave VIEWS PASS on r13's databases, and
each view read back in the tool that uses it. ``make views-fault`` saw
each of its 7 faulty copies fail the read-back.

Open
----

- Our own clock tree check fails on both databases (insertion over 400 ps,
  skew over 114 ps), after five tree structures. The design is therefore
  not signed off in the full sense of the requirements, although both
  sign-off runs pass.
- Hold at FF meets the specification's 15 ps with no room to spare
  (+15.0 ps on both databases). The top should not count on more.
- Detailed routing needs about 42 GB (r14, on jemalloc; 49.0 GB in r13 on
  the C library's allocator). The build machine, with 47 GiB, routes the
  block without swap, with about 6.6 GiB to spare.
- The block holds about 138,000 synthesized cells against the planned
  50,000. The area recovery of the specification is the first job after
  this release, with an outline of its own.
- CI aims at 20 minutes. The landing of release 1.2 (commit ``02797c6``)
  passed in 19 min 43 s, the one before it in 20 min 44 s. Commit
  ``d9e6698`` leaves the flow's metrics report out of floorplan and global
  placement (their databases are unchanged byte for byte), and a rehearsal
  on the idle build machine then passed in 19 min 3 s.
