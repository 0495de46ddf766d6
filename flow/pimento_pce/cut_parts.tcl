source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PCE_STAGE).odb $::env(PCE_STAGE).sdc
source $::env(PCE_TOP)/geometry.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Placed nets across the cuts of flow/pimento_pce/route_cuts.tcl, each counted once for the unit
# whose register or port drives it. Repair buffers are traced back to that driver, so a long net
# cut into pieces counts under its source.
set cuts [dict with ::floorplan {
  list \
    "u_bank1 middle" [expr {$bank_y1 + $bank_height / 2}] \
    "cache top" $cache_top \
    "middle channel" $middle \
    "cache bottom" $cache_bottom \
    "u_bank2 middle" [expr {$bank_y2 + $bank_height / 2}]
}]
set spine_right [expr {round([dict get $::floorplan bank_x] * $dbu)}]

proc source_of {net} {
  for {set step 0} {$step < 30} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "none"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      return [string map {\\ {}} [$inst getName]]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [string map {\\ {}} [$inst getName]]
    }
    set net $input
  }
  return "buffer chain"
}

proc unit_of {name} {
  foreach {pattern unit} {
    {^port (key|res|test)_}                      ports
    {^u_bank[0-3]$}                              "bank pins"
    {^g_lane\[[0-3]\]\.u_lane/(g_fifo|key_in|fifo)} "lane FIFOs"
    {^g_lane\[[0-3]\]\.u_lane/l1_}               "lane lookup registers"
    {^g_lane\[[0-3]\]\.u_lane/l2_}               "lane request registers"
    {^g_lane\[[0-3]\]\.u_lane/}                  "lane control"
    {^g_lane\[[0-3]\]\.u_rob/}                   "reorder buffers"
    {^g_lane\[[0-3]\]\.}                         "lane control"
    {^g_bank\[[0-3]\]\.}                         "request copies"
    {^u_cache/g_store}                           "cache entries"
    {^u_cache/}                                  "cache logic"
    {^u_config/g_bucket}                         "bucket positions"
    {^u_config/g_answer}                         "answer slices"
    {^u_config/}                                 "configuration"
    {^ret_}                                      "return registers"
    {^u_result/}                                 "output stage"
    {^u_bist/}                                   BIST
    {^(u_reset/|port (clk|rst_n))}               "clock and reset"
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return "other top logic"
}

set counts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set ys {}
  set in_spine 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] < $spine_right} {
      set in_spine 1
    }
  }
  if {[llength $ys] < 2 || !$in_spine} {
    continue
  }
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set unit ""
  foreach {cut y} $cuts {
    set y [expr {round($y * $dbu)}]
    if {$low < $y && $high > $y} {
      if {$unit eq ""} {
        set unit [unit_of [source_of $net]]
      }
      dict incr counts [list $cut $unit]
    }
  }
}

puts "cut parts: placed nets with a pin in the spine across each cut, by the unit that drives them"
foreach {cut y} $cuts {
  set rows {}
  set total 0
  dict for {key count} $counts {
    if {[lindex $key 0] eq $cut} {
      lappend rows [list [lindex $key 1] $count]
      incr total $count
    }
  }
  set line [format "cut parts: %-15s y %7.2f total %5d |" $cut $y $total]
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    append line [format " %s %d," {*}$row]
  }
  puts [string trimright $line ,]
}
