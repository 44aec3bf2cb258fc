Top level from placement to routing
===================================

The top ``pitta_idd`` is taken from its floorplan to a routed, filled and
extracted layout by the scripts ``flow/top/2_floorplan.tcl`` to
``flow/top/12_final.tcl``, each saving ``<build>/<n>_<stage>.odb``, with
their settings and shared procedures in ``flow/top/back_end.tcl`` and
``flow/top/bands.tcl``. ``flow/top/stream.py`` writes the GDS with the
engine's layout merged in. Every stage runs on content stamps, so a stage
reruns when the content of its inputs changes.

The first top-level route (commit 9e4b4a5, folder ``build/pitta_idd``)
overflowed by 498,139 because the top's own logic sat in the spine and the
channel between the engine rows. The runs below, made in the folders
``build/top_r2`` and ``build/top_r3`` with the views of the routed engine
of commit db126af, route without overflow and without router markers.

Cause and fix
-------------

The placer put the dispatcher and decision buffer 0 of the collector next
to the engine pins, in the spine, while the south band held 2% of its area.
About 140 nets then crossed the channel in the spine, and the tree
builder's buffers had no room there.

* The dispatcher is held in the south band, and the collector, the register
  port and the register port's reset synchronizer in the north band, by
  inclusive regions. Yosys now synthesizes the top unit by unit and
  flattens it afterwards, with every gate renamed first, so that each cell
  keeps its unit's prefix and the regions are filled by name (460 cells in
  the south band, 14,307 in the north band). The area of the synthesized
  top grew by 4.7% (385,981 against 368,535 um2), because nothing is
  optimized across the units any more.
* The legalizer keeps every cell that is not in a region's group out of
  the region, so the buffers that repair or the tree builder put in a band
  are added to the band's group before each legalization
  (``legalize`` in ``flow/top/bands.tcl``). In the first trial the port
  buffers, which ``buffer_ports`` puts at the die edge outside the core,
  were pushed down into the spine (the ``reg_addr[4]`` buffer stood 300 um
  south of its port), and the route spread 20,562 overflows over the
  engines. A band on the core's edge now reaches to the die's edge.
* Metal2 keeps 80% of its tracks in global routing. At the engine's 35%
  the spine, which holds few cells, had about 17 usable tracks a gcell
  column and overflowed. A region adjustment over the bands was tried to
  keep 35% there, and the router then reported 26,242,892 Metal2 resources
  (a reduction of -7,222%), so it is not used.

