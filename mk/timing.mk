# the flow's timing of a routed database against sign-off's, path by path
CORRELATION_RESULTS ?= $(RESULTS_DIR)
CORRELATION_SIGNOFF ?= build/signoff/shikra_iq
CORRELATION_DB ?= $(CORRELATION_RESULTS)/metal_eco_1_3.odb
CORRELATION_SPEF ?= $(CORRELATION_SIGNOFF)/parasitics
CORRELATION_SPEF_SS ?= $(CORRELATION_SPEF)/SS.spef
CORRELATION_SPEF_FF ?= $(CORRELATION_SPEF)/FF.spef
CORRELATION_DIR ?= $(FLOW_DIR)/timing_correlation
CORRELATION_MODES := func shift
TIMING_OPTIONS ?= tools/timing_options.tcl
CORRELATION_SCRIPTS := scripts/timing_correlation.tcl scripts/timing_correlation.py flow/timing_setup.tcl $(TIMING_OPTIONS)

.PHONY: timing-correlation timing-correlation-fail

# $(1): folder, $(2): modes, $(3): constraints of each mode, as a pattern on the mode
define timing_correlation
	@mkdir -p $(1)
	python3 scripts/timing_correlation.py select --signoff $(CORRELATION_SIGNOFF) --out $(1)/paths.tsv
	@for mode in $(2); do \
	  CORRELATION_DB=$(CORRELATION_DB) CORRELATION_MODE=$$mode CORRELATION_PATHS=$(1)/paths.tsv \
	  CORRELATION_OUT=$(1)/flow_$$mode TIMING_SDC=$(subst MODE,$$mode,$(3)) TIMING_OPTIONS=$(TIMING_OPTIONS) \
	  TIMING_SPEF_SS=$(CORRELATION_SPEF_SS) TIMING_SPEF_FF=$(CORRELATION_SPEF_FF) \
	  $(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(1)/$$mode.log scripts/timing_correlation.tcl > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(1)/$$mode.log | tail -5; exit 1; }; \
	  grep -E 'FLW-032[23]' $(1)/$$mode.log; \
	done
	@python3 scripts/timing_correlation.py compare --paths $(1)/paths.tsv --modes '$(2)' \
	  $(foreach mode,$(2),$(1)/flow_$(mode).tsv) > $(1)/table.txt; status=$$?; cat $(1)/table.txt; exit $$status
endef

timing-correlation: $(CORRELATION_SCRIPTS)
	$(call timing_correlation,$(CORRELATION_DIR),$(CORRELATION_MODES),constraints/MODE.sdc)

# the functional constraints with a late derate of 10% in place of 5%
timing-correlation-fail: $(CORRELATION_SCRIPTS)
	$(call expect_failure,timing_correlation,$(MAKE) --no-print-directory timing-correlation-case)

.PHONY: timing-correlation-case
timing-correlation-case:
	$(call timing_correlation,$(CASES_DIR)/timing_correlation/run,func,tests/cases/timing_correlation/MODE.sdc)
