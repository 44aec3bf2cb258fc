Clean rebuild and sign-off
==========================

Both levels were built from a fresh clone of commit a36251c, with an empty
build folder, by one command::

    make signoff RECORD=--record

which builds the engine to its GDS and views, then the top in a make of its
own against the routed engine, runs the whole sign-off of both levels with
their figures recorded, then every own check, and last writes the hand-off
views. Nothing was copied into the build folder, and nothing in the
checkout changed while the command ran but ``runs/signoff.csv``, which the
two recorded runs write (and which was then committed). The engine's stages run on 4 threads, the
top's on 4 and its routing stages on 8, the sign-off runs and own checks on
4; other runs shared the machine for part of the time, so the times below
are not benchmarks.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Time
   * - memory release set-up
     - 11:41
     - under a minute
   * - engine, synthesis to ``6_detail_place``
     - 11:45
     - 4 minutes (56, 9, 6, 11, 87 and 68 s)
   * - engine, ``7_scan_stitch`` to ``9_global_route``
     - 11:52
     - 34, 111 and 252 s
   * - engine, ``10_detail_route``
     - 12:20
     - 1,649 s
   * - engine, ``11_fill``
     - 12:41
     - 1,262 s
   * - engine, ``12_eco`` (with its extraction), ``12_final``, GDS
     - 12:54
     - 697 s, 109 s
   * - engine abstract and timing models (one session a corner)
     - 12:56
     - under 2 minutes
   * - top, synthesis to ``6_detail_place``
     - 12:57
     - under 2 minutes
   * - top, ``7_cts`` to ``12_final``, GDS with the engines merged
     - 13:30
     - 97, 236, 785, 242, 34, 514 and 39 s
   * - ``signoff run signoff/pitta_engine.toml``
     - 13:58
     - 28 minutes
   * - ``signoff run signoff/pitta_idd.toml``
     - 14:31
     - 33 minutes
   * - own checks on the netlists, SPEF and GDS
     - 15:39
     - 68 minutes, of which the strict antenna deck took 34
   * - own checks on the RTL, bad inputs, hand-off views
     - 15:44
     - 5 minutes

The command ended after 14,582 s (4 hours 3 minutes) with exit status 0
and::

    own-checks-netlist: PASS
    own-checks-rtl: PASS
    handoff: PASS 22 views in build/handoff (MANIFEST)
    signoff: PASS

Sign-off
--------

::

    SIGNOFF PASS pitta_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pitta_idd: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable in a run that writes the record. The figures
went to ``runs/signoff.csv``: the engine's are those of the closure run
(``runs/engine_closure.rst``), the top's are discussed in
``runs/top_route.rst``.

Own checks
----------

Every own check passed; each line below is from the run's log::

    flat_timing: PASS func slow setup worst slack 0.139 ns, ...; func slow hold worst slack 0.137 ns
    flat_timing: PASS func typ setup worst slack 1.195 ns, ...; func typ hold worst slack 0.077 ns
    flat_timing: PASS func fast hold worst slack 0.027 ns
    flat_timing: PASS shift slow setup worst slack 25.084 ns, ...; shift slow hold worst slack 0.137 ns
    flat_timing: PASS shift typ setup worst slack 26.927 ns, ...; shift typ hold worst slack 0.077 ns
    flat_timing: PASS shift fast hold worst slack 0.027 ns
    expect_fail: flat-timing-tight rejected as expected
    scan_shift_sim: PASS 4 chains of pitta_engine, 4950 flops
    scan_shift_sim: PASS 22 chains of pitta_idd, 24829 flops
    four_state_sim: PASS top_rtl_engine_netlist
    four_state_sim: PASS netlist
    turnaround_monitor: PASS top_rtl_engine_netlist, limit 8 cycles
    turnaround_monitor: PASS netlist, limit 8 cycles
    utilization: pitta_engine 0.528, from scripts/check_floorplan.tcl on build/pitta_engine/3_scan.odb
    utilization: pitta_idd 0.393, 458982 um2 of cells (14902, 5029 scan flops) over 1168198 um2 of core outside the engines
    tm2_spacing: PASS no TopMetal2 run over 50 um closer than 5 um to a wide line
    antenna_strict: PASS no marker over 220, 24 markers from 200 to 220 stand, in .../pitta_engine/final.gds
    antenna_strict: PASS no marker over 220, 24 markers from 200 to 220 stand, in .../pitta_idd/final.gds
    check_withdrawn: PASS, no withdrawn shape in 16 netlist(s)
    four_state_sim: PASS rtl
    turnaround_monitor: PASS rtl, limit 8 cycles

The 24 antenna markers are three engine gates (two transistor gates each)
on four layers, in the engine's own cell; the top's GDS reports the same
cell's markers once (``runs/engine_closure.rst``). ``bad-inputs`` saw each
check fail on its bad input, the strict antenna deck and the hand-off
scripts included::

    expect_fail: flat-timing-missing rejected as expected
    expect_fail: scan-cut-link rejected as expected
    expect_fail: four-state-undriven rejected as expected
    expect_fail: turnaround-limit-5 rejected as expected
    expect_fail: utilization-missing rejected as expected
    expect_fail: tm2-close-strap rejected as expected
    antenna_strict: FAIL 7 markers over 220 or unread, 0 standing, in .../checks/bad/antenna_case.gds
    expect_fail: antenna-long-metal1 rejected as expected
    handoff: FAIL missing build/checks/bad/absent/final.gds
    expect_fail: handoff-missing rejected as expected
    expect_fail: handoff-views-missing rejected as expected

Hand-off views
--------------

``make handoff`` wrote 22 files under ``build/handoff`` with their SHA-256
sums in ``MANIFEST``: for each level the GDS, LEF, netlist, Liberty and
SPEF of the slow, typical and fast corners, and the SDC of the ``func`` and
``shift`` modes. The engine's LEF and Liberty are the views that the top
was built with; the top's LEF, Liberty and both levels' SDC were written by
the step (``scripts/handoff.sh``). The views were not read back by another
tool after they were written.
