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
engine is in `runs/engine_routed.png`. Both pictures are drawn by `make
pictures` from the release 1.1 run's GDS.

## Release 1.2, in progress

Release 1.2 puts spare cells into the base of both levels: groups of gates,
delay cells, antenna diodes and scan flops, fixed on a staggered grid ahead
of global placement, so that a later change can be made in the metal and
via layers alone. It also buffers the clock sinks that the tree builder
leaves on long branches, gives the engine's free-running registers a held
clock gate of their own, and takes the ECO path through a trial change at
each level. Until its release run is signed off, the figures below remain
those of release 1.1, and `main` builds the release 1.2 candidate.

## Targets

The release 1.1 column comes from the release run of release 1.1: `make
signoff RECORD=--record` from a fresh clone of commit 9927617 into an empty
build folder, followed by `signoff run --release` at both levels on the
same build (`runs/release_1.1.rst`). The release 1.0 column is the
baseline, from the release run of commit ff4bf72 (`runs/release_1.0.rst`).
The top's figures rest on the engine's abstract and timing model, as its
sign-off does, and the flat-timing rows read both netlists with their
parasitics.

| Target | Limit | Release 1.1 (9927617, release run) | Release 1.0 (ff4bf72, release run) |
|---|---|---|---|
| Engine cells (synthesized, size check) | at most 38,000 (release 1.1), size bar 54,000 | 36,131 (44,432 placed and routed) | 43,791 (52,426) |
| Top cells (synthesized, size check) | at most 10,000 (release 1.1), size bar 30,000 | 7,285 (12,314 placed and routed) | 14,855 (22,293) |
| Engine frame time | at most 4,600 cycles | 4,331 cycles (`FIGURE frame_cycles`, bench run `workload`) | 4,331 cycles |
| Block frame interval | at most 1,150 cycles | 1,083 cycles (`FIGURE frame_interval_cycles`) | 1,083 cycles |
| Demapper turnaround | at most 8 cycles | 6 cycles on the RTL, on the engine's netlist and on both final netlists (`make own-checks-netlist`, `make own-checks-rtl`) | 6 cycles |
| Engine setup, slow corner, routed and extracted | slack not negative | +0.090 ns (acquisition state to `beta[52]`) | +0.072 ns |
| Engine hold, fast corner, routed and extracted | slack not negative | +0.024 ns | +0.045 ns |
| Top setup, slow corner, routed and extracted | slack not negative | +0.250 ns (`done_seen[0]` to the counter bank) | +0.095 ns |
| Top hold, fast corner, routed and extracted | slack not negative | +0.049 ns | +0.049 ns |
| `scan_en` in the shift mode, both edges | slack not negative | setup +21.9 ns (top) and +20.5 ns (engines), slow; hold +0.17 ns and +0.46 ns, fast | setup +20.4 ns (top) and +21.8 ns (engines); hold +0.39 ns and +0.70 ns |
| Flat timing across the hierarchy, both netlists and SPEF, both modes (`make flat-timing`) | slack not negative | met at every corner and mode: setup +0.090 ns (slow), hold +0.002 ns (fast) | setup +0.090 ns (slow), hold +0.027 ns (fast) |
| Engine outline (goal) | die at most 1,904,000 um2, rectangle up to 1.5:1 | 1,853,112 um2: die 1,425.12 x 1,300.32 um (1.10), core 1,404.96 x 1,277.64 um | 1,903,476 um2: 1,442.88 x 1,319.22 um |
| Top outline (goal) | die at most 8,952,000 um2, near-square | 8,733,121 um2: die 2,909.76 x 3,001.32 um (1.03), core 2,890.56 x 2,963.52 um | 8,951,059 um2: 2,945.28 x 3,039.12 um |
| Engine utilization on the scan-swapped netlist (`make utilization`) | 53% plus or minus 1 | 53.0% | 52.8% |
| Top utilization on the scan-swapped netlist | none set | 29.9% | 39.3% |
| Static IR drop | 1.5% per rail and level | engine 0.17% (2.01 mV, `VSS`), top 0.10% (1.23 mV, `VSS`); top fed only at the ends of its TopMetal2 straps 0.29% (3.54 mV, `VDD`) | engine 0.12%, top 0.11%; top fed at the strap ends 0.18% |
| DRC and LVS | clean | engine clean (3 of 3, 11 of 11), top clean with the engines as black boxes (3 of 3, 10 of 10) | clean |
| Antennas, the kit's deck made stricter (`make antenna-strict`) | no marker (the kit's Ant.b ratio of 200) | no marker in either GDS (20 markers in the first release run, of 19aaaf7, fixed in 9927617, see below) | no marker |
| Global-route overflow | 0 | engine 0, top 0 | 0 and 0 |
| Detailed-route markers | 0 | engine 0, top 0 | 0 and 0 |
| Clock-pin slew | at most 150 ps | engine 129.0 ps, top 132.2 ps | engine 80.5 ps, top 92.3 ps |
| TopMetal2 spacing (TM2.bR, `make tm2-spacing`) | 5 um beside lines over 5 um wide | no run over 50 um closer | no run over 50 um closer |
| Withdrawn SRAM shape in any netlist (`make check-withdrawn-all`) | none | none in 16 netlists of both levels | none in 16 netlists |
| Power, typical corner, workload | recorded against release 1.0 | engine 39.40 mW (-2.6%), top 168.5 mW (-2.9%, the engines included), estimates for the other corners | engine 40.46 mW, top 173.5 mW |
| Hand-off views (`make handoff`) | every view written and read back | 24 files (GDS, LEF, netlist, database, Liberty and SPEF a corner, SDC a mode, of both levels), every one read back | 24 files, every one read back |
| Sign-off | SIGNOFF PASS at both levels | engine SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks); with `--release`, engine SIGNOFF PASS (30 checks), top SIGNOFF PASS (31 checks); every own check passes, `make signoff` ends `signoff: PASS` | engine SIGNOFF PASS (29 checks), top (30); with `--release`, 30 and 31 |

