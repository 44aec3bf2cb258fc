TOP_BUILD ?= build/pitta_idd
TOP_FLOW := flow/top
ENGINE_BUILD ?= build/pitta_engine
ENGINE_ODB ?= $(ENGINE_BUILD)/6_detail_place.odb
ABSTRACT_DIR ?= $(ENGINE_BUILD)/abstract
TOP_THREADS := 4
TOP_ROUTE_THREADS := 8
PYTHON_EXE ?= python3

TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pitta_idd.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(TOP_RTL)),)
TOP_RTL := $(wildcard rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv)
endif
MEMORIES ?= build/release/memories.txt
TOP_SDC := $(call sdc_closure,constraints/pitta_idd/flow.sdc)

# synthesis
TOP_CLOCK_PERIOD_PS := 8695

# floorplan
TOP_SPINE_UM := 40
TOP_ROW_CHANNEL_UM := 40
TOP_SOUTH_BAND_UM := 60
TOP_NORTH_BAND_UM := 260
TOP_PIN_SPAN_UM := 800

# placement
# The north band is about 40% full. At a target of 0.75 the placer packed it
# into clumps, and legalizing the clock tree there moved cells 35 um on
# average and up to 707 um, which cost the counter bank 6.9 ns.
TOP_PLACE_DENSITY := 0.55

ENGINE_VIEWS := $(ABSTRACT_DIR)/pitta_engine.lef $(foreach corner,slow typ fast,$(ABSTRACT_DIR)/pitta_engine_$(corner).lib)
# copies for the top's tree stage, with the mean register arrival as max_clock_tree_path
ENGINE_TREE_VIEWS := $(foreach corner,slow typ fast,$(ABSTRACT_DIR)/tree/pitta_engine_$(corner).lib)

TOP_ENV := FLOW_DIR=$(TOP_FLOW) RESULT_DIR=$(TOP_BUILD) REPORT_DIR=$(TOP_BUILD)/reports ABSTRACT_DIR=$(ABSTRACT_DIR) \
  CLOCK_PERIOD_PS=$(TOP_CLOCK_PERIOD_PS) SPINE_UM=$(TOP_SPINE_UM) ROW_CHANNEL_UM=$(TOP_ROW_CHANNEL_UM) \
  SOUTH_BAND_UM=$(TOP_SOUTH_BAND_UM) NORTH_BAND_UM=$(TOP_NORTH_BAND_UM) PIN_SPAN_UM=$(TOP_PIN_SPAN_UM) \
  PLACE_DENSITY=$(TOP_PLACE_DENSITY) THREADS=$(TOP_THREADS)
TOP_OPENROAD := openroad -threads $(TOP_THREADS) -no_init -exit
TOP_STAGE_DEPS := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/bands.tcl flow/common/spares.tcl $(TOP_SDC) $(ENGINE_VIEWS)

.PHONY: engine-abstract top-synth top-floorplan top-scan top-pdn top-global-place top-detail-place top-place \
  top-image early-top top-clean top-cts top-global-route top-detail-route top-fill top-eco top-final top-gds top-tm2 top-signoff

engine-abstract: $(ENGINE_VIEWS) $(ENGINE_TREE_VIEWS)

# The build folder outlives checkouts, so every stage below reruns on the
# content of its inputs (flow/common/stamp.sh), never on their dates.
VIEW_STAMPS := $(ABSTRACT_DIR)/stamps
TOP_STAMPS := $(TOP_BUILD)/stamps
.SECONDARY: $(foreach corner,slow typ fast,$(VIEW_STAMPS)/lib_$(corner))

$(VIEW_STAMPS)/lef: $(ENGINE_ODB) FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/engine_lef.tcl

$(VIEW_STAMPS)/lib_%: $(ENGINE_ODB) FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/engine_model.tcl $(MEMORIES) $(ENGINE_SDC_FILES) \
	  $(wildcard $(dir $(ENGINE_ODB))final_*.spef)

