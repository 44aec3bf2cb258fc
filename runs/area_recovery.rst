Area recovery
=============

Release 1.0 (commit ff4bf72) met every target, but its engine synthesized
to 43,791 cells against an estimate of 18,000 and its top to 14,855 against
10,000. Release 1.1 recovers area at the causes without a change of
function, ports, cycle counts, clocks, modes or memories. Two changes carry
it. The collector's decision buffers became shift lanes (commit d12cffb),
which with a later change to its skid register takes the top's own logic
to 7,285 cells, and the engine is
synthesized with ABC's default script, as the top already was (commit
09f3ccf), which takes it to 36,131. A two-level tournament in the forward
add-compare-select unit was tried and not kept.

Cells are counted as the size check counts them, buffers and tie cells
aside. Totals come from the flat synthesized netlists
(``python3 scripts/unit_cells.py --netlist build/LEVEL/1_synth.v``). Units
come from ``make unit-cells``, which synthesizes each level with its units
kept apart, because the flat netlist has lost their names. Its totals are a
little above the flat ones, since nothing is merged across units.

Baseline
--------

The baseline is release 1.0's RTL with its own mapping, the area script for
the engine (``make unit-cells UNIT_ABC=area``, engine RTL unchanged since
ff4bf72) and the default script for the top (``make unit-cells`` on the RTL
of ff4bf72).

.. list-table:: Cells by unit, engine
   :header-rows: 1

   * - Unit
     - Release 1.0 (area script)
     - Area (um2)
     - Release 1.1 (default script)
     - Area (um2)
   * - ``u_decoder.u_output``
     - 10,840
     - 123,426
     - 9,087
     - 116,978
   * - ``u_decoder.u_backward``
     - 6,214
     - 58,994
     - 4,827
     - 53,934
   * - ``u_decoder.u_acquisition``
     - 6,214
     - 58,994
     - 4,827
     - 53,934
   * - ``u_decoder.u_forward``
     - 6,067
     - 57,446
     - 4,768
     - 53,054
   * - ``u_demapper``
     - 6,122
     - 77,638
     - 5,500
     - 75,564
   * - ``u_decoder.u_alpha_buffer``
     - 3,989
     - 86,728
     - 2,010
     - 76,972
   * - ``u_decoder.g_window[*]`` (four)
     - 3,796
     - 79,710
     - 1,960
     - 72,743
   * - three ``branch_metric`` units
     - 3,306
     - 52,098
     - 2,862
     - 50,670
   * - ``u_decoder`` own logic
     - 1,142
     - 22,458
     - 929
     - 21,861
   * - interleavers ``u_pi0`` to ``u_pi2``
     - 799
     - 12,473
     - 683
     - 11,911
   * - the rest (store, banks, loader, pass control, resets)
     - 729
     - 17,099
     - 506
     - 16,552
   * - total by unit
     - 49,218
     - 647,064
     - 37,959
     - 604,073
   * - flat netlist (size check)
     - 43,791
     - 596,058
     - 36,131
     - 572,194

.. list-table:: Cells by unit, top level's own logic, default script
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Area (um2)
     - Release 1.1
     - Area (um2)
   * - ``u_collector``
     - 12,377
     - 327,555
     - 4,644
     - 214,062
   * - ``u_reg_port``
     - 2,057
     - 38,939
     - 2,122
     - 39,760
   * - ``u_dispatcher``
     - 460
     - 15,183
     - 462
     - 15,210
   * - spine stages, resets and glue
     - 92
     - 4,097
     - 92
     - 4,097
   * - total by unit
     - 14,986
     - 385,774
     - 7,320
     - 273,129
   * - flat netlist (size check)
     - 14,855
     - 385,640
     - 7,285
     - 272,249

The release 1.1 column is the RTL of commit 19aaaf7. The lanes alone
(commit d12cffb) gave 7,389 flat, and the skid change of the closure
below took 104 more. The register port and the dispatcher did not change.
ABC maps each unit within the whole design, and they moved by 65 and 2
cells.

