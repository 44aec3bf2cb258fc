Top level to detailed placement
===============================

The top ``pitta_idd`` is placed from its own synthesized logic and four
copies of the engine's abstract. The runs below led to the first top-level
route. The bands are now held by regions, as ``runs/top_route.rst``
records, and ``runs/top_place.png`` shows the final build's placement. The flow runs in ``flow/top`` as one
OpenROAD script a stage, each saving ``build/pitta_idd/<n>_<stage>.odb``, and
is driven by the targets in ``flow/top.mk``.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Result
   * - ``engine-abstract``
     - ``build/pitta_engine/abstract/pitta_engine.lef`` and
       ``pitta_engine_<corner>.lib`` for ``slow``, ``typ`` and ``fast``, from
       ``ENGINE_ODB`` (default ``build/pitta_engine/6_detail_place.odb``)
   * - ``top-synth``
     - ``1_synth.v``, the top's own logic with the engine as a black box
   * - ``top-floorplan``, ``top-scan``, ``top-pdn``
     - ``2_floorplan.odb``, ``3_scan.odb``, ``4_pdn.odb``
   * - ``top-global-place``
     - ``5_global_place.odb``, with the top's scan chains stitched
   * - ``top-place``
     - ``6_detail_place.odb``, repaired and legalized, with its timing reports
   * - ``top-image``
     - ``runs/top_place.png``
   * - ``early-top``
     - ``signoff run signoff/pitta_idd.toml --early`` on the placed database

Every tool runs on 4 threads. Each timing model is written in its own
OpenROAD session, because a session with several corners loaded gives every
view the slow corner's clock-to-output. The models are written from
``constraints/pitta_engine/flow.sdc`` with ``scan_en`` free and without a
driving cell on the clock port. While the engine's database has no clock
tree, the clock insertion in each model (``min_clock_tree_path`` and
``max_clock_tree_path``) is set to zero, as the run record below explains.

Floorplan
---------

The outline is derived from the engine's abstract, the two channels and the
two bands. Every size is rounded up to the site (0.48 um) or the row
(3.78 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Engine
     - 1,473.60 x 1,345.68 um
     - read from the abstract LEF
   * - Spine channel
     - 40.32 um
     - 40 um, 84 sites
   * - Channel between the engine rows
     - 41.58 um
     - 40 um, 11 rows
   * - South band
     - 60.48 um
     - dispatcher, about 30,000 um2 with its logic, 16 rows
   * - North band
     - 260.82 um
     - collector, register port and counters, about 400,000 um2 after the
       scan swap, 69 rows
   * - Core
     - 2,987.52 x 3,054.24 um
     - two engine columns and the spine, bands, two engine rows and the
       channel
   * - Die
     - 3,006.72 x 3,092.04 um
     - core plus 9.6 um (20 sites) east and west and 18.9 um (5 rows) north
       and south, aspect 1.028

The bands were sized for an engine of 1,231.20 x 1,126.44 um, where the north
band at 260.82 um holds its 400,000 um2 at about 60%. The engine has since
grown, so the core is wider and the top's utilization lower than planned.
The bands are kept, since a narrower north band lengthened the collector's
paths (trial C below).

The engines are found by their master and placed with ``place_macro``:
``u_engine0`` at the south-west and ``u_engine2`` at the north-west in R0,
``u_engine1`` at the south-east and ``u_engine3`` at the north-east in MY, so
that every engine's pin edge faces the spine. They are flush with the core's
west and east edges, so the spine and the channel between the rows are the
only standard-cell area beside the bands.

.. list-table:: Pins, on Metal2 within 400 um of the die's centre line
   :header-rows: 1

   * - Edge
     - Ports
   * - South
     - ``sym_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_in[16]``, ``scan_out[16]``
   * - North
     - ``out_*``, ``reg_*`` (with ``reg_clk`` and ``reg_rst_n``),
       ``scan_in[15:8]``, ``scan_out[15:8]``, ``scan_in[21:17]``,
       ``scan_out[21:17]``

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Spacing between VDD and VSS
     - Pitch
     - Placed
   * - Metal1
     - 0.44 um
     -
     - rows
     - rails
   * - TopMetal1
     - 2.2 um
     - 7.8 um
     - 60 um
     - vertical, one pair centred on the spine, left out over the engines
   * - TopMetal2
     - 10 um
     - 10 um
     - 60 um
     - horizontal over the whole die, one pair centred on the channel between
       the engine rows, block pins

The TopMetal2 lines are wider than 5 um, so they are kept at least 5 um
apart. The gap is 10 um within a pair and 30 um between pairs. A macro grid for the
engine holds only ``add_pdn_connect`` between TopMetal1 and TopMetal2, which
joins the engines' TopMetal1 supply pins from the top's TopMetal2 straps.
``check_power_grid`` finds every shape of VDD and VSS connected.

Scan
----

Every flop but the synchronizers' (``u_stage1`` and ``u_stage2`` in the
``synchronizer`` and ``reset_sync`` wrappers) is swapped for its scan twin
before the grid is built, and ``SCE`` is joined to ``scan_en``. After global
placement the chains are stitched by location, in rows of 30 um taken from
the edge that holds their ports, and each chain's last flop replaces the tie
cell on its ``scan_out``. Engine chains 0 to 15 pass through the top from
port to engine pin.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Flops taken
   * - 16
     - ``clk``
     - 999
     - the southernmost fifth
   * - 17 to 20
     - ``clk``
     - 999, 999, 999, 995
     - the rest, in four slices from west to east
   * - 21
     - ``reg_clk``
     - 34
     - every ``reg_clk`` flop

