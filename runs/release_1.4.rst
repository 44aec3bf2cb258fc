Release 1.4
===========

Release 1.4 is release 1.3 with the engine's removal miss in ``shift``
repaired by the flow's repair round after the route (``12_eco``), and with
the specification's ``dec_ready`` row corrected. RTL, the sign-off modes'
constraints, ports, cycle counts, clocks, modes, memories, outlines and pins
are those of release 1.3. The engine gained one delay cell, so the top was
laid out again from its floorplan against the engine's new views.

Cause and fix
-------------

Release 1.3's engine run missed removal in ``shift`` at the two flops of
the engine's reset synchronizer::

    fail removal/shift/slow_1p08V_125C: -0.1436 ns (at least 0), rst_n to u_reset_sync.u_stage1/RESET_B; 2 of 4952 endpoints miss
    fail removal/shift/typ_1p20V_25C: -0.13279 ns (at least 0), rst_n to u_reset_sync.u_stage1/RESET_B; 2 of 4952 endpoints miss
    fail removal/shift/fast_1p32V_m40C: -0.1354 ns (at least 0), rst_n to u_reset_sync.u_stage1/RESET_B; 2 of 4952 endpoints miss

In ``shift`` the release of ``rst_n`` is timed from a minimum input delay of
0 ns at the engine's mean register. The two flops take the pin behind its
port buffer alone, and their clock comes through the free-running clock
gate, about 0.4 ns after the mean register at slow. The engine's flow SDC
keeps the functional hold exception on ``rst_n``, so no stage of the flow
saw that path.

The repair round now reads ``constraints/pitta_engine/eco.sdc``, which is
the flow's SDC with the hold exception on ``rst_n`` removed
(``unset_path_exceptions``) and a minimum input delay of 0 ns at the mean
register. The net behind ``rst_n``'s port buffer is left out of the nets
that the round holds against hold cells. The flow SDC itself did not
change, so the engine's stages up to ``11_fill`` kept their inputs and were
not run again. The round's log::

    12_eco: port_net_018388, behind rst_n, left free for hold repair
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |  -0.155 |  -0.310 | u_reset_sync.u_stage1/RESET_B
        final |       0 |      10 |            0 |    +0.0% |   0.052 |   0.000 | u_demapper.one_side[42]_reg/SCD
    u_reset_sync.u_stage1/RESET_B (sg13g2_dfrbpq_1)    1.33    1.45    0.12 (MET)

The round inserted 10 hold cells where release 1.3's inserted 9. The new
one, ``hold18413`` (``sg13g2_dlygate4sd3_1``, 0.25 ns at fast), drives both
flops' ``RESET_B``.

The first try of the round set the input delay of ``rst_n`` for both edges.
The maximum then counted from the mean register's clock arrival (2.76 ns at
slow) on top of the flow's recovery bound from ``crossings.sdc``, which
counts from the pin without clock latency, and the round read every reset
pin 2.9 ns short::

    12_eco: before repair, slow worst setup -2.773 ns, worst hold -0.246 ns
        final |       0 |    1283 |        0 |      0 |     0 |    +0.9% |   -1.008 |       -1.0 |    -3463.2 |   4945 | u_decoder.acquisition_gamma\[18\]_reg/RESET_B

That run was stopped during its setup repair. With the minimum alone, the
round does not time the release's maximum, which the final report and
sign-off time again. Its other figures before repair were those of release
1.3 (slow setup +0.186 ns, fast +2.770 ns).

The run
-------

