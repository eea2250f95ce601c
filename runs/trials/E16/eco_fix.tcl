set ::clock_tree_built 1
source flow/common/setup.tcl
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# ROUTED PARASITICS
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
read_sdc $::env(SDC_FILE)
set enables [get_ports {scan_en test_mode}]

proc report_misses { label } {
  puts "$label"
  report_checks -path_delay min -to [get_pins {u_deinterleave.part_valid[7]_reg/SI}] -format end
  set_case_analysis 1 [get_ports test_mode]
  report_checks -path_delay max -to [get_pins {u_deinterleave.part_valid[7]_reg/D}] -format end
  set_case_analysis 0 [get_ports test_mode]
}
report_misses "before the fix"

# EDITS
remove_fillers
global_route -start_incremental
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Hold at the SI pin: one delay cell in the stitch from the gated tree's register
set si_pin [get_pins {u_deinterleave.part_valid[7]_reg/SI}]
set si_net [get_nets -of_objects $si_pin]
insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_full_name $si_net] -load_pins $si_pin \
  -buffer_name eco_fix_hold_0 -net_name eco_fix_hold_net
# Setup of the reset bypass path in shift mode: a stronger driver for the long D wire
replace_cell [get_cells place3706] BUFx4f_ASAP7_75t_SL
replace_cell [get_cells _17759_] NAND2x1_ASAP7_75t_SL

# LEGALIZATION
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "changed cells: [join [lmap inst $changed {$inst getName}] { }]"

# ROUTE THE TOUCHED NETS
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [join [lmap net $nets {$net getName}] { }]"
global_connect
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/drc_eco.rpt -droute_end_iter 64 -verbose 1

source flow/vole_fxm/eco_finish.tcl
read_sdc $::env(SDC_FILE)
report_misses "after the fix"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
