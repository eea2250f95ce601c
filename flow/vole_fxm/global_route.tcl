set ::clock_tree_built 1
source flow/common/setup.tcl
set report_dir $::env(VOLE_DIR)/route

# GLOBAL ROUTE
# M8 and M9 carry the supply mesh, so signals stop at M7.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTED PARASITICS
global_route -start_incremental
# Functional mode holds scan_en and test_mode by case analysis, which would hide their nets from
# the slew repair. The margin covers the change from global to detailed routes: in run T8 the
# detailed routes of nets that cross the partition stack came out up to 70 ps slower at SS.
set enables [get_ports {scan_en test_mode}]
unset_case_analysis $enables
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $enables
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 0
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $report_dir/global.odb
