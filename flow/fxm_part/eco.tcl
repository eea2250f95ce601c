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
# The port budgets count from the register at the mean clock arrival, which the SDC chooses
# when it is read. Read before the parasitics, it chose another register than sign-off does, and
# in run T20 this session read a scan input path at +0.9 ps of hold and +17.2 ps of setup where
# sign-off read -3.1 and +26.1. Read again after them, on the final database of that run, it
# gives -2.6 and +26.9.
read_sdc $::env(SDC_FILE)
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
# Both corners are loaded here, while sign-off reads one at a time, so the margins cover that
# step as well as the route below.
set setup_margin 8
set hold_margin 12
global_route -start_incremental

# The enables are freed for the slew repair, since with them held the scan enable's net has no
# slew; in run P17 its SE pins reached 360 ps at SS after the route.
set enables [get_ports {scan_en test_mode}]
unset_case_analysis $enables

# SCAN ENABLE LOADS IN CLUSTERS
# The scan enable's tree, buffered on estimated wires, had nets of up to 62 SE pins spread
# over 20 um; routed, the farthest pins read 357.8 ps of slew at FF in run P20 (limit 320).
# Each net of the tree with more than 24 loads has its loads halved along the wider side
# until no group has more than 24, and each group gets a buffer of its own at its centre.
set cluster_cell BUFx4f_ASAP7_75t_R
set cluster_loads 24
proc pin_xy { pin } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}
proc load_groups { pins limit } {
  if { [llength $pins] <= $limit } {
    return [list $pins]
  }
  set points [lmap pin $pins {list $pin {*}[pin_xy $pin]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [load_groups [lrange $sorted $half end] $limit]]
}
set dbu [$block getDbUnitsPerMicron]
set pending [list [get_nets scan_en]]
set tree_nets 0
set cluster_buffers 0
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  incr tree_nets
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    set lib_cell [$cell liberty_cell]
    if { [$lib_cell is_buffer] || [$lib_cell is_inverter] } {
      lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  if { [llength $loads] <= $cluster_loads } {
    continue
  }
  foreach group [load_groups $loads $cluster_loads] {
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [pin_xy $pin] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {double($sum_x) / [llength $group] / $dbu}] \
      [expr {double($sum_y) / [llength $group] / $dbu}]]
    insert_buffer -buffer_cell $cluster_cell -net [get_full_name $net] -load_pins $group \
      -location $centre -buffer_name eco_se -net_name eco_se_net
    incr cluster_buffers
  }
}
puts "ECO scan enable tree: $tree_nets nets, $cluster_buffers cluster buffers"
repair_design -slew_margin 20
set_case_analysis 0 $enables
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# LOAD SPLIT AT OUTPUT PORTS
# A register that ends a scan chain drives its output buffer and its functional loads from one
# QN pin, which the setup repair does not split (RSZ-0075 in run P15). Where such a port path
# is short of its margin, the functional loads move behind a buffer of their own. Sign-off read
# these output paths about 9 ps worse than this session in runs P15 and P17, hence the margin.
set split_cell BUFx4_ASAP7_75t_R
set split_margin 20
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $split_margin] {
  set end [get_property $path endpoint]
  if { ![$end is_top_level_port] } {
    continue
  }
  set port_driver [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $end]] \
    -filter "direction == output"]
  if { [llength $port_driver] != 1 } {
    continue
  }
  set buffer_input [get_pins -of_objects [get_cells -of_objects $port_driver] -filter "direction == input"]
  set feed [get_nets -of_objects $buffer_input]
  set others {}
  foreach load [get_pins -of_objects $feed -filter "direction == input"] {
    if { [get_full_name $load] ne [get_full_name $buffer_input] } {
      lappend others $load
    }
  }
  if { [llength $others] } {
    puts "ECO load split at [get_full_name $end]: [llength $others] loads of [get_full_name $feed]"
    insert_buffer -buffer_cell $split_cell -net [get_full_name $feed] -load_pins $others \
      -buffer_name eco_split -net_name eco_split_net
  }
}

repair_timing -hold -hold_margin $hold_margin -setup_margin 0

# LEFTOVER HOLD
# The hold repair can leave an endpoint short of its margin (RSZ-0064 in run P15, on scan_in
# paths to SI pins). One buffer goes in at the first load pin after the path's startpoint,
# where the slew is sharp, if the endpoint's setup slack can pay for it. At the endpoint itself,
# behind a long wire, a BUFx2 cost 63 ps at SS (run P17).
set delay_cell BUFx2_ASAP7_75t_R
set delay_cost 20
set delayed {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
  set end [get_property $path_end endpoint]
  if { [$end is_top_level_port] || [get_property $end slack_max] <= $delay_cost } {
    continue
  }
  set pins [lreverse [[$path_end path] pins]]
  set start [lindex $pins 0]
  set start_inst [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
  foreach pin [lrange $pins 1 end] {
    if { [get_property $pin direction] eq "input" && ![$pin is_top_level_port]
         && [get_full_name [$pin instance]] ne $start_inst } {
      if { [get_full_name $pin] ni $delayed } {
        lappend delayed [get_full_name $pin]
      }
      break
    }
  }
}
puts "ECO delay buffers: [llength $delayed] pins"
foreach name $delayed {
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] -buffer_name eco_hold \
    -net_name eco_hold_net
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/drc_eco.rpt -droute_end_iter 64 -verbose 1

write_db $::env(OUTPUT)
