Spare cells
===========

Release 1.2 holds spare cells in the base layers of both levels, so that a
later change can be made in the metal and via layers alone. The groups are
made by ``flow/common/spares.tcl`` and fixed on their rows ahead of global
placement (``flow/engine/5_global_place.tcl``,
``flow/top/5_global_place.tcl``). Every figure below is from the release
run of commit a735698 (``runs/release_1.2.rst``) unless another run is
named.

Groups
------

.. list-table:: Contents of a group
   :header-rows: 1

   * - Cells
     - Count
     - Connection
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - inputs on the group's tie-low net, output open
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_buf_4``
     - 1 each
     - as above
   * - ``sg13g2_dlygate4sd3_1``
     - 2
     - as above
   * - ``sg13g2_antennanp``
     - 2
     - open
   * - ``sg13g2_tielo``
     - 1
     - the group's tie-low net
   * - ``sg13g2_sdfrbpq_1``
     - 1 in the engine, 2 in the top's bands
     - ``D`` low, ``RESET_B`` high, ``SCE`` on ``scan_en``, ``CLK`` on a
       free-running leaf, in a scan chain
   * - ``sg13g2_tiehi``
     - 1 where the group has a flop
     - the group's tie-high net

A gate-only group is 16 cells and 174 um2 in two rows of 24 um. A full
group is 18 cells and 245 um2 in the engine, 19 cells and 309 um2 at the
top. Spare gates and tie cells are ``dont_touch``, and so are their tie
nets. Spare flops are not, because the tree builder stops on a
``dont_touch`` sink (ODB-0370). Each cell is named
``spare_<group>_<master>_<index>``, the group by its place: ``g`` the
engine's grid, ``c`` the channel store's channel, ``n`` and ``s`` the
top's north and south bands, ``p`` its spine, ``r`` the register port's
groups, and ``f`` a gap group. The boxes of every group are listed in
``build/<level>/reports/5_spare_groups.txt``.

Placement
---------

The grid is staggered: rows 110 um apart, groups 220 um apart in a row,
every other row offset by 110 um, starting 55 um inside the core. A grid
point whose nearest free place is more than 30 um away is left out, which
drops the points over macros and their halos. The engine's channel store
channel gets gate-only groups of its own every 200 um, placed first, so
that no group of the grid lands there with a flop. Then every row is
sampled every 5 um, and a gate-only gap group goes beside the first point
that lies more than 100 um from every group, until none is left. The
reach is the Manhattan distance from a cell's centre to the group's box.
Rows under a partial blockage hold no group, because the legalizer takes
no cell there.

Placing the grid ahead of the channel groups was tried first. Two grid
groups with flops then fell in the channel, and its read data crowded over
slot 0: 361 global-route overflows, and 14 once they were kept out, against
0 with the channel groups placed first. The engine therefore holds 46
spare flops, not 48, because two of the grid's flops fell on points that
the channel groups had taken.

At the top, the north band holds three rows of full groups, the south band
two rows 33 um apart in its 60 um, and the spine one gate-only group every
180 um. The two north-band groups nearest the register port's pins put
their flops on ``reg_clk``, in chain 21.

