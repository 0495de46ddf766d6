create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# The static test inputs stay free here, so that one implementation run repairs setup of the
# functional and BIST paths and hold of the scan shift paths. Sign-off holds them per mode.

source constraints/pimento_pce_drivers.sdc
source constraints/pimento_pce_ports.sdc

# The test inputs change only while rst_n is low, and rst_n then stays low for at least eight
# cycles (Interface, Reset). Paths from them get those eight cycles here, which also keeps the
# 500 ps test budget from adding to the key and result budgets on paths that no mode has.
# Sign-off holds them constant in each mode, and shift runs at 100 MHz.
set_multicycle_path 8 -setup -from [get_ports {test_mode test_scan_enable test_bist_mode}]
set_multicycle_path 7 -hold -from [get_ports {test_mode test_scan_enable test_bist_mode}]

# Scan shift paths. A scan flop's SI input, a lockup latch and a partition's test_scan_in pin take
# data only while test_scan_enable is high, which is the shift mode, and clk then runs at 100 MHz
# (Specification, Clocking). Their setup gets the shift period's ten cycles here, with hold kept at
# the same edge, so that the repairs of the flow do not spend their work on shift paths timed at
# 1 GHz: the setup repair after the tree of pimento_pce_route_4 ended on a lockup latch into a
# partition's test_scan_in. Sign-off times these paths in its shift mode at 100 MHz. The pins
# exist once the chains are stitched after global placement. The netlist checks' chain trace
# (scripts/scan_chains.py) fails unless every scan flop's SE is test_scan_enable through buffers,
# and an SDFH flop takes SI only with SE high, so no path to these pins loads a flop in func or bist.
set scan_pins [get_pins -quiet -hierarchical */SI]
set scan_pins [concat $scan_pins [get_pins -quiet scan_lockup_*/D]]
set scan_pins [concat $scan_pins [get_pins -quiet {u_bank*/test_scan_in[*]}]]
if {[llength $scan_pins]} {
  set_multicycle_path 10 -setup -to $scan_pins
  set_multicycle_path 9 -hold -to $scan_pins
}
