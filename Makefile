SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS ?= 4
TIMING_DRIVEN ?= 1

BUILD := build
RELEASE := $(BUILD)/release
MEMORIES := $(RELEASE)/memories.txt
ENGINE := $(BUILD)/pitta_engine
STAMPS := $(ENGINE)/stamps
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

ENGINE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
ENGINE_SDC ?= constraints/pitta_engine/flow.sdc
ENGINE_ECO_SDC ?= constraints/pitta_engine/eco.sdc
# a flow SDC and the files that it sources, which are all that the flow stages read
sdc_closure = $(1) $(addprefix $(dir $(1)),$(shell sed -n 's|^source \$$sdc_folder/||p' $(1)))
ENGINE_SDC_FILES := $(call sdc_closure,$(ENGINE_SDC))
COMMON := $(sort $(wildcard flow/common/*.tcl)) flow/common/withdrawn.txt
ENGINE_CONFIG := flow/engine/config.tcl
CLOCK_PERIOD := 8.695

export THREADS TIMING_DRIVEN PLATFORM_DIR CLOCK_PERIOD
export FLOW_DIR := $(CURDIR)/flow
export ENGINE_DIR := $(CURDIR)/$(ENGINE)
export MEMORIES ENGINE_SDC ENGINE_ECO_SDC

OPENROAD := openroad -no_init -exit
STAMP := flow/common/stamp.sh
CHECK_LOG := flow/common/check_log.sh

.PHONY: all release engine-synth engine-floorplan engine-scan engine-pdn engine-global-place \
  engine-detail-place engine-congestion engine-picture check-withdrawn check-floorplan \
  test-withdrawn test-floorplan ci ci-engine-place unit-cells loop-slack early-engine engine-clean FORCE \
  engine-scan-stitch engine-cts engine-global-route engine-detail-route engine-fill engine-final \
  engine-eco engine-gds engine-views engine-signoff engine-congestion-map

all: engine-detail-place

# the top takes the routed engine's views once the engine has been routed
ENGINE_ODB ?= $(if $(wildcard $(ENGINE)/final.odb),$(ENGINE)/final.odb,$(ENGINE)/6_detail_place.odb)

-include flow/top.mk
-include flow/signoff.mk
-include flow/spares.mk
-include flow/eco.mk

# release set-up
release: $(MEMORIES)

$(STAMPS)/release: FORCE
	@$(STAMP) $@ scripts/release_setup.sh flow/common/withdrawn.txt PDK_ROOT=$(PDK_ROOT)

$(MEMORIES): $(STAMPS)/release
	scripts/release_setup.sh $@

# engine stages
engine-synth: $(ENGINE)/1_synth.v
engine-floorplan: $(ENGINE)/2_floorplan.odb
engine-scan: $(ENGINE)/3_scan.odb
engine-pdn: $(ENGINE)/4_pdn.odb
engine-global-place: $(ENGINE)/5_global_place.odb
engine-detail-place: $(ENGINE)/6_detail_place.odb

$(STAMPS)/1_synth: $(MEMORIES) FORCE
	@$(STAMP) $@ $(ENGINE_RTL) flow/engine/1_synth.tcl flow/common/kit.tcl flow/common/memories.tcl $(MEMORIES) \
	  PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_PERIOD=$(CLOCK_PERIOD)

$(ENGINE)/1_synth.v: $(STAMPS)/1_synth
	@mkdir -p $(ENGINE)/reports
	@echo "yosys -c flow/engine/1_synth.tcl"
	@start=$$SECONDS; ENGINE_RTL="$(ENGINE_RTL)" yosys -q -l $(ENGINE)/1_synth.log -c flow/engine/1_synth.tcl > /dev/null \
	  || { tail -20 $(ENGINE)/1_synth.log; exit 1; }; \
	  echo "1_synth: $$((SECONDS - start)) s" > $(ENGINE)/reports/1_synth_runtime.txt
	@grep -h "Chip area" $(ENGINE)/reports/1_synth_stat.txt
	@cat $(ENGINE)/reports/1_synth_runtime.txt

$(STAMPS)/2_floorplan: $(ENGINE)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/engine/2_floorplan.tcl $(ENGINE_CONFIG) $(COMMON) $(ENGINE_SDC_FILES) $(MEMORIES)

$(STAMPS)/3_scan: $(ENGINE)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(ENGINE)/2_floorplan.v flow/engine/3_scan.tcl $(ENGINE_CONFIG) $(COMMON) $(ENGINE_SDC_FILES)

$(STAMPS)/4_pdn: $(ENGINE)/3_scan.odb FORCE
	@$(STAMP) $@ $(ENGINE)/3_scan.v flow/engine/4_pdn.tcl $(ENGINE_CONFIG) $(COMMON) $(ENGINE_SDC_FILES)

$(STAMPS)/5_global_place: $(ENGINE)/4_pdn.odb FORCE
	@$(STAMP) $@ $(ENGINE)/4_pdn.odb flow/engine/5_global_place.tcl $(ENGINE_CONFIG) $(COMMON) \
	  $(ENGINE_SDC_FILES) TIMING_DRIVEN=$(TIMING_DRIVEN)

$(STAMPS)/6_detail_place: $(ENGINE)/5_global_place.odb FORCE
	@$(STAMP) $@ $(ENGINE)/5_global_place.odb flow/engine/6_detail_place.tcl $(ENGINE_CONFIG) $(COMMON) \
	  $(ENGINE_SDC_FILES)

# stages after placement
ENGINE_BACK_END := flow/engine/config_back_end.tcl
STAGE_INPUTS = flow/engine/$(notdir $@).tcl $(ENGINE_CONFIG) $(ENGINE_BACK_END) $(COMMON) $(ENGINE_SDC_FILES) \
  $(MEMORIES) THREADS=$(THREADS)

engine-scan-stitch: $(ENGINE)/7_scan_stitch.odb
engine-cts: $(ENGINE)/8_cts.odb
engine-global-route: $(ENGINE)/9_global_route.odb
engine-detail-route: $(ENGINE)/10_detail_route.odb
engine-fill: $(ENGINE)/11_fill.odb
engine-eco: $(ENGINE)/12_eco.odb
engine-final: $(ENGINE)/final.gds engine-views
engine-gds: $(ENGINE)/final.gds

$(STAMPS)/7_scan_stitch: $(ENGINE)/6_detail_place.odb FORCE
	@$(STAMP) $@ $< $(STAGE_INPUTS)

$(STAMPS)/8_cts: $(ENGINE)/7_scan_stitch.odb FORCE
	@$(STAMP) $@ $< $(STAGE_INPUTS)

$(STAMPS)/9_global_route: $(ENGINE)/8_cts.odb FORCE
	@$(STAMP) $@ $< $(STAGE_INPUTS)

$(STAMPS)/10_detail_route: $(ENGINE)/9_global_route.odb FORCE
	@$(STAMP) $@ $< $(STAGE_INPUTS)

$(STAMPS)/11_fill: $(ENGINE)/10_detail_route.odb FORCE
	@$(STAMP) $@ $< $(STAGE_INPUTS)

$(STAMPS)/12_eco: $(ENGINE)/11_fill.odb FORCE
	@$(STAMP) $@ $< $(STAGE_INPUTS) flow/engine/12_eco_parasitics.tcl flow/engine/extraction.tcl $(ENGINE_ECO_SDC)

# a repair round on extracted parasitics, which are written in a session of their own
$(ENGINE)/12_eco.odb: $(STAMPS)/12_eco
	@mkdir -p $(ENGINE)/reports
	@echo "$(OPENROAD) flow/engine/12_eco_parasitics.tcl flow/engine/12_eco.tcl"
	@start=$$SECONDS; \
	  $(OPENROAD) flow/engine/12_eco_parasitics.tcl > $(ENGINE)/12_eco_parasitics.log 2>&1 \
	    || { tail -20 $(ENGINE)/12_eco_parasitics.log; exit 1; }; \
	  $(OPENROAD) flow/engine/12_eco.tcl > $(ENGINE)/12_eco.log 2>&1 || { tail -20 $(ENGINE)/12_eco.log; exit 1; }; \
	  echo "12_eco: $$((SECONDS - start)) s" > $(ENGINE)/reports/12_eco_runtime.txt
	@$(CHECK_LOG) $(ENGINE)/12_eco_parasitics.log $(ENGINE)/12_eco.log
	@grep -h "^12_eco:" $(ENGINE)/12_eco_parasitics.log $(ENGINE)/12_eco.log $(ENGINE)/reports/12_eco_runtime.txt

$(STAMPS)/12_final: $(ENGINE)/12_eco.odb FORCE
	@$(STAMP) $@ $< $(STAGE_INPUTS) flow/engine/extraction.tcl

$(ENGINE)/final.odb: $(STAMPS)/12_final
	@echo "$(OPENROAD) flow/engine/12_final.tcl"
	@start=$$SECONDS; $(OPENROAD) flow/engine/12_final.tcl > $(ENGINE)/12_final.log 2>&1 || { tail -20 $(ENGINE)/12_final.log; exit 1; }; \
	  echo "12_final: $$((SECONDS - start)) s" > $(ENGINE)/reports/12_final_runtime.txt
	@$(CHECK_LOG) $(ENGINE)/12_final.log
	@grep -h "^12_final:" $(ENGINE)/12_final.log $(ENGINE)/reports/12_final_runtime.txt

$(ENGINE)/final.gds: $(ENGINE)/final.odb flow/engine/stream.py
	@echo "klayout -zz -r flow/engine/stream.py"
	@klayout -zz -rd def_file=$(ENGINE)/final.def -rd gds_file=$@ -rd memory_list=$(MEMORIES) -rd platform_dir=$(PLATFORM_DIR) \
	  -r flow/engine/stream.py > $(ENGINE)/stream.log 2>&1 || { tail -20 $(ENGINE)/stream.log; rm -f $@; exit 1; }
	@grep -h "^stream:" $(ENGINE)/stream.log

# abstract and one timing model a corner, from the routed database and its parasitics
engine-views: $(ENGINE)/final.odb
	$(MAKE) --no-print-directory engine-abstract ENGINE_ODB=$(ENGINE)/final.odb
	@ls $(ENGINE_VIEWS)

engine-signoff: $(ENGINE)/final.gds
	signoff run signoff/pitta_engine.toml --out build/signoff-engine-full -j $(THREADS)

$(ENGINE)/%.odb: $(STAMPS)/%
	@mkdir -p $(ENGINE)/reports
	@echo "$(OPENROAD) flow/engine/$*.tcl"
	@start=$$SECONDS; $(OPENROAD) flow/engine/$*.tcl > $(ENGINE)/$*.log 2>&1 || { tail -20 $(ENGINE)/$*.log; exit 1; }; \
	  echo "$*: $$((SECONDS - start)) s" > $(ENGINE)/reports/$*_runtime.txt
	@$(CHECK_LOG) $(ENGINE)/$*.log
	@grep -h "^$*:" $(ENGINE)/$*.log $(ENGINE)/reports/$*_runtime.txt

# congestion map and layout picture after placement
engine-congestion: $(ENGINE)/reports/congestion.txt

$(ENGINE)/reports/congestion.txt: $(ENGINE)/6_detail_place.odb flow/engine/congestion.tcl
	rm -f $(ENGINE)/reports/congestion.rpt
	$(OPENROAD) flow/engine/congestion.tcl > $(ENGINE)/congestion.log 2>&1 || (tail -20 $(ENGINE)/congestion.log; exit 1)
	sed -n '/Final congestion report/,/^Total/p' $(ENGINE)/congestion.log > $@
	grep -h "^7_global_route:" $(ENGINE)/congestion.log >> $@
	@cat $@

engine-picture: $(ENGINE)/reports/congestion.txt flow/common/render.py
	$(OPENROAD) flow/engine/picture.tcl > $(ENGINE)/picture.log 2>&1 || (tail -20 $(ENGINE)/picture.log; exit 1)
	$(PYTHON_EXE) flow/common/render.py $(ENGINE)/layout.txt runs/engine_placed.png
	$(MAKE) --no-print-directory engine-congestion-map

# routing congestion heat map of the global router after placement, drawn headless by the GUI
engine-congestion-map: $(ENGINE)/6_detail_place.odb flow/engine/congestion_map.tcl
	@mkdir -p $(ENGINE)/reports
	IMAGE=$(CURDIR)/$(ENGINE)/reports/congestion_map.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit flow/engine/congestion_map.tcl > $(ENGINE)/congestion_map.log 2>&1 \
	  || (tail -20 $(ENGINE)/congestion_map.log; exit 1)
	convert $(ENGINE)/reports/congestion_map.png -resize 500x500 -colors 48 runs/engine_congestion.png

# checks
check-withdrawn: $(ENGINE)/1_synth.v
	scripts/check_withdrawn.sh $(wildcard $(ENGINE)/*.v)

check-floorplan: $(ENGINE)/5_global_place.odb $(ENGINE)/3_scan.odb
	CHECK_INPUT=$< CHECK_SCAN_INPUT=$(ENGINE)/3_scan.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(ENGINE)/check_floorplan.log | grep "check_floorplan"; \
	  exit $${PIPESTATUS[0]}

# each bad case must be rejected by the check itself, not by a crash
test-withdrawn:
	@mkdir -p $(BUILD)
	@scripts/check_withdrawn.sh tests/cases/withdrawn/*.v > $(BUILD)/test_withdrawn.log 2>&1; \
	  status=$$?; cat $(BUILD)/test_withdrawn.log; \
	  if [ $$status -eq 1 ] && grep -q "names the withdrawn shape" $(BUILD)/test_withdrawn.log; then \
	    echo "test-withdrawn: rejected as expected"; \
	  else echo "test-withdrawn: FAIL, exit $$status without the expected finding"; exit 1; fi

test-floorplan: $(MEMORIES)
	@mkdir -p $(BUILD)
	@CHECK_INPUT=tests/cases/floorplan/bad_engine.def $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/test_floorplan.log 2>&1; \
	  status=$$?; grep "check_floorplan" $(BUILD)/test_floorplan.log; \
	  if [ $$status -eq 1 ] && grep -q "check_floorplan: FAIL ld_valid is not on the east edge" $(BUILD)/test_floorplan.log \
	    && grep -q "check_floorplan: FAIL u_channel_store.u_slot0 is in R180" $(BUILD)/test_floorplan.log; then \
	    echo "test-floorplan: rejected as expected"; \
	  else echo "test-floorplan: FAIL, exit $$status without the expected findings"; exit 1; fi

# cells by unit: each level synthesized with its units kept apart, since the
# flat netlist that the size check counts has lost their names
UNITS := $(BUILD)/units
UNIT_ABC ?= default
LIBERTY_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

unit-cells: $(MEMORIES)
	@mkdir -p $(UNITS)
	@for level in pitta_engine pitta_idd; do \
	  if [ $$level = pitta_engine ]; then files="$(ENGINE_RTL)"; depth=2; \
	  else files="$(sort $(wildcard rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv))"; depth=1; fi; \
	  DESIGN=$$level ABC_SCRIPT=$(UNIT_ABC) UNIT_OUTPUT=$(UNITS)/$$level.json MEMORIES=$(MEMORIES) RTL_FILES="$$files" \
	    yosys -q -l $(UNITS)/$$level.log -c scripts/unit_cells.tcl > /dev/null || { tail -20 $(UNITS)/$$level.log; exit 1; }; \
	  python3 scripts/unit_cells.py $(UNITS)/$$level.json --liberty $(LIBERTY_SLOW) --depth $$depth > $(UNITS)/$$level.txt || exit 1; \
	  echo "== $$level ($(UNIT_ABC) mapping)"; cat $(UNITS)/$$level.txt; \
	done

# slack of the add-compare-select loops: placed with ideal clocks, after the
# tree, and routed with the extracted slow parasitics
loop-slack: $(ENGINE)/6_detail_place.odb
	@for stage in 6_detail_place 8_cts final; do \
	  test -f $(ENGINE)/$$stage.odb || continue; \
	  tree=1; spef=; \
	  if [ $$stage = 6_detail_place ]; then tree=0; fi; \
	  if [ $$stage = final ]; then spef=$(ENGINE)/final_slow.spef; fi; \
	  LOOP_ODB=$(ENGINE)/$$stage.odb LOOP_TREE=$$tree $${spef:+LOOP_SPEF=$$spef} LOOP_REPORT=$(ENGINE)/reports/loops_$$stage.txt \
	    $(OPENROAD) flow/engine/loop_slack.tcl > $(ENGINE)/loops_$$stage.log 2>&1 || { tail -20 $(ENGINE)/loops_$$stage.log; exit 1; }; \
	  cat $(ENGINE)/reports/loops_$$stage.txt; \
	done

ci:
	scripts/ci.sh

ci-engine-place: $(ENGINE)/5_global_place.odb test-withdrawn test-floorplan test-spare-chains
	$(OPENROAD) flow/engine/ci_checks.tcl > $(ENGINE)/ci_checks.log 2>&1 || (tail -30 $(ENGINE)/ci_checks.log; exit 1)
	@$(CHECK_LOG) $(ENGINE)/ci_checks.log
	@grep "^ci:" $(ENGINE)/ci_checks.log
	scripts/check_withdrawn.sh $(ENGINE)/1_synth.v $(ENGINE)/3_scan.v
	$(MAKE) check-floorplan

early-engine: $(ENGINE)/6_detail_place.odb
	signoff run signoff/pitta_engine.toml --early $<

engine-clean:
	rm -rf $(ENGINE)
