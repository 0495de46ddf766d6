set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set ::floorplan {}
foreach name {spine east middle_channel outer_channel margin bank_width bank_height stack_grid
    key_span result_span fifo_width copy_width copy_inner_width cache_width cache_height strip} {
  dict set ::floorplan $name [[odb::dbDoubleProperty_find $block pce_$name] getValue]
}

set core [$block getCoreArea]
dict set ::floorplan core_left [expr {[$core xMin] / double($dbu)}]
dict set ::floorplan core_bottom [expr {[$core yMin] / double($dbu)}]
dict set ::floorplan core_right [expr {[$core xMax] / double($dbu)}]
dict set ::floorplan core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
dict set ::floorplan die_width [expr {[$die xMax] / double($dbu)}]
dict set ::floorplan die_height [expr {[$die yMax] / double($dbu)}]

# banks from the south: u_bank3, outer channel, u_bank2, middle channel, u_bank1, outer channel, u_bank0
dict with ::floorplan {
  set bank_x [expr {$core_left + $spine}]
  set bank_y(3) $core_bottom
  set bank_y(2) [expr {$bank_y(3) + $bank_height + $outer_channel}]
  set bank_y(1) [expr {$bank_y(2) + $bank_height + $middle_channel}]
  set bank_y(0) [expr {$bank_y(1) + $bank_height + $outer_channel}]
  set middle [expr {$bank_y(2) + $bank_height + $middle_channel / 2}]
  set east_left [expr {$bank_x + $bank_width}]
}
dict set ::floorplan bank_x $bank_x
foreach bank {0 1 2 3} {
  dict set ::floorplan bank_y$bank $bank_y($bank)
}
dict set ::floorplan middle $middle
dict set ::floorplan east_left $east_left

# Each lane's key pins and FIFO lie beside half of an outer bank, lane 0 at the north end and
# lane 3 at the south end, in the order of the result pins on the east edge.
set halo $::env(MACRO_ROWS_HALO_Y)
dict with ::floorplan {
  set key_bottom(0) [expr {$bank_y(0) + $bank_height / 2 + $halo}]
  set key_bottom(1) [expr {$bank_y(0) + $halo}]
  set key_bottom(2) [expr {$bank_y(3) + $bank_height / 2 + $halo}]
  set key_bottom(3) [expr {$bank_y(3) + $halo}]
}
foreach lane {0 1 2 3} {
  dict set ::floorplan key_bottom$lane $key_bottom($lane)
}

# cache band across the spine, level with the middle channel, on whole rows
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
dict with ::floorplan {
  set cache_bottom [expr {$core_bottom + floor(($middle - $cache_height / 2 - $core_bottom) / $row + 1e-6) * $row}]
  set cache_top [expr {$cache_bottom + $cache_height}]
}
dict set ::floorplan cache_bottom $cache_bottom
dict set ::floorplan cache_top $cache_top

# nearest grid point at or below a coordinate, counted from the core's lower left corner
proc snap_down {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# Reorder register files in two columns back to back in the middle of the spine, lanes 0 and 1
# just north of the cache band and lanes 2 and 3 just south of it, on the rows and M4 tracks.
set register [[ord::get_db] findMaster fakeregfile_32x46]
set row_site [[lindex [$block getRows] 0] getSite]
dict with ::floorplan {
  set register_width [expr {[$register getWidth] / double($dbu)}]
  set register_height [expr {[$register getHeight] / double($dbu)}]
  set register_centre [snap_down [expr {$core_left + $spine / 2}] $core_left [expr {[$row_site getWidth] / double($dbu)}]]
  set register_west [snap_down [expr {$register_centre - $register_width}] $core_left [expr {[$row_site getWidth] / double($dbu)}]]
  set register_north [expr {[snap_down [expr {$cache_top + $::env(MACRO_ROWS_HALO_Y)}] $core_bottom $stack_grid] + $stack_grid}]
  set register_south [snap_down [expr {$cache_bottom - $::env(MACRO_ROWS_HALO_Y) - $register_height}] $core_bottom $stack_grid]
}
foreach name {register_width register_height register_centre register_west register_north register_south} {
  dict set ::floorplan $name [set $name]
}

# Bumps: VDD columns alternate with VSS columns. The drop analysis draws a macro's current at
# the middle of each of its supply pins, so a VDD and a VSS column stand close either side of
# the banks' middle, and another pair stands either side of the register files' middle. The
# other columns stand about half a pitch apart out to the die's edges, and no two pads come
# closer than the clearance.
set bump_pitch 50.0
set bump_pad 16.0
set clearance 8.0
dict set ::floorplan bump_pitch $bump_pitch
dict set ::floorplan bump_pad $bump_pad
set spread [expr {$bump_pad + $clearance}]
set bank_middle [expr {[dict get $::floorplan bank_x] + [dict get $::floorplan bank_width] / 2}]
dict set ::floorplan bank_middle $bank_middle

set register_left ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46" && [$inst isPlaced]} {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {$register_left eq ""} {
      lassign [list $left $right] register_left register_right
    }
    set register_left [expr {min($register_left, $left)}]
    set register_right [expr {max($register_right, $right)}]
  }
}