$(ABSTRACT_DIR)/pitta_engine.lef: $(VIEW_STAMPS)/lef
	mkdir -p $(ABSTRACT_DIR)
	ENGINE_ODB=$(ENGINE_ODB) ABSTRACT_DIR=$(ABSTRACT_DIR) $(TOP_OPENROAD) $(TOP_FLOW)/engine_lef.tcl > $(ABSTRACT_DIR)/engine_lef.log 2>&1

# one session a corner, because a session with several corners loaded writes the slow clock-to-output into every view
$(ABSTRACT_DIR)/pitta_engine_%.lib: $(VIEW_STAMPS)/lib_%
	mkdir -p $(ABSTRACT_DIR)
	ENGINE_ODB=$(ENGINE_ODB) ABSTRACT_DIR=$(ABSTRACT_DIR) MEMORIES=$(MEMORIES) CORNER=$* $(TOP_OPENROAD) $(TOP_FLOW)/engine_model.tcl > $(ABSTRACT_DIR)/engine_model_$*.log 2>&1 \
	  || { tail -20 $(ABSTRACT_DIR)/engine_model_$*.log; rm -f $@; exit 1; }
	@grep -h "^engine_model:" $(ABSTRACT_DIR)/engine_model_$*.log

# written by the same session as the model
$(ABSTRACT_DIR)/tree/pitta_engine_%.lib: $(ABSTRACT_DIR)/pitta_engine_%.lib
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-scan: $(TOP_BUILD)/3_scan.odb
top-pdn: $(TOP_BUILD)/4_pdn.odb
top-global-place: $(TOP_BUILD)/5_global_place.odb
top-detail-place top-place: $(TOP_BUILD)/6_detail_place.odb

TOP_SETTINGS := $(filter-out FLOW_DIR=% RESULT_DIR=% REPORT_DIR=% ABSTRACT_DIR=%,$(TOP_ENV))

$(TOP_STAMPS)/1_synth: $(MEMORIES) FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_FLOW)/1_synth.tcl $(MEMORIES) CLOCK_PERIOD_PS=$(TOP_CLOCK_PERIOD_PS)

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/1_synth
	mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	RTL_FILES="$(TOP_RTL)" MEMORIES=$(MEMORIES) $(TOP_ENV) yosys -c $(TOP_FLOW)/1_synth.tcl > $(TOP_BUILD)/logs/1_synth.log 2>&1

$(TOP_STAMPS)/2_floorplan: $(TOP_BUILD)/1_synth.v $(ENGINE_VIEWS) FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/2_floorplan.tcl $(TOP_STAGE_DEPS) $(TOP_SETTINGS)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/2_floorplan
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/2_floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1

