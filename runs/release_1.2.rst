Release 1.2
===========

Release 1.2 puts spare cells into the base layers of both levels
(``runs/spare_cells.rst``) and closes them again, with the RTL, the
synthesized netlists, the outlines, the pins, the macros, the grid, the
scan architecture and the clock gating of release 1.1. Its release run
built commit a735698 from a fresh clone beside the working checkout, into
an empty build folder, with::

    make signoff RECORD=--record

at the Makefile's pinned counts (four threads for every flow stage, ``-j 4``
for every sign-off run), on a machine with 15 cores. The command started at
21:56:09 and ended at 01:16:27 with ``signoff: PASS``, after 12,018 s.
As soon as each level's recorded whole run had ended, the release bars were
applied to the same build, each run with its own output folder::

    signoff run signoff/pitta_engine.toml --release --out build/release_signoff/pitta_engine -j 4
    signoff run signoff/pitta_idd.toml --release --out build/release_signoff/pitta_idd -j 4

Both levels signed off, in the recorded runs and under ``--release``, and
every own check passed. Release 1.2 is signed off.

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
with that file.

.. list-table:: Main figures, release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - ``pitta_engine`` 1.2
     - ``pitta_engine`` 1.1
     - ``pitta_idd`` 1.2
     - ``pitta_idd`` 1.1
   * - synthesized cells, size check
     - 36,131
     - 36,131
     - 7,285
     - 7,285
   * - placed and routed cells
     - 46,134, of them 1,420 spare
     - 44,432
     - 14,847, of them 2,035 spare
     - 12,314
   * - cell area, routed
     - 761,663 um2
     - 740,457 um2
     - 491,938 um2
     - 453,673 um2
   * - die area, goal
     - 1,853,112 um2 (at most 1,904,000)
     - 1,853,112 um2
     - 8,733,121 um2 (at most 8,952,000)
     - 8,733,121 um2
   * - setup slack, slow corner
     - +0.185 ns (``beta[16]`` to ``u_output.pair_max[133]``)
     - +0.090 ns
     - +0.245 ns (``done_seen[0]`` to ``counter_value[236]``)
     - +0.250 ns
   * - hold slack, fast corner
     - +0.053 ns (``spare_g33`` flop to the next flop of its chain, on ``SCD``)
     - +0.024 ns
     - +0.050 ns (between two collector lanes, on ``SCD``)
     - +0.049 ns
   * - clock-pin slew, typical corner
     - 53.6 ps
     - 129.0 ps
     - 72.0 ps
     - 132.2 ps
   * - port-register skew, slow corner
     - 0.439 ns
     - 0.450 ns
     - 0.312 ns
     - 0.294 ns
   * - static IR drop, worse rail
     - 0.09% (1.03 mV, ``VSS``)
     - 0.17% (2.01 mV, ``VSS``)
     - 0.17% (2.07 mV, ``VSS``)
     - 0.10% (1.23 mV, ``VSS``)
   * - power, typical corner, workload
     - 39.68 mW
     - 39.40 mW
     - 171.9 mW (engines included)
     - 168.5 mW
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
     - 21:56:09
     - 4,769
   * - top, ``1_synth`` to its GDS (``make top-final``)
     - 23:15:38
     - 1,303
   * - engine's recorded whole run, beside the top's build
     - 23:15:38
     - 2,101
   * - engine's ``--release`` run
     - 23:57:23
     - 1,688
   * - top's recorded whole run
     - 23:50:39
     - 2,981
   * - own checks on the netlists, then on the RTL, beside the top's run
     - 23:50:39
     - about 5,100 and 100
   * - top's ``--release`` run
     - 00:42:56
     - 1,590
   * - hand-off views, written and read back
     - 01:14
     - about 150

The machine also ran the trial ECO on a copy of the engine's final database
and a CI run beside these steps, so the times are longer than those of
release 1.1. The engine's stages took 49 s (synthesis), 6, 4, 5, 81 and 43 s
to detailed placement, 21 s (scan stitching), 85 s (clock tree), 172 s
(global route), 1,341 s (detailed route), 1,083 s (fill), 1,711 s (repair
round, with one antenna round and one routed round) and 82 s (final
report). The top's took 76 s (clock tree), 84 s (global route), 408 s
(detailed route), 325 s (fill), 22 s (extraction for the repair round),
216 s (repair round) and 27 s (final report). Global routing ended with no
overflow at either level and detailed routing with no marker.

The engine's repair round logged::

    12_eco: before repair, slow worst setup 0.186 ns, worst hold 0.179 ns
    12_eco: before repair, fast worst setup 2.770 ns, worst hold -0.013 ns
    12_eco: 3 buffers ahead of SRAM inputs
    12_eco: 23 diodes at gates near the antenna rule
    12_eco: 54 cells new, resized or moved, 82 nets routed again
    12_eco: 0 router markers
    12_eco: antenna round 1, 348 diodes
    12_eco: routed round 1, 1 diodes at gates near the antenna rule, 1 nets routed again, 0 router markers
    12_eco: 0 gates near the antenna rule after the routed rounds

