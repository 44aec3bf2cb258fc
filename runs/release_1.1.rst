Release 1.1
===========

Release 1.1 is the area recovery of release 1.0 (``runs/area_recovery.rst``).
Its release run built commit 9927617 from a fresh clone beside the working
checkout, into an empty build folder, with::

    make signoff RECORD=--record

at the Makefile's pinned counts (four threads for every flow stage, ``-j 4``
for every sign-off run), on a machine with 15 cores. The command started at
12:56:02 and ended at 15:30:16 with ``signoff: PASS``, after 9,254 s. As
soon as each level's recorded whole run had ended, the release bars were
applied to the same build, each run with its own output folder::

    signoff run signoff/pitta_engine.toml --release --out build/release_signoff/pitta_engine -j 4
    signoff run signoff/pitta_idd.toml --release --out build/release_signoff/pitta_idd -j 4

Both levels signed off, in the recorded runs and under ``--release``, and
every own check passed. Release 1.1 is signed off.

A first release run, of commit 19aaaf7, ended ``signoff: FAIL in
own-checks-netlist``; its findings and their fixes are in the section
"First release run" below. Commit 9927617 holds both fixes. Its engine is
the same as that run's up to the fill stage (the databases of synthesis,
detailed placement, the tree and the fill have the same checksums), and its
top's database, netlist and LEF are the same as that run's.

Verdicts
--------

::

    SIGNOFF PASS pitta_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pitta_idd: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS pitta_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pitta_idd: 31 passed; not applicable: frozen, rebuilt, faults

The first two lines are the recorded whole runs of ``make signoff``, which
wrote their figures to ``runs/signoff.csv``. The last two are the
``--release`` runs, whose ``record`` check compared 18 items at each level
with that file, with nothing open.

.. list-table:: Main figures, release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - ``pitta_engine`` 1.1
     - ``pitta_engine`` 1.0
     - ``pitta_idd`` 1.1
     - ``pitta_idd`` 1.0
   * - synthesized cells, size check
     - 36,131
     - 43,791
     - 7,285
     - 14,855
   * - placed and routed cells
     - 44,432
     - 52,426
     - 12,314
     - 22,293
   * - cell area, routed
     - 740,457 um2
     - 776,404 um2
     - 453,673 um2
     - 592,418 um2
   * - die area, goal
     - 1,853,112 um2 (at most 1,904,000)
     - 1,903,476 um2
     - 8,733,121 um2 (at most 8,952,000)
     - 8,951,059 um2
   * - setup slack, slow corner
     - +0.090 ns (acquisition state to ``u_decoder.beta[52]_reg/D``)
     - +0.072 ns
     - +0.250 ns (``done_seen[0]`` to ``counter_value[235]``)
     - +0.095 ns
   * - hold slack, fast corner
     - +0.024 ns (``decode_wr_data[8]`` to ``u_bank1.wr_data_q[0]``, shift)
     - +0.045 ns
     - +0.049 ns (between two collector lanes, on ``SCD``)
     - +0.049 ns
   * - clock-pin slew
     - 129.0 ps
     - 80.5 ps
     - 132.2 ps
     - 92.3 ps
   * - static IR drop, worse rail
     - 0.17% (2.01 mV, ``VSS``)
     - 0.12%
     - 0.10% (1.23 mV, ``VSS``)
     - 0.11%
   * - power, typical corner, workload
     - 39.40 mW
     - 40.46 mW
     - 168.5 mW (engines included)
     - 173.5 mW
   * - frame time and interval (bench run ``workload``)
     - 4,331 cycles
     - 4,331 cycles
     - 4,331 and 1,083 cycles
     - 4,331 and 1,083 cycles
   * - mutants caught, all and control
     - 86.7% and 80%
     - 86.7% and 80%
     - 96.7% and 85%
     - 96.7% and 85%

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Seconds
   * - engine, ``1_synth`` to its views (``make engine-final``)
     - 12:56:02
     - 4,331
   * - top, ``1_synth`` to its GDS (``make top-final``)
     - 14:08:13
     - 651
   * - engine's recorded whole run, beside the top's build
     - 14:08:13
     - 1,578
   * - engine's ``--release`` run
     - 14:34:45
     - about 1,150
   * - top's recorded whole run
     - 14:34:31
     - 1,984
   * - own checks on the netlists, then on the RTL, beside the top's run
     - 14:34:31
     - 3,094 and 112
   * - top's ``--release`` run
     - 15:07:35
     - about 1,360
   * - hand-off views, written and read back
     - 15:27:57
     - 139

