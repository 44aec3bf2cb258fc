Pitta-IDD interface
===================

``pitta_idd`` takes frames of 512 soft 8PSK symbols on a valid/ready input
clocked by ``clk`` and returns the 1,020 decoded information bits of each
frame as 32 words on a valid/ready output, in the order in which the frames
arrived. A 16-bit register port on its own clock ``reg_clk`` gives the
identity, configuration, status and event counters of the block. The
algorithm, the schedule inside the engines and the physical design are
described in the Pitta-IDD specification.

Every output leaves a flop, and no input reaches an output through logic
alone.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - a symbol is offered
   * - ``sym_data``
     - in
     - 32
     - ``clk``
     - symbol word ``{I[11:0], Q[11:0], w[7:0]}``
   * - ``sym_first``
     - in
     - 1
     - ``clk``
     - the symbol opens a frame
   * - ``sym_last``
     - in
     - 1
     - ``clk``
     - the symbol closes a frame
   * - ``sym_ready``
     - out
     - 1
     - ``clk``
     - the block can take a symbol
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - a word of decoded bits is offered
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - decoded bits
   * - ``out_first``
     - out
     - 1
     - ``clk``
     - word 0 of a frame
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - word 31 of a frame
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the receiver can take a word
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - ``reg_clk``
     - read data
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable and test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - both
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 22
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 22
     - per chain
     - scan chain outputs

Timing budgets
~~~~~~~~~~~~~~

The budgets are input and output delays from the mean clock arrival at the
block. The minimum delay is 0 ns for every port, and the table gives the
maximum. Every input is driven by ``sg13g2_buf_4`` and every output is
loaded with 10 fF, in both modes. In ``shift`` both clocks run at 50 ns from
their own pins, and every port is budgeted at 40% of that period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``sym_*``
     - ``clk``
     - 5.65 ns
     - 20 ns
   * - ``out_*``
     - ``clk``
     - 3.5 ns
     - 20 ns
   * - ``reg_*``
     - ``reg_clk``
     - 20 ns
     - 20 ns
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - ``clk``
     - 3.48 ns
     - 20 ns
   * - ``scan_in[21]``, ``scan_out[21]``
     - ``reg_clk``
     - 16 ns
     - 20 ns
   * - ``scan_en``, ``scan_mode``
     - ``clk``
     - 3.48 ns
     - 20 ns
   * - ``rst_n``
     - ``clk``
     - asynchronous
     - 20 ns
   * - ``reg_rst_n``
     - ``reg_clk``
     - asynchronous
     - 20 ns

The ``func`` budgets of the scan ports are 40% of the period of their clock.
``scan_mode`` changes only while the clocks are held. ``scan_en`` changes
between clock edges in ``shift``, when a test moves from shifting to a
capture and back, so it has the budget of every port while shifting: it
must settle within 40% of the shift period after the ``clk`` edge and must
not change before that edge. In ``func`` the two resets are asynchronous inputs, bounded
in the SDC by ``set_max_delay`` to their synchronizers. In ``shift`` they
drive the flops' resets directly and are timed at every flop for recovery
and removal, with the budget in the table.

Symbol input
------------

A symbol is transferred at every rising edge of ``clk`` at which
``sym_valid`` and ``sym_ready`` are both high. ``sym_data``, ``sym_first``
and ``sym_last`` are sampled only at a transfer. The source may raise and
lower ``sym_valid`` in any cycle, and ``sym_ready`` never depends on
``sym_valid`` of the same cycle.

The symbol word carries I in bits 31 to 20, Q in bits 19 to 8 and the noise
weight ``w`` in bits 7 to 0. I and Q are two's complement and ``w`` is
unsigned. A symbol with ``w = 0`` is an erasure.

``sym_ready`` is low while the core is in reset. Otherwise it is high, and
the block takes one symbol a cycle, except in these cases:

* Fill words are being sent to an engine. A fill of F words holds
  ``sym_ready`` low for F - 1 to F + 1 cycles.
* The dispatcher holds a symbol that opens a frame and has no credit for
  the engine of that frame. At most three symbols after that one are taken
  before ``sym_ready`` falls.
* The cycle after one of these cases ends, because ``sym_ready`` leaves a
  flop.

An open frame waits for its remaining symbols without limit.

Framing
~~~~~~~

