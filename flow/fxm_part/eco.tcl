# The SDC is read as sign-off's functional mode reads it, with the scan enable and test mode
# held off, so that the port budgets count from the register that sign-off chooses. With both
# free, as in the rest of the flow, run P15's reference sat about 8 ps away from sign-off's.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/setup.tcl
set report_dir [file dirname $::env(OUTPUT)]
set block [ord::get_db_block]

# ROUTED PARASITICS
# The SPEF comes from a session of its own on the same database, because extract_parasitics
# rewrites the routed wires that it reads.
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/${design}_$corner.spef
}
puts "before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CELLS BEFORE THE REPAIR
proc cell_signature { inst } {
  return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [cell_signature $inst]
}

# REPAIR
# Both corners are loaded here, while sign-off reads one at a time and may take another
# reference register at each, so the margins cover that step as well as the route below.
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -setup_margin 8 -repair_tns 100
repair_timing -hold -hold_margin 12 -setup_margin 0

# LEGALIZATION
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [dict get $placed $name] eq [cell_signature $inst]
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

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed $name] || [dict get $placed $name] ne [cell_signature $inst] } {
    incr changed
  }
}
puts "ECO changed $changed cells"

# ROUTE AGAIN FROM THE KEPT GUIDES
# The incremental global route keeps every net's guides and gives new ones to the nets that
# the repair changed. Every signal net is then routed again from its guides, so that clock
# nets and untouched nets keep their paths.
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
detailed_route -output_drc $report_dir/drc_eco.rpt -droute_end_iter 64 -verbose 1

write_db $::env(OUTPUT)
