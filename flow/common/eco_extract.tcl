source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PCE_ECO_STAGE).odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(PCE_FLOW_SDC)
set_propagated_clock [all_clocks]

# Extraction reorders the wiring of every net and drops the router's patch wires, so this session
# writes the parasitics and never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_$::env(PCE_ECO_LABEL).spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

utl::info FLW 880 [format "eco %s: setup %.1f ps, hold %.1f ps" $::env(PCE_ECO_LABEL) [worst_slack -max] [worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
