set script_dir [file dirname [file normalize [info script]]]
set corner fast
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set problems {}

foreach path [list $::env(INPUT) $::env(SPEF) $::env(SDC_FILE) $::env(LEVEL_CONFIG)] {
  if { ![file readable $path] } {
    puts "Error: cannot read $path"
    exit 1
  }
}

# LIBRARIES
source $script_dir/../flow/common/platform.tcl
source $::env(LEVEL_CONFIG)
suppress_message STA 1212
define_corners $corner
foreach lib [corner_libs $corner] {
  if { ![file readable $lib] } {
    puts "Error: cannot read $lib"
    exit 1
  }
  read_liberty -corner $corner $lib
}

# DESIGN, PARASITICS AND CONSTRAINTS
read_db $::env(INPUT)
set block [ord::get_db_block]
read_spef -corner $corner $::env(SPEF)
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set hold_pattern "^$::env(HOLD_PREFIX)\[0-9\]+\$"
set sram_masters $macro_names
set reset_ports {rst_n core_rst_n reg_rst_n}
set test_ports {scan_en test_mode}
# Reset registers: the partition's edge register and data-path reset, the top's per-copy
# reset registers and both stages of every reset synchronizer
set reset_register {(^|\.)(rst_n_q|datapath_reset|part_rst_n\[[0-9]+\])_reg$|reset_sync\.(first|second)_stage_reg$}

# PLANTED FAULT
# With PLANT_CLOCK_BUFFER set, one hold-named buffer is put between a leaf clock buffer and one
# register clock pin, in memory only. No rule covers it, so the run must fail and name it.
if { [info exists ::env(PLANT_CLOCK_BUFFER)] } {
  set victim [lindex [all_registers -edge_triggered -clock_pins] 0]
  set victim_inst [$block findInst [get_full_name [get_cells -of_objects $victim]]]
  set victim_pin [$victim_inst findITerm [get_property $victim name]]
  set leaf_net [$victim_pin getNet]
  set planted [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "$::env(HOLD_PREFIX)999999"]
  set planted_net [odb::dbNet_create $block planted_clock_net]
  $victim_pin disconnect
  $victim_pin connect $planted_net
  [$planted findITerm A] connect $leaf_net
  [$planted findITerm Y] connect $planted_net
  puts "planted [$planted getName] between [$leaf_net getName] and [get_full_name $victim]"
}

report_worst_slack -min -digits 1

proc is_repeater { cell } {
  return [regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]
}

proc is_hold { cell } {
  global hold_pattern
  return [regexp $hold_pattern [get_full_name $cell]]
}

proc lib_area { cell } {
  return [get_property [get_property $cell liberty_cell] area]
}

proc output_pin { cell } {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

proc input_pin { cell } {
  return [get_pins -of_objects $cell -filter "direction == input"]
}

# Driver of a net: a pin, or a port name with a leading "port:"
proc net_driver { net } {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $drivers] == 1 } {
    return $drivers
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if { [llength $ports] == 1 } {
    return port:[get_full_name $ports]
  }
  return {}
}

# Walk back through repeaters to the cell pin or port that starts the signal
proc signal_source { pin } {
  set net [get_nets -quiet -of_objects $pin]
  while { $net ne "" } {
    set driver [net_driver $net]
    if { $driver eq "" || [string match port:* $driver] } {
      return $driver
    }
    set cell [get_cells -of_objects $driver]
    if { ![is_repeater $cell] } {
      return $driver
    }
    set net [get_nets -quiet -of_objects [input_pin $cell]]
  }
  return {}
}

