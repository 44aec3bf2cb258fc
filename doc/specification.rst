Pitta-IDD specification
=======================

Pitta-IDD is an iterative demapper-decoder for bit-interleaved coded 8PSK.
It receives one frame of 512 soft symbols at a time from the demodulator,
runs four iterations of max-log demapping and max-log BCJR decoding, and
delivers the 1,020 decoded information bits of the frame to the outer
decoder. The top level ``pitta_idd`` holds a dispatcher, an in-order
collector, a register port and four copies of the hardened engine partition
``pitta_engine`` (instances ``u_engine0`` to ``u_engine3``). It is built on
IHP SG13G2 with the SRAM release that withdraws the two-port 1024x32 shape,
and runs at 115 MHz (period 8.695 ns).

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Core clock ``clk``
     - 8.695 ns (115 MHz) at the slow corner
   * - Register clock ``reg_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
   * - Symbols per frame
     - 512
   * - Information bits per frame
     - 1,020
   * - Iterations per frame
     - 4
   * - Engine frame time, first demapper read to last decision
     - at most 4,600 cycles
   * - Block frame interval, sustained
     - at most 1,150 cycles
   * - Demapper prior read to extrinsic write-back
     - at most 8 cycles
   * - Window length ``WINDOW``
     - 12 to 24, chosen from the first synthesis
   * - Planned size, engine (synthesized cells, buffers and ties aside)
     - 36,131
   * - Planned size, top level's own logic
     - 7,285

.. note::

   Chosen window length: ``WINDOW = 12``. It is stated here and nowhere
   else in this document, which otherwise keeps ``WINDOW`` symbolic. The
   shortest allowed window gives the engine nearest to its first size
   estimate, as the size record of the first synthesis shows. The frame
   time is then 4,331 cycles and the block frame interval 1,083 cycles.
   The collector's decision lanes (see Collector) rely on a window of at
   most 16, so a longer window would need another buffer organization.

Code
----

A frame carries a terminated rate-2/3 feed-forward convolutional code of 8
states. Trellis step *t* (0 to 511) takes two input bits, ``u1`` and ``u0``,
and emits three coded bits ``c2``, ``c1`` and ``c0``. Steps 0 to 509 carry
information. Steps 510 and 511 are tail steps with ``u1 = u0 = 0``, which
return the encoder to state 0.

The encoder holds three memory bits: ``a1`` (``u1`` of the previous step),
``b1`` (``u0`` of the previous step) and ``b2`` (``u0`` of the step before
that). The state number is ``s = 4*a1 + 2*b1 + b2`` and the encoder starts
each frame in state 0.

.. list-table:: Generators (``^`` is exclusive or)
   :header-rows: 1

   * - Output
     - Equation
   * - ``c0``
     - ``u1 ^ a1 ^ b1``
   * - ``c1``
     - ``u1 ^ u0 ^ b1 ^ b2``
   * - ``c2``
     - ``u1 ^ u0 ^ a1 ^ b2``
   * - next state
     - ``4*u1 + 2*u0 + b1``

The input number of a branch is ``u = 2*u1 + u0`` and its coded label is
``c = 4*c2 + 2*c1 + c0``. Every state has four successors and four
predecessors. The code is not catastrophic and its free distance is 4.

Information bit ``i`` (0 to 1,019) is ``u0`` of step ``i/2`` for even ``i``
and ``u1`` of step ``(i-1)/2`` for odd ``i``.

Interleavers and labeling
-------------------------

Coded bit ``ck`` of step *t* becomes label bit ``bk`` of symbol
``pik(t)``. Each interleaver is a quadratic permutation polynomial modulo
512, ``pik(t) = (f1*t + f2*t*t) mod 512``. An odd ``f1`` and an even ``f2``
make it a permutation.

.. list-table:: Interleaver polynomials
   :header-rows: 1

   * - Interleaver
     - ``f1``
     - ``f2``
   * - ``pi0``
     - 31
     - 64
   * - ``pi1``
     - 45
     - 150
   * - ``pi2``
     - 91
     - 22

The hardware generates the addresses by addition alone. In forward order,
``pi(t+1) = pi(t) + g(t)`` and ``g(t+1) = g(t) + 2*f2``, all modulo 512, with
``pi(0) = 0`` and ``g(0) = f1 + f2``.

The 8PSK point ``m`` (0 to 7) lies at the angle ``(2m+1)*pi/8``. Its label is
the Gray code ``m ^ (m >> 1)``, with label bit ``b0`` as the least
significant bit.

.. list-table:: Labeling
   :header-rows: 1

   * - Point ``m``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Label ``b2 b1 b0``
     - 000
     - 001
     - 011
     - 010
     - 110
     - 111
     - 101
     - 100

Fixed-point formats
-------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - I, Q of a symbol
     - 12-bit two's complement
   * - Noise weight ``w``
     - 8-bit unsigned
   * - Symbol word (``sym_data``, ``ld_data``, channel store)
     - ``{I[11:0], Q[11:0], w[7:0]}``, I in bits 31 to 20
   * - Extrinsic (demapper and decoder)
     - 8-bit two's complement, saturated to -127 to +127
   * - Point metric ``M``
     - 14-bit two's complement
   * - Branch metric ``gamma``
     - 9-bit unsigned, 0 to 381
   * - State metric (forward, acquisition, backward)
     - 13-bit, modulo 8192

