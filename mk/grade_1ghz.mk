GRADE_1GHZ_DESIGN := design_1ghz.json
GRADE_1GHZ_PERIOD := $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("$(GRADE_1GHZ_DESIGN)"))["clocks"] if c["port"] == "core_clk"][0])')
GRADE_1GHZ_DIR := build/1ghz
GRADE_1GHZ_SYNTH_DIR := $(GRADE_1GHZ_DIR)/synth
GRADE_1GHZ_NETLIST := $(GRADE_1GHZ_SYNTH_DIR)/shikra_iq.synth.v
GRADE_1GHZ_FLOW := $(GRADE_1GHZ_DIR)/flow
GRADE_1GHZ_RESULTS := $(GRADE_1GHZ_FLOW)/results
GRADE_1GHZ_REPORTS := $(GRADE_1GHZ_FLOW)/reports
GRADE_1GHZ_LOGS := $(GRADE_1GHZ_FLOW)/logs
GRADE_1GHZ_CONFIG := signoff/shikra_iq_1ghz.toml

.PHONY: synth-1ghz floorplan-1ghz place-1ghz early-1ghz cts-1ghz global-route-1ghz route-1ghz final-1ghz eco-1ghz \
  timing-place-1ghz timing-eco-1ghz timing-1ghz picture-1ghz

# synthesis at the grade's core period
$(eval $(call synthesis,$(GRADE_1GHZ_SYNTH_DIR),$(GRADE_1GHZ_PERIOD)))

synth-1ghz: $(GRADE_1GHZ_NETLIST)
	@$(call synthesis_period,$(GRADE_1GHZ_SYNTH_DIR),$(GRADE_1GHZ_PERIOD))

# The layout stages are release 1.2's scripts on the grade's netlist. The constraints take the
# core period from CORE_PERIOD_NS in their environment. The grade's switches: repair and reports
# against each mode's constraints, delay cells for hold repair alone, the timer options of the
# matched timing setup, and the routed stages extracted as sign-off extracts them.
GRADE_1GHZ_MODES := func shift capture
GRADE_1GHZ_ENV := CORE_PERIOD_NS=$(GRADE_1GHZ_PERIOD) SYNTH_NETLIST=$(GRADE_1GHZ_NETLIST) SDC_FILE=$(FLOW_SDC) \
  RESULTS_DIR=$(GRADE_1GHZ_RESULTS) REPORTS_DIR=$(GRADE_1GHZ_REPORTS) PNR_HOOKS=$(PNR_HOOKS) \
  FLOW_MODES="$(GRADE_1GHZ_MODES)" HOLD_CELLS_FOR_HOLD=1 TIMING_OPTIONS=$(TIMING_OPTIONS) FLOW_EXTRACTION=open
GRADE_1GHZ_SCRIPTS := flow/modes.tcl flow/mode_constraints.tcl $(TIMING_OPTIONS)

# $(1): stage name, $(2): script, $(3): more of the environment
define grade_1ghz_stage
	@mkdir -p $(GRADE_1GHZ_RESULTS) $(GRADE_1GHZ_REPORTS) $(GRADE_1GHZ_LOGS)
	$(GRADE_1GHZ_ENV) $(3) /usr/bin/time -f '$(1): %e s, %M kB' -o $(GRADE_1GHZ_LOGS)/$(1).time \
	  $(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(GRADE_1GHZ_LOGS)/$(1).log $(2) > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(GRADE_1GHZ_LOGS)/$(1).log | tail -5; exit 1; }
	@cat $(GRADE_1GHZ_LOGS)/$(1).time
endef

# $(1): stage name, $(2): inputs
define grade_1ghz_stamp
	$(call stamp,$(GRADE_1GHZ_FLOW)/$(1).sha256,$(PNR) -version; echo '$(GRADE_1GHZ_ENV) $(3) TOOL_THREADS=$(TOOL_THREADS)',$(2) $(GRADE_1GHZ_SCRIPTS))
endef

# floorplan: release 1.2's outline, pin map, sram places, grid, spares and scan flops
GRADE_1GHZ_FLOORPLAN_INPUTS := $(patsubst $(BASE_NETLIST),$(GRADE_1GHZ_NETLIST),$(FLOORPLAN_INPUTS))

