name,figure,value
pce_bank,bench_bank_lookups_per_kcycle,1000
pce_bank,bench_bist_cycles,2567
pce_bank,bench_lookups_per_kcycle,3356
pce_bank,bench_peak_lookups_per_kcycle,4000
pce_bank,cell_area_um2,3235.64
pce_bank,core_area_um2,29149.4
pce_bank,die_area_um2,29942.6
pce_bank,excepted_endpoints,0
pce_bank,exceptions,9
pce_bank,hold_slack_ns,0.005568
pce_bank,period_ns,1
pce_bank,power_mw,81.6711
pce_bank,setup_slack_ns,0.00119
pce_bank,synth_cells,12544
pce_bank,timed_endpoints,33459
pce_bank,wire_length_um,288647