.. list-table:: Slack of the add-compare-select loops in ns, slow corner (``make loop-slack``)
   :header-rows: 1

   * - Path
     - 1.0 placed
     - 1.0 tree
     - 1.0 routed
     - trial placed
     - trial tree
     - 1.1 placed
     - 1.1 tree
     - 1.1 routed
   * - forward loop (alpha to alpha)
     - +1.501
     - +1.252
     - +0.798
     - +1.385
     - +1.177
     - +1.529
     - +1.080
     - +0.709
   * - acquisition loop
     - +1.225
     - +1.207
     - +1.008
     - +0.974
     - +0.596
     - +1.021
     - +0.965
     - +0.307
   * - acquisition state to beta (backward start load)
     - +1.202
     - +1.085
     - +0.790
     - +0.742
     - +0.521
     - +0.715
     - +0.569
     - +0.090
   * - backward loop (beta to beta)
     - +1.373
     - +1.056
     - +0.567
     - +1.109
     - +0.873
     - +0.969
     - +0.675
     - +0.626
   * - ``alpha_write_row`` to beta (the window-end load select)
     - +1.102
     - +0.816
     - +1.441
     - +2.957
     - +2.779
     - +2.583
     - +2.397
     - +2.352
   * - stored forward metrics to the output sums
     - +1.103
     - +0.977
     - +0.628
     - +0.947
     - +0.795
     - +1.176
     - +1.042
     - +0.885

The release 1.0 columns were read on release 1.0's own build. The trial
columns are the engine of commit 09f3ccf (ABC's default script, macro halo
4 um) built with ``make engine-cts``, on which the setting was judged. The
release 1.1 columns are the engine of the release run of commit 9927617
(placed and tree as in the first release run, of 19aaaf7, whose stages
up to the fill are the same; routed on its final database, read with
``flow/engine/loop_slack.tcl`` as ``make loop-slack`` runs it). Placed means
ideal clocks and placement parasitics, tree means the built tree with
placement parasitics, and routed means the final database with its slow
SPEF, all with scan flops, clock gates, 5% derate and 0.26 ns setup
uncertainty. The routed loops of release 1.1 keep positive slack, but the
acquisition state's path into beta is the engine's worst loop path at
+0.090 ns (+0.034 ns in the run of 19aaaf7, +0.790 ns in release 1.0): the
path lost 0.48 ns between the tree and the routed layout. The same read
puts ``load_wr_slot_reg/D`` at +0.040 ns, the engine's worst path under
the flow's constraints; the sign-off run, with the port budgets of its own
configuration, reads +0.090 ns.

Release 1.0's power at the typical corner on the workload was 40.46 mW for
the engine and 173.5 mW for the top, the engines included.

Add-compare-select compare
--------------------------

Each state compares its four candidates with six parallel modulo
comparisons, one carry-save level and a sign-only carry tree each, and
takes the winner by one-hot flags. A two-level tournament compares
candidates 0 with 1 and 2 with 3, selects the two winning sums, and
compares those, with ties to the lower index at each level, which picks
the same candidate as the parallel form. It was tried on the forward unit
first (``runs/acs_tournament.patch`` on commit 09f3ccf). It saved 1,526
cells (34,605 flat) but put a 13-bit select and a second carry tree in
series in the loop:

.. list-table:: Forward loop with the tournament, slow corner
   :header-rows: 1

   * - Stage
     - Parallel compare
     - Tournament
   * - placed, ideal clocks
     - +1.385 ns
     - +0.468 ns
   * - after the tree
     - +1.177 ns
     - +0.165 ns

Routing took 0.45 ns from the forward loop of release 1.0 between the tree
and the extracted layout, so the tournament would leave the loop about
0.3 ns short. It was not kept, and the backward and acquisition units,
whose loops have less slack, were not tried.

Collector
---------

Each of the four 512 x 2-bit stores had 32 rows of 32 bits behind row
clock gates, a hold multiplexer on every bit to write one pair of a row, a
pair decode, and a 32-row read multiplexer ahead of the four-way engine
select. The stores stay four (a smaller number changes ``STATUS`` and the
frames taken in under backpressure), and the recovery is inside them. A
store is now 16 lanes of 32 entries, each lane a shift register behind its
own clock gate. Lane *k* holds steps *k*, 16 + *k*, ..., 496 + *k*. A
decision shifts into the lane of ``dec_step[3:0]``, and a word is taken
from the 16 lane heads, which then shift together. This is exact because
the decoder gives every lane in ascending step order (two steps of a lane
are 16 apart, more than a window of 12, and windows come in ascending
order), and because a store is never written while it is read (the last
pass waits for ``dec_ready``). No store bit has a hold multiplexer, and
there is no write decode beyond the lane select and no read multiplexer
but the engine select. The collector fell from 12,377 to 4,747 cells, of
which 4,248 are flops (4,096 of them storage) and 65 clock gates, and to
4,644 with the skid change below. The
locked bench passed unchanged at commit d12cffb (16 of 16 items, frame
interval 1,083 cycles, frame time 4,331).

