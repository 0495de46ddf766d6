# the platform's clock wire is 51 ohm/um, the tree is routed on M5 and above
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, clocked well before the registers that
# launch into them. Their clock pins are taken off the net here and joined to the register tree
# once it is built.
set block [ord::get_db_block]
set ::pce_detached {}
foreach inst [$block getInsts] {
  set detach 0
  foreach pattern $::env(PCE_CTS_DETACH) {
    set detach [expr {$detach || [string match $pattern [[$inst getMaster] getName]]}]
  }
  if {![[$inst getMaster] isBlock] || !$detach} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [string match -nocase *clk [[$iterm getMTerm] getName]]} {
      lappend ::pce_detached [list $inst [[$iterm getMTerm] getName] $net]
      $iterm disconnect
    }
  }
}
utl::info FLW 850 "clock tree: [llength $::pce_detached] macro clock pins detached"

# A gate that drives a large branch is swapped for a stronger one, because the x1 cell of the
# wrapper gave the branch's leaf buffers a slow input and its registers a late clock.
if {[info exists ::env(PCE_CTS_GATE)]} {
  lassign $::env(PCE_CTS_GATE) gate_cell strong_cell gate_fanout
  set strong_master [[ord::get_db] findMaster $strong_cell]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_cell} {
      continue
    }
    set output [$inst findITerm GCLK]
    if {[$output getNet] != "NULL" && [llength [[$output getNet] getITerms]] > $gate_fanout + 1} {
      $inst swapMaster $strong_master
      incr swapped
    }
  }
  utl::info FLW 855 "clock tree: $swapped clock gates over $gate_fanout registers swapped to $strong_cell"
}

# Gates over this many registers are split by location, so that each gate sits near its own
# registers and is clocked close to them, not at the root of a deep branch.
if {[info exists ::env(PCE_CTS_GATE_SPLIT)]} {
  source $::env(PCE_COMMON)/gate_split.tcl
}

# a level's own step on the clock net's sinks before the tree, such as the top's bands
if {[info exists ::env(PCE_CTS_SINKS_TCL)]} {
  source $::env(PCE_CTS_SINKS_TCL)
}