$(TOP_STAMPS)/3_scan: $(TOP_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/3_scan.tcl $(TOP_STAGE_DEPS) $(TOP_SETTINGS)

$(TOP_BUILD)/3_scan.odb: $(TOP_STAMPS)/3_scan
	INPUT_ODB=$(TOP_BUILD)/2_floorplan.odb $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/3_scan.tcl > $(TOP_BUILD)/logs/3_scan.log 2>&1

$(TOP_STAMPS)/4_pdn: $(TOP_BUILD)/3_scan.odb FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/4_pdn.tcl $(TOP_STAGE_DEPS) $(TOP_SETTINGS)

$(TOP_BUILD)/4_pdn.odb: $(TOP_STAMPS)/4_pdn
	INPUT_ODB=$(TOP_BUILD)/3_scan.odb $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/4_pdn.tcl > $(TOP_BUILD)/logs/4_pdn.log 2>&1

$(TOP_STAMPS)/5_global_place: $(TOP_BUILD)/4_pdn.odb FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/5_global_place.tcl $(TOP_STAGE_DEPS) $(TOP_SETTINGS)

$(TOP_BUILD)/5_global_place.odb: $(TOP_STAMPS)/5_global_place
	INPUT_ODB=$(TOP_BUILD)/4_pdn.odb $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/5_global_place.tcl > $(TOP_BUILD)/logs/5_global_place.log 2>&1

$(TOP_STAMPS)/6_detail_place: $(TOP_BUILD)/5_global_place.odb FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/6_detail_place.tcl $(TOP_STAGE_DEPS) $(TOP_SETTINGS)

$(TOP_BUILD)/6_detail_place.odb: $(TOP_STAMPS)/6_detail_place
	INPUT_ODB=$(TOP_BUILD)/5_global_place.odb $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/6_detail_place.tcl > $(TOP_BUILD)/logs/6_detail_place.log 2>&1

# back end
TOP_BACK_END_DEPS := $(TOP_FLOW)/back_end.tcl $(TOP_FLOW)/bands.tcl flow/common/clock_sinks.tcl $(TOP_SDC) $(ENGINE_VIEWS) $(ENGINE_TREE_VIEWS)
TOP_RUN = start=$$(date +%s); INPUT_ODB=$(TOP_INPUT_$(basename $(notdir $@))) $(STAGE_ENV) $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/$(basename $(notdir $@)).tcl \
  > $(TOP_BUILD)/logs/$(basename $(notdir $@)).log 2>&1 || { tail -20 $(TOP_BUILD)/logs/$(basename $(notdir $@)).log; exit 1; }; \
  echo "$(basename $(notdir $@)): $$(($$(date +%s) - start)) s" > $(TOP_BUILD)/reports/$(basename $(notdir $@))_runtime.txt; \
  grep -h "^$(basename $(notdir $@)):" $(TOP_BUILD)/logs/$(basename $(notdir $@)).log $(TOP_BUILD)/reports/$(basename $(notdir $@))_runtime.txt

top-cts: $(TOP_BUILD)/7_cts.odb
top-global-route: $(TOP_BUILD)/8_global_route.odb
top-detail-route: $(TOP_BUILD)/9_detail_route.odb
top-fill: $(TOP_BUILD)/10_fill.odb
top-eco: $(TOP_BUILD)/11_eco.odb
top-final: $(TOP_BUILD)/final.gds
top-gds: $(TOP_BUILD)/final.gds

TOP_INPUT_7_cts := $(TOP_BUILD)/6_detail_place.odb
TOP_INPUT_8_global_route := $(TOP_BUILD)/7_cts.odb
TOP_INPUT_9_detail_route := $(TOP_BUILD)/8_global_route.odb
TOP_INPUT_10_fill := $(TOP_BUILD)/9_detail_route.odb
TOP_INPUT_11_eco_parasitics := $(TOP_BUILD)/10_fill.odb
TOP_INPUT_11_eco := $(TOP_BUILD)/10_fill.odb
TOP_INPUT_12_final := $(TOP_BUILD)/11_eco.odb

$(TOP_STAMPS)/7_cts: $(TOP_BUILD)/6_detail_place.odb $(ENGINE_TREE_VIEWS) FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/7_cts.tcl $(TOP_BACK_END_DEPS) $(TOP_SETTINGS)

$(TOP_STAMPS)/8_global_route: $(TOP_BUILD)/7_cts.odb FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/8_global_route.tcl $(TOP_BACK_END_DEPS) $(TOP_SETTINGS)

$(TOP_STAMPS)/9_detail_route: $(TOP_BUILD)/8_global_route.odb FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/9_detail_route.tcl $(TOP_BACK_END_DEPS) $(TOP_SETTINGS) ROUTE_THREADS=$(TOP_ROUTE_THREADS)

$(TOP_STAMPS)/10_fill: $(TOP_BUILD)/9_detail_route.odb FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/10_fill.tcl $(TOP_BACK_END_DEPS) $(TOP_SETTINGS) ROUTE_THREADS=$(TOP_ROUTE_THREADS)

$(TOP_STAMPS)/11_eco_parasitics: $(TOP_BUILD)/10_fill.odb FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/11_eco_parasitics.tcl flow/engine/extraction.tcl $(TOP_BACK_END_DEPS) $(TOP_SETTINGS)

$(TOP_STAMPS)/11_eco: $(TOP_BUILD)/11_eco_parasitics.done FORCE
	@$(STAMP) $@ $(TOP_BUILD)/10_fill.odb $(foreach corner,slow typ fast,$(TOP_BUILD)/11_eco_parasitics_$(corner).spef) \
	  $(TOP_FLOW)/11_eco.tcl flow/common/eco.tcl $(TOP_BACK_END_DEPS) $(TOP_SETTINGS) ROUTE_THREADS=$(TOP_ROUTE_THREADS)

$(TOP_STAMPS)/12_final: $(TOP_BUILD)/11_eco.odb FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/12_final.tcl flow/engine/extraction.tcl $(TOP_BACK_END_DEPS) $(TOP_SETTINGS)

$(TOP_BUILD)/7_cts.odb: $(TOP_STAMPS)/7_cts
	@$(TOP_RUN)

$(TOP_BUILD)/8_global_route.odb: $(TOP_STAMPS)/8_global_route
	@$(TOP_RUN)

# the detailed router takes most of the run, so it gets more threads
$(TOP_BUILD)/9_detail_route.odb $(TOP_BUILD)/10_fill.odb: STAGE_ENV := ROUTE_THREADS=$(TOP_ROUTE_THREADS)

$(TOP_BUILD)/9_detail_route.odb: $(TOP_STAMPS)/9_detail_route
	@$(TOP_RUN)

$(TOP_BUILD)/10_fill.odb: $(TOP_STAMPS)/10_fill
	@$(TOP_RUN)

# repair round on the routed layout, from parasitics extracted in a session of their own
$(TOP_BUILD)/11_eco_parasitics.done: $(TOP_STAMPS)/11_eco_parasitics
	@$(TOP_RUN)
	@touch $@

$(TOP_BUILD)/11_eco.odb: STAGE_ENV := ROUTE_THREADS=$(TOP_ROUTE_THREADS)
$(TOP_BUILD)/11_eco.odb: $(TOP_STAMPS)/11_eco
	@$(TOP_RUN)

# final.odb, final.def, final.v and one SPEF a corner
$(TOP_BUILD)/final.odb: $(TOP_STAMPS)/12_final
	@start=$$(date +%s); INPUT_ODB=$(TOP_INPUT_12_final) $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/12_final.tcl > $(TOP_BUILD)/logs/12_final.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/12_final.log; rm -f $@; exit 1; }; \
	  echo "12_final: $$(($$(date +%s) - start)) s" > $(TOP_BUILD)/reports/12_final_runtime.txt
	@grep -h "^12_final:" $(TOP_BUILD)/logs/12_final.log $(TOP_BUILD)/reports/12_final_runtime.txt

