FLOW_DIR := build/flow
RESULTS_DIR := $(FLOW_DIR)/results
PLACED_NETLIST := $(RESULTS_DIR)/place.v
ECO_NETLIST := $(RESULTS_DIR)/metal_eco_1_3.v
ECO_EQUIV_RENAMES := eco/release_1_3.renames

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

# Release 1.3 is release 1.2's layout with a metal-only ECO, and release 1.2 is release 1.1's
# with one on its spare cells. The layout starts from release 1.1's synthesis netlist, committed,
# and synthesis of the current RTL serves the equivalence proofs. The signed-off and handed-off
# layout is the last ECO stage's.
BASE_NETLIST := eco/release_1_1.synth.v
BASE_DIGEST := eco/release_1_1.digest
ECO_SCRIPT := flow/eco_release_1_2.tcl
RELEASE_1_2 := $(RESULTS_DIR)/metal_eco
ECO_1_3_SCRIPT := flow/eco_release_1_3.tcl
SIGNED := $(RESULTS_DIR)/metal_eco_1_3

REPORTS_DIR := $(FLOW_DIR)/reports
LOG_DIR := $(FLOW_DIR)/logs
FLOW_SDC := constraints/flow.sdc
PLACED_DEF := $(RESULTS_DIR)/place.def
PICTURE := $(REPORTS_DIR)/place.png
SIGNOFF_CONFIG := signoff/shikra_iq.toml

FLOW_ENV := SYNTH_NETLIST=$(BASE_NETLIST) SDC_FILE=$(FLOW_SDC) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) \
  PNR_HOOKS=$(PNR_HOOKS)
