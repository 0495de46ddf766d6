source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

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

# incremental global route from the route stage's guides
remove_fillers
read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental

# cells as routed (master, location, nets), to find what the repair changed
proc cell_state {inst} {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [expr {$net == "NULL" ? "" : [$net getName]}]
  }
  return $state
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# A register or latch whose clock pin is over the slew limit gets a clock buffer beside it. The
# leaf move takes each leaf to the median of its registers, and a scan lockup latch of the branch
# can then stand 117 um away (pce_bank_route_5). Repair_design leaves clock nets alone.
if {[info exists ::env(PCE_ECO_CLOCK_PIN_SLEW)]} {
  set clock_buffer [lindex [get_lib_cells */$::env(PCE_ECO_CLOCK_BUFFER)] 0]
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] <= $::env(PCE_ECO_CLOCK_PIN_SLEW)} {
        continue
      }
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $clock_buffer -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_eco_$buffered -net_name clknet_eco_$buffered
      [$iterm getNet] setSigType CLOCK
      incr buffered
    }
  }
  utl::info FLW 886 "eco: $buffered clock pins over $::env(PCE_ECO_CLOCK_PIN_SLEW) ps of slew given a buffer"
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

# Nets on a cell that was added, removed, resized or moved lose their wires and are routed again,
# as do the nets that a cell's pin left or joined. A removed buffer leaves its merged net behind,
# so the nets a cell had count too.
set names {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {![dict exists $before $name]} {
    lappend names {*}[lrange $now 3 end]
    lappend changed $inst
    continue
  }
  set was [dict get $before $name]
  if {[lrange $was 0 2] ne [lrange $now 0 2]} {
    lappend names {*}[lrange $was 3 end] {*}[lrange $now 3 end]
    lappend changed $inst
    continue
  }
  foreach old [lrange $was 3 end] new [lrange $now 3 end] {
    if {$old ne $new} {
      lappend names $old $new
    }
  }
}
set removed 0
dict for {name was} $before {
  if {[$block findInst $name] == "NULL"} {
    incr removed
    lappend names {*}[lrange $was 3 end]
  }
}
set touched [dict create]
foreach name [lsort -unique $names] {
  set net [expr {$name eq "" ? "NULL" : [$block findNet $name]}]
  if {$net != "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 881 "eco: [expr {[llength [$block getInsts]] - [dict size $before] + $removed}] cells added, $removed removed, [dict size $touched] nets rerouted"

global_route -end_incremental

# Changed cells and every cell on a rerouted net, 0.1 um wider, binned by 2 um. A cell that only
# had a pin moved to a new net needs its neighbours' M1 and M2 wiring free as well: held wiring
# of another net on the same cell stopped pce_bank_route_6 with an M2 end-of-line fault.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.1 * $dbu)}]
set bin [expr {2 * $dbu}]
set near_cells [dict create]
foreach inst $changed {
  dict set near_cells [$inst getName] $inst
}
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set near_cells [$inst getName] $inst
  }
}
set near [dict create]
foreach inst [dict values $near_cells] {
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lassign $area x1 y1 x2 y2
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend near $bx,$by $area
    }
  }
}

# The detailed router loads every wired net into each of its tiles and checks it, which made the
# first pass as long as routing the block afresh (33 min at 4 threads). The nets that keep their
# wires are therefore handed to it as fixed special wiring, and their own wires are detached and
# put back after it. A net with wiring on M1 or M2 beside a changed cell is routed again instead,
# because fixed wiring there can block the access to the cell's pins.
foreach layer [$tech getLayers] {
  set layer_of([$layer getId]) $layer
}
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set frozen {}
set released 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire == "NULL"} {
    continue
  }

  # wire segments and vias, then the patches, which the path iterator leaves out
  set shapes {}
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
        lappend shapes [list $via $level $box [$shape getViaXY]]
      } else {
        set layer [$shape getTechLayer]
        lappend shapes [list $layer [$layer getRoutingLevel] $box {}]
      }
    }
  }
  for {set i 0} {$i < [$wire length]} {incr i} {
    switch [expr {[$wire getOpcode $i] & 0x1f}] {
      0 {
        set layer $layer_of([$wire getData $i])
      }
      4 {
        set x [$wire getData $i]
      }
      5 {
        set y [$wire getData $i]
      }
      14 {
        set box {}
        foreach k {0 1 2 3} origin [list $x $y $x $y] {
          lappend box [expr {$origin + [$wire getData [expr {$i + $k}]]}]
        }
        lappend shapes [list $layer [$layer getRoutingLevel] $box {}]
      }
    }
  }

  set release 0
  foreach entry $shapes {
    lassign $entry object level box origin
    set top [expr {[llength $origin] > 0 ? $level + 1 : $level}]
    if {$top > 2} {
      continue
    }
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin && !$release} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin && !$release} {incr by} {
        if {![dict exists $near $bx,$by]} {
          continue
        }
        foreach area [dict get $near $bx,$by] {
          lassign $area ax1 ay1 ax2 ay2
          if {$x1 <= $ax2 && $x2 >= $ax1 && $y1 <= $ay2 && $y2 >= $ay1} {
            set release 1
            break
          }
        }
      }
    }
    if {$release} {
      break
    }
  }
  if {$release} {
    odb::dbWire_destroy $wire
    incr released
    continue
  }

  # Boxes of any shape type but NONE keep their exact size in the router.
  set swire [odb::dbSWire_create $net ROUTED]
  foreach entry $shapes {
    lassign $entry object level box origin
    if {[llength $origin] > 0} {
      odb::dbSBox_create $swire $object {*}$origin STRIPE
    } else {
      odb::dbSBox_create $swire $object {*}$box STRIPE
    }
  }
  $wire detach
  $net setSpecial

  # held nets lose their guides, so that track assignment leaves them alone
  $net clearGuides
  lappend frozen $net $wire
}
utl::info FLW 883 "eco: [expr {[llength $frozen] / 2}] nets held as fixed wiring, $released beside changed cells routed again"

set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 884 "eco: [llength $unguided] unwired nets without guides, first [lindex $unguided 0]"
}

# The pin access of the route stage is cleared, so that the router computes it afresh for every
# cell. New and resized cells have no index into it, and the router crashed writing such a mixed
# set back at the end of its run (dbITerm::setAccessPoint).
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set k 0} {$k < [llength [$mpin getPinAccess]]} {incr k} {
        $mpin clearPinAccess $k
      }
    }
  }
}
foreach access [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {[detailed_route_num_drvs] > 0} {
  utl::error FLW 885 "eco: detailed routing ended with [detailed_route_num_drvs] violations"
}

foreach {net wire} $frozen {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
