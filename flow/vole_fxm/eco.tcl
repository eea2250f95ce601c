set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/vole_fxm/clock_sinks.tcl
set report_dir $::env(VOLE_DIR)/route
set eco_route guides
if { [info exists ::env(ECO_ROUTE)] } {
  set eco_route $::env(ECO_ROUTE)
  set report_dir $::env(REPORT_DIR)
}
set block [ord::get_db_block]

# ROUTED PARASITICS
# The SPEF comes from a session of its own (flow/common/extract.tcl on the same database):
# extract_parasitics rewrites the routed wires it reads, and on T14's routed database it dropped
# 30,273 of its 31,556 patch rectangles. The incremental routes of T7 and E4 (and most likely
# E1 and E3, whose scripts were not kept) kept wires that an extraction in their own session
# had rewritten so, and met 200,000 to 860,000 violations.
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/${design}_$corner.spef
}
puts "before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_clock_arrivals

# CELLS AND NETS BEFORE THE REPAIR
# Only the incremental route needs the nets' signatures.
source flow/vole_fxm/eco_lib.tcl
set placed [cell_signatures $block]
set nets_before [dict create]
if { $eco_route eq "incremental" } {
  set nets_before [net_signatures $block]
}

# INCREMENTAL GLOBAL ROUTE
# The incremental global route keeps every net's guides and gives new ones to the nets that
# the trim and the repair change.
remove_fillers
global_route -start_incremental

# PARTITION CLOCK TRIM
source flow/vole_fxm/clock_trim.tcl
report_clock_arrivals

# REPAIR
# Functional mode holds scan_en and test_mode by case analysis, so the flow never saw the slew
# of their nets, nor the reset pins' path around the bypassed synchronizers that shift mode
# times against the same 1 ns bound. Both enables are left free for the slew and setup repair.
set enables [get_ports {scan_en test_mode}]
unset_case_analysis $enables
# Every signal net is routed again below, and in run T8 nets that cross the partition stack
# came out of a fresh route up to 70 ps slower at SS than the extracted routes that this repair
# reads.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
set_case_analysis 0 $enables

# A path into a partition reads 4 to 6 ps worse flat than through the partition's timing view,
# so the partition clock pins take 15 ps more hold uncertainty for this repair. The margin of
# 8 ps aims at +5 ps of flat hold at FF; with 5 ps, run E5 left +3.7 ps after its route.
set partition_clocks [get_pins -of_objects [get_cells u_part*] -filter "name == clk"]
set_clock_uncertainty -hold 25 $partition_clocks
repair_timing -hold -hold_margin 8 -setup_margin 0
unset_clock_uncertainty -hold $partition_clocks

# LEGALIZATION
set boxes [legalize_changed $block $placed]

# INCREMENTAL ROUTE
# Only the nets that the repair changed lose their wires (flow/vole_fxm/eco_lib.tcl), and the
# route runs in a session of its own (flow/vole_fxm/eco_route.tcl), so that a stop on a pin
# without an access point can start again from this database with that pin's net taken out too.
if { $eco_route eq "incremental" } {
  unroute_changed $block $nets_before $boxes
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
  write_db $report_dir/eco_placed.odb
  exit
}

# ROUTE AGAIN FROM THE KEPT GUIDES
# Every signal net is routed again from the guides that the incremental global route kept, so
# that the clock nets and every untouched net keep their paths (run E5: the partition pins'
# clock arrivals moved by at most 3 ps). Routing only the nets that the repair changed is
# pending: with the extraction in a session of its own the router came within 800 violations
# (runs E7, E8, E9), but it can stop on a kept net's pin without an access point (DRT-1231),
# and a second detailed route in the same session after such a stop ended with 614 violations
# (run E8), so a retry needs a session of its own.
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/drc_eco.rpt -droute_end_iter 64 -verbose 1

source flow/vole_fxm/eco_finish.tcl
