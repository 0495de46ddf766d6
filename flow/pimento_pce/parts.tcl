# Sorts the top's instances into the parts that the floorplan places: fifo0 to fifo3 (each lane's
# input registers, FIFO and head select), copy0 to copy3 (a bank's request copy), cache, result,
# bank0 to bank3, and middle for the rest.
# Regions are cut into bands of whole rows with free rows between them (flow/pimento_pce/regions.tcl).
set ::band_rows 14
set ::gap_rows 2
set ::band_share [expr {double($::band_rows) / ($::band_rows + $::gap_rows)}]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc part_of_name {name} {
  if {[regexp {^g_lane\[([0-3])\]\.u_lane/(g_fifo\[|key_in|fifo_read|fifo_write|fifo_count)} $name -> lane]} {
    return fifo$lane
  }
  if {[regexp {^g_bank\[([0-3])\]\.u_request_copy[./]} $name -> bank]} {
    return copy$bank
  }
  if {[regexp {^u_bank([0-3])$} $name -> bank]} {
    return bank$bank
  }
  if {[regexp {^u_cache[./]} $name] || [cache_strip $name] ne ""} {
    return cache
  }
  if {[regexp {^u_result[./]} $name]} {
    return result
  }
  return middle
}

# The cache's compare and insert select are built in slices of 16 key bits, which are stacked
# across its band. A strip holds its slice, the entry registers of its bits, the return
# registers of its value and mask bits and the configuration unit's answer slice on those bits.
set ::cache_strips 8
set ::cache_strip_bits 16

proc cache_strip {name} {
  if {[regexp {^u_cache/g_slice\[([0-9]+)\]\.u_slice/} $name -> slice]} {
    return $slice
  }
  if {[regexp {^u_config/g_answer\[([0-9]+)\]\.u_part/} $name -> slice]} {
    return $slice
  }
  if {[regexp {^u_cache/g_store\[[0-3]\]\.(one_n|zero_n)\[([0-9]+)\]} $name -> form bit]} {
    return [expr {$bit / $::cache_strip_bits}]
  }
  if {[regexp {^ret_rule\[([0-9]+)\]} $name -> bit]} {
    set field [expr {$bit % 288}]
    if {$field >= 160} {
      return [expr {($field - 160) / $::cache_strip_bits}]
    }
    if {$field >= 32} {
      return [expr {($field - 32) / $::cache_strip_bits}]
    }
  }
  return ""
}

proc sort_parts {block} {
  set parts {}
  foreach inst [$block getInsts] {
    dict set parts [$inst getName] [part_of_name [plain_name $inst]]
  }

  # The head select and the configuration decode behind the FIFO entries carry no name of their
  # own, so they are found as the logic fed by the entries up to the next register.
  foreach lane {0 1 2 3} {
    set front {}
    foreach inst [$block getInsts] {
      if {[regexp "^g_lane\\\[$lane\\\]\\.u_lane/g_fifo\\\[\[0-9\]+\\\]\\.entry" [plain_name $inst]]} {
        lappend front $inst
      }
    }
    while {[llength $front]} {
      set next {}
      foreach inst $front {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
          }
          foreach load [$net getITerms] {
            set other [$load getInst]
            if {![$load isInputSignal] || [[$other getMaster] isSequential] || [[$other getMaster] isBlock]} {
              continue
            }
            if {[dict get $parts [$other getName]] ne "middle"
                || ![string match "g_lane\\\[$lane\\\].u_lane/*" [plain_name $other]]} {
              continue
            }
            dict set parts [$other getName] fifo$lane
            lappend next $other
          }
        }
      }
      set front $next
    }
  }
  return $parts
}
