set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/vole_fxm/clock_sinks.tcl
set report_dir $::env(VOLE_DIR)/route_guides
set block [ord::get_db_block]

# ROUTED PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $report_dir/eco_before.spef
}
puts "before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_clock_arrivals

# CELLS BEFORE THE REPAIR
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# The incremental global route gives new guides to the nets that the repair changes, and every
# other net keeps the guides of the route stage.
remove_fillers
global_route -start_incremental

# Functional mode holds scan_en and test_mode by case analysis, so the flow never saw the slew
# of their nets, nor the reset pins' path around the bypassed synchronizers that shift mode
# times against the same 1 ns bound. Both enables are left free for the slew and setup repair.
set enables [get_ports {scan_en test_mode}]
unset_case_analysis $enables
# The whole design is routed again below, and in run T8 nets that cross the partition stack
# came out of that route up to 70 ps slower at SS than the extracted routes that this repair
# reads (two pins stayed over the limit at sign-off with a 10% margin).
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
set_case_analysis 0 $enables

# A path into a partition reads 4 to 6 ps worse flat than through the partition's timing view,
# so the partition clock pins take 15 ps more hold uncertainty for this repair.
set partition_clocks [get_pins -of_objects [get_cells u_part*] -filter "name == clk"]
set_clock_uncertainty -hold 25 $partition_clocks
repair_timing -hold -hold_margin 5 -setup_margin 0
unset_clock_uncertainty -hold $partition_clocks

# LEGALIZATION
# Only new and resized cells move. Every other cell is locked while the placer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed $name] || [dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]] } {
    incr changed_cells
  }
}
puts "ECO changed $changed_cells cells"

# ROUTE AGAIN FROM THE GUIDES
# Every signal net is routed again, as in eco.tcl, but from the route stage's guides, so that the
# clock nets and every untouched net keep their paths (run E5). Keeping the untouched nets' wires
# as well failed four times (runs T7, E1, E3 and E4).
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/drc_eco.rpt -droute_end_iter 64 -verbose 1

# FILL
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/antenna_eco.rpt

# The database is written before the extraction below, which drops the router's patches
write_db $report_dir/eco.odb

# TIMING AFTER THE ECO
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
