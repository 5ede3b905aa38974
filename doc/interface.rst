Voussoir-KFIT interface
=======================

The block has two clock domains. Everything except the APB slave runs on
``clk`` (880 MHz, period 1.1364 ns). The APB slave runs on ``pclk``
(100 MHz, asynchronous to ``clk``). A cycle number in this document is a
rising edge of ``clk``, counted from the edge that samples an accepted
``obj_sof`` (cycle 0).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - timing
     - description
   * - ``clk``
     - in
     - 1
     - ``clk``
     - west
     - reference
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - see Resets
     - core reset, active low
   * - ``obj_valid``
     - in
     - 1
     - ``clk``
     - west
     - 500 ps in
     - ``obj_data`` holds a word
   * - ``obj_sof``
     - in
     - 1
     - ``clk``
     - west
     - 500 ps in
     - the word is the first of an event (read only with ``obj_valid``)
   * - ``obj_data``
     - in
     - 64
     - ``clk``
     - west
     - 500 ps in
     - object word
   * - ``cand_valid``
     - out
     - 1
     - ``clk``
     - east
     - 620 ps out
     - ``cand_data`` holds a candidate word
   * - ``cand_data``
     - out
     - 64
     - ``clk``
     - east
     - 620 ps out
     - candidate word
   * - ``pclk``
     - in
     - 1
     - ``pclk``
     - south
     - reference
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - see Resets
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - south
     - 5 ns in
     - APB3 control
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - south
     - 5 ns in
     - byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - 5 ns in
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - south
     - 5 ns out
     - read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - south
     - 5 ns out
     - access completes
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - 5 ns out
     - access failed (with ``pready``)
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - low in functional mode
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - low in functional mode
     - test mode, tables disabled while high and ``scan_out`` 0 while low
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - 500 ps in (0 to 6), 5 ns in (7)
     - chain inputs, 0 to 6 on ``clk`` and 7 on ``pclk``
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - 620 ps out (0 to 6), 5 ns out (7)
     - chain outputs, 0 while ``scan_mode`` is low

An input budget is the latest time after a rising edge of its clock at which
the input may still change, and an output budget is the part of the cycle
left to the receiver. Both count from the mean clock arrival at the
registers. Inputs may change at the edge itself. Every output comes from a
flop of its clock domain except ``scan_out``, which is gated by
``scan_mode``.

``scan_mode`` and ``scan_en`` must be low in functional mode. With
``scan_en`` low the flops ignore ``scan_in``, and with ``scan_mode`` low
``scan_out`` is 0.

Object stream
-------------

A word is taken when ``obj_valid`` is high at a rising edge of ``clk``.
There is no backpressure. An event is opened by a word with ``obj_sof``
high. The sequencer accepts the event when all of these hold:

- ``CTRL.run`` is 1,
- the core is out of reset (see Resets),
- no event has been accepted in the previous 87 cycles.

An event whose ``obj_sof`` arrives fewer than 88 cycles after the last
accepted one is dropped and counted in ``DROP_EARLY``. One that arrives with
``run`` at 0 is dropped and counted in ``DROP_IDLE``, even when it is also
early. The words of a dropped
event are ignored.

The capture window of an accepted event is cycles 0 to 15. It closes early
at the next ``obj_sof``, accepted or not. The valid words of the window are
objects 0 to 11 in order of arrival, starting with the ``obj_sof`` word.
A 13th and later word in the window is ignored and counted in
``OBJ_OVERFLOW``. A valid word outside any capture window is ignored.

.. list-table:: Object word
   :header-rows: 1

   * - bits
     - field
     - format
   * - 11:0
     - ``et``, transverse energy
     - unsigned, LSB 0.5 GeV
   * - 20:12
     - ``eta``, pseudorapidity
     - two's complement, LSB 0.01
   * - 29:21
     - ``phi``, azimuth
     - unsigned, 512 codes a turn
   * - 31:30
     - ``type``
     - 0 jet, 1 electron, 2 muon, 3 no object
   * - 35:32
     - ``quality``
     - unsigned
   * - 63:36
     - unused
     - ignored

An object takes part in the fit (its mask bit is set) when its type is not 3
and its quality is at least ``QMIN``. Objects that did not arrive have a
clear mask bit. An object with a clear mask bit still holds its index, so
indices always give arrival order.

Candidate stream
----------------