# Walk forward through repeaters to the pins and ports that take the signal
proc signal_sinks { pin } {
  set sinks {}
  set frontier [list $pin]
  while { [llength $frontier] } {
    set next {}
    foreach driver $frontier {
      set net [get_nets -quiet -of_objects $driver]
      if { $net eq "" } {
        continue
      }
      foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend sinks port:[get_full_name $port]
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if { [is_repeater $cell] } {
          lappend next [output_pin $cell]
        } else {
          lappend sinks $load
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# Clock cells from the leaf driver of a register clock pin up to the clock port
proc clock_ancestors { clock_pin } {
  set cells {}
  set net [get_nets -quiet -of_objects $clock_pin]
  while { $net ne "" } {
    set driver [net_driver $net]
    if { [string match port:* $driver] } {
      lappend cells $driver
    }
    if { $driver eq "" || [string match port:* $driver] } {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend cells [get_full_name $cell]
    set clock_input [get_pins -quiet -of_objects $cell -filter "direction == input && name != ENA && name != SE"]
    if { [llength $clock_input] != 1 } {
      break
    }
    set net [get_nets -quiet -of_objects $clock_input]
  }
  return $cells
}

# Where a pin or port sits: port, partition pin, SRAM pin, register pin, clock gate pin or logic
proc pin_kind { pin } {
  global sram_masters
  if { [string match port:* $pin] } {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_property $pin name]
  if { [info exists ::partition] && $master eq $::partition } {
    return partition
  }
  if { $master in $sram_masters } {
    return sram
  }
  if { [regexp {^(SDF|DFF)} $master] } {
    return [expr {$name eq "CLK" ? "register_clock" : "register_$name"}]
  }
  if { [string match ICG* $master] } {
    return [expr {$name eq "CLK" ? "register_clock" : "gate_$name"}]
  }
  return logic
}

proc pin_name { pin } {
  return [expr {[string match port:* $pin] ? $pin : [get_full_name $pin]}]
}

# Interface of a port or partition pin, its name without the bus index
proc interface_of { pin } {
  if { [string match port:* $pin] } {
    return "port [regsub {\[[0-9]+\]$} [string range $pin 5 end] {}]"
  }
  set name [get_property $pin name]
  return "partition [regsub {\[[0-9]+\]$} $name {}]"
}

# HOLD BUFFERS AND CELL AREA
set hold_cells {}
set cell_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if { $master in $sram_masters || ([info exists partition] && $master eq $partition)
       || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  set cell_area [expr {$cell_area + [lib_area $cell]}]
  if { [is_hold $cell] } {
    lappend hold_cells $cell
  }
}
if { [llength $hold_cells] == 0 } {
  puts "Error: no cell matches $hold_pattern in $::env(INPUT)"
  exit 1
}

# CLASSIFICATION
# Each hold buffer is judged by the worst hold path through its output, and by the signal that
# its repeater chain carries from the driving cell to the sink pins. The signal decides first
# (test, then reset), then the sink (SRAM, then the level's edge), then the path inside.
set rows {}
set unclassified {}
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set out [output_pin $cell]
  set source [signal_source [input_pin $cell]]
  set sinks [signal_sinks $out]
  set source_kind [expr {$source eq "" ? "none" : [pin_kind $source]}]
  set sink_kinds [lsort -unique [lmap sink $sinks {pin_kind $sink}]]

  # Everything is read from the path before any other timing query, which would leave it stale
  set path [lindex [find_timing_paths -path_delay min -through $out -group_path_count 1 -endpoint_path_count 1] 0]
  set start {}
  set end {}
  set slack {}
  set start_kind none
  set end_kind none
  set points {}
  if { $path ne "" } {
    set slack [get_property $path slack]
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    foreach point [get_property $path points] {
      lappend points [get_property $point pin] [get_property $point arrival]
    }
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set start_kind [expr {[get_ports -quiet $start] ne "" ? "port" : [pin_kind $start_pin]}]
    set end_kind [expr {[get_ports -quiet $end] ne "" ? "port" : [pin_kind $end_pin]}]
    if { $start_kind eq "port" } {
      set start_pin port:$start
    }
    if { $end_kind eq "port" } {
      set end_pin port:$end
    }
  }
  set source_name [expr {$source eq "" ? "" : [pin_name $source]}]
  set start_cell [expr {$start_kind in {port none} ? "" : [get_full_name [get_cells -of_objects $start_pin]]}]

  # A buffer on a clock net, or one that drives nothing, serves no data path
  set class {}
  set detail {}
  set skew {}
  if { "register_clock" in $sink_kinds || [llength $sinks] == 0 || [llength [get_property [input_pin $cell] clocks]] } {
    set class {}
  } elseif { $source_name in [lmap port $test_ports {string cat port: $port}] || $start in $test_ports
       || ($source_kind eq "partition" && [get_property $source name] in $test_ports) } {
    set class test
    set detail [expr {$start ne "" ? $start : $source_name}]
  } elseif { $source_name in [lmap port $reset_ports {string cat port: $port}] || $start in $reset_ports
       || [regexp $reset_register $start_cell]
       || ($source_kind ne "none" && ![string match port:* $source] && [regexp $reset_register [get_full_name [get_cells -of_objects $source]]]) } {
    set class reset
    set detail [expr {$start_cell ne "" ? $start_cell : $source_name}]
  } elseif { $end_kind eq "sram" || ($path eq "" && "sram" in $sink_kinds) } {
    set class "SRAM input"
    set detail [expr {$end ne "" ? $end : [pin_name [lindex $sinks 0]]}]
    if { [regexp {^register_QN?$} $start_kind] } {
      set launch [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "name == CLK"]
      set capture [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "name == clk"]
      set skew [expr {([get_property $capture arrival_min_rise] + [get_property $capture arrival_max_rise]
        - [get_property $launch arrival_min_rise] - [get_property $launch arrival_max_rise]) / 2.0}]
    }
  } elseif { $start_kind in {port partition} || $end_kind in {port partition} || $source_kind in {port partition}
       || ($path eq "" && ("port" in $sink_kinds || "partition" in $sink_kinds)) } {
    set class "partition edge"
    set edge_pins {}
    foreach {kind pin} [list $start_kind $start_pin $end_kind $end_pin $source_kind $source] {
      if { $kind in {port partition} } {
        lappend edge_pins [interface_of $pin]
      }
    }
    foreach sink $sinks {
      if { [pin_kind $sink] in {port partition} } {
        lappend edge_pins [interface_of $sink]
      }
    }
    set detail [lindex $edge_pins 0]
  } elseif { $end_kind eq "register_SI" && [regexp {^register_QN?$} $start_kind] && $source eq $start_pin
       && [lsearch -exact [lmap sink $sinks {pin_name $sink}] $end] >= 0 } {
    set launch [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "name == CLK"]
    set capture [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "name == CLK"]
    set launch_tree [clock_ancestors $launch]
    set capture_tree [clock_ancestors $capture]
    set levels {}
    foreach ancestor $launch_tree depth [lsearch -all $launch_tree *] {
      set other [lsearch -exact $capture_tree $ancestor]
      if { $other >= 0 } {
        set levels [expr {max($depth, $other)}]
        set common $ancestor
        break
      }
    }
    if { $levels eq "" } {
      set class {}
    } else {
      set class [lindex {"scan stitch, same leaf" "scan stitch, same branch" "scan stitch, across subtrees"} \
        [expr {min($levels, 2)}]]
      set mid_launch [expr {([get_property $launch arrival_min_rise] + [get_property $launch arrival_max_rise]) / 2.0}]
      set mid_capture [expr {([get_property $capture arrival_min_rise] + [get_property $capture arrival_max_rise]) / 2.0}]
      set ocv_skew [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_min_rise]}]
      set detail [format "levels %d skew %.1f ocv %.1f common %s shared %d" $levels [expr {$mid_capture - $mid_launch}] \
        $ocv_skew $common [expr {[llength $sinks] > 1}]]
    }
  } elseif { $end_kind in {register_D gate_ENA} && ([regexp {^register_QN?$} $start_kind] || $start_kind eq "sram") } {
    set class "functional"
    set detail [expr {$end_kind eq "gate_ENA" ? "clock gate enable" : "register"}]
  }

  # Hold cell delays on the worst path, and the count of hold cells on it
  set path_hold_delay 0.0
  set path_hold_cells 0
  set path_hold_masters {}
  if { $path ne "" } {
    set previous {}
    foreach {pin arrival} $points {
      set point_cell [get_cells -of_objects $pin]
      if { $previous ne "" && [get_property $pin direction] eq "output" && [is_hold $point_cell] } {
        set path_hold_delay [expr {$path_hold_delay + $arrival - $previous}]
        incr path_hold_cells
        lappend path_hold_masters [get_property $point_cell ref_name] [expr {$arrival - $previous}]
      }
      set previous $arrival
    }
  }

  set row [dict create cell $name master [get_property $cell ref_name] area [lib_area $cell] class $class \
    detail $detail source $source_name sinks [lmap sink $sinks {pin_name $sink}] start $start end $end \
    skew $skew slack $slack path_hold_delay $path_hold_delay path_hold_cells $path_hold_cells path_hold_masters $path_hold_masters]
  lappend rows $row
  if { $class eq "" } {
    lappend unclassified $row
  }
}

# BUFFER LIST
set handle [open $report_dir/hold_buffers.tsv w]
puts $handle [join {cell master area class detail source sinks start end slack path_hold_delay path_hold_cells} "\t"]
foreach row $rows {
  puts $handle [join [lmap key {cell master area class detail source sinks start end slack path_hold_delay path_hold_cells} \
    {dict get $row $key}] "\t"]
}
close $handle

# TABLES
set cell_kinds [dict create]
set classes {"scan stitch, same leaf" "scan stitch, same branch" "scan stitch, across subtrees" functional
  "partition edge" "SRAM input" reset test}
set counts [dict create]
set areas [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set areas $class 0.0
}
set hold_area 0.0
foreach row $rows {
  set class [dict get $row class]
  if { $class eq "" } {
    continue
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [dict get $row area]}]
  set hold_area [expr {$hold_area + [dict get $row area]}]
}

set handle [open $report_dir/hold_buffers.rpt w]
puts $handle "Hold buffers of $design at the $corner corner, mode $mode, [llength $rows] cells named $::env(HOLD_PREFIX)*"
puts $handle [format "standard-cell area %.1f um2, hold buffers %.1f um2 (%.2f%%)" $cell_area $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
puts $handle ""
puts $handle [format "%-30s %6s %9s %8s %8s" class cells "area um2" "of hold" "of cells"]
foreach class $classes {
  set area [dict get $areas $class]
  puts $handle [format "%-30s %6d %9.2f %7.1f%% %7.2f%%" $class [dict get $counts $class] $area \
    [expr {100.0 * $area / max($hold_area, 1e-9)}] [expr {100.0 * $area / $cell_area}]]
}

# Buffers by interface, pin or driver
foreach class {"partition edge" "SRAM input" reset test functional} {
  set groups [dict create]
  foreach row $rows {
    if { [dict get $row class] ne $class } {
      continue
    }
    set key [dict get $row detail]
    if { $class eq "SRAM input" } {
      set key [regsub {\[[0-9]+\]$} [lindex [split $key /] end] {}]
    }
    dict lappend groups $key [dict get $row area]
  }
  if { [dict size $groups] == 0 } {
    continue
  }
  puts $handle ""
  puts $handle [format "%-30s %6s %9s" $class cells "area um2"]
  foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    puts $handle [format "  %-28s %6d %9.2f" $key [llength $values] [tcl::mathop::+ {*}$values]]
  }
}

# Scan stitches: one line per stitch, keyed by its capturing SI pin
set stitches [dict create]
foreach row $rows {
  if { ![string match "scan stitch*" [dict get $row class]] } {
    continue
  }
  set end [dict get $row end]
  if { ![dict exists $stitches $end] } {
    regexp {levels (\d+) skew (\S+) ocv (\S+) common (\S+) shared (\d)} [dict get $row detail] -> levels skew ocv common shared
    dict set stitches $end [dict create class [dict get $row class] levels $levels skew $skew ocv $ocv \
      common $common shared $shared \
      cells 0 area 0.0 slack [dict get $row slack] delay [dict get $row path_hold_delay]]
  }
  dict with stitches $end {
    incr cells
    set area [expr {$area + [dict get $row area]}]
  }
}
set bins {-1e9 -20 -10 0 10 20 30 40 50 60 80 1e9}
puts $handle ""
puts $handle "Scan stitches: capture minus launch clock arrival at $corner (mean of early and late), ps"
puts $handle [format "%-30s %8s %6s %9s %7s %7s %7s %7s %8s" class stitches cells "area um2" min median max \
  "ocv max" "slack min"]
foreach class [lrange $classes 0 2] {
  set skews {}
  set ocvs {}
  set slacks {}
  set cells 0
  set area 0.0
  dict for {end stitch} $stitches {
    if { [dict get $stitch class] ne $class } {
      continue
    }
    lappend skews [dict get $stitch skew]
    lappend ocvs [dict get $stitch ocv]
    lappend slacks [dict get $stitch slack]
    incr cells [dict get $stitch cells]
    set area [expr {$area + [dict get $stitch area]}]
  }
  if { [llength $skews] == 0 } {
    puts $handle [format "%-30s %8d" $class 0]
    continue
  }
  set sorted [lsort -real $skews]
  puts $handle [format "%-30s %8d %6d %9.2f %7.1f %7.1f %7.1f %7.1f %8.1f" $class [llength $skews] $cells $area \
    [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] \
    [tcl::mathfunc::max {*}$ocvs] [tcl::mathfunc::min {*}$slacks]]
}
puts $handle ""
puts $handle [format "%-16s %8s %6s %9s %9s" "skew bin, ps" stitches cells "area um2" "cells/st"]
foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
  set count 0
  set cells 0
  set area 0.0
  dict for {end stitch} $stitches {
    set skew [dict get $stitch skew]
    if { $skew >= $low && $skew < $high } {
      incr count
      incr cells [dict get $stitch cells]
      set area [expr {$area + [dict get $stitch area]}]
    }
  }
  set label [expr {$low < -1e8 ? "below $high" : ($high > 1e8 ? "$low and above" : "$low to $high")}]
  puts $handle [format "%-16s %8d %6d %9.2f %9s" $label $count $cells $area \
    [expr {$count ? [format %.2f [expr {double($cells) / $count}]] : "-"}]]
}

