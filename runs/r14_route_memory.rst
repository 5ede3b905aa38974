Run r14: detailed routing on jemalloc, without swap
===================================================

Detailed routing peaked at 47 to 49 GB in every full run from r06 to r13,
more than the 47 GiB of memory of the build machine, and finished only on
a swap file made by hand. r14 finds the cause in the allocator, runs the
route stage on jemalloc (commit ``9a7dade``), and routes the block again
with the swap file turned off.

Cause
-----

A trial of the router, in an OpenROAD run of its own, on r13's global-route
database (``read_db 5_1_grt.odb``, ``set_thread_count 14``,
``detailed_route -verbose 1 -droute_end_iter 1``), was stopped at 20% of
its first pass, where it held 27.0 GB by its own count. ``gdb`` called
``malloc_stats`` in the running process. Its 14 arenas held 31.1 GB from
the system, of which 5.8 GB were in use; the main arena, for example::

    Arena 0:
    system bytes     = 3714519040
    in use bytes     = 1904605232
    Arena 1:
    system bytes     = 2545807360
    in use bytes     =  343181616

(Its total line adds in 32 bits and wraps, so the sum above is taken over
the arenas.) At 30% of the pass, ``malloc_trim(0)``, called the same way,
took the process from 33.0 GB to 9.8 GB resident (``VmRSS``). So about
three quarters of what the router held was memory that it had freed and
the C library had kept.

Two more trials in the same setting, each stopped in its first pass:

.. list-table::
   :header-rows: 1

   * - first pass
     - C library (trial above)
     - C library, ``mmap_threshold`` fixed at 128 KiB
     - jemalloc, ``background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0``
   * - 10%
     - 14.5 GB
     - 14.4 GB
     - 13.8 GB
   * - 20%
     - 27.0 GB
     - stopped after 10%
     - 25.8 GB
   * - 30%
     - 31.8 GB
     - -
     - 9.1 GB
   * - 50%
     - -
     - -
     - 32.5 GB
   * - 60%
     - -
     - -
     - 16.9 GB

A fixed ``mmap`` threshold does not help, so the kept memory is in small
blocks. With jemalloc the memory falls at 30, 60, 80 and 100% of the pass,
where the router's violation count also changes: the router works the pass
in groups of tiles and keeps each group's workers until the group ends
(read from the log, not from the router's source). Inside a group the
workers are live, which is why the allocator trials of r07 and r10, read at
10% of the first pass, could not tell the allocators apart; the r10 record's
conclusion that the allocator is not the cause was wrong.

Change
------

The route stage runs its make under ``LD_PRELOAD`` of Debian's jemalloc
(``libjemalloc2``) with the settings above (``FLOW_ROUTE_JEMALLOC``,
``FLOW_ROUTE_MALLOC_CONF`` in ``flow/flow.mk``). ``scripts/route_memory.sh``
runs before it and fails when the library is missing, when it does not take
over ``malloc`` (the loader only warns), when it rejects a setting, and
when memory and swap together hold less than ``FLOW_ROUTE_MEMORY_GB``.
``make route-memory-faults`` runs one passing and four failing cases; each
failing case failed, with the expected message, on commit ``9a7dade``.

The run
-------

``make signoff SIGNOFF_ARGS=--record`` on commit ``9a7dade``, in r13's
clone and build folder, started on 2026-12-26 at 00:09:58, with the swap
file turned off (``swapoff``) until the route had ended. The stages up to
global route kept r13's databases, since the content of their inputs and
their commands was unchanged. The route stage ran again, because its
command changed.

The routed database came out byte for byte r13's (SHA-1 of
``5_2_route.odb``, ``5_3_fillcell.odb`` and ``5_route.odb`` equal to the
copies of r13's build folder), so the repair, final, ECO and their checks
kept r13's databases, and the sign-off runs read the same layouts as r13.

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (C library, swap on)
     - r14 (jemalloc, no swap)
   * - route stage, ``/usr/bin/time``
     - 1 h 40 min 15 s, peak 48.97 GB (48,973,076 KB)
     - 1 h 38 min 59 s, peak 42.36 GB (42,355,396 KB, 40.4 GiB)
   * - router's own peak (DRT-0267)
     - 47,825 MB
     - 41,363 MB
   * - router's memory at the end of each of its first three passes
     - 43.4, 44.7, 43.5 GB
     - 4.7, 5.1, 5.2 GB
   * - violations after each pass
     - 22,795, 3,120, 2,001, 33, 3, 3, 0
     - the same
   * - pin access
     - 4 min 22 s
     - 2 min 55 s
   * - swap in use
     - 2 GB in the second pass
     - none (swap off; ``free`` sampled every 20 s: at most 41.4 GB used)

The router's own count at each tenth of its second pass, in GB::

    r13  45.3 45.6 46.4 46.8 46.3 46.7 46.8 47.3 47.3 44.7
    r14  19.8 35.6 11.4 27.4 40.6 19.1 34.4 12.3 27.8  5.1

The peak is now the live workers of one group of the second pass, about
41 GB, so jemalloc takes 6.6 GB off the peak, not more: ``detailed_route``
has no option that sets the size of a group. The machine has 47 GiB of memory
(``MemTotal``), so the route leaves about 6.6 GiB free without swap.
``FLOW_ROUTE_MEMORY_GB`` is set to 44 (GiB of memory and swap, as
``route_memory.sh`` counts them): the peak of 40.4 GiB and about a tenth.
The thread count stays at 14: the threads change the memory little (r07
record: 12.2 GB with 4 threads and 14.5 GB with 10 at 10% of the first
pass), and fewer of them would lengthen the route.

Sign-off
--------

``signoff run signoff/kfit.toml --record`` and ``signoff run
signoff/kfit_eco.toml --record``, side by side at 8 threads each::

    SIGNOFF PASS kfit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kfit_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The 17 figures that each run wrote to ``runs/signoff.csv`` equal r13's,
every one (the clone's copy had no difference from the committed file after
the runs), so the committed file, and the README's targets table that
names r13, stand. Our own checks gave
r13's results on both databases: scan shift (8 chains), SLVT share,
``check_floorplan.py --final`` (64.10% routed) and the four-state run pass,
as do the banned-cell count (0) and the frozen macro and grid check on the
ECO database; the clock tree check fails as in r13::

    clock clk insertion 301.2 to 405.1 ps, sink spread 103.8 ps, skew 153.0 ps (limits 400, 114)
    clock clk insertion 307.8 to 413.4 ps, sink spread 105.7 ps, skew 155.2 ps (limits 400, 114)

(frozen, then ECO database), so ``make signoff`` ended with Error 2, after
2 h 25 min 42 s (00:09:58 to 02:35:40).

``signoff run --release`` then ran on both configurations from the
project's checkout on commit ``d3557a2``, with its build folder pointed at
r14's, so that the lock and the recorded figures were compared (7 threads
each, side by side, 39 minutes)::

    SIGNOFF PASS kfit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kfit_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The hand-off views and the layout picture were not made again, since the
databases and the GDS are r13's.

Open
----

- The route needs about 41 GB inside its second pass; a machine with less
  than 44 GiB of memory and swap still cannot route the block.
- The routed-database repair with ``KFIT_ECO_REROUTE=1``, which calls the
  router again, still runs on the C library's allocator. It is off in the
  flow and in both sign-off configurations.