The order is a property of the engine, so a window longer than 16 would
need another organization. The specification says so beside the window
length.

The rest of the engine
----------------------

The largest units after the add-compare-select units were read for the
same kind of excess, a multiplexer, decode or comparison that the function
does not need.

- The output unit (9,087 cells) forms 32 branch sums of three 13-bit terms,
  16 pair signs and 30 modulo maxima in four stages, with 644 flops. Each
  sum and each comparison is used once. The bit-value maxima could share
  four pair maxima, about 200 cells, at the cost of a different tree in
  stage 3, and this was not done.
- The demapper (5,500 cells) has two 12 x 9 multiplies, four constant
  scalings, eight label totals and six four-way maxima. The point metrics
  of the four antipodal points are negations of the other four, already
  shared.
- The window buffers and the alpha buffer had no hold multiplexer (their
  rows are written whole), and their read multiplexers were the excess of
  the area script, not of the RTL: 2,596 and 2,729 cells of logic beside
  the flops under the area script against 760 and 750 under the default
  script.
- The gamma-difference registers (three ``branch_metric`` units, 954 cells
  each) hold 13 sums of up to three signed priors, each needed by one
  comparison, so that the loop keeps one carry chain.

Synthesis settings
------------------

The engine was mapped with ORFS's area script, which maps for delay on
this kit and sizes and buffers as it goes, and the top with ABC's default
script. With the default script on the engine the flat count fell from
43,791 to 36,131 and the synthesis buffers from 45,831 to 8, and cell area
from 596,058 to 572,194 um2. A delay target below the clock period
(``abc -D 6000`` and ``-D 4500``) gave the same netlist to the byte. The
loops lost 0.1 to 0.6 ns against release 1.0 but stay positive after the
tree (table above), and the setting was kept. Both levels now use the
default script.

Placement after the change
--------------------------

The default-script engine placed and built its tree as before, but its
first full run (commit b859650) stopped at global routing with an overflow
of 41, all at the east end of the store channel between the two channel-store
slots, where the read-data nets of both slots leave the channel and the
capture flops and slot mux sat against the SRAM edges (``cs_rd_data`` nets
through gcells of no capacity beside slot 0). Each of three changes was
built on that commit from synthesis to global routing:

.. list-table:: Engine global route, total overflow
   :header-rows: 1

   * - Change
     - Overflow
     - Setup after the tree
   * - none (macro halo 4 um)
     - 41 (Metal5 27, Metal4 9, Metal3 5)
     - +0.137 ns
   * - routability-driven global placement
     - 2 (Metal3, same place)
     - +0.468 ns
   * - a 50% blockage 100 um wide east of the channel
     - 2,407
     - not read
   * - macro halo 10 um
     - 0
     - +0.329 ns

The halo keeps every cell 10 um from the SRAM edges, so that the pin
escapes and the nets along the channel have the gcells beside the macros
to themselves. It was kept (commit 1064003). The macros, their orientations
and the channel widths are those of release 1.0.

The top's own logic now fills about 40% of its north band. At the placement
density of 0.75 the placer packed it into clumps, and legalizing the clock
tree there moved cells by 35.5 um on average and up to 707 um (9.5 and
224 um in release 1.0), which stretched the longest-frame-time compare of
the counter bank to -6.9 ns after the tree. At 0.55 the tree moved cells by
2.3 um on average and the stage ended at +0.082 ns setup and +0.051 ns hold
at the fast corner, with 75 hold cells (both trials with release 1.0's
engine views). The density of 0.55 was kept (commit 1064003).

Closure
-------

The first whole run with these settings (commit 66abe3f) routed both
levels, but three items failed and were fixed before the release run:

- Engine setup at the slow corner, -0.467 ns on ``ld_valid`` to
  ``load_wr_slot_reg``. The repair round on the routed engine had put a
  ``sg13g2_dlygate4sd3_1`` (1.48 ns) on the net behind the ``ld_valid``
  port buffer, which feeds the whole loader, to fix hold at a few of its
  endpoints. The nets behind the port buffers are now held during hold
  repair, as the port nets already were, so that the delay goes to the
  endpoints that need it. On the same routed database the engine's final
  report went to +0.079 ns (commit 7a5d609).
