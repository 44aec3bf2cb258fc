Engine closure after routing
============================

The routed engine of the earlier record (whole run ``build/signoff-engine-record``)
passed every check but slack, clocks and electrical. This record gives the cause
of each failure, the changes to the back-end stages, and the runs made with
them. The design, the constraints, the floorplan and the scan chains are
unchanged.

Causes
------

Setup at the read mux
  The capture register ``cs_rd_data[15]_reg`` had been placed north of slot 0,
  while its select mux sits in the channel between the two slots. The mux
  output went around the macro (about 1.2 mm of wire for 345 um of bounding
  box), drove 252 fF at a slew of 0.8 ns, and the setup time of the register
  grew to 0.50 ns with it. Repair could not see the detour and did nothing.
  The same registers' outputs carried the worst slew and capacitance misses
  (``cs_rd_data[2]_reg/Q`` 458 fF, ``u_demapper.word_d1[9]_reg/D`` 3.02 ns).

Clock-pin slew
  ``u_demapper.word_d1[31]_reg`` hung on the level-4 net of the demapper tree,
  242 um from its buffer, together with four leaf buffers (278 fF in all).
  The clock gate ahead of that tree drives a ``sg13g2_buf_16`` and is not the
  cause. Fourteen more registers sat 100 um to 430 um from their buffer.

Hold gap after routing
  Hold at the fast corner read -0.001 ns at the end of global route and
  -0.085 ns after extraction. No repair ran on extracted parasitics, so the
  gap between the estimates and the wires was never closed.

Electrical and port buffers
  Nothing repaired slew or capacitance after the hold cells and the last full
  global route, which detours nets around the macros. The port check counts
  every cell on a port net that is neither a buffer nor a pad: 13 outputs left
  a flop directly, and ``ld_first`` and ``rst_n`` met logic directly.

The earlier repair round on the routed layout
  It extracted the parasitics in the session that then routed. The extractor
  rewrites the wires it reads into one path per net and drops the router's
  patches: the DEF written after it holds 99,829 ``NEW`` segments against
  753,356 before. The router then read those wires back, stopped with
  DRT-1010 on the bank 2 pins, and counted 369,748 markers, close to the via
  count. With the extraction in a session of its own, the same round started
  its detailed route at 965 markers and ended clean.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Change
   * - ``8_cts``
     - ``buffer_ports -outputs`` with ``sg13g2_buf_4`` ahead of the tree. An
       SRAM read register more than 150 um from its source (the read mux, or
       the ``A_DOUT`` pin) is moved beside it before the tree, 19 registers in
       all. After the tree, registers more than 150 um from their clock
       buffer get a ``sg13g2_buf_4`` beside them, shared by those within the
       cluster diameter (149 buffers). Clock gates are left out: a buffer
       ahead of the decoder's gate delayed most registers, moved the mean
       arrival from 3.6 ns to 4.0 ns at the slow corner, and took 0.4 ns from
       every port budget.
   * - ``9_global_route``
     - ``repair_design`` once more after the last full route, followed by an
       incremental route. The incremental routes allow congestion, which the
       last full route and the detailed router then clear.
   * - ``12_eco`` (new)
     - A repair round on extracted parasitics between fill and final. The
       parasitics are extracted in a session of their own
       (``12_eco_parasitics.tcl``). The round buffers each input that reaches
       logic (``sg13g2_buf_16`` beside the pin, the diode staying on the port
       net) and each SRAM input within 10% of its slew limit
       (``sg13g2_buf_8`` beside the macro), then runs ``repair_design`` with
       25% margins, setup repair, and hold repair with a setup margin of
       0.3 ns and the input nets held. Unchanged cells are locked for
       legalization, the wires of every net whose pins changed or moved are
       removed, and the router, the antenna repair and the fill follow.
   * - ``12_final``
     - Reads ``12_eco.odb``, and checks both supply grids, because
       ``check_power_grid`` rejected its own ``-error_file`` (STA-0562) in the
       repair session after the router and the fill.

The margins of the repair round are wider than before the route, because
the nets that it creates or touches have no parasitics and read faster than
they are routed. Two trials of the round on this layout showed it:

* with 10% slew margin and a 0.2 ns setup margin for hold repair, the SRAM
  address nets of the channel store stayed 10% over their slew limit, and a
  hold cell on ``ld_first`` cost its path 0.24 ns;
* a ``sg13g2_buf_4`` as input buffer drove the whole wire to the loader and
  left ``u_loader.address_q[5]_reg/D`` at -0.238 ns.

Runs
----

A first pass of the changes, with a buffer ahead of clock gates too, was
routed and signed off in ``build/signoff-engine-full2`` and ended::

    SIGNOFF FAIL pitta_engine (not signed off): 26 passed; failed: clocks, record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

with -0.034 ns setup at slow (``ld_first`` to ``load_wr_slot_reg/D``), four SRAM
address pins at 0.658 ns against 0.595 ns, and ``ld_first`` and ``rst_n``
without a buffer. ``clocks`` failed only on its pending row. That folder was
then reused for the final run below.