A log-likelihood ratio is positive when the bit is more likely 0. The
demodulator sets ``w = round(1024 * A / sigma^2)``, where ``A`` is the symbol
amplitude and ``sigma^2`` the noise variance per dimension, both in I and Q
units, so that one extrinsic unit is 1/8 nat. A symbol with ``w = 0`` carries
no channel information (an erasure).

Demapper
--------

For each symbol the demapper forms four correlations with the constants
``C = 118`` and ``S = 49`` (cos and sin of pi/8, times 128)::

    x0 = w * ( C*I + S*Q)
    x1 = w * ( S*I + C*Q)
    x2 = w * (-S*I + C*Q)
    x3 = w * (-C*I + S*Q)

The point metrics are ``M[m] = x[m] >>> 14`` (arithmetic shift, rounding
toward minus infinity) for ``m`` = 0 to 3, and ``M[m+4] = -M[m]``. The
products are exact, so ``|M| <= 5,324``.

The priors ``Ld0``, ``Ld1`` and ``Ld2`` are the decoder extrinsics of the
symbol's three label bits, read from the extrinsic banks. In the first
iteration they are zero. For label bit *k* the demapper forms, for every
point *m*::

    lambda_k[m] = M[m] + sum over j != k of (bj(m) == 0 ? Ldj : 0)

and its extrinsic is::

    Le_k = sat127( max over m with bk(m) == 0 of lambda_k[m]
                 - max over m with bk(m) == 1 of lambda_k[m] )

where ``sat127`` limits the value to -127 to +127. The arithmetic before
``sat127`` is exact.

Decoder
-------

The decoder runs the max-log BCJR algorithm over the 512 steps of the frame.
Its inputs at step *t* are ``La0``, ``La1`` and ``La2``, the demapper
extrinsics of the three coded bits, read from bank *k* at address
``pik(t)``.

Branch metrics
~~~~~~~~~~~~~~

With the hard decision ``hk = (Lak < 0)``, the branch metric of label ``c``
is::

    gamma[c] = sum over k of (ck == hk ? |Lak| : 0)

This differs from ``sum over k of (ck == 0 ? Lak : 0)`` by a constant for the
step, which cancels in every output, and it is never negative.

Recursions
~~~~~~~~~~

The forward recursion starts from ``alpha_0 = (0, -1024, -1024, ..., -1024)``
(state 0 first) and computes ``alpha_{t+1}(n)`` as the maximum over the four
branches ``(s, u)`` that enter state ``n`` of ``alpha_t(s) + gamma_t[c(s,u)]``.

The backward and acquisition recursions compute ``beta_t(s)`` as the maximum
over the four branches that leave state ``s`` of
``beta_{t+1}(n(s,u)) + gamma_t[c(s,u)]``.

State metrics are kept modulo 8192 and never normalized. ``a`` is greater
than ``b`` when ``(a - b) mod 8192`` lies between 1 and 4,095. The spread of
the metrics that are compared, derived under Sizes and margins, stays below
4,096, so this comparison gives the same result as the unbounded integers,
and every difference that leaves the decoder is exact.

Sliding windows
~~~~~~~~~~~~~~~

The steps are split into ``P = ceil(512 / WINDOW)`` windows of ``WINDOW``
steps. Window *j* holds steps ``j*WINDOW`` to ``j*WINDOW + WINDOW - 1``.
Steps from 512 to ``P*WINDOW - 1`` are padding: they read nothing, produce
no output and leave a backward metric unchanged.

* The backward recursion over window *j* starts at step ``(j+1)*WINDOW``
  from the metrics that the acquisition recursion over window *j+1* ended
  with.
* The acquisition recursion over window *j+1* starts at step
  ``(j+2)*WINDOW`` with every metric 0.
* A backward or acquisition recursion that starts at step 512 or later
  starts from the termination metrics ``beta_512 = (0, -1024, ..., -1024)``
  at step 512.

Outputs
~~~~~~~

At each step *t* from 0 to 511, every branch ``(s, u)`` gets the sum
``delta = alpha_t(s) + gamma_t[c(s,u)] + beta_{t+1}(n(s,u))``. For coded bit
*k*::

    Lk  = max over branches with ck == 0 of delta
        - max over branches with ck == 1 of delta
    Lek = sat127(Lk - Lak)

and for the input bits::

    u1_hat = (max over u1 == 1 of delta) > (max over u1 == 0 of delta)
    u0_hat = (max over u0 == 1 of delta) > (max over u0 == 0 of delta)

A tie decides 0.

Iteration schedule
------------------

An iteration is a demapper pass over the 512 symbols in symbol order,
followed by a decoder pass over the 512 steps in trellis order. A frame takes
four iterations. The first demapper pass uses zero priors. The last decoder
pass writes decisions and no extrinsics. A pass starts only after the last
write of the pass before it, so no read and write meet on one bank address.

