Run r08: repair on the routed database, and the kit-update ECO
=============================================================

Run r08 starts from the routed database of r07 (``5_route.odb``, the stage
stamps of synthesis to detailed routing unchanged) and runs the flow's
repair stage on it for the first time. It was to go on to the final stage,
sign-off and the kit-update ECO, and stopped in the repair stage. It was
made on 2026-12-24 with the flow scripts of commit 0cbc9ef.

Repair on the routed database
-----------------------------

r07 left two misses that only the routed wires show: the slew on 54 enable
pins of the split clock gates (0.353 ns against Liberty's 0.32 ns), and hold
at FF of +7.3 ps against the specification's 15 ps. The repair stage
(``flow/eco.tcl``) now counts slew and capacitance misses on the extracted
wires as well as the two slacks, and repairs the design rules before timing,
with a slew margin of 10% so that the new buffers stay clear of the limit on
their own wires. Its extraction matched sign-off to the hundredth of a
picosecond::

    [INFO FLW-0942] Setup slack 51.61 against a margin of 30, hold slack 7.30 against 15.
    [INFO FLW-0947] 54 slew and 0 capacitance limits are missed on the routed wires.
    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0038] Inserted 32 buffers in 17 nets.
    [INFO FLW-0948] After repair_design, 0 slew and 0 capacitance limits are missed.
    [INFO RSZ-0046] Found 562 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 578 hold buffers.
    [INFO FLW-0946] After repair, setup slack 51.61 and hold slack 15.00.
    [INFO FLW-0940] 610 cells changed, 1181 nets are routed again.

The 54 pins sit on 17 enable nets, each shared by the copies of one split
gate, so 32 buffers split them.

Incremental route
-----------------

The route of the 1181 nets runs over the whole die with the full route's
memory (44.6 GB at 10 threads, against 47.7 GB for the full route), because
the router loads every wire and treats each worker's region afresh. Its
first pass left 4,139 violations, against 35,864 for a full route, and each
later pass took about as long as the full route's.

It stopped twice with an access point missing on a pin of a net that the
repair had not touched::

    [ERROR DRT-1231] Pin u_lane\[0\].u_fit.u_slots.g_entry\[5\].word_q\[105\]$_DFF_P_/D does not have access point
    [INFO FLW-0944] net6460 loses its wires after DRT-1231.
    [ERROR DRT-1231] Pin u_pair.pair_m2\[1641\]$_DFF_P_/D does not have access point
    [INFO FLW-0944] pair_m2\[1665\] loses its wires after DRT-1231.

Neither flop has a new or moved neighbour in its row, so the cause is not
the legalization. The router raises the error from a worker and finishes
its pass before it stops, so the first attempt ran 20% of a pass and the
second three passes before the stage destroyed the net's wires and started
again.

The third attempt stopped the same way on ``u_pair.pair_m2[1424]``'s scan
enable pin, and the stage gave up at its limit of three attempts, after
3 h 29 min. None of the three nets had been touched by the repair. The
stage then deleted its output, so r07's final database stayed as it was.

Repair without new routing
--------------------------

The 54 pins are on the nets of six drivers, all ``OAI21x1_ASAP7_75t_R``.
The kit's SLVT, LVT and RVT cells of one function share one layout, so
such a driver can take a faster threshold without any new wire. With r07's
extracted parasitics, the SLVT flavour of the six drivers left no slew miss
at SS, setup at +51.61 ps and hold at SS at +19.71 ps (a session with the SS
corner only; FF was not read in that trial).

Kit update on r07, a probe
--------------------------

A timing session on r07's routed database with the kit update applied
(``build/kit``: the 33 SLVT scan flops swapped for their LVT twins in place,
the updated layer RC and extraction rules) read setup at SS +18.21 ps and
hold at FF +8.55 ps, against +24.54 ps of setup without the swap. So the
update spends about 33 ps of the frozen design's setup margin, and the
banned flops' swap about 6 ps of it. ``make banned-count`` on r07's final
database gave 33 SLVT sequential instances, 0 xp33 and 0 three-input stack
cells (BANNED-CELLS FAIL, as it should on the frozen design).

What r08 decided
----------------

- The routed-database stage first swaps thresholds, which needs no new
  routing: faster drivers for slew misses, and slower data-path cells for
  hold misses where the cell's setup slack allows (``flow/eco_swaps.tcl``).
  Repair with new buffers and a whole-die incremental route runs only with
  ``KFIT_ECO_REROUTE=1``, since it has not finished on this block.
- The cause of both misses is that global-route parasitics read better than
  extraction: hold at FF +14.8 ps at global route against +7.3 ps
  extracted, and the enable nets within the slew limit at global route. The
  design-rule repair at global route now keeps 15% off the slew limit. A
  hold margin of 23 ps at global route was tried in r09 and dropped (see
  its record). The slew margin changes the global route and everything
  after it.

The databases of r07 and r08 were on a build machine that has since been
replaced, so the next run (r09) rebuilds from an empty build folder.
