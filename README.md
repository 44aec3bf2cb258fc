# Pitta-IDD

Pitta-IDD is an iterative demapper-decoder for bit-interleaved coded 8PSK on
IHP SG13G2, at 115 MHz. It takes frames of 512 soft symbols from the
demodulator, runs four iterations of max-log demapping and sliding-window
max-log BCJR decoding of a rate-2/3, 8-state code, and delivers the 1,020
decoded bits of each frame in order. The top level `pitta_idd` holds a
dispatcher, an in-order collector, a register port and four copies of the
hardened engine partition `pitta_engine`, each with two 512x32 channel-store
macros and three 512x16 extrinsic banks of the new SRAM release.

![Routed top level: four engines in a 2x2 array with their SRAM macros, the 40 um spine between them, the south and north bands, and the TopMetal1 and TopMetal2 grid](runs/top_routed.png)

The specification, the interface, the integration notes and the design
review are in `doc/`, the run records in `runs/`. A picture of the routed
engine is in `runs/engine_routed.png`, and one with its spare-cell groups
marked in `runs/engine_spares.png`. The pictures are drawn by `make
pictures` from the release 1.4 run's GDS.

## Targets

The release 1.4 column comes from the run recorded in
`runs/release_1.4.rst`, in the build folder of release 1.3's run: `make
engine-final` at commit 2f45251, which ran the engine from its repair round
after the route, since the stamps found every earlier stage's inputs
unchanged, then `make signoff RECORD=--record`, which built the top from
its floorplan and ran the own checks and the hand-off views. The two whole
sign-off runs were made again by hand at commit f325647 in the same build,
after the first engine run had failed only on a stale pending row, and
`signoff run --release` followed at both levels. Every own check passed.

The release 1.3 column comes from release 1.3's run (`runs/release_1.3.rst`).
The top's figures rest on the engine's abstract and timing model, as its
sign-off does, and the flat-timing rows read both netlists with their
parasitics.

| Target | Limit | Release 1.4 (see above) | Release 1.3 (see `runs/release_1.3.rst`) |
|---|---|---|---|
| Engine cells (synthesized, size check) | at most 38,000, size bar 54,000 | 36,131 (46,135 placed and routed, 1,420 of them spare); the repair round added one hold cell | 36,131 (46,134 placed and routed, 1,420 of them spare), as release 1.2 |
| Top cells (synthesized, size check) | at most 10,000, size bar 30,000 | 7,333 (14,923 placed and routed), as release 1.3 | 7,333 (14,923 placed and routed); the dispatcher gained 13 flops |
| Engine frame time | at most 4,600 cycles | 4,331 cycles (`FIGURE frame_cycles`, bench run `workload`) | 4,331 cycles (`FIGURE frame_cycles`, bench run `workload`) |
| Block frame interval | at most 1,150 cycles | 1,083 cycles (`FIGURE frame_interval_cycles`) | 1,083 cycles (`FIGURE frame_interval_cycles`) |
| Demapper turnaround | at most 8 cycles | 6 cycles on the RTL, on the engine's netlist and on both final netlists (`make own-checks-netlist`, `make own-checks-rtl`) | 6 cycles on the RTL, on the engine's netlist and on both final netlists (`make own-checks-netlist`, `make own-checks-rtl`) |
| Engine setup, slow corner, routed and extracted | slack not negative | +0.183 ns (`beta[16]` to `u_output.pair_max[133]`) | +0.185 ns (`beta[16]` to `u_output.pair_max[133]`) |
| Engine hold, fast corner, routed and extracted | slack not negative | +0.053 ns (a spare flop to the next flop of its chain) | +0.053 ns (a spare flop to the next flop of its chain) |
| Top setup, slow corner, routed and extracted | slack not negative | +0.274 ns (`done_seen[0]` to the counter bank) | +0.274 ns (`done_seen[0]` to the counter bank) |
| Top hold, fast corner, routed and extracted | slack not negative | +0.050 ns (between two collector lanes, on `SCD`) | +0.050 ns (between two collector lanes, on `SCD`) |
| `scan_en` in the shift mode, both edges | slack not negative | setup +21.8 ns (top) and +19.7 ns (engines), slow; hold +0.26 ns (top, `u_spine_return.q[3]`) and +0.61 ns, fast | setup +21.8 ns (top) and +19.7 ns (engines), slow; hold +0.26 ns (top, `u_spine_return.q[3]`) and +0.61 ns, fast |
| Flat timing across the hierarchy, both netlists and SPEF, both modes (`make flat-timing`) | slack not negative | met at every corner and mode: setup +0.183 ns (func, slow), hold +0.050 ns (func and shift, fast) | met at every corner and mode: setup +0.185 ns (func, slow), hold +0.050 ns (func, fast) and +0.002 ns (shift, fast, `rst_n` to an engine's reset synchronizer) |
| Resets in the shift mode: recovery and removal at every flop, 20 ns budget at the top, half the period at the engine pin | slack not negative | met at every flop and corner: top +0.087 ns (fast, its own reset synchronizer); engine alone +0.459 ns (slow) and +0.123 ns (fast) at its reset synchronizer; flat, both netlists, +0.823 ns (slow) and +0.261 ns (fast) there | top: met at every corner (whole sign-off run); engine alone: removal misses by 0.144 ns (slow) at its two reset-synchronizer flops, listed in `signoff/pending`; flat, both netlists: met, +0.222 ns (slow) and +0.002 ns (fast) at those flops |
| Engine outline (goal) | die at most 1,904,000 um2, rectangle up to 1.5:1 | 1,853,112 um2: die 1,425.12 x 1,300.32 um (1.10), unchanged | 1,853,112 um2: die 1,425.12 x 1,300.32 um (1.10), unchanged |
| Top outline (goal) | die at most 8,952,000 um2, near-square | 8,733,121 um2: die 2,909.76 x 3,001.32 um (1.03), unchanged | 8,733,121 um2: die 2,909.76 x 3,001.32 um (1.03), unchanged |
| Engine utilization on the scan-swapped netlist (`make utilization`) | 53% plus or minus 1 | 53.0%, before the spares, as release 1.3 | 53.0%, before the spares, as release 1.2 |
| Top utilization on the scan-swapped netlist | none set | 30.0%, before the spares | 30.0%, before the spares |
| Spare groups: every placed logic cell within 110 um (`make spare-report-engine spare-report-top`) | 110 um, Manhattan | engine 83 groups, worst 99.0 um, mean 51.9 um; top 115 groups, worst 97.5 um, mean 46.3 um | engine 83 groups, worst 99.0 um, mean 51.9 um; top 115 groups, worst 97.5 um, mean 46.3 um |
| Scan chains, spare flops included | at most 1,250 flops a chain | longest 1,250 (engine chains 0 and 1, 12 spare flops each), as release 1.3; 25,126 flops flushed through 22 chains (`make scan-shift`) | longest 1,250 (engine chains 0 and 1, 12 spare flops each); the south band's chain 349 flops (337 in 1.2); 46 spare flops in each engine, 130 at the top; 25,126 flops flushed through 22 chains (`make scan-shift`) |
| Static IR drop | 1.5% per rail and level | engine 0.09% (1.03 mV, `VSS`), top 0.17% (2.08 mV, `VSS`) | engine 0.09% (1.03 mV, `VSS`), top 0.17% (2.08 mV, `VSS`) |
| DRC and LVS | clean | engine clean (3 of 3, 11 of 11), top clean with the engines as black boxes (3 of 3, 10 of 10) | engine clean (3 of 3, 11 of 11), top clean with the engines as black boxes (3 of 3, 10 of 10) |
| Antennas, the kit's deck made stricter (`make antenna-strict`) | no marker (the kit's Ant.b ratio of 200) | no marker in either GDS | no marker in either GDS |
| Global-route overflow | 0 | engine 0, top 0 | engine 0, top 0 |
| Detailed-route markers | 0 | engine 0, top 0 | engine 0, top 0 |
| Clock-pin slew | at most 150 ps | engine 54.9 ps, top 71.4 ps | engine 53.6 ps, top 71.4 ps |
| TopMetal2 spacing (TM2.bR, `make tm2-spacing`) | 5 um beside lines over 5 um wide | no run over 50 um closer | no run over 50 um closer |
| Withdrawn SRAM shape in any netlist (`make check-withdrawn-all`) | none | none in 16 netlists of both levels | none in 16 netlists of both levels |
| Power, typical corner, workload | recorded against release 1.1 | engine 39.68 mW, top 172.2 mW (the engines included), as release 1.3; estimates for the other corners | engine 39.68 mW, top 172.2 mW (+0.2% on release 1.2, the engines included), estimates for the other corners |
| Hand-off views (`make handoff`) | every view written and read back | 24 files (GDS, LEF, netlist, database, Liberty and SPEF a corner, SDC a mode, of both levels), every one read back | 24 files (GDS, LEF, netlist, database, Liberty and SPEF a corner, SDC a mode, of both levels), every one read back |
| Sign-off | SIGNOFF PASS at both levels | engine SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks); with `--release`, engine SIGNOFF PASS (30 checks), top SIGNOFF PASS (31 checks); every own check passes | engine SIGNOFF FAIL (28 checks passed), failing only on `slack` at removal in shift; top SIGNOFF FAIL (29 checks passed), failing only on `levels`, which reads the engine's verdict; both rows stood in `signoff/pending` |

The spare groups of release 1.2 are recorded in `runs/spare_cells.rst`.
The trial change of each level through the ECO path (`eco/`, `make
eco-trial-engine`, `make eco-trial-top`, `runs/eco_trial.rst`) runs at
commit 6ae7046 on release 1.2's final databases. Release 1.4's layout needs
no ECO of that kind, and the trial's top patch edits `reg_port.sv` as it
stood before release 1.3. Power at corners other than the typical one,
and glitch power, are not measured (estimates, see the integration notes).

## Release 1.4

Release 1.4 passes sign-off at both levels: SIGNOFF PASS in both recorded
whole runs and in both `--release` runs, with every own check passing. The
runs were made in a reused build folder and partly by hand (see below).
It is release 1.3 with one change of the engine's flow and one correction
of the specification, and no change of RTL, function, ports, cycle counts,
clocks, modes, memories, outlines or pins (`runs/release_1.4.rst`):
- The engine's repair round after the route (`12_eco`) reads
  `constraints/pitta_engine/eco.sdc`, the flow's constraints with the
  release of `rst_n` timed for removal from a minimum input delay of 0 ns,
  as the `shift` mode times it. Hold repair put one delay cell ahead of the
  two flops of the engine's reset synchronizer, which release 1.3 left
  0.144 ns short of removal in `shift`. They now meet it by +0.459 ns at
  slow and +0.123 ns at fast. The flow SDC did not change, so no earlier
  stage ran again.
- The specification's Engine ports table gives the cycle in which the
  engine samples `dec_ready`: the cycle before the last write of the fourth
  demapper pass, and every cycle after it while `dec_ready` is low.

The top came out with release 1.3's cells, area and slack. `signoff run
--release` passed at both levels after the recorded runs (engine 30
checks, top 31 checks).

Open and listed:
- The run did not start from a fresh clone or an empty build folder. The
  engine's stages up to fill are those of release 1.3's run, whose inputs
  are the same by content, and the two whole sign-off runs were made again
  by hand after the first engine run failed on a stale pending row.
- The repair round sets only the minimum input delay of `rst_n`, so it does
  not time the release's maximum. The final report and sign-off time it
  (recovery +3.33 ns in `func` and +20.3 ns in `shift`, slow).
- The sign-off's `bench` check runs only the locked bench, so the rules
  bench has a verdict only from `make rules-bench` (see release 1.3).

## Release 1.3

Release 1.3 mends four faults of the top's RTL against the interface and
times both resets in the `shift` mode as the interface gives them, with no
change of function, ports, cycle counts, clocks, modes, memories, outlines
or pins (`runs/release_1.3.rst`):
- The dispatcher counts FRAMES_IN, SYMBOLS_DROPPED, FRAMES_SHORT and
  FRAMES_CUT at each symbol's transfer, by framing in transfer order, and
  no longer when the symbol leaves its skid buffer, up to hundreds of
  cycles later.
- STATUS bit 8 is high while an opener is transferred and not yet sent.
- A register access that is not acknowledged when the `reg_clk` side sees a
  core reset is withdrawn and made again after it. Before, a read cut that
  way was acknowledged with the value from before the reset.
- The register port's write, address and write-data flops have no reset, so
  a port reset can no longer tear the core's access. `make
  reset-crossings` lists such crossings from the RTL: three registers
  before, none after.
- In `shift` the resets are timed as inputs with their 20 ns budget, with
  recovery and removal at every flop that they reach through the
  synchronizer bypass, and the top's flow pads the paths that would miss
  removal.

The interface rules bench (`tb/pitta_idd_rules_tb.sv`, `make rules-bench`)
holds a test for each fault. The tests of the first three failed on
release 1.2's RTL, and all pass on this release's. The fourth cannot show a
tear in a zero-delay simulation and passes on both, and `make
reset-crossings` shows that fault instead. The sign-off's `bench` check
runs only the bench that `designs/pitta_idd.json` names, which is the
locked bench. The rules bench is an `[[extra_bench]]` there, so the
mutants check runs its seven runs with no mutant on and coverage counts
them, and `make own-checks-rtl` (in CI and in `make signoff`) gives it a
verdict of its own.

Release 1.3 was not signed off. The engine's recorded run failed only on
removal in `shift` at the two flops of its reset synchronizer, by 0.144 ns
at slow, because the engine's flow never padded them, and the top's only on
`levels`, which reads the engine's verdict. Its run was not made from a
fresh clone, and the top's first build stopped in detailed placement (a
resized spare flop), so its steps after the engine were run by hand
(`runs/release_1.3.rst`).

## Release 1.2

Release 1.2 puts spare cells into the base layers of both levels, so that a
later change can be made in the metal and via layers alone, with no change
of RTL, function, ports, cycle counts, clocks, modes, memories, outlines or
pins. Its release run is of commit a735698. Each level holds groups of
gates, delay cells, antenna diodes and scan flops, fixed on a staggered
grid ahead of global placement, and every placed logic cell lies within
110 um of a group. The engine's chains hold 46 spare flops, at most 12 a
chain, so that none exceeds 1,250. The closure of release 1.2 also fixed
three findings of release 1.1 at their causes:
- The engine's estimates now scale the slow corner's wire capacitance as
  its extraction does. Repair had seen long nets 10 to 20% light, and the
  path from the acquisition state into the backward metrics lost 0.48 ns
  between the tree and the routed layout. It now gains 0.056 ns there and
  ends at +0.437 ns.
- The clock-pin slew came from registers left on long branches of the
  tree. They are now buffered, and the engine's free-running registers
  hang on a held-open clock gate of their own, which cut the engine's delay
  buffers from 97 to 66.
- Flat hold ends at +0.050 ns instead of +0.002 ns.

The release run built commit a735698 from a fresh clone into an empty build
folder, at the flow's pinned four threads:

    git clone <repository> pitta-idd && cd pitta-idd && git checkout a735698
    make signoff RECORD=--record
    signoff run signoff/pitta_engine.toml --release --out build/release_signoff/pitta_engine -j 4
    signoff run signoff/pitta_idd.toml --release --out build/release_signoff/pitta_idd -j 4

The run is recorded in `runs/release_1.2.rst`. Signed off: both levels
pass their whole sign-off runs and the release bars, and every own check
passes: flat timing in both modes at every corner, the scan flush through
every chain with the spares in it, the four-state run and the turnaround on
the RTL and on both netlists, utilization, TopMetal2 spacing, the stricter
antenna deck on both GDS, the withdrawn-shape search, the spare reports of
both levels with their bad inputs, and the hand-off read-back.

The trial change at each level (`runs/eco_trial.rst`) was mapped onto the
spares of copies of this run's final databases and routed in metal alone.
At the engine, 12 spares took a sticky error flag with a new 590 um net
into slot 0's `A_ADDR[7]`. 19 nets were routed again, the other 44,511
kept every wire, and no cell was added, moved or resized. The trial
engine's sign-off run passed every check but `record`, which holds no row
for a trial that is not released. At the top, 6 spares took a sticky
overrun flag read on a status bit, 16 nets were routed again, the other
12,969 kept every wire, and flat timing with the trial engines agrees with
the base within 0.001 ns. Its trial run failed only on `record` and on
`levels`, which reads the engine's unrecorded trial run. The stricter
antenna deck found no marker in either trial GDS. The first top mapping
had stopped on two router markers, since the routing script lost the
backslashes of bus-bit net names, and was fixed in b3c7bd7.

Open and listed:
- The engine stays above the architecture's estimate of 18,000 cells.
- The engine holds 46 spare flops, not 48: two grid points with a flop fell
  in the channel store's channel, where only gate-only groups belong.
- The tree builder still pads the new free-running branch with 9 delay
  buffers (18 in release 1.1), because it lines every gated branch up with
  the latest one.
- The backward loop reads +0.329 ns routed, 0.30 ns less than in release
  1.1, and the engine's port-register skew is 0.439 ns against 0.5 ns.
- Two flow fixes that the trials found came after the release commit
  (12aaadb, cae95f2) and are not in release 1.2's layout, which passes
  without them (`runs/release_1.2.rst`).

## Release 1.1

Release 1.1 is the area recovery of release 1.0, with no change of
function, ports, cycle counts, clocks, modes or memories, and its figures
are the baseline column above. The engine is synthesized with ABC's default
script, which took it from 43,791 to 36,131 cells, and the collector's
decision buffers became shift lanes, which took the top's own logic from
14,855 to 7,285 cells (`runs/area_recovery.rst`). It is rebuilt and signed
off from its own commit, with the tools of this machine, by the same
commands:

    git clone <repository> pitta-idd && cd pitta-idd && git checkout 9927617
    make signoff RECORD=--record
    signoff run signoff/pitta_engine.toml --release --out build/release_signoff/pitta_engine -j 4
    signoff run signoff/pitta_idd.toml --release --out build/release_signoff/pitta_idd -j 4

Its release run took 9,254 s and is recorded in `runs/release_1.1.rst`,
with the first release run of 19aaaf7 and the two fixes that 9927617 holds.

## Release 1.0

Release 1.0 is commit ff4bf72, and its figures are the baseline column of
`runs/release_1.1.rst`. It is rebuilt and signed off from its own commit, with the tools of
this machine, by the same commands:

    git clone <repository> pitta-idd && cd pitta-idd && git checkout ff4bf72
    make signoff RECORD=--record
    signoff run signoff/pitta_engine.toml --release --out build/release_signoff/pitta_engine -j 4
    signoff run signoff/pitta_idd.toml --release --out build/release_signoff/pitta_idd -j 4

Its release run took 8,997 s and is recorded in `runs/release_1.0.rst`.

## Hand-off

`make handoff` (the last step of `make signoff`) writes the views of both
levels under `build/handoff/pitta_engine` and `build/handoff/pitta_idd`,
with a `MANIFEST` of their SHA-256 sums, and reads each one back. The
integration notes (`doc/integration.rst`) say where each lies, what reads
it, and how the chip takes the block over.

| View | Files of each level |
|---|---|
| GDS | `<level>.gds`, engines and SRAM macros included |
| LEF | `<level>.lef` |
| Liberty | `<level>_slow.lib`, `<level>_typ.lib`, `<level>_fast.lib` |
| Verilog netlist | `<level>.v` |
| SPEF | `<level>_slow.spef`, `<level>_typ.spef`, `<level>_fast.spef` |
| SDC | `<level>_func.sdc`, `<level>_shift.sdc` |
| Routed database | `<level>.odb` |

## Use

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` with the
OpenROAD flow platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, the generated cases, the bench and mutants at both levels, the own checks that need only the RTL, the engine flow through global placement with its checks, `signoff run --early` and coverage at both levels (about 17 minutes from a fresh clone) |
| `python3 -m model.generate --window 12 --out tests/cases` | regenerates the test cases from the reference model |
| `make engine-detail-place` | engine from synthesis to detailed placement, one database a stage under `build/pitta_engine` |
| `make top-place` | top from synthesis to detailed placement with the engine's abstract |
| `make engine-final engine-signoff` | engine from its placement to the routed database, GDS, abstract, Liberty per corner and SPEF, then its whole sign-off run |
| `make top-final top-signoff` | top from its placement to the routed database, GDS with the engines merged, netlist and SPEF, then its whole sign-off run |
| `make signoff` | from a clean checkout: the engine to its GDS and views, then the top against them, the whole sign-off runs of both levels, every own check, and the hand-off views; the engine's run overlaps the top's build and the own checks overlap the top's run, each step logged under `build/signoff_steps`; `RECORD=--record` writes the sign-off figures to `runs/signoff.csv` |
| `make own-checks-netlist` | the own checks on the final netlists, SPEF and GDS: flat timing, scan shift, four-state, turnaround, utilization, TopMetal2 spacing, the strict antenna deck, withdrawn shapes, the spare reports and their bad inputs |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and the routed database of both levels under `build/handoff`, with a manifest, each read back once |
| `make ir-edge-fed` | the top's power and IR checks again with the supply fed only at both ends of each TopMetal2 strap |
| `make pictures` | the pictures of the routed engine and top, and of the engine with its spare groups marked, from their final GDS |
| `make unit-cells` | both levels synthesized with their units kept apart, cells and area by unit (`UNIT_ABC=area` for ORFS's area script) |
| `make loop-slack` | slack of the engine's add-compare-select loops, placed, after the tree and routed |
| `make spare-report-engine spare-report-top` | spare groups of each level's final database: cells by type, area, their clock cells, utilization and the reach of every logic cell and register; fails beyond 110 um |
| `make eco-trial-engine ECO_ENGINE_BASE=<engine build>` | the trial change of `eco/` mapped onto the engine's spares of a copy of that build's final database, routed in metal alone, and its trial sign-off run (`make eco-trial-top ECO_TOP_BASE=<top build> ECO_ENGINE_BASE=<engine build>` for the top) |
| `make release-figures` | the figures that this README and the integration notes quote, read back from a finished build |
| `make -f tb/sim.mk bench-run` | the bench's runs, built as the sign-off bench check builds them |
| `make rules-bench` | the interface rules bench (`tb/pitta_idd_rules_tb.sv`), 7 runs with a verdict of their own; part of `make own-checks-rtl` |
| `make reset-crossings` | the registers reset by one of the two resets that reach the other domain other than through a synchronizer, from the top's RTL; fails on any; part of `make own-checks-rtl` |

`build/` holds every generated file and is not part of the repository.
