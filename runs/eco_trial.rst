Spare-cell ECO trial
====================

Release 1.2 puts groups of spare cells into the base layers of both levels,
so that a late logic change can be made in metal alone. The trial makes one
small functional change at each level on the spares of a routed base, carries
it to GDS, parasitics and views, and judges it with a sign-off run of its own.
The trial is not released. The base recorded here is the release candidate,
the release run of commit a735698: the engine with 83 spare groups (46 of
them with a flop) and the top with 115 groups (65 of them with flops, 130
flops in all), built on that engine.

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

Each routing round is an OpenROAD run of its own. The changed nets lose
their wires, and every other net is made special for the round, with its
segments, vias and router patches copied into special wires, so that neither
router can move it. Its own wire and guides are set aside and put back
afterwards. Global and detailed routing then run on the changed nets alone,
on Metal2 to Metal4. A round ends with the router's markers and with the
antenna ratio of every gate on the routed nets, an SRAM pin's own metal
added (``ANTENNAMAXAREACAR`` of its LEF). The next round routes again every
signal net named in a marker, and gives a spare ``sg13g2_antennanp`` of the
nearest group to each gate within 15% of the rule and to each SRAM input on a
net of over 250 um. At most four rounds are run. A last run reads the base
and the result together and fails on any cell added, removed, moved or
resized, and on any untouched net whose wire differs from the base's in a
single segment or via.

Fill is left as the base placed it. The flow's own final stages then write the
database, DEF, netlist and one SPEF a corner (``flow/engine/12_final.tcl``,
``flow/top/12_final.tcl``), stream the GDS, and write the engine's Liberty
views one corner a run and its abstract.

Engine change
-------------

The loader keeps a frame-mark error: ``ld_last`` seen with a symbol other
than 511. The flag is cleared only by reset, and while it is set slot 0 of
the channel store reads its upper half (``A_ADDR[7]`` ORed with the flag).
The locked bench never sends such a frame, so the flag stays low in every
case. The change took 12 spares:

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
     - 9.8 um from the flop
   * - driver of the new ``A_ADDR[7]`` net
     - ``spare_g16_buf_4_0``
     - 20.1 um from the mux
   * - ``ld_last`` port buffer
     - ``spare_g01_buf_4_0``
     - 38.6 um from the pin
   * - diodes
     - ``spare_f02_antennanp_1``, ``spare_c01_antennanp_1``,
       ``spare_c01_antennanp_0``
     - 10.1, 76.0 and 79.3 um from their gates

The flag's reset comes from ``net15061``. ``ld_last`` has no load in the base
and so no port buffer, and the spare buffer beside the pin keeps the port net
short: the engine's view gives the pin 9.5 fF against 2.3 fF in the base.

The new net from the buffer to slot 0's ``A_ADDR[7]`` is 590 um long, and
665.9 um with the diode's branch. The ratios, with the macro's own 82.4 on
Metal2 (``RM_IHPSG13_2P_512x32_c2_bm_bist``), are

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - Before the spare diode
     - After
   * - ``u_channel_store.u_slot0/A_ADDR[7]``
     - ``eco_slot0_addr7``
     - 433.8 of 200 on Metal3
     - 86.5 of 200 on Metal2 (Metal3 joined to the diode)
   * - ``spare_f02_nand2_2_1/B``
     - ``eco_ld_last`` (912 um)
     - 228.1 of 200 on Metal3
     - 1.0 of 200 on Metal2
   * - ``u_channel_store.u_slot1/A_ADDR[7]``
     - ``net15652`` (1,081 um, with the mux and the diode)
     - 84.9 of 200 on Metal3
     - 84.9 of 200 on Metal3

Slot 1's pin was inside the rule either way, and took its diode because its
net is over 250 um.

Nineteen nets were routed again in two rounds. The first round left two
markers, both shorts on Metal2 between the base's ``_15843_`` and the mux's
output net ``eco_slot0_addr7_or`` beside ``spare_g16_mux2_1_0``. The second
round routed those two nets and the three nets that took diodes, and left no
marker.