.. list-table:: Global route of the clocked top, 20 passes (probe runs on ``build/top_r2/7_cts.odb``)
   :header-rows: 1

   * - Metal2 kept
     - Overflow
     - Nets at the channel
   * - 35%
     - 21,722 (sum of the congestion report, the router's total was not printed)
     - 37
   * - 60%
     - 3,252
     - 64
   * - 70%
     - 108
     - 81
   * - 80%
     - 28
     - 82

With 50 congestion passes the stage's first route ends without overflow.

Clock tree
----------

Below the ``clk`` port the sinks are split into three branches, each rooted
by an ``sg13g2_buf_4`` in its own area: the south band (81 sinks), the
spine's pipeline registers (25) and the north band (674, among them the
128 row clock gates of the decision buffers). Only the trunk and the
spine's branch climb the spine. The builder balances the four engine clock
pins, by the insertion that the tree stage's copy of the engine's timing
model gives (the engine's mean register, see below), against the three
branches, mostly with chains of ``sg13g2_buf_16`` ahead of the branch
roots. The root of the south band's register tree came out with 16 loads,
above the fanout limit of 8, so ``7_cts`` splits any clock net with more
than 8 loads between copies of its driver.

Routing and extraction
----------------------

.. list-table:: Runs (r2 and r3 with the views of the engine of db126af, the final build with those of the closed engine of 3fbb9cc)
   :header-rows: 1

   * - Point
     - First route, 9e4b4a5
     - ``build/top_r2``
     - ``build/top_r3``
     - ``build/pitta_idd``
   * - Cells after the tree
     - 26,828
     - 22,004
     - 21,965
     - 21,986
   * - Clock and delay buffers
     - 2,148
     - 1,988
     - 1,944
     - 1,947
   * - Slow setup after the tree (placement parasitics)
     - -4.226 ns
     - +0.057 ns
     - +0.047 ns
     - +0.047 ns
   * - Fast hold after the tree
     - +0.030 ns
     - +0.049 ns
     - +0.054 ns
     - +0.013 ns
   * - Band register arrival spread, slow
     - 1.27 ns
     - 0.50 ns
     - 0.45 ns
     - 0.51 ns
   * - Global-route overflow
     - 498,139
     - 0
     - 0
     - 0
   * - Nets in the spine at the channel
     - about 140
     - 82 (47 on Metal2, 36 on Metal4)
     - 80 (41 on Metal2, 39 on Metal4)
     - 81 (46 on Metal2, 36 on Metal4)
   * - Slow setup at global route, after repair
     - not reached
     - -0.091 ns
     - -0.170 ns
     - -0.075 ns
   * - Detailed-route markers
     - not run
     - 0 after 5 iterations (756 s on 8 threads)
     - 0 (791 s)
     - 0 (746 s)
   * - Slow setup, extracted, before the repair round
     - not run
     - -0.656 ns (9 endpoints)
     - -0.110 ns
     - -0.101 ns
   * - Slow setup, extracted, final
     - not run
     - no repair round (it crashed, see below)
     - +0.054 ns
     - +0.001 ns
   * - Fast hold, extracted, final
     - not run
     - +0.032 ns
     - +0.050 ns
     - +0.052 ns
   * - Cells, final (without fill)
     - not run
     - not counted
     - 22,285
     - 22,357

In ``build/top_r2`` the extracted slow corner missed by 0.656 ns on the
collector's read of the decision buffers into ``fetch_data``. Repair at
global route had left the read row's long fanout nets on
``sg13g2_buf_1``, whose slews of 0.46 to 0.79 ns grew once the layout was
extracted::

   8    0.088    0.455    0.534    8.615 v fanout3692/X (sg13g2_buf_1)
   8    0.125    0.789    0.811   10.287 ^ fanout2798/X (sg13g2_buf_1)
   ...
                                 -0.656   slack (VIOLATED)

From ``build/top_r3`` on, repair gets no ``sg13g2_buf_1``.

Repair round on the routed layout
---------------------------------

``11_eco`` repairs the extracted layout: the parasitics are extracted in a
session of their own (``11_eco_parasitics``), because the extraction
rewrites the wires that it reads. The round then runs ``repair_design``,
setup repair and hold repair (hold cells only where setup keeps 0.2 ns),
legalizes with every unchanged cell locked, removes the wires of each net
whose pins changed or moved, and routes, repairs antennas and fills again.
In ``build/top_r2`` the round stopped twice: with
``global_route -start_incremental`` ahead of the repair, the resizer found
no guide at an antenna diode that the fill stage had added (RSZ-0074), and
without it ``repair_timing`` crashed in the global router's callback
(``grt::GlobalRouter::addDirtyNet``, signal 11). The fill stage now routes
the guides again over its final wiring, and the round starts from those
guides. In the final build the round changed 44 cells, routed 88 nets again
in 251 s and ended with 0 markers.

Trial sign-off on the routed top
--------------------------------

The routed ``build/top_r2`` was judged with ``signoff run
signoff/pitta_idd.toml -D top_build=build/top_r2_pre -D
engine_build=build/pitta_engine_r1`` without DRC (``--out
build/signoff-top-r2pre``). It found, besides the setup miss above:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Fix
   * - structure
     - ``reg_wdata[15:1]`` unread
     - listed under ``[[allow]]``: only ``CLEAR`` (bit 0) is writable
   * - crossings
     - ``rst_n`` reaches the engines' ``rst_n`` pins, which are no flops
     - a ``[[crossing]]`` of scheme ``other`` for the engine pins, since
       each engine releases ``rst_n`` through its own synchronizer
   * - routing
     - 8 shorts of a Metal1 rail with an engine's blockage, one at each
       engine's top and bottom edge
     - the rows that touch an engine's top or bottom edge are cut
   * - lvs
     - the engines are missing from the GDS
     - ``stream.py`` changed a copy of each engine instance, so deleting
       the abstract took the engines with it; it now changes the top's own
       instances and counts the copies in the written layout
   * - electrical
     - fanout 16 at ``clkbuf_0_clk_south_regs``
     - the fanout split after the tree

Equivalence, placement, grid, antennas, power, IR drop, parasitics,
corners, clocks, SDC, constrained endpoints and exceptions passed. DRC was
not run in this trial.

Hold margin
-----------

Flat timing of ``build/top_r3`` with the engine's netlist (``make
own-checks-netlist`` into ``build/checks_r3``) read the hold of the scan
inputs up to 0.13 ns worse than the top's own run with the engine's model
(``scan_in[20]`` into the collector at -0.083 ns, fast corner), because the
mean clock arrival that the port budgets count from then includes the
engines' registers, which the tree clocks 0.19 to 0.54 ns ahead of the bands.
A trial with a hold margin of 0.15 ns on the engine of the closure run put
2,758 hold cells into the north band in ``7_cts`` and left the collector's
read at -2.121 ns, so the margin stays at 0.05 ns.

