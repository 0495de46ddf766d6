source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PCE_STAGE).odb $::env(PCE_STAGE).sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc fail {message} {
  incr ::pce_check_failures
  puts "CHECK FAIL $message"
}
set ::pce_check_failures 0

# constraints that match nothing, in every mode
foreach sdc $::env(PCE_CHECK_SDC) {
  with_output_to_variable text {
    source $sdc
  }
  foreach line [split $text \n] {
    if {[regexp {'[^']*' not found|matches nothing} $line]} {
      fail "$sdc: [string trim $line]"
    }
  }
  puts "check: read $sdc"
}
foreach log [glob -nocomplain $::env(LOG_DIR)/*.log] {
  if {[file rootname [file tail $log]] eq $::env(RUN_LOG_NAME_STEM)} {
    continue
  }
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {WARNING STA-\d+\].*'[^']*' not found} $line]} {
      fail "[file tail $log]: $line"
    }
  }
  close $channel
}

# unconstrained endpoints under the flow's constraints, read last
estimate_parasitics -placement
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -generated_clocks -loops
}
# An endpoint that only a set_max_delay bounds (the reset synchronizer's first stage) counts as
# unconstrained there, so each one is taken only if its worst path ends at a max_delay.
set section ""
set rest {}
foreach line [split $text \n] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
    set section endpoints
    continue
  }
  if {$section eq "endpoints" && [regexp {^\s+(\S+)$} $line -> pin]} {
    sta::redirect_string_begin
    report_checks -to [get_pins $pin] -path_delay max -format full
    set path [sta::redirect_string_end]
    if {[regexp {\smax_delay\n} $path] && [regexp {slack \(MET\)} $path]} {
      puts "check: $pin bounded by set_max_delay alone"
    } else {
      lappend rest "unconstrained endpoint $pin"
    }
    continue
  }
  set section ""
  if {[string trim $line] ne ""} {
    lappend rest $line
  }
}
if {[llength $rest]} {
  fail "check_setup:\n[join $rest \n]"
}
puts "check: check_setup read"

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    fail "macro $name is off the site and row grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros"

# placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "check_power_grid [$net getName]: $message"
    }
    if {![llength [$net getBTerms]]} {
      fail "supply [$net getName] has no block pin"
    }
  }
}
puts "check: $floating supply pins off their nets"

if {$::pce_check_failures} {
  puts "check: $::pce_check_failures failures"
  exit 1
}
puts "check: passed"
