Spare-cell ECO trial
====================

Release 1.2 puts groups of spare cells into the base layers of both levels,
so that a late logic change can be made in metal alone. The trial made one
small functional change at each level on the spares of a routed base, carried
it to GDS, parasitics and views, and judged it with a sign-off run of its own.
The trial is not released. The base was the release 1.2 trial build: the
engine with 83 spare groups (46 of them with a flop) and the top built on it.

The change is kept as the example for later ECOs: a patch against ``rtl/``
and a mapping script per level in ``eco/``, the routing in
``scripts/eco_apply.tcl``, ``scripts/eco_check.tcl`` and
``scripts/eco_rounds.sh``, and the targets in ``flow/eco.mk``::

    make eco-trial-engine ECO_ENGINE_BASE=<engine build>
    make eco-trial-top ECO_TOP_BASE=<top build> ECO_ENGINE_BASE=<engine build>

Both read the base's ``final.odb`` only, and write to
``build/eco_trial/pitta_engine`` and ``build/eco_trial/pitta_idd``. The top
takes the trial engine's views, GDS and netlist.

Method
------

The patch is applied to a copy of ``rtl/``, which the flow's own synthesis
turns into the netlist for the equivalence (``files.synth``). The mapping
script picks the nearest free spares of the kinds it needs on a copy of the
base's final database: a spare is free while its inputs sit on its group's
tie-low net and its output is open, a spare flop while its D is tied. Only
spares change connections. A spare flop keeps its clock leaf, scan enable and
place in its chain. Its reset pin leaves the group's tie-high net for the
nearest net of the reset tree that has room under the fanout limit of 8.

Each routing round is an OpenROAD session of its own. The changed nets lose
their wires, and every other net is made special for the round, with its
segments, vias and router patches copied into special wires, so that neither
router can move it. Its own wire and guides are set aside and put back
afterwards. Global and detailed routing then run on the changed nets alone,
on Metal2 to Metal4. A round ends with the router's markers and with the
antenna ratio of every gate on the routed nets, an SRAM pin's own metal
added (``ANTENNAMAXAREACAR`` of its LEF). The next round routes the nets
beside a marker again, and gives a spare ``sg13g2_antennanp`` of the nearest
group to each gate within 15% of the rule and to each SRAM input on a net of
over 250 um. The last session reads the base and the result together and
fails on any cell added, removed, moved or resized, and on any untouched net
whose wire differs from the base's in a single segment or via.

Fill is left as the base placed it. The flow's own final stages then write the
database, DEF, netlist and one SPEF a corner (``flow/engine/12_final.tcl``,
``flow/top/12_final.tcl``), stream the GDS, and write the engine's Liberty
views one corner a session and its abstract.

Engine change
-------------

The loader keeps a frame-mark error: ``ld_last`` seen with a symbol other
than 511. The flag is cleared only by reset, and while it is set slot 0 of
the channel store reads its upper half (``A_ADDR[7]`` ORed with the flag).
The locked bench never sends such a frame, so the flag stays low in every
case. The mapping is

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Distance
   * - flag register ``mark_error_q``
     - ``spare_g16_sdfrbpq_1_0``
     - 365.2 um from the frame-end gate
   * - ``ld_valid`` NAND ``ld_last``
     - ``spare_f02_nand2_2_1``
     - 5.5 um from the o21ai
   * - hold delay on that NAND's output
     - ``spare_f02_dlygate4sd3_1_1``
     - 12.0 um from the o21ai
   * - next state (``o21ai``: NAND or ``frame_end``, and not the flag)
     - ``spare_f02_o21ai_1_0``
     - 68.3 um from the frame-end gate
   * - next state carried to the flop
     - ``spare_f02_buf_4_0``
     - 11.7 um from the o21ai
   * - flag inverted
     - ``spare_g16_inv_2_0``
     - 22.3 um from the flop
   * - ``A_ADDR[7]`` OR flag (mux with the flag on S and A1)
     - ``spare_g16_mux2_1_0``
     - 9.8 um from the flop, 580 um from the pin
   * - driver of the new ``A_ADDR[7]`` net
     - ``spare_g16_buf_4_0``
     - 20.1 um from the mux
   * - ``ld_last`` port buffer
     - ``spare_g01_buf_4_0``
     - 38.6 um from the pin
   * - diodes
     - ``spare_c01_antennanp_1``, ``spare_c01_antennanp_0``,
       ``spare_f02_antennanp_1``
     - 76.0, 79.3 and 10.1 um from their gates