The 10 synchronizer flops stay plain, so no chain ends on a synchronizer's
first stage.

Runs
----

Timing is at the slow corner with ``flow.sdc``, so it includes the scan
flops, the clock gates, 5% derates and 0.26 ns of uncertainty, with ideal
clocks and placement parasitics. Runs A to F used views written from the
engine's globally placed database, run G the views written from its
detailed placement (worst slack 0.037 ns at the engine, 50,028 cells).

In run A, ``repair_design`` left long nets of the collector's read
multiplexer on weak gates. Two ``o21ai_1`` drove 0.13 pF each with slews of
1.6 to 2.1 ns, and 11 pins stayed over their slew limit::

   1    0.138    2.066    1.638    5.634 ^ _14439_/Y (sg13g2_o21ai_1)
   1    0.132    1.597    2.052    7.686 v _14528_/Y (sg13g2_o21ai_1)
   ...
                                  -0.544   slack (VIOLATED)

From run B on, ``repair_design`` has a maximum wire length of 400 um and
slew and capacitance margins of 10%, so that those nets are buffered before
timing repair. Trial C narrowed the north band to 200 um, which lengthened
the same paths. When the engine grew (run D), the collector spread over the
wider north band, and a placement density of 0.75 (run E) pulled it back
together. Soft blockages over the channel between the engine rows (trial F)
kept the south engines' decision buffers in the north band, but moved the
worst path to the counters without a gain, so they were dropped.

With the engine's detailed placement and ``scan_mode`` bounded instead of
held (see the constraints record), the legalizer failed twice (``DPL-0036``)
on cells that global placement had left in the crowded spine and over the
engines, more than the default 100 rows from a free site::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  u_collector.g_buffer\[2\].u_buffer.write_valid_reg

``detailed_placement`` now allows 1,500 um across and 800 um up or down. The
largest move is 656 um. A second ``repair_design`` after timing repair was
tried to clear the last fanout violations, and it left the design at
-8.5 ns, so it is not in the flow.

The first views of the engine's detailed placement showed every engine
output at about -26 ns::

   0.000    0.000 ^ u_engine0/clk (pitta_engine)
 -26.378  -26.378 ^ u_engine0/dec_done (pitta_engine)

``write_timing_model`` had taken a clock insertion of 27.97 ns (rise) from
the engine's clock nets, which are not yet buffered, and with ideal clocks
OpenSTA subtracts that insertion from every clock-to-output arc. With
propagated clocks the same model gave the arc alone (1.34 ns), without the
insertion. ``flow/top/engine_model.tcl`` now writes the insertion as zero
while the engine has no clock tree, and the outputs arrive at 1.3 to 1.6 ns.
The fix moved no endpoint of the top into failure, because the paths from
the engines keep 2.7 ns.