floorplan-1ghz: $(GRADE_1GHZ_RESULTS)/floorplan.odb

$(GRADE_1GHZ_FLOW)/floorplan.sha256: FORCE | $(GRADE_1GHZ_NETLIST)
	$(call grade_1ghz_stamp,floorplan,$(GRADE_1GHZ_FLOORPLAN_INPUTS))

$(GRADE_1GHZ_RESULTS)/floorplan.odb: $(GRADE_1GHZ_FLOW)/floorplan.sha256
	$(call grade_1ghz_stage,floorplan,flow/floorplan.tcl)
	@grep -E 'FLW-00(01|12)' $(GRADE_1GHZ_LOGS)/floorplan.log

# placement: global placement, scan stitching, repair and detailed placement
GRADE_1GHZ_PLACE_INPUTS := $(patsubst $(RESULTS_DIR)/%,$(GRADE_1GHZ_RESULTS)/%,$(PLACE_INPUTS))

place-1ghz: $(GRADE_1GHZ_RESULTS)/place.odb

$(GRADE_1GHZ_FLOW)/place.sha256: FORCE | $(GRADE_1GHZ_RESULTS)/floorplan.odb
	$(call grade_1ghz_stamp,place,$(GRADE_1GHZ_PLACE_INPUTS))

$(GRADE_1GHZ_RESULTS)/place.odb: $(GRADE_1GHZ_FLOW)/place.sha256
	$(call grade_1ghz_stage,place,flow/place.tcl)
	@grep -E 'FLW-0(054|100)|worst slack|^tns' $(GRADE_1GHZ_LOGS)/place.log

$(GRADE_1GHZ_RESULTS)/place.def $(GRADE_1GHZ_RESULTS)/place.v: $(GRADE_1GHZ_RESULTS)/place.odb

# constraints and taps of the placed layout
early-1ghz: $(GRADE_1GHZ_RESULTS)/place.def $(GRADE_1GHZ_SRAM_LIBERTY)
	signoff run $(GRADE_1GHZ_CONFIG) --early $< -j 4 --out $(GRADE_1GHZ_DIR)/early

# clock tree and its repair
GRADE_1GHZ_CTS_INPUTS := $(patsubst $(RESULTS_DIR)/%,$(GRADE_1GHZ_RESULTS)/%,$(CTS_INPUTS))

cts-1ghz: $(GRADE_1GHZ_RESULTS)/cts.odb

$(GRADE_1GHZ_FLOW)/cts.sha256: FORCE | $(GRADE_1GHZ_RESULTS)/place.odb
	$(call grade_1ghz_stamp,cts,$(GRADE_1GHZ_CTS_INPUTS))

$(GRADE_1GHZ_RESULTS)/cts.odb: $(GRADE_1GHZ_FLOW)/cts.sha256
	$(call grade_1ghz_stage,cts,flow/cts.tcl)
	@cat $(GRADE_1GHZ_REPORTS)/cts_summary.txt

# global route and repair on its wires, without detailed routing
GRADE_1GHZ_ROUTE_INPUTS := $(GRADE_1GHZ_RESULTS)/cts.odb $(BACKEND_COMMON) flow/global_route_1ghz.tcl

global-route-1ghz: $(GRADE_1GHZ_RESULTS)/global_route.odb

$(GRADE_1GHZ_FLOW)/global_route.sha256: FORCE | $(GRADE_1GHZ_RESULTS)/cts.odb
	$(call grade_1ghz_stamp,global_route,$(GRADE_1GHZ_ROUTE_INPUTS))

$(GRADE_1GHZ_RESULTS)/global_route.odb: $(GRADE_1GHZ_FLOW)/global_route.sha256
	$(call grade_1ghz_stage,global_route,flow/global_route_1ghz.tcl)
	@cat $(GRADE_1GHZ_REPORTS)/global_route_summary.txt $(GRADE_1GHZ_REPORTS)/global_route_repaired_summary.txt \
	  $(GRADE_1GHZ_REPORTS)/global_route_overflow.txt $(GRADE_1GHZ_REPORTS)/global_route_repaired_overflow.txt

$(GRADE_1GHZ_RESULTS)/global_route.def: $(GRADE_1GHZ_RESULTS)/global_route.odb

