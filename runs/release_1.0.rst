Release 1.0
===========

Release 1.0 is commit ff4bf72, the design as it stood after the closure
review. It was cloned afresh and built into an empty build folder with::

    make signoff RECORD=--record

at the Makefile's pinned counts (four threads for every flow stage, ``-j 4``
for every sign-off run), on a machine with 15 cores. The command started at
21:52:49 and ended at 00:22:46 with ``signoff: PASS``, after 8,997 s. As
soon as each level's recorded whole run had ended, the release bars were
applied to the same build, each run with its own output folder::

    signoff run signoff/pitta_engine.toml --release --out build/release_signoff/pitta_engine -j 4
    signoff run signoff/pitta_idd.toml --release --out build/release_signoff/pitta_idd -j 4

No stage was started by hand, and no file of the build came from another
commit or another build. The hand-off netlists, LEF, Liberty models and
databases of both levels are byte-identical to those of the closure run
(commit 37eb94b, ``runs/closure_review.rst``), and so are the figures of
``runs/signoff.csv`` and of every own check. The GDS, SPEF and SDC files
were compared with the closure run's too: only the date records of each
GDS structure and the date line of each SPEF and SDC differ.

Verdicts
--------

::

    SIGNOFF PASS pitta_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pitta_idd: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS pitta_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pitta_idd: 31 passed; not applicable: frozen, rebuilt, faults

The first two lines are the recorded whole runs of ``make signoff``, which
wrote their figures to ``runs/signoff.csv`` (unchanged from the closure
run). The last two are the ``--release`` runs. Their ``record`` check
compared 18 items at each level with that file (``PASS  record  18 of 18
items passed``), and nothing was open.

.. list-table:: Main figures, identical in the recorded and the release runs
   :header-rows: 1

   * - Figure
     - ``pitta_engine``
     - ``pitta_idd``
   * - setup slack, slow corner
     - +0.072 ns (``ld_first`` to ``load_wr_slot_reg/D``)
     - +0.095 ns (``sym_data[6]`` to ``u_dispatcher.port_data[6]_reg/D``)
   * - hold slack, fast corner
     - +0.045 ns (``u_channel_store.wr_addr_q[3]_reg`` to ``u_slot1/B_ADDR[3]``)
     - +0.049 ns (between two collector buffer rows, on ``SCD``)
   * - clock-pin slew
     - 80.5 ps
     - 92.3 ps
   * - static IR drop, worse rail
     - 0.12% (1.40 mV, ``VSS``)
     - 0.11% (1.28 mV, ``VSS``)
   * - power, typical corner, workload
     - 40.46 mW
     - 173.5 mW (engines included)
   * - cells, size check and placed
     - 43,791 and 52,426
     - 14,855 and 22,293
   * - die area, goal
     - 1,903,476 um2 (at most 1,904,000)
     - 8,951,059 um2 (at most 8,952,000)
   * - frame time and interval (bench run ``workload``)
     - 4,331 cycles
     - 4,331 and 1,083 cycles
   * - mutants caught, all and control
     - 86.7% and 80%
     - 96.7% and 85%

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Seconds
   * - engine, ``1_synth`` to its views (``make engine-final``)
     - 21:52:49
     - 3,410
   * - top, ``1_synth`` to its GDS (``make top-final``)
     - 22:49:39
     - 2,159
   * - engine's recorded whole run, beside the top's build
     - 22:49:39
     - 1,457
   * - engine's ``--release`` run
     - 23:14:06
     - 1,003
   * - top's recorded whole run
     - 23:25:38
     - 1,791
   * - own checks on the netlists, then on the RTL, beside the top's run
     - 23:25:38
     - 3,141 and 103
   * - top's ``--release`` run
     - 23:55:38
     - 1,262
   * - hand-off views, written and read back
     - 00:19:42
     - 184

The engine's stages took 44 s (synthesis), 8, 5, 6, 62 and 46 s to
detailed placement, 20 s (scan stitching), 75 s (clock tree), 173 s
(global route), 1,254 s (detailed route), 953 s (fill), 631 s (repair
round) and 68 s (final report). The top's took 84 s to detailed placement,
then 89 s (clock tree), 211 s (global route), 682 s (detailed route),
405 s (fill), 32 s (extraction for the repair round), 613 s (repair round)
and 33 s (final report). Detailed routing and fill are more than half of
each level.