# Scan stitches across subtrees by the clock cell or port where their two trees meet
set meets [dict create]
dict for {end stitch} $stitches {
  if { [dict get $stitch levels] >= 2 } {
    dict lappend meets "[dict get $stitch common], [dict get $stitch levels] levels" [dict get $stitch area]
  }
}
puts $handle ""
puts $handle [format "%-44s %8s %9s" "stitches across subtrees, trees meet at" stitches "area um2"]
foreach key [lsort [dict keys $meets]] {
  set values [dict get $meets $key]
  puts $handle [format "  %-42s %8d %9.2f" $key [llength $values] [tcl::mathop::+ {*}$values]]
}
set shared 0
dict for {end stitch} $stitches {
  incr shared [dict get $stitch shared]
}
puts $handle "stitches whose buffer also drives other pins: $shared"

# Endpoints per class, each with the buffers whose worst path ends there. Without its hold
# cells a path would have its slack less their delay. An endpoint needs the largest shortfall
# of its paths against a margin, met by cells at the endpoint.
set paths [dict create]
set missing [dict create]
foreach row $rows {
  set class [dict get $row class]
  if { $class eq "" } {
    continue
  }
  if { [dict get $row slack] eq "" } {
    dict lappend missing $class [dict get $row cell]
    continue
  }
  set key [list $class [dict get $row end]]
  if { ![dict exists $paths $key] } {
    dict set paths $key [dict create cells 0 area 0.0 starts {} slack {} delay {} withouts {} masters {}]
  }
  dict with paths $key {
    incr cells
    set area [expr {$area + [dict get $row area]}]
    if { [dict get $row start] ni $starts } {
      lappend starts [dict get $row start]
      lappend withouts [expr {[dict get $row slack] - [dict get $row path_hold_delay]}]
      lappend masters {*}[dict get $row path_hold_masters]
    }
    if { $slack eq "" || [dict get $row slack] < $slack } {
      set slack [dict get $row slack]
      set delay [dict get $row path_hold_delay]
    }
  }
}

