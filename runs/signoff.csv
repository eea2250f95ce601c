name,figure,value
fxm_part,bench_blocks_per_kcycle,1562
fxm_part,cell_area_um2,1641.77
fxm_part,core_area_um2,7996.14
fxm_part,die_area_um2,8190.93
fxm_part,excepted_endpoints,0
fxm_part,exceptions,4
fxm_part,hold_slack_ns,0.003502
fxm_part,period_ns,1
fxm_part,power_mw,61.8522
fxm_part,setup_slack_ns,0.002888
fxm_part,synth_cells,10578
fxm_part,timed_endpoints,8362
fxm_part,wire_length_um,103023
vole_fxm,bench_blocks_per_kcycle,1562
vole_fxm,bench_full_load_from_ns,16427
vole_fxm,bench_full_load_to_ns,22207
vole_fxm,cell_area_um2,3393.9
vole_fxm,core_area_um2,52820.3
vole_fxm,die_area_um2,53881.3
vole_fxm,excepted_endpoints,1460
vole_fxm,exceptions,11
vole_fxm,hold_slack_ns,0.005788
vole_fxm,max_delays_ns,1
vole_fxm,period_ns,1
vole_fxm,power_mw,296.626
vole_fxm,setup_slack_ns,0.014366
vole_fxm,synth_cells,17077
vole_fxm,timed_endpoints,21172
vole_fxm,wire_length_um,319924