Own checks
----------

The lines that each own check ended on, from
``build/signoff_steps/own-checks-netlist.log`` and ``own-checks-rtl.log``::

    flat_timing: PASS func slow setup worst slack 0.090 ns, total negative 0.000 ns; func slow hold worst slack 0.151 ns
    flat_timing: PASS func typ setup worst slack 1.171 ns; func typ hold worst slack 0.091 ns
    flat_timing: PASS func fast hold worst slack 0.027 ns
    flat_timing: PASS shift slow setup worst slack 20.438 ns; shift slow hold worst slack 0.151 ns
    flat_timing: PASS shift typ setup worst slack 23.989 ns; shift typ hold worst slack 0.091 ns
    flat_timing: PASS shift fast hold worst slack 0.027 ns
    flat_timing: scan_en shift slow setup worst slack top 20.438 ns at u_reg_port.port_addr[3]_reg/SCE, engine 21.805 ns
    flat_timing: scan_en shift fast hold worst slack top 0.391 ns at u_dispatcher.owed[4]_reg/SCE, engine 0.696 ns
    expect_fail: flat-timing-tight rejected as expected
    expect_fail: flat-timing-scan-en-held rejected as expected
    scan_shift_sim: PASS 4 chains of pitta_engine, 4950 flops
    scan_shift_sim: PASS 22 chains of pitta_idd, 24829 flops
    four_state_sim: PASS top_rtl_engine_netlist
    four_state_sim: PASS netlist
    turnaround_monitor: PASS top_rtl_engine_netlist, limit 8 cycles
    turnaround_monitor: PASS netlist, limit 8 cycles
    utilization: pitta_engine 0.528, from scripts/check_floorplan.tcl on build/pitta_engine/3_scan.odb
    utilization: pitta_idd 0.393, 458982 um2 of cells (14902, 5029 scan flops) over 1168198 um2 of core outside the engines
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

The ``flat_timing`` lines are shortened here to their slacks; the
turnaround monitor found 6 cycles at most in every run.

Hand-off
--------

``make handoff`` ended ``handoff: PASS 24 views in build/handoff
(MANIFEST), each read back`` (``handoff_readback: PASS 24 views read back
in 47 s``). Its manifest::

    738837eb2d33d49ea9d74cbe1aa9fff74205cfceeec90cf94d7df63686f29724  pitta_engine/pitta_engine.gds
    545bc568eefe3bbc15066187327abdc8718f680e12921a426df185c22b032681  pitta_engine/pitta_engine.lef
    7d9b46f5578612c4d48fa31091da1a6a7819a9d1a4aa06c1bb3f9d3c303b9c72  pitta_engine/pitta_engine.odb
    73846634ba10640f1938f6289660f2b099f053c86f43de384f0c5d4926cc069d  pitta_engine/pitta_engine.v
    5b9dab401d8326f131cd4402cd621062a01d1306db5c3840b9b933063f07c1f4  pitta_engine/pitta_engine_fast.lib
    5757bda1a7af9c727ee382f94f0395b4dc1e44230f01cc64d260abd2eab37c79  pitta_engine/pitta_engine_fast.spef
    2c0d537fc5b0f54ead5c2bbe7120563a431b4244cd6e147c172e8090d27b363d  pitta_engine/pitta_engine_func.sdc
    705ed6c3c018719ef2ecdaee50e82836447ab92b8101c4d448307d36bc423efd  pitta_engine/pitta_engine_shift.sdc
    5081af99a475748b5dca5e6ec1cb74412b665bf4c95470174afec07a1342e216  pitta_engine/pitta_engine_slow.lib
    5f952994ae902bcf1b910c3735c5ee41804c584263c8ad9b564075f428f42b1a  pitta_engine/pitta_engine_slow.spef
    8386bb04cfb1fe762b8005e7fcc7e257547538335af0755dbbef428b368732c3  pitta_engine/pitta_engine_typ.lib
    73d8a37edef227d155cdbfea0d06be66de3df6f06db5e7d8b1a63d8652e65666  pitta_engine/pitta_engine_typ.spef
    ed8784658e73048b03af91ba7cfb73ebc322d874dcd8bbea1f48aaef7accf2fd  pitta_idd/pitta_idd.gds
    71e203ca336045838629a46aa4800ad2e82c87b2a01c588950e9a61b7ce689c6  pitta_idd/pitta_idd.lef
    802036cd7ebd3d62e0d948bfe6662c99522458b338194a93594b5e778dd6f273  pitta_idd/pitta_idd.odb
    81dd85b2d2ce6d87ccf736a7eec7fef8ed218512e42d7ab3813672906bcf61cc  pitta_idd/pitta_idd.v
    32a54661ed71c0ddd36b5eccf36ae34efa14a49e5e583ceaa5df9c21e655f8f4  pitta_idd/pitta_idd_fast.lib
    8142422f0c0daa917197afa44fb5198839a2f6d53465de9ec89d221ba25aa352  pitta_idd/pitta_idd_fast.spef
    d87ff3e2ca0c7ff693a8100ec3668897ea127ced964c437cd6a00a01f1e24781  pitta_idd/pitta_idd_func.sdc
    c2b4f43290fc0111904af9c9097542a05e2545c1562867e3e17344d4da69e532  pitta_idd/pitta_idd_shift.sdc
    575b8fcda6a63b43dadd169d9882bf8e3e10e911554b56c914122e381d1743d5  pitta_idd/pitta_idd_slow.lib
    6e7cccb7992951bc105c16777b7e72f086523e3ac34df854b647a964914c6b99  pitta_idd/pitta_idd_slow.spef
    6a8dc62aae0c3559119b25b86779b530288e11d1fba20eca0b1827139f848519  pitta_idd/pitta_idd_typ.lib
    b4b5dd97f8806f8ec1c69f2606f6ec7c790b9adf87d8996518f1611dbd41531e  pitta_idd/pitta_idd_typ.spef

