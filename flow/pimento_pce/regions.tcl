source $::env(PCE_TOP)/geometry.tcl
source $::env(PCE_TOP)/parts.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo $::env(MACRO_ROWS_HALO_X)

# Each region holds its part's cells and no other in global placement, and the fences are released
# before detailed placement (flow/pimento_pce/release_fences.tcl). Each region is cut into bands
# of whole rows with free rows between them, where cells of no region that work with the part,
# such as the return registers beside the cache, can stand among its cells.
proc fence {name members left bottom right top {clear {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_left [[$block getCoreArea] xMin]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set core_bottom [[$block getCoreArea] yMin]
  set y [expr {$core_bottom + int(ceil((round($bottom * $dbu) - $core_bottom) / double($row))) * $row}]
  set limit [expr {round($top * $dbu)}]
  while {$y + $row <= $limit} {
    set band_top [expr {min($y + $::band_rows * $row, $core_bottom + ($limit - $core_bottom) / $row * $row)}]
    set band_left [expr {round($left * $dbu)}]
    foreach box $clear {
      lassign [lmap value $box {expr {round($value * $dbu)}}] clear_left clear_bottom clear_right clear_top
      if {$y < $clear_top && $band_top > $clear_bottom && $band_left < $clear_right} {
        set band_left [expr {$core_left + int(ceil(($clear_right - $core_left) / double($site))) * $site}]
      }
    }
    odb::dbBox_create $region $band_left $y [expr {round($right * $dbu)}] $band_top
    set y [expr {$band_top + $::gap_rows * $row}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 920 [format "regions: %s %.2f %.2f %.2f %.2f um, %d cells" $name $left $bottom $right $top [llength $members]]
}

set members {}
dict for {name part} [sort_parts $block] {
  dict lappend members $part [$block findInst $name]
}

dict with ::floorplan {
  set spine_right [expr {$core_left + $spine}]

  # lane FIFOs against the west edge beside their key pins
  foreach lane {0 1 2 3} {
    set bottom [dict get $::floorplan key_bottom$lane]
    fence fifo$lane [dict get $members fifo$lane] $core_left $bottom [expr {$core_left + $fifo_width}] [expr {$bottom + $key_span}]
  }

  # request copies along their bank's pin edge, beside the inner banks only as far as the cache
  # and clear of the register files
  set clear {}
  foreach y [list $register_north $register_south] {
    lappend clear [list [expr {$register_west - $halo}] [expr {$y - $halo}] \
      [expr {$register_centre + $register_width + $halo}] [expr {$y + $register_height + $halo}]]
  }
  foreach bank {0 1 2 3} {
    set bottom [dict get $::floorplan bank_y$bank]
    set top [expr {$bottom + $bank_height}]
    set width $copy_width
    if {$bank == 1} {
      set bottom $cache_top
      set width $copy_inner_width
    } elseif {$bank == 2} {
      set top $cache_bottom
      set width $copy_inner_width
    }
    fence copy$bank [dict get $members copy$bank] [expr {$spine_right - $halo - $width}] $bottom \
      [expr {$spine_right - $halo}] $top $clear
  }

  # The cache's strips are stacked across its band in the order of the banks' pins, high bits to
  # the north, with the rest of the cache between the two halves. Each strip is as tall as its
  # share of the cells' area.
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set order {}
  for {set strip [expr {$::cache_strips - 1}]} {$strip >= 0} {incr strip -1} {
    lappend order $strip
    if {$strip == $::cache_strips / 2} {
      lappend order control
    }
  }
  set strip_members [dict create]
  set strip_area [dict create]
  foreach part $order {
    dict set strip_members $part {}
    dict set strip_area $part 0.0
  }
  foreach inst [dict get $members cache] {
    set strip [cache_strip [plain_name $inst]]
    if {$strip eq ""} {
      set strip control
    }
    dict lappend strip_members $strip $inst
    set master [$inst getMaster]
    dict set strip_area $strip [expr {[dict get $strip_area $strip] + [$master getWidth] * [$master getHeight]}]
  }
  set total 0.0
  foreach part $order {
    set total [expr {$total + [dict get $strip_area $part]}]
  }
  set rows [expr {round(($cache_top - $cache_bottom) * $dbu) / $row}]
  set top $cache_top
  set taken 0.0
  foreach part [lrange $order 0 end-1] {
    set taken [expr {$taken + [dict get $strip_area $part]}]
    set bottom [expr {$cache_top - round($rows * $taken / $total) * $row / double($dbu)}]
    fence cache_$part [dict get $strip_members $part] $core_left $bottom [expr {$core_left + $cache_width}] $top
    set top $bottom
  }
  fence cache_[lindex $order end] [dict get $strip_members [lindex $order end]] $core_left $cache_bottom \
    [expr {$core_left + $cache_width}] $top

  # output stage in the east column beside the result pins
  fence result [dict get $members result] [expr {$east_left + $halo}] [expr {$middle - $result_span / 2}] \
    $core_right [expr {$middle + $result_span / 2}]
}
