Own sign-off checks
===================

The sign-off tool makes the standard checks of both levels. The checks
below are the project's own, for what it does not judge: flat timing across
the hierarchy, the scan chains, unknown values after reset, the extrinsic
bank turnaround, utilization, the TopMetal2 spacing rule TM2.bR, antennas
under a stricter reading of the kit's deck and the withdrawn SRAM shape. Each script ends on a line with PASS or FAIL and exits
non-zero on a failure. A missing file, a tool that stops or a report that
cannot be read is a failure.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Script
     - Checks
     - Seen failing on
   * - ``scripts/flat_timing.tcl``
     - setup at slow and typical and hold at every corner, in each mode,
       one session a mode and corner, on both final netlists with the
       engine's parasitics read once for every copy
     - a missing netlist, and a ``clk`` of 4 ns
   * - ``scripts/scan_shift_sim``
     - every chain of each level, traced in the netlist and flushed in
       Icarus with ``scan_en`` and ``scan_mode`` high
     - a chain compared one shift early, a cut chain link
       (``tests/cases/scan/cut_link.v``), and the top's netlist at
       detailed placement
   * - ``scripts/four_state_sim``
     - no X or Z on the control outputs of the top and of the four engines
       after reset, over idle cycles, one register read and one frame
     - ``out_last`` left unconnected
       (``tests/cases/fourstate/undriven_out_last.sed``)
   * - ``scripts/turnaround_monitor``
     - cycles from the latest demapper-pass read of an address to its
       demapper write-back, at the pins of all twelve extrinsic banks,
       over the sustained workload
     - a limit of 5 cycles
   * - ``scripts/utilization``
     - prints the utilization of both levels on the scan-swapped netlist
     - a missing database
   * - ``scripts/tm2_spacing.py``
     - TM2.bR in the top's GDS
     - a strap with a line 3 um away over 100 um
       (``tests/cases/tm2/make_tm2_case.py``)
   * - ``scripts/antenna_strict.sh``
     - the kit's antenna deck on both GDS, made stricter at run time so
       that a diode protects a gate only from the layer that joins it on;
       cumulative metal ratios up to 220 are listed and stand, anything
       else fails
     - a gate with 150 um of Metal1 and no diode
       (``tests/cases/antenna/make_antenna_case.py``)
   * - ``scripts/check_withdrawn.sh``
     - no netlist of either level names the withdrawn 1024x32 shape
     - the existing ``test-withdrawn`` case
   * - ``scripts/handoff.sh`` and ``scripts/handoff_views.tcl``
     - collect and write the hand-off views, 22 files with a manifest
     - missing final files, a missing netlist

No SDC of either level limits clock-path slew (``set_max_transition
-clock_path`` appears nowhere under ``constraints/``), so there is no own
slew check at the clock-tree pins.

Make targets
------------

``make signoff`` builds the engine to its GDS and views, then the top in a
make of its own against the routed engine, runs ``signoff run`` on both
configurations into ``build/signoff/pitta_engine`` and
``build/signoff/pitta_idd`` (with ``RECORD=--record`` the figures go to
``runs/signoff.csv``), then every script, and last ``make handoff``. It
carries on after a failure and lists the failed targets.
``make own-checks-rtl`` needs only the RTL, takes about two minutes and can
run in CI. The targets live in ``flow/signoff.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``own-checks-rtl``
     - ``four-state-rtl``, ``turnaround-rtl`` and ``bad-inputs``
   * - ``own-checks-netlist``
     - ``flat-timing``, ``flat-timing-tight``, ``scan-shift``,
       ``four-state-engine``, ``four-state-netlist``,
       ``turnaround-engine``, ``turnaround-netlist``, ``utilization``,
       ``tm2-spacing``, ``antenna-strict`` and ``check-withdrawn-all``
   * - ``bad-inputs``
     - each script once on its bad input, which must fail with the
       expected line (``scripts/expect_fail``)

The netlist runs take their inputs from ``ENGINE_FINAL_V``, ``TOP_FINAL_V``,
``ENGINE_SPEF``, ``TOP_SPEF`` (``%`` stands for the corner), ``TOP_GDS``
and ``ENGINE_CHAINS``. The ``-engine`` targets run the engine's final netlist
under the top's RTL, which Icarus reads as written, so they can run before
the top is finished. The turnaround runs on netlists simulate
``NETLIST_FRAMES`` frames (6), which keeps every engine busy, in about ten
minutes.
``flat-timing-tight`` must fail with ``clk`` at ``TIGHT_PERIOD`` (4 ns).