Release 1.1's repair round began at -0.218 ns of slow setup on the same
extraction. Its estimates had seen long nets 10 to 20% light, which the
slow corner's scaled estimates now correct (``runs/spare_cells.rst``,
section Loops).

Own checks
----------

The lines that each own check ended on, from
``build/signoff_steps/own-checks-netlist.log`` and ``own-checks-rtl.log``,
shortened to their figures::

    flat_timing: PASS func slow setup worst slack 0.185 ns; func slow hold worst slack 0.127 ns
    flat_timing: PASS func typ setup worst slack 1.673 ns; func typ hold worst slack 0.081 ns
    flat_timing: PASS func fast hold worst slack 0.050 ns
    flat_timing: PASS shift slow setup worst slack 19.641 ns; shift slow hold worst slack 0.127 ns
    flat_timing: PASS shift typ setup worst slack 23.553 ns; shift typ hold worst slack 0.081 ns
    flat_timing: PASS shift fast hold worst slack 0.050 ns
    expect_fail: flat-timing-tight rejected as expected
    expect_fail: flat-timing-scan-en-held rejected as expected
    scan_shift_sim: chain 0: pattern out after exactly 1250 shifts (65 bits)
    scan_shift_sim: PASS 4 chains of pitta_engine, 4996 flops
    scan_shift_sim: PASS 22 chains of pitta_idd, 25113 flops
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
    spare_report: PASS 83 groups, 1420 spare cells, 44714 logic cells within 110 um of a group
    spare_report: PASS 115 groups, 2035 spare cells, 12812 logic cells within 110 um of a group
    expect_fail: spare-report-missing rejected as expected
    expect_fail: spare-report-drop-group rejected as expected
    expect_fail: spare-report-drop-all rejected as expected
    own-checks-netlist: PASS
    four_state_sim: PASS rtl
    turnaround_monitor: PASS rtl, limit 8 cycles
    own-checks-rtl: PASS
    handoff: PASS 24 views in build/handoff (MANIFEST), each read back

The scan flush shifts a pattern through every chain of both final netlists,
the spare flops included. The utilization check measures the scan-swapped
netlist before the spares, as the floorplan sizes the core from it. The
spare reports run on both final databases, and each is seen to fail on a
database less one group or less every group. The chain check of the placed
engine runs in CI and is seen to fail on 49 spare flops.

Hand-off
--------

``make handoff`` wrote 24 views and read each one back. Their SHA-256 sums,
from ``build/handoff/MANIFEST``::

    dcfb0130ab581331b3f61bd0ce3534a6e4f0124a48dfd279d0a540f689b5c2a3  pitta_engine/pitta_engine.gds
    534bdff3d30c44f1d65f2890661d948c16ab49eeab88046b2c57295db678a26e  pitta_engine/pitta_engine.lef
    ac01d6334c3d637a7047d3483f7c428ac9d63411ba3e7947bf7958557f13c547  pitta_engine/pitta_engine.odb
    b511ed07f5b66926f9092636b2938120c3cd1bf3eacb6628209e001b373cedf2  pitta_engine/pitta_engine.v
    20a9987d97b143ad6b018db36fdea07c4ae8e8c75abefa162adefbea1b12df08  pitta_engine/pitta_engine_fast.lib
    fa5a498611d2d2689a3b88c0f3d26ec6a32d646174c3b8a9a2ce51aebfdd9e66  pitta_engine/pitta_engine_fast.spef
    6571fb12b7c93688698788f8b808c2c63a3b53663a9f3781690af269802ee4aa  pitta_engine/pitta_engine_func.sdc
    ef79bf3fff80f962f905cf8221cb6087b97e14e48ff84ffd560d8bf92886c858  pitta_engine/pitta_engine_shift.sdc
    b0e86d90f0d5bb24cfb0b2410735e5d36d654bcb80058a7ca128c1f95e82d982  pitta_engine/pitta_engine_slow.lib
    8ba1b94e0668e221636e425b55ef167e17ed062f0a1a69277f1306ec1cacbe02  pitta_engine/pitta_engine_slow.spef
    457f2f59cbc6d0ca7e006199f8830e15ee7b362af8ff409bee6880e97ff8c009  pitta_engine/pitta_engine_typ.lib
    366fab3deedbbaab9bc5429f2984cdaba0b82baf2a9a8ac6e393f68cc6f48177  pitta_engine/pitta_engine_typ.spef
    2facb355358529880fada64a585c682e6bac8f59ee17693ea54c9c4313162569  pitta_idd/pitta_idd.gds
    4f028e435ea16c2298054893afb9a911ad1933d6300ee4859c44a8ebb133ceff  pitta_idd/pitta_idd.lef
    5663f090f58bab1280049698b820aa69c2dab0ad32f8bdbacb991d2067d88ac0  pitta_idd/pitta_idd.odb
    88fbc9e9ed6e35418a9099f27ba590c3986042be87de8e6e12c3914b57699262  pitta_idd/pitta_idd.v
    68004b143e94cc06b8f86a770ec70ebfe1ec1959e8138700d1e2ebbb0b185d38  pitta_idd/pitta_idd_fast.lib
    43b1ee72370c738f7eff644182513c074e3bcc7bfdf6b4db34cddb85d4293133  pitta_idd/pitta_idd_fast.spef
    8f9d51cfc5fea26977e5a3d5bde914cff745a9376df1828ee0b7db1926fa02d3  pitta_idd/pitta_idd_func.sdc
    e8cc86c3a03b6e8ed9e5a12048c43cc3568a0d70bb0e3f28a233b25472c4e96e  pitta_idd/pitta_idd_shift.sdc
    1cd4b3783a806a1449bf48bb937778903e4c6b63dc1dce6df07663b9be0c3e89  pitta_idd/pitta_idd_slow.lib
    422733db5117a10fc39676aa6c22f9b13a1f99c9ef4ebf599ed9c442aa2c18c4  pitta_idd/pitta_idd_slow.spef
    bf0f97fd20a03d0bd297dce18176b7db63bd2205e23606c5888cc30bc4c7264e  pitta_idd/pitta_idd_typ.lib
    ddab13f71448859bdd62681a5aa938c7c88e817735c6028a80eed9e457a639dd  pitta_idd/pitta_idd_typ.spef

