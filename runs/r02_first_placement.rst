r02 and r03: first placement and clock tree at 880 MHz
======================================================

The full RTL at two lanes went through floorplan, scan swap, global
placement with scan stitching, detailed placement with setup repair, and the
clock tree with repair at SS and FF (``make cts``), on 8 threads. The core
is 244.566 x 174.69 um (1.4:1), sized from the first synthesis for 56%.

Global placement
----------------

``scripts/utilization.tcl`` on the globally placed database::

   utilization 55.54% (cells 21796 um2, macros 1931 um2)

The stitch hook made seven chains of 2,950 or 2,951 flops on ``clk`` and one
of 88 on ``pclk``. The flow's timer reported, before any repair::

   wns max -136.69
   tns max -12298.52
   clk period_min = 1273.09 fmax = 785.49

Detailed placement
------------------

Setup repair in the detailed-placement step (``repair_timing -repair_tns
100 -setup``, 26 minutes) brought the design to::

   worst slack max -6.86
   tns max -169.61
   worst slack min -283.68

The hold figure is with ideal clocks, before the tree, and is repaired
after it. Placed setup is within the 5% of the period (-0.057 ns) that we
require before routing.

Clock tree and repair
---------------------

After the tree, the constraints are read again with the propagated clocks,
and setup and hold are repaired at SS and FF with margins of 10 and 15 ps.
Hold repair found 15,829 violating endpoints and closed them with 216
buffers in three rounds. The functional mode then read::

   worst slack max -35.79
   tns max -2739.69
   worst slack min 14.17

and the shift mode ``worst slack max 3280.81``, ``worst slack min 14.68``.

Diagnosis
---------

Every one of the 20 worst endpoints is a first-stage register of a
``kfit_mul`` instance, most of them in the lane tails (``u_mul_mp``,
``u_mul_a13``, ``u_mul_a23``, ``u_mul_dd2``, 24 x 20 bits and wider)::

   u_lane[0].u_fit.u_tail.u_mul_mp.part_hi[31]$_DFF_P_/D  1485.22 1521.01  -35.79 (VIOLATED)
   u_lane[0].u_fit.u_tail.u_mul_a13.part_hi[30]$_DFF_P_/D 1454.40 1481.47  -27.06 (VIOLATED)
   u_lane[0].u_fit.u_loop.u_recip.u_mul_nx.part_hi[25]$_DFF_P_/D 1498.58 1524.84 -26.25 (VIOLATED)

The first stage of ``kfit_mul`` forms two half products and ends each with
a carry-propagate adder, while the second stage only adds them. The fix is
in the RTL: keep the first stage in carry-save form and do the one final
addition in the second stage, which balances the two. The clock skew of
``clk`` read 279 ps in the flow's report, most of it between the gated
event-buffer branches and the free-running sequencer flops, which the next
run must look at with the tree builder's balancing of gated branches.

What was not run
----------------

Routing, extraction and sign-off timing have not been run on this design.
All figures here come from the flow's own timer with placement parasitics.