proc other_rail {net} {
  return [expr {$net eq "VDD" ? "VSS" : "VDD"}]
}

# number of equal steps over a span, about half a pitch each and never under the spread
proc steps {span pitch spread} {
  set steps [expr {int(ceil($span / ($pitch / 2) - 1e-6))}]
  if {$span / $steps < $spread} {
    set steps [expr {max(1, int(floor($span / $spread)))}]
  }
  return $steps
}

# Columns west to east as pairs of net and x. The pads beside the banks' middle stand 1.2 um
# apart, the least at which pdngen keeps the inner straps of both M9 bundles.
set narrow [expr {($bump_pad + 1.2) / 2}]
set columns [list [list VDD [expr {$bank_middle - $narrow}]] [list VSS [expr {$bank_middle + $narrow}]]]
if {$register_left ne ""} {
  set register_middle [expr {($register_left + $register_right) / 2}]
  set span [expr {[lindex $columns 0 1] - $register_middle - $spread / 2}]
  set count [steps $span $bump_pitch $spread]
  set net [lindex $columns 0 0]
  for {set step 1} {$step <= $count} {incr step} {
    set net [other_rail $net]
    set columns [linsert $columns 0 [list $net [expr {[lindex $columns 0 1] - $span / $count}]]]
  }
  set columns [linsert $columns 0 [list [other_rail $net] [expr {$register_middle - $spread / 2}]]]
}
set span [expr {[lindex $columns 0 1] - $bump_pad / 2}]
set count [steps $span $bump_pitch $spread]
for {set step 1} {$step <= $count} {incr step} {
  set columns [linsert $columns 0 [list [other_rail [lindex $columns 0 0]] [expr {[lindex $columns 0 1] - $span / $count}]]]
}
set span [expr {[dict get $::floorplan die_width] - $bump_pad / 2 - [lindex $columns end 1]}]
set count [steps $span $bump_pitch $spread]
for {set step 1} {$step <= $count} {incr step} {
  lappend columns [list [other_rail [lindex $columns end 0]] [expr {[lindex $columns end 1] + $span / $count}]]
}
set ::columns $columns

# Rows half a pitch apart over the core. The two columns beside the banks' middle take alternate
# rows, VDD the even ones and VSS the odd ones, and every other column takes every row.
dict with ::floorplan {
  set row_count [expr {int(floor(($core_top - $core_bottom - $bump_pad) / ($bump_pitch / 2))) + 1}]
  set first_row [expr {$core_bottom + ($core_top - $core_bottom - ($row_count - 1) * $bump_pitch / 2) / 2}]
}
set ::bumps {}
foreach column $::columns {
  lassign $column net x
  set step 1
  set row 0
  if {abs(abs($x - $bank_middle) - $narrow) < 1e-3} {
    set step 2
    set row [expr {$net eq "VDD" ? 0 : 1}]
  }
  for {} {$row < $row_count} {incr row $step} {
    lappend ::bumps [list $net $x [expr {$first_row + $row * $bump_pitch / 2}]]
  }
}