A frame is 512 symbols, numbered 0 to 511 in the order of transfer. A
symbol with ``sym_first`` opens a frame as its symbol 0, and the frame
closes after symbol 511 whether or not ``sym_last`` is set there. Every
other placement of the marks has the outcome below. A filled frame is
completed with zero words (``w = 0``), which are sent one a cycle while
``sym_ready`` is low. A filled frame is decoded and delivered like any
other.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Symbol
     - Outcome
     - Counted in
   * - ``sym_first`` outside a frame
     - opens a frame
     - ``FRAMES_IN``
   * - neither mark, outside a frame
     - dropped
     - ``SYMBOLS_DROPPED``
   * - ``sym_last`` alone, outside a frame
     - dropped
     - ``SYMBOLS_DROPPED``
   * - ``sym_last`` on symbol 511
     - closes the frame as usual
     -
   * - ``sym_last`` on symbol *n* below 511
     - symbol *n* is the last of the frame, and symbols *n* + 1 to 511 are
       fill words
     - ``FRAMES_SHORT``
   * - ``sym_first`` and ``sym_last`` together, outside a frame
     - a frame of one symbol and 511 fill words
     - ``FRAMES_IN``, ``FRAMES_SHORT``
   * - ``sym_first`` inside an open frame
     - the open frame is filled from the position of this symbol, and the
       symbol opens the next frame
     - ``FRAMES_CUT``, ``FRAMES_IN``
   * - ``sym_first`` and ``sym_last`` together, inside an open frame
     - the open frame is filled, and the symbol makes a frame of one symbol
       and 511 fill words
     - ``FRAMES_CUT``, ``FRAMES_IN``, ``FRAMES_SHORT``

Frames go to engines 0, 1, 2, 3, 0 and so on, filled frames included. After
a core reset the first frame goes to engine 0 and the dispatcher holds two
credits for each engine.

Decoded output
--------------

A word is transferred at every rising edge of ``clk`` at which
``out_valid`` and ``out_ready`` are both high. Once ``out_valid`` is high,
it stays high and ``out_data``, ``out_first`` and ``out_last`` stay
unchanged until the word is transferred. A core reset is the only
exception. ``out_ready`` may be raised and lowered in any cycle, and may
depend on ``out_valid``.

Each frame is delivered as exactly 32 words, in the order in which the
frames were opened at the symbol input. Word *j* carries information bits
``32j`` to ``32j+31``, with bit *i* of the frame in bit ``i mod 32`` of its
word. Information bit *i* is ``u0`` of trellis step ``i/2`` for even *i* and
``u1`` of step ``(i-1)/2`` for odd *i*. Word 31 carries bits 992 to 1,019
in its bits 27 to 0, and its bits 31 to 28 are zero. ``out_first`` is high
on word 0 and ``out_last`` on word 31. The block can leave idle cycles
between words and between frames.

While ``out_ready`` is low, the collector keeps its frames, and an engine
whose collector buffer still holds a frame waits before its last decoder
pass. Once the engines hold all the frames they can, the dispatcher runs
out of credits and ``sym_ready`` falls. They hold 16 frames, four an
engine: two in its channel-store slots, one waiting for its last decoder
pass and one in its collector buffer. No frame is lost or reordered,
however long ``out_ready`` is held low.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. Accesses are made one at a time. The host must follow these
rules:

* ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata`` are valid
  when ``reg_req`` rises and stay unchanged until ``reg_ack`` is seen high.
  They may change in the same cycle as ``reg_req``.
* ``reg_req`` stays high until ``reg_ack`` is seen high, and then falls.
* ``reg_req`` rises again only after ``reg_ack`` has been seen low.

The outcome of an access that breaks these rules is not specified.

Handshake
~~~~~~~~~

The edges below are rising edges of ``reg_clk``. R1 is the first edge at
which ``reg_req`` is seen high.

#. R1: the port flops register ``reg_req``, ``reg_write``, ``reg_addr`` and
   ``reg_wdata``.
#. R2: one more ``reg_clk`` flop passes the registered request on toward the
   core. Address and data have then been stable for a full ``reg_clk``
   period before the request leaves the ``reg_clk`` domain.
#. The request is synchronized into ``clk`` by two flops. In the next
   ``clk`` cycle the core makes the access, exactly once. A write updates
   the register. A read copies the register into a hold register. The
   completion rises at the same ``clk`` edge.
#. R3 and R4: the completion is synchronized into ``reg_clk``.
#. R5: ``reg_rdata`` is loaded from the hold register.
#. R6: ``reg_ack`` rises. The request toward the core is withdrawn at the
   same edge.