The ``--release`` runs were started by a script that looked for each
recorded run's end every 20 s, so their times are rounded. The engine's
stages took 44 s (synthesis), 6, 5, 5, 64 and 47 s to detailed placement,
21 s (scan stitching), 72 s (clock tree), 140 s (global route), 1,332 s
(detailed route), 952 s (fill), 1,509 s (repair round, with one routed
antenna round) and 68 s (final report). The top's took 49 s (clock tree),
63 s (global route), 191 s (detailed route), 112 s (fill), 19 s
(extraction for the repair round), 151 s (repair round) and 21 s (final
report).

The engine's repair round logged::

    eco: u_bank2.u_macro/B_WEN at 174.4 of 200 with the macro's own 15.3
    eco: u_bank2.u_macro/B_MEN at 175.5 of 200 with the macro's own 16.0
    12_eco: 34 diodes at gates near the antenna rule
    12_eco: 135 cells new, resized or moved, 231 nets routed again
    12_eco: 0 router markers
    12_eco: antenna round 1, 217 diodes
    eco: u_channel_store.u_slot0/A_ADDR[8] at 263.0 of 200 with the macro's own 72.8
    eco: u_channel_store.u_slot1/A_ADDR[8] at 263.0 of 200 with the macro's own 72.8
    eco: u_bank1.u_macro/A_ADDR[0] at 173.6 of 200 with the macro's own 44.6
    12_eco: routed round 1, 4 diodes at gates near the antenna rule, 3 nets routed again, 0 router markers
    12_eco: 0 gates near the antenna rule after the routed rounds
    12_eco: worst slack 0.235 ns, tns 0.000 ns, 44432 cells, 740457 um2

Own checks
----------

The lines that each own check ended on, from
``build/signoff_steps/own-checks-netlist.log`` and ``own-checks-rtl.log``,
shortened to their figures::

    flat_timing: PASS func slow setup worst slack 0.090 ns; func slow hold worst slack 0.109 ns
    flat_timing: PASS func typ setup worst slack 1.296 ns; func typ hold worst slack 0.076 ns
    flat_timing: PASS func fast hold worst slack 0.002 ns
    flat_timing: PASS shift slow setup worst slack 20.452 ns; shift slow hold worst slack 0.109 ns
    flat_timing: PASS shift typ setup worst slack 24.058 ns; shift typ hold worst slack 0.076 ns
    flat_timing: PASS shift fast hold worst slack 0.002 ns
    expect_fail: flat-timing-tight rejected as expected
    expect_fail: flat-timing-scan-en-held rejected as expected
    scan_shift_sim: PASS 4 chains of pitta_engine, 4950 flops
    scan_shift_sim: PASS 22 chains of pitta_idd, 24799 flops
    four_state_sim: PASS top_rtl_engine_netlist
    four_state_sim: PASS netlist
    turnaround_monitor: PASS longest 6 cycles, limit 8
    turnaround_monitor: PASS top_rtl_engine_netlist, limit 8 cycles
    turnaround_monitor: PASS netlist, limit 8 cycles
    utilization: pitta_engine 0.530, from scripts/check_floorplan.tcl on build/pitta_engine/3_scan.odb
    utilization: pitta_idd 0.299, 345155 um2 of cells (7332, 4999 scan flops) over 1153784 um2 of core outside the engines
    utilization: PASS both levels measured
    tm2_spacing: PASS no TopMetal2 run over 50 um closer than 5 um to a wide line
    antenna_strict: PASS no marker in .../pitta_engine/final.gds
    antenna_strict: PASS no marker in .../pitta_idd/final.gds
    check_withdrawn: PASS, no withdrawn shape in 16 netlist(s)
    own-checks-netlist: PASS
    four_state_sim: PASS rtl
    turnaround_monitor: PASS rtl, limit 8 cycles
    expect_fail: flat-timing-missing rejected as expected
    expect_fail: scan-cut-link rejected as expected
    expect_fail: four-state-undriven rejected as expected
    expect_fail: turnaround-limit-5 rejected as expected
    expect_fail: utilization-missing rejected as expected
    expect_fail: tm2-close-strap rejected as expected
    expect_fail: antenna-long-metal1 rejected as expected
    expect_fail: handoff-missing rejected as expected
    expect_fail: handoff-views-missing rejected as expected
    expect_fail: handoff-gds-outside rejected as expected
    own-checks-rtl: PASS

Hand-off
--------