# routing: global route, repair on its wires, detailed route
GRADE_1GHZ_ROUTED_INPUTS := $(patsubst $(RESULTS_DIR)/%,$(GRADE_1GHZ_RESULTS)/%,$(ROUTE_INPUTS))

route-1ghz: $(GRADE_1GHZ_RESULTS)/route.odb

$(GRADE_1GHZ_FLOW)/route.sha256: FORCE | $(GRADE_1GHZ_RESULTS)/cts.odb
	$(call grade_1ghz_stamp,route,$(GRADE_1GHZ_ROUTED_INPUTS))

$(GRADE_1GHZ_RESULTS)/route.odb: $(GRADE_1GHZ_FLOW)/route.sha256
	$(call grade_1ghz_stage,route,flow/route.tcl)
	@cat $(GRADE_1GHZ_REPORTS)/global_route_summary.txt $(GRADE_1GHZ_REPORTS)/global_route_repaired_summary.txt \
	  $(GRADE_1GHZ_REPORTS)/route_summary.txt

# fill, database, DEF and netlist; the open extractor writes the SPEF from the DEF
GRADE_1GHZ_FINAL_INPUTS := $(patsubst $(RESULTS_DIR)/%,$(GRADE_1GHZ_RESULTS)/%,$(FINAL_INPUTS))

final-1ghz: $(GRADE_1GHZ_RESULTS)/final.spef

$(GRADE_1GHZ_FLOW)/final.sha256: FORCE | $(GRADE_1GHZ_RESULTS)/route.odb
	$(call grade_1ghz_stamp,final,$(GRADE_1GHZ_FINAL_INPUTS))

$(GRADE_1GHZ_RESULTS)/final.odb: $(GRADE_1GHZ_FLOW)/final.sha256
	$(call grade_1ghz_stage,final,flow/final.tcl)

$(GRADE_1GHZ_RESULTS)/final.def $(GRADE_1GHZ_RESULTS)/final.v: $(GRADE_1GHZ_RESULTS)/final.odb

# $(1): stage
define grade_1ghz_extract
	EXTRACT_DEF=$(GRADE_1GHZ_RESULTS)/$(1).def EXTRACT_SPEF=$(GRADE_1GHZ_RESULTS)/$(1).spef \
	  /usr/bin/time -f 'extraction of $(1): %e s, %M kB' -o $(GRADE_1GHZ_LOGS)/extract_$(1).time \
	  $(VIEW) -exit -no_splash -threads 1 flow/extract.tcl > $(GRADE_1GHZ_LOGS)/extract_$(1).log 2>&1 \
	  || { tail -5 $(GRADE_1GHZ_LOGS)/extract_$(1).log; exit 1; }
	@cat $(GRADE_1GHZ_LOGS)/extract_$(1).time
endef

$(GRADE_1GHZ_FLOW)/extract_final.sha256: FORCE | $(GRADE_1GHZ_RESULTS)/final.odb
	$(call stamp,$@,$(VIEW) -version,$(GRADE_1GHZ_RESULTS)/final.def flow/extract.tcl flow/settings.tcl)

$(GRADE_1GHZ_RESULTS)/final.spef: $(GRADE_1GHZ_FLOW)/extract_final.sha256
	$(call grade_1ghz_extract,final)

# engineering change on the extracted wires: repair in every mode, incremental routing, fill
GRADE_1GHZ_ECO_ENV := FLOW_MODES="$(GRADE_1GHZ_MODES) electrical"
GRADE_1GHZ_ECO_INPUTS := $(patsubst $(RESULTS_DIR)/%,$(GRADE_1GHZ_RESULTS)/%,$(ECO_INPUTS))

eco-1ghz: $(GRADE_1GHZ_RESULTS)/eco.spef

$(GRADE_1GHZ_FLOW)/eco.sha256: FORCE | $(GRADE_1GHZ_RESULTS)/final.spef
	$(call grade_1ghz_stamp,eco,$(GRADE_1GHZ_ECO_INPUTS),$(GRADE_1GHZ_ECO_ENV))

