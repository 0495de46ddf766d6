lassign $argv unit reference
set sources [lrange $argv 2 end]

# the unit as it was before the change, under a name of its own
yosys read_verilog -Irtl $reference
yosys rename $unit ${unit}_reference

yosys read_verilog -Irtl {*}$sources
yosys read_verilog rtl/pce_clock_gate.v tb/cells/ICGx1_ASAP7_75t_R.v
yosys proc
yosys flatten

# The clock gate's latch is turned into a register, because the SAT models of the equivalence
# passes take no latches. Both sides get the same gate, and the proof ignores clocks, so every
# gated register is compared as if it loaded in every cycle.
yosys async2sync
yosys opt_clean

yosys equiv_make ${unit}_reference $unit equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 5
yosys equiv_induct
yosys equiv_status -assert
