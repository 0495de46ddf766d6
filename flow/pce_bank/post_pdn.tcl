# The top's nets that pass a bank on M7 over its west strip step down to M6 there. The bank keeps
# its signals out of the upper half of every gap between its M6 strap pairs in the strip, and
# keeps the lower half for its own wiring, the clock among it, which routes on M5 and M6 only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set west [[$block getDieArea] xMin]
set strip [expr {$west + round($::env(PCE_WEST_STRIP) * $dbu)}]

set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $m6} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]

set bands 0
set margin [expr {round(0.1 * $dbu)}]
for {set i 1} {$i < [llength $straps]} {incr i} {
  set below [lindex $straps [expr {$i - 1}] 1]
  set above [lindex $straps $i 0]
  if {$above - $below > $dbu} {
    odb::dbObstruction_create $block $m6 $west [expr {($below + $above) / 2}] $strip [expr {$above - $margin}]
    incr bands
  }
}
utl::info FLW 925 "west strip: $bands bands of M6 kept free of signals over $::env(PCE_WEST_STRIP) um"

# The M3 pads of the grid's M2 to M5 via stacks are 34 nm tall, and the design rule manual asks
# 25 nm between such a tip and a wire's side (M3.S.2), where the technology LEF lets the router
# keep 18. Each pad gets an M3 obstruction 7 nm wider on every side, which the router keeps 18 nm
# from.
set m3 [[ord::get_db_tech] findLayer M3]
set bloat [expr {round(0.007 * $dbu)}]
set pads 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      # the via's boxes are relative to its origin, found from its outline and the placed box's
      set outline [$via getBBox]
      set dx [expr {[$sbox xMin] - [$outline xMin]}]
      set dy [expr {[$sbox yMin] - [$outline yMin]}]
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] == $m3} {
          odb::dbObstruction_create $block $m3 [expr {$dx + [$shape xMin] - $bloat}] [expr {$dy + [$shape yMin] - $bloat}] \
            [expr {$dx + [$shape xMax] + $bloat}] [expr {$dy + [$shape yMax] + $bloat}]
          incr pads
        }
      }
    }
  }
}
utl::info FLW 926 "grid: $pads M3 via pads kept 25 nm from signal wires"