``make handoff`` ended ``handoff: PASS 24 views in build/handoff
(MANIFEST), each read back`` (``handoff_readback: PASS 24 views read back
in 37 s``). Its manifest::

    c5338c674a392f6511e46b730f3cb11c028b0857419bd19625df988f1865a615  pitta_engine/pitta_engine.gds
    9deebcdb6860586f9c1b8606e58c1ce8d60f5dde9ac1c2b9a86275d55076b3ad  pitta_engine/pitta_engine.lef
    031f663d37a13cbd4c85514a4b6eaedacf2fe6bfaf6e0bf93cda3f3c20442329  pitta_engine/pitta_engine.odb
    261a90607cc44c31bdcd00871ac8240a2de966d2b698dfcc02eda4a82bfba0be  pitta_engine/pitta_engine.v
    46d569f1a3c390f0429618d452d0c305a2f64e0c82617ec7cf6efe02b92ad90d  pitta_engine/pitta_engine_fast.lib
    09a17a5d05495bcd7bc2c9af52b8b1797363c836a81a0810c5362e06c388e48c  pitta_engine/pitta_engine_fast.spef
    54cd1b39b721b12b889767029f072677eff85703c4db7ecf72edbc74a1a60f5a  pitta_engine/pitta_engine_func.sdc
    c50ebcb64d148d2fba3f0fd7d0131b4179d18993b4c0454bc7be5ae021420d1f  pitta_engine/pitta_engine_shift.sdc
    454a6d76e2ccd1a951792fd2a4af9ee410aab55b20c6a2979343ec6333088f3e  pitta_engine/pitta_engine_slow.lib
    854d82c822920f28cb4a0b2932df7e8e11ee882f0adcdfa9dbbe9712fbacd106  pitta_engine/pitta_engine_slow.spef
    7137336de2f9def5c83647b7fe7e99dc40e386e6c75ff682086e426db9022c14  pitta_engine/pitta_engine_typ.lib
    6bd0c1524766e4ab24135297576ef6503b9d4926b4bd891f960d56781e595a8e  pitta_engine/pitta_engine_typ.spef
    50e500f09176dcb6b7ee387ee848eab3d1a6c7bf1b5c6350d4855e609f76d43c  pitta_idd/pitta_idd.gds
    4f028e435ea16c2298054893afb9a911ad1933d6300ee4859c44a8ebb133ceff  pitta_idd/pitta_idd.lef
    6b1c33c2d4b092a677e61340e4b206dc7e114324b9c97b27ab9e2f1f27027d1c  pitta_idd/pitta_idd.odb
    c7dca59e0c9e76533808cf8c592c3cb76425b25117e46403c86616e857427520  pitta_idd/pitta_idd.v
    d42a5e6da6cbda54598d17485c0f952bf873671c3dfe13fbbe20b94a30af0df4  pitta_idd/pitta_idd_fast.lib
    e3dde8c8752d58219ec40c88c697f0e3ffb4813908a23e0584381226eb139999  pitta_idd/pitta_idd_fast.spef
    a8433795e3db7d288e8a7505bf768bbfab57fe45855234eef79cc26930fbdf3d  pitta_idd/pitta_idd_func.sdc
    bea7c9453c6968fec0eccf0cf751f80e4439597517f2ea549e32444f95fdd7c8  pitta_idd/pitta_idd_shift.sdc
    28745ee41cdc2245b38f8f32c3c77353c641a2385fb2e76f69daa20740cbd9ed  pitta_idd/pitta_idd_slow.lib
    0759789cff80860fa481d00e25561b34be5240959b93c64c96faa52ce0d0f29e  pitta_idd/pitta_idd_slow.spef
    a1e6d786dee8a939adaffdd91f12f25d21cd4fac9d9eebff1df1e53522b321e9  pitta_idd/pitta_idd_typ.lib
    60851a811a769265ca8dc3a3df8c5e0251306f664b70d7fdddf4de45897e4c26  pitta_idd/pitta_idd_typ.spef

IR drop with the supply fed at the strap ends
---------------------------------------------

``make ir-edge-fed`` ran the top's ``power`` and ``ir`` checks again with
``VDD`` and ``VSS`` fed only at both ends of each TopMetal2 strap that
spans the die, on the release run's build once the run had ended::

    ir_edge_fed: VDD fed at 98 points, both ends of 49 straps
    ir_edge_fed: VSS fed at 98 points, both ends of 49 straps
    drop/VDD  0.29467 % (at most 1.5), 3.54 mV at clkbuf_3_7_0_clk_south_regs (1642.04, 52.467)
    drop/VSS  0.17525 % (at most 1.5), 2.1 mV at clkbuf_1_1_2_clk (1459.16, 2060.4)