Cycle *0* of a pass is the cycle of its first read. The pass lengths below
count from that cycle to the cycle of its last write or decision, both
included.

.. list-table:: Cycle schedule of a frame
   :header-rows: 1

   * - Item
     - Cycles
   * - Demapper pass: channel-store read of symbol *n*
     - cycle *n*
   * - Demapper pass: prior read of symbol *n* (three banks, address *n*)
     - cycle *n* + 4
   * - Demapper pass: extrinsic write of symbol *n*
     - cycle *n* + 10
   * - Demapper pass length ``L_DEMAP``
     - 522
   * - Decoder pass: bank reads of step *t*
     - cycle *t*
   * - Decoder pass length ``L_DECODE``
     - ``(P + 3) * WINDOW + 7``
   * - Idle cycles between two passes of a frame
     - 1
   * - Frame time, ``st_start`` to ``dec_done``
     - ``4 * L_DEMAP + 4 * L_DECODE + 7``
   * - Idle cycles between ``dec_done`` and the next ``st_start``
     - 1

The demapper's turnaround, from the prior read of a symbol to its write-back,
is 6 cycles against the limit of 8. At ``WINDOW = 16`` the frame time is
4,363 cycles and the engine's period under full load is 4,364 cycles, so
four engines give a frame every 1,091 cycles. At ``WINDOW = 24`` the
frame time is 4,523 cycles.

Decoder timing
~~~~~~~~~~~~~~

Bank reads for step *t* are issued in cycle *t* for *t* below 512. Window
*j* is stored in a window buffer as it arrives. The acquisition recursion
runs backward over window *j+1* while window *j+2* arrives, the forward
recursion runs over window *j* in the same period and stores its metrics,
and in the next period the backward recursion runs over window *j*, reads
those metrics in reverse and produces the outputs of window *j* from its last
step to its first. The decoder therefore writes its extrinsics, and in the
last pass its decisions, in the order of steps ``WINDOW - 1`` down to 0, then
``2*WINDOW - 1`` down to ``WINDOW``, and so on. The write-back addresses
``pik(t)`` follow that order.

Engine
------

Each engine holds a loader, a demapper, a decoder, the interleaver address
generators and pass control, with two kinds of memory.

.. list-table:: Engine memories
   :header-rows: 1

   * - Memory
     - Macro
     - Content
     - Port A
     - Port B
   * - Channel store slot 0 and 1
     - RM_IHPSG13_2P_512x32_c2_bm_bist, one a slot
     - symbol word at address *n*
     - demapper read
     - loader write
   * - Extrinsic bank 0, 1, 2
     - RM_IHPSG13_2P_512x16_c2_bm_bist, one a label bit
     - demapper extrinsic and decoder extrinsic of label bit *k* of symbol *n*
     - read
     - write of one field, by bit mask

Reads take one cycle. The read data is captured by flops at the macro's pins
at the end of the cycle after the read, so it is available two cycles after
the read is issued. The slot multiplexer of the channel store lies between
the two macros' outputs and the capture flops. ``A_DLY`` and ``B_DLY`` are
tied to 1 and the BIST inputs are tied inactive.

Slots and credits
~~~~~~~~~~~~~~~~~

The loader writes each frame into the next free slot, alternating between
the slots. A frame is ready for processing once its symbol 511 is written.
Pass control takes the ready frame that arrived first. A slot is released
when the last channel-store read of its frame's fourth demapper pass has been
made, and ``ld_credit`` pulses once for each release, with that read. After reset both slots
are free and no credit pulses: the dispatcher starts with two credits for
each engine.

Engine ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously; released through
       the engine's own reset synchronizer. ``ld_valid`` stays low for the
       first three ``clk`` edges after ``rst_n`` rises.
   * - ``ld_valid``, ``ld_data[31:0]``, ``ld_first``, ``ld_last``
     - in
     - one symbol word a cycle while ``ld_valid`` is high; ``ld_first``
       marks symbol 0 and ``ld_last`` symbol 511. There is no ready: the
       dispatcher sends a frame only while it holds a credit.
   * - ``ld_credit``
     - out
     - pulses for one cycle when a slot is released
   * - ``dec_valid``, ``dec_step[8:0]``, ``dec_bits[1:0]``
     - out
     - one decision a cycle in the last decoder pass: ``dec_bits[1]`` is
       ``u1_hat`` and ``dec_bits[0]`` is ``u0_hat`` of step ``dec_step``.
       All 512 steps are given, tail steps too.
   * - ``dec_done``
     - out
     - high with the last decision of a frame
   * - ``dec_ready``
     - in
     - level, high while the engine's collector buffer is free. It is
       sampled in the cycle before the last write of the fourth demapper
       pass and, while it is low, in every cycle after. The last decoder
       pass starts three cycles after the cycle in which it is sampled
       high. While it is low the engine waits with ``st_busy`` low from
       the idle cycle before the last decoder pass, so ``st_busy`` is high
       for the frame time of the schedule whether or not the engine
       waited. It may be delayed by pipeline registers.
   * - ``st_start``
     - out
     - pulses with the first demapper read of a frame. At an idle engine,
       ``st_start`` follows ``ld_last`` by 4 cycles.
   * - ``st_busy``
     - out
     - high from ``st_start`` to ``dec_done``, both included, except while
       the engine waits for ``dec_ready``
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``
     - in
     - shift enable and clock-gate test enable, reset bypass, chain inputs
   * - ``scan_out[3:0]``
     - out
     - chain outputs, tied low in the RTL and stitched by the flow