The run used the build folder of release 1.3's run on a faster machine, at
the Makefile's four threads. The stamps found every engine stage up to
``11_fill`` unchanged, so ``make engine-final`` at commit 2f45251 ran the
repair round (2,914 s), the final stage (108 s), the GDS and the views.
``make signoff RECORD=--record CHECK_THREADS=6`` followed: the top's build
from its floorplan (1,391 s), the engine's whole run, and the own checks.
The engine's run failed only because the pending row of release 1.3 still
stood::

    FAIL  slack        42 of 43 items passed, 358 s
            fail pending/removal/shift/*: nothing fails under the pending row pitta_engine:slack:removal/shift/*: remove the row

Both rows were taken out of ``signoff/pending`` (f325647), the top's run,
which would have failed ``levels`` on that verdict, was stopped, and the
two whole runs were made again by hand in the same build, the engine's
first (``make signoff-run-engine RECORD=--record CHECK_THREADS=6``), then
the top's. The own checks and the hand-off views ran on in ``make
signoff``, on the same final databases.

The stages ran at the Makefile's four threads, the sign-off runs and own
checks at six. On this machine the repair round took 2,914 s (5,076 s in
release 1.3's run), the top's build 1,391 s, and the engine's and the top's
whole runs 1,862 s and 2,082 s.

Verdicts
--------

::

    SIGNOFF PASS pitta_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pitta_idd: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff run signoff/pitta_engine.toml --release: SIGNOFF PASS pitta_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/pitta_idd.toml --release: SIGNOFF PASS pitta_idd: 31 passed; not applicable: frozen, rebuilt, faults

Both recorded runs wrote their figures to ``runs/signoff.csv``, and
``signoff/pending`` is empty. The ``--release`` runs compared 18 of those
figures at each level (``record``, 18 of 18). ``make signoff`` itself ended ``signoff: FAIL
in signoff-run-engine signoff-run-top``, from the stale row and the stopped
top run above. Its other steps passed.

.. list-table:: Removal and recovery of ``rst_n`` in ``shift``, engine alone (whole runs)
   :header-rows: 1

   * - Corner
     - removal, release 1.3
     - removal, release 1.4
     - recovery, release 1.4
   * - slow
     - -0.144 ns
     - +0.459 ns
     - +20.344 ns
   * - typical
     - -0.133 ns
     - +0.246 ns
     - +22.115 ns
   * - fast
     - -0.135 ns
     - +0.123 ns
     - +23.092 ns

The worst removal of each corner is at ``u_reset_sync.u_stage1/RESET_B``.
In flat timing, both final netlists with their parasitics, the same flops
read +0.823 ns at slow and +0.261 ns at fast (+0.222 ns and +0.002 ns in
release 1.3), and the worst hold of the whole block in ``shift`` at fast is
now +0.050 ns. At the top, the worst removal in ``shift`` is +0.087 ns at
fast, at the top's own core-reset synchronizer.

.. list-table:: Main figures, release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - ``pitta_engine`` 1.4
     - ``pitta_engine`` 1.3
     - ``pitta_idd`` 1.4
     - ``pitta_idd`` 1.3
   * - synthesized cells, size check
     - 36,131
     - 36,131
     - 7,333
     - 7,333
   * - placed and routed cells
     - 46,135
     - 46,134
     - 14,923
     - 14,923
   * - cell area, routed
     - 761,680 um2
     - 761,663 um2
     - 494,288 um2
     - 494,288 um2
   * - setup slack, slow corner
     - +0.183 ns
     - +0.185 ns
     - +0.274 ns
     - +0.274 ns
   * - hold slack, fast corner, ``func``
     - +0.053 ns
     - +0.053 ns
     - +0.050 ns
     - +0.050 ns
   * - clock-pin slew, typical corner
     - 54.9 ps
     - 53.6 ps
     - 71.4 ps
     - 71.4 ps
   * - port-register skew, slow corner
     - 0.439 ns
     - 0.439 ns
     - 0.444 ns
     - 0.444 ns
   * - static IR drop, worse rail
     - 0.09% (1.03 mV, ``VSS``)
     - 0.09%
     - 0.17% (2.08 mV, ``VSS``)
     - 0.17%
   * - power, typical corner, workload
     - 39.68 mW
     - 39.68 mW
     - 172.2 mW (engines included)
     - 172.2 mW

Own checks and CI
-----------------

Every own check passed in ``make signoff``, on the final databases of this
run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both modes, three corners
     - PASS: setup +0.183 ns (func, slow), hold +0.050 ns (func and shift, fast)
   * - ``scan_en`` in shift
     - PASS: setup +21.8 ns (top), +19.7 ns (engines); hold +0.26 ns and +0.61 ns (fast)
   * - scan flush
     - PASS: 4 chains of the engine (4,996 flops), 22 of the top (25,126 flops)
   * - four-state runs on the RTL and both netlists
     - PASS: no unknown control output over 5,239 cycles
   * - turnaround on the RTL, the engine's netlist and both final netlists
     - PASS: longest 6 cycles, limit 8
   * - utilization
     - PASS: engine 53.0%, top 30.0%
   * - TopMetal2 spacing, withdrawn shapes
     - PASS, none in 16 netlists
   * - stricter antenna deck
     - PASS: no marker in either GDS
   * - spare reports
     - PASS: engine 83 groups, worst 99.03 um; top 115 groups, worst 97.53 um
   * - rules bench, reset crossings
     - PASS: 7 runs, no crossing
   * - every check's bad input
     - rejected as expected
   * - hand-off views
     - PASS: 24 views, each read back

CI (``.ci/run`` in a fresh clone, empty ``HOME``) passed on b1463aa and on
f3d49a5, the commit of these records, in 1,760 s: ``ci: 13 passed, 0
failed``.

Not run
-------

No fresh clone into an empty build folder was made for this release, so
the engine's stages up to ``11_fill`` are those of release 1.3's run at
8cd25b7, with the same inputs by content. ``make ir-edge-fed`` was not run.
``make pictures`` redrew the routed pictures in ``runs/`` from this run's
GDS.
