create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional mode: every test input is held low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_enable]
set_case_analysis 0 [get_ports test_bist_mode]

source constraints/pimento_pce_drivers.sdc
source constraints/pimento_pce_ports.sdc

# Partition scan inputs. The partition's timing view checks test_scan_in against clk whatever the
# scan enable, so without this a lockup latch into it is timed at 1 GHz. Inside the partition the
# pin feeds the SI pin of its chain's first flop (chain trace of the netlist checks), and an SDFH
# flop loads SI only with test_scan_enable high, which the trace proves is the flop's SE and which
# is held low in this mode. A path from the pin to any other input would be timed by the
# partition's own sign-off of this mode, which gives the pin an input delay. The chains and their
# lockup latches are stitched after global placement, so a netlist without them has no such path.
if {[llength [get_cells -quiet scan_lockup_*]]} {
  set_false_path -to [get_pins {u_bank*/test_scan_in[*]}]
}