- Engine capacitance, 64.68 fF on bank 1's ``A_DOUT[15]`` against the
  pin's 64 fF. The repair round now buffers an SRAM output whose extracted
  net is within 10% of the limit, beside the macro (one pin in this
  build, 62.6 fF at the repair round's extraction).
- The top's fill stage stopped with DPL-0036: ``repair_antennas`` could not
  place a new diode that the legalizer kept out of the north band, whose
  group it did not belong to. The bands are taken off at the start of the
  fill stage, since every cell is placed and routed by then, and the stage
  then ended with 251 diodes.

With these, the engine's sign-off run on that build passed every check
but the comparison with release 1.0's recorded figures (setup +0.034 ns,
hold +0.026 ns), and the top's final report read +0.202 ns and +0.040 ns.
Flat timing then missed by 7 ps at the slow corner, from ``out_ready``
through a hold cell on the port and two chains of fanout buffers to the
34 skid data flops of the collector. The skid now follows the fetch
register while it is empty, the only time it can be filled, so that
``out_ready`` steers only the output register and the skid's valid flag
(commit 19aaaf7). The outputs are unchanged and the locked bench passes.

The release run of 19aaaf7 then passed both levels' sign-off, but the
stricter antenna deck (``make antenna-strict``) found a cumulative ratio
of 263.3 against 200 at the ``A_ADDR[8]`` gates inside both channel-store
macros, on Metal3 and every layer above. OpenROAD's ``check_antennas`` read
190.2 on that net: it counts none of the metal inside a macro, which the
SRAM LEF states for each input pin as ``ANTENNAMAXAREACAR`` (72.8 for
these pins, on Metal2), and the net had been routed anew behind a
``sg13g2_buf_8`` 350 um away by the repair round, after the round's only
search for gates near the rule. The round now adds each macro pin's own
ratio in that search and searches again once its routes are done, with a
diode beside each gate found and its net routed again, for up to three
rounds (commit 9927617). Rerun on a copy of that run's engine build, the
round found two SRAM pins near the rule before the repair (bank 2's
``B_WEN`` and ``B_MEN`` at 174 and 176 of 200) and four gates after its
routes (both ``A_ADDR[8]`` pins at 263.0, bank 1's ``A_ADDR[0]`` at 173.6
and one buffer input); one routed round cleared them with no router
marker, and the stricter deck found no marker in the engine's GDS. The
final report read +0.090 ns setup and +0.024 ns hold, with 221 diodes and
44,432 cells.

Before and after
----------------

Release 1.0 from its release run (commit ff4bf72), release 1.1 from its
release run (commit 9927617, ``runs/release_1.1.rst``). Timing is from the
whole sign-off runs, slow corner for setup and fast for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine 1.0
     - Engine 1.1
     - Top 1.0
     - Top 1.1
   * - synthesized cells (size check)
     - 43,791
     - 36,131
     - 14,855
     - 7,285
   * - synthesized cell area
     - 596,058 um2
     - 572,194 um2
     - 385,640 um2
     - 272,249 um2
   * - placed and routed cells
     - 52,426
     - 44,432
     - 22,293
     - 12,314
   * - routed cell area
     - 776,404 um2
     - 740,457 um2
     - 592,418 um2
     - 453,673 um2
   * - die area
     - 1,903,476 um2
     - 1,853,112 um2
     - 8,951,059 um2
     - 8,733,121 um2
   * - worst setup slack
     - +0.072 ns
     - +0.090 ns
     - +0.095 ns
     - +0.250 ns
   * - worst hold slack
     - +0.045 ns
     - +0.024 ns
     - +0.049 ns
     - +0.049 ns
   * - power, typical corner, workload
     - 40.46 mW
     - 39.40 mW
     - 173.5 mW
     - 168.5 mW

The cell count fell by 17% in the engine and 51% in the top's own logic,
and the engine's die by 2.6%, since its outline follows the cell area
(which fell 4%) and its five macros take 566,745 um2 of it. The top's die
follows the engines. Power fell 2.6% in the engine and 2.9% at the top
(estimates at the typical corner, from one workload without glitches).
