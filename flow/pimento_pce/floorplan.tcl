set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
source $::env(PCE_TOP)/parts.tcl
source $::env(PCE_TOP)/straps.tcl

# parts
set bank [$db findMaster pce_bank]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set row_halo $::env(MACRO_ROWS_HALO_Y)

set reserve $::env(PCE_TRACK_RESERVE)
set vertical [usable_tracks $tech {M3 M5 M7} $reserve]
set horizontal [usable_tracks $tech {M2 M4 M6} $reserve]
set over_bank [usable_tracks $tech {M7} $reserve]

proc round_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Banks and register files have their pins on M4, so they stand on the common grid of rows and
# M4 tracks, which keeps every pin on a track.
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set row_dbu [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitchY]
set stack_grid [expr {$row_dbu / [gcd $row_dbu $m4_pitch] * $m4_pitch / double($dbu)}]

# cell area of each part, with the scan flops that replace the flops after synthesis
set parts [sort_parts $block]
set area {}
foreach name {fifo0 fifo1 fifo2 fifo3 copy0 copy1 copy2 copy3 cache result middle} {
  dict set area $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "pce_bank"} {
    continue
  }
  set cell [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    set scan [$db findMaster SDFHx${drive}_$suffix]
    set cell [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
  }
  set part [dict get $parts [$inst getName]]
  dict set area $part [expr {[dict get $area $part] + $cell}]
}

# Placement's repair, the clock tree and hold repair took the top's cells from 9,354 um2 after the
# scan swap to 11,425 um2 in pimento_pce_route_2.
set growth 1.22
set density $::env(PLACE_DENSITY)

# Nets across the middle. North of the middle lie u_bank0 and u_bank1 with their copies, lanes
# 0 and 1 with their FIFOs and reorder buffers; south of it the other half, the reset
# synchronizer and the BIST controller. The cache, the configuration unit, the return registers
# and the output stage sit level with the middle channel and are counted on either side in turn.
proc side_of {name part} {
  if {[regexp {^(fifo|copy|bank)([0-3])$} $part -> kind number]} {
    return [expr {$number < 2 ? "north" : "south"}]
  }
  if {[regexp {^g_lane\[([0-3])\]\.} $name -> lane]} {
    return [expr {$lane < 2 ? "north" : "south"}]
  }
  if {[regexp {^(u_reset|u_bist)[./]} $name]} {
    return south
  }
  return middle
}

# The worst cut runs at an edge of the cache or through it. Through it, every net between the
# halves crosses, and about half of the nets between one half and the parts level with the middle,
# and of the cache's own nets with three or more pins, which spread over its band.
set cut {north 0 south 0 cache 0}
set far {north 0 south 0}
set result_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set owners {north {} south {} middle {}}
  set seen {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set part [dict get $parts [$inst getName]]
    dict lappend owners [side_of [plain_name $inst] $part] $part
    dict incr seen $part
  }
  if {[dict exists $seen result] && [dict size $seen] > 1} {
    incr result_nets
  }
  foreach {side other outer} {north south 0 south north 3} {
    set here [lsort -unique [dict get $owners $side]]
    if {![llength $here] || ![llength [concat [dict get $owners $other] [dict get $owners middle]]]} {
      continue
    }
    dict incr cut $side
    # a net whose only pins on this side are on the outer bank or its copy passes the inner bank
    if {[llength [lsearch -all -inline -regexp $here "^(bank|copy)$outer\$"]] == [llength $here]} {
      dict incr far $side
    }
  }
  set north [llength [dict get $owners north]]
  set south [llength [dict get $owners south]]
  if {$north && $south} {
    dict set cut cache [expr {[dict get $cut cache] + 1}]
  } elseif {($north || $south) && [llength [dict get $owners middle]]} {
    dict set cut cache [expr {[dict get $cut cache] + 0.5}]
  } elseif {[dict size $seen] == 1 && [dict exists $seen cache] && [dict get $seen cache] >= 3} {
    dict set cut cache [expr {[dict get $cut cache] + 0.5}]
  }
}
set worst_cut [tcl::mathfunc::max {*}[dict values $cut]]

# middle channel: the output stage's wires, and as many nets from the outer banks as fit beside them
set targets [read [open $::env(PCE_TARGETS)]]
if {![regexp {"outline_ratio": \{"min": ([0-9.]+), "max": ([0-9.]+)\}} $targets -> ratio_min ratio_max]
    || ![regexp {"max_channel_um": ([0-9.]+)} $targets -> max_channel]} {
  utl::error FLW 910 "no outline ratio or channel limit in $::env(PCE_TARGETS)"
}
set route_limit [expr {$max_channel - 2 * $row_halo}]
set channel_route [expr {min(($result_nets + [dict get $far north] + [dict get $far south]) / $horizontal, $route_limit)}]
set middle_channel [expr {[round_up [expr {$bank_height + $channel_route + 2 * $row_halo}] $stack_grid] - $bank_height}]
if {$middle_channel > $max_channel} {
  set middle_channel [expr {$middle_channel - $stack_grid}]
}
set hop_room [expr {$middle_channel * $horizontal - $result_nets}]

# The outer channels only keep the row halos apart, and the nets from the outer banks that turn
# east in them climb to M7 over the inner bank's west strip and come back in the middle channel.
set outer_channel [expr {[round_up [expr {$bank_height + 2 * $row_halo}] $stack_grid] - $bank_height}]
set hops {}
foreach side {north south} {
  dict set hops $side [expr {int(min([dict get $far $side], $outer_channel * $horizontal, $hop_room / 2))}]
}
set strip [expr {max([dict get $hops north], [dict get $hops south]) / $over_bank}]

