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
# moved to the median of its registers and legalized there.
proc is_tree_buffer {inst} {
  return [regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]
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
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        set xs {}
        break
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
    $buffer setLocation $mx $my
    $buffer setPlacementStatus PLACED
    incr placed
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 871 "clock balance: $placed leaf buffers moved to their registers"

# Leaves that arrive further from the mean than the limit are fed from another point of the
# same branch whose arrival, plus about 0.1 ps a micron of M5 wire, brings them nearest the mean.
# The builder's balance assumes its own buffer positions, which the channels move by up to
# 100 um, so the west band's leaves came 50 to 70 ps late.
proc output_arrival {net} {
  set source [driver $net]
  return [get_property [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]] arrival_max_rise]
}

proc register_mean {block} {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp {^(ICG|DLL|DHL)} [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock == "NULL" || [$clock getNet] == "NULL"} {
      continue
    }
    set sum [expr {$sum + [sink_arrival $clock]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc leaf_arrival {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        return ""
      }
      lappend arrivals [sink_arrival $iterm]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Each pass tries the three best taps by estimate, and the leaf keeps the one whose re-estimated
# arrival lies nearest the mean. The estimate alone missed by up to 30 ps, because the leaf
# buffer's own delay follows its input slew. A tap takes at most two more leaves a pass, and
# the second pass corrects the drift that the added load gives the first pass's choices.
for {set pass 0} {$pass < 2} {incr pass} {
  set mean [register_mean $block]
  set leaves [leaf_nets $block]
  set taps [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver $net] == "NULL" || [lsearch -exact $leaves $net] >= 0} {
      continue
    }
    set source [[driver $net] getInst]
    if {![is_tree_buffer $source] && ![regexp {^ICG} [[$source getMaster] getName]]} {
      continue
    }
    lassign [$source getLocation] x y
    dict lappend taps [branch_head $net] [list $net $x $y [output_arrival $net]]
  }

  set deviant {}
  foreach net $leaves {
    set arrival [leaf_arrival $net]
    if {$arrival ne "" && abs($arrival - $mean) > $limit} {
      lappend deviant [list [expr {abs($arrival - $mean)}] $net]
    }
  }

  set fed 0
  set added [dict create]
  foreach entry [lsort -real -decreasing -index 0 $deviant] {
    set net [lindex $entry 1]
    set arrival [leaf_arrival $net]
    if {abs($arrival - $mean) <= $limit} {
      continue
    }
    set buffer [[driver $net] getInst]
    set input [$buffer findITerm A]
    set parent [$input getNet]
    set offset [expr {$arrival - [sink_arrival $input]}]
    lassign [$buffer getLocation] bx by
    set ranked {}
    foreach tap [dict get $taps [branch_head $parent]] {
      lassign $tap candidate x y tap_arrival
      if {$candidate eq $parent || ([dict exists $added $candidate] && [dict get $added $candidate] >= 2)} {
        continue
      }
      set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
      set estimate [expr {$tap_arrival + 0.1 * $distance + $offset}]
      lappend ranked [list [expr {abs($estimate - $mean) + max(0.0, $distance - 40.0) * 2.0}] $candidate]
    }
    set best [list [expr {abs($arrival - $mean)}] $parent]
    foreach tap [lrange [lsort -real -index 0 $ranked] 0 2] {
      set candidate [lindex $tap 1]
      $input disconnect
      $input connect $candidate
      estimate_parasitics -placement
      set error [expr {abs([leaf_arrival $net] - $mean)}]
      if {$error < [lindex $best 0] - 5.0} {
        set best [list $error $candidate]
      }
    }
    $input disconnect
    $input connect [lindex $best 1]
    estimate_parasitics -placement
    if {[lindex $best 1] ne $parent} {
      dict incr added [lindex $best 1]
      incr fed
    }
  }
  utl::info FLW 872 [format "clock balance: mean %.1f ps, %d of %d leaves further than %.0f ps from it fed from other points of their branch" \
    $mean $fed [llength $deviant] $limit]
}

# A leaf that is still late has no tap in reach that arrives between its early and late
# neighbours: the west band's taps are the root's delay chain, 60 to 100 ps early, and the
# H-tree's nodes behind the macros, 20 ps or more late. It is fed from the nearest early tap
# through up to four buffers, added one at a time while its arrival approaches the mean.
set buffer_master [[ord::get_db] findMaster $::env(PCE_CTS_FEED_BUFFER)]
set mean [register_mean $block]
set chained 0
set chain_count 0
foreach net [leaf_nets $block] {
  set arrival [leaf_arrival $net]
  if {$arrival eq "" || $arrival - $mean <= $limit} {
    continue
  }
  set buffer [[driver $net] getInst]
  set input [$buffer findITerm A]
  set parent [$input getNet]
  set offset [expr {$arrival - [sink_arrival $input]}]
  lassign [$buffer getLocation] bx by
  set nearest ""
  set head [branch_head $parent]
  if {![dict exists $taps $head]} {
    continue
  }
  foreach tap [dict get $taps $head] {
    lassign $tap candidate x y tap_arrival
    if {$candidate eq $parent || $tap_arrival + $offset > $mean - $limit} {
      continue
    }
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $candidate]
    }
  }
  if {$nearest eq ""} {
    continue
  }
  set feed [lindex $nearest 1]
  set best [list [expr {abs($arrival - $mean)}] 0]
  set stages {}
  for {set stage 1} {$stage <= 4} {incr stage} {
    set stage_buffer [odb::dbInst_create $block $buffer_master "clkbuf_feed_${chain_count}_$stage"]
    set stage_net [odb::dbNet_create $block "clknet_feed_${chain_count}_$stage"]
    $stage_net setSigType CLOCK
    [$stage_buffer findITerm A] connect $feed
    [$stage_buffer findITerm Y] connect $stage_net
    $stage_buffer setLocation $bx $by
    $stage_buffer setPlacementStatus PLACED
    lappend stages [list $stage_buffer $stage_net]
    $input disconnect
    $input connect $stage_net
    estimate_parasitics -placement
    set now [leaf_arrival $net]
    if {abs($now - $mean) < [lindex $best 0]} {
      set best [list [expr {abs($now - $mean)}] $stage]
    }
    if {$now > $mean} {
      break
    }
    set feed $stage_net
  }
  set keep [lindex $best 1]
  $input disconnect
  if {$keep == 0} {
    $input connect $parent
  } else {
    $input connect [lindex $stages [expr {$keep - 1}] 1]
  }
  foreach entry [lrange $stages $keep end] {
    lassign $entry stage_buffer stage_net
    odb::dbInst_destroy $stage_buffer
    odb::dbNet_destroy $stage_net
  }
  estimate_parasitics -placement
  incr chain_count
  if {$keep > 0} {
    incr chained
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 873 [format "clock balance: mean %.1f ps, %d late leaves fed from an early tap through added buffers" $mean $chained]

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