#. The core sees the request fall through its synchronizer and lowers the
   completion. R7 and R8 carry the low completion into ``reg_clk``.
#. ``reg_ack`` falls one edge after the later of R8 and the edge that
   registers ``reg_req`` low. With a host that lowers ``reg_req`` in the
   period after R6, this is R9.

After a read, ``reg_rdata`` holds the value of the register in the ``clk``
cycle in which the core made the access, and keeps it until the next
access loads it again. After a write, the value of ``reg_rdata`` is not
specified. ``reg_rdata`` is 0 after a register port reset.

Latency
~~~~~~~

The counts below hold with the nominal clocks, for which a ``reg_clk``
period is longer than four ``clk`` periods plus the crossing delay, so that
steps 3 and 7 always end before the next ``reg_clk`` edge.

.. list-table::
   :header-rows: 1

   * - Interval
     - Length
   * - R2 to the completion rising (step 3)
     - 3 or 4 ``clk`` cycles
   * - R6 to the completion falling (step 7)
     - 3 or 4 ``clk`` cycles
   * - R1 to ``reg_rdata`` loaded
     - 4 ``reg_clk`` periods
   * - R1 to ``reg_ack`` rising
     - 5 ``reg_clk`` periods
   * - ``reg_ack`` high
     - at least 3 ``reg_clk`` periods
   * - R1 of one access to R1 of the next, shortest
     - 9 ``reg_clk`` periods (360 ns)

Registers
---------

Registers are 16 bits wide. Unlisted addresses read 0 and ignore writes.
Writes to read-only registers are ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 22 10 56

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - read
     - 0x1D08
   * - 0x01
     - ``CONFIG``
     - read
     - bits 7:0 ``WINDOW``, bits 11:8 the number of engines (4)
   * - 0x02
     - ``CONTROL``
     - read, write
     - bit 0 ``CLEAR``: writing 1 clears every counter and the holding
       register. It reads 0.
   * - 0x03
     - ``STATUS``
     - read
     - bits 3:0 ``st_busy`` of engines 0 to 3, bits 7:4 the collector buffer
       of engines 0 to 3 holds a frame, bit 8 the dispatcher is inside a
       frame
   * - 0x10, 0x11
     - ``FRAMES_IN``
     - read
     - frames opened by ``sym_first``, low and high half
   * - 0x12, 0x13
     - ``FRAMES_OUT``
     - read
     - frames whose word 31 has been transferred
   * - 0x14, 0x15
     - ``SYMBOLS_DROPPED``
     - read
     - symbols accepted outside a frame
   * - 0x16, 0x17
     - ``FRAMES_SHORT``
     - read
     - frames ended early by ``sym_last``
   * - 0x18, 0x19
     - ``FRAMES_CUT``
     - read
     - frames ended early by a new ``sym_first``
   * - 0x1A, 0x1B
     - ``IN_STALL``
     - read
     - cycles with ``sym_valid`` high and ``sym_ready`` low
   * - 0x1C, 0x1D
     - ``OUT_STALL``
     - read
     - cycles with ``out_valid`` high and ``out_ready`` low
   * - 0x1E, 0x1F
     - ``FRAME_CYCLES_MAX``
     - read
     - the longest engine frame time: cycles with ``st_busy`` high from
       ``st_start`` to ``dec_done``, both included

Unused bits of ``CONFIG``, ``CONTROL`` and ``STATUS`` read 0. ``WINDOW`` is
the window length that the design was built with. Bits 7:4 of ``STATUS``
are high from the engine's ``dec_done`` until the transfer of that frame's
word 31. Bit 8 is high from the ``clk`` edge after the transfer of the
symbol that opens a frame until the edge after the last word of the frame,
symbol or fill, has been sent to its engine. The bits and the credits
pass the spine's pipeline stages, so their latencies depend on the engine:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - ``clk`` cycles
   * - transfer of a frame's last symbol, or the sending of its last fill
       word, at an idle engine
     - rise of the engine's ``STATUS`` bit in 3:0
     - 7 to 9 after the symbol, 5 after the fill word
   * - transfer of word 31
     - rise again of the ``STATUS`` bit in 3:0 of an engine waiting for
       that collector buffer
     - 3 (engines 2, 3) to 5 (engines 0, 1)
   * - release of a slot, the last channel-store read of the fourth
       demapper pass
     - rise of ``sym_ready`` for an opener held for that engine's credit
     - 2 (engines 0, 1) to 3 (engines 2, 3)