Every accepted event gives exactly four words on consecutive cycles, with
``cand_valid`` high. The fourth word leaves at cycle ``L``, the fixed latency
below, and the first at cycle ``L - 3``. ``cand_data`` is 0 whenever
``cand_valid`` is low. Accepted events are at least 88 cycles apart, so the
words of two events never run together.

.. list-table:: Fixed latency
   :header-rows: 1

   * - ``LANES``
     - triplet cap
     - ``L`` (cycles)
   * - 1
     - 27
     - 252
   * - 2
     - 56
     - 252
   * - 3
     - 56
     - 252

The words are the four best triplets of the event, best first. A triplet
ranks by its sort key ``{empty, chi2, code}``, lowest first. The code is
unique in an event, so the order is total and does not depend on which lane
fitted which triplet. Ties in ``chi2`` go to the lower code. A saturated
fit (``chi2`` = 0xFFFF) ranks after every unsaturated one and before the
empty words. An event with fewer than four triplets fills the rest with
empty words.

.. list-table:: Candidate word
   :header-rows: 1

   * - bits
     - field
     - format
   * - 10:0
     - ``code``
     - bits 10:4 pair number (0 to 65), bits 3:0 third object (0 to 11)
   * - 11
     - ``empty``
     - 1 when the word holds no triplet
   * - 15:12
     - zero
     -
   * - 31:16
     - ``chi2``
     - unsigned, 4 fraction bits, 0xFFFF when saturated
   * - 47:32
     - fitted pair mass
     - unsigned, LSB 1/16 GeV
   * - 63:48
     - fitted triplet mass
     - unsigned, LSB 1/16 GeV

An empty word is ``code`` 0x7FF, ``empty`` 1, ``chi2`` 0xFFFF and both masses
0. The pair of objects ``i < j`` has number ``p = j (j - 1) / 2 + i``
(01 is 0, 02 is 1, 12 is 2, 03 is 3 and so on). In a triplet, object 1 is
the lower index of the pair, object 2 the higher one, and object 3 the third
object.

Registers
---------

Every register is 32 bits wide and lives in the ``clk`` domain. An access
crosses a four-phase handshake, so ``pready`` stays low for some ``pclk``
cycles. At the nominal clocks a register or table access has four wait
states, also when it ends with ``pslverr``, except an access that a core
reset refuses (see "Resets"), and a ``COMMIT`` has six to nine, more for a
smaller ``RES_MSQ``.
Bits that a table does not name read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
     - side effects
   * - 0x000
     - ``INFO``
     - RO
     - 0x00FC3802 (``LANES`` = 2)
     - 3:0 ``LANES``, 15:8 triplet cap, 24:16 ``L``
     - none
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``run``
     - an ``obj_sof`` is accepted only with ``run`` at 1
   * - 0x008
     - ``STATUS``
     - RO
     - 1
     - 0 ``idle``, 1 ``run``, 2 ``busy`` (an accepted event is in flight)
     - none
   * - 0x00C
     - ``QMIN``
     - RW
     - 0
     - 3:0 lowest quality that takes part
     - used from the next ``obj_sof`` on
   * - 0x010
     - ``RES_MSQ``
     - RW
     - 0x0207B3
     - 23:0 resonance mass squared, pending set
     - none until ``COMMIT``
   * - 0x014
     - ``WIN_LO``
     - RW
     - 0x013880
     - 23:0 lower window edge, mass squared, pending set
     - none until ``COMMIT``
   * - 0x018
     - ``WIN_HI``
     - RW
     - 0x030D40
     - 23:0 upper window edge, mass squared, pending set
     - none until ``COMMIT``
   * - 0x01C
     - ``COMMIT``
     - WO
     - none
     - write data ignored, reads 0
     - a write moves the pending set to the active set and completes after
       the move
   * - 0x020
     - ``ACT_RES_MSQ``
     - RO
     - 0x0207B3
     - 23:0 active resonance mass squared
     - none
   * - 0x024
     - ``ACT_WIN_LO``
     - RO
     - 0x013880
     - 23:0 active lower edge
     - none
   * - 0x028
     - ``ACT_WIN_HI``
     - RO
     - 0x030D40
     - 23:0 active upper edge
     - none
   * - 0x030
     - ``EVENTS``
     - RO
     - 0
     - accepted events
     - none, a read does not clear
   * - 0x034
     - ``DROP_EARLY``
     - RO
     - 0
     - events dropped for an early ``obj_sof``
     - none, a read does not clear
   * - 0x038
     - ``DROP_IDLE``
     - RO
     - 0
     - events dropped with ``run`` at 0
     - none, a read does not clear
   * - 0x03C
     - ``OBJ_OVERFLOW``
     - RO
     - 0
     - words beyond the 12th of an event
     - none, a read does not clear
   * - 0x040
     - ``TRIPLETS``
     - RO
     - 0
     - triplets issued to the fit lanes
     - none, a read does not clear
   * - 0x1000 to 0x13FC
     - ``TAB_JET``
     - RW
     - none
     - jet resolution table, 256 words
     - none
   * - 0x1400 to 0x17FC
     - ``TAB_ELE``
     - RW
     - none
     - electron resolution table, 256 words
     - none
   * - 0x1800 to 0x1BFC
     - ``TAB_MUON``
     - RW
     - none
     - muon resolution table, 256 words
     - none
   * - 0x1C00 to 0x1FFC
     - ``TAB_COSH``
     - RW
     - none
     - cosh table, 256 words
     - none
   * - 0x2000 to 0x23FC
     - ``TAB_COS``
     - RW
     - none
     - cos table, 256 words
     - none
   * - 0x2400 to 0x24FC
     - ``TAB_SEED``
     - RW
     - none
     - reciprocal seed table, 64 words, bits 27:0 (31:28 read 0)
     - a write goes to every lane, a read comes from lane 0

