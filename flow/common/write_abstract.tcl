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

  # A routing obstruction along the west edge over the die's height (the bank's strip on M6) is
  # left out of the abstract's obstruction on its layer, once no signal wire is found in it.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set free {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
      lappend free [[$box getTechLayer] getName] [$box xMax]
    }
  }
  if {[llength $free] > 0} {
    set path_itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach {layer edge} $free {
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
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer && [$shape xMin] < $edge} {
              incr inside
            }
          }
        }
      }
      if {$inside > 0} {
        utl::error FLW 926 "abstract: $inside signal shapes on $layer inside the free strip of [expr {$edge / double($dbu)}] um"
      }
    }
    set lef [open $folder/$design.lef]
    set text [read $lef]
    close $lef
    set origin [expr {[$die xMin] / double($dbu)}]
    set start [string first "\n  OBS" $text]
    set head [string range $text 0 [expr {$start - 1}]]
    set text [string range $text $start end]
    foreach {layer edge} $free {
      set cut [format %g [expr {$edge / double($dbu)}]]
      set pattern "(LAYER $layer ;\\n\\s+RECT\\s+)[format %g $origin] "
      if {$start < 0 || [regsub -all -- $pattern $text "\\1$cut " text] == 0} {
        utl::error FLW 927 "abstract: no $layer obstruction from the west edge in $folder/$design.lef"
      }
      utl::info FLW 928 "abstract: $layer left free of obstruction over $cut um from the west edge"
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
