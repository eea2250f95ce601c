source [file dirname [info script]]/../flow/common/platform.tcl
source $::env(LEVEL_CONFIG)
set_thread_count [expr {min($::env(THREADS), 2)}]

set corner $::env(CORNER)
set mode $::env(MODE)
set role $::env(ROLE)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
set stem $output_dir/${design}_${mode}_$corner

# Worst setup and hold slack of every port bus, or "-" where no path is timed
proc write_port_slacks { file_name } {
  set groups {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [regsub {\[[0-9]+\]$} [get_name $port] ""]
    dict lappend groups $name $port
  }
  set handle [open $file_name w]
  puts $handle [join {port direction setup hold} "\t"]
  foreach name [lsort [dict keys $groups]] {
    set ports [dict get $groups $name]
    set direction [get_property [lindex $ports 0] direction]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $name $direction]
    foreach side {max min} {
      set worst "-"
      foreach path [find_timing_paths $through $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if { $worst eq "-" || $slack < $worst } {
          set worst $slack
        }
      }
      lappend row [expr {$worst eq "-" ? "-" : [format %.2f $worst]}]
    }
    puts $handle [join $row "\t"]
  }
  close $handle
}

# LIBRARIES AND DESIGN
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(DATABASE)

# CLOCK GATES HELD OPEN
# The kit's clock gates carry a conditional CLK to GCLK arc that has a falling edge only, and
# this OpenSTA disables the default arc once SE or ENA is held at 1, so a gate held open by the
# scan enable stops the rising clock and leaves its registers unclocked in shift mode. Each
# gate's SE pin is held at 0 instead, which keeps both arcs and the same clock path. The hold is
# taken off again before the SDC is written.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
  -filter "lib_pin_name == SE"]
suppress_message STA 1521
if { [llength $gate_enables] } {
  set_case_analysis 0 $gate_enables
}

# CONSTRAINTS ON EXTRACTED PARASITICS
# The SDC is read after the SPEF, as at sign-off, so that the mean clock arrival and the
# register nearest it are those of the routed layout.
# The ports take no driving cell, as in the Liberty models, so the hand-off SDC and the
# arrivals below count from an ideal edge at each clock pin.
read_spef $::env(SPEF)
set ::MODE $mode
set ::clock_tree_built 1
set ::abstract_view 1
read_sdc $::env(SDC_FILE)

set unclocked 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    incr unclocked
  }
}
if { $unclocked } {
  puts "Error: $unclocked register clock pins have no clock arrival in $mode mode"
  exit 1
}

# REPLAY OF A HAND-OFF SDC
if { $role eq "replay" } {
  write_port_slacks $stem.replay.tsv
  exit 0
}
write_port_slacks $stem.ports.tsv

# ARRIVALS BEHIND THE PORT BUDGETS
# Each clock's mean over the level's registers, and the early and late rising arrival at the
# register that at_mean_arrival chose as the reference of the port delays.
set handle [open $stem.arrival.tsv w]
puts $handle [join {clock mean reference early late} "\t"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  set chosen [array names ::clock_arrival::chosen $name,*]
  if { [llength $chosen] != 1 } {
    puts "Error: $name has [llength $chosen] reference registers"
    exit 1
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    puts "Error: no arrival of $name at [get_full_name $pin]"
    exit 1
  }
  puts $handle [join [list $name [format %.2f $mean] [get_full_name $pin] [format %.2f $early] [format %.2f $late]] "\t"]
}
close $handle

if { [llength $gate_enables] } {
  unset_case_analysis $gate_enables
}
write_sdc -no_timestamp -digits 4 $stem.raw.sdc
