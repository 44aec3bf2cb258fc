Runs
====

Each row is one run of the flow. The commit is the one that the working tree
was based on, with the engine RTL as it stood in the working tree. Timing is the slow corner with ideal clocks, scan flops, 5%
derates and 0.26 ns setup uncertainty. Overflow is the total of the global
route after placement. Area is the standard-cell area. Hold and DRC are not
run before the clock tree and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC count
     - Area (um2)
   * - ``engine_outline``
     - 7480cb7
     - engine floorplan
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 634,122
   * - ``engine_supplies``
     - 7480cb7
     - engine global placement, CI failed
     - -0.554
     - -36.443
     - not run
     - not run
     - not run
     - 781,308
   * - ``engine_scan_chains``
     - 7480cb7
     - engine global placement, CI failed
     - -0.529
     - -31.389
     - not run
     - not run
     - not run
     - 766,713
   * - ``engine_placement`` (before)
     - 7480cb7
     - engine detailed placement
     - -0.001 (global route -3.566)
     - -0.001 (global route -62.377)
     - not run
     - 17,144
     - not run
     - 767,384
   * - ``engine_placement`` (after)
     - 7480cb7
     - engine detailed placement
     - 0.000 (global route -0.635)
     - 0.000 (global route -65.797)
     - not run
     - 0
     - not run
     - 767,123
   * - ``engine_placement`` (later RTL)
     - 9273380
     - engine detailed placement
     - 0.000 (global route -0.515)
     - 0.000 (global route -27.728)
     - not run
     - 0
     - not run
     - 769,734
   * - ``engine_placement`` (``WINDOW`` = 12)
     - 56a7126
     - engine detailed placement
     - 0.000 (global route 0.000)
     - 0.000 (global route 0.000)
     - not run
     - 0
     - not run
     - 710,427
   * - ``top_place`` run G (views of the ``WINDOW`` = 16 engine)
     - 0f6cd2f
     - top detailed placement
     - -0.255
     - -3.354
     - not run
     - not run
     - not run
     - 502,286
   * - ``top_place`` run H
     - 65fa850
     - top detailed placement
     - -0.062
     - -0.217
     - not run
     - not run
     - not run
     - 499,493
   * - ``engine_scan_stitch``
     - c405255
     - engine scan chains stitched
     - 0.000
     - 0.000
     - not run
     - not run
     - not run
     - 710,702
   * - ``engine_clock_tree`` (before, SRAM clocks late)
     - c405255
     - engine clock tree, propagated clocks
     - -0.009
     - -0.009
     - -0.009 ns (fast)
     - not run
     - not run
     - 768,288
   * - ``engine_clock_tree`` (after, SRAM clocks advanced 0.3 ns)
     - c405255
     - engine clock tree, propagated clocks
     - 0.000
     - 0.000
     - +0.030 ns (fast)
     - not run
     - not run
     - 767,566
   * - ``engine_route`` (global route)
     - c405255
     - engine global route, propagated clocks
     - -0.056
     - -0.232
     - -0.001 ns (fast)
     - 0 first route, 2 final route
     - not run
     - 770,654
   * - ``engine_route`` (final, extracted)
     - c405255
     - engine routed, GDS and views
     - -0.123
     - -0.401
     - -0.085 ns (fast), TNS -1.192
     - 2 (final global route)
     - 0
     - 771,008
   * - ``engine_signoff``
     - c405255
     - whole sign-off run on the routed engine, failed
     - -0.118
     - -0.316
     - -0.085 ns (fast)
     - not judged
     - 0 (router and drc)
     - 771,010
   * - ``top_cts``
     - cdb0bd4
     - top clock tree with the routed engine's views, setup failed
     - -4.226
     - -231.710
     - 0.030 ns (fast), 0.052 ns (slow)
     - not run
     - not run
     - 619,681
   * - ``top_global_route``
     - cdb0bd4
     - top global route, overflowed, stopped in repair
     - -46.323 (congested estimates)
     - -76,219.958
     - -12.054 ns (slow, congested estimates)
     - 498,139 (70,434 placed, two passes)
     - not run
     - 619,681 before the diodes
   * - ``top_route`` (``build/top_r2``)
     - a14d58c
     - top routed with the bands fenced, extracted, repair round crashed
     - -0.656
     - -1.855
     - 0.032 ns (fast)
     - 0 (50 passes)
     - 0
     - 582,225 before the fill
   * - ``top_route`` (``build/top_r3``)
     - 0e50903
     - top routed, repair round, GDS, trial sign-off without the engine's closure
     - +0.054
     - 0
     - 0.050 ns (fast)
     - 0
     - 0 (router and drc)
     - 592,915
   * - ``engine_closure`` (``build/signoff-engine-record``)
     - 3fbb9cc
     - engine routed with the closure changes, whole sign-off run, SIGNOFF PASS
     - +0.054
     - 0
     - 0.053 ns (fast)
     - 0
     - 0 (router and drc)
     - 776,296
   * - ``top_route`` (``build/pitta_idd``)
     - 3fbb9cc
     - top routed on the closed engine's views, repair round, GDS, whole sign-off run
     - +0.001
     - 0
     - 0.052 ns (fast)
     - 0
     - 0 (router)
     - 594,107
   * - ``top_route`` trial (``build/pitta_idd_mean``)
     - 867ff6e
     - top with its tree balanced to the engines' mean register, routed, repair round, GDS, whole sign-off run and flat timing
     - +0.145
     - 0
     - 0.041 ns (fast)
     - 0
     - 0 (router and drc)
     - 592,706
   * - ``clean_signoff`` (``make signoff RECORD=--record``, fresh clone)
     - a36251c
     - both levels from RTL to GDS, whole sign-off runs (engine and top SIGNOFF PASS), own checks, hand-off views
     - engine +0.054, top +0.145
     - 0
     - engine 0.053 ns, top 0.041 ns (fast)
     - 0
     - 0 (router and drc)
     - engine 776,296, top 592,706
   * - ``closure_review`` (closure run, one build folder)
     - 37eb94b
     - both levels from RTL to GDS with the shift mode timing ``scan_en`` and diodes at gates near the antenna rule, whole sign-off runs (engine and top SIGNOFF PASS, goals included), own checks, hand-off views read back
     - engine +0.072, top +0.095
     - 0
     - engine 0.045 ns, top 0.049 ns (fast)
     - 0
     - 0 (router and drc)
     - engine 776,404, top 592,418
   * - ``release_1.0`` (release run, ``make signoff RECORD=--record``, fresh clone, then ``--release`` at both levels)
     - ff4bf72
     - both levels from RTL to GDS, whole sign-off runs and ``--release`` runs (all four SIGNOFF PASS), own checks, hand-off views read back
     - engine +0.072, top +0.095
     - 0
     - engine 0.045 ns, top 0.049 ns (fast)
     - 0
     - 0 (router and drc)
     - engine 776,404, top 592,418
   * - ``area_default_script`` (engine, ABC's default script)
     - 09f3ccf
     - engine clock tree (``make engine-cts loop-slack``)
     - +0.069 (after the tree, on ``scan_en`` at the functional bound)
     - 0
     - not read
     - not run
     - not run
     - 738,971
   * - ``area_tournament`` (forward unit as a tournament)
     - 09f3ccf with ``runs/acs_tournament.patch``
     - engine clock tree, forward loop +0.165 ns after the tree
     - +0.076 (after the tree, on ``scan_en``)
     - 0
     - not read
     - not run
     - not run
     - 719,275
   * - ``area_first_route`` (first full run of release 1.1)
     - b859650
     - engine global route, stopped on overflow
     - +0.137 (after the tree)
     - 0
     - 0.067 ns (fast, after the tree)
     - 41
     - not run
     - 738,557
   * - ``area_routability`` (routability-driven global placement)
     - b859650 with ``-routability_driven``
     - engine global route, stopped on overflow
     - +0.468 (after the tree)
     - 0
     - not read
     - 2
     - not run
     - 740,301
   * - ``area_mouth_blockage`` (50% blockage east of the store channel)
     - b859650 with the blockage
     - engine global route, stopped on overflow
     - +0.427 (after the tree)
     - 0
     - not read
     - 2,407
     - not run
     - 739,693
   * - ``area_halo`` (macro halo 10 um)
     - 1064003 (engine inputs)
     - engine global route
     - +0.145
     - 0
     - 0.052 ns (fast)
     - 0
     - not run
     - 738,314
   * - ``area_first_signoff`` (first whole run with the halo and density fixes)
     - 66abe3f
     - engine to GDS and its whole sign-off run (FAIL on setup and capacitance), top stopped in its fill stage (DPL-0036)
     - engine -0.467 (``ld_valid`` to ``load_wr_slot_reg``)
     - -0.728
     - engine 0.017 ns (fast)
     - 0
     - 0 (router and drc)
     - engine 740,379
   * - ``release_1.1_first`` (first release run, ``make signoff RECORD=--record``, fresh clone, then ``--release`` at both levels)
     - 19aaaf7
     - both levels from RTL to GDS, whole sign-off runs and ``--release`` runs (all four SIGNOFF PASS), own checks (FAIL: strict antenna deck, and two checks that Icarus could not build), hand-off views read back
     - engine +0.034, top +0.250
     - 0
     - engine 0.026 ns, top 0.049 ns (fast)
     - 0
     - 0 (router and drc)
     - engine 740,419, top 453,673
   * - ``antenna_eco_trial`` (repair round with the macro pins' own ratios, on a copy of the first release run's engine build)
     - 9927617 (engine ``12_eco`` onwards)
     - engine repair round, final report, GDS, stricter antenna deck, whole sign-off run (SIGNOFF PASS, 30 checks)
     - engine +0.090
     - 0
     - engine 0.024 ns (fast)
     - 0
     - 0 (router and drc)
     - engine 740,457
   * - ``release_1.1`` (release run, ``make signoff RECORD=--record``, fresh clone, then ``--release`` at both levels)
     - 9927617
     - both levels from RTL to GDS, whole sign-off runs and ``--release`` runs (all four SIGNOFF PASS), every own check (PASS), hand-off views read back, ``signoff: PASS``
     - engine +0.090, top +0.250
     - 0
     - engine 0.024 ns, top 0.049 ns (fast)
     - 0
     - 0 (router and drc)
     - engine 740,457, top 453,673
   * - ``spare_trial_1`` (spare groups alone, ``make signoff`` on a scratch build)
     - the spare groups of 0eb8efc, without its clock-tree changes
     - both levels from RTL to GDS and whole sign-off runs; found the engine's SRAM input slew (0.975 ns at bank 2), its port-register skew (0.731 ns) and the top's spare-flop clock slew (233 ps) and clock-leaf antenna marker, the base of the first ECO trial
     - engine +0.269
     - 0
     - engine 0.038 ns (fast)
     - 0
     - 0 (router and drc)
     - engine 763,230
   * - ``release_1.2`` (release run, ``make signoff RECORD=--record``, fresh clone, then ``--release`` at both levels)
     - a735698
     - both levels from RTL to GDS with spare groups, whole sign-off runs and ``--release`` runs (all four SIGNOFF PASS), every own check (PASS), hand-off views read back, ``signoff: PASS``; then ``make ir-edge-fed``, ``make pictures`` and the trial ECO on copies of its final databases
     - engine +0.185, top +0.245
     - 0
     - engine 0.053 ns, top 0.050 ns (fast)
     - 0
     - 0 (router and drc)
     - engine 761,663, top 491,938
   * - ``release_1.3`` (``make signoff RECORD=--record`` for the engine; the top's steps by hand after its first build stopped)
     - 8cd25b7 (engine), 2a3e1c2 (top)
     - both levels from RTL to GDS, the engine's whole sign-off run (FAIL on removal in shift alone), the top's (FAIL on ``levels`` alone), both now pending, every own check (PASS) and the hand-off views (see ``runs/release_1.3.rst``); the top's first build, at 8cd25b7, stopped in detailed placement on a resized spare flop (DPL-0033), and the build at ca50d68 on buffering ahead of a held spare flop (RSZ-3006)
     - engine +0.185, top +0.274
     - 0
     - engine 0.053 ns, top 0.050 ns (fast)
     - 0
     - 0 (router and drc)
     - engine 761,663, top 494,288
   * - ``release_1.4`` (``make engine-final``, ``make signoff RECORD=--record``, the two whole runs again by hand, then ``--release`` at both levels)
     - 2f45251 (engine and top build), f325647 (whole runs)
     - the engine from its repair round after the route, with removal of ``rst_n`` timed as in shift; the top from its floorplan; both whole sign-off runs and both ``--release`` runs SIGNOFF PASS, every own check (PASS) and the hand-off views (see ``runs/release_1.4.rst``); the first engine run failed only on release 1.3's stale pending row, and its first repair round, with both edges of ``rst_n``'s input delay set, was stopped at -1.0 ns of recovery after adding 1,283 cells
     - engine +0.183, top +0.274
     - 0
     - engine 0.053 ns, top 0.050 ns (fast)
     - 0
     - 0 (router and drc)
     - engine 761,680, top 494,288
