set ::load_only 1
source [file dirname [info script]]/flat_timing.tcl

set clock_name $::env(CLOCK)
if { [get_clocks -quiet $clock_name] eq "" } {
  puts "Error: no clock $clock_name in the SDC"
  exit 1
}
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set hold_share_limit $::env(HOLD_SHARE_LIMIT)
set hold_prefix $::env(HOLD_PREFIX)
set sram_clock_pin clk
set partition_clock_pin clk

# Early and late arrival of the clock's rising edge, or nothing where the clock does not arrive
proc arrivals { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late]
       || abs($early) > 1e6 || abs($late) > 1e6 } {
    return {}
  }
  return [list $early $late]
}

# The partition copy that holds a cell or pin, or the design itself
proc level_of { name } {
  global design partitions
  foreach instance $partitions {
    if { [string first $instance/ $name] == 0 } {
      return $instance
    }
  }
  return $design
}

proc range_of { values } {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# SINKS
# Every edge-triggered register clock pin of the clock and every SRAM clock pin, at both levels.
# The clock has no source latency, so arrivals are latencies from its pin. The driving cell that
# the SDC puts on the pin counts in the first stage of the tree, as at sign-off.
set sinks {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  lappend sinks $pin flop
}
set sram_count 0
foreach sram $::env(SRAMS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $sram"] {
    lappend sinks [get_pins [get_full_name $cell]/$sram_clock_pin] sram
    incr sram_count
  }
}
if { $sram_count == 0 } {
  lappend problems "no SRAM clock pin found"
}

set latencies {}
set sram_rows {}
foreach {pin class} $sinks {
  set name [get_full_name $pin]
  set arrival [arrivals $pin]
  if { $arrival eq "" } {
    lappend problems "no arrival of $clock_name at $name"
    continue
  }
  lassign $arrival early late
  set level [level_of $name]
  dict lappend latencies early,$level $early
  dict lappend latencies late,$level $late
  dict lappend latencies early,all $early
  dict lappend latencies late,all $late
  dict lappend latencies late,$class $late
  if { $class eq "sram" } {
    lappend sram_rows [list [file dirname $name] $early $late]
  }
}
if { ![dict exists $latencies late,all] } {
  puts "Error: no sink of $clock_name has an arrival"
  exit 1
}

# INSERTION DELAY AND SKEW
# Both are read from the late arrivals, which carry the SDC's derate, so they are the pessimistic side.
lassign [range_of [dict get $latencies late,all]] earliest latest
set skew [expr {$latest - $earliest}]
if { $latest > $insertion_limit } {
  lappend problems [format "insertion delay %.1f ps over %s ps" $latest $insertion_limit]
}
if { $skew > $skew_limit } {
  lappend problems [format "skew %.1f ps over %s ps" $skew $skew_limit]
}

# HOLD BUFFERS
# Hold repair names each buffer it inserts with the prefix and a number. SRAMs, taps and fill are
# not standard-cell logic and are left out of the area.
set cell_area {}
set hold_area {}
set hold_count 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set master [get_property $cell ref_name]
  if { $master in $::env(SRAMS) || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  set name [get_full_name $cell]
  set level [level_of $name]
  if { ![dict exists $cell_area $level] } {
    dict set cell_area $level 0.0
    dict set hold_area $level 0.0
  }
  set area [get_property [get_property $cell liberty_cell] area]
  dict set cell_area $level [expr {[dict get $cell_area $level] + $area}]
  if { [regexp "^${hold_prefix}\\d+\$" [file tail $name]] } {
    dict set hold_area $level [expr {[dict get $hold_area $level] + $area}]
    incr hold_count
  }
}
set total_area [tcl::mathop::+ {*}[dict values $cell_area]]
set total_hold [tcl::mathop::+ {*}[dict values $hold_area]]
set hold_share [expr {100.0 * $total_hold / $total_area}]
if { $hold_share >= $hold_share_limit } {
  lappend problems [format "hold buffers %.2f%% of standard-cell area, limit under %s%%" $hold_share $hold_share_limit]
}

