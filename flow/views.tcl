source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source scripts/clock_groups.tcl
source scripts/stage_checks.tcl

read_db $::env(RESULTS_DIR)/final.odb
set views $::env(VIEWS_DIR)

write_abstract_lef -bloat_occupied_layers $views/shikra_iq.lef

# functional constraints, with port budgets resolved against the built tree and the extracted wires
foreach scene {ss ff} {
  read_spef -corner $scene $::env(RESULTS_DIR)/final.spef
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc $views/shikra_iq.sdc
