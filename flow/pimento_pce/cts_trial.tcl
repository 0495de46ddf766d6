# Trial of the register tree on the placed top, with no repair and the macros left detached: the
# stock builder, optionally with the clock net's sinks split first into bands of the spine and the
# east column, each fed by a buffer at its sinks' centre (PCE_CTS_BANDS, clock_bands.tcl), and
# optionally a trunk of buffers to the bands (PCE_CTS_TRIAL_TRUNK). It reports the
# registers' clock arrival at SS on placement estimates, overall and by 50 um of height.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PCE_COMMON)/pre_cts.tcl
source $::env(PCE_TOP)/geometry.tcl
if {![info exists ::band_buffers]} {
  source $::env(PCE_TOP)/clock_bands.tcl
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set variant $::env(PCE_CTS_TRIAL)
set clk [[$block findBTerm clk] getNet]

# A trunk of buffers, halving the spine's bands at each level at the middle of their centres, so
# that every band's buffer lies the same number of buffers and about the same wire from the root
# beside the clock pin; the east column's buffer is fed from the root through a buffer every 50 um.
proc trunk_node {block parent members x level} {
  set dbu [$block getDbUnitsPerMicron]
  if {[llength $members] == 1} {
    [[lindex $members 0 1] findITerm A] disconnect
    [[lindex $members 0 1] findITerm A] connect $parent
    return
  }
  set half [expr {[llength $members] / 2}]
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
    set ys [lmap m $part {lindex $m 3}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [clock_buffer trunk_${level}_[incr ::trunk_count] $parent $x $y] buffer net
    trunk_node $block $net $part $x [expr {$level + 1}]
  }
}

set ::trunk_count 0
if {[info exists ::env(PCE_CTS_TRIAL_TRUNK)]} {
  dict with ::floorplan {}
  set x [expr {($core_left + $bank_x) / 2}]
  lassign [clock_buffer trunk_root $clk $x $middle] root root_net
  set spine [lsort -real -index 3 [lsearch -all -inline -not -index 0 $::band_buffers east]]
  trunk_node $block $root_net $spine $x 1
  foreach east [lsearch -all -inline -index 0 $::band_buffers east] {
    set feed $root_net
    set ex [lindex $east 2]
    for {set step 1} {$x + 50 * $step < $ex} {incr step} {
      lassign [clock_buffer trunk_east_$step $feed [expr {$x + 50 * $step}] $middle] buffer feed
    }
    [[lindex $east 1] findITerm A] disconnect
    [[lindex $east 1] findITerm A] connect $feed
  }
  utl::info FLW 891 "trunk: $::trunk_count buffers over [llength $spine] bands of the spine"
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
