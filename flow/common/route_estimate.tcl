source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PCE_STAGE).odb $::env(PCE_STAGE).sdc

# a trial global route on the placed database, to read congestion before the tree is built
source $::env(FASTROUTE_TCL)
set iterations [expr {[info exists ::env(PCE_GRT_ITERATIONS)] ? $::env(PCE_GRT_ITERATIONS) : 50}]
# The clock has no tree yet, and its one net of 3,590 pins wrapped an edge's usage to 65,535 over
# u_bank1 (GRT-0228, pimento_pce_place_8), so nets of more than 1,000 pins are left out.
global_route -congestion_report_file $::env(PCE_REPORT_DIR)/congestion_$::env(PCE_STAGE).rpt -allow_congestion -verbose \
  -congestion_iterations $iterations -skip_large_fanout_nets 1000

if {[info exists ::env(PCE_GRT_REPORT_TCL)]} {
  source $::env(PCE_GRT_REPORT_TCL)
}
if {[info exists ::env(PCE_CONGESTION_IMAGE)]} {
  save_image -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(PCE_CONGESTION_IMAGE)
}
