run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit
pce_bank_synth_1,pce_bank,synth,,,,,,2173.3,12823,working tree
pce_bank_place_1,pce_bank,place,33.2,0,-17.1,,,2643.6,13718,working tree
pce_bank_place_2,pce_bank,place,-27.4,-270.8,-17.3,0,,2643.7,13652,working tree
pce_bank_place_3,pce_bank,place,,,,,,,,working tree
pimento_pce_synth_1,pimento_pce,synth,,,,,,10552.2,76469,working tree
pimento_pce_place_1,pimento_pce,place,-1461.2,-7415688,-10.1,,,15250,105569,working tree
pce_bank_place_4,pce_bank,place,45.4,0,-17.5,0,,2650.7,13754,4a11bf4
pce_bank_cts_1,pce_bank,cts,1.2,0,-236.4,,,,,4a11bf4
pimento_pce_place_2,pimento_pce,place,-728.5,-4579505,6.3,,,,98302,working tree
pimento_pce_place_3,pimento_pce,place,,,,,,,,working tree
pimento_pce_place_4,pimento_pce,place,-206.1,-237507.1,-4.2,79209,,10055.3,61922,f664403
pimento_pce_place_4,pimento_pce,place_repair,-59.9,-47257.4,0.3,,,10064.1,61945,f664403
pimento_pce_place_5,pimento_pce,place,-303.2,-442123.8,-18.6,,,11092.6,67540,not kept
pimento_pce_place_5,pimento_pce,place_repair,-86.3,-71568.3,0.0,,,11104.2,67614,not kept
pimento_pce_synth_2,pimento_pce,synth,,,,,,8384.0,55050,36a5e7a
pce_bank_route_1,pce_bank,cts,0.1,0,10.0,,,,,012911d
pce_bank_route_1,pce_bank,global_route,6.0,0,10.0,0,,,,012911d
pce_bank_route_1,pce_bank,final,-4.05,-4.05,-1.44,0,0,3235.6,17613,012911d
pce_bank_route_1,pce_bank,signoff,1.19,0,5.57,0,0,3235.6,17613,012911d
pimento_pce_place_6,pimento_pce,place,-175.8,-180725.1,-17.5,,,10066.1,61096,ab0fc21
pimento_pce_place_6,pimento_pce,place_repair,-31.9,-74.5,-3.2,,,10082.7,61168,ab0fc21
pimento_pce_cts_1,pimento_pce,place_repair,-84.5,-9534.8,0.1,,,,61615,3edb8ed
pimento_pce_cts_1,pimento_pce,cts,,,-33.0,,,,,3edb8ed
pimento_pce_cts_1,pimento_pce,global_route_trial,,,,74544,,,,3edb8ed
pimento_pce_floorplan_trial_1,pimento_pce,global_route_trial,,,,490615,,,,ab0fc21
pimento_pce_floorplan_trial_1,pimento_pce,global_route_trial,,,,366996,,,,ab0fc21
pimento_pce_floorplan_trial_2,pimento_pce,place_repair,-36.4,-287.0,,,,,,ab0fc21
pimento_pce_floorplan_trial_2,pimento_pce,global_route_trial,,,,29230,,,,ab0fc21
pimento_pce_cts_2,pimento_pce,cts,-305.2,-191875.5,-50.5,,,,,2cd49fe
pimento_pce_cts_3,pimento_pce,cts,-409.3,-280400.9,-65.8,,,,,0d86f2f
pimento_pce_route_1,pimento_pce,global_route,,,,21665,,,,c287898
pimento_pce_route_1,pimento_pce,detail_route_pass_0,,,,,125606,,,c287898
pimento_pce_floorplan_trial_3,pimento_pce,place_repair,-47.9,-2190.5,,,,,,c287898
pimento_pce_floorplan_trial_3,pimento_pce,global_route_trial,,,,57472,,,,c287898
pimento_pce_floorplan_trial_3,pimento_pce,global_route_trial,,,,177789,,,,c287898
pce_bank_route_2,pce_bank,signoff,-80.9,-3954.0,-7.2,0,0,3294.6,,9eaa374
pimento_pce_route_2,pimento_pce,global_route_trial,,,,2832,,,,0603a90
pimento_pce_route_2,pimento_pce,global_route_trial,,,,66,,,,0603a90
pimento_pce_route_2,pimento_pce,place_repair,-11.7,,0.1,,,,,0603a90
pimento_pce_route_2,pimento_pce,cts,,,-42.1,,,,,0603a90
pimento_pce_route_2,pimento_pce,global_route,,,,60,,,,0603a90
pimento_pce_route_2,pimento_pce,detail_route_pass_0,,,,,129579,,,0603a90
pimento_pce_route_2,pimento_pce,detail_route_pass_1,,,,,103251,,,b5d7d1d
pimento_pce_route_2,pimento_pce,detail_route_pass_0_cache_padded,,,,,127625,,,dc094e4
pimento_pce_route_2,pimento_pce,signoff,-917.4,-1605000.0,-104.7,60,13011,11425.4,,b5d7d1d
pimento_pce_route_2,pimento_pce,place_repair_no_wide_andor,-49.9,,0.2,,,,57263,working tree
pimento_pce_route_2,pimento_pce,global_route_no_wide_andor,,,,0,,,,working tree
pimento_pce_route_2,pimento_pce,detail_route_pass_0_no_wide_andor,,,,,87130,,,working tree
pimento_pce_synth_3,pimento_pce,synth,,,,,,10609.3,72160,8020a62
pimento_pce_floorplan_trial_4,pimento_pce,place,-376.5,-29897.4,-18.6,,,10193.8,62029,87dad1e
pimento_pce_floorplan_trial_4,pimento_pce,global_route_placed,,,,30796,,,,87dad1e
pce_bank_route_3,pce_bank,signoff,16.5,0,8.4,0,0,3758.9,22140,e53e2fd
pce_bank_route_4,pce_bank,global_route,-449.2,-154389.7,,0,,,,6822bba
pimento_pce_synth_4,pimento_pce,synth,,,,,,10684.4,72817,d4296e1
pimento_pce_synth_5,pimento_pce,synth,,,,,,8848.6,56686,5f86c54
pimento_pce_cts_4,pimento_pce,cts_trial,,,,,,,,f506629
pce_bank_route_5,pce_bank,signoff,-25.2,-56.2,8.0,0,0,3740.5,21829,f506629
pimento_pce_floorplan_trial_6,pimento_pce,place,-586.6,-465055.4,,,,,,36a68cf
pimento_pce_floorplan_trial_6,pimento_pce,global_route_placed,,,,23280,,,,36a68cf
pce_bank_eco_2,pce_bank,eco,21.5,0,8.4,,0,,,1534abc
pce_bank_eco_2,pce_bank,signoff,16.5,0,8.4,,,,,1534abc
pimento_pce_floorplan_trial_6,pimento_pce,place_diverged,-270.4,-333411.3,-15.7,,,12743.8,78062,working tree
pimento_pce_floorplan_trial_6,pimento_pce,global_route_placed_diverged,,,,27565,,,,working tree
pimento_pce_floorplan_trial_7,pimento_pce,place_cache_by_bit,-634.2,-600351.6,-15.6,,,13679.0,80700,working tree
pimento_pce_floorplan_trial_7,pimento_pce,global_route_placed_cache_by_bit,,,,24479,,,,working tree
pimento_pce_floorplan_trial_7,pimento_pce,place_cache_gates_by_bit,-477.4,-418918.3,-18.2,,,13729.5,81119,working tree
pimento_pce_floorplan_trial_8,pimento_pce,global_place_diverged,,,,,,,,working tree
pimento_pce_floorplan_trial_9,pimento_pce,place,-687.5,-600979.1,-18.8,,,13628.3,80226,c2300c1
pimento_pce_floorplan_trial_9,pimento_pce,global_route_placed,,,,23826,,,,c2300c1
pimento_pce_floorplan_trial_10,pimento_pce,place_spine_72.5,-564.6,-436904.8,-18.9,,,13606.3,80076,1d2d336
pimento_pce_floorplan_trial_10,pimento_pce,global_route_placed_spine_72.5,,,,14296,,,,1d2d336
pimento_pce_cache_slice,pimento_pce,synth,,,,,,8874.2,57422,2cf2bbc
pce_bank_eco_3,pce_bank,signoff_timing,-104.7,,11.3,,0,,,4a6f99a
pimento_pce_floorplan_trial_11,pimento_pce,place,-342.8,-442072.2,-16.3,,,11706.1,65264,8a98901
pimento_pce_floorplan_trial_11,pimento_pce,global_route_placed,,,,42743,,,,8a98901
pimento_pce_floorplan_trial_12,pimento_pce,place,-361.4,-426315.1,-18.4,,,11638.9,65080,fe459ce
pimento_pce_floorplan_trial_12,pimento_pce,global_route_placed,,,,13742,,,,fe459ce
pimento_pce_answer_slice,pimento_pce,synth,,,,,,8821.5,57003,faa822f
pce_bank_eco_4,pce_bank,signoff,-16.8,-61.8,7.7,,0,3748.6,,7cfad04
pimento_pce_floorplan_trial_13,pimento_pce,place,-406.9,-368531.4,-18.3,,,11593.9,64779,30f2758
pimento_pce_floorplan_trial_13,pimento_pce,global_route_placed,,,,5063,,,,30f2758
pimento_pce_cts_5,pimento_pce,place_repair,-2.8,-11.3,0.1,,,,,30f2758
protocol_models_1,both,model,,,,,,,,2fe32cb
pimento_pce_synth_6,pimento_pce,synth,,,,,,8821.5,57003,efcd204
pimento_pce_place_7,pimento_pce,place,-459.4,-375978.4,-18.7,,,11571.0,64695,efcd204
pce_bank_route_6,pce_bank,signoff,-16.1,-16.1,13.6,,0,3691.2,21438,efcd204
pce_bank_route_7,pce_bank,signoff,7.4,0,13.7,,0,3697.7,21477,4142af5
pimento_pce_place_8,pimento_pce,place,-379.9,-337580.6,-18.8,2270,,11571.7,64697,aec2ecd
pimento_pce_place_9,pimento_pce,place,-459.4,-375978.4,-18.7,530,,11571.0,64695,aec2ecd
pimento_pce_place_10,pimento_pce,place,-372.7,-336946.5,-18.8,1073,,11571.7,64697,33aec0c
pce_bank_route_8,pce_bank,signoff,18.8,0,11.6,0,0,3729.8,21651,33aec0c
pimento_pce_route_3,pimento_pce,place,-492.3,-380838.4,-18.5,,,11599.0,64808,819a853
pimento_pce_route_3,pimento_pce,place_repair,-22.0,-2493.2,0.0,,,,,819a853
pimento_pce_route_3,pimento_pce,cts,,,-86.1,,,,,819a853
pimento_pce_route_3,pimento_pce,global_route,,,,4334,,,,819a853
pimento_pce_route_3,pimento_pce,global_route_20_iterations,,,,4348,,,,819a853
pimento_pce_route_3,pimento_pce,detail_route_pass_0,,,,,69094,,,819a853
pimento_pce_route_3,pimento_pce,detail_route_pass_1,,,,,29176,,,819a853
pimento_pce_route_3,pimento_pce,signoff,-1700.2,-1857000.0,-231.6,4334,3499,13443.8,75121,819a853
netlist_checks_4,both,netlist_checks,,,,,,,,819a853
pimento_pce_route_4,pimento_pce,cts_setup_repair,-283.7,-157866.9,-116.4,,,,,76f09d6
pimento_pce_route_4,pimento_pce,global_route,,,,4931,,,,76f09d6
pimento_pce_route_4,pimento_pce,detail_route_pass_0,,,,,70845,,,76f09d6
pimento_pce_route_4,pimento_pce,detail_route_pass_1,,,,,32691,,,76f09d6
pimento_pce_route_4,pimento_pce,signoff,-697.8,-1490000.0,-296.1,4931,3926,13416.7,74803,76f09d6
netlist_checks_5,both,netlist_checks,,,,,,,,76f09d6
pimento_pce_cts_6,pimento_pce,cts_trial_stock,,,,,,,,064033b
pimento_pce_cts_6,pimento_pce,cts_trial_buffers_30um,,,,,,,,064033b
pimento_pce_cts_6,pimento_pce,cts_trial_bands_8,,,,,,,,064033b
pimento_pce_cts_6,pimento_pce,cts_trial_bands_16_buffers_30um,,,,,,,,064033b
pimento_pce_cts_6,pimento_pce,cts_setup_repair_stock,-254.8,-169520.2,,,,,,5f1ba61
pimento_pce_cts_6,pimento_pce,cts_setup_repair_bands_8_stopped,-418.1,-444664.1,,,,,,5f1ba61
pce_bank_route_8,pce_bank,signoff_from_root,18.8,,11.6,,,3729.8,,bcad5aa
pimento_pce_route_5,pimento_pce,global_route_repair_design,-611.6,,-308.4,4931,,,,18b998d
pimento_pce_route_5,pimento_pce,detail_route_pass_0,,,,,72017,,,18b998d
pimento_pce_route_5,pimento_pce,detail_route_pass_1,,,,,32996,,,18b998d
pimento_pce_route_5,pimento_pce,global_route_setup_repair_stopped,-549.0,-267649.6,,4931,,,,5bb2403
pimento_pce_route_5,pimento_pce,signoff,-663.0,,-285.9,4931,,13584,,18b998d
pimento_pce_route_6,pimento_pce,global_route_repair_design,-673.2,,-275.7,5075,,,,890394a
pimento_pce_route_6,pimento_pce,detail_route_pass_0,,,,,77950,,,890394a
pimento_pce_route_6,pimento_pce,detail_route_pass_1,,,,,36382,,,890394a
pimento_pce_route_6,pimento_pce,signoff,-784.0,,-269.7,5075,,13508,,bbddf2b
pce_bank_route_9,pce_bank,signoff,13.6,0,12.6,0,0,3665.9,21041,e12aaf7