# The modes hold test_mode and scan_en constant, so the timer gives their trees no slew, while
# sign-off checks it in every mode (20 pins over 320 ps). The ECO's repair also reads a set of
# constraints that leaves them free and times no path. Read in every stage, that set made the
# layout 3,800 cells larger and 29 ps slower at the routed stage.
$(GRADE_1GHZ_RESULTS)/eco.odb: $(GRADE_1GHZ_FLOW)/eco.sha256
	$(call grade_1ghz_stage,eco,flow/eco.tcl,$(GRADE_1GHZ_ECO_ENV))
	@cat $(GRADE_1GHZ_REPORTS)/eco_summary.txt

$(GRADE_1GHZ_RESULTS)/eco.def $(GRADE_1GHZ_RESULTS)/eco.v: $(GRADE_1GHZ_RESULTS)/eco.odb

$(GRADE_1GHZ_FLOW)/extract_eco.sha256: FORCE | $(GRADE_1GHZ_RESULTS)/eco.odb
	$(call stamp,$@,$(VIEW) -version,$(GRADE_1GHZ_RESULTS)/eco.def flow/extract.tcl flow/settings.tcl)

$(GRADE_1GHZ_RESULTS)/eco.spef: $(GRADE_1GHZ_FLOW)/extract_eco.sha256
	$(call grade_1ghz_extract,eco)

# Setup slack by path group under the functional constraints, against release 1.2's sign-off
# timing of func at SS, which a release run leaves in its sign-off folder.
RELEASE_TIMING ?= build/signoff/shikra_iq/timing/func/SS/sta.tsv

# $(1): stage, $(2): ideal or propagated clocks, $(3) and $(4): the stage's SPEF files at SS and
# FF, or empty for estimates
define grade_1ghz_timing
	@mkdir -p $(GRADE_1GHZ_REPORTS)/timing_$(1) $(GRADE_1GHZ_LOGS)
	CORE_PERIOD_NS=$(GRADE_1GHZ_PERIOD) TIMING_OPTIONS=$(TIMING_OPTIONS) TIMING_DB=$(GRADE_1GHZ_RESULTS)/$(1).odb TIMING_SDC=constraints/func.sdc \
	  TIMING_CLOCKS=$(2) $(if $(3),TIMING_SPEF_SS=$(3) TIMING_SPEF_FF=$(4) )TIMING_OUT=$(GRADE_1GHZ_REPORTS)/timing_$(1) \
	  $(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(GRADE_1GHZ_LOGS)/timing_$(1).log flow/timing_1ghz.tcl > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(GRADE_1GHZ_LOGS)/timing_$(1).log | tail -5; exit 1; }
	@grep -E 'FLW-03[0-2][0-9]|worst slack|^tns' $(GRADE_1GHZ_LOGS)/timing_$(1).log
	python3 scripts/path_groups.py --signoff $(RELEASE_TIMING) --trial $(GRADE_1GHZ_REPORTS)/timing_$(1)/endpoint_slack.tsv \
	  --list 3 > $(GRADE_1GHZ_REPORTS)/timing_$(1)/path_groups.txt
	@cat $(GRADE_1GHZ_REPORTS)/timing_$(1)/path_groups.txt
endef

timing-place-1ghz: $(GRADE_1GHZ_RESULTS)/place.odb flow/timing_1ghz.tcl scripts/path_groups.py flow/timing_setup.tcl $(TIMING_OPTIONS)
	$(call grade_1ghz_timing,place,ideal,)

timing-1ghz: $(GRADE_1GHZ_RESULTS)/global_route.odb flow/timing_1ghz.tcl scripts/path_groups.py flow/timing_setup.tcl $(TIMING_OPTIONS)
	$(call grade_1ghz_timing,global_route,propagated,$(GRADE_1GHZ_RESULTS)/global_route_ss.spef,$(GRADE_1GHZ_RESULTS)/global_route_ff.spef)

# the ECO stage on the open extractor's SPEF, which sign-off reads at every corner
timing-eco-1ghz: $(GRADE_1GHZ_RESULTS)/eco.spef flow/timing_1ghz.tcl scripts/path_groups.py flow/timing_setup.tcl $(TIMING_OPTIONS)
	$(call grade_1ghz_timing,eco,propagated,$(GRADE_1GHZ_RESULTS)/eco.spef,$(GRADE_1GHZ_RESULTS)/eco.spef)

# picture of the trial layout: cells by the root gate of their clock, srams and pin edges
GRADE_1GHZ_PICTURE_DEF ?= $(GRADE_1GHZ_RESULTS)/global_route.def

