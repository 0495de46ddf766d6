source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The flow's own step routes again incrementally after power recovery, and that route stops on
# any overflow. This one keeps the first route with its overflow, so that detailed routing can
# take the remaining congestion and list what it cannot clear.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations $::env(PCE_GRT_ITERATIONS) -congestion_report_iter_step 5 -verbose -allow_congestion
if {[info exists ::env(PCE_GRT_REPORT_TCL)]} {
  source $::env(PCE_GRT_REPORT_TCL)
}

# Repair with the global route's parasitics (slew and capacitance, and setup where asked), each
# step followed by an incremental route that keeps its overflow. Without it the routed top had
# wires that detoured through the spine with no buffer: the return registers' valid bits reached
# the rule cache through 500 ps of wire at sign-off (pimento_pce_route_4). Hold repair stays with the tree stage,
# where its budget was spent.
if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
  set ::clock_tree_built 1
  source $::env(PCE_FLOW_SDC)
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(PCE_COMMON)/held_nets.tcl
  set held {}
  if {[info exists ::env(PCE_KEEP_MACRO_READ_DATA)]} {
    set held [pce_hold_read_data $::env(PCE_KEEP_MACRO_READ_DATA)]
    utl::info FLW 873 "global route: [llength $held] macro read-data nets held from repair"
  }
  estimate_parasitics -global_routing
  report_worst_slack -max
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

  # Setup repair runs only when given its arguments. On pimento_pce_route_4's tree it took the
  # worst slack from -611.6 to -549.0 ps in its first 50 iterations and then held it there for
  # 1,150 more (54 min), on a reorder buffer's clock gate enable.
  if {[info exists ::env(PCE_GRT_SETUP_ARGS)] && $::env(PCE_GRT_SETUP_ARGS) ne ""} {
    estimate_parasitics -global_routing
    report_worst_slack -max
    repair_timing_helper -setup {*}$::env(PCE_GRT_SETUP_ARGS)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  }
  pce_release $held
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance
}

# Detailed routing takes its layer range from the block, which the range of fastroute.tcl left
# at M8, and it wired 365 um on M8 (pimento_pce_route_3). The range goes back to the flow's.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