.. list-table:: Spare groups (``make spare-report-engine spare-report-top``)
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - Groups
     - 83: 55 grid (46 full, 9 gate-only), 3 channel, 25 gap
     - 115: 37 north band and 26 south band (all full), 15 spine, 2 register port, 35 gap
   * - Spare cells
     - 1,420, of them 46 flops
     - 2,035, of them 130 flops
   * - Spare area
     - 17,712 um2, 2.33% of the cell area
     - 28,758 um2, 5.85% of the cell area
   * - Clock cells added for the spare flops
     - 39 buffers and 1 dummy load, 610 um2
     - 113 buffers and 6 dummy loads, 2,627 um2
   * - Utilization, with and without spares
     - 64.6% and 63.1% of the core less macros and keep-outs
     - 42.6% and 40.1% of the core less the engines
   * - Logic cells, worst and mean distance to a group
     - 99.0 um (``_51196_``) and 51.9 um, 44,714 cells
     - 98.0 um (a collector lane's clock buffer) and 46.2 um, 12,812 cells
   * - Registers, worst and mean distance to a group
     - 98.1 um and 50.9 um
     - 94.7 um and 46.6 um

The engine's starting utilization is measured on the scan-swapped netlist
before the spares, 53.0% as in release 1.1, and the spares are added
inside the same core.

Chains
------

The engine's 4,950 scan flops are cut into four stripes of equal count as
before, and the spare flops are shared out from the south, at most 12 a
chain, each put where it adds the least wire. The placed engine's CI check
counts them against the bound of 1,250 and is seen to fail on a database
with 49 spare flops (``make test-spare-chains``).

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chains
     - Flops
     - Spare flops
   * - engine 0 and 1
     - 1,250
     - 12
   * - engine 2
     - 1,249
     - 12
   * - engine 3
     - 1,247
     - 10
   * - top 16 (south band)
     - 337
     - 52
   * - top 17 to 20 (north band)
     - 1,187 to 1,189
     - 74 over the four
   * - top 21 (``reg_clk``)
     - 38
     - 4

The longest chain holds 1,250 flops, so a pattern needs 1,250 shifts, about
62.5 us at 20 MHz.

Loops
-----

The routed path from the acquisition state into the backward metrics of
release 1.1 (``source[42]`` to ``beta[52]``) lost its slack in weak cells
on long nets: the scan flop's clock-to-output into 373 um, three
``sg13g2_buf_1`` placement buffers, one of them into 210 um, another into
261 um, and an ``sg13g2_o21ai_1`` into 610 um ahead of the beta register.
The routes have no detour (1.00 to 1.13 times the bounding box, on Metal4
and Metal5). The capacitance grew on the same wires instead: the
``sg13g2_o21ai_1``'s net read 103.8 fF on the global-route estimate and
134.6 fF extracted. Every estimate of the flow used the kit's nominal
capacitance, but the slow corner's extraction scales it by 1.12, so repair
before extraction saw long nets 10 to 20% light and left these drivers at
0.78 ns (tree) and 0.28 ns (global route) of slack, above its margins.
Across release 1.1's nets the extracted slow capacitance over the estimate
is 0.83 for nets under 20 um and 1.20 for nets over 400 um (medians).

The fix (commit a735698) scales the slow estimates by the slow extraction's
1.12, in every stage that loads the corners. The fast corner stays
nominal, since scaled by 0.88 it led the route's hold repair to a delay
cell on ``ld_valid`` at the port. A routed trial of the fix on release
1.1's tree raised this path from +0.090 to +0.941 ns and the engine's
worst from +0.090 to +0.243 ns, for 28 more cells. A wider repair margin
alone (0.3 ns at the route) did not help: that repair stopped at 0.217 ns
and never took this path.

.. list-table:: Slack of the add-compare-select loops in ns, slow corner (``make loop-slack``, the script of commit eb083f6 on both builds)
   :header-rows: 1

   * - Loop
     - 1.1 placed
     - 1.2 placed
     - 1.1 tree
     - 1.2 tree
     - 1.1 routed
     - 1.2 routed
   * - forward (alpha to alpha)
     - 1.192
     - 1.294
     - 0.700
     - 1.152
     - 0.709
     - 0.846
   * - acquisition loop
     - 0.627
     - 0.556
     - 0.548
     - 0.468
     - 0.307
     - 0.631
   * - acquisition state to beta
     - 0.264
     - 0.170
     - 0.127
     - 0.381
     - 0.090
     - 0.437
   * - backward (beta to beta)
     - 0.590
     - 0.637
     - 0.279
     - 0.209
     - 0.626
     - 0.329
   * - stored forward metrics to beta
     - 2.152
     - 2.932
     - 1.964
     - 2.716
     - 2.352
     - 1.696
   * - stored forward metrics to the output sums
     - 0.763
     - 0.606
     - 0.676
     - 0.382
     - 0.885
     - 0.503

Placed and tree figures are on the placement estimate, which now scales the
slow corner's capacitance, so release 1.1's columns read lower here than in
``runs/area_recovery.rst`` (+0.715 and +0.569 ns for the acquisition state
to beta, on the nominal estimate). Every loop stays positive at every
stage with the groups in place. The acquisition state's path into beta now
gains 0.056 ns between the tree and the routed layout, where release 1.1
lost 0.48 ns. The backward loop reads 0.30 ns less than in release 1.1 and
is the engine's tightest loop, at +0.329 ns routed. The engine's worst
routed path is ``u_output.pair_max[133]`` at +0.185 ns.

Clock-pin slew
--------------

No clock-tree setting changed between releases 1.0 and 1.1. The rise came
from the placement of release 1.1, which the smaller netlist of ABC's
default script (commit 09f3ccf) and the 10 um macro halo (commit 1064003)
changed. In the engine, the smaller netlist put
``demapper_field[0]_reg`` about 300 um from its SRAM read source, and the
read-register pull of the tree stage moved it 250 um to where no other
register lay within the 60 um cluster diameter. The tree builder gives a
one-register cluster no leaf buffer, so the register hung on a level-3
branch of 1,042 um, 138 um from its buffer and inside the 150 um reach of
the far-sink buffering, which tested only that distance. At the top, the
narrower engines put the spine's northern branch point 2.2 um inside
``u_engine3``, and the tree builder moved those buffers into the row
channel, 300 um west of the spine's registers (a leaf net of 988 um against
272 um in release 1.0).