picture-1ghz: runs/trial_1ghz.png

runs/trial_1ghz.png: $(GRADE_1GHZ_PICTURE_DEF) scripts/floorplan_picture.tcl scripts/clock_groups.tcl flow/settings.tcl
	@mkdir -p $(GRADE_1GHZ_LOGS) $(GRADE_1GHZ_REPORTS)
	PICTURE_DEF=$< PICTURE=$(abspath $(GRADE_1GHZ_REPORTS))/trial_full.png PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	  $(VIEW) -gui -exit -no_splash scripts/floorplan_picture.tcl > $(GRADE_1GHZ_LOGS)/picture.log 2>&1 \
	  || { tail -5 $(GRADE_1GHZ_LOGS)/picture.log; exit 1; }
	@grep 'floorplan picture:' $(GRADE_1GHZ_LOGS)/picture.log
	convert $(GRADE_1GHZ_REPORTS)/trial_full.png -resize 720x -colors 64 $@
	@test -s $@

# the grade's signed-off layout is the ECO stage's
GRADE_1GHZ_SIGNED := $(GRADE_1GHZ_RESULTS)/eco
GRADE_1GHZ_GDS := $(GRADE_1GHZ_RESULTS)/shikra_iq.gds
GRADE_1GHZ_SRAM_LIBERTY := $(GRADE_1GHZ_DIR)/kit/fakeregfile_32x46.lib

.PHONY: gds-1ghz signoff-1ghz-run

# gds: routing merged with the kit's cell layouts, the srams left empty
gds-1ghz: $(GRADE_1GHZ_GDS)

$(GRADE_1GHZ_FLOW)/gds.sha256: FORCE | $(GRADE_1GHZ_SIGNED).odb
	$(call stamp,$@,klayout -v,$(GRADE_1GHZ_SIGNED).def scripts/gds_merge.py)

$(GRADE_1GHZ_GDS): $(GRADE_1GHZ_FLOW)/gds.sha256
	DEF=$(GRADE_1GHZ_SIGNED).def GDS=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  /usr/bin/time -f 'gds: %e s, %M kB' -o $(GRADE_1GHZ_LOGS)/gds.time \
	  klayout -zz -r scripts/gds_merge.py > $(GRADE_1GHZ_LOGS)/gds.log 2>&1 || { tail -5 $(GRADE_1GHZ_LOGS)/gds.log; exit 1; }
	@tail -1 $(GRADE_1GHZ_LOGS)/gds.log
	@cat $(GRADE_1GHZ_LOGS)/gds.time

# the kit's sram view without its power tables, built for the grade's own runs
$(GRADE_1GHZ_SRAM_LIBERTY): $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib scripts/liberty_without_power.tcl
	@mkdir -p $(dir $@)
	tclsh scripts/liberty_without_power.tcl $< $@

# sign-off of the grade alone, without the own checks
GRADE_1GHZ_SIGNOFF_FLAGS ?=
GRADE_1GHZ_SIGNOFF_JOBS ?= 8

signoff-1ghz-run: $(GRADE_1GHZ_GDS) $(GRADE_1GHZ_SIGNED).def $(GRADE_1GHZ_NETLIST) $(GRADE_1GHZ_SRAM_LIBERTY)
	signoff run $(GRADE_1GHZ_CONFIG) $(GRADE_1GHZ_SIGNOFF_FLAGS) -j $(GRADE_1GHZ_SIGNOFF_JOBS)

# the flow's timing setup on the grade's ECO database and its own SPEF, against the grade's
# sign-off run, path by path
.PHONY: timing-correlation-1ghz
timing-correlation-1ghz: $(CORRELATION_SCRIPTS) $(GRADE_1GHZ_RESULTS)/eco.spef
	CORE_PERIOD_NS=$(GRADE_1GHZ_PERIOD) $(MAKE) --no-print-directory timing-correlation CORRELATION_DB=$(GRADE_1GHZ_SIGNED).odb \
	  CORRELATION_SIGNOFF=build/signoff/shikra_iq_1ghz CORRELATION_SPEF_SS=$(GRADE_1GHZ_SIGNED).spef \
	  CORRELATION_SPEF_FF=$(GRADE_1GHZ_SIGNED).spef CORRELATION_DIR=$(GRADE_1GHZ_FLOW)/timing_correlation