Simulation models
-----------------

The kit's cell models clock through the delayed signals of their timing
checks, which neither simulator drives. ``tests/models/sg13g2_sequential.v``
replaces the kit's flip-flops, latches and clock gates with functional
models whose Q changes 50 ps after the edge. Without that delay a flop
behind a zero-delay clock tree would take its neighbour's new value.
``scripts/kit_models.py`` writes the kit's file without those cells under
``build/checks``, and the combinational cells and the SRAM models with
``FUNCTIONAL`` come from the PDK.

Results so far
--------------

The engine's final netlist, SPEF and GDS were written while these checks
were being built, and the top reached its clock tree. The runs below used
the engine's ``final.v`` or its ``8_cts.v``, its chain list
``scan_chains.tsv``, and netlists written from the top's
``6_detail_place.odb`` and ``7_cts.odb`` into ``build/checks/trial``.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Check
     - Input
     - Result
   * - four-state, RTL
     - RTL as Yosys elaborates it
     - PASS over 5,239 cycles, 32 words out
   * - four-state, netlist
     - top after its clock tree, engine ``final.v``
     - PASS over 5,239 cycles (also at detailed placement with
       ``8_cts.v``)
   * - four-state, engine netlist
     - top RTL, engine ``final.v``
     - PASS over 5,239 cycles (also with ``8_cts.v``)
   * - turnaround, RTL
     - 24 frames, 28,111 cycles
     - PASS, longest 6 cycles against 8
   * - turnaround, netlist
     - 6 frames, top after its clock tree, engine ``final.v``
     - PASS, longest 6 cycles (also 2 frames at detailed placement)
   * - turnaround, engine netlist
     - 6 frames, 9,759 cycles, top RTL, engine ``final.v``
     - PASS, longest 6 cycles (also with ``8_cts.v``)
   * - scan shift, engine
     - ``final.v``
     - PASS, chains of 1,238, 1,238, 1,237 and 1,237 in the listed order
       (also on ``8_cts.v``)
   * - scan shift, top
     - top at detailed placement with ``8_cts.v``
     - FAIL, chains 16 to 21 (the 16 engine chains pass)
   * - scan shift, top
     - top after its clock tree (``7_cts.odb``, rebuilt with the
       stitching fix) with the engine's ``final.v``
     - PASS, all 22 chains, 998 flops in chains 16 to 19, 997 in chain 20
       and 34 in chain 21
   * - utilization
     - ``3_scan.odb`` of both levels
     - engine 0.528, top 0.378
   * - withdrawn shape
     - 14 netlists, every stage of the engine up to ``final.v``, the top's
       synthesis and scan netlists
     - PASS, the top's final netlist is missing
   * - flat timing
     - no final inputs
     - FAIL, missing input
   * - flat timing, trial
     - top after its clock tree, engine ``final.v``, no parasitics
     - FAIL, ``func`` setup -0.393 ns at slow, hold -0.875 ns at slow
       and -0.442 ns at fast
   * - TM2.bR
     - no top GDS
     - FAIL, missing input

Icarus cannot read the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

Icarus 13 stops on the RTL as written, so the four-state check of the RTL
fails without ``--translate``::

    rtl/engine/decoder.sv:35: sorry: packed array parameters are not supported yet.

With that line bypassed in a scratch copy, it stops on bit selects of a
genvar by a loop variable in ``branch_metric.sv`` line 23 and in
``decoder_output.sv`` lines 103 to 143. Neither ``-g2009`` nor
``-g2005-sv`` gets past the first error. The smallest way found that
leaves ``rtl/`` untouched is to let Yosys elaborate the RTL
(``read_slang --keep-hierarchy``, ``proc``, ``opt_clean``) and write it
back as plain Verilog, which Icarus reads. ``four-state-rtl`` runs it so,
and the script prints the compile failure as a note. The result is that of
Yosys's elaboration, not of the source text. Its ``case`` and ``if``
statements become multiplexers, whose unknown selects usually spread X more
widely than the original statements, but the two are not proved equal.

Top scan outputs with two drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the top's netlist at detailed placement, as it stood before the fix
below, the chains through the engines come out after exactly their length,
but ``scan_out[16]`` to ``scan_out[21]`` read X or 0::

    scan_shift_sim: FAIL scan_out[16] has 2 drivers: _21237_, output133
    scan_shift_sim: FAIL chain 16: 152 of 305 bits differ after 998 shifts; the pattern appears after no shifts
    scan_shift_sim: FAIL chain 21: 629 of 1269 bits differ after 34 shifts; the pattern appears after no shifts

