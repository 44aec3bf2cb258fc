Pitta-IDD design review
=======================

The architecture plan was reviewed before any design work, from the
requirements and the plan alone, by reviewers who had no part in it. Each
finding was shown with a failing case and led to a fix in the plan or to a
written reason for none. A second review of the register port, after the
specification was drafted, added R2-1 to R2-3, and the review of the area-recovery plan of release 1.1
added DR-11 to DR-15. The review of the spare-cell plan of release 1.2
added DR-16 to DR-20, and three findings of the review of release 1.1,
which that plan settles, are R3-1 to R3-3. The table keeps the result.
A row is closed once the run that covers it has passed, and every row
whose run has not been made says so. The release run of release 1.0
(``runs/release_1.0.rst``) repeated the whole sign-off runs and the own
checks that the rows cite, with the same results, and CI passed on the
release commit.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 27 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - ``rst_n`` alone hits a register read after the core has completed
       it but before the completion reaches ``reg_clk``. ``reg_ack`` rises
       during the core reset with the reset value and falls while
       ``reg_req`` is still high.
     - high
     - ``rst_n`` reaches the ``reg_clk`` side through its own
       synchronizer, ``reg_rdata`` is loaded in ``reg_clk`` when the
       completion is seen, ``reg_ack`` is low while either reset is seen,
       and ``rst_n`` has a minimum length in ``reg_clk`` periods. A request
       that is not acknowledged when the core reset is seen is withdrawn
       and made again after it.
     - bench run ``core_reset``, and run ``read_over_reset`` of the
       interface rules bench
     - closed, bench run ``core_reset`` passes at both levels, and on the
       top's synthesized and final netlists in its whole sign-off run
       (``runs/closure_review.rst``). Until release 1.3 a read whose
       completion was seen before the core reset was acknowledged after it
       with the value from before it, which ``read_over_reset`` shows
       (``runs/release_1.3.rst``).
   * - DR-2
     - ``reg_addr`` may settle 20 ns after the ``reg_clk`` edge, but a
       request synchronized straight into ``clk`` reaches the core in two
       ``clk`` periods (17.4 ns), before the address is valid.
     - high
     - All register port inputs are registered in ``reg_clk`` at the
       port, and only the registered request is synchronized.
     - bench run ``registers``, and the 20 ns input constraints of the
       register port on ``reg_clk`` in the SDC
     - closed, bench run ``registers`` passes, and the top's whole
       sign-off run holds the register port inputs to 20 ns on the routed
       top (``runs/closure_review.rst``)
   * - DR-3
     - 53% utilization taken on the synthesized netlist grows to about 61%
       after the scan swap and to 70 to 73% after the clock tree and
       repair, beside five macros that block Metal1 to Metal4.
     - medium
     - Utilization is measured on the scan-swapped netlist that the
       floorplan holds, and the engine core grows to about 1,200 x 1,070
       um.
     - floorplan check in CI, 53% plus or minus 1 on the scan-swapped
       netlist
     - closed, 52.8% on the scan-swapped netlist in CI and in the own
       utilization check of ``make signoff`` (``runs/closure_review.rst``)
   * - DR-4
     - The 8-cycle demapper turnaround was only an RTL assertion, so a
       layout whose write-back slipped to 9 cycles would pass every
       netlist run.
     - medium
     - The project's own sustained simulation watches the extrinsic
       banks' macro pins on the RTL and the final netlist and fails above
       8 cycles. The demapper keeps its RTL assertion.
     - own sustained simulation with the bank monitor, and the demapper's
       RTL assertion
     - closed, longest 6 cycles on the RTL, on the engine's final netlist
       under the top's RTL and on both final netlists together, in the own
       checks of ``make signoff``, and seen failing with a limit of 5
       (``runs/closure_review.rst``)
   * - DR-5
     - A counter at 0x0002_FFF0 reads 0xFFF0 low, carries, and then
       reads 0x0003 high, so software assembles 0x0003_FFF0.
     - medium
     - A low-half read copies the high half into a holding register that
       the high-half address returns, and software reads low first.
     - bench run ``registers``
     - closed, bench run ``registers`` passes on the RTL and on the top's
       synthesized and final netlists (``runs/closure_review.rst``)
   * - DR-6
     - With a frame waiting in the second slot, ``st_busy`` stays high
       across frames and ``dec_done`` to ``dec_done`` gives the engine
       period, not its frame time. A wait for ``dec_ready`` is counted too.
     - medium
     - The engine adds ``st_start`` at the first demapper read and lowers
       ``st_busy`` while idle or waiting for ``dec_ready``. The top keeps
       the longest count of ``st_busy`` cycles from ``st_start`` to
       ``dec_done``.
     - bench runs ``workload`` (``FIGURE frame_cycles``) and
       ``frame_time``
     - closed, ``FIGURE frame_cycles`` 4,331 in ``workload`` and the exact
       count in ``frame_time``, on the RTL and on the top's synthesized and
       final netlists (``runs/closure_review.rst``)
   * - DR-7
     - With every scan port on the south edge about 98 nets cross the
       spine between the engine rows, against about 99 usable vertical
       tracks in 40 um.
     - medium
     - The scan ports of the north engines and the north band move to the
       north edge, which takes 26 nets out of the spine.
     - first top-level global route, with the spine's overflow and track
       use recorded under ``runs/``
     - closed: with the bands' units held in their bands and 80% of Metal2
       kept in global routing, the routed top counts 81 nets at the row
       channel against 136 usable tracks, and its global route ends
       without overflow (``runs/top_route.rst``, ``runs/closure_review.rst``).
       The first route, with the top's logic in the spine, counted about 137
   * - DR-8
     - The locked cell counts are twice the estimates, and the size check
       allows 1.5 times that, so a level may reach three times its
       estimate.
     - low
     - No change to the values. The count is twice the estimate on
       purpose, because synthesis settings alone move it by half, and the
       limits now say that the check allows 1.5 times it. ``WINDOW`` is
       chosen to come nearest the estimate.
     - first synthesis record under ``runs/``
     - closed, ``runs/size.rst``: the engine has 43,791 cells against its
       estimate of 18,000 at the shortest window, within the bar of 54,000.
       The specification now plans the measured counts (section Planned
       size)
   * - DR-9
     - If no ready may cross the spine, the collector loses its guard, and
       with ``out_ready`` low for 5,000 cycles frame 4 overwrites frame 0
       in engine 0's buffer.
     - low
     - ``dec_ready`` is a level permission, sampled once at the start of
       the last decoder pass, and may be pipelined. Only a per-transfer
       ready is kept off the spine.
     - bench run ``hold_output``
     - closed, bench run ``hold_output`` passes on the RTL and on the top's
       synthesized and final netlists (``runs/closure_review.rst``)
   * - DR-10
     - The 512x16 has bits 7:0 at x 19 to 143 um and bits 15:8 at x 260 to
       383 um, so with one fixed field order one read field lies about
       240 um further from its reader.
     - low
     - In each bank the decoder extrinsic field, which the demapper reads
       inside its 8-cycle window, takes the half nearer the demapper.
     - engine floorplan record under ``runs/``, with the placed slack of
       the bank read paths
     - closed, the bank read paths keep +0.639 ns at placement
       (``runs/engine_placement.rst``), and the routed engine meets setup
       at the slow corner (``runs/closure_review.rst``)
   * - R2-1
     - After a core reset alone, the core repeats the old access from a
       request that is still up, and its completion acknowledges the
       host's next request.
     - high
     - The request to the core is withdrawn when ``reg_ack`` rises.
       ``reg_ack`` falls only once ``reg_req`` is low and the completion
       has returned low. A core reset seen while acknowledging waits for
       ``reg_req`` to fall.
     - bench run ``core_reset``
     - closed, bench run ``core_reset`` passes on the RTL and on the top's
       synthesized and final netlists (``runs/closure_review.rst``)
   * - R2-2
     - ``rst_n`` alone cleared ``reg_ack`` asynchronously in the
       ``reg_clk`` domain, which could break a ``reg_clk`` flop's timing
       and tear the handshake.
     - high
     - ``rst_n`` is synchronized into ``reg_clk`` and used there only
       synchronously, and its minimum length covers that synchronizer.
     - bench runs ``core_reset`` and ``reset_min``
     - closed, bench runs ``core_reset`` and ``reset_min`` pass on the
       RTL and on the top's synthesized and final netlists
       (``runs/closure_review.rst``)
   * - R2-3
     - Register address and data had about one core cycle to settle
       before the core could sample them, instead of a ``reg_clk``
       period.
     - medium
     - The request passes one more ``reg_clk`` flop before its
       synchronizer.
     - bench run ``registers``, and the ``set_max_delay`` on the address
       and data crossing
     - closed, bench run ``registers`` passes on the RTL and on the top's
       synthesized and final netlists (``runs/closure_review.rst``)
   * - DR-11
     - With fewer than four collector stores, the bench's ``hold_output``
       run (12 frames queued with ``out_ready`` low) reads ``STATUS``
       0x0030 instead of 0x00F0, and with 16 frames queued the block
       takes in more frames, so ``sym_ready``, the input stall count and
       the frames-in count change.
     - high
     - One 512 x 2-bit store per engine stays. The area is recovered inside
       each store, which became 16 shift lanes with no hold multiplexer,
       write decode or read multiplexer.
     - the locked bench, runs ``hold_output`` and ``backpressure``,
       unchanged
     - closed, the locked bench passes on the RTL of d12cffb
       (``runs/area_recovery.rst``)
   * - DR-12
     - ``out_ready`` low for 600 cycles from the start of an engine's last
       pass: 512 decisions arrive in 559 cycles and cannot be stopped, so
       a store of a few windows overflows after about 40 cycles.
     - high
     - No window-reordering store. Each lane holds a whole frame's 32
       entries.
     - as DR-11
     - closed with DR-11
   * - DR-13
     - A tournament compare accepted on the unit harness's 2.45 ns of slack
       would meet a placed forward loop of 1.50 ns and backward paths of
       0.86 to 1.10 ns, and it adds about 1.3 ns in series.
     - high
     - A compare form is judged only on the engine's own loops after the
       clock tree, slow corner, scan flops, 5% derate and 0.26 ns
       uncertainty, the path from the acquisition state to beta included,
       forward unit first.
     - ``make loop-slack``, placed and after the tree, before and after
       (``runs/area_recovery.rst``)
     - closed, the forward tournament left the forward loop +0.165 ns
       after the tree against +1.177 ns, and it was not kept
   * - DR-14
     - The plan quoted the frame spacing wrongly. From reset at full input,
       frames start 512, 512, 512 and 2,796 cycles apart, and a last pass
       begins 47 cycles before the neighbour's ``dec_done``.
     - medium
     - The plan quotes the spacing correctly. The stores stay four
       (DR-11).
     - none needed
     - closed, no design change rests on it
   * - DR-15
     - The synthesis-setting lever rested on unmeasured figures. The
       45,800 synthesis buffers do not count, and an area-oriented mapping
       can undo the carry trees that give the loops their slack.
     - medium
     - The setting is measured first, counted as the size check counts,
       and kept only where the loops keep their placed slack. Both levels
       are counted by unit before any change.
     - ``make unit-cells`` and ``make loop-slack`` by setting
       (``runs/area_recovery.rst``)
     - closed, ABC's default script gives 36,131 cells against 43,791,
       and every loop stays positive after the tree (+0.521 ns at least on
       the trial build) and routed (+0.090 ns at least, the release 1.1
       run of 9927617; +0.034 ns in the first release run, of 19aaaf7)
   * - DR-16
     - The engine's four chains hold 4,950 flops. Two spare flops in each
       of 55 groups give 5,060, 1,265 a chain, against the bound of 1,250,
       and the stitch stops. The chain count cannot grow, since the
       engine's pins are kept.
     - high
     - At most 48 spare flops in the engine, one in a group, 12 a chain,
       the other groups gate-only. The placed engine's check counts the
       spare flops against the bound.
     - ``make ci-engine-place`` (chain check, and ``test-spare-chains``
       with 49 spare flops), ``make scan-shift``
     - closed, 46 spare flops, 12, 12, 12 and 10 a chain, longest chain 1,250; the check passes in CI and rejects 49 spare flops, and ``make scan-shift`` flushes every chain of both final netlists (release 1.2 run of a735698)
   * - DR-17
     - With groups barred from the channel store's channel, a channel cell
       110 um from the channel's mouth is more than 240 um from a group
       along the wire. Spine groups 300 um apart leave spine cells 150 um
       away, and a square grid of 150 um reaches 150 um at its worst.
     - high
     - A staggered grid (rows about 110 um apart, groups 220 um apart,
       alternate rows offset by 110 um), gate-only groups along the
       channel about 200 um apart, spine groups every 180 um, gap groups
       wherever a row point is beyond 100 um, all measured as Manhattan
       distance.
     - ``make spare-report-engine spare-report-top`` and
       ``test-spare-report``, in ``make own-checks-netlist``
     - closed, worst 99.0 um in the engine and 98.0 um at the top, and the report rejects a database less one group (release 1.2 run of a735698)
   * - DR-18
     - Every antenna fix of the flow adds a cell, which frozen base layers
       reject. A net rerouted from 350 um away reached 263 against 200 at
       an SRAM input in release 1.1.
     - high
     - Two ``sg13g2_antennanp`` in every group. The engine's trial change
       takes a new net of at least 250 um into an SRAM input and passes
       the stricter deck.
     - the engine's trial ECO and ``make antenna-strict`` on its GDS
       (``runs/eco_trial.rst``)
     - closed, the engine's trial routed a new net of 590 um into slot 0's ``A_ADDR[7]``, over the rule at 433.8 of 200 before the spare diodes, and its trial sign-off passed the antenna check and the stricter deck found no marker in the trial GDS (``runs/eco_trial.rst``)
   * - DR-19
     - An engine change reaches all four copies. Its incremental route
       also moves neighbouring nets and clock trunks, so that the timing
       views shift while flat hold stands at +0.002 ns, and the top's own
       spares are never tried.
     - medium
     - Untouched nets keep their wires and the rerouted nets are
       recorded. The trial engine's views are written, the top's timing
       and flat timing are run with them, and the top has a trial change
       of its own.
     - both levels' trial sign-off runs and flat timing
       (``runs/eco_trial.rst``)
     - closed, 44,511 (engine) and 12,969 (top) untouched nets kept their wires, both trials' ``frozen`` checks passed, and flat timing with the trial engines agrees with the base within 0.001 ns (``runs/eco_trial.rst``)
   * - DR-20
     - About a dozen groups fall on the add-compare-select units, and
       legalized in after global placement each brings its cells, a tie
       net and a free-running clock sink into a placed loop. The engine's
       worst loop path ends at +0.090 ns.
     - medium
     - Groups are fixed before global placement. The clock cells added
       for the spare flops are counted, and the loops' slack placed,
       after the tree and routed is compared with release 1.1's.
     - ``make loop-slack`` before and after (``runs/spare_cells.rst``)
     - closed, every loop positive placed, after the tree and routed, the acquisition state's path into beta +0.437 ns routed against +0.090 ns (``runs/spare_cells.rst``)
   * - R3-1
     - Clock-pin slew rose from 80.5 to 129.0 ps in the engine and from
       92.3 to 132.2 ps at the top between releases 1.0 and 1.1, and no
       record gives the cause.
     - medium
     - Named and fixed at the cause (``runs/spare_cells.rst``, section
       Clock-pin slew).
     - the sign-off runs' clock checks
     - closed, the rise came from registers left on long branches after release 1.1's smaller placement; 53.6 ps (engine) and 72.0 ps (top) in the release 1.2 run
   * - R3-2
     - The engine's path from the acquisition state into the backward
       metrics lost 0.48 ns between the tree and the routed layout and
       ends at +0.090 ns.
     - medium
     - Found where the delay went and fixed at the cause
       (``runs/spare_cells.rst``, section Loops).
     - ``make loop-slack`` and the engine's sign-off run
     - closed, repair saw the slow corner's long nets 10 to 20% light; the path gains 0.056 ns from the tree to the routed layout and ends at +0.437 ns (release 1.2 run)
   * - R3-3
     - Flat hold ends at +0.002 ns at the fast corner, and the path is not
       named in the records.
     - medium
     - The path is named, and the ungated registers get a branch of the
       gated ones' structure (``runs/spare_cells.rst``, section Flat
       hold).
     - ``make flat-timing``
     - closed, the ungated registers hang on a held-open gate (9 delay buffers ahead of it against 18); flat hold +0.050 ns at the fast corner (release 1.2 run)