# HOLD CELL DELAYS AND CELLS NEEDED
# The delay of each hold cell master is its mean over the worst paths. A path's need is met
# with cells of one kind, either the level's own commonest hold cell or the delay cell named
# in DELAY_CELL, whose delay is given in ps where the level has none of it.
set master_delays [dict create]
dict for {key path} $paths {
  foreach {master delay} [dict get $path masters] {
    dict lappend master_delays $master $delay
  }
}
puts $handle ""
puts $handle [format "%-26s %7s %9s %9s" "hold cell on the paths" count "delay ps" "area um2"]
set commonest {}
dict for {master delays} $master_delays {
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  dict set cell_kinds $master [list $mean $area]
  puts $handle [format "%-26s %7d %9.1f %9.4f" $master [llength $delays] $mean $area]
  if { $commonest eq "" || [llength $delays] > [llength [dict get $master_delays $commonest]] } {
    set commonest $master
  }
}
set kinds [list $commonest]
if { [info exists ::env(DELAY_CELL)] } {
  lassign [split $::env(DELAY_CELL) :] delay_master delay_ps
  if { [dict exists $cell_kinds $delay_master] } {
    set delay_ps [lindex [dict get $cell_kinds $delay_master] 0]
  }
  dict set cell_kinds $delay_master [list $delay_ps [get_property [lindex [get_lib_cells */$delay_master] 0] area]]
  lappend kinds $delay_master
}
set margins $::env(HOLD_MARGINS)

