CHECKS_DIR := build/checks
CHECK_THREADS ?= 2

# design description of the grade under check, which gives the core period of every simulation
CHECK_DESIGN ?= design.json

# the placed netlist and layout until the final ones exist
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_DEF ?= $(PLACED_DEF)
CHECK_SPEF ?=
CHECK_FLOORPLAN_DEF ?= $(RESULTS_DIR)/floorplan.def
CHECK_SOURCES ?= $(RESULTS_DIR)/power_sources.toml
CHECK_SRAM_LIBERTY ?= build/synth/kit/fakeregfile_32x46.lib
CHECK_SIGNOFF_REPORT ?= build/signoff/shikra_iq/report.json
CHECK_BENCH_PLUSARGS ?=

CHECK_NAME = $(basename $(notdir $(CHECK_NETLIST)))
CHECK_SIM_DIR = $(CHECKS_DIR)/$(CHECK_NAME)
CASES_DIR := $(CHECKS_DIR)/cases
CHECK_SCRIPTS := scripts/checks
CHECK_PERIOD_NS = $(shell python3 $(CHECK_SCRIPTS)/netlist_sim.py period $(CHECK_DESIGN))

include tools/checks.mk

.PHONY: own-checks own-checks-fail check-scan check-capture check-bist check-slvt check-outline \
  check-idle-power check-shift-ir check-scan-fail check-capture-fail check-bist-fail check-decode check-decode-fail check-slvt-fail \
  check-outline-fail check-idle-power-fail check-shift-ir-fail check-spares check-spares-fail

OWN_CHECKS := check-scan check-capture check-xprop check-slvt check-idle-power check-shift-ir check-bist check-decode check-outline \
  check-spares

# every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

own-checks-fail:
	@failed=""; for check in $(addsuffix -fail,$(OWN_CHECKS)); do \
	  echo "== $$check"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad inputs accepted or misjudged:$$failed"; exit 1; fi; echo "every bad input was rejected"

# scan shift through every chain
check-scan:
	python3 $(CHECK_SCRIPTS)/scan_shift.py $(CHECK_NETLIST) $(CHECK_SIM_DIR) --simulate "$(CHECK_SIMULATE)" --design $(CHECK_DESIGN)

# capture at several clock phases: pulses, sram collisions, unknown bits, repeatability
check-capture:
	python3 $(CHECK_SCRIPTS)/capture.py $(CHECK_NETLIST) $(CHECK_SIM_DIR) --simulate "$(CHECK_SIMULATE)" --design $(CHECK_DESIGN)

# memory bist and tap
check-bist:
	python3 $(CHECK_SCRIPTS)/bist_tap.py $(abspath $(CHECK_NETLIST)) $(abspath $(CHECK_SIM_DIR)) --simulate "$(CHECK_SIMULATE)" \
	  --design $(CHECK_DESIGN)

# the decode error and IDCODE cases of release 1.2 on the netlist
check-decode:
	python3 $(CHECK_SCRIPTS)/bench_activity.py $(abspath $(CHECK_NETLIST)) $(abspath $(CHECK_SIM_DIR))/decode \
	  --simulate "$(BENCH_SIMULATE)" --runs decode --design $(CHECK_DESIGN)

# slvt share
check-slvt:
	python3 $(CHECK_SCRIPTS)/slvt_share.py $(CHECK_NETLIST)
	python3 $(CHECK_SCRIPTS)/slvt_share.py $(CHECK_DEF)

# utilization, outline and aspect
check-outline:
	python3 $(CHECK_SCRIPTS)/outline.py $(CHECK_FLOORPLAN_DEF) $(CHECK_DEF)

# spare cells fixed where the floorplan put them, on tie cells and clock nets only, and after the
# ECO on exactly the nets that its script lists
SPARE_STAGE_DEFS := $(foreach stage,place cts route final,$(RESULTS_DIR)/$(stage).def)
SPARE_ECO_DEFS ?= $(RESULTS_DIR)/metal_eco_patch.def $(SIGNED).def
SPARE_CASE_DEF ?= $(SIGNED).def
SPARES_CHECK = python3 $(CHECK_SCRIPTS)/spares.py $(CHECK_FLOORPLAN_DEF) --used $(ECO_SCRIPT)

check-spares: $(RESULTS_DIR)/metal_eco_patch.odb
	$(SPARES_CHECK) $(SPARE_STAGE_DEFS) --eco-stages $(SPARE_ECO_DEFS)