Every engine output leaves a flop.

Top level
---------

Dispatcher
~~~~~~~~~~

The dispatcher registers the symbol input behind a skid buffer, so that
``sym_ready`` leaves a flop. It frames by count. A symbol with
``sym_first`` opens a frame of 512 symbols, symbols outside a frame are
dropped, and a frame ended early by ``sym_last`` or by a new ``sym_first``
is filled with zero words (weight 0, an erasure). Every case is counted as
the symbol leaves the port flops, by framing in transfer order, so that no
count waits behind a fill or a credit wait in the skid buffer. STATUS bit 8
is high while the sending side is inside a frame or an opener is
transferred and not yet sent.
The outcome of each placement of the marks is given in the Pitta-IDD
interface, section Framing.

Frames go to engines 0, 1, 2, 3, 0 and so on. A frame is sent to its engine
only while the dispatcher holds a credit for it, and ``sym_ready`` falls
while it waits. Fill words are sent one a cycle, with ``sym_ready`` low.

Collector
~~~~~~~~~

The collector holds a 512 x 2-bit decision buffer for each engine. It
delivers frames in the order in which they were dispatched, 32 words each,
in the word format given in the Pitta-IDD interface, section Decoded output.
The buffer of an engine is free, and its ``dec_ready`` high, from reset and
from the transfer of the frame's word 31 until that engine's next
``dec_done``.

Each buffer is built as 16 lanes of 32 entries. Lane *k* holds the decisions
of steps *k*, 16 + *k*, ..., 496 + *k*, and each lane is a shift register
with its own clock gate. A decision shifts into the lane given by
``dec_step[3:0]``, and a word is taken from the heads of all 16 lanes, which
then shift together. The lanes need no write address, hold multiplexer or
read multiplexer, because the decoder delivers each lane in ascending step
order: two steps of one lane are 16 apart, more than a window, and windows
come in ascending order (see Decoder timing). This holds for any
``WINDOW`` up to 16. A buffer is never written while it is read, since the
engine's last pass waits for ``dec_ready``.

Register port
~~~~~~~~~~~~~

The register port uses a four-phase handshake on ``reg_clk``. The inputs are
registered at the port. The registered request is delayed by one more
``reg_clk`` flop and then synchronized into ``clk``, so that address and data
have been stable for a full ``reg_clk`` period before the core can see the
request. The core makes the access once, holds the read data and raises its
completion. The completion is synchronized back into ``reg_clk``, where
``reg_rdata`` is loaded. ``reg_ack`` rises in the next cycle, and the request
to the core is withdrawn at the same time. ``reg_ack`` falls once
``reg_req`` is low and the completion has returned low. ``rst_n`` is
synchronized into ``reg_clk`` and used there only as a synchronous control:
while it is seen asserted, ``reg_ack`` is low and no new request is passed to
the core. A request whose completion was seen but not yet acknowledged when
the core reset is seen is withdrawn and made again after the reset. The
port flops of ``reg_write``, ``reg_addr`` and ``reg_wdata`` have no reset,
because the core decodes them without a register in between and a reset
would change them at any time in its access cycle. The handshake is
specified in full in the Pitta-IDD interface.

The hold register in ``clk`` has no reset, so that read data already on
its way to ``reg_clk`` stays valid through a core reset.

The register map, the counter rules and the outcome of every pair of
requests that can meet on a register are given in the Pitta-IDD
interface, section Registers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - ``clk``
     - 8.695 ns in ``func``, 50 ns in ``shift``
   * - ``reg_clk``
     - 40 ns in ``func``, asynchronous to ``clk``; 50 ns in ``shift``
   * - ``rst_n``
     - core reset, active low, asserted asynchronously, released through a
       synchronizer in each engine and at the top
   * - ``reg_rst_n``
     - register-port reset, active low, asserted asynchronously, released
       through a synchronizer
   * - ``scan_en``
     - shift enable, and the test enable of every clock gate
   * - ``scan_mode``
     - bypasses the reset synchronizers, so that the reset pins drive every
       flop's reset directly

``rst_n`` resets the dispatcher, the engines, the collector, the counters
and the core side of the register port. ``reg_rst_n`` resets the
``reg_clk`` side of the register port. What each reset alone does at the
ports, the minimum length of each and the first access after a reset are
given in the Pitta-IDD interface, section Resets.

Clock gating
~~~~~~~~~~~~

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper.
``scan_en`` drives the test enable of every gate, so that every flop is
clocked while the chains shift. Every unit that idles for a whole pass has
a gate of its own: the demapper is stopped during decoder passes and the
decoder during demapper passes. The decoder's window buffers are gated by row,
so that only the row being written is clocked, and the collector's decision
buffers by lane.