The two levels' cells by unit, their cell area and the slack of the
add-compare-select loops before and after are in `runs/area_recovery.rst`.
Power at corners other than the typical one, and glitch power, are not
measured (estimates, see the integration notes).

## Release 1.1

Release 1.1 is the area recovery of release 1.0, with no change of
function, ports, cycle counts, clocks, modes or memories. Its release run
is of commit 9927617. The engine is synthesized with ABC's default script,
as the top already was, which took it from 43,791 to 36,131 cells while
every add-compare-select loop kept positive slack after the clock tree.
The collector's four decision buffers became shift lanes, one lane for
every sixteenth step, which needs no hold multiplexer, write decode or
read multiplexer, and took the top's own logic from 14,855 to 7,285 cells.
A two-level tournament in the forward add-compare-select unit saved 1,526
more cells but left its loop 0.165 ns after the tree, and it was not kept.
The placement and repair changes that the smaller netlists needed (a 10 um
macro halo in the engine, a placement density of 0.55 at the top, hold
repair kept off the nets behind the engine's port buffers, a buffer behind
an SRAM output near its capacitance limit, the bands taken off before the
top's fill, a skid register that `out_ready` no longer steers, and the
antenna search of the engine's repair round below) are recorded with their
causes in `runs/area_recovery.rst`.

The release run built commit 9927617 from a fresh clone into an empty build
folder, at the flow's pinned four threads:

    git clone <repository> pitta-idd && cd pitta-idd && git checkout 9927617
    make signoff RECORD=--record
    signoff run signoff/pitta_engine.toml --release --out build/release_signoff/pitta_engine -j 4
    signoff run signoff/pitta_idd.toml --release --out build/release_signoff/pitta_idd -j 4

`make signoff` took 9,254 s (2 h 34 min) on 15 cores and ended `signoff:
PASS`. Each `--release` run started as soon as its level's recorded run had
ended, and took about 1,150 s (engine) and 1,360 s (top). The run is
recorded in `runs/release_1.1.rst`.

Signed off: both levels pass their whole sign-off runs and the release
bars at every target that the sign-off command checks, and at the release
1.1 size targets. Every own check passes: flat timing in both modes, the
scan flush, the four-state run and the turnaround on the RTL and on both
netlists (the top's RTL with the engine's netlist included), utilization,
TopMetal2 spacing, the stricter antenna deck on both GDS, the
withdrawn-shape search and the hand-off read-back. The engine's final flow
report has no negative slack in any group, since `scan_en` has the 20 ns
shift budget in the engine's flow as in the top's, and the top's repair
round puts diodes at the gates near the antenna rule, as the engine's
does.

A first release run, of commit 19aaaf7, passed both levels' sign-off but
ended `signoff: FAIL in own-checks-netlist`, for two causes that 9927617
fixes:
- Icarus 13 could not build the top's RTL with the engine's netlist (a loop
  variable indexing `dec_step[e][3:0]` in the collector), so
  `four_state_sim` and `turnaround_monitor` did not run on that pair.
  Commit 2c9f2a9 writes that line with constant indices; the registers and
  logic are the same.
- The stricter antenna deck found a ratio of 263.3 against 200 at the
  `A_ADDR[8]` gates inside both channel-store macros (20 markers, Metal3
  to TopMetal2, in both GDS). OpenROAD's checker had read 190.2: it counts
  none of the metal inside a macro, which the SRAM LEF gives as
  `ANTENNAMAXAREACAR` (72.8 for these pins), and the repair round had
  routed the net anew after its only search for gates near the rule.
  Commit 9927617 adds each macro pin's own ratio to that search and
  searches again after the round's routes, with a diode beside each gate
  found and its net routed again.

Open and listed:
- The engine stays above the architecture's estimate of 18,000 cells
  (about 14,400 cells in the three add-compare-select units, whose
  six-way parallel compare the loop needs, and 9,100 in the output unit).
  The top's own logic is below its estimate.
- Little slack is left at a few places: engine setup +0.090 ns on the
  acquisition state's path into the backward metrics, flat hold +0.002 ns
  at the fast corner, and clock-pin slew of 129.0 ps (engine) and
  132.2 ps (top) against 150 ps (80.5 and 92.3 ps in release 1.0).
- The top's repair round has no search after its routes, as the engine's
  now has; the top holds no macro with antenna figures, and the stricter
  deck found no marker at the top's own gates in either release run.

## Release 1.0

Release 1.0 is commit ff4bf72, and its figures are the baseline column
above. It is rebuilt and signed off from its own commit, with the tools of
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
| `make own-checks-netlist` | the own checks on the final netlists, SPEF and GDS: flat timing, scan shift, four-state, turnaround, utilization, TopMetal2 spacing, the strict antenna deck, withdrawn shapes |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and the routed database of both levels under `build/handoff`, with a manifest, each read back once |
| `make ir-edge-fed` | the top's power and IR checks again with the supply fed only at both ends of each TopMetal2 strap |
| `make pictures` | the pictures of the routed engine and top, from their final GDS |
| `make unit-cells` | both levels synthesized with their units kept apart, cells and area by unit (`UNIT_ABC=area` for ORFS's area script) |
| `make loop-slack` | slack of the engine's add-compare-select loops, placed, after the tree and routed |
| `make release-figures` | the figures that this README and the integration notes quote, read back from a finished build |
| `make -f tb/sim.mk bench-run` | the bench's runs, built as the sign-off bench check builds them |

`build/` holds every generated file and is not part of the repository.
