# Read data must reach its first flop with no cell between, and hold repair put delay cells on
# five read-data bits of a register file (pimento_pce_route_3), so the output nets of the macros
# whose master matches the pattern are held from every repair. Returns the nets held here.
proc pce_hold_read_data {pattern} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net != "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }
  return $held
}

proc pce_release {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}
