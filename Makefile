FLOW_DIR := build/flow
RESULTS_DIR := $(FLOW_DIR)/results
PLACED_NETLIST := $(RESULTS_DIR)/place.v

include tools/tools.mk

REPORTS_DIR := $(FLOW_DIR)/reports
LOG_DIR := $(FLOW_DIR)/logs
FLOW_SDC := constraints/flow.sdc
PLACED_DEF := $(RESULTS_DIR)/place.def
PICTURE := $(REPORTS_DIR)/place.png
SIGNOFF_CONFIG := signoff/shikra_iq.toml

FLOW_ENV := SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FLOW_SDC) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR)
LAYOUT_COMMON := flow/settings.tcl flow/read_kit.tcl flow/layer_rc.tcl flow/pins.tcl \
  scripts/clock_groups.tcl scripts/stage_checks.tcl $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl \
  flow/bumps.tcl scripts/scan_swap.tcl
PLACE_INPUTS := $(RESULTS_DIR)/floorplan.odb $(LAYOUT_COMMON) flow/place.tcl scripts/scan_stitch.tcl

# run a layout stage; $(1): stage name
define layout_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(FLOW_ENV) $(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(LOG_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(LOG_DIR)/$(1).log | tail -5; exit 1; }
endef

.PHONY: floorplan place early check-floorplan check-floorplan-fail picture ci

# floorplan: outline, srams, taps, pins, grid and scan flops
floorplan: $(RESULTS_DIR)/floorplan.odb

$(FLOW_DIR)/floorplan.sha256: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$@,$(PNR) -version,$(FLOORPLAN_INPUTS))

$(RESULTS_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	$(call layout_stage,floorplan)

# placement: global placement, scan stitching, repair and detailed placement
place: $(RESULTS_DIR)/place.odb

$(FLOW_DIR)/place.sha256: FORCE | $(RESULTS_DIR)/floorplan.odb
	$(call stamp,$@,$(PNR) -version,$(PLACE_INPUTS))

$(RESULTS_DIR)/place.odb: $(FLOW_DIR)/place.sha256
	$(call layout_stage,place)
	@grep -E 'FLW-0(054|100)|worst slack|^tns' $(LOG_DIR)/place.log

$(PLACED_DEF) $(PLACED_NETLIST): $(RESULTS_DIR)/place.odb

# constraints and taps on the placed layout
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# floorplan and scan targets
CHECK_ENV := FLOORPLAN_DEF=$(RESULTS_DIR)/floorplan.def PLACED_DEF=$(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	$(CHECK_ENV) $(VIEW) -exit -no_splash -threads $(TOOL_THREADS) scripts/check_floorplan.tcl

# each case edits a copy of the placed layout and must be rejected for its own reason
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*)

check-floorplan-fail: $(PLACED_DEF)
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case); log=$(FLOW_DIR)/cases/$$name.log; mkdir -p $(FLOW_DIR)/cases; \
	  if $(CHECK_ENV) CASE_EDIT=$$case/edit.tcl $(VIEW) -exit -no_splash scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$name: accepted, expected a failure"; exit 1; fi; \
	  if ! grep -q -F -f $$case/expected.txt $$log; then \
	    echo "$$name: failed without the expected line"; tail -5 $$log; exit 1; fi; \
	  echo "$$name: rejected as expected"; \
	done

picture: $(PICTURE)

$(PICTURE): $(PLACED_DEF) scripts/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen $(VIEW) -exit -no_splash scripts/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/picture.log; exit 1; }
	@test -s $@

ci:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fail
	$(MAKE) early
	$(MAKE) equiv
	$(MAKE) picture
