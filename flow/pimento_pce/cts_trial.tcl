# Trial of the register tree on the placed top, with no repair and the macros left detached: the
# stock builder, optionally with the clock net's sinks split first into bands of the spine and the
# east column, each fed by a buffer at its sinks' centre (PCE_CTS_TRIAL_BANDS). It reports the
# registers' clock arrival at SS on placement estimates, overall and by 50 um of height.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PCE_COMMON)/pre_cts.tcl
source $::env(PCE_TOP)/geometry.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set variant $::env(PCE_CTS_TRIAL)
set clk [[$block findBTerm clk] getNet]

proc regional_split {block clk bands} {
  set dbu [$block getDbUnitsPerMicron]
  dict with ::floorplan {}
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set groups [dict create]
  foreach iterm [$clk getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]; set y [expr {$y / double($dbu)}]
    if {$x >= $east_left} {
      set key east
    } else {
      set key [expr {min($bands - 1, int(($y - $core_bottom) / (($core_top - $core_bottom) / $bands)))}]
    }
    dict lappend groups $key [list $iterm $x $y]
  }
  dict for {key members} $groups {
    set sx 0.0; set sy 0.0
    foreach m $members { set sx [expr {$sx + [lindex $m 1]}]; set sy [expr {$sy + [lindex $m 2]}] }
    set cx [expr {$sx / [llength $members]}]; set cy [expr {$sy / [llength $members]}]
    set buffer [odb::dbInst_create $block $master "clkbuf_region_$key"]
    set net [odb::dbNet_create $block "clknet_region_$key"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clk
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    $buffer setPlacementStatus PLACED
    foreach m $members { set it [lindex $m 0]; $it disconnect; $it connect $net }
    utl::info FLW 890 [format "region %s: %d sinks, buffer at (%.1f, %.1f)" $key [llength $members] $cx $cy]
  }
}

if {[info exists ::env(PCE_CTS_TRIAL_BANDS)]} {
  regional_split $block $clk $::env(PCE_CTS_TRIAL_BANDS)
}
set_dont_use $::env(DONT_USE_CELLS)
set args $::env(CTS_ARGS)
if {[info exists ::env(PCE_CTS_TRIAL_ARGS)]} { lappend args {*}$::env(PCE_CTS_TRIAL_ARGS) }
clock_tree_synthesis {*}$args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set values {}
set region_sum [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [regexp {^(ICG|DLL|DHL)} [$master getName]]} continue
  set c [$inst findITerm CLK]
  if {$c == "NULL" || [$c getNet] == "NULL"} continue
  set a [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  lappend values $a
  lassign [$inst getLocation] x y
  set k [expr {int($y / $dbu / 50)}]
  dict lappend region_sum $k $a
}
set n [llength $values]
set mean [expr {[tcl::mathop::+ {*}$values] / $n}]
set sorted [lsort -real $values]
puts [format "trial %s registers %d min %.1f mean %.1f max %.1f skew %.1f p1 %.1f p99 %.1f" $variant $n [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end]-[lindex $sorted 0]}] [lindex $sorted [expr {$n/100}]] [lindex $sorted [expr {$n*99/100}]]]
foreach k [lsort -integer [dict keys $region_sum]] {
  set v [dict get $region_sum $k]
  puts [format "trial band y %3d-%3d: %5d registers mean %.1f min %.1f max %.1f" [expr $k*50] [expr $k*50+50] [llength $v] [expr {[tcl::mathop::+ {*}$v] / [llength $v]}] [tcl::mathfunc::min {*}$v] [tcl::mathfunc::max {*}$v]]
}
report_worst_slack -max
report_tns
report_worst_slack -min
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gates [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
puts [format "trial gates %d mean %.1f" [llength $gates] [expr {[tcl::mathop::+ {*}$gates] / [llength $gates]}]]
orfs_write_db $::env(RESULTS_DIR)/4_trial_$variant.odb
