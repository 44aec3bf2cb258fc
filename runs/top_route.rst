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
pins, by the insertion of the engine's timing model, against the three
branches, mostly with chains of ``sg13g2_buf_16`` ahead of the branch
roots. The root of the south band's register tree came out with 16 loads,
above the fanout limit of 8, so ``7_cts`` splits any clock net with more
than 8 loads between copies of its driver.

Routing and extraction
----------------------

.. list-table:: Runs
   :header-rows: 1

   * - Point
     - First route, 9e4b4a5
     - ``build/top_r2``
     - ``build/top_r3``
   * - Cells after the tree
     - 26,828
     - 22,004
     - see below
   * - Clock and delay buffers
     - 2,148
     - 1,988
     - 1,942
   * - Slow setup after the tree (placement parasitics)
     - -4.226 ns
     - +0.057 ns
     - +0.047 ns
   * - Fast hold after the tree
     - +0.030 ns
     - +0.049 ns
     - +0.054 ns
   * - Band register arrival spread, slow
     - 1.27 ns
     - 0.50 ns
     -
   * - Global-route overflow
     - 498,139
     - 0
     - 0
   * - Nets in the spine at the channel
     - about 140
     - 82 (47 on Metal2, 36 on Metal4)
     - 80 (41 on Metal2, 39 on Metal4)
   * - Slow setup at global route, after repair
     - not reached
     - -0.091 ns
     - -0.170 ns
   * - Detailed-route markers
     - not run
     - 0 after 5 iterations (756 s on 8 threads)
     -
   * - Slow setup, extracted
     - not run
     - -0.656 ns (9 endpoints)
     -
   * - Fast hold, extracted
     - not run
     - +0.032 ns
     -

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
