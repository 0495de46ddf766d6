# Second detailed route of the ECO stage, run when its first pass left violations against the
# fixed wiring of held nets. Every net keeps its wiring and has the guides of the ECO stage's
# incremental global route, so that search and repair may move held nets as well as new ones.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set block [ord::get_db_block]

read_guides $::env(RESULTS_DIR)/5_4_eco.guide
source [file join [file dirname [info script]] pin_access.tcl]
clear_pin_access $block

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_repair_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {[detailed_route_num_drvs] > 0} {
  utl::error FLW 885 "eco: detailed routing ended with [detailed_route_num_drvs] violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
