Release 1.3
===========

Release 1.3 mends four faults of the top's RTL against the Pitta-IDD
interface and times both resets in the ``shift`` mode as the interface
gives them. Function, ports, cycle counts, clocks, modes, memories, the
engine's RTL, the outlines and the pins are those of release 1.2. The
top was laid out again from synthesis, since the dispatcher gained 13 flops
and 10 flops of the register port lost their reset. The engine, whose RTL
did not change, was rebuilt as well and came out with release 1.2's
figures: 46,134 cells, 761,663 um2, setup +0.185 ns and hold +0.053 ns.

Faults and mends
----------------

Every count of the dispatcher was made when its symbol left the skid
buffer, not when it was transferred. A symbol waits there behind every fill
and every credit wait ahead of it, so FRAMES_IN, SYMBOLS_DROPPED,
FRAMES_SHORT and FRAMES_CUT could lag their transfer by hundreds of cycles,
against the interface's 16, and a CLEAR made in that window was followed by
counts of events from before it. The framing outcome of a symbol depends
only on the symbols transferred before it, so the dispatcher now frames a
second time, in transfer order, as each symbol leaves the port flops
(``arrival_open``, ``arrival_index``), and counts from there.

STATUS bit 8 came from the sending side's state, which stays idle while an
opener waits in the port flop or the skid buffer. It now also counts the
openers that are transferred and not yet sent (``openers_waiting``).

The register port's ``LOAD`` state waited out a core reset and then
acknowledged a read with the value from before it. ``LOAD``, and ``REQUEST``
as well, now withdraw the request when they see the core reset, and
``IDLE`` raises it again once the core is seen out of reset, so the read is
made after the reset. Mending ``LOAD`` alone (commit df052f6) left the
request up through the reset when the reset came before the completion was
seen, and the core made the access as soon as its own synchronizer
released, before the ``reg_clk`` side saw the release. The rules bench
found that, and commit d8e5749 mends ``REQUEST`` too.

The port flops of ``reg_write``, ``reg_addr`` and ``reg_wdata`` were reset
by ``reg_rst_n`` and decoded by the core with no register in between, so a
port reset inside the core's access cycle changed the decode of CLEAR and
of the counter select with no timing relation to ``clk``, and 272 core
flops (the seven event counters, the longest frame time, the holding
register and the read hold register) could take a torn value. The three flops have no reset now. They
change only at ``reg_clk`` edges, which the register port's handshake keeps
away from the core's access cycle.

In ``shift`` both modes' files sourced the functional crossings, which bound
``rst_n`` and ``reg_rst_n`` by ``set_max_delay`` of one period without clock
latency and removed their hold checks, for the reason that the resets are
released through synchronizers. ``scan_mode`` bypasses the synchronizers in
``shift``, so that reason was false there. The reset exceptions moved to
``resets_func.sdc``, which only the functional mode and the flow read, and
``ports_shift.sdc`` of each level times the resets as inputs: 20 ns (40% of
the period) at the top's pins and 25 ns at an engine's ``rst_n``, which
comes straight from the top's pin. Recovery and removal are then checked at
every flop that the resets reach.

Tests
-----

The locked bench is unchanged. The interface rules bench
(``tb/pitta_idd_rules_tb.sv``) was written from the interface alone and
holds one test for each fault. It is an extra bench of the top's sign-off
configuration, so its runs count for coverage and mutants, and the mutants
check runs each of them with no mutant on. The sign-off's ``bench`` check
runs only the bench that the design file names, so ``make rules-bench``
gives the rules bench a verdict of its own, in ``own-checks-rtl`` and
therefore in CI and in ``make signoff``.

.. list-table:: Rules bench (``make rules-bench``), 7 runs
   :header-rows: 1

   * - Run
     - RTL of release 1.2 (0ee4478)
     - df052f6 (``LOAD`` mended)
     - release 1.3
   * - ``count_at_transfer``, seeds 1 and 2
     - FAIL: with the ninth opener waiting for engine 0, FRAMES_IN reads 8
       where 9 is due 16 cycles after its transfer; behind the fills and
       after a CLEAR the counts of 13 checks come late
     - PASS
     - PASS
   * - ``status_in_frame``, seed 3
     - FAIL: STATUS reads 0x000F, expected 0x010F
     - PASS
     - PASS
   * - ``read_over_reset``, seeds 4 and 5
     - FAIL in 27 checks: ``reg_ack`` at the sixth edge after the
       assertion, 3 after the release, with 0x0003 where 0x0000 is due;
       STATUS and FRAME_CYCLES_MAX return their values from before the
       reset
     - FAIL: with ``rst_n`` asserted between R1 and R2, ``reg_ack`` rose 4
       or 5 edges after the release, before the ``reg_clk`` side had seen
       it, with the right value
     - PASS
   * - ``port_reset_tear``, seeds 6 and 7
     - PASS: 51 of 66 cut reads and 26 of 33 cut CLEARs were made, none
       torn
     - PASS
     - PASS