Synchronizers and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every synchronizer is a ``synchronizer`` or ``reset_sync`` wrapper of two
``sg13g2_dfrbpq_1`` stages. These flops are kept out of scan replacement.

.. list-table::
   :header-rows: 1

   * - Signal
     - Into
     - Wrapper
     - Place
   * - ``rst_n``, release
     - ``clk``
     - ``reset_sync``
     - each engine, and once at the top
   * - ``reg_rst_n``, release
     - ``reg_clk``
     - ``reset_sync``
     - register port
   * - ``rst_n``, level
     - ``reg_clk``
     - ``synchronizer``
     - register port
   * - request toward the core
     - ``clk``
     - ``synchronizer``
     - register port
   * - completion
     - ``reg_clk``
     - ``synchronizer``
     - register port

No path between ``clk`` and ``reg_clk`` and no reset input is left
unconstrained. Each one is bounded by ``set_max_delay``, with the reason
below written beside it in the SDC, and has no hold check. In ``shift``
the reset synchronizers are bypassed, so the three reset rows give way to
input budgets with recovery and removal checked at every flop:
``rst_n`` and ``reg_rst_n`` get 40% of the period at the top's pins and
``rst_n`` half the period at an engine's pin.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Path
     - Bound
     - Reason
   * - request flop to the request synchronizer
     - one ``clk`` period
     - the register port latency counts on the request reaching the first
       stage within one ``clk`` cycle
   * - completion to the completion synchronizer
     - one ``clk`` period
     - the completion must reach the first stage before the ``reg_clk``
       edge that follows it, as the latency counts assume
   * - port flops of ``reg_write``, ``reg_addr`` and ``reg_wdata`` to the
       core
     - one ``reg_clk`` period
     - the request follows them one ``reg_clk`` flop later and then passes
       two ``clk`` stages, so they have settled before the core samples
       them
   * - hold register to ``reg_rdata``
     - one ``reg_clk`` period
     - the hold register is loaded at the edge that raises the
       completion, and ``reg_rdata`` only after the completion has passed
       two ``reg_clk`` stages
   * - ``rst_n`` pin to its synchronizers at the top
     - one ``clk`` period
     - assertion has no clock relation, and release passes a synchronizer,
       so the pin only has to reach the first stages within a cycle
   * - ``rst_n`` pin of an engine to its synchronizer
     - half a ``clk`` period
     - the engine port budget, with the top bounding the rest of the way
       from its pin
   * - ``reg_rst_n`` pin to its synchronizer
     - one ``reg_clk`` period
     - as for ``rst_n``, in the ``reg_clk`` domain
   * - ``scan_en`` and ``scan_mode`` to the ``reg_clk`` registers
     - one ``reg_clk`` period
     - both change only while the clocks are held

Scan
~~~~

Every flop except the synchronizers' is a scan flop. Each chain holds the
flops of one clock domain, at most 1,250 of them, and no chain ends on a
synchronizer's first stage. The bound of 1,250 is the plan's "about 1,200"
made exact: the engine's four chains share 4,950 flops, 1,238 a chain. The scan ports stand in the RTL of both levels
with their outputs tied low. The flow swaps the scan flops in before the
power grid is built and stitches the chains after global placement. The
engine has four ``clk`` chains. The top adds one ``clk`` chain in the south
band, four ``clk`` chains and one ``reg_clk`` chain in the north band, and
the assignment of ``scan_in[21:0]`` and ``scan_out[21:0]`` is listed in
the Pitta-IDD interface, section Scan. The engine's timing models are
written with ``scan_en`` free, so that the top's ``shift`` mode times the
chains into the engines.

Clock trees and SRAM timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine builds its own ``clk`` tree from the pin in the middle of its
spine edge. The top's ``clk`` tree drives the four engine clock pins and the
registers of both bands, balanced so that the bands' registers are clocked
with the engines' mean register, whose arrival from the engine's clock pin
the model stage writes for each corner. The port budgets count from the
mean clock arrival, so the top's own timing and a flat reading of both
levels then count them from nearly the same time. Below the port the top's sinks are split into three
branches, one in each band and one for the spine's pipeline registers, each
rooted in its own area, so that only the trunk climbs the spine.
``reg_clk`` reaches only the register port in the north band.

The flops that capture SRAM read data are placed within about 100 um of the
macro pins (see Sizes and margins). If the placed read paths still fail,
the macros' clock is advanced by up to 0.4 ns. Their address and enable
setup times are negative at the slow corner, so they have room for the
earlier clock. The SRAM data and mask inputs need about 1 ns of hold at the
slow corner and 0.4 ns at the fast corner, so the channels at the macros'
pin edges keep room for the hold delay cells.

Floorplan
---------

Utilization is the standard-cell area over the core area that macros do not
cover. It is measured on the netlist that the floorplan holds after the scan
flops are swapped in, before placement. Macros keep their R0 or MX
orientation, because their pins are Metal2 on one edge. Signals are routed
on Metal2 to Metal5 at both levels.

