# trial ECO on the spares of routed bases, which are only read
ECO_ENGINE_BASE ?= $(ENGINE_BUILD)
ECO_TOP_BASE ?= $(TOP_BUILD)
ECO_TRIAL ?= build/eco_trial
ECO_ENGINE := $(ECO_TRIAL)/pitta_engine
ECO_TOP := $(ECO_TRIAL)/pitta_idd
ECO_THREADS := 4
ECO_OPENROAD := openroad -threads $(ECO_THREADS) -no_init -exit
ECO_SCRIPTS := scripts/eco_rounds.sh scripts/eco_apply.tcl scripts/eco_check.tcl flow/common/eco.tcl scripts/eco_metal.tcl

.PHONY: eco-trial-engine eco-trial-top eco-trial-engine-build eco-trial-top-build eco-trial-flat-timing eco-trial-clean

eco-trial-engine: eco-trial-engine-build
	signoff run signoff/pitta_engine_trial.toml -D eco_build=$(ECO_ENGINE) --out $(ECO_ENGINE)/signoff -j $(ECO_THREADS)

eco-trial-top: eco-trial-top-build eco-trial-flat-timing
	signoff run signoff/pitta_idd_trial.toml -D top_build=$(ECO_TOP) -D engine_build=$(ECO_ENGINE) \
	  --out $(ECO_TOP)/signoff -j $(ECO_THREADS)

eco-trial-engine-build: $(ECO_ENGINE)/final.gds $(ECO_ENGINE)/synth/1_synth.v \
  $(foreach corner,slow typ fast,$(ECO_ENGINE)/abstract/pitta_engine_$(corner).lib) $(ECO_ENGINE)/abstract/pitta_engine.lef

eco-trial-top-build: $(ECO_TOP)/final.gds $(ECO_TOP)/synth/1_synth.v

# patched copies of the RTL, the top's with the engine's change as well, and a design file naming them
$(ECO_ENGINE)/design.json: eco/pitta_engine_trial.patch $(ENGINE_RTL)
	rm -rf $(ECO_ENGINE)/rtl && mkdir -p $(ECO_ENGINE) && cp -r rtl $(ECO_ENGINE)/rtl
	patch -p1 -s -d $(ECO_ENGINE) < eco/pitta_engine_trial.patch
	python3 scripts/eco_design.py designs/pitta_engine.json $(ECO_ENGINE)/rtl > $@

$(ECO_TOP)/design.json: eco/pitta_engine_trial.patch eco/pitta_idd_trial.patch $(TOP_RTL)
	rm -rf $(ECO_TOP)/rtl && mkdir -p $(ECO_TOP) && cp -r rtl $(ECO_TOP)/rtl
	patch -p1 -s -d $(ECO_TOP) < eco/pitta_engine_trial.patch
	patch -p1 -s -d $(ECO_TOP) < eco/pitta_idd_trial.patch
	python3 scripts/eco_design.py designs/pitta_idd.json $(ECO_TOP)/rtl > $@

# netlists of the patched RTL, by the flow's own synthesis
$(ECO_ENGINE)/synth/1_synth.v: $(ECO_ENGINE)/design.json flow/engine/1_synth.tcl
	mkdir -p $(ECO_ENGINE)/synth/reports
	ENGINE_DIR=$(CURDIR)/$(ECO_ENGINE)/synth \
	  ENGINE_RTL="$(sort $(wildcard $(ECO_ENGINE)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_ENGINE)/rtl/engine/*.sv))" \
	  yosys -q -l $(ECO_ENGINE)/synth/1_synth.log -c flow/engine/1_synth.tcl > /dev/null \
	  || { tail -20 $(ECO_ENGINE)/synth/1_synth.log; exit 1; }

$(ECO_TOP)/synth/1_synth.v: $(ECO_TOP)/design.json flow/top/1_synth.tcl
	mkdir -p $(ECO_TOP)/synth/reports
	RTL_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_TOP)/design.json"))["files"]))')" \
	  MEMORIES=$(MEMORIES) $(TOP_ENV) RESULT_DIR=$(ECO_TOP)/synth REPORT_DIR=$(ECO_TOP)/synth/reports \
	  yosys -c $(TOP_FLOW)/1_synth.tcl > $(ECO_TOP)/synth/1_synth.log 2>&1 || { tail -20 $(ECO_TOP)/synth/1_synth.log; exit 1; }

# the change in metal, on a copy of the base
$(ECO_ENGINE)/12_eco.odb: $(ECO_ENGINE_BASE)/final.odb eco/pitta_engine_trial.tcl $(ECO_SCRIPTS)
	mkdir -p $(ECO_ENGINE)/base $(ECO_ENGINE)/reports
	cp $(ECO_ENGINE_BASE)/final.odb $(ECO_ENGINE)/base/final.odb
	rm -f $(ECO_ENGINE)/reports/eco_*
	BASE_DIR=$(ECO_ENGINE)/base ECO_DIR=$(ECO_ENGINE) ECO_MAPPING=eco/pitta_engine_trial.tcl ECO_STAGE=12_eco \
	  THREADS=$(ECO_THREADS) scripts/eco_rounds.sh

