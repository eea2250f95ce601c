set corner slow
set mode $::env(MODE)
set slew_floor $::env(SLEW_FLOOR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

foreach path [list $::env(INPUT) $::env(SPEF) $::env(SDC_FILE) $::env(LEVEL_CONFIG)] {
  if { ![file readable $path] } {
    puts "Error: cannot read $path"
    exit 1
  }
}

# LIBRARIES, DESIGN, PARASITICS AND CONSTRAINTS
source [file dirname [file normalize [info script]]]/../flow/common/platform.tcl
source $::env(LEVEL_CONFIG)
suppress_message STA 1212
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(INPUT)
set block [ord::get_db_block]
read_spef -corner $corner $::env(SPEF)
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

# NETS OVER THE SLEW FLOOR
# Clock nets are left out, since the clock report judges their slew.
set rows {}
set timed_pins 0
foreach db_net [$block getNets] {
  if { [$db_net getSigType] ne "SIGNAL" } {
    continue
  }
  set net [get_nets -quiet [$db_net getName]]
  if { $net eq "" } {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if { [llength $pins] == 0 } {
    continue
  }
  set worst 0.0
  set worst_pin {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && $slew > 0 } {
      incr timed_pins
    }
    if { [string is double -strict $slew] && $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if { $worst <= $slew_floor } {
    continue
  }
  set clocked 0
  foreach pin $pins {
    if { [llength [get_property $pin clocks]] } {
      set clocked 1
      break
    }
  }
  if { $clocked } {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set driver_name [expr {$driver eq "" ? [get_full_name [get_ports -of_objects $net]] \
    : "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"}]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set served {}
  foreach load $loads {
    if { [info exists partition] && [get_property [get_cells -of_objects $load] ref_name] eq $partition } {
      lappend served [get_full_name $load]
    }
  }
  set served [lsort $served]
  lappend rows [list [get_full_name $net] $driver_name [llength $loads] 0.0 $worst $worst_pin $served \
    [lmap load $loads {get_full_name $load}]]
}
if { $timed_pins == 0 } {
  puts "Error: no pin of $design has a slew"
  exit 1
}

# ROUTED WIRE LENGTH
set length_file $report_dir/wire_length.csv
file delete $length_file
if { [llength $rows] } {
  report_wire_length -net [lmap row $rows {lindex $row 0}] -detailed_route -file $length_file
  set lengths [dict create]
  set handle [open $length_file]
  foreach line [lrange [split [read $handle] "\n"] 1 end] {
    if { [regexp {^drt: (\S+) ([0-9.]+) } $line -> name length] } {
      dict set lengths [string map {\\ {}} $name] $length
    }
  }
  close $handle
  set rows [lmap row $rows {
    set name [string map {\\ {}} [lindex $row 0]]
    if { ![dict exists $lengths $name] } {
      puts "Error: no routed length for $name"
      exit 1
    }
    lreplace [lreplace $row 3 3 [dict get $lengths $name]] 0 0 $name
  }]
}

# REPORT
set rows [lsort -real -decreasing -index 4 $rows]
set handle [open $report_dir/long_nets.rpt w]
puts $handle "Data nets of $design at the $corner corner, mode $mode, with a slew above $slew_floor ps: [llength $rows]"
puts $handle [format "%-34s %-44s %6s %9s %8s  %s" net driver fanout "wire um" "slew ps" "worst pin"]
foreach row $rows {
  lassign $row name driver fanout length worst worst_pin served
  puts $handle [format "%-34s %-44s %6d %9.1f %8.1f  %s" $name $driver $fanout $length $worst $worst_pin]
  if { [llength $served] } {
    puts $handle "    partition pins: [join $served { }]"
  }
}
puts $handle ""
puts $handle "Loads of each net"
foreach row $rows {
  puts $handle "[lindex $row 0]: [join [lindex $row 7] { }]"
}
close $handle

set handle [open $report_dir/long_nets.rpt]
puts [read $handle]
close $handle
