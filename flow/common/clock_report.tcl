# one corner a session, so that arrivals are that corner's alone
set corner $::env(PCE_CLOCK_CORNER)
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(PCE_STAGE).odb
read_sdc $::env(PCE_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/6_final.spef
if {$::env(PCE_STAGE) eq "6_final" && [file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF"} {
    utl::error FLW 861 "clock report: no arrival at [get_full_name $pin]"
  }
  return $value
}

# registers and latches of this level, macros and partitions apart
set blocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set blocks [[$inst getMaster] getName] 1
  }
}
set sinks {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction==input && is_clock"] {
  if {![dict exists $blocks [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks [arrival $pin]
  }
}
if {![llength $sinks]} {
  utl::error FLW 862 "clock report: no register clock pins"
}
set sinks [lsort -real $sinks]
set sum 0.0
foreach value $sinks {
  set sum [expr {$sum + $value}]
}
set mean [expr {$sum / [llength $sinks]}]
set first [lindex $sinks 0]
set last [lindex $sinks end]

set report [open $::env(REPORTS_DIR)/clock_$::env(PCE_STAGE)_$corner.txt w]
proc line {channel text} {
  puts $text
  puts $channel $text
}
line $report "clock $corner corner, $parasitics, stage $::env(PCE_STAGE)"
line $report [format "registers %d: insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
  [llength $sinks] $first $mean $last [expr {$last - $first}]]

# macros and partitions, against the registers' mean
set bank_insertion [expr {[info exists ::env(PCE_BANK_INSERTION)] ? $::env(PCE_BANK_INSERTION) : ""}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match -nocase *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set value [arrival $pin]
    set text [format "%s (%s) clock pin %.1f ps, %+.1f against the registers' mean" \
      [$inst getName] [[$inst getMaster] getName] $value [expr {$value - $mean}]]
    if {[[$inst getMaster] getName] eq "pce_bank" && $bank_insertion ne ""} {
      set text "$text; with the partition's own mean insertion of $bank_insertion ps its registers are at [format %+.1f [expr {$value + $bank_insertion - $mean}]]"
    }
    line $report $text
  }
}
close $report
