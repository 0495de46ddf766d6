name,figure,value
pce_bank,bench_bank_lookups_per_kcycle,1000
pce_bank,bench_bist_cycles,2567
pce_bank,bench_lookups_per_kcycle,3367
pce_bank,bench_peak_lookups_per_kcycle,4000
pce_bank,cell_area_um2,3665.94
pce_bank,core_area_um2,29238.6
pce_bank,die_area_um2,30033.4
pce_bank,excepted_endpoints,0
pce_bank,exceptions,9
pce_bank,hold_slack_ns,0.012641
pce_bank,period_ns,1
pce_bank,power_mw,81.9597
pce_bank,setup_slack_ns,0.013624
pce_bank,synth_cells,12622
pce_bank,timed_endpoints,34221
pce_bank,wire_length_um,310628
pimento_pce,bench_bank_lookups_per_kcycle,1000
pimento_pce,bench_bist_cycles,2567
pimento_pce,bench_lookups_per_kcycle,3367
pimento_pce,bench_peak_lookups_per_kcycle,4000
pimento_pce,cell_area_um2,13507.7
pimento_pce,core_area_um2,161428
pimento_pce,die_area_um2,164998
pimento_pce,excepted_endpoints,37
pimento_pce,exceptions,12
pimento_pce,hold_slack_ns,-0.269714
pimento_pce,max_delays_ns,1
pimento_pce,period_ns,1
pimento_pce,power_mw,391.513
pimento_pce,setup_slack_ns,-0.784047
pimento_pce,synth_cells,56664
pimento_pce,timed_endpoints,78826
pimento_pce,wire_length_um,1.375e+06