``COMMIT`` stores ``max(1, RES_MSQ)``, so ``ACT_RES_MSQ`` reads 1 after a
commit of 0. Masses squared are in units of 1/16 GeV squared (0x0207B3 is 91.19 GeV,
0x013880 is 70.7 GeV and 0x030D40 is 111.8 GeV). Table formats are given in
the specification. Table contents are not cleared by either reset, and are
unknown after power-up until written.

``busy`` is set at cycle 1 of an accepted event and cleared at cycle ``L``,
the edge that samples its fourth word. With several events in flight it
stays 1 throughout, also when one event leaves at the edge that sets it for
the next. ``idle`` is 1 when ``run`` and ``busy`` are both 0.

Counters are 32 bits, wrap, and are cleared only by a core reset. The core
takes an access at a single ``clk`` edge. A register write lands at that
edge, and a read returns the register as it stood just before it, so the 32
bits of a counter always belong to one count. ``EVENTS``, ``DROP_EARLY``,
``DROP_IDLE`` and ``OBJ_OVERFLOW`` count an ``obj_sof`` or a word three
cycles after the edge that samples it, and ``TRIPLETS`` has counted every
triplet of an event before the event's first word leaves. A read that is in
progress meanwhile returns the count from before or after the update, and
the order is free. A testbench therefore reads final counts once the stream
has been quiet for three cycles and the last event has begun to give its
words.

An access completes with ``pslverr`` in these cases, and then has no effect:

- the address is not in the table above, which includes 0x02C, 0x044 to
  0x0FFC and 0x2500 to 0xFFFC,
- a write to a read-only register,
- a table access while ``idle`` is 0,
- the core is in reset, or enters reset before the slave has seen the
  core's answer (a table write may still be done, see Where requests meet).