# Cells a path needs to reach a margin, at one cell delay each
proc cells_needed { without margin cell_delay } {
  return [expr {$without >= $margin ? 0 : int(ceil(($margin - $without) / $cell_delay))}]
}

puts $handle ""
puts $handle "Endpoints of the worst hold paths through the buffers: mean slack and hold cell delay, least slack"
puts $handle "without hold cells (ps), and the area of the cells that each margin would need at the endpoints"
set header [format "%-30s %5s %6s %6s %7s %9s" class ends slack delay without "area now"]
foreach kind $kinds {
  foreach margin $margins {
    append header [format " %9s" "[lindex [split $kind _] 0]@$margin"]
  }
}
puts $handle $header
foreach class $classes {
  set count 0
  set slacks {}
  set delays {}
  set withouts {}
  set area_now 0.0
  dict for {key path} $paths {
    if { [lindex $key 0] ne $class } {
      continue
    }
    incr count
    lappend slacks [dict get $path slack]
    lappend delays [dict get $path delay]
    lappend withouts [tcl::mathfunc::min {*}[dict get $path withouts]]
    set area_now [expr {$area_now + [dict get $path area]}]
  }
  if { $count == 0 } {
    puts $handle [format "%-30s %5d" $class 0]
    continue
  }
  set line [format "%-30s %5d %6.1f %7.1f %7.1f %9.2f" $class $count [expr {[tcl::mathop::+ {*}$slacks] / $count}] \
    [expr {[tcl::mathop::+ {*}$delays] / $count}] [tcl::mathfunc::min {*}$withouts] $area_now]
  foreach kind $kinds {
    lassign [dict get $cell_kinds $kind] kind_delay kind_area
    foreach margin $margins {
      set needed 0
      foreach without $withouts {
        incr needed [cells_needed $without $margin $kind_delay]
      }
      append line [format " %9.2f" [expr {$needed * $kind_area}]]
    }
  }
  puts $handle $line
}
set missing_count [llength [concat {*}[dict values $missing]]]
puts $handle "buffers without a timed path through them: $missing_count"