Tree balanced to the engines' mean register
-------------------------------------------

Flat timing of the final top of commit f0bcccc failed hold from input
ports to their first registers (-0.312 ns at slow, ``runs/own_checks.rst``).
The port budgets count from the mean clock arrival at the registers: in the
top's own timing that mean covers the top's registers, in the flat view the
engines' 19,800 registers as well, and the tree had clocked those 0.79 to
0.82 ns (slow) and 0.32 to 0.33 ns (fast) ahead of the bands. TritonCTS balances a macro's clock pin
to the ``max_clock_tree_path`` of its Liberty model (the mean of the rise
and fall values), which is the engine's latest register, whereas the
engine's mean register comes 0.763 ns earlier at slow (3.350 against 4.113
ns from its clock port) and 0.432 ns earlier at fast (1.442 against 1.874
ns).

The model stage (``flow/top/engine_model.tcl``) now measures the mean
register arrival from the engine's clock port at its corner, with the
sign-off's ``mean_clock_arrival``, and writes a copy of the model under
``abstract/tree/`` whose ``max_clock_tree_path`` carries that mean. Only
the tree stage ``7_cts`` reads the copies. Their arcs are the model's, so
the repair in that stage times the same paths as before, and every later
stage and both sign-off runs read the models themselves. The trial in
``build/pitta_idd_mean`` (flow of commit 867ff6e, against the engine of
3fbb9cc):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow: band mean, engines' mean from it
     - Fast: band mean, engines' mean from it
   * - ``7_cts`` before, ``build/pitta_idd``
     - 5.450 ns, -0.642 to -0.635 ns
     - 2.600 ns, -0.334 to -0.330 ns
   * - ``12_final`` before, ``build/pitta_idd``
     - 5.495 ns, -0.819 to -0.794 ns
     - 2.325 ns, -0.327 to -0.321 ns
   * - ``7_cts``, ``build/pitta_idd_mean``
     - 4.679 ns, +0.129 to +0.137 ns
     - 2.257 ns, +0.009 to +0.013 ns
   * - ``12_final``, ``build/pitta_idd_mean``
     - 4.745 ns, -0.035 to -0.014 ns
     - 1.966 ns, +0.024 to +0.029 ns

The engines' mean is each clock pin's arrival plus the engine's mean
register arrival from its pin. The stage reports of ``build/pitta_idd``
added the middle of the model's earliest and latest register instead
(3.553 ns at slow), and so showed the offset 0.2 ns too small at slow; the
``before`` rows above take the pin arrivals from those reports and add the
measured mean. The builder put in 95 delay buffers instead of 118. The whole sign-off run of
the trial (``signoff run signoff/pitta_idd.toml -D
top_build=build/pitta_idd_mean -D engine_build=build/pitta_engine_final
--out build/signoff-top-mean``) ended with ``SIGNOFF PASS pitta_idd: 31
passed``, setup +0.145 ns at slow (``sym_data[12]`` into the dispatcher)
and hold +0.041 ns at fast, and flat timing of the trial passed at every
corner and mode (setup +0.139 ns at slow, hold +0.027 ns at fast,
``build/checks_mean``).

Whole sign-off run
------------------

The final top was built and judged by one ``make signoff RECORD=--record``
from a clean checkout of commit a36251c (``runs/clean_signoff.rst``). Its
stages reproduced the trial in ``build/pitta_idd_mean`` figure for figure,
and its run ``signoff run signoff/pitta_idd.toml --out
build/signoff/pitta_idd -j 4 --record`` ended::

    SIGNOFF PASS pitta_idd: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Run of commit f0bcccc (``build/signoff-top-record``)
   * - Setup, slow corner
     - +0.145 ns
     - +0.001 ns
   * - Hold, fast corner
     - +0.041 ns
     - +0.052 ns
   * - Clock-pin slew, typical corner
     - 84.9 ps
     - 82.9 ps
   * - Clock skew, port skew
     - 0.544 ns, 0.143 ns
     - 0.500 ns, 0.145 ns
   * - Static IR drop
     - 0.10% (1.19 mV)
     - 0.16%
   * - DRC markers
     - 0 (the engines as black boxes, density not checked)
     - 0
   * - Power, typical corner, workload
     - 173.5 mW, of which 161.8 mW in the four engines
     - 174.0 mW
   * - Cells, placed and routed
     - 22,301 (592,706 um2 of cells)
     - 22,357 (594,107 um2)
   * - Nets across the spine at the row channel
     - 78 (41 on Metal2, 38 on Metal4 of 83 tracks each)
     - 81

The figures were written to ``runs/signoff.csv``. The own checks on the same
netlists are recorded in ``runs/own_checks.rst``.
