ENGINE_FINAL ?= build/pitta_engine/final.odb
TOP_FINAL ?= build/pitta_idd/final.odb
ENGINE_FINAL_V ?= $(dir $(ENGINE_FINAL))final.v
TOP_FINAL_V ?= $(dir $(TOP_FINAL))final.v
ENGINE_SPEF ?= $(dir $(ENGINE_FINAL))final_%.spef
TOP_SPEF ?= $(dir $(TOP_FINAL))final_%.spef
TOP_GDS ?= $(dir $(TOP_FINAL))final.gds
ENGINE_CHAINS ?= build/pitta_engine/scan_chains.tsv
TOP_CHAINS ?= $(wildcard build/pitta_idd/scan_chains.tsv)
TOP_SCAN_ODB ?= build/pitta_idd/3_scan.odb

CHECKS := build/checks
CHECK_THREADS := 4
NETLIST_FRAMES ?= 6
TIGHT_PERIOD ?= 4.0

WITHDRAWN_NETLISTS ?= $(sort build/pitta_engine/1_synth.v build/pitta_engine/3_scan.v $(ENGINE_FINAL_V) \
  build/pitta_idd/1_synth.v $(CHECKS)/netlists/pitta_idd_3_scan.v $(TOP_FINAL_V) \
  $(wildcard build/pitta_engine/*.v build/pitta_idd/*.v))

EXPECT_FAIL := scripts/expect_fail

.PHONY: release-figures signoff handoff signoff-run-engine signoff-run-top own-checks-netlist own-checks-rtl flat-timing flat-timing-tight \
  scan-shift four-state-engine four-state-netlist turnaround-engine turnaround-netlist utilization tm2-spacing \
  check-withdrawn-all four-state-rtl turnaround-rtl rules-bench reset-crossings bad-inputs antenna-strict flat-timing-scan-en-held pictures ir-edge-fed

# whole runs of both levels, then the project's own checks
# The engine is built to its GDS and views first, and the top in a make of its own, which then finds the
# routed engine (ENGINE_ODB in the Makefile) rather than the placed one. The later steps overlap where they
# can (scripts/signoff_steps.sh), each with its own log under build/signoff_steps.
signoff:
	$(MAKE) --no-print-directory engine-final
	scripts/signoff_steps.sh "$(MAKE) --no-print-directory" $(ENGINE)/final.odb build/signoff_steps

# hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC and database, each read back
HANDOFF := build/handoff
handoff:
	HANDOFF=$(HANDOFF) ENGINE_FINAL_DIR=$(dir $(ENGINE_FINAL)) ENGINE_VIEWS=$(ABSTRACT_DIR) \
	  TOP_FINAL_DIR=$(dir $(TOP_FINAL)) MEMORIES=$(MEMORIES) PYTHON_EXE=$(PYTHON_EXE) scripts/handoff.sh

# RECORD=--record writes the runs' figures to runs/signoff.csv
RECORD ?=
signoff-run-engine:
	signoff run signoff/pitta_engine.toml --out build/signoff/pitta_engine -j $(CHECK_THREADS) $(RECORD)

signoff-run-top:
	signoff run signoff/pitta_idd.toml --out build/signoff/pitta_idd -j $(CHECK_THREADS) $(RECORD)

own-checks-netlist:
	@status=0; failed=; \
	for target in flat-timing flat-timing-tight flat-timing-scan-en-held scan-shift four-state-engine four-state-netlist turnaround-engine \
	  turnaround-netlist utilization tm2-spacing antenna-strict check-withdrawn-all spare-report-engine spare-report-top test-spare-report; do \
	  $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "own-checks-netlist: PASS"; else echo "own-checks-netlist: FAIL in$$failed"; fi; \
	exit $$status

own-checks-rtl:
	@status=0; failed=; \
	for target in rules-bench four-state-rtl turnaround-rtl reset-crossings bad-inputs; do \
	  $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "own-checks-rtl: PASS"; else echo "own-checks-rtl: FAIL in$$failed"; fi; \
	exit $$status

# flat timing, one session a mode and corner
FLAT_ENV = TOP_NETLIST=$(TOP_FINAL_V) ENGINE_NETLIST=$(ENGINE_FINAL_V) TOP_SPEF=$(TOP_SPEF) ENGINE_SPEF=$(ENGINE_SPEF)
FLAT_STA := sta -no_splash -no_init -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl

flat-timing:
	@mkdir -p $(CHECKS)/flat_timing
	@status=0; \
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    log=$(CHECKS)/flat_timing/$${mode}_$${corner}.log; \
	    MODE=$$mode CORNER=$$corner REPORT_DIR=$(CHECKS)/flat_timing $(FLAT_ENV) $(FLAT_STA) > $$log 2>&1 || status=1; \
	    grep -E "^flat_timing: (PASS|FAIL)" $$log || { echo "flat_timing: FAIL no verdict in $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

flat-timing-tight:
	@$(EXPECT_FAIL) flat-timing-tight "^flat_timing: FAIL func slow setup worst slack -" $(CHECKS)/flat_timing_tight/func_slow.log \
	  env MODE=func CORNER=slow CLK_PERIOD=$(TIGHT_PERIOD) REPORT_DIR=$(CHECKS)/flat_timing_tight $(FLAT_ENV) $(FLAT_STA)

flat-timing-scan-en-held:
	@$(EXPECT_FAIL) flat-timing-scan-en-held "^flat_timing: FAIL no scan_en setup path to the top registers" \
	  $(CHECKS)/flat_timing_held/shift_slow.log \
	  env MODE=shift CORNER=slow SDC=tests/cases/flat_timing/shift_scan_en_held.sdc REPORT_DIR=$(CHECKS)/flat_timing_held \
	  $(FLAT_ENV) $(FLAT_STA)

# scan chains flushed at both levels
scan-shift:
	@status=0; \
	scripts/scan_shift_sim --netlist $(ENGINE_FINAL_V) --top pitta_engine --chains $(ENGINE_CHAINS) \
	  --out $(CHECKS)/scan || status=1; \
	scripts/scan_shift_sim --netlist $(TOP_FINAL_V) --block $(ENGINE_FINAL_V) --top pitta_idd \
	  $(if $(TOP_CHAINS),--chains $(TOP_CHAINS)) --out $(CHECKS)/scan || status=1; \
	exit $$status

# four-state run and extrinsic bank turnaround, with the engine's netlist under the top's RTL and then both netlists
four-state-engine:
	scripts/four_state_sim --block $(ENGINE_FINAL_V) --out $(CHECKS)/fourstate

four-state-netlist:
	scripts/four_state_sim --netlist $(TOP_FINAL_V) --block $(ENGINE_FINAL_V) --out $(CHECKS)/fourstate

four-state-rtl:
	scripts/four_state_sim --translate --out $(CHECKS)/fourstate

turnaround-engine:
	scripts/turnaround_monitor --block $(ENGINE_FINAL_V) --frames $(NETLIST_FRAMES) --out $(CHECKS)/turnaround

turnaround-netlist:
	scripts/turnaround_monitor --netlist $(TOP_FINAL_V) --block $(ENGINE_FINAL_V) --frames $(NETLIST_FRAMES) \
	  --out $(CHECKS)/turnaround

turnaround-rtl:
	scripts/turnaround_monitor --out $(CHECKS)/turnaround

utilization:
	ENGINE_SCAN_ODB=build/pitta_engine/3_scan.odb ENGINE_PLACED_ODB=build/pitta_engine/5_global_place.odb \
	  TOP_SCAN_ODB=$(TOP_SCAN_ODB) LOG_DIR=$(CHECKS)/utilization scripts/utilization

tm2-spacing:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(TOP_GDS) pitta_idd

# the kit's antenna deck made stricter, on both GDS (the top's holds the engines)
ENGINE_GDS ?= $(dir $(ENGINE_FINAL))final.gds
antenna-strict:
	@status=0; \
	scripts/antenna_strict.sh $(ENGINE_GDS) pitta_engine $(CHECKS)/antenna/pitta_engine $(CHECK_THREADS) || status=1; \
	scripts/antenna_strict.sh $(TOP_GDS) pitta_idd $(CHECKS)/antenna/pitta_idd $(CHECK_THREADS) || status=1; \
	exit $$status

# The top writes its scan netlist only as a database. It is read as it stands, with no prerequisite, so that
# this check never starts the top's flow.
check-withdrawn-all:
	@mkdir -p $(CHECKS)/netlists
	@rm -f $(CHECKS)/netlists/pitta_idd_3_scan.v
	@if [ -r $(TOP_SCAN_ODB) ]; then \
	  echo "read_db $(TOP_SCAN_ODB); write_verilog $(CHECKS)/netlists/pitta_idd_3_scan.v" \
	    > $(CHECKS)/netlists/write_top_scan.tcl; \
	  openroad -no_init -exit $(CHECKS)/netlists/write_top_scan.tcl > $(CHECKS)/netlists/write_top_scan.log 2>&1; \
	fi
	scripts/check_withdrawn.sh $(WITHDRAWN_NETLISTS)

# each check once on a bad input
# The sign-off's bench check runs only the bench that the design file names. The interface rules bench is an
# extra bench there, which the mutants check runs with no mutant on, so it gets a verdict of its own here.
rules-bench:
	$(MAKE) --no-print-directory -f tb/sim.mk rules-run

# reset-domain crossings of the top's RTL
reset-crossings:
	@mkdir -p $(CHECKS)/reset_crossings
	python3 scripts/reset_crossings.py designs/pitta_idd.json $(CHECKS)/reset_crossings

bad-inputs:
	@status=0; \
	$(EXPECT_FAIL) reset-crossings-hold-register "FAIL 1 registers cross" $(CHECKS)/bad/reset_crossings.log \
	  python3 scripts/reset_crossings.py designs/pitta_idd.json $(CHECKS)/bad/reset_crossings \
	  --patch tests/cases/reset_crossings/hold_register_reset.sed:rtl/top/reg_port.sv || status=1; \
	$(EXPECT_FAIL) flat-timing-missing "missing input" $(CHECKS)/bad/flat_timing.log \
	  env TOP_NETLIST=$(CHECKS)/bad/absent.v $(FLAT_STA) || status=1; \
	mkdir -p $(CHECKS)/bad; \
	scripts/scan_shift_sim --netlist tests/cases/scan/scan_toy.v --top scan_toy \
	  --chains tests/cases/scan/scan_toy_chains.tsv --out $(CHECKS)/bad/scan > $(CHECKS)/bad/scan_toy.log 2>&1 \
	  || status=1; \
	tail -1 $(CHECKS)/bad/scan_toy.log; \
	$(EXPECT_FAIL) scan-cut-link "FAIL chain 1: .* bits differ" $(CHECKS)/bad/scan_cut_link.log \
	  scripts/scan_shift_sim --netlist tests/cases/scan/cut_link.v --top scan_toy_cut \
	  --chains tests/cases/scan/scan_toy_chains.tsv --out $(CHECKS)/bad/scan || status=1; \
	$(EXPECT_FAIL) four-state-undriven "out_last x" $(CHECKS)/bad/four_state.log \
	  scripts/four_state_sim --translate --patch tests/cases/fourstate/undriven_out_last.sed:rtl/top/pitta_idd.sv \
	  --out $(CHECKS)/bad/fourstate || status=1; \
	$(EXPECT_FAIL) turnaround-limit-5 "FAIL .* demapper writes later than 5 cycles" $(CHECKS)/bad/turnaround.log \
	  scripts/turnaround_monitor --limit 5 --out $(CHECKS)/turnaround || status=1; \
	$(EXPECT_FAIL) utilization-missing "missing input" $(CHECKS)/bad/utilization.log \
	  env TOP_SCAN_ODB=$(CHECKS)/bad/absent.odb LOG_DIR=$(CHECKS)/bad/utilization scripts/utilization || status=1; \
	$(PYTHON_EXE) tests/cases/tm2/make_tm2_case.py $(CHECKS)/bad/tm2_case.gds; \
	$(EXPECT_FAIL) tm2-close-strap "FAIL 1 places" $(CHECKS)/bad/tm2.log \
	  $(PYTHON_EXE) scripts/tm2_spacing.py $(CHECKS)/bad/tm2_case.gds || status=1; \
	$(PYTHON_EXE) tests/cases/antenna/make_antenna_case.py $(CHECKS)/bad/antenna_case.gds; \
	$(EXPECT_FAIL) antenna-long-metal1 "FAIL 7 markers in" $(CHECKS)/bad/antenna.log \
	  scripts/antenna_strict.sh $(CHECKS)/bad/antenna_case.gds antenna_case $(CHECKS)/bad/antenna 1 || status=1; \
	$(EXPECT_FAIL) handoff-missing "handoff: FAIL missing .*absent/final.gds" $(CHECKS)/bad/handoff.log \
	  env HANDOFF=$(CHECKS)/bad/handoff ENGINE_FINAL_DIR=$(CHECKS)/bad/absent ENGINE_VIEWS=$(CHECKS)/bad/absent \
	  TOP_FINAL_DIR=$(CHECKS)/bad/absent MEMORIES=$(MEMORIES) scripts/handoff.sh || status=1; \
	$(EXPECT_FAIL) handoff-views-missing "handoff_views: FAIL missing input" $(CHECKS)/bad/handoff_views.log \
	  env LEVEL=pitta_idd WRITE=sdc MODE=func NETLIST=$(CHECKS)/bad/absent.v SPEF=$(CHECKS)/bad/absent_%.spef \
	  ENGINE_VIEWS=$(CHECKS)/bad/absent OUT=$(CHECKS)/bad/handoff_views/absent.sdc \
	  sta -no_splash -no_init -exit scripts/handoff_views.tcl || status=1; \
	rm -rf $(CHECKS)/bad/handoff_readback; \
	$(PYTHON_EXE) tests/cases/handoff/make_gds_case.py $(CHECKS)/bad/handoff_readback/pitta_engine; \
	$(EXPECT_FAIL) handoff-gds-outside "handoff: FAIL pitta_engine/pitta_engine.gds does not read back: bounding box" \
	  $(CHECKS)/bad/handoff_readback.log \
	  env MEMORIES=$(MEMORIES) PYTHON_EXE=$(PYTHON_EXE) scripts/handoff_readback.sh $(CHECKS)/bad/handoff_readback \
	  pitta_engine/pitta_engine.gds || status=1; \
	exit $$status

# pictures of both routed levels
PICTURE_DIR ?= runs
pictures:
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) flow/common/routed_picture.py $(dir $(ENGINE_FINAL))final.gds pitta_engine $(PICTURE_DIR)/engine_routed.png
	$(PYTHON_EXE) flow/common/routed_picture.py $(TOP_GDS) pitta_idd $(PICTURE_DIR)/top_routed.png
	$(PYTHON_EXE) flow/common/routed_picture.py $(dir $(ENGINE_FINAL))final.gds pitta_engine $(PICTURE_DIR)/engine_spares.png \
	  --marks $(dir $(ENGINE_FINAL))reports/5_spare_groups.txt

# The top's power and IR drop with VDD and VSS fed only at both ends of each TopMetal2 strap, as a chip
# grid that abuts the block's east and west edges feeds it. The feed points are found on the final
# database, which must have straps that span the die (the engine's has none, and is refused first).
IR_EDGE := $(CHECKS)/ir_edge_fed
ir-edge-fed:
	@$(EXPECT_FAIL) ir-edge-fed-engine "ir_edge_fed: FAIL no TopMetal2 strap of VDD spans the die" $(IR_EDGE)/bad.log \
	  env TOP_FINAL=$(ENGINE_FINAL) OUT=$(IR_EDGE)/bad/pitta_idd.toml openroad -no_init -exit scripts/ir_edge_fed.tcl
	@TOP_FINAL=$(TOP_FINAL) OUT=$(IR_EDGE)/pitta_idd.toml openroad -no_init -exit scripts/ir_edge_fed.tcl \
	  > $(IR_EDGE)/feed.log 2>&1 || { tail -5 $(IR_EDGE)/feed.log; exit 1; }
	@grep "^ir_edge_fed:" $(IR_EDGE)/feed.log
	signoff run $(IR_EDGE)/pitta_idd.toml --only power,ir --out $(IR_EDGE)/run -j $(CHECK_THREADS)

# the figures that the README and the integration notes quote, read back from a finished build
release-figures:
	python3 scripts/release_figures.py $(BUILD) | tee $(BUILD)/release_figures.txt
