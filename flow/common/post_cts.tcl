set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port budgets count from the mean clock arrival, which exists only once the tree is built
set ::clock_tree_built 1
source $::env(PCE_FLOW_SDC)
estimate_parasitics -placement

# nets of the ungated register tree, walked down from the clock port through buffers
proc ungated_tree {block port} {
  set term [$block findBTerm $port]
  if {$term == "NULL" || [$term getNet] == "NULL"} {
    utl::error FLW 854 "clock tree: no net on port $port"
  }
  set nets {}
  set queue [list [$term getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|CLKBUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output != "NULL" && [$output getNet] != "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# the registers that launch into a macro, through the test mux and any repair buffers
proc launchers {inst} {
  set found {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net [lsort -unique $frontier] {
      set source [driver $net]
      if {$source == "NULL"} {
        continue
      }
      set cell [$source getInst]
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      if {[$cell findITerm CLK] != "NULL"} {
        lappend found $cell
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] != "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# Feeds a clock pin from a net through buffers added one at a time, while the pin's re-estimated
# arrival (the measure command) approaches the target, and keeps the best count. A pin that had
# a net keeps it when no count does better.
proc feed_chain {sink feed target x y master prefix measure limit} {
  set block [ord::get_db_block]
  set original [$sink getNet]
  set best [list 1e9 0]
  if {$original != "NULL"} {
    set best [list [expr {abs([{*}$measure] - $target)}] 0]
  }
  set stages {}
  for {set stage 1} {$stage <= $limit} {incr stage} {
    set buffer [odb::dbInst_create $block $master "${prefix}_$stage"]
    set net [odb::dbNet_create $block "[string map {clkbuf clknet} $prefix]_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend stages [list $buffer $net]
    $sink disconnect
    $sink connect $net
    estimate_parasitics -placement
    set now [{*}$measure]
    if {abs($now - $target) < [lindex $best 0]} {
      set best [list [expr {abs($now - $target)}] $stage]
    }
    if {$now > $target} {
      break
    }
    set feed $net
  }
  set keep [lindex $best 1]
  $sink disconnect
  if {$keep == 0} {
    $sink connect $original
  } else {
    $sink connect [lindex $stages [expr {$keep - 1}] 1]
  }
  foreach entry [lrange $stages $keep end] {
    odb::dbInst_destroy [lindex $entry 0]
    odb::dbNet_destroy [lindex $entry 1]
  }
  estimate_parasitics -placement
  return $keep
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

if {[info exists ::env(PCE_CTS_LATE_LIMIT)]} {
  source $::env(PCE_COMMON)/clock_balance.tcl
}

# Each detached macro clock pin gets a buffer of its own, fed from the ungated tree at the point
# whose arrival puts the macro about a lead ahead of the mean of its launching registers. Macro
# inputs need 50 ps of hold, and their launchers sit on gated branches that the builder balances
# only coarsely, so matching the leaf alone left hundreds of picoseconds of hold to buffer.
set lead $::env(PCE_CTS_MACRO_LEAD)
set taps {}
foreach net [ungated_tree $block clk] {
  set source [driver $net]
  if {$source == "NULL"} {
    continue
  }
  set pin [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]
  lassign [[$source getInst] getLocation] x y
  lappend taps [list $net $x $y [get_property $pin arrival_max_rise]]
}
set buffer_master [[ord::get_db] findMaster $::env(PCE_CTS_MACRO_BUFFER)]
set count 0
foreach entry $::pce_detached {
  lassign $entry inst pin old
  if {[[$inst getMaster] getName] eq "pce_bank"} {
    continue
  }
  set registers [launchers $inst]
  if {![llength $registers]} {
    utl::error FLW 853 "clock tree: no launching registers found for [$inst getName]"
  }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [clock_arrival $register]}]
  }
  set target [expr {$sum / [llength $registers] - $lead}]

  set box [[$inst findITerm $pin] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    # about 1 ps a micron of clock wire and 20 ps for the buffer
    set estimate [expr {$arrival + 20.0 + $distance}]
    # taps beyond 40 um count as if late by the rest of the distance again
    set cost [expr {abs($estimate - $target) + max(0.0, $distance - 40.0) * 2.0}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $estimate $distance]
    }
  }
  lassign $best cost net estimate distance

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$count"]
  set out [odb::dbNet_create $block "clknet_macro_$count"]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  [$inst findITerm $pin] connect $out
  set outline [$inst getBBox]
  if {$px - [$outline xMin] < [$outline xMax] - $px} {
    set bx [expr {[$outline xMin] - 3 * $dbu}]
  } else {
    set bx [expr {[$outline xMax] + 3 * $dbu}]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  incr count
  utl::info FLW 852 [format "clock tree: %s/%s from %s, %d launchers at %.1f ps mean, macro about %.1f ps (target %.1f), %.1f um" \
    [$inst getName] $pin [$net getName] [llength $registers] [expr {$target + $lead}] $estimate $target $distance]
}

# Each partition's clock pin is fed from the ungated tap nearest it that is early enough, through
# buffers, so that the partition's registers, at its own mean insertion (its clock report at the
# same corner), land on the mean of this level's registers.
set banks {}
foreach entry $::pce_detached {
  if {[[[lindex $entry 0] getMaster] getName] eq "pce_bank"} {
    lappend banks $entry
  }
}
if {[llength $banks] && (![info exists ::env(PCE_BANK_INSERTION)] || $::env(PCE_BANK_INSERTION) eq "")} {
  utl::error FLW 863 "clock tree: [llength $banks] partition clock pins detached, but no partition insertion given"
}
if {[llength $banks]} {
  set sum 0.0
  set registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp {^(ICG|DLL|DHL)} [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock != "NULL" && [$clock getNet] != "NULL"} {
      set sum [expr {$sum + [pin_arrival $clock]}]
      incr registers
    }
  }
  set mean [expr {$sum / $registers}]
  set target [expr {$mean - $::env(PCE_BANK_INSERTION)}]
  foreach entry $banks {
    lassign $entry inst pin old
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set px [expr {[[$inst getBBox] xMin] - 3 * $dbu}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    # the three taps whose estimate, about 0.5 ps a micron of wire, comes nearest the target are
    # each tried with one buffer, and the chain starts from the one that arrives nearest it
    set ranked {}
    foreach tap $taps {
      lassign $tap net x y arrival
      if {$arrival + 20.0 > $target} {
        continue
      }
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      lappend ranked [list [expr {abs($arrival + 20.0 + 0.5 * $distance - $target)}] $net]
    }
    if {![llength $ranked]} {
      utl::error FLW 864 "clock tree: no tap of the tree arrives before [format %.1f $target] ps for [$inst getName]"
    }
    set nearest ""
    foreach tap [lrange [lsort -real -index 0 $ranked] 0 2] {
      set net [lindex $tap 1]
      set trial [odb::dbInst_create $block $buffer_master "clkbuf_bank_trial"]
      [$trial findITerm A] connect $net
      $trial setLocation $px $py
      $trial setPlacementStatus PLACED
      set trial_net [odb::dbNet_create $block "clknet_bank_trial"]
      $trial_net setSigType CLOCK
      [$trial findITerm Y] connect $trial_net
      $iterm connect $trial_net
      estimate_parasitics -placement
      set error [expr {abs([pin_arrival $iterm] - $target)}]
      $iterm disconnect
      odb::dbInst_destroy $trial
      odb::dbNet_destroy $trial_net
      if {$nearest eq "" || $error < [lindex $nearest 0]} {
        set nearest [list $error $net]
      }
    }
    set stages [feed_chain $iterm [lindex $nearest 1] $target $px $py $buffer_master "clkbuf_bank_$count" [list pin_arrival $iterm] 8]
    incr count
    utl::info FLW 865 [format "clock tree: %s/%s from %s through %d buffers at %.1f ps (target %.1f, the registers' mean %.1f less the partition's %.1f)" \
      [$inst getName] $pin [[lindex $nearest 1] getName] $stages [pin_arrival $iterm] $target $mean $::env(PCE_BANK_INSERTION)]
  }
}
detailed_placement
estimate_parasitics -placement

# Each macro input wants 50 ps of hold, and the input ports are budgeted from the mean clock
# arrival, so hold repair needs more buffers than the stock fifth of the instance count. The
# kit's delay cells, barred with the other weak cells, hold more delay for their area.
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

set held {}
if {[info exists ::env(PCE_KEEP_MACRO_READ_DATA)]} {
  source $::env(PCE_COMMON)/held_nets.tcl
  set held [pce_hold_read_data $::env(PCE_KEEP_MACRO_READ_DATA)]
  utl::info FLW 872 "clock tree: [llength $held] macro read-data nets held from hold repair"
}

# Slew and capacitance repair of the nets that the tree and the clock gates' clones changed: with
# none after the tree, an enable net of the cache's gates reached 90 fF and 1.67 ns of slew at
# sign-off (pimento_pce_route_3).
if {[info exists ::env(PCE_CTS_REPAIR_DESIGN)] && $::env(PCE_CTS_REPAIR_DESIGN)} {
  repair_design_helper
  detailed_placement
  estimate_parasitics -placement
}

# Setup repair against the built tree, bounded in iterations because it stalls on the clock
# gates' enables, which the tree clocks before their launching registers.
if {[info exists ::env(PCE_CTS_SETUP_ARGS)] && $::env(PCE_CTS_SETUP_ARGS) ne ""} {
  repair_timing_helper -setup {*}$::env(PCE_CTS_SETUP_ARGS)
  detailed_placement
  estimate_parasitics -placement
}

set repair_args [expr {[info exists ::env(PCE_CTS_REPAIR_ARGS)] ? $::env(PCE_CTS_REPAIR_ARGS) : ""}]
repair_timing_helper {*}$repair_args -max_buffer_percent 45
foreach net $held {
  $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose
global_connect
