Arithmetic
==========

This part of the specification fixes every operand format and every rounding
step, so that the reference model and the RTL agree bit for bit. All values
are unsigned integers unless marked signed. ``>>`` on a signed value is an
arithmetic shift (floor). ``clamp(x, lo, hi)`` limits ``x`` to the range.
``clz_n(x)`` counts the leading zeros of ``x`` as an ``n``-bit number.
``sat_n(x)`` is ``clamp(x, 0, 2^n - 1)``.

Units
-----

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - format
   * - object energy ``e``
     - 12
     - LSB 0.5 GeV
   * - mass squared ``m2`` (pair table, registers, tail)
     - 24
     - LSB 1/16 GeV squared
   * - mass (candidate word)
     - 16
     - LSB 1/16 GeV
   * - ``sigma``
     - 16
     - in energy LSBs, 4 fraction bits
   * - ``b = (e / sigma)^2``
     - 16
     - 4 fraction bits
   * - ratio ``r = m2 / M2`` and its inverse ``c``
     - 18
     - 14 fraction bits, range 0 to 16
   * - scale factors ``s1``, ``s2``
     - 18
     - 16 fraction bits, range 0 to 4, start at 1.0 (65536)
   * - weights ``w1``, ``w2``
     - 17
     - 16 fraction bits, ``w1 + w2 = 65536``
   * - ``w12 = w1 w2``
     - 16
     - 16 fraction bits
   * - ``chi2``
     - 16
     - 4 fraction bits, saturates at 0xFFFF

Tables
------

The seed table holds a reciprocal seed for a mantissa ``d`` in [1, 2),
addressed by the six bits after the leading one:

``SEED[a] = round(2^24 / (129 + 2 a))`` for ``a`` = 0 to 63.

The same 64 values are the logic seed of the rescale-weight reciprocal in
the combination generator. In the seed SRAM, bits 17:0 hold the seed and
bits 27:18 are written and read back but not used by the fit.

.. list-table::
   :header-rows: 1

   * - table
     - address
     - word
   * - jet, electron, muon
     - ``{ebin[3:0], etabin[3:0]}``
     - 15:0 ``sigma``; 31:16 ``1/sigma^2`` as ``{x[3:0], f[11:0]}``
   * - cosh
     - ``|deta|[8:1]``
     - 15:0 entry for ``|deta|[0]`` = 0, 31:16 for 1; each ``cosh`` with 10
       fraction bits, saturated at 0xFFFF
   * - cos
     - ``dphi[7:0]``
     - 17:0 ``cos`` as a signed value with 16 fraction bits; 31:18 stored
       and read back, not used by the fit
   * - seed
     - ``a``
     - 17:0 ``SEED[a]``

``ebin`` is the position of the leading one of ``e`` (0 for ``e`` of 0 or 1,
11 at most). ``etabin`` is ``min(15, |eta| >> 4)``. The value of the
``1/sigma^2`` field is ``f * 2^(x - 27)`` per energy LSB squared. ``sigma`` is at least one energy
LSB, and for exactly one LSB software writes ``x`` = 15 and ``f`` = 4095.
Software
fills the tables. The generator in the reference model fills them from the
physics resolution functions, and also writes the cosh entry of code ``k`` as
``round(1024 cosh(0.01 k))`` and the cos entry of code ``k`` as
``round(65536 cos(2 pi k / 512))``.

Event buffer
------------

For each object:

``b = sat16((e * e * f) >> (23 - x))``

with ``x`` and ``f`` from the ``1/sigma^2`` field of the object's type table.
An object of type 3 reads no table, and its ``sigma`` and ``b`` are 0.

Pair stage
----------

For objects ``i < j`` of the event:

- ``deta = eta_i - eta_j`` (signed), ``ad = |deta|`` (0 to 511),
- ``ch`` is the cosh entry of ``ad``,
- ``dphi = (phi_i - phi_j) mod 512``, ``cv`` is the signed cos entry of
  ``dphi[7:0]``, negated when ``dphi[8]`` is 1,
- ``D = max(0, (ch << 6) - cv)`` (23 bits, ``cosh - cos`` with 16 fraction
  bits),
- ``m2 = sat24((e_i * e_j * D) >> 13)``.

The pair's window bit is 1 when both mask bits are set and
``max(16, WIN_LO) <= m2 <= WIN_HI``. The floor of 16 (1 GeV squared) keeps
the ratio below from being 0.

Resonance reciprocal
--------------------

A ``COMMIT`` computes, from ``M = max(1, RES_MSQ)``:

- ``kM = clz_24(M)``, ``Mn = M << kM``,
- ``invM = floor(2^41 / Mn)`` (19 bits, 2^17 to 2^18).

The active set holds ``M``, ``WIN_LO``, ``WIN_HI``, ``kM`` and ``invM``, and
each event copies all five at its ``obj_sof``.

Combination generator
---------------------

The generator walks the pairs in number order. For each pair whose window
bit is set, it takes every third object ``k`` (0 to 11, not ``i`` or ``j``)
whose mask bit is set, in increasing ``k``. It stops at the cap. It issues at
most one triplet a cycle, and pairs with a clear window bit and third objects
with a clear mask bit take no cycle. Each
triplet gets:

- ``m12``, ``m13``, ``m23``: the pair table entries of ``(i, j)``, ``(i, k)``
  and ``(j, k)``,
- ``b1``, ``b2``: ``b`` of ``i`` and ``j``,
- ``r0 = clamp((m12 * invM) >> (27 - kM), 1, 2^18 - 1)``,
- the weights below,
- ``code = {p[6:0], k[3:0]}``.

Rescale weights, with ``sigma`` and ``e`` of ``i`` (object 1) and ``j``
(object 2):

- ``a1 = sigma_1 * e_2``, ``a2 = sigma_2 * e_1`` (28 bits),
- if both are 0: ``w1 = 32768``, ``w2 = 32768``, ``w12 = 16384``, and stop,
- ``sh = clz_28(max(a1, a2))``, ``A1 = ((a1 << sh) mod 2^28) >> 10``, ``A2``
  likewise (18 bits),
- ``P1 = (A1 * A1) >> 18``, ``P2 = (A2 * A2) >> 18``, ``S = P1 + P2``
  (19 bits),
- ``ls = clz_19(S)``, ``Sn = S << ls``, ``g0 = SEED[Sn[17:12]]``,
- ``y = (Sn * g0) >> 18``, ``t = max(0, 2^18 - y)``,
  ``g1 = sat18((g0 * t) >> 17)``,
- ``w1 = min(65536, (P1 * g1) >> (19 - ls))``, ``w2 = 65536 - w1``,
- ``w12 = (w1 * w2) >> 16``.

``w1`` weights the change of object 1 by ``sigma_1^2 e_2^2`` against
``sigma_2^2 e_1^2``, the relative variance of object 1 over the sum. It uses
the ``sigma`` field. ``chi2`` uses the ``1/sigma^2`` field through ``b``.

Fit lane
--------

A triplet enters with ``r = r0``, ``s1 = s2 = 65536`` and runs three laps.
One lap is:

- ``lz = clz_18(r)``, ``n = (r << lz) mod 2^18``,
- ``x0 = SEED_RAM[n[16:11]][17:0]``,
- ``y = (n * x0) >> 17``, ``t = max(0, 2^18 - y)``,
  ``x1 = sat18((x0 * t) >> 17)``,
- ``c = sat18(x1 << (lz - 6))`` when ``lz >= 6``, else ``x1 >> (6 - lz)``,
- ``cm1 = c - 16384`` and ``om = 16384 - r`` (signed),
- ``u = (w12 * om) >> 16``, ``v1 = (w1 * cm1) >> 16``,
  ``v2 = (w2 * cm1) >> 16`` (signed),
- ``r' = clamp(16384 + ((u * cm1) >> 14), 1, 2^18 - 1)``,
- ``s1' = sat18(s1 + ((s1 * v1) >> 14))``, ``s2'`` likewise with ``v2``.

``r'`` lies between 16384 and 77808 for every ``r`` and weight, so its clamp
never binds. In real numbers this is ``c = M2 / m2``, ``s_i' = s_i (1 + w_i (c - 1))``
and ``m2' / M2 = 1 + w1 w2 (1 - r) (c - 1)``, which is the closed form
``m2' = M2 + w1 w2 (M2 - m2)^2 / m2`` divided by ``M2``.

After the third lap, the tail forms:

- ``q1 = ((s1 - 65536)^2) >> 16``, ``q2`` likewise,
- ``chi2 = sat16(((b1 * q1) >> 16) + ((b2 * q2) >> 16))``,
- ``ps = (s1 * s2) >> 16``,
- ``mp = sat24((m12 * ps) >> 16)``, the fitted pair mass squared,
- ``mt = sat24(mp + ((m13 * s1) >> 16) + ((m23 * s2) >> 16))``, the fitted
  triplet mass squared, for massless objects.

Output
------

The masses in the candidate word are ``isqrt(mp << 4)`` and
``isqrt(mt << 4)``, where ``isqrt`` is the integer square root (floor). Both
fit in 14 bits.