.. list-table::
   :header-rows: 1

   * - Net
     - Base wire (um)
     - Trial wire (um)
     - Why
   * - ``eco_mark_error_n``, ``eco_mark_error_next``, ``eco_mark_error_next_local``,
       ``eco_mark_valid_last_n``, ``eco_mark_valid_last_held``
     - new
     - 319.9, 328.1, 10.8, 8.4, 12.7
     - new nets
   * - ``eco_slot0_addr7_or``
     - new
     - 18.9
     - new net, beside a marker
   * - ``eco_slot0_addr7``, ``eco_ld_last``
     - new
     - 665.9, 912.0
     - new nets, spare diodes
   * - ``ld_last``
     - 13.5
     - 38.2
     - new load (port buffer)
   * - ``net15652`` (``A_ADDR[7]`` of both slots in the base)
     - 988.5
     - 1,080.9
     - slot 0 taken off, new load (mux), spare diode
   * - ``net6693`` (``ld_valid``), ``u_loader.frame_end``, ``net15061`` (reset)
     - 74.9, 116.0, 121.1
     - 84.7, 114.5, 154.2
     - new load
   * - ``spare_g16_sdfrbpq_1_0_scan_q`` (flag)
     - 144.6
     - 151.8
     - new loads
   * - ``spare_f02_lo``, ``spare_g01_lo``, ``spare_g16_lo``, ``spare_g16_hi``
     - 54.2, 59.5, 62.5, 27.8
     - 44.6, 54.7, 44.7, 0.0
     - spares taken off the tie nets
   * - ``_15843_``
     - 62.6
     - 70.2
     - beside a marker

The other 44,511 nets kept the base's wires, every segment and via, the clock
tree's among them. No cell was added, removed, moved or resized.

Timing from the extracted parasitics of the final stage:

.. list-table::
   :header-rows: 1

   * - Engine
     - Base
     - Trial
   * - Setup, slow
     - 0.185 ns
     - 0.185 ns
   * - Hold, slow
     - 0.230 ns
     - 0.230 ns
   * - Setup, fast
     - 2.769 ns
     - 2.744 ns
   * - Hold, fast
     - 0.053 ns
     - 0.053 ns
   * - Mean register clock arrival, slow and fast
     - 2.908 and 1.204 ns
     - 2.908 and 1.204 ns

Each worst path is the base's own. The fast corner's is the port path from
``ld_first`` to ``load_wr_slot_reg``, which runs through ``u_loader.frame_end``
and lost 0.025 ns to the o21ai that net now also drives.

Top change
----------

The collector keeps a decision overrun of engine 2: a captured decision while
that engine's buffer is full. The flag is cleared only by reset and reads on
STATUS bit 8, ORed with ``in_frame``. The bench never overruns a buffer. The
change took 6 spares:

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

The flag's reset comes from ``net798``. ``in_frame`` reaches the status gate
through the spine's wire buffers and also feeds a scan chain, which was left
alone. The last of those buffer nets, ``net1366`` (668 um after the first
round), took the mux's A0 at 266.6 of 200 on Metal3 and 2.9 of 200 on Metal2
after the spare diode. The reg_clk groups of the register port were passed
over, since the flag is on ``clk``.

Sixteen nets were routed again in three rounds. The first round left three
markers, all Metal2 spacing: ``spare_n06_lo`` against ``net2984`` beside the
group, ``u_collector.capture_valid[2]`` against ``_0248_``, and ``net1644``
against ``u_collector.capture_done[2]`` at inputs A1 and B1 of
``u_collector.cell_209``. The second round routed the six nets of those
markers and ``net1366`` with its diode, and left one marker, ``_0248_``
against the clock leaf
``clknet_4_11__leaf_u_collector.g_buffer[2].u_buffer.g_lane[13].lane_clk``
at ``u_collector.g_buffer[2].u_buffer.cell_3``. The third round routed both
and left no marker.