The first two mappings missed timing. With every gate at the flop,
``frame_end`` took a 365 um branch and its ``and4_1`` lost 0.3 ns, so that
``load_wr_slot`` missed setup by 0.027 ns at the slow corner. With the
``o21ai`` at the frame-end logic driving the long net to the flop itself,
the flop's D had 0.63 ns of slew and missed setup by 0.167 ns. The spare
buffer on that net closed both. ``ld_valid`` and ``ld_last`` come from ports
whose budget leaves no hold time at the first flop, and the flop missed hold
by 0.048 ns at the fast corner until the spare delay cell was put behind the
NAND. ``ld_last`` had no load in the base and so no port buffer. With the
spare NAND on the port net itself, sign-off's ``port_buffers`` failed, and the
engine's view gave the pin the whole 970 um run: 166 fF against 2.3 fF in the
base, which put the top's ``u_dispatcher.ld_last_reg/Q`` at 419 fF against
its limit of 300. A spare buffer of the group beside the pin takes it now, and
the pin reads 9.5 fF.

The new net from the buffer to slot 0's ``A_ADDR[7]`` is 588 um long. Its
ratios, with the macro's own 82.4 on Metal2, are

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - Before the spare diode
     - After
   * - ``u_channel_store.u_slot0/A_ADDR[7]``
     - ``eco_slot0_addr7`` (588 um, 689 um with the diode's branch)
     - 425.2 of 200 on Metal3
     - 83.0 of 200 on Metal2 (Metal3 joined to the diode)
   * - ``spare_f02_nand2_2_1/B``
     - ``eco_ld_last`` (914 um)
     - 238.3 of 200 on Metal3
     - 1.5 of 200 on Metal2
   * - ``u_channel_store.u_slot1/A_ADDR[7]``
     - ``sram_net_418299`` (692 um, with the branch to the mux)
     - 98.1 of 200 on Metal2
     - 98.1 of 200 on Metal2

The buffer's output diffusion joins ``eco_ld_last`` only from Metal4 up, so the
NAND at its far end took its own group's diode. The kit's antenna deck made
stricter (``scripts/antenna_strict.sh``) found no marker in the trial
engine's GDS.

Twenty nets were routed again in two rounds. The first round left three
markers, all where a held net ran beside an open output of ``spare_g16``
(the mux and the buffer) or beside the flop's D, and the second round
rerouted those three neighbours and the diodes' nets with no marker left.

.. list-table::
   :header-rows: 1

   * - Net
     - Base wire (um)
     - Trial wire (um)
     - Why
   * - ``eco_mark_error_n``, ``eco_mark_error_next``, ``eco_mark_error_next_local``,
       ``eco_mark_valid_last_n``, ``eco_mark_valid_last_held``, ``eco_slot0_addr7_or``
     - new
     - 319.7, 326.7, 10.8, 8.4, 10.4, 18.7
     - new nets
   * - ``eco_slot0_addr7``
     - new
     - 688.6
     - new net, spare diode
   * - ``eco_ld_last``
     - new
     - 914.0
     - new net, spare diode
   * - ``ld_last``
     - 13.5
     - 38.2
     - new load (port buffer)
   * - ``sram_net_418299``
     - 71.5
     - 692.2
     - new load (mux), spare diode
   * - ``net6693`` (``ld_valid``), ``u_loader.frame_end``, ``net15061`` (reset)
     - 104.2, 108.3, 131.3
     - 108.1, 111.1, 162.9
     - new load
   * - ``spare_g16_sdfrbpq_1_0_scan_q`` (flag)
     - 75.8
     - 86.0
     - new loads
   * - ``spare_f02_lo``, ``spare_g01_lo``, ``spare_g16_lo``, ``spare_g16_hi``
     - 54.2, 58.6, 62.3, 27.8
     - 47.6, 54.7, 41.5, 0.0
     - spares taken off the tie nets
   * - ``net14349``, ``net18327``
     - 97.6, 63.6
     - 99.8, 65.0
     - beside a marker

The other 44,514 nets kept the base's wires, every segment and via, the clock
tree's among them. No cell was added, removed, moved or resized.

Timing from the extracted parasitics of the final stage:

.. list-table::
   :header-rows: 1

   * - Engine
     - Base
     - Trial
   * - Setup, slow
     - 0.268 ns
     - 0.253 ns
   * - Hold, slow
     - 0.229 ns
     - 0.229 ns
   * - Setup, fast
     - 2.716 ns
     - 2.706 ns
   * - Hold, fast
     - 0.038 ns
     - 0.038 ns
   * - Mean register clock arrival, slow and fast
     - 3.162 and 1.316 ns
     - 3.162 and 1.316 ns

Top change
----------

The collector keeps a decision overrun of engine 2: a captured decision while
that engine's buffer is full. The flag is cleared only by reset and reads on
STATUS bit 8, ORed with ``in_frame``. The bench never overruns a buffer.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Distance
   * - flag register ``overrun_q``
     - ``spare_n06_sdfrbpq_1_0`` (north band, on ``clk``)
     - 36.7 um from ``capture_valid[2]``
   * - ``capture_valid[2]`` NAND ``buffer_full[2]``
     - ``spare_n06_nand2_2_0``
     - 22.3 um from the flop
   * - flag inverted
     - ``spare_n06_inv_2_0``
     - 27.1 um from the flop
   * - next state (NAND of the two)
     - ``spare_n06_nand2_2_1``
     - 25.1 um from the flop
   * - STATUS bit 8 OR flag
     - ``spare_f24_mux2_1_0``
     - 41.1 um from the status gate ``u_reg_port.cell_212``
   * - diode
     - ``spare_f24_antennanp_0``
     - 20.2 um from the mux

``in_frame`` reaches the status gate through the spine's wire buffers and
also feeds a scan chain (``u_spine_return.q[2]_reg/SCD``), which was left
alone. The last of those buffer nets, ``net1365`` (734 um), took the mux's
A0 at 251.0 of 200 on Metal3 and 2.5 after the spare diode. The reg_clk
groups of the register port were passed over, since the flag is on ``clk``.
Twelve nets were routed again in two rounds with no marker, and the other
12,667 nets kept the base's wires.

.. list-table::
   :header-rows: 1

   * - Net
     - Base wire (um)
     - Trial wire (um)
     - Why
   * - ``eco_overrun_event_n``, ``eco_overrun_n``, ``eco_overrun_next``,
       ``eco_status_in_frame``
     - new
     - 9.1, 9.2, 33.1, 43.6
     - new nets
   * - ``net1365`` (``in_frame`` at the status gate)
     - 734.3
     - 681.3
     - new load (mux), spare diode
   * - ``u_collector.capture_valid[2]``, ``net1640`` (``buffer_full[2]``),
       ``net797`` (reset)
     - 256.1, 361.2, 50.2
     - 313.1, 462.1, 64.3
     - new load
   * - ``spare_n06_sdfrbpq_1_0_scan_q`` (flag)
     - 16.6
     - 416.3
     - new loads, out to the mux
   * - ``spare_n06_lo``, ``spare_n06_hi``, ``spare_f24_lo``
     - 80.5, 37.4, 50.8
     - 58.9, 39.5, 47.3
     - spares taken off the tie nets

.. list-table::
   :header-rows: 1

   * - Top
     - Base
     - Trial
   * - Setup, slow
     - 0.279 ns
     - 0.282 ns
   * - Hold, slow
     - 0.147 ns
     - 0.147 ns
   * - Setup, fast
     - 1.858 ns
     - 1.857 ns
   * - Hold, fast
     - 0.051 ns
     - 0.051 ns

Flat timing (``scripts/flat_timing.tcl``, both netlists and all SPEFs), the
base against the trial top with the trial engines:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Base setup
     - Trial setup
     - Base hold
     - Trial hold
   * - func slow
     - 0.299 ns
     - 0.301 ns
     - 0.147 ns
     - 0.147 ns
   * - func typ
     - 1.270 ns
     - 1.270 ns
     - 0.087 ns
     - 0.087 ns
   * - func fast
     - not timed
     - not timed
     - 0.017 ns
     - 0.017 ns
   * - shift slow
     - 18.455 ns
     - 18.455 ns
     - 0.147 ns
     - 0.147 ns
   * - shift typ
     - 22.802 ns
     - 22.802 ns
     - 0.087 ns
     - 0.087 ns
   * - shift fast
     - not timed
     - not timed
     - 0.017 ns
     - 0.017 ns

All twelve sessions passed on both. The top's figures above are from the
trial engine with the ``ld_last`` port buffer; a first top run on the engine
without it failed ``electrical`` on ``u_dispatcher.ld_last_reg/Q`` (419 fF of
300) and on the slew of two buffers of that net.

Sign-off
--------

``signoff/pitta_engine_trial.toml`` and ``signoff/pitta_idd_trial.toml``
include the locked limits files and repeat the release configurations' modes
and settings. Their files point at the trial builds, the design files at the
patched RTL, ``files.synth`` at its netlist, and ``[frozen]`` starts from the
base's ``final.odb`` with ``keep = base_layers, placement, pins, outline,
ports, clock_tree``. ``[frozen] layers`` names the layers that must stay the
base's, so it holds only TopVia1 to TopMetal2: a changed net loses its old
wires on every layer, and ``sram_net_418299`` and ``ld_last`` had Metal5 in
the base. The engine's configuration leaves out the release's allowance of
``ld_last`` as an unread input, which the trial reads.

The engine's run took 30 minutes and ended::

    SIGNOFF FAIL pitta_engine_trial (not signed off): 28 passed; failed: clocks, electrical, record; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - ``frozen``
     - 10 of 10: no cell added, removed, moved or resized, 20 nets rerouted
     - the trial
   * - ``equiv``, ``rtl``
     - pass against the patched RTL and its netlist
     - the trial
   * - ``bench``, ``gatesim``, ``coverage``, ``mutants``
     - pass; the bench does not see the flag
     - the trial
   * - ``lvs``, ``drc``, ``antenna``
     - pass
     - the trial
   * - ``slack``
     - pass, worst setup 0.254 ns (slow), worst hold 0.038 ns (fast)
     - the trial
   * - ``electrical``
     - fail: ``u_bank2.u_macro/A_REN`` and ``A_MEN`` at 0.9785 ns of slew
       (at most 0.5952) at the slow corner, 0.5743 (at most 0.476) at typ
     - the base, whose own run reads 0.975 ns
   * - ``clocks``
     - fail: port skew 0.731 ns (at most 0.5) at
       ``u_channel_store.wr_addr_q[2]_reg`` at the slow corner, 0.549 at typ
     - the base, whose own run reads 0.7305 ns
   * - ``record``
     - error: ``runs/signoff.csv`` has no row for ``pitta_engine_trial``
     - the trial is not recorded, since it is not released

Earlier runs of the trial failed two more items, both mended: ``lvs``, on a
short of ``u_loader.frame_end`` with the reset net ``net14993``, before the
held nets kept their router patches; and ``electrical``'s ``port_buffers``,
on ``ld_last``, before it had its spare port buffer.

The top's run had not ended when this record was written, 45 minutes in, with
``drc``, ``lvs``, ``gatesim``, ``mutants``, ``levels``, ``goals`` and
``record`` still to report. Of the 26 checks that had reported, 23 passed,
``rebuilt`` was not applicable, and two failed, both as in the base's own run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - ``frozen``
     - 10 of 10: no cell added, removed, moved or resized
     - the trial
   * - ``equiv``, ``rtl``, ``bench``, ``coverage``
     - pass; the bench does not see the flag
     - the trial
   * - ``electrical``, ``slack``, ``power``, ``ir``
     - pass
     - the trial
   * - ``antenna``
     - fail: ``clknet_2_0__leaf_clk_spine_regs`` on Metal2 at
       ``u_core_reset_sync.u_stage2/CLK``, 342.94 of 200
     - the base, whose own run reads the same
   * - ``clocks``
     - fail: slew 233.06 ps (at most 150) at ``spare_s00_sdfrbpq_1_0/CLK`` at
       the typical corner, 19 of 5,139 pins
     - the base, whose own run reads the same

The base's own run also failed ``levels``, on the engine's failed report, and
``record``; the trial's ``record`` has no row for ``pitta_idd_trial``.

Findings for the base
---------------------

These stand in the base itself and were read again in the trial:

- The engine's ``u_bank2.u_macro/A_REN`` and ``A_MEN`` have 0.975 ns of slew
  against the limit of 0.5952 at the slow corner (``electrical``).
- The engine's port skew is 0.7305 ns against 0.5 at
  ``u_channel_store.wr_addr_q[2]_reg`` (``clocks``).
- The top's ``clknet_2_0__leaf_clk_spine_regs`` breaks the antenna rule on
  Metal2 at ``u_core_reset_sync.u_stage2/CLK``, 342.94 of 200 (``antenna``).
- At the top, the clock leaf of the south band's spare flops has 233 ps of
  slew against 150 at the typical corner, worst at
  ``spare_s00_sdfrbpq_1_0/CLK``, 19 of 5,139 clock pins (``clocks``).

These the trial showed:

- No spare flop lies near the loader or in the store channel, whose groups
  (``spare_c*``) have no flop. The nearest was 365 um from the frame-end
  logic, and the change needed a spare buffer to carry its next state there.
  A flop in the channel groups would keep such a flag local.
- A flop fed from an engine port needs a delay cell for hold, since the port
  budget starts at 0% of the period. Each group's two delay cells served.
- ``ld_last`` has no load in the base and so no port buffer. A change that
  reads it must take a spare buffer beside the pin, or the engine's view
  gives the pin the whole wire behind it and the top's driver breaks its
  capacitance limit. ``spare_g01`` was 38.6 um from the pin; the other unread
  inputs should be checked for a group as close.
- Each group has two diodes. ``spare_c01`` gave both to the two SRAM address
  nets of this change, so a third long net into the store's pins there would
  go to the next group, 200 um on.
- Spare flops have no reset in the base. A flag that must clear at reset
  takes a net of the reset tree, and the loader's own reset net was full at
  the fanout limit of 8.
- The base routes other nets close beside the spares' open outputs. Three
  such nets had to be routed again for access, one of them (``net18327``) the
  spare flop's own scan input.
- ``flow/common/eco.tcl`` reads ``Required ratio`` lines only without the
  ``(VIOLATED)`` suffix, so ``eco_weak_gates`` passes over gates already over
  the rule. The flow's repair rounds catch those by count, but a script that
  relies on the list alone does not.

Tool behaviour met on the way, and handled in the scripts: a detailed route
on a database that holds the base's access points stopped in
``dbITerm::setAccessPoint``; a second ``detailed_route`` in one session took
only the database's changes and routed nets that had been made special since;
and the path iterator of a wire leaves out the router's patches.

Not checked
-----------

- The project's own netlist checks (scan shift, four-state and turnaround)
  were not run on the trial netlists. The spare flops keep their place in
  their chains in the database, but no chain was flushed.
- The stricter antenna deck (``scripts/antenna_strict.sh``) was run on the
  trial engine's GDS only, where it found no marker. It was not run on the
  trial top's GDS or on the base's.
- The trial has been made on the trial base only, not yet on the release
  candidate's databases.
