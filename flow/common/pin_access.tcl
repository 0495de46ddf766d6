# The pin access of the route stage is cleared, so that the router computes it afresh for every
# cell. New and resized cells have no index into it, and the router crashed writing such a mixed
# set back at the end of its run (dbITerm::setAccessPoint).
proc clear_pin_access {block} {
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
}