Trial ECO
---------

The trial change at each level was taken through the ECO path on copies of
this run's final databases, as ``runs/eco_trial.rst`` records. At the engine, 12 spares took a
sticky frame-mark error with a new 590 um net into slot 0's ``A_ADDR[7]``,
which read 433.8 against the antenna rule of 200 until spare diodes joined
it. 19 nets were routed again in two rounds with no router marker, the
other 44,511 nets kept every segment and via, and no cell was added, moved
or resized. The trial engine's sign-off run ended::

    SIGNOFF FAIL pitta_engine_trial (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

with ``frozen`` (10 items), ``equiv``, ``bench`` and ``antenna`` passed. Its
``record`` check has no row to compare with, since the trial is not
released. Slack is unchanged (+0.185 ns setup, +0.053 ns hold). At the
top, 6 spares took a sticky overrun flag and 16 nets were routed again,
with the other 12,969 unchanged. Its trial run ended::

    SIGNOFF FAIL pitta_idd_trial (not signed off): 30 passed; failed: levels, record; not applicable: rebuilt, faults

failing only on its own ``record`` and on ``levels``, which reads the
engine's trial run. Flat timing with the trial engines agrees with the base
within 0.001 ns, and the stricter antenna deck found no marker in either
trial GDS. The top's figures come from a rerun after the fix of b3c7bd7,
which reads the router's marker sources with their bus-bit backslashes; the
first top mapping had stopped with two markers after four rounds.

Changes after the release commit
--------------------------------

Two flow fixes came from the trials after a735698 and are not in release
1.2's layout. Commit 12aaadb searches the engine's SRAM inputs again after
the repair round's own repair, on the placement estimate: on the first trial
base a slew buffer that repair placed 300 um from bank 2 had left
``A_REN`` and ``A_MEN`` at 0.975 ns against 0.595 ns. Release 1.2's worst
SRAM input reads 0.476 ns (``u_bank2.u_macro/B_DIN[10]``). Commit cae95f2
lets the weak-gate antenna search take gates already over the rule, whose
report lines end ``(VIOLATED)``; on the first trial base the top kept one
such gate on a clock leaf. Release 1.2 passes the antenna rule and the
stricter deck at both levels. Commit eb083f6 changes only the order in which
``make loop-slack`` reads its inputs.

CI
--

CI on a fresh clone with an empty home folder (``env HOME=$(mktemp -d)
CI=true bash .ci/run``) ended ``ci: 13 passed, 0 failed`` on commit dca4556,
the records of this release, in 1,294 s, and on commit cae95f2, the flow of
the release with the trial ECO path and the two later fixes, in 2,100 s. The engine's placed
chain check ran in both, with its bad input of 49 spare flops rejected.

Not run or not checked
----------------------

- ``make ir-edge-fed`` (the top fed only at the ends of its TopMetal2
  straps) is not part of ``make signoff``. It was run on the release run's
build after ``signoff: PASS`` and gave 0.36% (4.37 mV) on ``VDD`` and
0.25% (3.05 mV) on ``VSS``, against 0.29% and 0.18% for release 1.1.
- Power is measured at the typical corner alone. The other corners and
  glitch power are estimates, as in the integration notes.
- The ``record`` check of each trial ECO configuration cannot pass, since
  ``runs/signoff.csv`` holds no row for a trial, which is not released.
- The ECO trial's own scan flush, four-state run and turnaround were not
  run on the trial netlists.