LAYOUT_COMMON := flow/settings.tcl flow/read_kit.tcl flow/layer_rc.tcl flow/pins.tcl $(wildcard flow/pin_map.txt) \
  scripts/clock_groups.tcl scripts/stage_checks.tcl $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS := $(BASE_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl \
  flow/bumps.tcl flow/spares.tcl scripts/scan_swap.tcl
PLACE_INPUTS := $(RESULTS_DIR)/floorplan.odb $(LAYOUT_COMMON) flow/place.tcl scripts/scan_stitch.tcl

# run a layout stage, with its wall time and peak memory; $(1): stage name
define layout_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(FLOW_ENV) /usr/bin/time -f '$(1): %e s, %M kB' -o $(LOG_DIR)/$(1).time \
	  $(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(LOG_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(LOG_DIR)/$(1).log | tail -5; exit 1; }
	@cat $(LOG_DIR)/$(1).time
endef

.PHONY: floorplan place cts route final clock-report gds views eco layout layout-picture early check-floorplan check-floorplan-fail picture

# floorplan: outline, srams, taps, pins, grid and scan flops
floorplan: $(RESULTS_DIR)/floorplan.odb

$(FLOW_DIR)/floorplan.sha256: FORCE
	$(call stamp,$@,$(PNR) -version,$(FLOORPLAN_INPUTS))

$(RESULTS_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	$(call layout_stage,floorplan)

# pin map of the placed layout, committed as flow/pin_map.txt so that later floorplans keep it
.PHONY: pin-map
pin-map: $(RESULTS_DIR)/place.odb
	PIN_MAP_DB=$< PIN_MAP=flow/pin_map.txt $(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(LOG_DIR)/pin_map.log \
	  scripts/write_pin_map.tcl > /dev/null 2>&1 || { grep -E 'ERROR|Error' $(LOG_DIR)/pin_map.log | tail -5; exit 1; }
	@grep FLW-0142 $(LOG_DIR)/pin_map.log

# placement: global placement, scan stitching, repair and detailed placement
place: $(RESULTS_DIR)/place.odb

$(FLOW_DIR)/place.sha256: FORCE | $(RESULTS_DIR)/floorplan.odb
	$(call stamp,$@,$(PNR) -version,$(PLACE_INPUTS))

$(RESULTS_DIR)/place.odb: $(FLOW_DIR)/place.sha256
	$(call layout_stage,place)
	@grep -E 'FLW-0(054|100)|worst slack|^tns' $(LOG_DIR)/place.log

$(PLACED_DEF) $(PLACED_NETLIST): $(RESULTS_DIR)/place.odb

# stages after placement, each restarted when its own inputs or the stage before it change
BACKEND_COMMON := flow/settings.tcl flow/backend_settings.tcl flow/corners.tcl flow/layer_rc.tcl \
  scripts/clock_groups.tcl scripts/stage_checks.tcl scripts/stage_report.tcl $(wildcard constraints/*.sdc)
CTS_INPUTS := $(RESULTS_DIR)/place.odb $(BACKEND_COMMON) flow/cts.tcl flow/clock_branches.tcl flow/decap.tcl $(wildcard $(PNR_HOOKS)/*.tcl)
ROUTE_INPUTS := $(RESULTS_DIR)/cts.odb $(BACKEND_COMMON) flow/route.tcl
FINAL_INPUTS := $(RESULTS_DIR)/route.odb $(BACKEND_COMMON) flow/final.tcl
FINAL_DEF := $(RESULTS_DIR)/final.def
GDS := $(RESULTS_DIR)/shikra_iq.gds
GDS_INPUTS := $(SIGNED).def scripts/gds_merge.py

# clock tree: sram clocks, tree, constraints again, setup and hold repair
cts: $(RESULTS_DIR)/cts.odb

$(FLOW_DIR)/cts.sha256: FORCE | $(RESULTS_DIR)/place.odb
	$(call stamp,$@,$(PNR) -version,$(CTS_INPUTS))

$(RESULTS_DIR)/cts.odb: $(FLOW_DIR)/cts.sha256
	$(call layout_stage,cts)
	@cat $(REPORTS_DIR)/cts_summary.txt

# routing: global route, repair on its wires, detailed route, antennas
route: $(RESULTS_DIR)/route.odb

$(FLOW_DIR)/route.sha256: FORCE | $(RESULTS_DIR)/cts.odb
	$(call stamp,$@,$(PNR) -version,$(ROUTE_INPUTS))

$(RESULTS_DIR)/route.odb: $(FLOW_DIR)/route.sha256
	$(call layout_stage,route)
	@cat $(REPORTS_DIR)/global_route_summary.txt $(REPORTS_DIR)/route_summary.txt

# final: fill, database, DEF, netlist, extraction and reports
final: $(FINAL_DEF)

$(FLOW_DIR)/final.sha256: FORCE | $(RESULTS_DIR)/route.odb
	$(call stamp,$@,$(PNR) -version,$(FINAL_INPUTS))

$(RESULTS_DIR)/final.odb: $(FLOW_DIR)/final.sha256
	$(call layout_stage,final)
	@cat $(REPORTS_DIR)/final_summary.txt

$(FINAL_DEF) $(RESULTS_DIR)/final.v $(RESULTS_DIR)/final.spef: $(RESULTS_DIR)/final.odb

# base-digest: the rebuilt layout against the digests recorded from the release 1.1 build
.PHONY: base-digest eco-patch metal-eco eco-picture eco-picture-1.3 eco-wires eco-timing
base-digest: $(FINAL_DEF)
	@set -o pipefail; python3 scripts/layout_digest.py $(FINAL_DEF) --expect $(BASE_DIGEST) | tee $(REPORTS_DIR)/base_digest.txt

# the ECO's edits alone, and the edits with the touched nets routed again
METAL_ECO_INPUTS := $(RESULTS_DIR)/final.odb $(BACKEND_COMMON) flow/metal_eco.tcl $(ECO_SCRIPT)

# $(1): stage name, $(2): 1 to route, $(3): ECO script, $(4): database to edit, if not the final stage's
define eco_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(FLOW_ENV) ECO_STAGE=$(1) ECO_ROUTE=$(2) ECO_SCRIPT=$(3) $(if $(4),ECO_START=$(4)) /usr/bin/time -f '$(1): %e s, %M kB' -o $(LOG_DIR)/$(1).time \
	  $(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(LOG_DIR)/$(1).log flow/metal_eco.tcl > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(LOG_DIR)/$(1).log | tail -5; exit 1; }
	@cat $(LOG_DIR)/$(1).time
endef

eco-patch: $(RESULTS_DIR)/metal_eco_patch.odb

$(FLOW_DIR)/metal_eco_patch.sha256: FORCE | $(RESULTS_DIR)/final.odb
	$(call stamp,$@,$(PNR) -version,$(METAL_ECO_INPUTS))

$(RESULTS_DIR)/metal_eco_patch.odb: $(FLOW_DIR)/metal_eco_patch.sha256
	$(call eco_stage,metal_eco_patch,0,$(ECO_SCRIPT))
	@grep -E 'FLW-0138' $(LOG_DIR)/metal_eco_patch.log

$(RESULTS_DIR)/metal_eco_patch.v $(RESULTS_DIR)/metal_eco_patch.def: $(RESULTS_DIR)/metal_eco_patch.odb

metal-eco: $(SIGNED).odb

$(FLOW_DIR)/metal_eco.sha256: FORCE | $(RESULTS_DIR)/final.odb
	$(call stamp,$@,$(PNR) -version,$(METAL_ECO_INPUTS))

$(RELEASE_1_2).odb: $(FLOW_DIR)/metal_eco.sha256 | base-digest
	$(call eco_stage,metal_eco,1,$(ECO_SCRIPT))
	@cat $(REPORTS_DIR)/metal_eco_summary.txt

$(RELEASE_1_2).def $(RELEASE_1_2).v $(RELEASE_1_2).spef: $(RELEASE_1_2).odb

# release 1.3 on release 1.2's routed database
METAL_ECO_1_3_INPUTS := $(RELEASE_1_2).odb $(BACKEND_COMMON) flow/metal_eco.tcl $(ECO_1_3_SCRIPT)

$(FLOW_DIR)/metal_eco_1_3.sha256: FORCE | $(RELEASE_1_2).odb
	$(call stamp,$@,$(PNR) -version,$(METAL_ECO_1_3_INPUTS))

$(SIGNED).odb: $(FLOW_DIR)/metal_eco_1_3.sha256
	$(call eco_stage,metal_eco_1_3,1,$(ECO_1_3_SCRIPT),$(RELEASE_1_2).odb)
	@cat $(REPORTS_DIR)/metal_eco_1_3_summary.txt

$(SIGNED).def $(SIGNED).v $(SIGNED).spef: $(SIGNED).odb

# worst setup at SS and hold at FF through each output of a used spare, in each mode
ECO_TIMING_MODES := func shift capture

eco-timing: $(SIGNED).spef scripts/eco_timing.tcl
	@for mode in $(ECO_TIMING_MODES); do \
	  ECO_TIMING_DB=$(SIGNED).odb ECO_TIMING_SPEF=$(SIGNED).spef ECO_TIMING_SDC=constraints/$$mode.sdc ECO_SCRIPT=$(ECO_SCRIPT) \
	  ECO_TIMING_OUT=$(REPORTS_DIR)/metal_eco_timing_$$mode.txt \
	  $(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(LOG_DIR)/eco_timing_$$mode.log scripts/eco_timing.tcl > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(LOG_DIR)/eco_timing_$$mode.log | tail -5; exit 1; }; \
	  echo "== $$mode"; cat $(REPORTS_DIR)/metal_eco_timing_$$mode.txt; \
	done

# routed length of each net that the ECO touched, and the farthest spare from its logic
eco-wires: $(SIGNED).def
	python3 scripts/eco_wires.py $(SIGNED).def $(REPORTS_DIR)/metal_eco_nets.txt $(ECO_SCRIPT) | tee $(REPORTS_DIR)/metal_eco_wires.txt

# clock-report: nominal insertion delay and skew of the final layout, by root gate, in each mode
CLOCK_REPORT_MODES := func shift
clock-report: $(SIGNED).spef
	@for mode in $(CLOCK_REPORT_MODES); do \
	  CLOCK_REPORT_DB=$(SIGNED).odb CLOCK_REPORT_SPEF=$(SIGNED).spef CLOCK_REPORT_SDC=constraints/$$mode.sdc \
	  CLOCK_REPORT_OUT=$(REPORTS_DIR)/final_clock_$$mode.rpt \
	  $(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(LOG_DIR)/clock_report_$$mode.log scripts/clock_report.tcl > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(LOG_DIR)/clock_report_$$mode.log | tail -5; exit 1; }; \
	  echo "clock report: $(REPORTS_DIR)/final_clock_$$mode.rpt"; \
	done

# gds: routing merged with the kit's cell layouts, the srams left empty
gds: $(GDS)

$(FLOW_DIR)/gds.sha256: FORCE | $(SIGNED).def
	$(call stamp,$@,klayout -v,$(GDS_INPUTS))

$(GDS): $(FLOW_DIR)/gds.sha256
	@mkdir -p $(LOG_DIR)
	DEF=$(SIGNED).def GDS=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 /usr/bin/time -f 'gds: %e s, %M kB' -o $(LOG_DIR)/gds.time \
	  klayout -zz -r scripts/gds_merge.py > $(LOG_DIR)/gds.log 2>&1 || { tail -5 $(LOG_DIR)/gds.log; exit 1; }
	@tail -1 $(LOG_DIR)/gds.log
	@cat $(LOG_DIR)/gds.time

# hand-off views: LEF, Liberty for each corner, netlist, SPEF, SDC for each mode and GDS
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_MODES := func shift capture
VIEW_FILES := $(VIEWS_DIR)/shikra_iq.lef $(VIEWS_DIR)/shikra_iq_ss.lib $(VIEWS_DIR)/shikra_iq_ff.lib \
  $(VIEWS_DIR)/shikra_iq.v $(VIEWS_DIR)/shikra_iq.spef $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/shikra_iq_$(mode).sdc) \
  $(VIEWS_DIR)/shikra_iq.gds
VIEWS_ENV := LAYOUT=$(SIGNED) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) VIEWS_DIR=$(VIEWS_DIR)

# $(1): abstract or a mode
define view_session
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	$(VIEWS_ENV) VIEW=$(1) $(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(LOG_DIR)/views_$(1).log flow/views.tcl > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(LOG_DIR)/views_$(1).log | tail -5; exit 1; }
endef

views: $(VIEW_FILES)

# the views are redone when the content of the final database or of a script that writes
# them changes, not their dates
VIEWS_INPUTS := $(SIGNED).odb $(SIGNED).spef $(SIGNED).v $(BACKEND_COMMON) \
  flow/views.tcl flow/timing_model.tcl scripts/derate_model.py
VIEWS_STAMP := $(FLOW_DIR)/views.sha256

$(VIEWS_STAMP): FORCE | $(SIGNED).odb
	$(call stamp,$@,$(PNR) -version,$(VIEWS_INPUTS))

$(VIEWS_DIR)/shikra_iq.lef: $(VIEWS_STAMP)
	$(call view_session,abstract)

# each mode's constraints, and each corner's timing model, in a session of its own, so that
# nothing of another mode or corner leaks into them
$(VIEWS_DIR)/shikra_iq_%.sdc: $(VIEWS_STAMP)
	$(call view_session,$*)

# The model writer leaves its delay arcs at nominal delay and derates only its checks, so the
# arcs are scaled by the block's early and late derates afterwards.
TIMING_MODEL_DIR := $(FLOW_DIR)/timing_model

# The writer's setup check at a port into a register clocked ahead of the mean arrival (the
# return and dispatch valid capture) came out 4 ps looser than the block, so every setup and
# hold check of the model carries a guard band.
MODEL_CHECK_GUARD := 5

$(VIEWS_DIR)/shikra_iq_%.lib: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR) $(TIMING_MODEL_DIR) $(LOG_DIR)
	$(VIEWS_ENV) TIMING_MODEL_DIR=$(TIMING_MODEL_DIR) VIEW_CORNER=$* $(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(LOG_DIR)/timing_model_$*.log flow/timing_model.tcl > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(LOG_DIR)/timing_model_$*.log | tail -5; exit 1; }
	python3 scripts/derate_model.py --constraints constraints --check-guard $(MODEL_CHECK_GUARD) $(TIMING_MODEL_DIR)/shikra_iq_$*.lib $@

$(VIEWS_DIR)/shikra_iq.v: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)
	cp $(SIGNED).v $@

$(VIEWS_DIR)/shikra_iq.spef: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)
	cp $(SIGNED).spef $@

$(VIEWS_DIR)/shikra_iq.gds: $(GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# each view read back in a fresh session, and the timing model against the block's own timing
.PHONY: check-views check-views-fail
VIEWS_CHECK_DIR := $(FLOW_DIR)/views_check
VIEWS_CHECK = python3 scripts/compare_views.py --sources $(RESULTS_DIR)/power_sources.toml --viewer $(VIEW) \
  --jobs $(CHECK_THREADS)

check-views: $(VIEW_FILES)
	$(VIEWS_CHECK) $(VIEWS_DIR) $(VIEWS_CHECK_DIR)

# release 1.2's abstract and pin map against release 1.1's, which must be the same
.PHONY: check-handoff check-handoff-fail
BASE_VIEWS_DIR := $(FLOW_DIR)/views_release_1_1
HANDOFF_DIFF = diff -u $(BASE_VIEWS_DIR)/shikra_iq.lef $(VIEWS_DIR)/shikra_iq.lef && diff -u -I '^\#' flow/pin_map.txt

$(BASE_VIEWS_DIR)/shikra_iq.lef: $(RESULTS_DIR)/final.odb flow/views.tcl
	@mkdir -p $(BASE_VIEWS_DIR) $(LOG_DIR)
	$(VIEWS_ENV) LAYOUT=$(RESULTS_DIR)/final VIEWS_DIR=$(BASE_VIEWS_DIR) VIEW=abstract $(PNR) -exit -no_splash \
	  -threads $(TOOL_THREADS) -log $(LOG_DIR)/views_abstract_release_1_1.log flow/views.tcl > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(LOG_DIR)/views_abstract_release_1_1.log | tail -5; exit 1; }

$(FLOW_DIR)/pin_map_metal_eco.txt: $(SIGNED).odb scripts/write_pin_map.tcl
	PIN_MAP_DB=$< PIN_MAP=$@ $(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(LOG_DIR)/pin_map_metal_eco.log \
	  scripts/write_pin_map.tcl > /dev/null 2>&1 || { grep -E 'ERROR|Error' $(LOG_DIR)/pin_map_metal_eco.log | tail -5; exit 1; }

check-handoff: $(BASE_VIEWS_DIR)/shikra_iq.lef $(VIEWS_DIR)/shikra_iq.lef $(FLOW_DIR)/pin_map_metal_eco.txt
	$(HANDOFF_DIFF) $(FLOW_DIR)/pin_map_metal_eco.txt
	@echo "check-handoff: the abstract and the pin map are release 1.1's"

# a pin map with two pins swapped
check-handoff-fail: $(BASE_VIEWS_DIR)/shikra_iq.lef $(VIEWS_DIR)/shikra_iq.lef $(FLOW_DIR)/pin_map_metal_eco.txt
	@mkdir -p $(CASES_DIR)/handoff_pin_map
	python3 tests/cases/handoff_pin_map/edit.py $(FLOW_DIR)/pin_map_metal_eco.txt $(CASES_DIR)/handoff_pin_map/pin_map.txt
	$(call expect_failure,handoff_pin_map,$(HANDOFF_DIFF) $(CASES_DIR)/handoff_pin_map/pin_map.txt)

# a copy of the views with every file but the slow model; $(1): case
define views_copy
	@rm -rf $(CASES_DIR)/$(1)/views
	@mkdir -p $(CASES_DIR)/$(1)/views
	@for view in $(filter-out %_ss.lib,$(VIEW_FILES)); do ln -s $(abspath $$view) $(CASES_DIR)/$(1)/views/; done
endef

# a slow model that asks 10 ps less hold of one input than the block does, and the slow model
# as the writer left it, with nominal delay arcs
check-views-fail: $(VIEW_FILES)
	$(call views_copy,views_model)
	python3 tests/cases/views_model/edit.py $(VIEWS_DIR)/shikra_iq_ss.lib $(CASES_DIR)/views_model/views/shikra_iq_ss.lib
	$(call expect_failure,views_model,$(VIEWS_CHECK) $(CASES_DIR)/views_model/views $(CASES_DIR)/views_model/check --corners ss --modes func)
	$(call views_copy,views_nominal)
	cp $(TIMING_MODEL_DIR)/shikra_iq_ss.lib $(CASES_DIR)/views_nominal/views/
	$(call expect_failure,views_nominal,$(VIEWS_CHECK) $(CASES_DIR)/views_nominal/views $(CASES_DIR)/views_nominal/check --corners ss --modes func)

# everything to GDS
layout: $(GDS)

# engineering change on the routed database: repair, incremental routing, fill
ECO_INPUTS := $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.spef $(BACKEND_COMMON) flow/eco.tcl
ECO_GDS := $(RESULTS_DIR)/shikra_iq_eco.gds

eco: $(ECO_GDS)

$(FLOW_DIR)/eco.sha256: FORCE | $(RESULTS_DIR)/final.odb
	$(call stamp,$@,$(PNR) -version,$(ECO_INPUTS))

$(RESULTS_DIR)/eco.odb: $(FLOW_DIR)/eco.sha256
	$(call layout_stage,eco)
	@cat $(REPORTS_DIR)/eco_summary.txt

$(RESULTS_DIR)/eco.def: $(RESULTS_DIR)/eco.odb

$(ECO_GDS): $(RESULTS_DIR)/eco.def scripts/gds_merge.py
	DEF=$< GDS=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  klayout -zz -r scripts/gds_merge.py > $(LOG_DIR)/eco_gds.log 2>&1 || { tail -5 $(LOG_DIR)/eco_gds.log; exit 1; }
	@tail -1 $(LOG_DIR)/eco_gds.log

# the release 1.3 ECO: the seven nets routed again around the AHB slave's synchronizers
ECO_1_3_PICTURE_AREAS := ahb {7 108 30 127}

eco-picture-1.3: runs/eco_area_1_3.png

runs/eco_area_1_3.png: $(SIGNED).def scripts/eco_picture.tcl $(ECO_1_3_SCRIPT)
	@mkdir -p runs $(LOG_DIR) $(REPORTS_DIR)/eco_picture_1_3
	PICTURE_DEF=$(SIGNED).def ECO_NETS=$(REPORTS_DIR)/metal_eco_1_3_nets.txt ECO_SCRIPT=$(ECO_1_3_SCRIPT) \
	  PICTURE_DIR=$(abspath $(REPORTS_DIR))/eco_picture_1_3 PICTURE_AREAS='$(ECO_1_3_PICTURE_AREAS)' QT_QPA_PLATFORM=offscreen \
	  $(VIEW) -gui -exit -no_splash scripts/eco_picture.tcl > $(LOG_DIR)/eco_picture_1_3.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/eco_picture_1_3.log; exit 1; }
	@grep 'eco picture:' $(LOG_DIR)/eco_picture_1_3.log
	convert $(REPORTS_DIR)/eco_picture_1_3/eco_ahb.png -resize 700x -colors 64 $@
	@test -s $@

# floorplan picture for the README: cells by the root gate of their clock, srams and pin edges
.PHONY: floorplan-picture
floorplan-picture: runs/floorplan.png

runs/floorplan.png: $(PLACED_DEF) scripts/floorplan_picture.tcl scripts/clock_groups.tcl flow/settings.tcl
	@mkdir -p runs $(LOG_DIR) $(REPORTS_DIR)
	PICTURE_DEF=$(PLACED_DEF) PICTURE=$(abspath $(REPORTS_DIR))/floorplan_full.png PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	  $(VIEW) -gui -exit -no_splash scripts/floorplan_picture.tcl > $(LOG_DIR)/floorplan_picture.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/floorplan_picture.log; exit 1; }
	@grep 'floorplan picture:' $(LOG_DIR)/floorplan_picture.log
	convert $(REPORTS_DIR)/floorplan_full.png -resize 720x -colors 64 $@
	@test -s $@

# picture of the final layout for the README
layout-picture: runs/layout.png

runs/layout.png: $(SIGNED).def scripts/layout_picture.tcl
	@mkdir -p runs $(LOG_DIR) $(REPORTS_DIR)
	PICTURE_DEF=$(SIGNED).def PICTURE=$(abspath $(REPORTS_DIR))/layout_full.png QT_QPA_PLATFORM=offscreen \
	  $(VIEW) -exit -no_splash scripts/layout_picture.tcl > $(LOG_DIR)/layout_picture.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/layout_picture.log; exit 1; }
	convert $(REPORTS_DIR)/layout_full.png -resize 720x -colors 64 $@
	@test -s $@

# the ECO's two areas, with the nets that it routed again drawn over release 1.1's cells
ECO_PICTURE_AREAS := ahb {2 110 15 131} tap {6 22 15 31}

eco-picture: runs/eco_area.png

runs/eco_area.png: $(RELEASE_1_2).def scripts/eco_picture.tcl $(ECO_SCRIPT)
	@mkdir -p runs $(LOG_DIR) $(REPORTS_DIR)/eco_picture
	PICTURE_DEF=$(RELEASE_1_2).def ECO_NETS=$(REPORTS_DIR)/metal_eco_nets.txt ECO_SCRIPT=$(ECO_SCRIPT) \
	  PICTURE_DIR=$(abspath $(REPORTS_DIR))/eco_picture PICTURE_AREAS='$(ECO_PICTURE_AREAS)' QT_QPA_PLATFORM=offscreen \
	  $(VIEW) -gui -exit -no_splash scripts/eco_picture.tcl > $(LOG_DIR)/eco_picture.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/eco_picture.log; exit 1; }
	@grep 'eco picture:' $(LOG_DIR)/eco_picture.log
	convert $(REPORTS_DIR)/eco_picture/eco_ahb.png $(REPORTS_DIR)/eco_picture/eco_tap.png -background black -gravity north \
	  +append -resize 900x -colors 64 $@
	@test -s $@

# the kit's sram view without its power tables, read by sign-off and the power checks
SRAM_LIBERTY := build/synth/kit/fakeregfile_32x46.lib

$(SRAM_LIBERTY): $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib scripts/liberty_without_power.tcl
	@mkdir -p $(dir $@)
	tclsh scripts/liberty_without_power.tcl $< $@

# constraints and taps on the placed layout
early: $(PLACED_DEF) $(SRAM_LIBERTY)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# full sign-off on the final layout, then the project's own checks on the same netlist and DEF
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-1.3

# Sign-off runs take turns, because each needs most of the machine's memory.
SIGNOFF_LOCK := build/signoff.lock

# release 1.3: the whole sign-off run, then the project's own checks on the same layout; both always run
signoff: signoff-1.3

signoff-1.3: layout views $(SYNTH_NETLIST) $(SRAM_LIBERTY)
	@mkdir -p build
	@status=0; flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks CHECK_NETLIST=$(SIGNED).v CHECK_DEF=$(SIGNED).def CHECK_SPEF=$(SIGNED).spef || status=1; \
	exit $$status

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

include mk/checks.mk
include model/model.mk
include mk/ci.mk
include mk/timing.mk
include mk/grade_1ghz.mk

# testbench runs outside sign-off, at the design's size and at the two other sizes
.PHONY: bench bench-sizes
bench:
	python3 tb/run_bench.py --jobs 4

# BENCH_DESIGN=design_1ghz.json runs them at the 1 GHz grade's core period, and BENCH_PERIODS
# (in ns) at each of several
BENCH_DESIGN ?= design.json
BENCH_PERIODS ?=

bench-sizes:
	python3 tb/run_bench.py --jobs 4 --entries 16 --design $(BENCH_DESIGN) $(if $(BENCH_PERIODS),--period $(BENCH_PERIODS))
	python3 tb/run_bench.py --jobs 4 --entries 32 --design $(BENCH_DESIGN) $(if $(BENCH_PERIODS),--period $(BENCH_PERIODS))