# LATENCY TABLE
set handle [open $report_dir/clock_latency_$corner.txt w]
puts $handle "Clock latency from the $clock_name pin of $design at the $corner corner, in ps (early and late arrival"
puts $handle "with the SDC's derates). Inside is measured from the partition's clock pin."
puts $handle ""
puts $handle [format "%-10s %17s %17s %17s" level "clock pin" sinks inside]
puts $handle [format "%-10s %8s %8s %8s %8s %8s %8s" "" min max min max min max]
foreach level [concat $design $partitions] {
  if { ![dict exists $latencies early,$level] } {
    lappend problems "no sink of $clock_name in $level"
    continue
  }
  set sinks_min [lindex [range_of [dict get $latencies early,$level]] 0]
  set sinks_max [lindex [range_of [dict get $latencies late,$level]] 1]
  if { $level eq $design } {
    puts $handle [format "%-10s %8s %8s %8.1f %8.1f %8s %8s" $level - - $sinks_min $sinks_max - -]
    continue
  }
  # The partition's clock pin is a hierarchical pin, so its arrival is taken at the cells that
  # the pin drives inside the partition, next to the pin.
  set pin_early {}
  set pin_late {}
  foreach load [sta::net_load_pins [get_nets -of_objects [get_pins $level/$partition_clock_pin]]] {
    if { [string first $level/ [get_full_name $load]] != 0 } {
      continue
    }
    set arrival [arrivals $load]
    if { $arrival ne "" } {
      lappend pin_early [lindex $arrival 0]
      lappend pin_late [lindex $arrival 1]
    }
  }
  if { ![llength $pin_early] } {
    lappend problems "no arrival at the clock pin of $level"
    continue
  }
  set pin_min [lindex [range_of $pin_early] 0]
  set pin_max [lindex [range_of $pin_late] 1]
  puts $handle [format "%-10s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $level $pin_min $pin_max $sinks_min $sinks_max \
    [expr {$sinks_min - $pin_min}] [expr {$sinks_max - $pin_max}]]
}
# Skew is read from the late arrivals alone, so their range at each level is listed too.
puts $handle ""
puts $handle [format "%-10s %17s" level "late arrival at sinks"]
puts $handle [format "%-10s %8s %8s %8s" "" min max spread]
foreach level [concat $design $partitions] {
  if { [dict exists $latencies late,$level] } {
    lassign [range_of [dict get $latencies late,$level]] late_min late_max
    puts $handle [format "%-10s %8.1f %8.1f %8.1f" $level $late_min $late_max [expr {$late_max - $late_min}]]
  }
}
puts $handle ""
puts $handle [format "%-56s %8s %8s" "SRAM" min max]
foreach row [lsort -index 0 $sram_rows] {
  lassign $row name early late
  puts $handle [format "%-56s %8.1f %8.1f" $name $early $late]
}
close $handle

# SUMMARY
set handle [open $report_dir/clock_$corner.rpt w]
puts $handle "Clock distribution of $design at the $corner corner, from the $clock_name pin"
puts $handle [format "sinks %d (%d flops, %d SRAMs)" [llength [dict get $latencies late,all]] \
  [llength [dict get $latencies late,flop]] $sram_count]
puts $handle [format "insertion delay %7.1f ps (limit %s ps), earliest %.1f ps" $latest $insertion_limit $earliest]
puts $handle [format "skew            %7.1f ps (limit %s ps)" $skew $skew_limit]
puts $handle [format "hold buffers    %7.2f %% of %.1f um2 Liberty area (limit under %s %%), %d cells named %s*" \
  $hold_share $total_area $hold_share_limit $hold_count $hold_prefix]
dict for {level area} $cell_area {
  puts $handle [format "  %-10s %10.1f um2 cells, %8.1f um2 hold buffers" $level $area [dict get $hold_area $level]]
}
foreach problem $problems {
  puts $handle "FAIL $problem"
}
puts $handle [expr {[llength $problems] ? "FAIL" : "PASS"}]
close $handle

set handle [open $report_dir/clock_$corner.rpt]
puts [read $handle]
close $handle
exit [expr {[llength $problems] ? 1 : 0}]
