# FILL
source flow/vole_fxm/fill.tcl
check_antennas -report_file $report_dir/antenna_eco.rpt

# The database is written before the extraction below, which drops the router's patches
write_db $report_dir/eco.odb

# TIMING AFTER THE ECO
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/eco_after.spef
foreach corner $corners {
  read_spef -corner $corner $report_dir/eco_after.spef
}
puts "after the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_clock_arrivals
