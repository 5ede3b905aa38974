Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan added the cases S1 to S5. Each row gives the failing
case, its severity, the fix, and the test or run that covers it.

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
