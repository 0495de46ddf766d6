source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
source $::env(PCE_FLOW_SDC)
set_propagated_clock [all_clocks]

# Each stage of the flow sets the cells kept out of use itself. Without this, repair_design took
# an HB1xp67 delay cell as the buffer of a 60 um wire, at 335 ps of slew once routed.
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics come from a session of their own (eco_extract.tcl), because extraction reorders
# every net's wiring in the database it reads and drops the router's patches. Placement estimates
# stand in for the nets that the repair adds or changes.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

# No repair may add a cell on a macro's read data or a second cell at a macro input, so the
# macros' signal nets are left as they are.
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "pce_bank"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
}
utl::info FLW 882 "eco: [llength $held] macro nets held"

# The incremental global route starts from the route stage's guides. The detailed router still
# takes up every net again (run pce_bank_eco_1), which keeps this stage out of make signoff.
remove_fillers
read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental

# cells as routed, to find what the repair changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# slew, capacitance and fanout first, then setup and hold. Hold keeps the margin that flat
# timing takes from the partition's own paths, not the placement stages' wider one.
repair_design_helper

# No buffer is removed: the net that a removal merges stopped the incremental global route
# (GRT-0265, a segment that is neither a line nor a via).
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -setup
if {[info exists ::env(PCE_ECO_HOLD_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(PCE_ECO_HOLD_MARGIN)
}
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper -hold

# Only new and resized cells move: the rest are locked around legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach net $held {
  $net setDoNotTouch 0
}

# nets whose pins were added, resized or moved lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] == "NULL"} {
    incr removed
  }
}
utl::info FLW 881 "eco: [expr {[llength [$block getInsts]] - [dict size $before] + $removed}] cells added, $removed removed, [dict size $touched] nets rerouted"

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
