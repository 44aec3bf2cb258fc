Release 1.1
===========

Release 1.1 is the area recovery of release 1.0 (``runs/area_recovery.rst``).
Its release run built commit 19aaaf7 from a fresh clone beside the working
checkout, into an empty build folder, with::

    make signoff RECORD=--record

at the Makefile's pinned counts (four threads for every flow stage, ``-j 4``
for every sign-off run), on a machine with 15 cores. The command started at
08:40:35 and ended at 11:01:56 with ``signoff: FAIL in
own-checks-netlist``, after 8,481 s. As soon as each level's recorded
whole run had ended, the release bars were applied to the same build, each
run with its own output folder::

    signoff run signoff/pitta_engine.toml --release --out build/release_signoff/pitta_engine -j 4
    signoff run signoff/pitta_idd.toml --release --out build/release_signoff/pitta_idd -j 4

Both levels signed off, in the recorded runs and under ``--release``. Every
own check passed but three. The stricter antenna deck found 20 markers
(below), and two checks did not run: Icarus 13 rejected one line of
the collector's RTL (a loop variable indexing ``dec_step[e][3:0]``), so
``four_state_sim`` and ``turnaround_monitor`` could not build the top's RTL
with the engine's netlist. Commit 2c9f2a9 writes that line with constant
indices. The same registers and logic result: on this build, with the RTL
of 2c9f2a9, both checks pass (``four_state_sim: PASS top_rtl_engine_netlist``,
``turnaround_monitor: PASS top_rtl_engine_netlist, limit 8 cycles``, longest
6 cycles), signoff's ``rtl`` and ``equiv`` checks pass the top's final
netlist against that RTL, and the locked bench passes its 16 items. A whole
run of 2c9f2a9 from a fresh clone has not been made. Release 1.1 is
therefore not signed off by the project's rule of one run, and both items
stand in ``signoff/pending``.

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
     - 44,425
     - 52,426
     - 12,314
     - 22,293
   * - cell area, routed
     - 740,419 um2
     - 776,404 um2
     - 453,673 um2
     - 592,418 um2
   * - die area, goal
     - 1,853,112 um2 (at most 1,904,000)
     - 1,903,476 um2
     - 8,733,121 um2 (at most 8,952,000)
     - 8,951,059 um2
   * - setup slack, slow corner
     - +0.034 ns (acquisition state to ``u_decoder.beta[52]_reg/D``)
     - +0.072 ns
     - +0.250 ns (``done_seen[0]`` to ``counter_value[235]``)
     - +0.095 ns
   * - hold slack, fast corner
     - +0.026 ns (``decode_wr_data[8]`` to ``u_bank1.wr_data_q[0]``, shift)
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
     - 08:40:35
     - 3,969
   * - top, ``1_synth`` to its GDS (``make top-final``)
     - 09:46:46
     - 661
   * - engine's recorded whole run, beside the top's build
     - 09:46:46
     - 1,558
   * - engine's ``--release`` run
     - 10:13:17
     - 1,050
   * - top's recorded whole run
     - 10:13:04
     - 1,950
   * - own checks on the netlists, then on the RTL, beside the top's run
     - 10:13:04
     - 2,685 and 101
   * - top's ``--release`` run
     - 10:45:47
     - 1,407
   * - hand-off views, written and read back
     - 10:59:30
     - 146

The engine's stages took 37 s (synthesis), 5, 4, 6, 65 and 42 s to
detailed placement, 21 s (scan stitching), 74 s (clock tree), 137 s
(global route), 1,384 s (detailed route), 1,002 s (fill), 1,082 s (repair
round) and 68 s (final report). The top's took 53 s (clock tree), 62 s
(global route), 193 s (detailed route), 121 s (fill), 20 s (extraction for
the repair round), 147 s (repair round) and 21 s (final report), a third
of release 1.0's time, since its own logic halved.

Own checks
----------