The port-register skew of release 1.1 (0.450 ns at slow, at
``u_channel_store.wr_addr_q[7]_reg``) had the same source: the ungated
branch, lined up by its delay chain with the latest gated branch rather
than the mean, sat 0.22 ns late as a whole, and the channel store's
registers hung on a level-3 net of 1,109 um, 340 um from its buffer.

The fix (``flow/common/clock_sinks.tcl``) buffers a register on a branch
that also feeds tree buffers, whatever its distance, and searches again
after each pass, since buffering the far sinks makes branches of their
neighbours. The top uses the distance rule alone, because the branch rule
buffered 471 of its registers. The top's band spare flops get clock
branches of their own: among the band registers they drew each band's tree
out to both ends of the die and put the dispatcher's and collector's
registers up to 1 ns late. Their branch roots stand 20 um from the band
roots, because a root on the same spot lost its input in the tree builder
and left the spare flops unclocked.

.. list-table:: Clock trees
   :header-rows: 1

   * - Figure
     - Engine 1.0
     - Engine 1.1
     - Engine 1.2
     - Top 1.0
     - Top 1.1
     - Top 1.2
   * - Worst clock-pin slew, typical (ps)
     - 80.5
     - 129.0
     - 53.6
     - 92.3
     - 132.2
     - 72.0
   * - Delay buffers
     - 132
     - 97
     - 66
     - 93
     - 97
     - 97
   * - Far-sink buffers
     - 149
     - 44
     - 156
     - none
     - none
     - 266

Flat hold
---------

In release 1.1, flat timing ended at +0.002 ns at the fast corner in both
modes, on the engine path from ``decode_wr_data[8]_reg`` to
``u_bank1.wr_data_q[0]_reg`` (+0.024 ns in the engine's own run). It was
launched through the decoder's pass clock gate and captured on the ungated
registers, which hung on ``clk`` itself and reached their leaves through a
chain of 18 ``sg13g2_buf_16`` delay buffers (0.83 ns at the fast corner)
that the tree builder had added to match the gated branches. Launch and
capture shared the tree only as far as the top's ``clkbuf_1_1_2_clk``, so
that reconvergence credited 48 ps while 1.06 ns of launch clock and 1.37 ns
of capture clock beyond it were derated apart.

The ungated registers of release 1.2 (266, and the 46 spare flops) hang on
a clock gate of their own, the same ``sg13g2_slgcp_1`` as the functional
gates, with ``GATE`` on a tie-high cell and ``SCE`` on ``scan_en``
(``free_clock_gate``, made by the tree stage). The SRAM clock pins stay on
``clk``, where the tree stage advances them. The tree builder balances the
new gate like the others, but it still pads it: 9 delay buffers lie ahead
of ``free_clock_gate`` and 14 ahead of the demapper's gate, none ahead of
the decoder's pass gate, because the builder lines every gate's branch up
with the latest one, the pass gate's 1,836 registers. A chain-free branch
would need the builder to balance to the mean rather than the latest
branch, which it does not offer, so the chain is shortened and not removed.
The engine's delay buffers fell from 97 to 66, and its register arrival at
the slow corner from 3.065 ns mean (2.827 to 3.516 ns) to 2.908 ns (2.776
to 3.347 ns), which also takes the port-register skew from 0.450 to
0.439 ns.

Flat timing now ends at +0.050 ns at the fast corner in both modes, on a
top path between two collector lanes (``g_buffer[2]`` lane 14 to
``g_buffer[0]`` lane 10, on ``SCD``), and the engine's own worst hold is
+0.053 ns, from a spare flop to the next flop of its chain. The path of
release 1.1 is no longer among the engine's worst hold paths.

Power
-----

.. list-table:: Power at the typical corner, workload (sign-off runs)
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 1.2
   * - ``pitta_engine``
     - 39.40 mW
     - 39.68 mW (+0.7%)
   * - ``pitta_idd``, the engines included
     - 168.5 mW
     - 171.9 mW (+2.0%)

The spares themselves draw only leakage, since their inputs are tied. The
increase is in the clock: 46 spare flops and 156 far-sink buffers in each
engine, and 130 spare flops with their branches and 266 far-sink buffers
at the top. Power at the other corners is not measured.

Misses
------

- The engine holds 46 spare flops against the plan's 48, for the reason
  given under Placement.
- The free-running branch still has 9 delay buffers ahead of its gate
  (18 in release 1.1), since the tree builder balances to the latest
  branch.
- The backward loop reads +0.329 ns routed, 0.30 ns less than in release
  1.1, and the engine's port-register skew is 0.439 ns against 0.5 ns.
- The top's static IR drop on ``VSS`` rose from 0.10% to 0.17% (2.07 mV),
  within the 1.5% share.
- The top's far-sink buffering adds 266 buffers, which the spare flops'
  branches need, and the distance rule alone leaves the top's branch-hung
  registers to the builder.