A write to ``INFO``, ``STATUS`` or a counter is such an error, and a counter
keeps counting through it. A read of ``COMMIT`` returns 0 without error.
``prdata`` carries no data when ``pslverr`` is high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - APB table access while the core is running or an event is in flight
     - ``pslverr``, and the table is unchanged. Each table is a single-port
       SRAM that the bus reaches only while ``idle`` is 1, when no event reads
       it, so a fit and a table access never meet on a port. Each lane reads a
       seed table of its own.
   * - ``CTRL.run`` cleared while events are in flight
     - Events already accepted finish and give their four words, and later
       ``obj_sof`` are dropped. ``idle`` rises at cycle ``L`` of the last
       event.
   * - ``CTRL.run`` written while ``obj_sof`` words arrive
     - The write takes effect at one ``clk`` edge inside the access. An
       ``obj_sof`` sampled at that edge or before is judged by the old ``run``,
       and a later one by the new. The order is free for an ``obj_sof`` during
       the access. One sampled before the setup phase sees the old value, and
       one sampled after the access has completed sees the new value.
   * - ``QMIN`` written while running
     - An event uses the ``QMIN`` of its ``obj_sof`` cycle for all its objects,
       also when the write lands in its capture window. An ``obj_sof`` during
       the access may see either value (the order is free), and one after the
       access has completed sees the new one.
   * - resonance or window written while running
     - Only the pending set changes. Events keep using the active set until
       ``COMMIT``.
   * - ``COMMIT`` against an ``obj_sof``
     - Each event copies the whole active set at its ``obj_sof``, so it uses
       either the old set or the new one, never a mix, and a ``COMMIT`` never
       changes an event already accepted. The active set changes at one ``clk``
       edge before ``pready`` rises. An ``obj_sof`` during the access may use
       either set (the order is free), and one after the access has completed
       uses the new set.
   * - two triplets with the same ``chi2``
     - The lower code ranks first.
   * - ``obj_sof`` fewer than 88 cycles after an accepted one
     - Dropped with its words and counted in ``DROP_EARLY``. It closes the
       capture window of the earlier event, which keeps the objects taken
       before it and is otherwise unharmed.
   * - seed table read
     - Comes from lane 0. Every lane holds the same contents.
   * - APB access that follows another at once, with its setup phase in the
       cycle after ``pready``
     - Served exactly once and in order. The slave opens its request only once
       the acknowledge of the previous access has gone, which at the nominal
       clocks has happened by the access phase, so the wait states are the
       same. The slave takes address, direction and write data at the first
       ``pclk`` edge of the access phase.
   * - core reset during an APB access
     - The access completes with ``pslverr`` unless the slave had already seen
       the core's answer, in which case it may complete normally. The reset
       undoes a register write either way. A table write that the core had
       begun may still reach the table although it ends with ``pslverr``, so
       the entry holds the old or the new word (the order is free) and software
       writes it again.
   * - APB reset during an access
     - The access is abandoned without ``pready``. If the slave had taken its
       access phase before entering reset, the core still carries the access
       out whole, so a write may have taken effect. The order is free, and
       software reads back or writes again what the abandoned access wrote. The
       slave opens a new request once the synchronized acknowledge reads low.

Resets
------

Each reset is synchronous inside the block. Each pin passes through a
two-flop synchronizer of its own domain. A domain leaves reset at the third
rising edge of its own clock after its pin rises: an ``obj_sof`` or an APB
setup phase sampled at that edge is served. The slave takes an access in
its access phase, one ``pclk`` edge after the setup phase.

The core-in-reset flag reaches the slave through two ``pclk`` flops. After a
core reset, an access whose setup phase is sampled at the second ``pclk``
edge after the core leaves reset, or later, is served. One sampled at the
first such edge ends with ``pslverr`` after one wait state and has no
effect.

The minimum reset length for either pin is four periods of the slower clock,
and at least 40 ns. At the nominal clocks that is 40 ns. A pulse on either
pin must span edges of its own clock for that pin's synchronizer to see it.
A core reset must also hold the core-in-reset flag, a ``clk`` flop, high
across a ``pclk`` edge for the slave's synchronizer to see it: a shorter
core reset at a slow ``pclk`` can clear the core while the slave's request
stays high, and the core, which after a reset serves a request only once it
has seen the request low, then never answers the open access.

A core reset (``rst_n``) alone does the following:

- clears the sequencer, the event buffer, the pair table valid bits, the
  lanes, the sorter and the output. ``cand_valid`` and ``cand_data`` are 0
  when sampled at the fourth rising ``clk`` edge after ``rst_n`` falls and at
  every later edge of the reset, so an event cut by the reset may give only
  some of its words,
- returns every register to its reset value, so ``run`` is 0 and the
  resonance and window registers hold the values above,
- keeps the table contents,
- answers every APB access with ``pslverr`` until the reset has ended (an
  access already in progress is described under Where requests meet).

After a core reset software must write the registers again and set ``run``.
After the reset the core serves a request only once it has seen the request
low.

An APB reset (``presetn``) alone does the following:

- drops the request; a core access in progress completes and the core lowers
  its acknowledge once it sees the request low,
- holds ``pready`` and ``pslverr`` low while the slave is in reset,
- leaves every register and the core's traffic unchanged.

After an APB reset the slave starts no request before the synchronized
acknowledge reads low.
