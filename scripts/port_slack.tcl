# Worst slack of a level's paths that start or end at each group of its ports, in one mode at one
# corner: setup at slow, hold at fast.
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set design [expr {[info exists ::env(PORT_DESIGN)] ? $::env(PORT_DESIGN) : "pce_bank"}]
set check [expr {$corner eq "slow" ? "max" : "min"}]

proc fail {message} {
  puts "port_slack: FAIL $::corner $::mode: $message"
  exit 1
}

if {$design ni {pce_bank pimento_pce}} {
  fail "no design $design"
}

foreach name {PORT_NETLIST PORT_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name can't be read"
  }
}

# liberty
suppress_msg 1212
source [file join [file dirname [info script]] asap7_liberty.tcl]
read_asap7_liberty $corner

# the partition's timing view at this corner, for the top
if {$design eq "pimento_pce"} {
  if {![info exists ::env(PORT_BLOCK_LIBERTY)] || ![file readable $::env(PORT_BLOCK_LIBERTY)]} {
    fail "PORT_BLOCK_LIBERTY can't be read"
  }
  read_liberty $::env(PORT_BLOCK_LIBERTY)
}

read_verilog $::env(PORT_NETLIST)
if {![file readable constraints/${design}_$mode.sdc]} {
  fail "no constraints for mode $mode; run from the project's root"
}
if {![link_design $design]} {
  fail "$design did not link"
}
read_spef $::env(PORT_SPEF)

set groups [dict get {
  pce_bank {
    request {from {req_valid* req_key* req_index* req_slot*}}
    reset {from rst_n}
    return {to ret_*}
    credit {to req_credit*}
    bist_start {from test_bist_start}
    bist_result {to {test_bist_done test_bist_fail*}}
  }
  pimento_pce {
    reset {from rst_n}
    key {from {key_valid* key_data*}}
    credit {to key_credit*}
    result {to {res_valid* res_data*}}
    ready {from res_ready*}
    test_in {from {test_mode test_scan_enable test_bist_mode test_bist_start test_scan_in*}}
    test_out {to {test_scan_out* test_bist_done test_bist_fail*}}
  }
} $design]

# The port delays count from the registers' mean clock arrival, which the constraints measure as
# they are read, so the clock is marked as built before they are.
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc

foreach {group spec} $groups {
  lassign $spec direction patterns
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    fail "no port matches $patterns"
  }
  set paths [find_timing_paths -$direction $ports -path_delay $check -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set slack [format %.1f [get_property $path slack]]
    set endpoint [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts "port_slack: $corner $mode $check $group $slack $start -> $endpoint"
  } else {
    puts "port_slack: $corner $mode $check $group none"
  }
}