# idle power against full load, from the bench's idle and workload runs on the netlist
check-idle-power:
	python3 $(CHECK_SCRIPTS)/bench_activity.py $(abspath $(CHECK_NETLIST)) $(abspath $(CHECK_SIM_DIR))/bench \
	  --simulate "$(BENCH_SIMULATE)" \
	  --plusargs "$(CHECK_BENCH_PLUSARGS)" --design $(CHECK_DESIGN)
	python3 $(CHECK_SCRIPTS)/idle_power.py $(CHECK_DEF) $(CHECK_SIM_DIR)/bench --viewer "$(VIEW)" \
	  --sdc constraints/func.sdc --sram-liberty $(CHECK_SRAM_LIBERTY) --spef "$(CHECK_SPEF)" \
	  --idle-activity $(CHECK_SIM_DIR)/bench/idle.vcd --workload-activity $(CHECK_SIM_DIR)/bench/workload.vcd \
	  --signoff-report $(CHECK_SIGNOFF_REPORT) --design $(CHECK_DESIGN)

# static drop in scan shift
check-shift-ir:
	python3 $(CHECK_SCRIPTS)/shift_ir_drop.py $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SIM_DIR) --viewer "$(VIEW)" \
	  --sources $(CHECK_SOURCES) --sdc constraints/shift.sdc --sram-liberty $(CHECK_SRAM_LIBERTY) --spef "$(CHECK_SPEF)" \
	  --simulate "$(CHECK_SIMULATE)" --design $(CHECK_DESIGN)

# bad inputs: each check must fail on its case with the line in expected.txt
# $(1): case, $(2): command that must fail
define expect_failure
	@mkdir -p $(CASES_DIR)/$(1)
	@if $(2) > $(CASES_DIR)/$(1)/check.log 2>&1; then \
	  echo "$(1): accepted, expected a failure"; exit 1; fi; \
	if ! grep -q -F -f tests/cases/$(1)/expected.txt $(CASES_DIR)/$(1)/check.log; then \
	  echo "$(1): failed without the expected line"; tail -5 $(CASES_DIR)/$(1)/check.log; exit 1; fi; \
	grep -F -f tests/cases/$(1)/expected.txt $(CASES_DIR)/$(1)/check.log | head -3; \
	echo "$(1): rejected as expected"
endef

# $(1): case, $(2): input, $(3): edited copy
define edit_case
	@mkdir -p $(dir $(3))
	python3 tests/cases/$(1)/edit.py $(2) $(3)
endef

check-scan-fail:
	$(call edit_case,checks_scan,$(CHECK_NETLIST),$(CASES_DIR)/checks_scan/cut.v)
	$(call expect_failure,checks_scan,python3 $(CHECK_SCRIPTS)/scan_shift.py $(CASES_DIR)/checks_scan/cut.v \
	  $(CASES_DIR)/checks_scan/sim --simulate "$(CHECK_SIMULATE)" --design $(CHECK_DESIGN))

	$(call edit_case,checks_scan_enable,$(CHECK_NETLIST),$(CASES_DIR)/checks_scan_enable/held.v)
	$(call expect_failure,checks_scan_enable,python3 $(CHECK_SCRIPTS)/scan_shift.py $(CASES_DIR)/checks_scan_enable/held.v \
	  $(CASES_DIR)/checks_scan_enable/sim --simulate "$(CHECK_SIMULATE)" --design $(CHECK_DESIGN))

check-capture-fail:
	$(call edit_case,checks_capture,$(CHECK_NETLIST),$(CASES_DIR)/checks_capture/free_running.v)
	$(call expect_failure,checks_capture,python3 $(CHECK_SCRIPTS)/capture.py $(CASES_DIR)/checks_capture/free_running.v \
	  $(CASES_DIR)/checks_capture/sim --simulate "$(CHECK_SIMULATE)" --design $(CHECK_DESIGN))

	$(call edit_case,checks_capture_collision,$(CHECK_NETLIST),$(CASES_DIR)/checks_capture_collision/colliding.v)
	$(call expect_failure,checks_capture_collision,python3 $(CHECK_SCRIPTS)/capture.py \
	  $(CASES_DIR)/checks_capture_collision/colliding.v $(CASES_DIR)/checks_capture_collision/sim --simulate "$(CHECK_SIMULATE)" \
	  --design $(CHECK_DESIGN))

	$(call edit_case,checks_capture_unknown,$(CHECK_NETLIST),$(CASES_DIR)/checks_capture_unknown/floating.v)
	$(call expect_failure,checks_capture_unknown,python3 $(CHECK_SCRIPTS)/capture.py \
	  $(CASES_DIR)/checks_capture_unknown/floating.v $(CASES_DIR)/checks_capture_unknown/sim --simulate "$(CHECK_SIMULATE)" \
	  --design $(CHECK_DESIGN))

