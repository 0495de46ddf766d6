# Setup and hold of every scan shift hop of one level at one corner. The timer drops the rising
# clock through an ICGx1 whose SE pin is constant, so with the shift mode's case analysis every
# register behind a clock gate has no clock and its hops go untimed. The mode's constraints are
# read here without the case analysis on test_mode and test_scan_enable, which leaves the gates'
# SE pins free, and only the hops' endpoints are reported. SCAN_KEEP_CASE keeps the lines, to show
# the endpoints that the mode's own constraints leave without a clock.
set design $::env(SCAN_DESIGN)
set corner $::env(SCAN_CORNER)

proc fail {message} {
  puts "scan_timing: FAIL $::design $::corner: $message"
  exit 1
}

if {$design ni {pce_bank pimento_pce}} {
  fail "no design $design"
}
foreach name {SCAN_NETLIST SCAN_SPEF SCAN_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {SCAN_NETLIST SCAN_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name can't be read"
  }
}

# liberty
suppress_msg 1212
source [file join [file dirname [info script]] asap7_liberty.tcl]
read_asap7_liberty $corner
if {$design eq "pimento_pce"} {
  if {![info exists ::env(SCAN_BLOCK_LIBERTY)] || ![file readable $::env(SCAN_BLOCK_LIBERTY)]} {
    fail "SCAN_BLOCK_LIBERTY can't be read"
  }
  read_liberty $::env(SCAN_BLOCK_LIBERTY)
}

read_verilog $::env(SCAN_NETLIST)
if {![link_design $design]} {
  fail "$design did not link"
}
read_spef $::env(SCAN_SPEF)

# the shift mode's constraints without the two case analysis lines
set sdc constraints/${design}_shift.sdc
if {![file readable $sdc]} {
  fail "$sdc can't be read; run from the project's root"
}
set kept {}
set dropped 0
foreach line [split [read [open $sdc]] "\n"] {
  if {[regexp {^set_case_analysis 1 \[get_ports (test_mode|test_scan_enable)\]$} $line]} {
    incr dropped
    if {[info exists ::env(SCAN_KEEP_CASE)]} {
      lappend kept $line
    }
  } else {
    lappend kept $line
  }
}
if {$dropped != 2} {
  fail "$sdc holds $dropped of the two case analysis lines on test_mode and test_scan_enable"
}
file mkdir $::env(SCAN_OUT)
set free [file join $::env(SCAN_OUT) ${design}_shift_free_$corner.sdc]
set out [open $free w]
puts $out [join $kept "\n"]
close $out
set ::clock_tree_built 1
read_sdc $free
if {[info exists ::env(SCAN_EXTRA_SDC)]} {
  read_sdc $::env(SCAN_EXTRA_SDC)
}

# hop endpoints: scan inputs of the scan flops, lockup latches, partition scan inputs and the
# level's scan outputs
set endpoints {}
foreach cell [get_cells -quiet * -filter "ref_name =~ SDF*"] {
  lappend endpoints [get_pins [get_full_name $cell]/SI]
}
set flops [llength $endpoints]
foreach cell [get_cells -quiet scan_lockup_*] {
  lappend endpoints [get_pins [get_full_name $cell]/D]
}
set latches [expr {[llength $endpoints] - $flops}]
set blocks [get_pins -quiet {u_bank*/test_scan_in[*]}]
set endpoints [concat $endpoints $blocks]
if {!$flops} {
  fail "no scan flop"
}

set check [expr {$corner eq "slow" ? "max" : "min"}]
set outputs [get_ports -quiet {test_scan_out[*]}]
set endpoints [concat $endpoints $outputs]
set unclocked 0
set failing 0
set worst 1e30
set worst_end ""
foreach end $endpoints {
  set slack [get_property $end slack_$check]
  if {![string is double -strict $slack] || $slack > 1e29} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "scan_timing: no clocked path to [get_full_name $end]"
    }
    continue
  }
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_end $end
  }
}

puts [format "scan_timing: %s %s %s: %d endpoints (%d flops, %d lockup latches, %d partition pins, %d outputs), worst %.1f ps at %s, %d failing, %d without a clocked path" \
  $design $corner $check [llength $endpoints] $flops $latches [llength $blocks] [llength $outputs] $worst \
  [expr {$worst_end eq "" ? "none" : [get_full_name $worst_end]}] $failing $unclocked]
if {$worst_end ne ""} {
  report_checks -to $worst_end -path_delay $check -format full_clock_expanded -digits 1
}
if {$unclocked || $failing} {
  puts "scan_timing: FAIL $design $corner"
  exit 1
}
puts "scan_timing: PASS $design $corner"