# hand-off views of the grade, written as release 1.2's are, each mode and corner in a session
# of its own, with the constraints at the grade's period
GRADE_1GHZ_VIEWS := $(GRADE_1GHZ_FLOW)/views
GRADE_1GHZ_VIEW_FILES := $(subst $(VIEWS_DIR)/,$(GRADE_1GHZ_VIEWS)/,$(VIEW_FILES))
GRADE_1GHZ_VIEWS_ENV := CORE_PERIOD_NS=$(GRADE_1GHZ_PERIOD) LAYOUT=$(GRADE_1GHZ_SIGNED) RESULTS_DIR=$(GRADE_1GHZ_RESULTS) \
  REPORTS_DIR=$(GRADE_1GHZ_REPORTS) VIEWS_DIR=$(GRADE_1GHZ_VIEWS)
GRADE_1GHZ_TIMING_MODEL_DIR := $(GRADE_1GHZ_FLOW)/timing_model
GRADE_1GHZ_VIEWS_STAMP := $(GRADE_1GHZ_FLOW)/views.sha256

.PHONY: views-1ghz check-views-1ghz check-views-1ghz-fail check-handoff-1ghz

views-1ghz: $(GRADE_1GHZ_VIEW_FILES)

$(GRADE_1GHZ_VIEWS_STAMP): FORCE | $(GRADE_1GHZ_SIGNED).spef
	$(call stamp,$@,$(PNR) -version; echo CORE_PERIOD_NS=$(GRADE_1GHZ_PERIOD),$(GRADE_1GHZ_SIGNED).odb $(GRADE_1GHZ_SIGNED).spef \
	  $(GRADE_1GHZ_SIGNED).v $(BACKEND_COMMON) flow/views.tcl flow/timing_model.tcl scripts/derate_model.py)

# $(1): abstract or a mode
define grade_1ghz_view_session
	@mkdir -p $(GRADE_1GHZ_VIEWS)
	$(GRADE_1GHZ_VIEWS_ENV) VIEW=$(1) $(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(GRADE_1GHZ_LOGS)/views_$(1).log \
	  flow/views.tcl > /dev/null 2>&1 || { grep -E 'ERROR|Error' $(GRADE_1GHZ_LOGS)/views_$(1).log | tail -5; exit 1; }
endef

$(GRADE_1GHZ_VIEWS)/shikra_iq.lef: $(GRADE_1GHZ_VIEWS_STAMP)
	$(call grade_1ghz_view_session,abstract)

$(GRADE_1GHZ_VIEWS)/shikra_iq_%.sdc: $(GRADE_1GHZ_VIEWS_STAMP)
	$(call grade_1ghz_view_session,$*)

$(GRADE_1GHZ_VIEWS)/shikra_iq_%.lib: $(GRADE_1GHZ_VIEWS_STAMP)
	@mkdir -p $(GRADE_1GHZ_VIEWS) $(GRADE_1GHZ_TIMING_MODEL_DIR)
	$(GRADE_1GHZ_VIEWS_ENV) TIMING_MODEL_DIR=$(GRADE_1GHZ_TIMING_MODEL_DIR) VIEW_CORNER=$* $(PNR) -exit -no_splash \
	  -threads $(TOOL_THREADS) -log $(GRADE_1GHZ_LOGS)/timing_model_$*.log flow/timing_model.tcl > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(GRADE_1GHZ_LOGS)/timing_model_$*.log | tail -5; exit 1; }
	CORE_PERIOD_NS=$(GRADE_1GHZ_PERIOD) python3 scripts/derate_model.py --constraints constraints --check-guard $(MODEL_CHECK_GUARD) \
	  $(GRADE_1GHZ_TIMING_MODEL_DIR)/shikra_iq_$*.lib $@

$(GRADE_1GHZ_VIEWS)/shikra_iq.v: $(GRADE_1GHZ_VIEWS_STAMP)
	@mkdir -p $(GRADE_1GHZ_VIEWS)
	cp $(GRADE_1GHZ_SIGNED).v $@

