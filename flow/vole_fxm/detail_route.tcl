source flow/common/setup.tcl
set report_dir $::env(VOLE_DIR)/route

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter 64 -verbose 1

# FILL
source flow/vole_fxm/fill.tcl

# ANTENNAS
check_antennas -report_file $report_dir/antenna.rpt

write_db $report_dir/route.odb