# the engines' own layout is merged in, so the top waits for the engine's GDS
$(TOP_STAMPS)/stream: $(TOP_BUILD)/final.odb $(ENGINE_BUILD)/final.gds FORCE
	@$(STAMP) $@ $(TOP_BUILD)/final.def $(TOP_FLOW)/stream.py $(ENGINE_BUILD)/final.gds $(ABSTRACT_DIR)/pitta_engine.lef

$(TOP_BUILD)/final.gds: $(TOP_STAMPS)/stream
	klayout -zz -rd def_file=$(TOP_BUILD)/final.def -rd gds_file=$@ -rd engine_gds=$(ENGINE_BUILD)/final.gds \
	  -rd engine_lef=$(ABSTRACT_DIR)/pitta_engine.lef -rd platform_dir=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  -r $(TOP_FLOW)/stream.py > $(TOP_BUILD)/logs/stream.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/stream.log; rm -f $@; exit 1; }
	@grep -h "^stream:" $(TOP_BUILD)/logs/stream.log

top-tm2: $(TOP_BUILD)/final.gds
	$(PYTHON_EXE) scripts/tm2_spacing.py $< pitta_idd

top-signoff: $(TOP_BUILD)/final.gds
	signoff run signoff/pitta_idd.toml --out build/signoff-top-full -j $(TOP_THREADS)

top-image: runs/top_place.png

runs/top_place.png: $(TOP_BUILD)/6_detail_place.odb $(TOP_FLOW)/image.py
	$(PYTHON_EXE) $(TOP_FLOW)/image.py $(TOP_BUILD)/6_detail_place.def $(ABSTRACT_DIR)/pitta_engine.lef $@

early-top: $(TOP_BUILD)/6_detail_place.odb $(ENGINE_VIEWS)
	signoff run signoff/pitta_idd.toml --early $< --out build/signoff-early-pitta_idd

top-clean:
	rm -rf $(TOP_BUILD)