.. list-table::
   :header-rows: 1

   * - Net
     - Base wire (um)
     - Trial wire (um)
     - Why
   * - ``eco_overrun_event_n``, ``eco_overrun_n``, ``eco_overrun_next``,
       ``eco_status_in_frame``
     - new
     - 4.3, 11.3, 34.6, 43.7
     - new nets
   * - ``net1366`` (``in_frame`` at the status gate)
     - 703.5
     - 687.7
     - new load (mux), spare diode
   * - ``u_collector.capture_valid[2]``, ``net1644`` (``buffer_full[2]``),
       ``net798`` (reset)
     - 270.0, 364.1, 50.2
     - 313.8, 471.7, 61.6
     - new load
   * - ``spare_n06_sdfrbpq_1_0_scan_q`` (flag)
     - 16.6
     - 419.0
     - new loads, out to the mux
   * - ``spare_n06_lo``, ``spare_n06_hi``, ``spare_f24_lo``
     - 79.6, 37.4, 58.5
     - 64.2, 37.4, 53.5
     - spares taken off the tie nets
   * - ``net2984``, ``u_collector.capture_done[2]``, ``_0248_``
     - 110.6, 50.3, 145.6
     - 120.2, 50.3, 141.1
     - beside a marker
   * - ``clknet_4_11__leaf_u_collector.g_buffer[2].u_buffer.g_lane[13].lane_clk``
     - 137.9
     - 142.6
     - beside a marker

The other 12,969 nets kept the base's wires, and no cell was added, removed,
moved or resized.

.. list-table::
   :header-rows: 1

   * - Top
     - Base
     - Trial
   * - Setup, slow
     - 0.245 ns
     - 0.243 ns
   * - Hold, slow
     - 0.127 ns
     - 0.127 ns
   * - Setup, fast
     - 2.125 ns
     - 2.124 ns
   * - Hold, fast
     - 0.050 ns
     - 0.050 ns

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
     - 0.185 ns
     - 0.185 ns
     - 0.127 ns
     - 0.127 ns
   * - func typ
     - 1.673 ns
     - 1.672 ns
     - 0.081 ns
     - 0.081 ns
   * - func fast
     - not timed
     - not timed
     - 0.050 ns
     - 0.050 ns
   * - shift slow
     - 19.641 ns
     - 19.640 ns
     - 0.127 ns
     - 0.127 ns
   * - shift typ
     - 23.553 ns
     - 23.553 ns
     - 0.081 ns
     - 0.081 ns
   * - shift fast
     - not timed
     - not timed
     - 0.050 ns
     - 0.050 ns

All twelve timing runs passed on both.

The top's first run stopped in its routing rounds. The script read the
sources of each marker as a Tcl list, which drops the backslashes of the
database's bus-bit names (``u_collector.capture_done\[2\]``), so such a net
was never found and never routed again. The marker at ``cell_209`` stood
through all four rounds, and the one against the clock leaf from the second
round on, and the run ended with
``eco_rounds: FAIL markers or antenna gates left after 4 rounds``. The script
now splits the sources at white space. With that, the top routed in three
rounds as above. The engine, rebuilt with the mended script, gave the same
reports, netlist and views, and a GDS that differs only in the date stamps
of its cells.

Sign-off
--------

``signoff/pitta_engine_trial.toml`` and ``signoff/pitta_idd_trial.toml``
include the locked limits files and repeat the release configurations' modes
and settings. Their files point at the trial builds, the design files at the
patched RTL, ``files.synth`` at its netlist, and ``[frozen]`` starts from the
base's ``final.odb`` with ``keep = base_layers, placement, pins, outline,
ports, clock_tree``. ``[frozen] layers`` names the layers that must stay the
base's, so it holds only TopVia1 to TopMetal2: a changed net loses its old
wires on every layer, Metal5 among them. The engine's configuration leaves
out the release's allowance of ``ld_last`` as an unread input, which the
trial reads.