$(GRADE_1GHZ_VIEWS)/shikra_iq.spef: $(GRADE_1GHZ_VIEWS_STAMP)
	@mkdir -p $(GRADE_1GHZ_VIEWS)
	cp $(GRADE_1GHZ_SIGNED).spef $@

$(GRADE_1GHZ_VIEWS)/shikra_iq.gds: $(GRADE_1GHZ_GDS)
	@mkdir -p $(GRADE_1GHZ_VIEWS)
	cp $< $@

# each view read back in a fresh session, and the timing model against the block's own timing
GRADE_1GHZ_VIEWS_CHECK = CORE_PERIOD_NS=$(GRADE_1GHZ_PERIOD) python3 scripts/compare_views.py \
  --sources $(GRADE_1GHZ_RESULTS)/power_sources.toml --viewer $(VIEW) --jobs $(CHECK_THREADS)

check-views-1ghz: $(GRADE_1GHZ_VIEW_FILES)
	$(GRADE_1GHZ_VIEWS_CHECK) $(GRADE_1GHZ_VIEWS) $(GRADE_1GHZ_FLOW)/views_check

# The grade is a drop-in for release 1.2: the abstract (outline, pins, and the obstructions and
# straps of M8 and M9) and the pin map must be release 1.2's.
GRADE_1GHZ_HANDOFF_DIFF = diff -u $(VIEWS_DIR)/shikra_iq.lef $(GRADE_1GHZ_VIEWS)/shikra_iq.lef && diff -u -I '^\#' flow/pin_map.txt