Probing chain 21 showed all 34 flops shifting correctly. In the database
the port is on the stitched net alone, but the RTL's tie of each of these
outputs reaches the port through a buffer (``sg13g2_tielo`` into
``sg13g2_buf_1 _21237_``). The stitching step of the top destroys tie cells
only on the port's own net, so the buffer and its tie stay, on a net that
keeps the port's name. ``write_verilog`` then gives the port a second
driver. The layout is not shorted, but every tool that reads the written
netlist (gate-level simulation, LVS against the netlist) sees the port
tied low. The top's stitching now removes the whole tie-and-buffer cone
of each scan output (commit 91685a6), and the netlist of the rebuilt top
after its clock tree passes every chain. The engine's stitching stops on
anything but a tie cell and is not affected.

The first run on the rebuilt top stopped in the tracer, because 16
repeaters lie between the last flop of chain 16 in the north band and its
port on the south edge. The tracer now follows up to 64 buffers or
inverters between two chain elements.

Seen failures
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Lines from the run
   * - scan, one shift early (engine ``8_cts.v``)
     - ``FAIL chain 0: 34 of 66 bits differ after 1237 shifts; the pattern
       appears after 1238 shifts``
   * - scan, cut link
     - ``FAIL chain 1: the chain stops after 2 flops at b1, short of
       scan_out[1]`` and, simulated at the listed length, ``33 of 65 bits
       differ after 4 shifts``
   * - four-state, ``out_last`` unconnected
     - ``cycle 18: sym_ready 0 out_valid 0 out_first 0 out_last x reg_ack 0``
   * - turnaround, limit 5
     - ``FAIL 110592 demapper writes later than 5 cycles after their read``
   * - flat timing, ``clk`` at 4 ns
     - ``FAIL func slow setup worst slack -5.088 ns, total negative
       -6632.129 ns`` (top after its tree, engine ``final.v``, against
       -0.393 ns at 8.695 ns)
   * - TM2.bR, hand-made case
     - ``3.00 um apart over 100.0 x 3.0 um at (20.0, 10.0)``

The turnaround is 6 cycles, so a limit of 7 passes as well as the limit of
8. A limit of 5 is the largest that shows the check failing.

Flat timing on the top after its clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree is balanced to the insertion delay of the engine's timing
model. Read flat, with the engine's ``final.v`` and without parasitics at
either level, the paths from the top's ``ld_`` flops into the engines miss
hold::

    flat_timing: FAIL func slow hold worst slack -0.875 ns, total negative -163.149 ns
    flat_timing: FAIL func fast hold worst slack -0.442 ns, total negative -112.324 ns

The worst path starts at ``ld_first_reg``, clocked at 3.126 ns at the slow
corner, and ends at ``u_engine1/load_begin_reg``, clocked at 4.754 ns. The
setup misses (-0.393 ns) are on ``sym_data`` into the dispatcher's input
flops. The top was not yet routed or repaired after its tree and no wire
was counted, so these figures are an early warning for the top's back end
and not a sign-off result.

The first sessions of this trial read the SDC with ideal clocks. The port
budgets then counted from the ideal edge, and hold at the input ports
failed by the whole insertion delay (-3.629 ns). The script now sets
``::clock_tree_built`` before it reads the SDC, as the flow does after the
tree, so that the SDC measures the mean clock arrival on propagated clocks.

The earlier flat-timing trial on the top at detailed placement and the engine after
its tree, without parasitics, failed at the nominal period too (``func`` setup
-2.815 ns at slow, hold -5.873 ns at slow and -2.657 ns at fast in both
modes, ``shift`` setup +21.968 ns). The top had no clock tree yet, while each engine's flops are
clocked about 3 ns after its pin by the engine's insertion delay, so these
figures only show that the script runs in every mode and corner. They were
taken before the ``::clock_tree_built`` fix.

Demapper and decoder writes are told apart by the write mask. Decoder
writes cover the decoder field (bits 15:8 in banks 0 and 1, bits 7:0 in
bank 2), and demapper writes the other half. A read counts as a demapper
read when it belongs to a run of addresses 0, 1, 2 in consecutive cycles.
The interleavers step from address 0 to 95, 195 or 113, so a decoder pass
never makes such a run. The first demapper pass of a frame reads no priors,
so its writes are counted apart: in the RTL run 110,592 writes had a read
in their pass and 36,864 had none, exactly one pass in four.

Clean rebuild
-------------