.. list-table:: Slow corner after detailed placement
   :header-rows: 1

   * - Run
     - Engine (um)
     - Change
     - WNS (ns)
     - TNS (ns)
     - Electrical violations
     - Cells
     - Utilization
   * - A
     - 1,231 x 1,126
     - first run
     - -0.544
     - -1.50
     - 11
     - 20,920
     - 48.7%
   * - B
     - 1,231 x 1,126
     - wire length 400 um
     - -0.085
     - -0.085
     - 0
     - 22,045
     - 50.4%
   * - C
     - 1,231 x 1,126
     - north band 200 um
     - -0.250
     - -0.636
     - 2
     - 22,026
     - 59.4%
   * - D
     - 1,474 x 1,346
     - larger engine
     - -0.345
     - -0.665
     - 3
     - 22,149
     - 42.5%
   * - E
     - 1,474 x 1,346
     - density 0.75
     - -0.119
     - -0.302
     - 3
     - 21,798
     - 41.9%
   * - F
     - 1,474 x 1,346
     - channel blockages
     - -0.223
     - -0.523
     - 3
     - 21,627
     - 41.4%
   * - G
     - 1,474 x 1,346
     - engine's placed views
     - -0.255
     - -3.354
     - 2
     - 21,911
     - 42.1%
   * - H
     - 1,443 x 1,319
     - ``WINDOW = 12``, ``scan_en`` bound
     - -0.062
     - -0.217
     - 2
     - 21,757
     - 42.8%

The utilization is the standard-cell area over the core left free by the
engines (1,192,627 um2 in runs D to G). After the scan swap and before
placement run G holds 441,551 um2 (37.0%) in 15,913 cells. After placement
it holds 502,286 um2 in 21,911 cells, with 5,035 flops (5,025 of them scan
flops) and 6,005 buffers. The two electrical violations left are fanouts of
23 and 17 on repair buffers in the collector, against a limit of 8.

Worst paths
-----------

Run G has 44 failing endpoints, all in the north band. Paths into the
engines pass with at least 3.3 ns to spare, paths out of them with 2.7 ns,
the symbol input with 1.9 ns and the decoded output with 3.8 ns. The excerpt
is in ``runs/top_place_timing.txt``.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ns)
     - Cause
   * - ``u_collector.fetch_data``
     - 4
     - -0.255
     - the read row of one decision buffer fans out across the north band
       to its 512-to-1 selection, and the four buffers meet in one cone
   * - ``u_collector`` decision buffer rows
     - 16
     - -0.234
     - the write decode from ``capture_step`` to every row of a buffer
   * - ``u_reg_port.counter_value``
     - 14
     - -0.145
     - the longest frame time: a 32-bit compare and the selection of the
       four engines' times in one cycle, about 35 gates
   * - ``SCE`` of collector and counter flops, ``scan_en`` of ``u_engine2``
       and ``u_engine3``
     - 10
     - -0.03
     - ``scan_en`` from the south edge, timed only by the flow

Registering the selection of each decision buffer next to it, before the
four are combined, and the compare of the longest frame time would remove
the first and third groups. The core reset release from
``u_core_reset_sync`` reaches the farthest collector flop with 1.3 ns to
spare, through a buffer tree that repair builds across the die.

What is not done
----------------

The clock tree, hold repair, routing and extraction are not part of this
flow yet, so the figures above rest on ideal clocks, placement parasitics and
the engine's abstract, and they are estimates. The engine's views come from
a database that is neither routed nor clocked, so their clock latency is
zero, and the engine's own chains were not yet stitched, so its
``scan_out`` pins have no timing arcs. The antenna cells beside the engine
pins and the global route of the top, with the spine's track use, are not
done. The 44 failing endpoints wait for the RTL changes above.

Run H (commit 139ab13 with the ``scan_en`` bound of the flow constraints,
``make top-place``) used the views of the engine at ``WINDOW = 12``, which
is 1,442.88 x 1,319.22 um, so the core shrank to 2,926.08 x 3,001.32 um.
Its first attempt, with ``scan_en`` timed as a single-cycle input, missed by
1.129 ns on paths from ``scan_en`` into the engines' scan-enable pins::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_engine3 (rising edge-triggered flip-flop clocked by clk)
                                    -1.129   slack (VIOLATED)

``scan_en`` is held at 0 in ``func`` and changes only in ``shift``, whose
period is 50 ns, so ``flow.sdc`` now bounds its setup paths into ``clk`` at
the 20 ns shift budget and keeps its hold paths. The sign-off modes are
unchanged. With that, the worst paths are the collector's read of decision
buffer 0 into ``fetch_data``, at -0.062 ns, inside the target of -0.43 ns::

   Startpoint: u_collector.g_buffer[0].u_buffer.read_row[0]_reg
   Endpoint: u_collector.fetch_data[26]_reg
                                    -0.062   slack (VIOLATED)

Two fanout violations remain (18 against 8 on two repair buffers of the
collector). Not run here: the top's clock tree, routing and hold.