Counters
~~~~~~~~

The eight counters at 0x10 to 0x1F are 32 bits wide. All of them except
``FRAME_CYCLES_MAX`` count by one and wrap from 0xFFFF_FFFF to 0. A read of
a low half (even address) returns bits 15:0 of the counter and copies bits
31:16 of the same value into the holding register. A read of any high half
(odd address) returns the holding register and leaves it unchanged. There is
one holding register for all counters, so software reads the low half of a
counter first and its high half next.

``FRAME_CYCLES_MAX`` keeps the longest frame time of any engine. The wait
of an engine for its collector buffer is not counted, because ``st_busy`` is
low meanwhile. For every frame, whether or not it waited, it equals the
frame time of the schedule in the Pitta-IDD specification, section
Iteration schedule.
A frame is included by the time its word 31 is transferred.

Counts are made in ``clk`` a few cycles after the event at the ports. Every
count is made within 16 ``clk`` cycles of its event, so a testbench that
compares a counter with its own count waits that long after the last event.
After a core reset ``IN_STALL`` starts counting within four ``clk`` cycles
of the rise of ``rst_n``.

Meeting requests
----------------

The table gives the outcome wherever two requests can meet on one register
or resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two register accesses
     - never meet, since the handshake makes one access at a time. A read
       therefore never meets a write of ``CLEAR``.
   * - Counter read and a count in the same cycle
     - the value read excludes the count, and the next read includes it
   * - ``CLEAR`` and a count in the same cycle
     - ``CLEAR`` wins. The counter reads 0 afterwards and that count is
       lost.
   * - ``CLEAR`` while a frame time is being measured
     - the frame is still measured in full, from its ``st_start``, and can
       set the new maximum
   * - Low half, then high half of one counter
     - the two halves come from one counter value, whatever counts are made
       between the two reads
   * - High half read with no low-half read before it
     - returns the holding register, which is 0 after a core reset or
       ``CLEAR``, and otherwise the upper half copied by the latest low-half
       read of any counter
   * - Two low-half reads in a row
     - the second one copies its own upper half over the first
   * - Register write during a frame
     - has no effect on the frame. ``CONTROL`` is the only writable
       register and ``CLEAR`` touches only the counters and the holding
       register.
   * - ``STATUS`` read while engines start and finish
     - returns the bits of the ``clk`` cycle in which the core made the
       access
   * - Symbol input and decoded output in the same cycle
     - independent of each other

Resets
------

``rst_n`` resets the core: the dispatcher, the engines, the collector, the
counters and the ``clk`` side of the register port. ``reg_rst_n`` resets the
``reg_clk`` side of the register port. Both are active low, asserted
asynchronously and released through a synchronizer in the clock domain that
they reset. No port accepts a transfer while the logic behind it is in
reset: ``sym_ready``, ``out_valid`` and ``reg_ack`` are low.

.. list-table:: Reset values at the ports
   :header-rows: 1

   * - Output
     - Reset by
     - Value
   * - ``sym_ready``, ``out_valid``, ``out_first``, ``out_last``
     - ``rst_n``
     - 0
   * - ``out_data``
     - ``rst_n``
     - not specified while ``out_valid`` is low
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_rst_n``
     - 0
   * - ``scan_out``
     - none
     - not specified

Core reset alone
~~~~~~~~~~~~~~~~

``sym_ready`` and ``out_valid`` fall as soon as ``rst_n`` is asserted. Every
frame in flight is lost: the frame being received, the frames in the
engines and the frames in the collector. A frame that was partly delivered
is not completed, so the receiver sees its next ``out_first`` without the
``out_last`` of that frame and must discard it. The counters, the maximum
frame time and the holding register read 0 afterwards. ``ID`` and
``CONFIG`` are constants.

The ``reg_clk`` side sees ``rst_n`` through a two-flop synchronizer and
uses it only at ``reg_clk`` edges. While it sees the core in reset,
``reg_ack`` is low and no request is passed to the core. ``reg_ack`` can
still rise at the first three ``reg_clk`` edges after ``rst_n`` is
asserted, for an access that the core made before the reset, and it is low
from the fourth edge on until the reset ends. An access in progress ends
in one of two ways, depending on whether ``reg_ack`` rose before the
``reg_clk`` side saw the core reset:

* If ``reg_ack`` had not risen, the request stays pending. It is passed to
  the core once the ``reg_clk`` side sees the core out of reset, made then
  and acknowledged as usual, and a read returns the value after the reset.
  The core may have made the access before the reset as well. A repeated
  write of ``CLEAR`` also clears what was counted after the reset.
* If ``reg_ack`` had risen, the access was made before the reset and
  ``reg_rdata`` holds the value read then. ``reg_ack`` falls at a
  ``reg_clk`` edge, possibly while ``reg_req`` is still high, and the port
  waits for ``reg_req`` to fall before it takes a new request. The access
  is not made again.

``reg_ack`` never rises for an access that the core did not make.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_ack`` and ``reg_rdata`` fall to 0 as soon as ``reg_rst_n`` is
asserted, and the request toward the core falls. The core sees the request
fall and returns its completion low. An access in progress is abandoned,
and the core may or may not have made it. The core, the counters and the
frames in flight are not affected, and the symbol input and decoded output
carry on. A ``reg_req`` that is still high after the reset ends is taken as
a new request.

Minimum lengths
~~~~~~~~~~~~~~~

Both clocks must run during a reset. Outside a reset, ``reg_clk`` may stop
between accesses.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 3 ``reg_clk`` periods (120 ns)
   * - ``reg_rst_n``
     - 2 ``reg_clk`` periods (80 ns)

The length of ``rst_n`` is set by the ``reg_clk`` side, which sees it only
through a two-flop synchronizer. A low time of 3 ``reg_clk`` periods spans 3
``reg_clk`` edges. The first can be missed or go metastable, and the other
two carry the reset through both stages, so the ``reg_clk`` side always
sees the core reset for at least one cycle and holds ``reg_ack`` low as
described above. A shorter pulse could be missed there and leave
``reg_ack`` high across a core reset. In ``clk`` the 120 ns are nearly 14 cycles, well above
what the asynchronous reset and the release synchronizers need.

``reg_rst_n`` clears the ``reg_clk`` side at once. What it must outlast is
the core side of the handshake: after the request toward the core falls,
the core lowers its completion within 4 ``clk`` cycles (35 ns). With a low
time of 80 ns the completion is always low before the ``reg_clk`` side
leaves reset, so a completion of the abandoned access can never acknowledge
a new request.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

An access made in the first cycle after a reset ends is served normally,
only later:

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - Symbol offered in the first ``clk`` cycle after ``rst_n`` rises
     - taken once ``sym_ready`` rises, no earlier than the third ``clk``
       edge after the rise. ``sym_ready`` rises no later than the seventh
       ``clk`` edge after the rise. It must carry ``sym_first`` to open a
       frame.
   * - Register request raised before the second ``reg_clk`` edge after
       ``rst_n`` rises
     - made once the ``reg_clk`` side sees the core out of reset.
       ``reg_ack`` rises no later than the eighth ``reg_clk`` edge after
       the rise, and a read returns the value after the reset.
   * - Register request raised before the second ``reg_clk`` edge after
       ``reg_rst_n`` rises
     - registered once the port leaves reset. ``reg_ack`` rises no later
       than the tenth ``reg_clk`` edge after the rise.

When both resets are asserted together, each side behaves as above, and a
request that is still high after both have ended is taken as a new request
and made once the core is out of reset.

Scan
----

In ``func`` mode ``scan_en`` and ``scan_mode`` must be held low, the values
on ``scan_in`` have no effect and ``scan_out`` must be ignored.

In ``shift`` mode ``scan_mode`` is held high, which bypasses every reset
synchronizer so that ``rst_n`` and ``reg_rst_n`` reset the flops directly.
Both resets must be held high while chains are shifted. Between shifts they
may be asserted and released within their ``shift`` budget. ``scan_en`` high
shifts the chains by one bit at each clock edge and turns on every clock
gate. With ``scan_en`` low and ``scan_mode`` high, the flops capture their
functional inputs and the clock gates follow their functional enables.

Each chain holds flops of one clock domain only, at most 1,250 of them,
and the synchronizer flops are on no chain. The chain lengths are
given by the scan stitching of the flow.

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock
   * - ``4e`` to ``4e+3``
     - the four chains of engine *e* (0 to 3)
     - ``clk``
   * - 16
     - south band (dispatcher)
     - ``clk``
   * - 17 to 20
     - north band (collector and register port, core side)
     - ``clk``
   * - 21
     - north band (register port, ``reg_clk`` side)
     - ``reg_clk``