``make signoff RECORD=--record`` from a clean checkout of commit a36251c
(``runs/clean_signoff.rst``) ran every check on the netlists, parasitics
and GDS that it had just built, with the reports in ``build/checks``::

    flat_timing: PASS, in every mode at slow, typical and fast (worst setup +0.139 ns at slow,
                 worst hold +0.027 ns at fast)
    expect_fail: flat-timing-tight rejected as expected
    scan_shift_sim: PASS 4 chains of pitta_engine, 4950 flops
    scan_shift_sim: PASS 22 chains of pitta_idd, 24829 flops
    four_state_sim: PASS top_rtl_engine_netlist
    four_state_sim: PASS netlist
    turnaround_monitor: PASS top_rtl_engine_netlist, limit 8 cycles
    turnaround_monitor: PASS netlist, limit 8 cycles
    utilization: pitta_idd 0.393, 458982 um2 of cells (14902, 5029 scan flops) over 1168198 um2 of core outside the engines
    tm2_spacing: PASS no TopMetal2 run over 50 um closer than 5 um to a wide line
    antenna_strict: PASS no marker over 220, 24 markers from 200 to 220 stand (engine GDS)
    antenna_strict: PASS no marker over 220, 24 markers from 200 to 220 stand (top GDS)
    check_withdrawn: PASS, no withdrawn shape in 16 netlist(s)
    own-checks-netlist: PASS

The first line sums up six, one a mode and corner, which
``runs/clean_signoff.rst`` quotes in full.

Flat timing now reads both levels as the top's own run does: the worst
setup is +0.139 ns at slow against the top's +0.145 ns, and the worst hold
+0.027 ns at fast against +0.041 ns. The paths that failed before, from
input ports to their first registers, pass at every corner.

The strict antenna deck marks, in both GDS, only the three engine gates
listed in ``runs/engine_closure.rst`` (the top's GDS holds the engine's
cells, where the markers stand); no net of the top's own layout is marked.

Final netlists of commit f0bcccc
--------------------------------

``make own-checks-netlist`` ran on the final netlists, parasitics and GDS of
both levels (engine of commit 3fbb9cc, top of ``build/pitta_idd`` at
f0bcccc), with its reports in ``build/checks``, in 29 minutes::

    flat_timing: FAIL func slow hold worst slack -0.312 ns, total negative -0.312 ns
    flat_timing: FAIL func fast hold worst slack -0.162 ns, total negative -0.609 ns
    scan_shift_sim: PASS 4 chains of pitta_engine, 4950 flops
    scan_shift_sim: PASS 22 chains of pitta_idd, 24829 flops
    four_state_sim: PASS netlist
    turnaround_monitor: PASS netlist, limit 8 cycles
    utilization: pitta_idd 0.393, 458982 um2 of cells (14902, 5029 scan flops) over 1168198 um2 of core outside the engines
    tm2_spacing: PASS no TopMetal2 run over 50 um closer than 5 um to a wide line
    check_withdrawn: PASS, no withdrawn shape in 16 netlist(s)
    own-checks-netlist: FAIL in flat-timing

Flat setup passes at every corner and in both modes, and so does hold
inside the engines and between the levels. Every hold miss runs from an
input port to its first register:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow
     - Fast
   * - ``scan_in[17]`` to a decision buffer register
     - -0.312 ns
     - -0.162 ns
   * - ``sym_data[10]``, ``[27]``, ``[6]`` to the dispatcher's port register
     - met
     - -0.121 to -0.066 ns
   * - ``scan_in[19]`` to a counter register
     - met
     - -0.065 ns
   * - ``out_ready`` to three collector registers
     - met
     - -0.059 to -0.003 ns

The port budgets count from the mean clock arrival at the registers. In the
flat view that mean includes the engines' 19,800 registers, which the top's
tree clocked 0.32 ns (fast) to 0.82 ns (slow) ahead of the bands, because
the tree balanced the bands to the latest register of the engine's model
rather than to its mean. The top's own run, with the engine's model, counts
only the top's registers and met hold on the same paths. A hold margin of
0.15 ns at the top was tried first and broke setup. The bands are now
balanced to the engines' mean register (``runs/top_route.rst``), and the
clean rebuild below passes.

The same checks on the trial top of ``build/top_r3`` with the engine of
commit db126af (``build/checks_r3``) also failed flat timing inside the
engines, at -0.112 ns hold, which the engine's closure removed.

Not checked
-----------

The TM2.bR script was not compared with the kit's own deck. The strict
antenna deck's markers were not drawn over the layout; they were located by
the cells under their coordinates in the engine's database.
