CHECK_CELLS = $(CHECKS_DIR)/cells/asap7_cells.v
CHECK_SIMULATE = $(SIM) sim --top check_tb --seed 1 --timescale 1ns/1ps --threads $(CHECK_THREADS) -nospecify -f
BENCH_SIMULATE = $(SIM) sim --top check_activity --seed 1 --timescale 1ns/1ps --threads $(CHECK_THREADS) -nospecify -f
XPROP_RUN = $(SIM) sim --top xprop_tb --seed 1 --timescale 1ns/1ps --threads $(CHECK_THREADS) -nospecify

.PHONY: check-xprop check-xprop-fail

$(CHECK_CELLS): $(CHECK_SCRIPTS)/netlist_sim.py
	python3 $(CHECK_SCRIPTS)/netlist_sim.py cells $(dir $@)

# four-state reset simulation; $(1): label, $(2): design files
xprop_run = mkdir -p $(CHECKS_DIR)/xprop \
  && printf -- '-v %s\n' $(CHECK_CELLS) > $(CHECKS_DIR)/xprop/$(1).f \
  && printf -- '%s\n' $(2) sim/fakeregfile_32x46.v $(CHECK_SCRIPTS)/xprop_tb.sv >> $(CHECKS_DIR)/xprop/$(1).f \
  && { $(XPROP_RUN) -f $(CHECKS_DIR)/xprop/$(1).f +period_ns=$(CHECK_PERIOD_NS) > $(CHECKS_DIR)/xprop/$(1).log 2>&1; \
       python3 $(CHECK_SCRIPTS)/xprop.py $(CHECKS_DIR)/xprop/$(1).log $$? $(1) "$(CHECK_PERIOD_NS)"; }

# the RTL and the netlist
check-xprop: $(CHECK_CELLS)
	@status=0; \
	$(call xprop_run,rtl,$(RTL_FILES)) || status=1; \
	$(call xprop_run,$(CHECK_NAME),$(CHECK_NETLIST)) || status=1; \
	exit $$status

# a reset synchronizer that never asserts
check-xprop-fail: $(CHECK_CELLS)
	$(call expect_failure,checks_xprop,$(call xprop_run,rtl_case,$(filter-out rtl/iq_reset_sync.sv,$(RTL_FILES)) \
	  tests/cases/checks_xprop/iq_reset_sync.sv))
