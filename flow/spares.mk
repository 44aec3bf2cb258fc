.PHONY: spare-report-engine spare-report-top test-spare-chains test-spare-report

SPARE_CHECKS := $(BUILD)/spare_checks
SPARE_TEST_ODB ?= $(ENGINE)/final.odb
SPARE_REPORT_RUN = mkdir -p $(dir $<)reports; \
  SPARE_DB=$< SPARE_REPORT=$(dir $<)reports/spare_report.txt $(OPENROAD) scripts/spare_report.tcl \
  > $(dir $<)spare_report.log 2>&1; status=$$?; \
  cat $(dir $<)reports/spare_report.txt 2>/dev/null || tail -20 $(dir $<)spare_report.log; exit $$status

# spare groups, their reach and their clock tree on each level's final database
spare-report-engine: $(ENGINE)/final.odb
	@$(SPARE_REPORT_RUN)

spare-report-top: $(TOP_BUILD)/final.odb
	@$(SPARE_REPORT_RUN)

# bad inputs, each rejected by the check itself
test-spare-chains: $(ENGINE)/5_global_place.odb
	@mkdir -p $(SPARE_CHECKS)/bad_chain/reports
	@SPARE_BAD_INPUT=$< SPARE_BAD_OUTPUT=$(SPARE_CHECKS)/bad_chain/5_global_place.odb SPARE_BAD_CASE=extra-flops \
	  $(OPENROAD) scripts/spare_bad_input.tcl > $(SPARE_CHECKS)/bad_chain.log 2>&1 \
	  || { tail -20 $(SPARE_CHECKS)/bad_chain.log; exit 1; }
	@grep "^spare_bad_input:" $(SPARE_CHECKS)/bad_chain.log
	@scripts/expect_fail spare-chain-share "^ci: FAIL chain 0 would take [0-9]+ spare flops, above [0-9]+" \
	  $(SPARE_CHECKS)/bad_chain/ci_checks.log \
	  env ENGINE_DIR=$(CURDIR)/$(SPARE_CHECKS)/bad_chain $(OPENROAD) flow/engine/ci_checks.tcl

test-spare-report: $(SPARE_TEST_ODB)
	@mkdir -p $(SPARE_CHECKS)
	@status=0; \
	scripts/expect_fail spare-report-missing "^spare_report: FAIL missing input" $(SPARE_CHECKS)/report_missing.log \
	  env SPARE_DB=$(SPARE_CHECKS)/absent.odb SPARE_REPORT=$(SPARE_CHECKS)/report_missing.txt \
	  $(OPENROAD) scripts/spare_report.tcl || status=1; \
	for case in drop-group drop-all; do \
	  SPARE_BAD_INPUT=$< SPARE_BAD_OUTPUT=$(SPARE_CHECKS)/$$case.odb SPARE_BAD_CASE=$$case \
	    $(OPENROAD) scripts/spare_bad_input.tcl > $(SPARE_CHECKS)/$$case.log 2>&1 \
	    || { tail -20 $(SPARE_CHECKS)/$$case.log; status=1; continue; }; \
	  grep "^spare_bad_input:" $(SPARE_CHECKS)/$$case.log; \
	  pattern="^spare_report: FAIL [0-9]+ logic cells more than"; \
	  if [ $$case = drop-all ]; then pattern="^spare_report: FAIL no spare group"; fi; \
	  scripts/expect_fail spare-report-$$case "$$pattern" $(SPARE_CHECKS)/report_$$case.log \
	    env SPARE_DB=$(SPARE_CHECKS)/$$case.odb SPARE_REPORT=$(SPARE_CHECKS)/report_$$case.txt \
	    $(OPENROAD) scripts/spare_report.tcl || status=1; \
	done; \
	exit $$status
