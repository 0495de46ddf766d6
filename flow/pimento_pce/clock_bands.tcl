# The clock net's sinks (registers, clock gates and lockup latches; the macros are detached by now)
# split into PCE_CTS_BANDS bands of the spine's height and the east column, each band on a net of
# its own fed by a buffer at its sinks' centre, so that the builder grows a tree over each band
# under one trunk to the band buffers (run pimento_pce_cts_6).
set ::band_buffers {}

# a clock buffer of the kit's strongest size at (x, y) um, fed from parent; returns the inst and its net
proc clock_buffer {name parent x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}

proc clock_bands {block clk bands} {
  set dbu [$block getDbUnitsPerMicron]
  # the spine and the east column from the floorplan's own properties (geometry.tcl reads settings
  # that the flow's tree stage does not keep)
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]
  set east_left [expr {$core_left + [[odb::dbDoubleProperty_find $block pce_spine] getValue] + [[odb::dbDoubleProperty_find $block pce_bank_width] getValue]}]
  set groups [dict create]
  foreach iterm [$clk getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]; set y [expr {$y / double($dbu)}]
    if {$x >= $east_left} {
      set key east
    } else {
      set key [expr {min($bands - 1, int(($y - $core_bottom) / (($core_top - $core_bottom) / $bands)))}]
    }
    dict lappend groups $key [list $iterm $x $y]
  }
  dict for {key members} $groups {
    set sx 0.0; set sy 0.0
    foreach m $members { set sx [expr {$sx + [lindex $m 1]}]; set sy [expr {$sy + [lindex $m 2]}] }
    set cx [expr {$sx / [llength $members]}]; set cy [expr {$sy / [llength $members]}]
    lassign [clock_buffer band_$key $clk $cx $cy] buffer net
    foreach m $members { set it [lindex $m 0]; $it disconnect; $it connect $net }
    utl::info FLW 890 [format "clock bands: band %s: %d sinks, buffer at (%.1f, %.1f)" $key [llength $members] $cx $cy]
    lappend ::band_buffers [list $key $buffer $cx $cy]
  }
}

if {[info exists ::env(PCE_CTS_BANDS)]} {
  clock_bands [ord::get_db_block] [[[ord::get_db_block] findBTerm clk] getNet] $::env(PCE_CTS_BANDS)
}
