Pitta-IDD integration notes
===========================

``pitta_idd`` is a hard block for IHP SG13G2 that sits between a
demodulator and an outer decoder, one block per carrier. It contains four
copies of the hardened engine ``pitta_engine``, which are merged into its
own views, so it is integrated as one macro. Its ports, budgets, registers
and reset rules are given in the Pitta-IDD interface, and its design and
floorplan in the Pitta-IDD specification.

Views
-----

``make handoff`` (the last step of ``make signoff``) collects every view
and the routed database of both levels under ``build/handoff``, with a
``MANIFEST`` of their SHA-256 sums, and ``scripts/handoff.sh`` fails on any
view it cannot find or write. Each view is then read back once by the tool
that a chip team would use (``scripts/handoff_readback.sh``), and the step
fails on any view that does not load cleanly. The top's LEF is written
from its final database, its Liberty models from its final netlist and
SPEF in one OpenSTA session a corner, and the SDC of each mode by
``write_sdc`` after the constraints are read on the extracted layout, so
that every port budget's reference register is resolved. The engine's LEF
and Liberty models are the views that the top was built with, also written
one corner a session. The manifest of release 1.2 is given in its run
record (``runs/release_1.2.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Read back by
   * - GDS
     - full layout, engines and SRAM macros included
     - KLayout: one top cell, bounding box equal to the LEF's ``SIZE``
   * - LEF
     - abstract with pins, obstructions and supply pins
     - OpenROAD, after the kit's technology LEF
   * - Liberty
     - timing model, one for each corner (slow 1.08 V 125 C, typical
       1.20 V 25 C, fast 1.32 V -40 C)
     - OpenROAD
   * - Verilog netlist
     - gate-level netlist with scan stitched, engines as instances
     - OpenSTA, linked at every corner with the kit's, the macros' and
       (at the top) the engine's Liberty
   * - SPEF
     - extracted parasitics, one for each corner
     - OpenSTA, on the linked netlist, every loaded driver annotated
   * - SDC
     - constraints of the ``func`` and ``shift`` modes, each port budget
       against the clock of a named register near the mean clock arrival
     - OpenSTA, on the linked netlist, with no unmatched object
   * - database
     - the routed OpenROAD database (``.odb``)
     - OpenROAD, which must find the level's block

The views of a level lie in ``build/handoff/<level>/``, named
``<level>.gds``, ``<level>.lef``, ``<level>.v`` and ``<level>.odb``, and
``<level>_<corner>.lib``, ``<level>_<corner>.spef`` and
``<level>_<mode>.sdc`` (corners ``slow``, ``typ`` and ``fast``, modes
``func`` and ``shift``). The chip team integrates ``pitta_idd``; the
engine's views are handed over for its own re-use and for flat timing.

The netlist and the GDS reference the SRAM macros
RM_IHPSG13_2P_512x32_c2_bm_bist and RM_IHPSG13_2P_512x16_c2_bm_bist of the
current SRAM release, read through ``$PDK_ROOT``. No view names the
withdrawn two-port 1024x32.

Clocks and resets
-----------------

``clk`` runs at 8.695 ns (115 MHz) and ``reg_clk`` at 40 ns (25 MHz), with
no phase relation between them. In ``shift`` both run at 50 ns from their
own pins. The block's ``clk`` tree is balanced inside the block, the
engines' trees included, so the chip's tree needs only to deliver ``clk``
to the pin.

The ``clk`` pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` in
the top's Liberty run from the earliest to the latest register of the
block, the engines' registers included, with the clock pin undriven. The
timing arcs of every port already count the block's insertion, so the
chip's timing adds only its own tree up to the pin.

.. list-table:: Clock insertion in the top's Liberty (release 1.4 run, ``runs/release_1.4.rst``)
   :header-rows: 1

   * - Corner
     - ``clk`` minimum
     - ``clk`` maximum
     - ``reg_clk`` minimum
     - ``reg_clk`` maximum
   * - slow, 1.08 V, 125 C
     - 3.02 ns
     - 4.07 ns
     - 0.28 ns
     - 0.44 ns
   * - typical, 1.20 V, 25 C
     - 1.92 ns
     - 2.65 ns
     - 0.19 ns
     - 0.29 ns
   * - fast, 1.32 V, -40 C
     - 1.29 ns
     - 1.86 ns
     - 0.13 ns
     - 0.20 ns

The port budgets are counted from the register nearest the mean clock
arrival (3.82 ns at slow, 2.38 ns at typical and 1.58 ns at fast in the
release 1.4 run), which the hand-off SDC names as each budget's reference pin.
The chip's tree should therefore balance the ``clk`` pin to that mean,
never to the maximum, which is the latest engine register.
``reg_clk`` reaches only the register port's ``reg_clk`` side (38 scan
flops, 4 of them spare, and its synchronizers), and its range is narrow.

``rst_n`` and ``reg_rst_n`` are active low, may be asserted
asynchronously and are released through synchronizers inside the block.
Both clocks must run while a reset is held. The minimum low times are
given and derived in the Pitta-IDD interface, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
   * - ``rst_n``
     - the core, the engines and the ``clk`` side of the register port
     - 3 ``reg_clk`` periods (120 ns)
   * - ``reg_rst_n``
     - the ``reg_clk`` side of the register port
     - 2 ``reg_clk`` periods (80 ns)

Scan and test modes
-------------------

Every flop but the synchronizers' is a scan flop, on 22 chains.

.. list-table:: Scan ports
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``scan_mode``
     - input
     - test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - input
     - shift enable of every scan flop and test enable of every clock gate
   * - ``scan_in[21:0]``
     - input
     - chain inputs, bit 21 on ``reg_clk`` and the others on ``clk``
   * - ``scan_out[21:0]``
     - output
     - chain outputs, each leaving the last flop of its chain

In functional use ``scan_en`` and ``scan_mode`` must be tied or driven low.
For a test, ``scan_mode`` is raised while the clocks are held, which
bypasses every reset synchronizer. Both clocks then run at 50 ns (20 MHz).
Both resets must be held high while chains are shifted. Between shifts they
may be asserted and released within their ``shift`` budget, 40% of the
period after the edge of their clock, and the ``shift`` mode times them at
every flop for recovery and removal. ``scan_en`` high shifts every chain by
one bit a clock edge and opens every clock gate, and ``scan_en`` low for a
cycle captures the functional inputs. ``scan_en`` has the budget of every
port while shifting, 40% of the period after the ``clk`` edge, and is
timed at both edges in the ``shift`` mode.

.. list-table:: Chains (the assignment is in the Pitta-IDD interface, section Scan)
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Part
     - Clock
     - Flops a chain
   * - 0 to 15
     - four chains in each engine
     - ``clk``
     - 1,247 to 1,250, 10 or 12 of them spare
   * - 16
     - south band
     - ``clk``
     - 349, 52 of them spare
   * - 17 to 20
     - north band, core side
     - ``clk``
     - 1,188 or 1,189, 74 spare over the four
   * - 21
     - north band, ``reg_clk`` side
     - ``reg_clk``
     - 38, 4 of them spare

A pattern needs as many shifts as the longest chain, 1,250, about 62.5 us at
20 MHz. A spare flop shifts like any other, and its ``D`` is tied low, so it
captures 0. ``make scan-shift`` flushes a pattern through every chain of the
final netlists.

Spare cells
-----------

Both levels hold groups of spare cells in their base layers, so that a late
change can be made in the metal and via layers alone. A group holds two
each of ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
``sg13g2_dlygate4sd3_1`` and ``sg13g2_antennanp``, one each of
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
``sg13g2_xor2_1`` and ``sg13g2_buf_4``, and its own ``sg13g2_tielo``. A
full group adds ``sg13g2_sdfrbpq_1`` (one in the engine, two at the top)
and a ``sg13g2_tiehi``. Every gate input is on the group's tie-low net and
every output is open. A spare flop has ``D`` low, ``RESET_B`` high,
``SCE`` on ``scan_en``, its clock on a free-running leaf of the tree, and
its place in a scan chain.

.. list-table:: Spare groups (release 1.2 run)
   :header-rows: 1

   * - Level
     - Where
     - Groups
   * - engine
     - staggered grid over the logic (``spare_g``), 110 um between rows,
       220 um between groups
     - 55, 46 of them full
   * - engine
     - along the channel store's channel (``spare_c``), 200 um apart
     - 3 gate-only
   * - top
     - north band (``spare_n``) and south band (``spare_s``) on the same
       grid
     - 63 full
   * - top
     - spine (``spare_p``), every 180 um
     - 15 gate-only
   * - top
     - beside the register port (``spare_r``), flops on ``reg_clk``
     - 2 full
   * - both
     - gaps of the grid (``spare_f``)
     - 25 in the engine, 35 at the top

Every placed logic cell lies within 110 um Manhattan distance of a group
(99.0 um at worst in the engine, 98.0 um at the top). The engine holds 46
spare flops and the top 130. The engine's free-running registers, the spare
flops among them, hang on their own held-open clock gate
(``free_clock_gate``), which the tree builder balances like the functional
gates. The top's band spare flops have clock branches of their own. The
boxes of every group are in ``build/<level>/reports/5_spare_groups.txt``,
and ``make spare-report-engine spare-report-top`` reports the groups, their
area, their clock cells and the reach on a final database.

A change is written as a patch against ``rtl/`` and a mapping script in
``eco/``. ``make eco-trial-engine`` and ``make eco-trial-top`` apply the
patch to a copy of the RTL, synthesize it for the equivalence, map the
change onto the nearest free spares of a copy of the base's final database,
and route the changed nets alone on Metal2 to Metal4 with every other net
held, so that the base layers, the pins and the outline stay as they were.
A new net over the antenna rule takes a spare ``sg13g2_antennanp``, since
no diode can be added. The trial sign-off configurations
(``signoff/pitta_engine_trial.toml``, ``signoff/pitta_idd_trial.toml``)
hold the base in their ``[frozen]`` table. An engine change reaches all
four copies, so the trial engine's views are written and the top's timing
and flat timing are run with them. The trial change at each level and its
results are in ``runs/eco_trial.rst``.

Port budgets
------------

The budgets of every port, and the driver and load that they assume, are
given in the Pitta-IDD interface, section Timing budgets. The symbol input
is budgeted for a source that uses 65% of the period, so the chip routes
it from the demodulator with the rest. The decoded output expects an
adjacent outer decoder. Every output leaves a flop.

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal, and ``VSS``. The SRAM
array supply is joined to ``VDD`` inside the block. Signals use Metal2 to
Metal5, and the top's grid uses TopMetal1 and TopMetal2 above the engines'
grids of Metal5 and TopMetal1.

The block's supply pins are its TopMetal2 straps. They run east to west
over the whole width of the block and end on both edges, 10 um wide, as
49 pairs of ``VDD`` and ``VSS`` lines 10 um apart at a pitch of 60 um. A
50th ``VDD`` line at the south edge (41 to 51 um) stops short of both
edges and is joined inside the block only. The chip grid joins them on TopMetal2, either by
straps that abut them at the block's east and west edges or by a ring
round the block that they reach. The LEF obstructs every layer from
Metal1 to TopMetal2 over the whole outline, so the chip routes no signal
and no supply across the block.

The limit of 3% static IR drop per rail is shared out as 1.5% to the
engines' grids and 1.5% to the top's. The sign-off runs feed each level at
every supply pin along its whole length, and ``make ir-edge-fed`` runs the
top's power and IR checks again with the supply fed only at both ends of
each TopMetal2 strap, as a chip grid that abuts the block's edges feeds it.

.. list-table:: Static IR drop at the workload's power, typical corner (release 1.2 run, and ``make ir-edge-fed`` on its build)
   :header-rows: 1

   * - Level, feed
     - ``VDD``
     - ``VSS``
   * - engine, every TopMetal1 pin
     - 0.07% (0.82 mV)
     - 0.09% (1.03 mV)
   * - top, every TopMetal2 strap along its length
     - 0.09% (1.12 mV)
     - 0.17% (2.07 mV)
   * - top, both ends of each TopMetal2 strap
     - 0.36% (4.37 mV)
     - 0.25% (3.05 mV)

With the edge feed the two levels together drop 0.43% on ``VDD``, the
worse rail (0.07% in the engine and 0.36% at the top), which leaves the chip about 2.5% of the 3% for its own grid up to the
block's edges. The chip's drop there adds to the block's.

Registers
---------

The register map, the access rules of the register port and the outcome
of requests that meet are given in the Pitta-IDD interface, section
Registers.

RTL freeze
----------

The RTL of release 1.0 was frozen at commit 664009b. Release 1.1 changed
it three times, all in the collector and all for reasons from its records.
The decision buffers became shift lanes (commit d12cffb), which recovers
the hold multiplexers, write decode and read multiplexer of 4,096 stored
bits; the skid register follows the fetch register while it is empty
(commit 19aaaf7), which took ``out_ready`` off 34 flops after flat timing
had its path 7 ps short; and the lane capture is written with constant
indices (commit 2c9f2a9), for the same registers and logic, since Icarus 13
could not read a loop variable there. The engine's RTL is unchanged since release 1.0. Line and
branch coverage of both levels and the mutant runs are part of CI. A later
RTL change needs a reason from a report, a review or a failing test, and is
made as an ECO with its own sign-off configuration.

Open at hand-off
----------------

Release 1.2 is signed off: the release run of commit a735698
(``runs/release_1.2.rst``) passed both whole sign-off runs (SIGNOFF PASS),
``signoff run --release`` at both levels and every own check, and ended
``signoff: PASS``. Nothing stands in ``signoff/pending``. The engine stays
above the architecture's cell estimate (36,131 against 18,000). The
engine's port-register skew is 0.439 ns against 0.5 ns, and its tightest
loop is the backward loop at +0.329 ns. Releases 1.1 (commit 9927617) and
1.0 (commit ff4bf72) remain signed off with their own views.

Limits of the views
-------------------

* The top was built and signed off with the engines as abstracts: their
  LEF for placement, routing and DRC, and their Liberty models for timing.
  The top's DRC and LVS treat the engines as black boxes, and each engine's
  layout is checked by its own sign-off run. Figures of the top that rest
  on the engines' models (the engines' part of its timing) are estimates
  of the engines' part. Flat timing, which reads both netlists with their
  SPEF, confirms them at the slow, typical and fast corners in both modes.
* The power figures (engine 39.40 mW, top 168.5 mW with the
  engines) come from one simulated workload at the typical corner, without
  glitches, and are estimates for the other corners. The IR-drop figures
  rest on the same power.
* The Liberty models time the block from its ports. Paths inside the block
  are not in them, and a chip that changes ``clk`` or the port drivers and
  loads of the interface's budgets must time the block from its netlist and
  SPEF.
* The engine views in the hand-off (LEF, Liberty per corner, netlist, SPEF
  and GDS) are those that the top was built and signed off with.
* The sign-off DRC of both levels does not check metal and active density,
  and under ``--release`` it leaves out the kit's extra rules for designs
  of over 10,000 cells. The chip's fill and its full deck must cover the
  block. The SRAM macros are the kit's, and their insides are not checked
  by DRC or LVS here.
