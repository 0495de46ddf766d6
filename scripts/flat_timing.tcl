set started [clock milliseconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set parasitics [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "spef"}]
file mkdir $reports
file delete $reports/summary.txt $reports/paths.txt $reports/review_paths.rpt

proc fail {message} {
  puts "flat_timing: FAIL $::mode $::corner: $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    fail "$name: $::env($name) can't be read"
  }
  return $::env($name)
}

if {$mode ni {func shift bist}} {
  fail "no mode $mode"
}
set sdc constraints/pimento_pce_$mode.sdc
if {![file readable $sdc]} {
  fail "$sdc can't be read; run from the project's root"
}

# inputs
set top_netlist [input_file FLAT_TOP_NETLIST]
set bank_netlist [input_file FLAT_BANK_NETLIST]
if {$parasitics eq "spef"} {
  set top_spef [input_file FLAT_TOP_SPEF]
  set bank_spef [input_file FLAT_BANK_SPEF]
} elseif {$parasitics ne "none"} {
  fail "FLAT_PARASITICS is $parasitics, not spef or none"
}

# liberty
suppress_msg 1212
source [file join [file dirname [info script]] asap7_liberty.tcl]
read_asap7_liberty $corner

# netlists
read_verilog $bank_netlist
read_verilog $top_netlist
if {![link_design pimento_pce]} {
  fail "pimento_pce did not link"
}

# The banks must link to the bank's netlist. A Liberty view of pce_bank would turn them into macros.
if {[get_lib_cells -quiet */pce_bank] ne ""} {
  fail "a Liberty view of pce_bank is loaded"
}
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
foreach bank $banks {
  set cell [get_cells -quiet $bank]
  if {$cell eq "" || [get_property $cell ref_name] ne "pce_bank" || ![get_property $cell is_hierarchical]} {
    fail "$bank is not a linked instance of the module pce_bank"
  }
}
set bank_cells [llength [get_cells u_bank0/*]]
if {$bank_cells == 0} {
  fail "u_bank0 holds no cells"
}
puts "flat_timing: linked pimento_pce from $top_netlist and pce_bank from $bank_netlist, $bank_cells instances in each bank"

# parasitics
if {$parasitics eq "none"} {
  set note "no parasitics: wire delays are zero and clocks ideal, for development on a placed database only"
  puts "flat_timing: note: $note"
} else {
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
  set note "parasitics from $top_spef, and from $bank_spef for each bank"

  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set handle [open $reports/annotation.rpt]
  set annotation [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no count of unannotated drivers in $reports/annotation.rpt"
  }

  # The tree's dummy loads (clkload*) drive no net, so they have nothing to annotate.
  set floating 0
  foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Found *" $pin]} {
      continue
    }
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      fail "annotation report names $pin, which is not a pin"
    }
    if {[get_nets -quiet -of_objects $object] in {"" NULL}} {
      incr floating
    }
  }
  set unannotated [expr {$unannotated - $floating}]
  if {$unannotated > 0 || $partial > 0} {
    fail "$unannotated drivers of a net without parasitics and $partial partly without, see $reports/annotation.rpt"
  }
  puts "flat_timing: every driver of a net annotated ($floating outputs drive no net)"

  # the SDC propagates the built tree and measures the port budgets from it
  set ::clock_tree_built 1
}

# constraints
source $sdc
if {$parasitics eq "spef"} {
  set_propagated_clock [all_clocks]
}

# The bank's own SDC derates its SRAMs, whose views are typical only. The top's SDC sees the bank
# as a macro and derates only the reorder register files, so the bank's rule is repeated here.
set fakerams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $fakerams
set_timing_derate -cell_delay -late 1.10 $fakerams

# overall slack
proc figures {side} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    fail "no constrained $side path"
  }
  list [sta::time_sta_ui $worst] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]
}
lassign [figures max] setup_wns setup_tns setup_count
lassign [figures min] hold_wns hold_tns hold_count

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $reports/setup.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $reports/hold.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $reports/hold.rpt

# design-review paths
# DR-1 runs from the request registers through req_* into the way input registers, and DR-2 from
# the read and hit registers through ret_* into the top's return registers.
set crossings [dict create \
  DR-1 [get_pins -quiet {u_bank?/req_valid[*] u_bank?/req_key[*] u_bank?/req_index[*] u_bank?/req_slot[*]}] \
  DR-2 [get_pins -quiet u_bank?/ret_*]]
set review {}
dict for {name pins} $crossings {
  if {[llength $pins] == 0} {
    fail "$name: no boundary pins found"
  }
  foreach side {max min} {
    set path_end [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
      dict set review $name $side {none "" "" ""}
      continue
    }
    set slack [get_property $path_end slack]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set endpoint [get_full_name [get_property $path_end endpoint]]

    # A path lists leaf pins only, so the crossing is named by the bank's net where the path enters or leaves.
    set boundary ""
    set was_inside ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set inside [string match u_bank?/* [get_full_name $pin]]
      if {$was_inside ne "" && $inside != $was_inside} {
        set boundary [get_full_name [get_nets -of_objects [expr {$inside ? $pin : $previous}]]]
      }
      set was_inside $inside
      set previous $pin
    }
    dict set review $name $side [list $slack $startpoint $boundary $endpoint]
    report_checks -through $pins -path_delay $side -fields {slew cap fanout} -digits 1 >> $reports/review_paths.rpt
  }
}

# verdict
set verdict PASS
if {$setup_wns < 0 || $hold_wns < 0} {
  set verdict FAIL
}
dict for {name sides} $review {
  dict for {side path} $sides {
    if {[lindex $path 0] eq "none" && $mode eq "func"} {
      set verdict FAIL
    }
  }
}
if {$parasitics eq "none"} {
  set verdict "$verdict, no parasitics"
}
set passed [string match PASS* $verdict]

# summary
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
proc slack_of {review name side} {
  set slack [lindex [dict get $review $name $side] 0]
  expr {$slack eq "none" ? "none" : [format %.1f $slack]}
}
set handle [open $reports/summary.txt w]
foreach channel [list stdout $handle] {
  puts $channel [format "%-5s %-4s | %7.1f %9.1f %5d | %7.1f %9.1f %5d | %7s %7s | %7s %7s | %5.0f | %s" \
    $mode $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count \
    [slack_of $review DR-1 max] [slack_of $review DR-1 min] [slack_of $review DR-2 max] [slack_of $review DR-2 min] \
    $seconds $verdict]
}
close $handle
set handle [open $reports/paths.txt w]
foreach channel [list stdout $handle] {
  dict for {name sides} $review {
    dict for {side path} $sides {
      lassign $path slack startpoint boundary endpoint
      puts $channel "$mode $corner $name [expr {$side eq "max" ? "setup" : "hold"}] [slack_of $review $name $side] ps: $startpoint, $boundary, $endpoint"
    }
  }
  puts $channel "$mode $corner $note"
}
close $handle
puts "flat_timing: $verdict $mode $corner in $seconds s"
exit [expr {$passed ? 0 : 1}]