IR drop with the supply fed at the strap ends
---------------------------------------------

The sign-off runs feed each level at every supply pin along its whole
length. ``make ir-edge-fed`` (commit cba6894, after the release commit,
run on the release build) ran the top's ``power`` and ``ir`` checks again
with ``VDD`` and ``VSS`` fed only at both ends of each of their 50
TopMetal2 straps, as a chip grid that abuts the block's edges feeds it::

    ir_edge_fed: VDD fed at 100 points, both ends of 50 straps
    drop/VDD  0.17708 % (at most 1.5), 2.12 mV at wire1794 (1456.76, 989.907)
    drop/VSS  0.1755 % (at most 1.5), 2.11 mV at clkbuf_1_1_2_clk (1476.44, 2082.48)

Against 0.10% and 0.11% with the feed along the straps, the drop grows by
about 0.07 points, with its worst point in the middle of the die. The
engine's own 0.12% adds to it, so the block uses 0.29% of the 3% on
``VSS``. The engine's database, whose straps span no die edge on
TopMetal2, was refused first (``expect_fail: ir-edge-fed-engine rejected
as expected``).

CI
--

CI on a fresh clone of ff4bf72 with an empty home folder ended ``ci: 13
passed, 0 failed`` in 992 s.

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
  engines merged, covers them and found no marker.
* Power, and the IR drop that rests on it, come from one workload at the
  typical corner without glitches, and are estimates for the other
  corners. The top counts each engine at its own run's 40.46 mW.
* The top's timing in its own run rests on the engines' Liberty models.
  Flat timing, which reads both netlists with their SPEF, confirms it.
* The mutant runs leave 8 engine and 4 top survivors, the same as before.
  Each is listed with the reason that no port shows it in
  ``runs/bench.rst``.
* The engine flow's own functional bound on ``scan_en`` ends at
  -0.064 ns (TNS -0.394 ns) in the engine's ``12_final`` report. No
  sign-off mode times ``scan_en`` at the functional period.
* The hand-off read-back loads every view, but does not compare the
  Liberty models' arcs with timing of the netlist.
* No fault is listed for either level, no view is committed for the
  ``rebuilt`` check, and nothing is frozen, so those checks had nothing to
  judge.
