set ::clock_tree_built 1
source flow/common/setup.tcl
set report_dir $::env(VOLE_DIR)/route
set block [ord::get_db_block]
set db [ord::get_db]

# ROUTED PARASITICS
# Only threshold voltage flavours change here. They share each cell's layout and pins, so the
# wires and the parasitics that the ECO stage extracted stay as they are. Extraction in this
# session would drop the router's patches from the database.
foreach corner $corners {
  read_spef -corner $corner $report_dir/eco_after.spef
}
puts "before the flavour swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1

# FLAVOURS
# From slow to fast: RVT, LVT, SLVT
set flavours {R L SL}

proc swap_flavour { inst step } {
  global db flavours
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour] || [string match ICG* $name] ||
       [string match TAPCELL* $name] } {
    return 0
  }
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if { $index < 0 || $index >= [llength $flavours] } {
    return 0
  }
  set master [$db findMaster $stem[lindex $flavours $index]]
  if { $master eq "NULL" } {
    return 0
  }
  $inst swapMaster $master
  return 1
}

proc path_cells { path } {
  return [lmap pair [path_outputs $path] {lindex $pair 0}]
}

# Cells on a path, each with its output pin on the path
proc path_outputs { path } {
  global block
  set pairs {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { $inst ne "NULL" } {
      lappend pairs [list $inst [get_full_name $pin]]
    }
  }
  return $pairs
}

# Pins over their slew limit, from the check report
proc slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [string match *VIOLATED* $line] } {
      lappend pins {*}[get_pins -quiet [lindex $line 0]]
    }
  }
  return $pins
}

# CELLS TO SWAP
# Every choice is made from the timing before any swap, because a session's slacks are not
# updated correctly after a master swap (a setup slack of -922 ps in one such session, +63.5 ps
# read afresh). The final report times the result in new sessions.
set setup_margin 5.0
set hold_margin 2.0
set setup_reserve 50.0
# Setup is searched with scan_en and test_mode free, so that the reset pins' path around the
# bypassed synchronizers, which shift mode times, is included.
set enables [get_ports {scan_en test_mode}]
unset_case_analysis $enables
set faster {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin] {
  lappend faster {*}[path_cells $path]
}
set_case_analysis 0 $enables
set setup_cells [llength [lsort -unique $faster]]
foreach pin [slew_violators] {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if { $inst ne "NULL" } {
      lappend faster $inst
    }
  }
}
set faster [lsort -unique $faster]

# A cell on a path that misses hold, the launching register included, is made slower only if
# its output keeps a large setup slack.
set hold_cells {}
foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend hold_cells {*}[path_outputs $path]
}
# Slacks are read only once the paths are read out, since reading one leaves the paths stale
set slower {}
foreach pair [lsort -unique $hold_cells] {
  lassign $pair inst pin_name
  set slack [get_property [sta::find_pin $pin_name] slack_max]
  if { $slack > $setup_reserve && [lsearch -exact $faster $inst] < 0 } {
    lappend slower $inst
  }
}
puts "hold cells [llength [lsort -unique $hold_cells]], with setup slack to spare [llength $slower]"

# A hold miss whose launching register is already the slowest flavour (run T9: -6.0 ps at FF on
# one scan path, after the ECO route) is mended at the clock: the leaf buffer of its launching
# register one flavour slower, that of its capturing register one flavour faster, and the
# capturing register one flavour slower. A leaf buffer serves a dozen registers, so the new
# databases are judged by the final report and by flat timing in fresh sessions.
proc clock_driver { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return NULL
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    return NULL
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    return NULL
  }
  return $inst
}
set leaf_slower {}
set leaf_faster {}
set capture_slower {}
foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set on_path [lmap pair [path_outputs $path] {lindex $pair 0}]
  set slowed [lmap inst $on_path {expr {[lsearch -exact $slower $inst] >= 0 &&
    ![string match *_[lindex $flavours 0] [[$inst getMaster] getName]] ? $inst : [continue]}}]
  if { [llength $slowed] > 0 } {
    puts "hold miss at [get_full_name $end]: a cell on the path is made slower"
    continue
  }
  set launch_leaf [clock_driver [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]]
  set capture [get_cells -of_objects $end]
  set capture_leaf [clock_driver [get_pins -of_objects $capture -filter "name == CLK"]]
  if { $launch_leaf eq "NULL" || $capture_leaf eq "NULL" || $launch_leaf eq $capture_leaf } {
    puts "hold miss at [get_full_name $end]: no separate leaf buffers to change"
    continue
  }
  lappend leaf_slower $launch_leaf
  lappend leaf_faster $capture_leaf
  lappend capture_slower [sta::sta_to_db_inst $capture]
  puts "hold miss at [get_full_name $end]: leaf buffers [$launch_leaf getName] slower, [$capture_leaf getName] faster"
}

# SWAPS
set made_faster 0
foreach inst $faster {
  incr made_faster [swap_flavour $inst 1]
}
set made_slower 0
foreach inst $slower {
  incr made_slower [swap_flavour $inst -1]
}
puts "setup cells $setup_cells, slew and setup cells made faster $made_faster, hold cells made slower $made_slower"
set leaf_changes 0
foreach inst [lsort -unique $leaf_slower] {
  incr leaf_changes [swap_flavour $inst -1]
}
foreach inst [lsort -unique $leaf_faster] {
  incr leaf_changes [swap_flavour $inst 1]
}
foreach inst [lsort -unique $capture_slower] {
  if { [lsearch -exact $slower $inst] < 0 } {
    incr leaf_changes [swap_flavour $inst -1]
  }
}
puts "hold misses mended at the clock: $leaf_changes flavour changes"

write_db $report_dir/eco_vt.odb