check-bist-fail:
	$(call expect_failure,checks_bist,python3 $(CHECK_SCRIPTS)/bist_tap.py $(abspath $(CHECK_NETLIST)) \
	  $(abspath $(CASES_DIR))/checks_bist/sim --simulate "$(CHECK_SIMULATE)" \
	  --sram-model $(abspath tests/cases/checks_bist/fakeregfile_32x46.v) --design $(CHECK_DESIGN))

# release 1.1's final netlist
check-decode-fail:
	$(call expect_failure,checks_decode,python3 $(CHECK_SCRIPTS)/bench_activity.py $(abspath $(RESULTS_DIR))/final.v \
	  $(abspath $(CASES_DIR))/checks_decode/sim --simulate "$(BENCH_SIMULATE)" --runs decode --design $(CHECK_DESIGN))

check-slvt-fail:
	$(call edit_case,checks_slvt,$(CHECK_NETLIST),$(CASES_DIR)/checks_slvt/slvt.v)
	$(call expect_failure,checks_slvt,python3 $(CHECK_SCRIPTS)/slvt_share.py $(CASES_DIR)/checks_slvt/slvt.v)

check-outline-fail:
	$(call edit_case,checks_outline,$(CHECK_DEF),$(CASES_DIR)/checks_outline/wide.def)
	$(call expect_failure,checks_outline,python3 $(CHECK_SCRIPTS)/outline.py $(CHECK_FLOORPLAN_DEF) $(CASES_DIR)/checks_outline/wide.def)

# the workload's own activity given as the idle run's
check-idle-power-fail:
	$(call expect_failure,checks_idle_power,python3 $(CHECK_SCRIPTS)/idle_power.py $(CHECK_DEF) $(CASES_DIR)/checks_idle_power \
	  --viewer "$(VIEW)" --sdc constraints/func.sdc --sram-liberty $(CHECK_SRAM_LIBERTY) --spef "$(CHECK_SPEF)" \
	  --idle-activity $(CHECK_SIM_DIR)/bench/workload.vcd --workload-activity $(CHECK_SIM_DIR)/bench/workload.vcd \
	  --design $(CHECK_DESIGN))

check-shift-ir-fail:
	$(call edit_case,checks_shift_ir,$(CHECK_SOURCES),$(CASES_DIR)/checks_shift_ir/power_sources.toml)
	$(call expect_failure,checks_shift_ir,python3 $(CHECK_SCRIPTS)/shift_ir_drop.py $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SIM_DIR) \
	  --viewer "$(VIEW)" --sources $(CASES_DIR)/checks_shift_ir/power_sources.toml --sdc constraints/shift.sdc \
	  --sram-liberty $(CHECK_SRAM_LIBERTY) --spef "$(CHECK_SPEF)" --simulate "$(CHECK_SIMULATE)" --design $(CHECK_DESIGN))

check-spares-fail:
	$(call edit_case,checks_spares_moved,$(SPARE_CASE_DEF),$(CASES_DIR)/checks_spares_moved/eco.def)
	$(call expect_failure,checks_spares_moved,$(SPARES_CHECK) \
	  --eco-stages $(CASES_DIR)/checks_spares_moved/eco.def)

	$(call edit_case,checks_spares_connected,$(SPARE_CASE_DEF),$(CASES_DIR)/checks_spares_connected/eco.def)
	$(call expect_failure,checks_spares_connected,$(SPARES_CHECK) \
	  --eco-stages $(CASES_DIR)/checks_spares_connected/eco.def)

	$(call edit_case,checks_spares_unlisted,$(SPARE_CASE_DEF),$(CASES_DIR)/checks_spares_unlisted/eco.def)
	$(call expect_failure,checks_spares_unlisted,$(SPARES_CHECK) \
	  --eco-stages $(CASES_DIR)/checks_spares_unlisted/eco.def)