The lines that each own check ended on, from
``build/signoff_steps/own-checks-netlist.log`` and ``own-checks-rtl.log``,
shortened to their figures::

    flat_timing: PASS func slow setup worst slack 0.034 ns; func slow hold worst slack 0.109 ns
    flat_timing: PASS func typ setup worst slack 1.296 ns; func typ hold worst slack 0.076 ns
    flat_timing: PASS func fast hold worst slack 0.003 ns
    flat_timing: PASS shift slow setup worst slack 20.452 ns; shift slow hold worst slack 0.109 ns
    flat_timing: PASS shift typ setup worst slack 24.058 ns; shift typ hold worst slack 0.076 ns
    flat_timing: PASS shift fast hold worst slack 0.003 ns
    flat_timing: scan_en shift slow setup worst slack top 21.937 ns at u_reg_port.reg_rdata[7]_reg/SCE, engine 20.452 ns
    flat_timing: scan_en shift fast hold worst slack top 0.166 ns at u_dispatcher.port_data[18]_reg/SCE, engine 0.464 ns
    expect_fail: flat-timing-tight rejected as expected
    expect_fail: flat-timing-scan-en-held rejected as expected
    scan_shift_sim: PASS 4 chains of pitta_engine, 4950 flops
    scan_shift_sim: PASS 22 chains of pitta_idd, 24799 flops
    four_state_sim: FAIL iverilog cannot compile the top_rtl_engine_netlist: .../rtl/top/collector.sv:58: error: A reference to a net or variable (`e') is not allowed in a constant expression.
    four_state_sim: PASS netlist
    turnaround_monitor: FAIL the top_rtl_engine_netlist bench does not build (exit 2)
    turnaround_monitor: PASS netlist, limit 8 cycles
    utilization: pitta_engine 0.530, from scripts/check_floorplan.tcl on build/pitta_engine/3_scan.odb
    utilization: pitta_idd 0.299, 345155 um2 of cells (7332, 4999 scan flops) over 1153784 um2 of core outside the engines
    utilization: PASS both levels measured
    tm2_spacing: PASS no TopMetal2 run over 50 um closer than 5 um to a wide line
    antenna_strict: marker Ant.b_Metal3 at 380.81,323.685 ratio 263.3 (and 19 more, Metal3 to TopMetal2)
    antenna_strict: FAIL 20 markers in .../pitta_engine/final.gds
    antenna_strict: FAIL 20 markers in .../pitta_idd/final.gds
    check_withdrawn: PASS, no withdrawn shape in 16 netlist(s)
    own-checks-netlist: FAIL in four-state-engine turnaround-engine antenna-strict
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

The 20 antenna markers are four gate points at ``x`` = 380.81 um, two
inside each channel-store macro, on every layer from Metal3 up. They lie
at the ``A_ADDR[6]`` pins of both slots (net ``net17731``, driven by a
``sg13g2_buf_8`` that the repair round put in the store channel, with three
diodes already on it). The SRAM LEF has no gate area, so neither the flow's
``check_antennas`` nor the sign-off ``antenna`` check counts these gates,
and the kit's own deck passes them. Release 1.0 had no marker. The markers
in the top's GDS are the same, inside the engine cell. No fix was made or
run.

With the RTL of commit 2c9f2a9, on this build's engine netlist, the two
checks that did not build ended::

    four_state_sim: PASS no unknown control output over 5239 cycles
    four_state_sim: PASS top_rtl_engine_netlist
    turnaround_monitor: PASS longest 6 cycles, limit 8
    turnaround_monitor: PASS top_rtl_engine_netlist, limit 8 cycles

and ``signoff run signoff/pitta_idd.toml --only
lock,design,bench,equiv,rtl`` on this build, with that RTL, passed all
five (bench 16 of 16 items).

Hand-off
--------

``make handoff`` ended ``handoff: PASS 24 views in build/handoff
(MANIFEST), each read back`` (``handoff_readback: PASS 24 views read back
in 38 s``). Its manifest::

    092a0769a0ac2935a966c7dc9488354741b6df95c28fd85ea49f3fb962c04169  pitta_engine/pitta_engine.gds
    9deebcdb6860586f9c1b8606e58c1ce8d60f5dde9ac1c2b9a86275d55076b3ad  pitta_engine/pitta_engine.lef
    c91e8a814e21d669a67108a55aafc180235992d4f65fa8e8e648613bf98a90b7  pitta_engine/pitta_engine.odb
    3eedff26eaced2ed17336f7391e04c8e7f8d2142aba99ba973c9c4d9ee48621c  pitta_engine/pitta_engine.v
    cdd480916984758c57c5c362ab2113184dde46f6ce1b892f75a1a96130cbe382  pitta_engine/pitta_engine_fast.lib
    cd43c507cae7bb40d455611d23d303c40332c3d2866c8c6c8c423d13d81f687e  pitta_engine/pitta_engine_fast.spef
    c4f1fdada411227ad5f22f9521e2b67cfc214729eb8eb5e08580bdaf980a291f  pitta_engine/pitta_engine_func.sdc
    2db8fd7487ffaf7e013cdaf19af73278d545296c189f7773a068951aa50dc382  pitta_engine/pitta_engine_shift.sdc
    d776772c42ed468570517679179d89e0e9de238edd6a7b794f1d470fd7fe37e6  pitta_engine/pitta_engine_slow.lib
    2243dc1a81d7a20350737675292cfab576f02838e4ee7915a6075e92f40c65c1  pitta_engine/pitta_engine_slow.spef
    0776e9cd7de8c80ee8e440542a3ca001ed98bc78c5708d93e878c849b5f83e01  pitta_engine/pitta_engine_typ.lib
    cd60e4f56f0103f187faedfe0735ae502b5e9f25fb7237e37ccb74625376c4a3  pitta_engine/pitta_engine_typ.spef
    0f1b7fbff7817cd079f517baf95f204014f72700e0a95c01e502e63c3d904bee  pitta_idd/pitta_idd.gds
    4f028e435ea16c2298054893afb9a911ad1933d6300ee4859c44a8ebb133ceff  pitta_idd/pitta_idd.lef
    6b1c33c2d4b092a677e61340e4b206dc7e114324b9c97b27ab9e2f1f27027d1c  pitta_idd/pitta_idd.odb
    c7dca59e0c9e76533808cf8c592c3cb76425b25117e46403c86616e857427520  pitta_idd/pitta_idd.v
    cfea8deeec271bb99c4f8908046d1dc2fdd5de4df638ae965af3717d8be8da33  pitta_idd/pitta_idd_fast.lib
    d7b57a33ae7b7c69dc1ac707cde95b3e8e6125e10023ba4a5a882010cd8c1688  pitta_idd/pitta_idd_fast.spef
    3303aab0dfb58d216b7ed1666d4eaf9a96051b08d1459990e616c284190a8685  pitta_idd/pitta_idd_func.sdc
    415122f85f741113b4f9f1dea02cce8d71f08a4588638667dcd290b2cac28d61  pitta_idd/pitta_idd_shift.sdc
    e880b1114a6f9f4dabd18eb6615905d2a3a6b42fa5f74b1ed39892f06976091f  pitta_idd/pitta_idd_slow.lib
    10a5abb7a4d9b6ec84e3da408b09a7f66230b7638d1aa9daf72bfba9580a31fd  pitta_idd/pitta_idd_slow.spef
    9f281c9fa16b38de638ccacbf7f61832a1dcbc471350501e10daebcadd78264c  pitta_idd/pitta_idd_typ.lib
    1d0f0ad537f29427ffbeefd12f2517dd4769ea846c16ed40d0e9039e4ac2a20b  pitta_idd/pitta_idd_typ.spef

IR drop with the supply fed at the strap ends
---------------------------------------------

``make ir-edge-fed`` ran the top's ``power`` and ``ir`` checks again with
``VDD`` and ``VSS`` fed only at both ends of each TopMetal2 strap that
spans the die, on a build identical to the release run's (the top's and
the engine's final netlists and databases have the same checksums)::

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

CI
--

CI on a fresh clone of 7a31ecf (the design of 19aaaf7 with the first
records) with an empty home folder ended ``ci: 13 passed, 0 failed`` in
about 19 minutes, during the release run. CI on e9deb7a, which holds the
RTL of 2c9f2a9 and these records, ended the same way in about 20 minutes.

Not run or not checked
----------------------

* The whole run of commit 2c9f2a9 (see above).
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