The engine's run took 47 minutes and ended::

    SIGNOFF FAIL pitta_engine_trial (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

It was run again on the rebuilt engine that the top was made on, and every
item read the same.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - 10 of 10: no cell added, removed, moved or resized, 19 nets rerouted
   * - ``equiv``, ``rtl``
     - pass against the patched RTL and its netlist
   * - ``bench``, ``gatesim``, ``coverage``, ``mutants``
     - pass, and the bench does not see the flag
   * - ``lvs``, ``drc``, ``antenna``, ``routing``
     - pass
   * - ``slack``
     - pass, worst setup 0.185 ns (slow), worst hold 0.053 ns (fast)
   * - ``electrical``
     - pass, worst slew ``u_channel_store.u_slot1/A_ADDR[7]`` at 0.4933 ns
       of 0.5952 (slow)
   * - ``clocks``
     - pass, port skew 0.430 ns of 0.5 at
       ``u_channel_store.wr_addr_q[8]_reg`` (slow)
   * - ``lock``, ``design``, ``size``, ``structure``, ``placement``, ``grid``,
       ``crossings``, ``macros``, ``parasitics``, ``corners``, ``sdc``,
       ``constrained``, ``exceptions``, ``power``, ``ir``, ``goals``
     - pass
   * - ``record``
     - fail: ``runs/signoff.csv`` has no row for ``pitta_engine_trial``, since
       the trial is not released and so not recorded
   * - ``rebuilt``, ``levels``, ``faults``
     - not applicable: the configuration lists no rebuilt view and no planted
       fault, and the engine holds no hardened block

The top's configuration names the engine's trial run in its ``[[macro]]``
(``report``). Without it, ``lvs`` finds no run that passed ``drc`` and
``lvs`` on the engine's GDS, since the engine's trial run lies in its own
build and not under ``build/signoff``, and the top's run before this change
stopped its ``lvs`` with an error for that reason. With it, the top's run
took 34 minutes and ended::

    SIGNOFF FAIL pitta_idd_trial (not signed off): 30 passed; failed: levels, record; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - 10 of 10: no cell added, removed, moved or resized, 16 nets rerouted
   * - ``equiv``, ``rtl``
     - pass against the patched RTL and its netlist
   * - ``bench``, ``gatesim``, ``coverage``, ``mutants``
     - pass, and the bench does not see the flag
   * - ``lvs``, ``drc``, ``antenna``, ``routing``
     - pass, with the engine taken as clean on its trial run
   * - ``slack``
     - pass, worst setup 0.244 ns (slow), worst hold 0.050 ns (fast)
   * - ``electrical``, ``power``, ``ir``
     - pass
   * - ``clocks``
     - pass, worst clock slew 72.0 ps of 150 at ``spare_s21_sdfrbpq_1_1/CLK``
       (typ), as in the base, with the rerouted clock leaf
   * - ``lock``, ``design``, ``size``, ``structure``, ``placement``, ``grid``,
       ``crossings``, ``macros``, ``parasitics``, ``corners``, ``sdc``,
       ``constrained``, ``exceptions``, ``goals``
     - pass
   * - ``levels``
     - fail: the engine's trial run says FAIL, on its ``record`` item alone
   * - ``record``
     - fail: ``runs/signoff.csv`` has no row for ``pitta_idd_trial``, since
       the trial is not released and so not recorded
   * - ``rebuilt``, ``faults``
     - not applicable: the configuration lists no rebuilt view and no planted
       fault

Both failures follow from the trial not being recorded. No check of the
layout, the function or the timing failed at either level.

Findings for the base
---------------------

The trial on this base found no fault in the base itself, whose own
sign-off passed at both levels. It shows the following about the base as a
host for later ECOs:

- No spare flop lies near the loader or in the store channel, whose groups
  (``spare_c*``) have no flop. The nearest was 365 um from the frame-end
  logic, and the change needed a spare buffer to carry its next state there.
- Both slots' ``A_ADDR[7]`` hang on one net in the base (``net15652``,
  988.5 um). With slot 0 moved to the new net and the mux and a diode added,
  slot 1's pin became the engine's worst slew, 0.4933 ns of 0.5952 at the
  slow corner against the base's worst of 0.4757 ns
  (``u_bank2.u_macro/B_DIN[10]``). At the fast corner that pin went from
  0.192 to 0.240 ns. A later change that taps a store address net starts
  from a long net with little slew to spare.
