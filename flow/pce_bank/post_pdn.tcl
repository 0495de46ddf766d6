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
