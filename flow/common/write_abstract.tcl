set corner $::env(PCE_VIEW_CORNER)
set folder $::env(PCE_ABSTRACT)
set design $::env(DESIGN_NAME)

# Hand-off views are written from sign-off's export of the final database, with sign-off's SPEF.
# That SPEF matches the export's names alone: read against the flow's own database it left 1,297
# names of pce_bank unmatched (STA-1650), and the flow's own SPEF leaves the clock gates' clones
# without parasitics.
if {[info exists ::env(PCE_VIEW_ODB)] && $::env(PCE_VIEW_ODB) ne ""} {
  set stage 6_final
  set database $::env(PCE_VIEW_ODB)
  if {![info exists ::env(PCE_VIEW_SPEF)] || $::env(PCE_VIEW_SPEF) eq ""} {
    utl::error FLW 859 "abstract: $database is read with the SPEF of its own extraction (PCE_VIEW_SPEF)"
  }
  set parasitics $::env(PCE_VIEW_SPEF)
} elseif {[info exists ::env(PCE_VIEW_SPEF)] && $::env(PCE_VIEW_SPEF) ne ""} {
  utl::error FLW 859 "abstract: $::env(PCE_VIEW_SPEF) is read with the database it was extracted from (PCE_VIEW_ODB)"
} else {
  set stage ""
  foreach candidate {6_final 5_route 4_cts 3_place} {
    if {[file exists $::env(RESULTS_DIR)/$candidate.odb]} {
      set stage $candidate
      break
    }
  }
  if {$stage eq ""} {
    utl::error FLW 851 "abstract: no placed database in $::env(RESULTS_DIR)"
  }
  set database $::env(RESULTS_DIR)/$stage.odb
  set parasitics [expr {$stage eq "6_final" ? "$::env(RESULTS_DIR)/6_final.spef" : "estimate"}]
}
foreach input [list $database $parasitics] {
  if {$input ne "estimate" && ![file exists $input]} {
    utl::error FLW 860 "abstract: $input is missing"
  }
}

# one corner a session, so that each view keeps its own clock-to-output
read_db $database
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
source $::env(SET_RC_TCL)

if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
source $::env(PCE_VIEW_SDC)
if {$parasitics eq "estimate"} {
  estimate_parasitics -placement
} else {
  sta::set_path_divider [lindex [exec grep -m 1 {^\*DIVIDER} $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /
}
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef

  # Routing obstructions from the west edge (the bank's bands on M6) are left out of the abstract's
  # obstruction on their layer, once no signal wire is found in them.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set free [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$die xMin]} {
      dict lappend free [[$box getTechLayer] getName] [list [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  if {[dict size $free] > 0} {
    set path_itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    dict for {layer bands} $free {
      set inside 0
      foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire == "NULL"} {
          continue
        }
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
          while {[$path_itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
              continue
            }
            foreach band $bands {
              lassign $band edge low high
              if {[$shape xMin] < $edge && [$shape yMin] < $high && [$shape yMax] > $low} {
                incr inside
              }
            }
          }
        }
      }
      if {$inside > 0} {
        utl::error FLW 926 "abstract: $inside signal shapes on $layer inside its free bands"
      }
    }

    set lef [open $folder/$design.lef]
    set text [read $lef]
    close $lef
    set start [string first "\n  OBS" $text]
    set head [string range $text 0 [expr {$start - 1}]]
    set text [string range $text $start end]
    set origin [format %g [expr {[$die xMin] / double($dbu)}]]
    dict for {layer bands} $free {
      set pattern "LAYER $layer ;\\n(\\s+)RECT\\s+$origin (\\S+) (\\S+) (\\S+) ;"
      if {$start < 0 || ![regexp -- $pattern $text whole indent bottom right top]} {
        utl::error FLW 927 "abstract: no $layer obstruction from the west edge in $folder/$design.lef"
      }
      set edge [format %g [expr {[lindex $bands 0 0] / double($dbu)}]]
      set rects "LAYER $layer ;\n${indent}RECT  $edge $bottom $right $top ;"
      set from $bottom
      foreach band [lsort -integer -index 1 $bands] {
        set low [expr {[lindex $band 1] / double($dbu)}]
        if {$low > $from} {
          append rects "\n${indent}RECT  $origin $from $edge [format %g $low] ;"
        }
        set from [format %g [expr {[lindex $band 2] / double($dbu)}]]
      }
      if {$from < $top} {
        append rects "\n${indent}RECT  $origin $from $edge $top ;"
      }
      set text [string map [list $whole $rects] $text]
      utl::info FLW 928 "abstract: $layer left free of obstruction in [llength $bands] bands west of $edge um"
    }
    set lef [open $folder/$design.lef w]
    puts -nonewline $lef $head$text
    close $lef
  }
}
set note [open $folder/${design}_$corner.source w]
puts $note "$stage $database [file mtime $database] $parasitics $::env(PCE_VIEW_SDC)"
close $note
utl::info FLW 852 "abstract: $corner view of $design from $stage"