``port_reset_tear`` asserts ``reg_rst_n`` in every ``clk`` cycle of a
CLEAR and of a low-half read and checks that the counters and the holding
register are untouched or wholly changed. A zero-delay simulation cannot
show the tear, so the test passes before and after the mend, and the
reset crossing itself is shown by ``make reset-crossings``
(``scripts/reset_crossings.py``). It reads the top's RTL through Yosys,
with the engines as black boxes, and lists each register reset by one of
the two resets whose output reaches a register or an engine input of the
other domain through gates alone, other than a synchronizer's first stage.
Its bad input restores the core reset of the read hold register, and it
then lists that register.

::

    before the mend (0ee4478)
    reset_crossings: 2158 registers and 4 engines read, 2157 reset registers traced
    reset_crossings: u_reg_port.port_addr (8 bits), reset by reg_rst_n, reaches u_reg_port.high_half (16 bits),
      u_reg_port.read_hold (16 bits), u_reg_port.u_counter_bank.g_counter[0].count (32 bits) ... g_counter[6].count
      (32 bits), u_reg_port.u_counter_bank.longest (16 bits)
    reset_crossings: u_reg_port.port_wdata (16 bits), reset by reg_rst_n, reaches u_reg_port.high_half, the seven
      counters and u_reg_port.u_counter_bank.longest
    reset_crossings: u_reg_port.port_write, reset by reg_rst_n, reaches u_reg_port.high_half, u_reg_port.read_hold,
      the seven counters and u_reg_port.u_counter_bank.longest
    reset_crossings: FAIL 3 registers cross into the other reset domain

    after the mend
    reset_crossings: 2161 registers and 4 engines read, 2157 reset registers traced
    reset_crossings: PASS no reset register reaches the other domain other than through a synchronizer

The locked bench passes its 12 runs on the new RTL, and the four-state run
and the turnaround monitor pass on it.

Shift-mode resets
-----------------

With the resets timed as inputs, the engine's own sign-off run found the
two flops of its reset synchronizer short of removal in ``shift``: they take
``rst_n`` from the pin through one buffer, from a minimum input delay of 0
ns, while their clock arrives with the engine's tree.

::

    fail removal/shift/slow_1p08V_125C: -0.1436 ns (at least 0), rst_n to u_reset_sync.u_stage1/RESET_B; 2 of 4952 endpoints miss
    fail removal/shift/typ_1p20V_25C: -0.13279 ns (at least 0), rst_n to u_reset_sync.u_stage1/RESET_B; 2 of 4952 endpoints miss
    fail removal/shift/fast_1p32V_m40C: -0.1354 ns (at least 0), rst_n to u_reset_sync.u_stage1/RESET_B; 2 of 4952 endpoints miss

The flow had never padded them, because the flow SDC carried the functional
hold exception on both resets. From commit 2a3e1c2 the top's flow SDC times
both resets from an input delay of 0 ns without that exception, so hold
repair pads the top's synchronizer flops, and the top's sign-off run meets
removal at every flop in ``shift``. The engine's flow SDC is unchanged in
this release, because changing it rebuilds the engine, which did not fit
into the run, so the engine's miss stands in ``signoff/pending``. In the
assembled block the engine's pin sees ``rst_n`` through the top's input
buffer and wiring, and flat timing in ``shift`` (both final netlists with
their parasitics) meets removal at those flops: +0.222 ns at slow and
+0.002 ns at fast, which is the fast corner's worst hold path of the whole
block in ``shift``.

The run
-------

The new machine had no build folder, so every stage ran from the start,
at the Makefile's four threads. The engine ran first, alone, as ``make
engine-final`` at commit 0ee4478 with the engine's inputs of 8cd25b7
(09:29 to 13:06), and its whole sign-off run as the first step of ``make
signoff RECORD=--record CHECK_THREADS=6`` at 8cd25b7 (13:06 to 14:03). Its
stages took 3,691 s in detailed routing, 2,857 s in fill and 5,076 s in
the ECO stage, about twice release 1.2's engine. The engine came out with
release 1.2's cells, area and slack.

The top's first build in that ``make signoff`` stopped in detailed
placement::

    [WARNING DPL-0005] Overlap check failed (1).
     spare_s25_sdfrbpq_1_1 (sg13g2_sdfrbpq_2) overlaps spare_s25_dlygate4sd3_1_0 (sg13g2_dlygate4sd3_1)
    [ERROR DPL-0033] detailed placement checks failed.

Setup repair had upsized a spare flop on its scan hop, and the larger cell
overlapped the delay cell beside it in its FIRM group. Holding the spare
flops with ``dont_touch`` during repair (ca50d68) stopped repair instead,
since buffering ahead of a held flop's scan pin fails::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_collector.g_buffer\[2\].u_buffer.g_lane\[15\].entries\[37\]

From 2a3e1c2 each top stage that repairs notes the spare flops' masters and
puts them back before it legalizes (one flop in detailed placement, none
later). The rest of ``make signoff`` was stopped while the engine's run
went on, and the top was built with ``make top-final`` at 2a3e1c2 (13:26
to 14:05): detailed routing 582 s, the ECO stage 530 s. The top's whole
sign-off run (``make signoff-run-top RECORD=--record CHECK_THREADS=6``) and
the own checks (``make own-checks-netlist`` then ``make own-checks-rtl``,
``CHECK_THREADS=6``) then ran side by side from 14:05, as ``make signoff``
would have run them.