Engine floorplan
~~~~~~~~~~~~~~~~

The engine starts at 53% utilization, with an aspect between 1:1 and 1.5:1
chosen so that the top comes out close to square. The outline is set from
the synthesized netlist, which gives a core of 1,404.96 x 1,277.64 um (see
Sizes and margins). The arrangement below is for the engine in R0,
whose ports lie on the east edge, facing the spine.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pin edge faces
   * - channel store slot 0
     - south-west, upper of the pair
     - R0
     - south, into the channel
   * - channel store slot 1
     - south-west corner, lower of the pair
     - MX
     - north, into the channel
   * - extrinsic bank 0
     - north edge, west corner
     - R0
     - south
   * - extrinsic bank 1
     - north edge, east of bank 0
     - R0
     - south
   * - extrinsic bank 2
     - south-east corner
     - MX
     - north

The two channel-store macros face each other across one channel. It holds
the slot mux, the capture flops, the shared write-data and address flops and
the tie cells, so that each mux sees both inputs of its bit within a few
microns. The demapper sits at the mouth of that channel, at its east end,
which lies east of bank 0, below the east half of bank 1 and west of bank 2.
The decoder takes the middle of the engine, and the loader and the port
logic lie along the east edge.

Each extrinsic bank puts its decoder extrinsic field, which the demapper
reads inside its 8-cycle window, in the half of the pin edge nearer the
demapper. The 512x16 has data bits 7:0 at x 19 to 143 um and bits 15:8 at x
260 to 383 um of its own outline, so the field assignment depends on the
bank:

.. list-table::
   :header-rows: 1

   * - Bank
     - Decoder extrinsic
     - Demapper extrinsic
   * - 0 and 1
     - bits 15:8
     - bits 7:0
   * - 2
     - bits 7:0
     - bits 15:8

The ports lie on the east edge. The ``ld_`` pins are placed toward the
south end, next to the loader and the channel store, the ``dec_`` pins
toward the north end, and ``clk`` in the middle. The soft blockages at
the macro channels are set from the first congestion map. Every macro has a
placement halo of 10 um, because cells against the SRAM edges at the east
end of the store channel overflowed global routing.

Top floorplan
~~~~~~~~~~~~~

The four engines form a 2 x 2 array. The west column is in R0 and the east
column in MY, so that every engine's port edge faces the spine between the
columns.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_engine0``
     - south-west
     - R0
   * - ``u_engine1``
     - south-east
     - MY
   * - ``u_engine2``
     - north-west
     - R0
   * - ``u_engine3``
     - north-east
     - MY

The spine between the columns and the channel between the rows are 40 um
wide. The dispatcher fills a band along the south edge, and the collector
and the register port a band along the north edge. The top is kept near
square, with an aspect of 1.1 or less, and the band heights are set from
the first top-level synthesis. The spine carries the shared symbol bus
north and the decision buses of the south engines north, with pipeline
registers in the channel where a path needs them.

Each band holds its units by an inclusive region, so that the spine and the
channel keep their tracks for the buses that cross them. The top is
synthesized unit by unit and flattened afterwards, so that every cell keeps
its unit's name and the regions can be filled by name. A buffer that repair
or the clock tree places in a band joins the band's region before each
legalization, since the legalizer keeps every other cell out of a region.
Only the pipeline registers of the spine and their buffers are free.

The symbol input, ``clk``, ``rst_n``, ``scan_en``, ``scan_mode`` and the
scan ports of engines 0 and 1 and of the south band (bits 0 to 7 and 16)
are on the south edge. The decoded output, the register port, ``reg_clk``,
``reg_rst_n`` and the scan ports of engines 2 and 3 and of the north band
(bits 8 to 15 and 17 to 21) are on the north edge.

Timing budgets
--------------

Setup is timed at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with extracted parasitics. Every level uses a clock
uncertainty of 0.26 ns for setup and 50 ps for hold, and derates of 5% on
late and early paths.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - top level
     - as given in the Pitta-IDD interface, section Timing budgets
     - 20 ns, 40% of the 50 ns period
   * - engine ``ld_``, ``dec_``, ``st_``
     - 4.35 ns each way, 50% of the period
     - 20 ns
   * - engine ``scan_``
     - 3.48 ns each way, 40% of the period
     - 20 ns

The only timing exceptions are the bounds listed under Synchronizers and
crossings.

Power grid
----------