The final state was built from ``7_scan_stitch.odb`` by the stage scripts of
this change, run one after another with the environment that make gives
them, in a scratch copy of the build folder, and copied into
``build/pitta_engine``. The stamps of stages 8 to 12 were then written by the
Makefile's own stamp commands, and ``make engine-final`` wrote the GDS and the
views. Stage times at 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Time
   * - ``8_cts``
     - 90 s
   * - ``9_global_route``
     - 190 s
   * - ``10_detail_route``
     - 1,464 s
   * - ``11_fill``
     - 1,016 s
   * - ``12_eco`` (extraction 41 s)
     - 603 s
   * - ``12_final``
     - 70 s

The global route ended without overflow, and both detailed routes ended with
0 markers::

    9_global_route: slow worst setup -0.116 ns, worst hold 0.144 ns
    9_global_route: fast worst setup 2.421 ns, worst hold -0.079 ns
    12_eco: extracted, slow worst setup -1.056 ns, worst hold -0.026 ns
    12_eco: extracted, fast worst setup 2.617 ns, worst hold -0.081 ns
    12_eco: 3 input buffers
    12_eco: 5 buffers ahead of SRAM inputs
    12_eco: 106 cells new, resized or moved, 212 nets routed again
    12_eco: 0 router markers
    12_final: slow setup worst 0.049 ns tns 0.000 ns, hold worst 0.240 ns tns 0.000 ns
    12_final: fast setup worst 2.573 ns tns 0.000 ns, hold worst 0.053 ns tns 0.000 ns

Before the repair round, the worst setup path was ``scan_en`` to
``load_begin_reg/SCE``, through a ``sg13g2_buf_1`` fanout tree that drove
267 fF and 278 fF nets after routing. The round sized it up.

The whole run ``signoff run signoff/pitta_engine.toml --out
build/signoff-engine-full2 -j 4`` took 26 minutes and ended::

    SIGNOFF FAIL pitta_engine (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Every item of slack, clocks and electrical passes. Each of the three fails
only on its row in ``signoff/pending``, which must be removed now that
nothing fails under it::

    fail pending/*: nothing fails under the pending row pitta_engine:slack: remove the row

``record`` fails on one figure, 9,918 excepted endpoints against the 9,914
recorded, which a run with ``--record`` will take up. The flow's extraction
in ``12_final`` read setup 5 ps worse than sign-off and hold equal to it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``build/signoff-engine-record``
     - ``build/signoff-engine-full2``
   * - Setup, slow
     - -0.118 ns (3 endpoints)
     - +0.054 ns
   * - Hold, fast
     - -0.085 ns (28 endpoints)
     - +0.053 ns
   * - Hold, typical
     - -0.041 ns (2 endpoints)
     - +0.130 ns
   * - Hold, slow
     - -0.034 ns (2 endpoints)
     - +0.240 ns
   * - Clock-pin slew, typical
     - 238.8 ps (2 pins over 150 ps)
     - 80.5 ps (0 pins over)
   * - Slew misses, slow
     - 17
     - 0 (worst 0.492 ns against 0.595 ns)
   * - Capacitance misses (slow, typical, fast)
     - 7, 7, 4
     - 0, 0, 0
   * - Ports without a buffer
     - 15
     - 0
   * - Cells (without fill)
     - 52,064
     - 52,407
   * - Cell area
     - 771,008 um2
     - 776,296 um2
   * - Router markers, drc
     - 0, 3 of 3
     - 0, 3 of 3

DRC, LVS, antenna, routing, placement, grid, IR, equivalence, gate-level
simulation, the bench, coverage and mutants pass as before.

The abstract keeps the size and every pin of the earlier one: the ``SIZE``
line and each pin's direction, use, layer and rectangle are identical to
those of the abstract in ``build/pitta_engine_r1``. Only the obstruction
rectangles changed, which now start at x = 2.255 um in place of 1.295 um.

Clean rebuild
-------------

One ``make signoff RECORD=--record`` from a clean checkout of commit
a36251c (``runs/clean_signoff.rst``) built the engine again from its RTL,
with the repair round's procedures now shared with the top in
``flow/common/eco.tcl``. Every stage gave the figures of the closure run
(``12_eco``: 106 cells new, resized or moved, 212 nets routed again, 0
router markers, 59,086 fill cells, 52,407 cells), and the three timing
models came out byte-identical to those of ``build/pitta_engine_final``.
Its run ``signoff run signoff/pitta_engine.toml --out
build/signoff/pitta_engine -j 4 --record`` ended::

    SIGNOFF PASS pitta_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.054 ns (slow), hold +0.053 ns (fast), clock-pin slew 80.5 ps,
IR drop 0.12% and power 40.45 mW, as recorded before.

The kit's antenna deck, made stricter as ``scripts/antenna_strict.sh``
does, marks three gates on this GDS, each beyond the ratio of 200 only
once Metal4 joins its net, and none beyond 220, so they stand:

.. list-table::
   :header-rows: 1

   * - Gate
     - Cumulative ratio
   * - an input of ``u_decoder.backward_step_la[14]_reg`` (two transistor gates)
     - 200.01
   * - an input gate of the channel-store macro ``u_channel_store.u_slot0``
       (two transistor gates)
     - 204.49
   * - an input gate of ``u_channel_store.u_slot1`` (two transistor gates)
     - 204.49

The kit's own deck, which the sign-off's antenna check follows, passes them.

Not checked
-----------

* The clean rebuild's GDS was not compared byte for byte with that of the
  closure run, whose sums differ because a GDS carries the date it was
  written; the timing models were compared, and the sign-off's DRC and
  LVS ran on the rebuilt GDS.