.. list-table:: Flow figures
   :header-rows: 1

   * - Stage
     - ``pitta_engine``
     - ``pitta_idd``
   * - global route, slow setup, fast hold
     - +0.014 ns
     - +0.018 ns, +0.050 ns
   * - global-route overflow
     - 0
     - 0
   * - final, slow setup and fast hold (flow's extraction)
     - +0.185 ns, +0.053 ns
     - +0.274 ns, +0.050 ns
   * - detailed-route markers
     - 0
     - 0

Verdicts
--------

::

    SIGNOFF FAIL pitta_engine (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL pitta_idd (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
        fail pitta_engine: build/signoff/pitta_engine/report.json says FAIL

Both runs wrote their figures to ``runs/signoff.csv``. The engine failed
only on the removal items above, and the top only on ``levels``, which
reads the engine's verdict. Both stand in ``signoff/pending``, so the
design is not signed off in this release. The top's DRC took 3,668 s of its
run.

.. list-table:: Main figures, release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - ``pitta_engine`` 1.3
     - ``pitta_engine`` 1.2
     - ``pitta_idd`` 1.3
     - ``pitta_idd`` 1.2
   * - synthesized cells, size check
     - 36,131
     - 36,131
     - 7,333
     - 7,285
   * - placed and routed cells
     - 46,134
     - 46,134
     - 14,923
     - 14,847
   * - cell area, routed
     - 761,663 um2
     - 761,663 um2
     - 494,288 um2
     - 491,938 um2
   * - setup slack, slow corner
     - +0.185 ns
     - +0.185 ns
     - +0.274 ns (``done_seen[0]`` to ``counter_value[226]``)
     - +0.245 ns
   * - hold slack, fast corner, ``func``
     - +0.053 ns
     - +0.053 ns
     - +0.050 ns (between two collector lanes, on ``SCD``)
     - +0.050 ns
   * - removal, ``shift``, worst corner
     - -0.144 ns (slow, ``u_reset_sync``)
     - not timed
     - met
     - not timed
   * - clock-pin slew, typical corner
     - 53.6 ps
     - 53.6 ps
     - 71.4 ps
     - 72.0 ps
   * - port-register skew, slow corner
     - 0.439 ns
     - 0.439 ns
     - 0.444 ns
     - 0.312 ns
   * - static IR drop, worse rail
     - 0.09% (1.03 mV, ``VSS``)
     - 0.09%
     - 0.17% (2.08 mV, ``VSS``)
     - 0.17%
   * - power, typical corner, workload
     - 39.68 mW
     - 39.68 mW
     - 172.2 mW (engines included)
     - 171.9 mW
   * - mutants caught, all and control (own bench)
     - 86.7% and 80%
     - 86.7% and 80%
     - 96.7% and 85%
     - 96.7% and 85%
   * - excepted endpoints
     - 8
     - 9,922
     - 1,192
     - 11,194

The excepted endpoints fell because ``shift`` no longer excepts the resets:
9,914 endpoints of the engine and 10,002 of the top were covered by the
reset exceptions of that mode and are now timed.

Own checks and CI
-----------------

Every own check passed. The own checks ran on this build as the targets of ``make
own-checks-netlist``, ``make own-checks-rtl`` and ``make handoff``. To save
time, the targets after the turnaround runs were split into two jobs, the
stricter antenna deck alone and the rest in their order, each logged under
``build/signoff_steps2``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both modes, three corners
     - PASS: setup +0.185 ns (func, slow), hold +0.050 ns (func, fast), +0.002 ns (shift, fast)
   * - ``scan_en`` in shift
     - PASS: setup +21.8 ns (top), +19.7 ns (engines); hold +0.26 ns and +0.61 ns (fast)
   * - flat timing on its two bad inputs
     - rejected as expected
   * - scan flush
     - PASS: 4 chains of the engine (4,996 flops), 22 of the top (25,126 flops)
   * - four-state runs on both netlists
     - PASS: no unknown control output over 5,239 cycles
   * - turnaround on the engine's netlist under the top's RTL, and on both final netlists
     - PASS: longest 6 cycles, limit 8
   * - utilization
     - PASS: engine 53.0%, top 30.0%
   * - TopMetal2 spacing
     - PASS
   * - withdrawn shapes
     - PASS: none in 16 netlists
   * - spare reports
     - PASS: engine 83 groups, worst 99.03 um; top 115 groups, worst 97.53 um; the bad input rejected
   * - hand-off views
     - PASS: 24 views, each read back
   * - ``own-checks-rtl``: rules bench, four-state, turnaround, reset crossings, every check's bad input
     - PASS: 7 rules-bench runs, no unknown control output, 6 cycles, no crossing, every bad input rejected
   * - stricter antenna deck
     - PASS: no marker in either GDS

CI (``.ci/run`` in a fresh clone, empty ``HOME``) passed on 8cd25b7 in
2,664 s and on 5f30684 in 2,263 s: ``ci: 13 passed, 0 failed``.
