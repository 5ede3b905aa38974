r04: first global route and a first static drop estimate
========================================================

Global routing of the r03 database (after the clock tree and its repair) on
M2 to M7 finished in 66 seconds with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1050102        439269           41.83%             0 /  0 /  0
   M3             1472931        435873           29.59%             0 /  0 /  0
   M4             1129218        163833           14.51%             0 /  0 /  0
   M5             1105669         43771            3.96%             0 /  0 /  0
   Total          6213052       1108984           17.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 899987 um

Routing is far from its limit, so congestion does not set the outline. M5
to M7 are almost unused, which leaves room to lift long nets for timing.

A static drop estimate of the r03 database at TT with the flow's own
analysis (``scripts/ir_drop.tcl``: grid fed over the M9 block pins, the
tables at the power that the specification counts, cells at the tool's
default activity, not the workload's) read::

   Net              : VDD
   Total power      : 8.43e-02 W
   Worstcase IR drop: 1.75e-02 V
   Percentage drop  : 2.50 %
   Net              : VSS
   Worstcase IR drop: 1.59e-02 V
   Percentage drop  : 2.26 %

Both rails are over the 2% limit in this estimate. The power is twice the
plan's 42 mW, and the default activity is not the workload's, so the figure
is only a first warning: the sign-off drop uses the workload's activity.
Denser M8 and M9 straps, or more feed points, are the fix if the workload
figure also misses.

Detailed routing of this database was not run: the next placement (with a
scan order that keeps each clock gate's flops together) replaced it.
