# make -f tb/sim.mk bench-run (or rules-run), from the repository root

PDK_ROOT ?= /opt/pdk
BENCH_DIR := build/bench
RULES_DIR := build/rules_bench
STDCELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL_FILES := $(wildcard rtl/common/*.sv) $(wildcard rtl/engine/*.sv) $(wildcard rtl/top/*.sv)
RTL_ORDERED := $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))
MODEL_FILES := tb/kit_cells.sv \
               $(STDCELL_MODELS)/sg13g2_stdcell.v \
               $(STDCELL_MODELS)/sg13g2_udp.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_FILES := tb/pitta_idd_tb.sv
RULES_FILES := tb/pitta_idd_rules_tb.sv

VERILATOR_FLAGS := --binary --timing -Wno-fatal \
                   --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-ZERODLY \
                   --x-initial unique --x-assign unique +define+FUNCTIONAL -j 4 -O1

# one entry per run, the period is added last as the sign-off check does
RUNS := "+test=workload" \
        "+test=backpressure +seed=1" \
        "+test=backpressure +seed=2" \
        "+test=malformed +seed=3" \
        "+test=registers +seed=4" \
        "+test=frame_time" \
        "+test=hold_output" \
        "+test=hold_output +seed=9 +verilator+rand+reset+2 +verilator+seed+9" \
        "+test=core_reset +seed=5" \
        "+test=reg_reset +seed=6" \
        "+test=reset_min +seed=7" \
        "+test=reset_min +seed=8"
# the interface rules bench, one entry per run as above
RULES_RUNS := "+test=count_at_transfer +seed=1" \
              "+test=count_at_transfer +seed=2" \
              "+test=status_in_frame +seed=3" \
              "+test=read_over_reset +seed=4" \
              "+test=read_over_reset +seed=5" \
              "+test=port_reset_tear +seed=6" \
              "+test=port_reset_tear +seed=7"
PERIOD_NS ?= 8.695

BENCH_BINARY := $(BENCH_DIR)/obj/Vpitta_idd_tb
RULES_BINARY := $(RULES_DIR)/obj/Vpitta_idd_rules_tb

.PHONY: bench-build bench-run bench-lint rules-build rules-run

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES) $(RTL_FILES) tb/kit_cells.sv
	mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module pitta_idd_tb --Mdir $(BENCH_DIR)/obj $(MODEL_FILES) $(RTL_ORDERED) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; exit 1)

rules-build: $(RULES_BINARY)

$(RULES_BINARY): $(RULES_FILES) $(RTL_FILES) tb/kit_cells.sv
	mkdir -p $(RULES_DIR)
	verilator $(VERILATOR_FLAGS) --top-module pitta_idd_rules_tb --Mdir $(RULES_DIR)/obj $(MODEL_FILES) $(RTL_ORDERED) $(RULES_FILES) \
	  > $(RULES_DIR)/build.log 2>&1 || (tail -30 $(RULES_DIR)/build.log; exit 1)

# binary, log folder, run list
define run_list
	@status=0; \
	for args in $(3); do \
	  name=$$(echo $$args | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(PERIOD_NS) > $(2)/run.$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/run.$$name.log | tail -1); \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(2)/run.$$name.log); \
	  printf '%-32s %-11s cpu %6s s  wall %6.2f s\n' "$$name" "$${verdict:-NO VERDICT}" "$$cpu" "$$(echo "$$end - $$start" | bc)"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
endef

bench-run: $(BENCH_BINARY)
	$(call run_list,$(BENCH_BINARY),$(BENCH_DIR),$(RUNS))

rules-run: $(RULES_BINARY)
	$(call run_list,$(RULES_BINARY),$(RULES_DIR),$(RULES_RUNS))

# bench alone against a port-only stand-in, for syntax while the RTL is incomplete
bench-lint:
	mkdir -p $(BENCH_DIR)/stub
	verilator --lint-only --timing -Wno-fatal -Wno-WIDTH -Wno-ZERODLY --top-module pitta_idd_tb \
	  $(BENCH_FILES) $(BENCH_DIR)/stub/pitta_idd.sv