The engine has Metal1 rails along the rows, Metal5 straps that cross the
SRAMs' Metal4 supply pins, and TopMetal1 straps that carry the block's
supply pins. The top has its own TopMetal1 and TopMetal2 grid, and joins
the engines' TopMetal1 pins from TopMetal2. Where two TopMetal2 lines run
side by side for more than 50 um and one of them is wider than 5 um, they
are kept 5 um apart, rings and straps included (the kit's rule TM2.bR).

The static IR drop must stay within 3% of the supply on each rail. The
drops of the two levels add, so each level is allowed 1.5%.

Sizes and margins
-----------------

Figures marked as estimates rest on the first floorplan, before synthesis,
and are replaced by measured values in the run records.

Metric widths
~~~~~~~~~~~~~

The correlation of largest magnitude is ``C*I + S*Q`` with I and Q both at
-2,048, which gives -342,016. Times ``w = 255`` this is -87,214,080, which fits a 28-bit
product. Shifted right by 14 it rounds down to -5,324, so ``|M| <= 5,324``
and a point metric needs 14 bits. Adding two priors of at most 127 gives
``|lambda| <= 5,578``, and the difference of the two maxima before
``sat127`` reaches 11,156, which needs 15 bits.

A branch metric is the sum of three extrinsic magnitudes of at most 127, so
it lies between 0 and 381 and needs 9 bits.

The state metrics are compared modulo 8192, which decides correctly while
the values compared are less than 4,096 apart. Two steps with inputs
``(u1, u0)`` and then ``(u1', u0')`` lead to state ``4*u1' + 2*u0' + u0``
from any state, so every state is reached from every state in two steps.
Because branch metrics are not negative, each metric two steps later lies
between the largest metric now and that value plus 2 x 381. The spread of
a metric vector is therefore at most 762 two steps after any start. The
bound holds for the backward and acquisition recursions in the same way.

.. list-table::
   :header-rows: 1

   * - Values
     - Largest spread
   * - ``alpha_0``, ``beta_512`` (0 and -1,024)
     - 1,024
   * - one step later (``alpha_1``, ``beta_511``)
     - 1,024 + 381 = 1,405
   * - two or more steps after any start, zero start included
     - 762
   * - candidates of one add-compare-select
     - 1,405 + 381 = 1,786
   * - ``delta`` over the 32 branches of one step
     - 1,405 + 381 + 762 = 2,548

The largest spread is 2,548, at steps 1 and 510, where one recursion is one
step from its -1,024 start and the other is settled. This is 1,548 below
4,096, so 13-bit metrics are enough, and every output difference, at most
2,548 in size, is exact.

Decoder buffers
~~~~~~~~~~~~~~~

The window buffer holds the three decoder inputs of 8 bits each for four
windows at once: the one arriving, the one under acquisition, the one under
forward recursion and the one under backward recursion. That is
``4 * WINDOW`` rows of 24 bits. The alpha buffer holds the eight forward
metrics of one window, ``WINDOW`` rows of 104 bits. One window of rows is
enough as long as the backward recursion reads each row no later than the
forward recursion of the next window overwrites it, which is met by
reversing the address order from one window to the next.

.. list-table::
   :header-rows: 1

   * - ``WINDOW``
     - Window buffer (bits)
     - Alpha buffer (bits)
   * - 12
     - 1,152
     - 1,248
   * - 16
     - 1,536
     - 1,664
   * - 20
     - 1,920
     - 2,080
   * - 24
     - 2,304
     - 2,496

Schedule and throughput
~~~~~~~~~~~~~~~~~~~~~~~

The pass lengths and the frame time follow from the formulas in the cycle
schedule, with ``L_DEMAP = 522`` at every window length. Under full load the
period of an engine is the frame time plus the idle cycle before the next
``st_start``, so four engines deliver a frame every ``(frame time + 1) / 4``
cycles. The rates are for that interval
at 115 MHz.

.. list-table::
   :header-rows: 1

   * - ``WINDOW``
     - ``P``
     - ``L_DECODE``
     - Frame time
     - Interval
     - Symbols in
     - Bits out
   * - 12
     - 43
     - 559
     - 4,331
     - 1,083
     - 54.4 Msym/s
     - 108.3 Mb/s
   * - 16
     - 32
     - 567
     - 4,363
     - 1,091
     - 54.0 Msym/s
     - 107.5 Mb/s
   * - 20
     - 26
     - 587
     - 4,443
     - 1,111
     - 53.0 Msym/s
     - 105.6 Mb/s
   * - 24
     - 22
     - 607
     - 4,523
     - 1,131
     - 52.1 Msym/s
     - 103.7 Mb/s

The limits are a frame time of 4,600 cycles and an interval of 1,150
cycles. An interval of 1,150 cycles is 10.0 us, in which 512 symbols come
in and 1,020 bits go out, so the limits correspond to 51.2 Msym/s and
102 Mb/s. Every allowed window length meets both, with at least 77 cycles
of frame time to spare.

SRAM read path
~~~~~~~~~~~~~~

At the slow corner the 512x32 gives its read data 6.56 to 6.70 ns after
the clock, over the range of clock slew and load in its Liberty model. The
withdrawn 1024x32 gave it at 7.41 ns. The capture flops are clocked one
period later.

.. list-table::
   :header-rows: 1

   * - Item
     - 512x32
     - 1024x32
   * - period
     - 8.695 ns
     - 8.695 ns
   * - setup uncertainty
     - -0.26 ns
     - -0.26 ns
   * - read data with the 5% late derate
     - -7.04 ns
     - -7.78 ns
   * - clock slew at the macro and derate on the unshared clock branches
       (estimate)
     - -0.30 ns
     - -0.30 ns
   * - left for slot mux, wire and setup
     - about 1.1 ns
     - about 0.35 ns

The slot mux is one cell level, so about 1.1 ns covers it, the capture
flop's setup and a short wire with no repeater. The capture flops are
therefore kept within about 100 um of the pins. The 0.4 ns clock advance
held in reserve would add the same amount to this margin. The figures rest
on the macros' Liberty models and on estimated clock branches, and are
confirmed by the placed slack in the engine floorplan record.

Engine area
~~~~~~~~~~~

The plan estimated 330,000 um2 of synthesized cells and 50,000 um2 more
from the scan swap, for a core near 1,200 x 1,070 um. The first synthesis
at ``WINDOW = 12`` came out at nearly twice that, mostly in the decoder: its
three add-compare-select units alone are about 15,000 cells, and the window
and forward-metric buffers hold 2,400 flops. The outline is derived from the
measured area by the floorplan script, so it follows the RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan (estimate)
     - First synthesis, ``WINDOW = 12``
     - Release 1.1
   * - cells, without synthesis buffers
     - 330,000 um2
     - 602,638 um2 (44,692 cells)
     - 578,775 um2
   * - after the scan swap
     - 380,000 um2
     - 674,489 um2 (4,950 scan flops)
     - 650,625 um2
   * - macros
     - 566,700 um2
     - 566,745 um2
     - 566,745 um2
   * - core at 53% on the scan-swapped netlist
     - near 1,200 x 1,070 um
     - 1,422.72 x 1,296.54 um (aspect 1.10)
     - 1,404.96 x 1,277.64 um (aspect 1.10)
   * - die
     - not set
     - 1,442.88 x 1,319.22 um
     - 1,425.12 x 1,300.32 um

The south row holds the channel store (685 um), a 40 um gap and bank 2
(403 um), 1,128 um in all, which leaves a strip of about 290 um east of
bank 2 for the loader and the port logic. Four chains of 1,238 flops stay
within the chain bound of 1,250.

Planned size
~~~~~~~~~~~~

The architecture estimated 18,000 instances per engine and 10,000 in the
top's own logic. The planned sizes are the counts of the synthesized
netlists at ``WINDOW = 12``, as the size check counts them (mapped cells,
synthesis buffers and tie cells aside, the engines counted apart from the
top). Both levels are synthesized with ABC's default script.

.. list-table::
   :header-rows: 1

   * - Level
     - Architecture estimate
     - Planned (synthesized)
     - Flops
   * - ``pitta_engine``
     - 18,000
     - 36,131
     - 4,950
   * - ``pitta_idd``, own logic
     - 10,000
     - 7,285
     - 4,999

The engine stays above its estimate because of the decoder. Each of its
three add-compare-select units compares the four candidates of every state
in one cycle with six parallel modulo comparisons, about 4,800 cells a
unit. A two-level tournament needs half the comparisons but puts a second
sign computation and a 13-bit select in series in the loop, which cost the
forward loop about 1 ns after the clock tree, more than the loop can lose
to routing. The output unit (about 9,100 cells) forms the 32 branch sums
and their maxima in a four-stage pipeline, and the window and forward-metric
buffers are about 2,400 flops with their read multiplexers. The window
length moves the engine by only 800 to 1,350 cells a step of four (the size
record of the first synthesis), so no allowed length brings it near the
estimate. The top's own logic is below its estimate, since the collector's
decision buffers are shift lanes (see Collector) with no write decode, hold
multiplexer or read multiplexer.

Spine tracks
~~~~~~~~~~~~

The spine is most crowded where it crosses the channel between the engine
rows. There it carries the nets below (an estimate until the first top-level
global route).

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - shared symbol bus to engines 2 and 3 (``ld_data``, ``ld_first``,
       ``ld_last``)
     - 34
   * - ``ld_valid`` and ``ld_credit`` of engines 2 and 3
     - 4
   * - ``dec_valid``, ``dec_step``, ``dec_bits`` and ``dec_done`` of engines
       0 and 1
     - 26
   * - ``dec_ready``, ``st_start`` and ``st_busy`` of engines 0 and 1
     - 6
   * - dispatcher events and status for the counters
     - 6
   * - resets, ``scan_en``, ``scan_mode`` and ``clk``
     - about 4
   * - total
     - about 80

Metal2 and Metal4, the vertical signal layers, give 83 tracks each in 40 um
at their 0.48 um pitch, 166 in all. Held to 60% use in global routing, to
leave room for pin access and detours, about 99 remain. The spine therefore
runs at about 80% of its usable tracks. Because the spine holds few cells,
the top's global route keeps 80% of Metal2 and 85% of Metal4 (the engine
keeps 35% of Metal2 for its dense pin access). The top's TopMetal1 pair over
the spine and the engines' blockages at the spine's edges take part of the
rest. The routed top counts 81 nets there, 48 on Metal2 and 33 on
Metal4 (the Pitta-IDD run records, closure review). Placing the scan ports of the north
engines and the north band on the north edge keeps their 26 nets out of
the spine, which would otherwise exceed its usable tracks.
