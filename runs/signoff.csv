name,figure,value
fxm_part,bench_blocks_per_kcycle,1562
fxm_part,cell_area_um2,1640.15
fxm_part,core_area_um2,7996.14
fxm_part,die_area_um2,8190.93
fxm_part,excepted_endpoints,0
fxm_part,exceptions,4
fxm_part,hold_slack_ns,-0.003149
fxm_part,period_ns,1
fxm_part,power_mw,61.8438
fxm_part,setup_slack_ns,0.00211
fxm_part,synth_cells,10578
fxm_part,timed_endpoints,8362
fxm_part,wire_length_um,102840
vole_fxm,bench_blocks_per_kcycle,1562
vole_fxm,bench_full_load_from_ns,16427
vole_fxm,bench_full_load_to_ns,22207
vole_fxm,cell_area_um2,3408.75
vole_fxm,core_area_um2,52820.3
vole_fxm,die_area_um2,53881.3
vole_fxm,excepted_endpoints,1460
vole_fxm,exceptions,11
vole_fxm,hold_slack_ns,0.007632
vole_fxm,max_delays_ns,1
vole_fxm,period_ns,1
vole_fxm,power_mw,296.634
vole_fxm,setup_slack_ns,0.013739
vole_fxm,synth_cells,17127
vole_fxm,timed_endpoints,21170
vole_fxm,wire_length_um,323781
