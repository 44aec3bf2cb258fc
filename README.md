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
pictures` from the release run's GDS.

## Targets

Every figure below comes from the release run of release 1.0: `make
signoff RECORD=--record` from a fresh clone of commit ff4bf72 into an empty
build folder, followed by `signoff run --release` at both levels on the
same build (`runs/release_1.0.rst`). The top's figures rest on the
engine's abstract and timing model, as its sign-off does, and the
flat-timing rows read both netlists with their parasitics.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Engine frame time | at most 4,600 cycles | 4,331 cycles (`FIGURE frame_cycles`) | ff4bf72, release run, bench run `workload` in both sign-off runs |
| Block frame interval | at most 1,150 cycles | 1,083 cycles (`FIGURE frame_interval_cycles`) | ff4bf72, release run, bench run `workload` |
| Demapper turnaround | at most 8 cycles | 6 cycles on the RTL, on the engine's netlist and on both final netlists | ff4bf72, release run (`make own-checks-netlist`, `make own-checks-rtl`) |
| Engine setup, slow corner, routed and extracted | slack not negative | +0.072 ns (`ld_first` to `load_wr_slot_reg`) | ff4bf72, release run (`build/signoff/pitta_engine`) |
| Engine hold, fast corner, routed and extracted | slack not negative | +0.045 ns | ff4bf72, same run |
| Top setup, slow corner, routed and extracted | slack not negative | +0.095 ns (`sym_data[6]` to the dispatcher's port register) | ff4bf72, release run (`build/signoff/pitta_idd`) |
| Top hold, fast corner, routed and extracted | slack not negative | +0.049 ns | ff4bf72, same run |
| `scan_en` in the shift mode, both edges | slack not negative | setup +20.4 ns (top) and +21.8 ns (engines), slow; hold +0.39 ns (top) and +0.70 ns (engines), fast | ff4bf72, release run, flat timing |
| Flat timing across the hierarchy, both netlists and SPEF | slack not negative | met at every corner and mode: setup +0.090 ns (slow), hold +0.027 ns (fast) | ff4bf72, release run (`make flat-timing`) |
| Engine outline (goal) | die at most 1,904,000 um2, rectangle up to 1.5:1 | 1,903,476 um2: die 1,442.88 x 1,319.22 um (1.09), core 1,422.72 x 1,296.54 um | ff4bf72, release run (`goals`) |
| Top outline (goal) | die at most 8,952,000 um2, near-square | 8,951,059 um2: die 2,945.28 x 3,039.12 um (1.03), core 2,926.08 x 3,001.32 um | ff4bf72, release run (`goals`) |
| Engine utilization on the scan-swapped netlist | 53% plus or minus 1 | 52.8% | ff4bf72, release run (`make utilization`) |
| Top utilization on the scan-swapped netlist | none set | 39.3% | ff4bf72, release run (`make utilization`) |
| Engine cells (size check) | at most 54,000 | 43,791 (52,426 placed and routed) | ff4bf72, release run |
| Top cells (size check) | at most 30,000 | 14,855 (22,293 placed and routed) | ff4bf72, release run |
| Static IR drop | 1.5% per rail and level | engine 0.12% (1.40 mV, `VSS`), top 0.11% (1.28 mV, `VSS`); top fed only at the ends of its TopMetal2 straps 0.18% (2.12 mV, `VDD`) | ff4bf72, release run; the strap-end feed from `make ir-edge-fed` (cba6894) on the release build |
| DRC and LVS | clean | engine clean (3 of 3, 11 of 11), top clean with the engines as black boxes (3 of 3, 10 of 10) | ff4bf72, release run |
| Antennas, the kit's deck made stricter (own check) | no marker (the kit's Ant.b ratio of 200) | no marker on either GDS (17 diodes at gates near the rule in the engine's repair round) | ff4bf72, release run (`make antenna-strict`) |
| Global-route overflow | 0 | engine 0, top 0 (81 nets cross the spine at the row channel) | ff4bf72, release run |
| Detailed-route markers | 0 | engine 0, top 0 | ff4bf72, release run |
| Clock-pin slew | at most 150 ps | engine 80.5 ps, top 92.3 ps | ff4bf72, release run |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no run over 50 um closer | ff4bf72, release run (`make tm2-spacing`) |
| Withdrawn SRAM shape in any netlist | none | none in 16 netlists of both levels | ff4bf72, release run (`make check-withdrawn-all`) |
| Power, typical corner, workload | none set | engine 40.46 mW, top 173.5 mW (the engines' included), estimates for the other corners | ff4bf72, release run |
| Hand-off views | every view written and read back | 24 files (GDS, LEF, netlist, database, Liberty and SPEF a corner, SDC a mode, of both levels), every one read back | ff4bf72, release run (`make handoff`) |
| Sign-off | SIGNOFF PASS at both levels | engine SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks); with `--release`, engine SIGNOFF PASS (30 checks), top SIGNOFF PASS (31 checks); every own check passes | ff4bf72, release run |

## Release 1.0

Release 1.0 is commit ff4bf72. The release run built that commit from a
fresh clone into an empty build folder, at the flow's pinned four threads,
and signed off both levels:

    git clone <repository> pitta-idd && cd pitta-idd && git checkout ff4bf72
    make signoff RECORD=--record
    signoff run signoff/pitta_engine.toml --release --out build/release_signoff/pitta_engine -j 4
    signoff run signoff/pitta_idd.toml --release --out build/release_signoff/pitta_idd -j 4

`make signoff` took 8,997 s (2 h 30 min) on 15 cores. The engine was
routed and its views written in 57 minutes. The top's build (36 minutes)
then ran beside the engine's whole sign-off run, and the own checks beside
the top's, with the hand-off views last. Each `--release` run started as
soon as its level's recorded run had ended, and took 1,003 s (engine) and
1,262 s (top). CI passed on ff4bf72 ("ci: 13 passed, 0 failed" in 992 s).
The two commits after it (cba6894 and the one that records the release)
change only this README, `doc/` and `runs/` (where `runs/signoff.csv`
stays as the release run wrote it), and add `make ir-edge-fed`. No stage
of the build reads any of them.

Closed: both levels are signed off at every target of the specification,
with nothing open under `--release`, and `signoff/pending` is empty. The
outline goals, the 115 MHz clock at the slow corner with hold at the fast
corner in both modes, the frame time and interval, the demapper turnaround,
IR drop, DRC, LVS and antennas are met, and no netlist holds the withdrawn
SRAM shape.

Open and listed:
- Both levels are over the architecture's size estimates: the engine has
  43,791 cells against 18,000, the top 14,855 against 10,000. In the
  engine, each add-compare-select unit compares the four candidates of
  every state with six parallel modulo comparisons so that its loop closes
  in one cycle (about 5,000 cells a unit), and the decoder's window and
  forward-metric buffers are about 2,400 flops at a window of 12. At the
  top, the collector's four 512 x 2-bit decision buffers are flops (11,828
  cells). The reasons are in `runs/size.rst`; the specification plans the
  measured counts, and both stay under their size bars.
- The engine flow's own functional bound on `scan_en` (3.48 ns at the
  functional period, which no sign-off mode uses) ends at -0.064 ns in the
  engine's `12_final` report. `scan_en` is static in `func` and is timed at
  the 50 ns shift period in `shift`, where it has over 20 ns of slack.
- The top's repair round has no step that puts diodes at gates near the
  antenna rule, as the engine's has. The stricter deck finds no marker on
  the top's GDS.

Hand-off: `make handoff` (the last step of `make signoff`) writes the views
of both levels under `build/handoff/pitta_engine` and
`build/handoff/pitta_idd`, with a `MANIFEST` of their SHA-256 sums, and
reads each one back. The integration notes (`doc/integration.rst`) say
where each lies, what reads it, and how the chip takes the block over.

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
| `make -f tb/sim.mk bench-run` | the bench's runs, built as the sign-off bench check builds them |

`build/` holds every generated file and is not part of the repository.