# east column: the output stage beside its pins, which spread over the middle channel and three
# quarters of each inner bank, and the row halo against the banks
set result_span [expr {1.5 * $bank_height + $middle_channel}]
set east [round_up [expr {$growth * [dict get $area result] / ($result_span * $density * $::band_share) + $row_halo}] $site_width]

# Spine: the tracks for the worst cut less the nets that pass on M7 over the inner banks, or the
# middle parts beside the inner banks and the middle channel at the placement density, whichever
# is wider. The die goal and the outline bound it.
set middle_height [expr {2 * $bank_height + $middle_channel}]
set spine_route [expr {($worst_cut - [dict get $hops north]) / $vertical}]
set spine_logic [expr {$growth * ([dict get $area middle] + [dict get $area cache]) / ($middle_height * $density)}]
set margin $stack_grid
set core_height [round_up [expr {4 * $bank_height + 2 * $outer_channel + $middle_channel}] $row_height]
set die_height [expr {$core_height + 2 * $margin}]

set limits [read [open $::env(PCE_LIMITS)]]
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} $limits -> area_goal]} {
  utl::error FLW 909 "no die area goal in $::env(PCE_LIMITS)"
}
set widest [expr {min($area_goal / $die_height, $die_height / $ratio_min)}]
set spine_limit [expr {floor(($widest - 2 * $margin - $bank_width - $east) / $site_width) * $site_width}]
set spine [expr {min([round_up [expr {max($spine_route, $spine_logic)}] $site_width], $spine_limit)}]

# A trial that measures which spine routes sets its width here, past the die goal and the outline.
if {[info exists ::env(PCE_SPINE)]} {
  set spine [round_up $::env(PCE_SPINE) $site_width]
  utl::warn FLW 912 [format "spine set to %.3f um for a trial, not derived" $spine]
}

# outline
set core_width [round_up [expr {$spine + $bank_width + $east}] $site_width]
set die_width [expr {$core_width + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# regions, with the free rows between their bands

# key pins: each lane's 130 pins over half of an outer bank's edge
set key_span [expr {$bank_height / 2 - 2 * $row_halo}]
set fifo_width [round_up [expr {$growth * [dict get $area fifo0] / ($key_span * $density * $::band_share)}] $site_width]
set copy_width [expr {abs([round_up [expr {$growth * [dict get $area copy0] / ($bank_height * $density * $::band_share)}] $site_width])}]

# The cache's band stops a copy's width and a halo short of the banks, and the copies beside the
# inner banks stop where the band begins. The column left between band and banks keeps room for
# the cells that belong to no region (return registers, configuration, repair buffers), which
# global placement could not fit into the band's free rows.
set cache_width [expr {$spine - $row_halo - $copy_width}]
set cache_height [round_up [expr {$growth * [dict get $area cache] / ($cache_width * $::env(PCE_CACHE_FILL) * $::band_share)}] $row_height]
set copy_inner_height [expr {$bank_height - ($cache_height - $middle_channel) / 2}]
set copy_inner_width [round_up [expr {$growth * [dict get $area copy1] / ($copy_inner_height * $density * $::band_share)}] $site_width]

# kept in the database for the later steps
foreach {name value} [list \
    spine $spine east $east middle_channel $middle_channel outer_channel $outer_channel \
    margin $margin bank_width $bank_width bank_height $bank_height stack_grid $stack_grid \
    key_span $key_span result_span $result_span fifo_width $fifo_width copy_width $copy_width \
    copy_inner_width $copy_inner_width cache_width $cache_width cache_height $cache_height strip $strip] {
  odb::dbDoubleProperty_create $block pce_$name $value
}

puts [format "floorplan: bank %.3f x %.3f um, site %.3f x %.3f um, parts on a %.3f um grid" $bank_width $bank_height $site_width $row_height $stack_grid]
puts [format "floorplan: usable signal tracks at a reserve of %.2f: %.1f/um vertical, %.1f/um horizontal, %.1f/um on M7" $reserve $vertical $horizontal $over_bank]
puts [format "floorplan: cells after the scan swap: FIFOs %.1f um2 each, cache %.1f, middle %.1f, output stage %.1f, request copies %.1f each" \
  [dict get $area fifo0] [dict get $area cache] [dict get $area middle] [dict get $area result] [dict get $area copy0]]
puts [format "floorplan: nets across the middle: %d at the north edge of the cache, %d at its south edge, %.0f through it" \
  [dict get $cut north] [dict get $cut south] [dict get $cut cache]]
puts [format "floorplan: nets passing an inner bank: %d north, %d south; on M7 over a %.1f um strip: %d north, %d south" \
  [dict get $far north] [dict get $far south] $strip [dict get $hops north] [dict get $hops south]]
puts [format "floorplan: middle channel %.2f um (%d output wires, room for %.0f more), outer channels %.2f um" \
  $middle_channel $result_nets $hop_room $outer_channel]
puts [format "floorplan: spine %.3f um (routing %.2f um, middle parts %.2f um over %.2f um, die goal and outline %.3f um)" \
  $spine $spine_route $spine_logic $middle_height $spine_limit]
puts [format "floorplan: east column %.3f um (output stage over %.2f um), FIFOs %.3f x %.2f um, copies %.3f um wide (inner %.3f x %.2f um), cache %.3f x %.2f um" \
  $east $result_span $fifo_width $key_span $copy_width $copy_inner_width $copy_inner_height $cache_width $cache_height]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, %.0f um2, long side over short %.3f" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]
if {$spine < $spine_route} {
  utl::warn FLW 911 [format "spine %.2f um is narrower than the %.2f um that the worst cut needs" $spine $spine_route]
}
