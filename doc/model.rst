Reference model
===============

The reference model is a plain Python 3.11 description of the engine that
agrees with the RTL bit for bit. It uses only integers for the datapath, so
every shift, clamp and saturation of the Arithmetic specification appears as
one line. numpy is used only by the tests, for the floating-point fit.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/kfit_model.py``
     - arithmetic functions, table generators, fit of one event
   * - ``model/kfit_stream.py``
     - sequencer, counters and candidate stream, cycle by cycle
   * - ``model/kfit_schedule.py``
     - triplet issue into the fit lanes, cap and latency search
   * - ``model/gen_vectors.py``
     - testbench cases under ``tests/cases``
   * - ``tests/test_model.py``
     - self-tests of the model

Running it
----------

We run every command from the repository root::

   python3 -m pytest tests/test_model.py
   python3 model/kfit_schedule.py
   python3 model/gen_vectors.py
   python3 model/gen_vectors.py --check

The generator uses fixed seeds, so it writes the same files on every run.
``--check`` compares them with the files on disk and writes nothing, and the
tests do the same comparison.

Table contents
--------------

The cosh, cos and seed tables follow the Arithmetic specification. The
resolution tables come from these functions, with ``E`` in GeV and the terms
added in quadrature:

.. list-table::
   :header-rows: 1

   * - type
     - ``sigma / E``
   * - jet
     - ``1.0 / sqrt(E)`` and ``0.05``
   * - electron
     - ``0.1 / sqrt(E)`` and ``0.025``
   * - muon
     - ``0.02`` and ``0.0001 E``

Each entry is evaluated at the centre of its bin (``E = 2^ebin sqrt(2)``
energy LSBs, ``|eta|`` at the middle code of the bin) and multiplied by
``1 + 0.1 |eta|``. ``sigma`` is held at one energy LSB or more, which is the
quantisation of ``et`` itself. The ``1/sigma^2`` field uses the smallest
exponent whose rounded mantissa fits 12 bits. Exactly one LSB would need a
mantissa of 4096, so it is held at ``x = 15``, ``f = 4095``.

With these functions ``b`` saturates only for muons from 60.5 to 63.5 GeV
with ``|eta|`` below 0.64, where ``e / sigma`` exceeds 64.

In the configuration files bits 31:18 of the cos words, which the table
stores and reads back, carry the sign, as software writes a signed value,
and bits 27:18 of the seed words carry the pattern ``a ^ 0x2A5``. The fit
must read neither.

Lane schedule
-------------

The schedule model issues one triplet a cycle from cycle ``GEN_START``. Pairs
with a clear window bit and masked third objects cost no cycle. A
decision enters the lowest-numbered lane whose slot is free at entry, and
holds that slot for ``LAPS`` loops. We ran back-to-back full events, 88
cycles apart, for 32 and for 200 events (``python3 model/kfit_schedule.py``
and ``--events 200`` give the same table). The cycles below are counted
from each event's ``obj_sof``, and the worst event is shown.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - largest cap
     - last decision
     - last result
     - ``COPY_CYCLE``
     - ``L``
   * - 1
     - 27
     - 163
     - 237
     - 240
     - 252
   * - 2
     - 56
     - 161
     - 235
     - 240
     - 252
   * - 3
     - 56
     - 145
     - 219
     - 240
     - 252

One lane cannot hold a cap of 29. Its 16 slots are each busy for 48
cycles, so it takes at most 29.3 triplets per 88 cycles, and the slot
pattern left by one event delays the next. With a cap of 28 the last result
of an event reaches cycle 243, and with 29 it reaches 254. With 27 it stays at
237 or below. ``L`` stays at the
package value of 252 for every lane count. Every case in ``tests/cases`` is
also checked against the schedule for two lanes.

Floating-point comparison
-------------------------

The test draws three objects per event (10 to 150 GeV, any type, pair 01 in
the reset window) and compares the fixed-point fit with the exact minimum
of ``b1 (s1 - 1)^2 + b2 (s2 - 1)^2`` under ``s1 s2 m12 = M^2``, solved in
floating point with the same ``b`` values. Triplets whose exact mass is 1024
GeV or more are skipped because the 24-bit mass squared saturates there.
Over 10,000 triplets we found:

.. list-table::
   :header-rows: 1

   * - quantity
     - worst difference found
     - test bound
   * - fitted pair mass against ``M``
     - 0.069 %
     - 0.1 %
   * - fitted triplet mass
     - 0.90 %
     - 1 %
   * - ``chi2``
     - 0.19 below a ``chi2`` of 8, 1.9 % above
     - 0.25 or 3 %

The fitted pair mass always reads one LSB (1/16 GeV) below ``M``. After three
laps the ratio ends just under 1 and ``isqrt`` rounds down. The triplet mass
error comes from the rescale direction. Each lap moves ``s1`` and ``s2`` by the
linear weights ``w1`` and ``w2``, whereas the exact minimum also depends on
the size of the correction. For a correction of 33 % the scale factors then
differ by up to 2 % from the exact ones, while ``chi2`` stays close because it
is flat near its minimum.

Test cases
----------

Each case runs with ``LANES = 2``, a cap of 56 and ``L = 252``.

.. list-table::
   :header-rows: 1

   * - case
     - cycles
     - events
     - what it holds
   * - ``workload``
     - 2472
     - 26
     - full events 88 cycles apart, every pair in a wide window, 56 triplets each
   * - ``random``
     - 1784
     - 16
     - random objects and gaps, ``QMIN`` 2, type 3, 7 early ``obj_sof``, 5 overflow words, noise while ``obj_valid`` is low
   * - ``boundaries``
     - 872
     - 7
     - back-to-back pairs, ``|deta|`` from 255 to 511, energy and eta bin edges, W mass as resonance
   * - ``late_pairs``
     - 888
     - 8
     - only pairs 60 to 65 in the window, cap reached on pair 65 when all twelve objects take part
   * - ``minimal``
     - 1264
     - 11
     - zero and one-LSB energies, mass squared 15 and 16 against the floor, saturated ``chi2``, empty words
   * - ``empty_after_full``
     - 791
     - 7
     - full events followed by events with no triplet
   * - ``ties``
     - 632
     - 5
     - identical objects, equal ``chi2`` ranked by code
   * - ``early_sof``
     - 654
     - 5
     - ``obj_sof`` 10, 40, 60 and 87 cycles after an accepted one, dropped with their words
   * - ``sparse``
     - 55709
     - 631
     - three fitted objects an event among masked and type-3 ones, tables at their limits (cosh entry 0, seed entries 0x3FFFF and 0), later events chosen so that every bit of the logic seed table shows in a candidate word

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the reading below.

- An event always holds its ``obj_sof`` word, so an event "without objects"
  is one whose words are all masked.
- An ``obj_sof`` that is both early and arrives with ``run`` at 0 is counted
  in ``DROP_IDLE``.
- A pair whose window bit is clear costs the generator no cycle.
- The clamp of ``r'`` in the fit lane never binds. For every ``r`` and
  weight, ``r'`` stays between 16384 and 77808.
