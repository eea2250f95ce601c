set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/vole_fxm/clock_sinks.tcl
source flow/vole_fxm/eco_lib.tcl
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# FIX STAGE
# The ECO stage repairs on the parasitics of the first route and then routes every signal net
# again, and the new wires move some slacks: in run T22 a scan stitch that its repair left at
# +8 ps of hold read -9.4 ps at sign-off, and a reset bypass path in shift mode -11.0 ps of
# setup. The flavour swaps that follow keep the wires and mended neither. This stage reads the
# parasitics extracted after the ECO's route (flavour swaps keep every wire and pin), repairs the
# setup and hold misses left, with the margins below, and routes only the nets whose pins
# changed, with their neighbours, in sessions of their own (flow/vole_fxm/eco_route.tcl). With
# nothing to mend it writes no database, and make takes the flavour swaps' database as it is.
set setup_margin 3.0
set hold_margin 5.0

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
# The port budgets count from the register nearest the mean clock arrival, which needs the
# routed parasitics: the constraints are read again, as sign-off reads them after its SPEF.
read_sdc $::env(SDC_FILE)
set enables [get_ports {scan_en test_mode}]

# Worst setup slack with the enables free, which times the reset pins' path around the bypassed
# synchronizers as shift mode does, and worst hold slack in functional mode
proc fix_slacks { label } {
  global enables
  unset_case_analysis $enables
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set_case_analysis 0 $enables
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "%s: worst setup %.1f ps (enables free), worst hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}
lassign [fix_slacks "before the fix"] setup_before hold_before
report_clock_arrivals

if { $setup_before >= $setup_margin && $hold_before >= $hold_margin } {
  puts "Fix stage: nothing to mend"
  exit 0
}

set placed [cell_signatures $block]
set nets_before [net_signatures $block]
remove_fillers
global_route -start_incremental

# REPAIR
# As in the ECO stage: setup with the enables free, then hold with 15 ps more uncertainty at the
# partition clock pins, since a path into a partition reads worse flat than through its view.
if { $setup_before < $setup_margin } {
  unset_case_analysis $enables
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  set_case_analysis 0 $enables
}
set partition_clocks [get_pins -of_objects [get_cells u_part*] -filter "name == clk"]
set_clock_uncertainty -hold 25 $partition_clocks
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
unset_clock_uncertainty -hold $partition_clocks

set boxes [legalize_changed $block $placed]
if { [llength $boxes] == 0 } {
  puts "Fix stage: the repair changed no cell"
  exit 0
}
unroute_changed $block $nets_before $boxes
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_fix.rpt
write_db $report_dir/eco_placed.odb
