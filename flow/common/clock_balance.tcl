set limit $::env(PCE_CTS_LATE_LIMIT)
set reach [expr {int($::env(PCE_CTS_LEAF_REACH) * $dbu)}]

# the clock gate or port at the head of a branch, through buffers and inverters
proc branch_head {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set source [driver $net]
    if {$source == "NULL"} {
      return "port"
    }
    set inst [$source getInst]
    if {![regexp {^(BUF|CLKBUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return "deep"
}

proc sink_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The builder's buffers land in the channels between the macros, and a leaf can end up 40 um
# from its registers across a macro, which breaks the clock slew limit. Each leaf buffer is
# moved to the median of its registers and legalized there, and the builder's dummy loads on
# the leaf (buffers or inverters with no output net) move with it.
proc is_dummy_load {inst} {
  set output [$inst findITerm Y]
  return [expr {[regexp {^(BUF|CLKBUF|INV|CKINV)} [[$inst getMaster] getName]] && ($output == "NULL" || [$output getNet] == "NULL")}]
}

proc is_tree_buffer {inst} {
  return [expr {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]] && ![is_dummy_load $inst]}]
}

proc leaf_nets {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set source [driver $net]
    if {$source == "NULL" || ![is_tree_buffer [$source getInst]]} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[is_tree_buffer [$iterm getInst]]} {
          set sinks -1
          break
        }
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set placed 0
foreach net [leaf_nets $block] {
  set xs {}
  set ys {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        set xs {}
        break
      }
      if {[is_dummy_load [$iterm getInst]]} {
        lappend dummies [$iterm getInst]
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    continue
  }
  set buffer [[driver $net] getInst]
  lassign [$buffer getLocation] x y
  set mx [median $xs]
  set my [median $ys]
  if {abs($mx - $x) + abs($my - $y) > $reach} {
    foreach inst [concat [list $buffer] $dummies] {
      $inst setLocation $mx $my
      $inst setPlacementStatus PLACED
    }
    incr placed
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 871 "clock balance: $placed leaf buffers moved to their registers"

# Registers clocked later than the mean by more than the limit move to a leaf of the same gated
# branch that lies near them and arrives close to the mean. Port budgets count from the mean
# arrival, so a late capture register costs its input path that much hold.

# register clock pins and the leaves that drive them
set registers {}
set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [regexp {^(ICG|DLL|DHL)} [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock == "NULL" || [$clock getNet] == "NULL"} {
    continue
  }
  set arrival [sink_arrival $clock]
  lappend registers [list $inst $clock $arrival]
  dict lappend leaves [[$clock getNet] getName] $arrival
}
set sum 0.0
foreach register $registers {
  set sum [expr {$sum + [lindex $register 2]}]
}
set mean [expr {$sum / [llength $registers]}]

# leaves that arrive within half the limit of the mean, by branch
set targets [dict create]
dict for {name arrivals} $leaves {
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  set arrival [expr {$total / [llength $arrivals]}]
  if {abs($arrival - $mean) > $limit / 2.0} {
    continue
  }
  set net [$block findNet $name]
  set source [driver $net]
  if {$source == "NULL"} {
    continue
  }
  lassign [[$source getInst] getLocation] x y
  dict lappend targets [branch_head $net] [list $net $x $y $arrival]
}

set moved 0
set stranded 0
foreach register $registers {
  lassign $register inst clock arrival
  if {$arrival - $mean <= $limit} {
    continue
  }
  set head [branch_head [$clock getNet]]
  lassign [$inst getLocation] rx ry
  set best ""
  if {[dict exists $targets $head]} {
    foreach target [dict get $targets $head] {
      lassign $target net x y leaf_arrival
      set distance [expr {abs($x - $rx) + abs($y - $ry)}]
      if {$distance > $reach} {
        continue
      }
      set cost [expr {abs($leaf_arrival - $mean) + $distance / double($dbu)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
  }
  if {$best eq ""} {
    incr stranded
    continue
  }
  $clock disconnect
  $clock connect [lindex $best 1]
  incr moved
}
utl::info FLW 870 [format "clock balance: mean %.1f ps, %d registers later than %.0f ps past it moved to nearer leaves, %d had none within %.0f um" \
  $mean $moved $limit $stranded [expr {$reach / double($dbu)}]]
estimate_parasitics -placement