# The SRAM views are typical only, and their hold check is the same at every corner. Each
# path's slack without hold cells grows by exactly the amount the check would shrink.
lassign [dict get $cell_kinds $commonest] kind_delay kind_area
set margin [lindex $margins end]
puts $handle ""
puts $handle "SRAM inputs: $commonest cells needed at the $margin ps margin if the macro's hold check were smaller"
puts $handle [format "%-24s %7s %9s" "check smaller by, ps" cells "area um2"]
foreach relief {0 10 20 30 40 50} {
  set needed 0
  dict for {key path} $paths {
    if { [lindex $key 0] eq "SRAM input" } {
      incr needed [cells_needed [expr {[tcl::mathfunc::min {*}[dict get $path withouts]] + $relief}] $margin $kind_delay]
    }
  }
  puts $handle [format "%-24s %7d %9.2f" $relief $needed [expr {$needed * $kind_area}]]
}

# Clock arrival at each SRAM less that at the register launching its worst path
set skews [dict create]
foreach row $rows {
  if { [dict get $row class] eq "SRAM input" && [dict get $row skew] ne "" } {
    dict set skews [dict get $row end] [dict get $row skew]
  }
}
if { [dict size $skews] } {
  set sorted [lsort -real [dict values $skews]]
  puts $handle [format "SRAM clock less launching register clock, mean of early and late, ps: min %.1f median %.1f max %.1f (%d pins)" \
    [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] [llength $sorted]]
}

# Clock leaf groups: registers by the cell that drives their clock pin
set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set driver [net_driver [get_nets -of_objects $pin]]
  if { $driver ne "" && ![string match port:* $driver] } {
    dict incr leaves [get_full_name [get_cells -of_objects $driver]]
  }
}
puts $handle ""
puts $handle [format "clock leaf groups %d, registers %d" [dict size $leaves] [tcl::mathop::+ {*}[dict values $leaves]]]

foreach row $unclassified {
  lappend problems "unclassified [dict get $row cell] ([dict get $row master]): driven from\
 '[dict get $row source]', sinks '[join [lrange [dict get $row sinks] 0 3] { }]', worst path\
 '[dict get $row start]' to '[dict get $row end]'"
}
puts $handle ""
foreach problem $problems {
  puts $handle "FAIL $problem"
}
puts $handle [expr {[llength $problems] ? "FAIL" : "PASS"}]
close $handle

set handle [open $report_dir/hold_buffers.rpt]
puts [read $handle]
close $handle
exit [expr {[llength $problems] ? 1 : 0}]