- ``ld_last`` has no load in the base and so no port buffer. A change that
  reads it must take a spare buffer beside the pin, which ``spare_g01`` gave
  38.6 um away, or the engine's view gives the pin the whole wire behind it.
- Each group has two diodes. ``spare_c01`` gave both to the two SRAM address
  nets of this change, so a third long net into the store's pins there would
  go to the next group, 200 um on.
- Spare flops have no reset in the base. A flag that must clear at reset
  takes a net of the reset tree with room under the fanout limit.
- The base routes other nets close beside the spares' pins and beside the
  old pins of a changed net. A changed net is routed whole, so each of its
  old pins is reached anew beside held wires. One such neighbour was routed
  again in the engine and four in the top, one of them a clock leaf.

Earlier trial on the first trial base
-------------------------------------

The same change was first made on the release 1.2 trial build, and took the
same spares at both levels. Twenty nets were routed again at the engine and
twelve at the top, each in two rounds. The engine's mapping got its
next-state buffer, hold delay cell and port buffer there, after earlier
mappings had missed setup by 0.027 and 0.167 ns and hold by 0.048 ns, and
had failed sign-off's ``port_buffers`` with the spare NAND on the port net.
The sign-off runs on that base showed four faults in the base itself, none
of them from the trial:

.. list-table::
   :header-rows: 1

   * - Level and check
     - First trial base
     - Release candidate's base
   * - Engine ``electrical``
     - ``u_bank2.u_macro/A_REN`` and ``A_MEN`` at 0.975 ns of slew
       against 0.5952 (slow)
     - pass, worst SRAM input 0.4757 ns (``B_DIN[10]``)
   * - Engine ``clocks``
     - port skew 0.7305 ns against 0.5 at
       ``u_channel_store.wr_addr_q[2]_reg`` (slow)
     - pass, 0.424 ns at ``wr_addr_q[8]_reg``
   * - Top ``antenna``
     - ``clknet_2_0__leaf_clk_spine_regs`` at 342.94 of 200 on Metal2 at
       ``u_core_reset_sync.u_stage2/CLK``
     - pass, no net over the rule
   * - Top ``clocks``
     - spare flops' clock slew 233 ps against 150 at
       ``spare_s00_sdfrbpq_1_0/CLK`` (typ), 19 of 5,139 pins
     - pass, worst 72.0 ps at ``spare_s21_sdfrbpq_1_1/CLK``

All four were mended before the release run, and the release candidate's
own sign-off passes each item. The trial also found that the repair rounds'
weak-gate search (``eco_weak_gates`` in ``flow/common/eco.tcl``) read only
the ``Required ratio`` lines without the ``(VIOLATED)`` suffix, so a gate
already over the rule got no diode of its own. That was mended after the release commit, in cae95f2, so the release
candidate's base was built without it. Its layouts pass the antenna rule at
both levels, and the stricter deck below finds no marker in them.

Stricter antenna deck
---------------------

The kit's antenna deck made stricter (``scripts/antenna_strict.sh``, as
``make antenna-strict`` runs it) was run on the trial GDS of both levels,
and passed with no marker in either. It took 13 minutes on the engine and
15 on the top. The release run's own checks read the same on the base's GDS
of both levels.

Not checked
-----------

- The project's own netlist checks (scan shift, four-state and turnaround)
  were not run on the trial netlists. The spare flops keep their place in
  their chains in the database, but no chain was flushed.
- Neither flag was simulated. The bench never sends a bad frame mark or
  overruns a buffer, so the new logic is shown only by the equivalence of
  the layout with the patched RTL, and the patch itself is untested.
- As in the release run, ``drc`` did not check density at either level.
