source flow/common/setup.tcl
set report_dir $::env(VOLE_DIR)/route

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter 64 -verbose 1

# FILL
# Every row is filled, decap first where it fits. Each gap takes fill of its neighbours'
# threshold voltage, so all three flavours are offered.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ANTENNAS
check_antennas -report_file $report_dir/antenna.rpt

write_db $report_dir/route.odb
