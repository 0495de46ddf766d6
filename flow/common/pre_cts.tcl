# the platform's clock wire is 51 ohm/um, the tree is routed on M5 and above
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, clocked well before the registers that
# launch into them. Their clock pins are taken off the net here and joined to the register tree
# once it is built.
set block [ord::get_db_block]
set ::pce_detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $::env(PCE_CTS_DETACH) [[$inst getMaster] getName]]} {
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