$(ECO_TOP)/11_eco.odb: $(ECO_TOP_BASE)/final.odb eco/pitta_idd_trial.tcl $(ECO_SCRIPTS)
	mkdir -p $(ECO_TOP)/base $(ECO_TOP)/reports
	cp $(ECO_TOP_BASE)/final.odb $(ECO_TOP)/base/final.odb
	rm -f $(ECO_TOP)/reports/eco_*
	BASE_DIR=$(ECO_TOP)/base ECO_DIR=$(ECO_TOP) ECO_MAPPING=eco/pitta_idd_trial.tcl ECO_STAGE=11_eco \
	  THREADS=$(ECO_THREADS) scripts/eco_rounds.sh

# the flow's own final stages; fill stays as the base placed it
$(ECO_ENGINE)/final.odb: $(ECO_ENGINE)/12_eco.odb
	ENGINE_DIR=$(CURDIR)/$(ECO_ENGINE) THREADS=$(ECO_THREADS) $(ECO_OPENROAD) flow/engine/12_final.tcl \
	  > $(ECO_ENGINE)/12_final.log 2>&1 || { tail -20 $(ECO_ENGINE)/12_final.log; rm -f $@; exit 1; }
	@grep -h "^12_final:" $(ECO_ENGINE)/12_final.log

$(ECO_ENGINE)/final.gds: $(ECO_ENGINE)/final.odb flow/engine/stream.py
	klayout -zz -rd def_file=$(ECO_ENGINE)/final.def -rd gds_file=$@ -rd memory_list=$(MEMORIES) -rd platform_dir=$(PLATFORM_DIR) \
	  -r flow/engine/stream.py > $(ECO_ENGINE)/stream.log 2>&1 || { tail -20 $(ECO_ENGINE)/stream.log; rm -f $@; exit 1; }
	@grep -h "^stream:" $(ECO_ENGINE)/stream.log

# one session a corner
$(ECO_ENGINE)/abstract/pitta_engine_%.lib: $(ECO_ENGINE)/final.odb $(TOP_FLOW)/engine_model.tcl
	mkdir -p $(ECO_ENGINE)/abstract
	ENGINE_ODB=$(ECO_ENGINE)/final.odb ABSTRACT_DIR=$(ECO_ENGINE)/abstract MEMORIES=$(MEMORIES) CORNER=$* \
	  $(TOP_OPENROAD) $(TOP_FLOW)/engine_model.tcl > $(ECO_ENGINE)/abstract/engine_model_$*.log 2>&1 \
	  || { tail -20 $(ECO_ENGINE)/abstract/engine_model_$*.log; rm -f $@; exit 1; }
	@grep -h "^engine_model:" $(ECO_ENGINE)/abstract/engine_model_$*.log

$(ECO_ENGINE)/abstract/pitta_engine.lef: $(ECO_ENGINE)/final.odb $(TOP_FLOW)/engine_lef.tcl
	mkdir -p $(ECO_ENGINE)/abstract
	ENGINE_ODB=$(ECO_ENGINE)/final.odb ABSTRACT_DIR=$(ECO_ENGINE)/abstract $(TOP_OPENROAD) $(TOP_FLOW)/engine_lef.tcl \
	  > $(ECO_ENGINE)/abstract/engine_lef.log 2>&1 || { tail -20 $(ECO_ENGINE)/abstract/engine_lef.log; rm -f $@; exit 1; }

# the top's end takes the trial engine's views and GDS
ECO_TOP_ENV = $(TOP_ENV) RESULT_DIR=$(ECO_TOP) REPORT_DIR=$(ECO_TOP)/reports ABSTRACT_DIR=$(ECO_ENGINE)/abstract

$(ECO_TOP)/final.odb: $(ECO_TOP)/11_eco.odb $(foreach corner,slow typ fast,$(ECO_ENGINE)/abstract/pitta_engine_$(corner).lib)
	INPUT_ODB=$(ECO_TOP)/11_eco.odb $(ECO_TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/12_final.tcl > $(ECO_TOP)/12_final.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/12_final.log; rm -f $@; exit 1; }
	@grep -h "^12_final:" $(ECO_TOP)/12_final.log

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_ENGINE)/final.gds $(ECO_ENGINE)/abstract/pitta_engine.lef $(TOP_FLOW)/stream.py
	klayout -zz -rd def_file=$(ECO_TOP)/final.def -rd gds_file=$@ -rd engine_gds=$(ECO_ENGINE)/final.gds \
	  -rd engine_lef=$(ECO_ENGINE)/abstract/pitta_engine.lef -rd platform_dir=$(PLATFORM_DIR) \
	  -r $(TOP_FLOW)/stream.py > $(ECO_TOP)/stream.log 2>&1 || { tail -20 $(ECO_TOP)/stream.log; rm -f $@; exit 1; }
	@grep -h "^stream:" $(ECO_TOP)/stream.log

# flat timing of the trial top with the trial engines
eco-trial-flat-timing: $(ECO_TOP)/final.odb $(ECO_ENGINE)/final.odb
	$(MAKE) --no-print-directory flat-timing TOP_FINAL=$(ECO_TOP)/final.odb ENGINE_FINAL=$(ECO_ENGINE)/final.odb \
	  CHECKS=$(ECO_TRIAL)/checks

eco-trial-clean:
	rm -rf $(ECO_TRIAL)
