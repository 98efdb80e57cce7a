SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
VIEW := openroad
PNR_HOOKS := tools/hooks
TOOL_THREADS ?= 8

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE AO OA INVBUF,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SS_LIBERTY += $(KIT_LIB_DIR)/fakeregfile_32x46.lib

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/shikra_iq.synth.v
SYNTH_SDC := constraints/func.sdc
SCAN_OUTPUTS := scan_out

# content stamps: a stage is redone when the digest of its inputs changes
define stamp
	@mkdir -p $(dir $(1))
	@{ $(2); sha256sum $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth equiv equiv-synth equiv-eco FORCE

# synthesis of the RTL into a folder; $(1): folder, $(2): core period in ns, or empty for the
# constraints' own (release 1.2). The period goes into the stamp, so a new period reruns it.
define synthesis
$(1)/inputs.sha256: FORCE
	$$(call stamp,$$@,$(SYNTH) --version$(if $(2),; echo CORE_PERIOD_NS=$(2)),tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc) $(SS_LIBERTY))

$(1)/shikra_iq.synth.v: $(1)/inputs.sha256
	@echo "synthesis: $(1)/synth.log"
	@rm -rf $(1)/stages $(1)/hints
	@$(if $(2),CORE_PERIOD_NS=$(2) )SYNTH_LIBERTY="$(SS_LIBERTY)" SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH) tools/synth.tcl $(1) $(SYNTH_SDC) $(RTL_FILES) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	@cat $(1)/reports/summary.txt
endef

synth: $(SYNTH_NETLIST)

$(eval $(call synthesis,$(SYNTH_DIR),))

# The period that synthesis applied is read from its closing note, because a constraint line
# that it cannot run is only a warning. $(1): folder, $(2): core period in ns
synthesis_period = period=$$(awk 'BEGIN { printf "%d", $(2) * 1000 }'); grep -E 'FLOW-04[0-2]' $(1)/synth.log; \
  grep -q "FLOW-040.* clock of $$period ps" $(1)/synth.log \
  || { echo "synthesis did not apply the core period of $$period ps" >&2; exit 1; }

# equivalence of a netlist with the RTL, in functional mode, without the scan outputs
# $(1): folder under EQUIV_DIR, $(2): variable that names the netlist, $(3): register renames for the
# netlist copy, if any
EQUIV_DIR := $(SYNTH_DIR)
CLOCK_SELECTS := u_core_clock_control.u_clock_or u_fabric_clock_control.u_clock_or

define equivalence
$(EQUIV_DIR)/$(1)/inputs.sha256: $(SYNTH_NETLIST) $($(2)) FORCE
	@test -n "$$($(2))" || { echo "$(2) must name the netlist to prove" >&2; exit 1; }
	$$(call stamp,$$@,$(EQUIV) --version,tools/equiv_job.tcl tools/equiv_job.yaml $$($(2)) $(SYNTH_NETLIST) $(RTL_FILES) $(3))

$(EQUIV_DIR)/$(1)/passed: $(EQUIV_DIR)/$(1)/inputs.sha256
	@echo "equivalence of $$($(2)) with the RTL: $(EQUIV_DIR)/$(1)/run.log"
	@rm -rf $(EQUIV_DIR)/$(1)/in $(EQUIV_DIR)/$(1)/job.yaml $$@
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	@$(SYNTH) ref --top shikra_iq $(addprefix --lib ,$(SS_LIBERTY)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --findings $(EQUIV_DIR)/$(1)/in/findings.txt -o $(EQUIV_DIR)/$(1)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	@cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/$(1)/in/hints
	@EQUIV_RENAMES=$(3) tclsh tools/equiv_job.tcl $(EQUIV_DIR)/$(1) $$($(2)) "$(SCAN_OUTPUTS)" "$(CLOCK_SELECTS)" $(TOOL_THREADS) $(SS_LIBERTY)
	@cd $$$$(realpath $(EQUIV_DIR)/$(1)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  tail -2 run.log; test $$$$status -eq 0 || { echo "$(1): $(EQUIV) exit $$$$status, $$$$(grep -o 'Verdict: [^;]*' run.log | tail -1)" >&2; exit 1; }
	@touch $$@
endef

# the scan-stitched netlist of the placement stage, set by the flow
$(eval $(call equivalence,equiv,PLACED_NETLIST))
equiv: $(EQUIV_DIR)/equiv/passed

# the synthesized netlist
$(eval $(call equivalence,equiv_synth,SYNTH_NETLIST))
equiv-synth: $(EQUIV_DIR)/equiv_synth/passed

# the layout netlist of the last ECO, set by the flow, with the names of registers whose reset an ECO took away
$(eval $(call equivalence,equiv_eco,ECO_NETLIST,$(ECO_EQUIV_RENAMES)))
equiv-eco: $(EQUIV_DIR)/equiv_eco/passed