Against 0.08% and 0.10% with the feed along the straps, the drop grows by
0.21 points on ``VDD``. Its worst point lies in the south band beside the
south-most ``VDD`` line (41 to 51 um), which does not reach the die edges
and so has no feed point of its own. With the engine's own 0.10% on
``VDD`` and 0.17% on ``VSS``, the block uses 0.39% of the 3% on ``VDD``,
the worse rail. The engine's database, whose straps span no die edge on
TopMetal2, was refused first (``expect_fail: ir-edge-fed-engine rejected
as expected``).

First release run
-----------------

The first release run built commit 19aaaf7 the same way (08:40:35 to
11:01:56, 8,481 s). Both levels signed off (SIGNOFF PASS, 29 and 30 checks;
under ``--release`` 30 and 31, record 18 of 18 each), with the engine at
+0.034 ns setup and +0.026 ns hold and the top as in this run, but the
command ended ``signoff: FAIL in own-checks-netlist`` for two causes:

- Icarus 13 rejected one line of the collector's RTL (a loop variable
  indexing ``dec_step[e][3:0]``), so ``four_state_sim`` and
  ``turnaround_monitor`` could not build the top's RTL with the engine's
  netlist. Commit 2c9f2a9 writes that line with constant indices, for the
  same registers and logic. In this run both pass on that pair.
- The stricter antenna deck found 20 markers in both GDS: a cumulative
  ratio of 263.3 against 200 at the ``A_ADDR[8]`` gates inside both
  channel-store macros (gate points at ``x`` = 380.81 um), on Metal3 and
  every layer above, with no diffusion joined below Metal4. The net
  ``net17733``, which the repair round had routed anew from a
  ``sg13g2_buf_8`` 350 um away, read 190.2 in OpenROAD's checker, which
  counts none of the metal inside a macro: the SRAM LEF gives it for each
  input pin as ``ANTENNAMAXAREACAR`` (72.8 for these pins, on Metal2), and
  the deck's Metal2 ratio of 92.9 is that plus the routed Metal2. The
  round's only search for gates near the rule came before its routes.
  Commit 9927617 adds each macro pin's own ratio to that search and
  searches again after the round's routes (``runs/area_recovery.rst``).
  An earlier reading of these markers, which put them at ``A_ADDR[6]`` and
  said that the SRAM LEF had no gate area, was wrong: the LEF gives
  0.20085 um2 for these pins, and ``A_ADDR[6]`` carries three diodes.

Before the release run, 9927617's repair round was run on a copy of that
run's engine build (its ``11_fill`` database and extraction): the round
wrote the same database as this run's, the stricter deck found no marker
in the engine's GDS, and the engine's whole sign-off run on that copy
ended ``SIGNOFF PASS pitta_engine: 30 passed`` (its ``record`` check
compared 18 items with release 1.1's first figures).

CI
--

CI on a fresh clone of 9927617 with an empty home folder ended ``ci: 13
passed, 0 failed`` in 1,170 s, during the release run. CI on 4e02cac, which
holds these records, ended the same way in 1,148 s.

Not run or not checked
----------------------

* The sign-off tool's own notes: DRC does not check density; under
  ``--release`` it did not run the kit's extra rules, which it leaves out
  for designs of over 10,000 cells. The engine's DRC and LVS treat the
  kit's SRAM macros, and the top's treat the engines, as black boxes; each
  engine is checked by its own run. The corners' minimum and maximum RC
  are the nominal extraction's capacitance times 0.88 and 1.12.
  Equivalence is proved with ``scan_en`` and ``scan_mode`` low, and the
  crossing search does not follow the scan chains.
* The top's ``antenna`` check does not see the engines' inputs, whose LEF
  has no gate area. The stricter deck, run on the top's GDS with the
  engines merged, covers them.
* Power, and the IR drop that rests on it, come from one workload at the
  typical corner without glitches, and are estimates for the other
  corners. The top counts each engine at its own run's power.
* The top's timing in its own run rests on the engines' Liberty models.
  Flat timing, which reads both netlists with their SPEF, confirms it.
* The mutant runs leave the same survivors as release 1.0, all in the
  engine's RTL, and none in the collector's new RTL. Each is listed with
  the reason that no port shows it in ``runs/bench.rst``.
* The hand-off read-back loads every view, but does not compare the
  Liberty models' arcs with timing of the netlist.
* No fault is listed for either level, no view is committed for the
  ``rebuilt`` check, and nothing is frozen, so those checks had nothing to
  judge.
