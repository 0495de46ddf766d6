source $::env(PCE_TOP)/geometry.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# largest distance of a signal pin of the instance from the nearest track of its layer, in nm
proc off_track {inst} {
  set block [ord::get_db_block]
  set worst 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set origin [lindex [$grid getGridY] 0]
      set pitch [$layer getPitchY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set origin [lindex [$grid getGridX] 0]
      set pitch [$layer getPitchX]
    }
    set offset [expr {($centre - $origin) % $pitch}]
    set worst [expr {max($worst, min($offset, $pitch - $offset))}]
  }
  return $worst
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set off [off_track $inst]
  if {$off} {
    utl::error FLW 904 "$name has pins $off nm off their tracks"
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  utl::info FLW 905 [format "macros: %s at %.3f %.3f %s, pins on track" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orientation]
}

# banks, pins west against the spine
foreach bank {0 1 2 3} {
  place_fixed u_bank$bank [dict get $::floorplan bank_x] [dict get $::floorplan bank_y$bank] R0
}

# Reorder register files in two columns back to back in the middle of the spine, pins facing out:
# lanes 0 and 2 west (R0), lanes 1 and 3 east (MY), lanes 0 and 1 just north of the cache band and
# lanes 2 and 3 just south of it, so that they stay out of the cut through the cache.
set register_files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    if {![regexp {g_lane\\?\[([0-3])\\?\]} [$inst getName] -> lane]} {
      utl::error FLW 903 "no lane in register file [$inst getName]"
    }
    dict set register_files $lane $inst
  }
}
set centre [dict get $::floorplan register_centre]
set west_x [dict get $::floorplan register_west]
set north_y [dict get $::floorplan register_north]
set south_y [dict get $::floorplan register_south]
dict for {lane inst} $register_files {
  set x [expr {$lane % 2 ? $centre : $west_x}]
  set y [expr {$lane < 2 ? $north_y : $south_y}]
  place_fixed [$inst getName] $x $y [expr {$lane % 2 ? "MY" : "R0"}]
}
