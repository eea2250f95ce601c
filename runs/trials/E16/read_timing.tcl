set ::clock_tree_built 1
source flow/common/setup.tcl
foreach corner $corners { read_spef -corner $corner build/vole_fxm/route/fix/eco_after.spef }
read_sdc $::env(SDC_FILE)
puts "func"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -to [get_pins {u_deinterleave.part_valid[7]_reg/SI}] -format end
report_checks -path_delay min -group_path_count 3 -format end
set_case_analysis 1 [get_ports test_mode]

puts "shift"
report_worst_slack -max -digits 1
report_checks -path_delay max -to [get_pins {u_deinterleave.part_valid[7]_reg/D}] -format end
report_checks -path_delay max -group_path_count 5 -format end