$(GRADE_1GHZ_FLOW)/pin_map_eco.txt: $(GRADE_1GHZ_SIGNED).odb scripts/write_pin_map.tcl
	PIN_MAP_DB=$< PIN_MAP=$@ $(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(GRADE_1GHZ_LOGS)/pin_map_eco.log \
	  scripts/write_pin_map.tcl > /dev/null 2>&1 || { grep -E 'ERROR|Error' $(GRADE_1GHZ_LOGS)/pin_map_eco.log | tail -5; exit 1; }

check-handoff-1ghz: $(VIEWS_DIR)/shikra_iq.lef $(GRADE_1GHZ_VIEWS)/shikra_iq.lef $(GRADE_1GHZ_FLOW)/pin_map_eco.txt
	$(GRADE_1GHZ_HANDOFF_DIFF) $(GRADE_1GHZ_FLOW)/pin_map_eco.txt
	@echo "check-handoff-1ghz: the abstract and the pin map are release 1.2's"

# the project's own checks on the grade's final netlist and layout, at the grade's period
GRADE_1GHZ_CHECKS := $(GRADE_1GHZ_DIR)/checks
GRADE_1GHZ_CHECK_VARS := CHECK_DESIGN=$(GRADE_1GHZ_DESIGN) CHECK_NETLIST=$(GRADE_1GHZ_SIGNED).v CHECK_DEF=$(GRADE_1GHZ_SIGNED).def \
  CHECK_SPEF=$(GRADE_1GHZ_SIGNED).spef CHECK_FLOORPLAN_DEF=$(GRADE_1GHZ_RESULTS)/floorplan.def \
  CHECK_SOURCES=$(GRADE_1GHZ_RESULTS)/power_sources.toml CHECK_SRAM_LIBERTY=$(GRADE_1GHZ_SRAM_LIBERTY) \
  CHECK_SIGNOFF_REPORT=build/signoff/shikra_iq_1ghz/report.json CHECKS_DIR=$(GRADE_1GHZ_CHECKS) \
  OWN_CHECKS="$(filter-out check-spares,$(OWN_CHECKS))"

.PHONY: own-checks-1ghz own-checks-1ghz-fail check-spares-1ghz check-spares-1ghz-fail

own-checks-1ghz: $(GRADE_1GHZ_SIGNED).spef $(GRADE_1GHZ_SRAM_LIBERTY)
	@status=0; \
	CORE_PERIOD_NS=$(GRADE_1GHZ_PERIOD) $(MAKE) --no-print-directory own-checks $(GRADE_1GHZ_CHECK_VARS) || status=1; \
	echo "== check-spares-1ghz"; $(MAKE) --no-print-directory check-spares-1ghz || status=1; \
	exit $$status

own-checks-1ghz-fail: $(GRADE_1GHZ_SIGNED).spef $(GRADE_1GHZ_SRAM_LIBERTY)
	@status=0; \
	CORE_PERIOD_NS=$(GRADE_1GHZ_PERIOD) $(MAKE) --no-print-directory own-checks-fail $(GRADE_1GHZ_CHECK_VARS) || status=1; \
	echo "== check-spares-1ghz-fail"; $(MAKE) --no-print-directory check-spares-1ghz-fail || status=1; \
	exit $$status

# The grade uses no spare, so every spare must stay where the floorplan put it and unconnected
# at every stage, the ECO stage included.
GRADE_1GHZ_SPARES_CHECK = python3 $(CHECK_SCRIPTS)/spares.py $(GRADE_1GHZ_RESULTS)/floorplan.def
GRADE_1GHZ_SPARE_DEFS := $(foreach stage,place cts route final eco,$(GRADE_1GHZ_RESULTS)/$(stage).def)

check-spares-1ghz: $(GRADE_1GHZ_SIGNED).odb
	$(GRADE_1GHZ_SPARES_CHECK) $(GRADE_1GHZ_SPARE_DEFS)

# a spare moved and a spare joined to logic in copies of the ECO stage's DEF; release 1.2's third
# case, a used spare that its ECO does not list, has no counterpart in a grade that uses none
.PHONY: spares-1ghz-cases
check-spares-1ghz-fail: $(GRADE_1GHZ_SIGNED).odb
	$(MAKE) --no-print-directory spares-1ghz-cases CHECKS_DIR=$(GRADE_1GHZ_CHECKS)

spares-1ghz-cases:
	$(call edit_case,checks_spares_moved,$(GRADE_1GHZ_SIGNED).def,$(CASES_DIR)/checks_spares_moved/eco.def)
	$(call expect_failure,checks_spares_moved,$(GRADE_1GHZ_SPARES_CHECK) $(CASES_DIR)/checks_spares_moved/eco.def)
	$(call edit_case,checks_spares_connected,$(GRADE_1GHZ_SIGNED).def,$(CASES_DIR)/checks_spares_connected/eco.def)
	$(call expect_failure,checks_spares_connected,$(GRADE_1GHZ_SPARES_CHECK) $(CASES_DIR)/checks_spares_connected/eco.def)

# the grade's layout, views and sign-off run, then its own checks; both always run
.PHONY: signoff-1ghz
signoff-1ghz: $(GRADE_1GHZ_GDS) views-1ghz $(GRADE_1GHZ_NETLIST) $(GRADE_1GHZ_SRAM_LIBERTY)
	@mkdir -p build
	@status=0; flock $(SIGNOFF_LOCK) signoff run $(GRADE_1GHZ_CONFIG) $(GRADE_1GHZ_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks-1ghz || status=1; \
	exit $$status

# picture of the grade's final layout for the README
.PHONY: layout-picture-1ghz
layout-picture-1ghz: runs/layout_1ghz.png

runs/layout_1ghz.png: $(GRADE_1GHZ_SIGNED).def scripts/layout_picture.tcl
	@mkdir -p $(GRADE_1GHZ_LOGS) $(GRADE_1GHZ_REPORTS)
	PICTURE_DEF=$(GRADE_1GHZ_SIGNED).def PICTURE=$(abspath $(GRADE_1GHZ_REPORTS))/layout_full.png QT_QPA_PLATFORM=offscreen \
	  $(VIEW) -exit -no_splash scripts/layout_picture.tcl > $(GRADE_1GHZ_LOGS)/layout_picture.log 2>&1 \
	  || { tail -5 $(GRADE_1GHZ_LOGS)/layout_picture.log; exit 1; }
	convert $(GRADE_1GHZ_REPORTS)/layout_full.png -resize 720x -colors 64 $@
	@test -s $@

# the grade's layout repeats exactly at the pinned thread count: netlist, placement and wiring of
# the ECO stage against the digests recorded from run r30
GRADE_1GHZ_DIGEST := flow/grade_1ghz.digest

.PHONY: grade-1ghz-digest
grade-1ghz-digest: $(GRADE_1GHZ_SIGNED).def
	@set -o pipefail; python3 scripts/layout_digest.py $< --expect $(GRADE_1GHZ_DIGEST) | tee $(GRADE_1GHZ_REPORTS)/digest.txt
