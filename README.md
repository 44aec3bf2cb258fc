# Pitta-IDD

Pitta-IDD is an iterative demapper-decoder for bit-interleaved coded 8PSK on
IHP SG13G2, at 115 MHz. It takes frames of 512 soft symbols from the
demodulator, runs four iterations of max-log demapping and sliding-window
max-log BCJR decoding of a rate-2/3, 8-state code, and delivers the 1,020
decoded bits of each frame in order. The top level `pitta_idd` holds a
dispatcher, an in-order collector, a register port and four copies of the
hardened engine partition `pitta_engine`, each with two 512x32 channel-store
macros and three 512x16 extrinsic banks of the new SRAM release.

![Top level after detailed placement: the north band, the spine's repeaters and pipeline registers, and the south band](runs/top_place.png)

The specification, the interface and the design review are in `doc/`, the
run records in `runs/`.

## Targets

Each figure names the commit and the run that produced it. Timing figures
before routing are estimates (ideal clocks, placement parasitics). The top's
figures rest on the engine's abstract and timing model, as its sign-off
does, and the flat-timing row reads both netlists with their parasitics.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Engine frame time | at most 4,600 cycles | 4,331 cycles (`FIGURE frame_cycles`) | 8ac2565, bench run `workload` under `signoff run --only bench` |
| Block frame interval | at most 1,150 cycles | 1,083 cycles (`FIGURE frame_interval_cycles`) | 8ac2565, bench run `workload` |
| Demapper turnaround | at most 8 cycles | 6 cycles on the RTL, on the engine's netlist and on both final netlists | a36251c, `make signoff` from a clean checkout (`build/checks`) |
| Engine setup, slow corner, routed and extracted | slack not negative | +0.054 ns | a36251c, `make signoff RECORD=--record` from a clean checkout (`build/signoff/pitta_engine`, `runs/engine_closure.rst`) |
| Engine hold, fast corner, routed and extracted | slack not negative | +0.053 ns | a36251c, same run |
| Top setup, slow corner, routed and extracted | slack not negative | +0.145 ns | a36251c, `make signoff RECORD=--record` from a clean checkout (`build/signoff/pitta_idd`, `runs/top_route.rst`) |
| Top hold, fast corner, routed and extracted | slack not negative | +0.041 ns | a36251c, same run |
| Flat timing across the hierarchy, both netlists and SPEF | slack not negative | met at every corner and mode: setup +0.139 ns (slow), hold +0.027 ns (fast) | a36251c, `make signoff` (`build/checks/flat_timing`) |
| Engine utilization on the scan-swapped netlist | 53% plus or minus 1 | 52.8% | c405255, `make check-floorplan` |
| Top utilization on the scan-swapped netlist | none set | 39.3% | a36251c, `make signoff` (`make utilization`) |
| Engine outline | rectangle up to 1.5:1 | die 1,442.88 x 1,319.22 um (1.09), core 1,422.72 x 1,296.54 um | c405255, `runs/engine_outline.rst` |
| Top outline | near-square | die 2,945.28 x 3,039.12 um (1.03), core 2,926.08 x 3,001.32 um | a36251c, `make signoff` |
| Engine cells (size check) | at most 54,000 | 43,791 (52,407 placed and routed) | a36251c, engine run above |
| Top cells (size check) | at most 30,000 | 14,902 (22,301 placed and routed) | a36251c, top run above |
| Static IR drop | 1.5% per rail and level | engine 0.12% (1.40 mV), top 0.10% (1.19 mV) | engine and top runs above |
| DRC and LVS | clean | engine clean (3 of 3, 11 of 11), top clean with the engines as black boxes (3 of 3, 10 of 10) | a36251c, engine and top runs above |
| Antennas, the kit's deck made stricter (own check) | the kit's Ant.b ratio of 200 | engine: 3 gates at 200.0 to 204.5, within the 220 that the sign-off tool's notes for this kit let stand; top: no marker in its own cells | a36251c, `make signoff` (`make antenna-strict`) |
| Global-route overflow | 0 | engine 0, top 0 (78 nets cross the spine at the row channel) | a36251c, runs above (`runs/top_route.rst`) |
| Detailed-route markers | 0 | engine 0, top 0 | same runs |
| Clock-pin slew | at most 150 ps | engine 80.5 ps, top 84.9 ps | engine and top runs above |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no run over 50 um closer | a36251c, `make signoff` (`make tm2-spacing`) |
| Withdrawn SRAM shape in any netlist | none | none in 16 netlists of both levels | a36251c, `make signoff` (`make check-withdrawn-all`) |
| Power, typical corner, workload | none set | engine 40.45 mW, top 173.5 mW (the engines' included) | engine and top runs above |
| Sign-off | SIGNOFF PASS at both levels | engine SIGNOFF PASS (29 checks), top SIGNOFF PASS (31 checks), every own check passes | a36251c, one `make signoff RECORD=--record` from a clean checkout |

## State

The RTL is frozen at commit 664009b (see the integration notes), and the
bench, coverage and mutants run in CI. One `make signoff RECORD=--record`
from a clean checkout of commit a36251c built both levels from their RTL to
GDS on the new SRAM release, ended both whole sign-off runs with SIGNOFF
PASS (engine 29 checks, top 30), passed every own check on the final
netlists, parasitics and GDS, and wrote the hand-off views
(`runs/clean_signoff.rst`). The top's clock tree now balances the bands to
the engines' mean register rather than their latest, which closed the flat
timing's port hold and raised the top's setup slack from +0.001 to +0.145
ns (`runs/top_route.rst`). `signoff/pending` is empty.

Open:
- Under the kit's antenna deck made stricter, three gates of the engine
  reach ratios of 200.0 to 204.5 once Metal4 joins their nets; the kit's
  own deck passes them, and they stand within the 220 that the sign-off
  tool's notes for this kit allow (`runs/engine_closure.rst`).
- Both levels are over their size estimates (engine 43,791 cells against
  18,000, top 14,902 against 10,000), and the engine over its planned
  outline (`runs/size.rst`).

## Use

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` with the
OpenROAD flow platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, the generated cases, the bench and mutants at both levels, the own checks that need only the RTL, the engine flow through global placement with its checks, `signoff run --early` and coverage at both levels (about 22 minutes from a fresh clone) |
| `python3 -m model.generate --window 12 --out tests/cases` | regenerates the test cases from the reference model |
| `make engine-detail-place` | engine from synthesis to detailed placement, one database a stage under `build/pitta_engine` |
| `make top-place` | top from synthesis to detailed placement with the engine's abstract |
| `make engine-final engine-signoff` | engine from its placement to the routed database, GDS, abstract, Liberty per corner and SPEF, then its whole sign-off run |
| `make top-final top-signoff` | top from its placement to the routed database, GDS with the engines merged, netlist and SPEF, then its whole sign-off run |
| `make signoff` | from a clean checkout: the engine to its GDS and views, then the top against them, the whole sign-off runs of both levels, every own check, and the hand-off views; `RECORD=--record` writes the sign-off figures to `runs/signoff.csv` |
| `make own-checks-netlist` | the own checks on the final netlists, SPEF and GDS: flat timing, scan shift, four-state, turnaround, utilization, TopMetal2 spacing, the strict antenna deck, withdrawn shapes |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode of both levels under `build/handoff`, with a manifest |
| `make -f tb/sim.mk bench-run` | the bench's runs, built as the sign-off bench check builds them |

`build/` holds every generated file and is not part of the repository.
