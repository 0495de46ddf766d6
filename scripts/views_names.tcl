foreach library $::env(PCE_LIBS) {
  read_liberty $library
}
read_verilog $::env(PCE_NETLIST)
link_design $::env(PCE_TOP)

foreach spef $::env(PCE_SPEFS) {
  read_spef $spef
  report_parasitic_annotation
}
puts "views_names: [llength $::env(PCE_SPEFS)] SPEF files read"
