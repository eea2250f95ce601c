set ::load_only 1
# IDEAL_CLOCK_PINS=1 reads the SDC without its driving cell, as the hand-off views are written,
# for the port-register latency that is stated to the chip team.
if { [info exists ::env(IDEAL_CLOCK_PINS)] && $::env(IDEAL_CLOCK_PINS) } {
  set ::abstract_view 1
}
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

proc mean_of { values } {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Least, mean and most of a list
proc spread_of { values } {
  lassign [range_of $values] least most
  return [list $least [mean_of $values] $most]
}

# SINKS
# Every edge-triggered register clock pin of the clock and every SRAM clock pin, at both levels.
# The clock has no source latency, so arrivals are latencies from its pin. The driving cell that
# the SDC puts on the pin counts in the first stage of the tree, as at sign-off, unless
# IDEAL_CLOCK_PINS is set.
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
  } else {
    dict lappend latencies register_early,$level $early
    dict lappend latencies register_late,$level $late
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
set pin_arrivals {}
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
  dict set pin_arrivals $level [list $pin_min $pin_max]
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
puts $handle [format "%-10s %6s %26s %26s" level registers "early least, mean, most" "late least, mean, most"]
foreach level [concat $design $partitions] {
  if { [dict exists $latencies register_early,$level] } {
    set early [dict get $latencies register_early,$level]
    puts $handle [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $level [llength $early] \
      {*}[spread_of $early] {*}[spread_of [dict get $latencies register_late,$level]]]
  }
}
puts $handle ""
puts $handle [format "%-56s %8s %8s" "SRAM" min max]
foreach row [lsort -index 0 $sram_rows] {
  lassign $row name early late
  puts $handle [format "%-56s %8.1f %8.1f" $name $early $late]
}
close $handle

# PORT REGISTERS
# The SDC counts its port budgets from the mean latency of the registers that its own
# clock_arrival procs list, each register midway between its early and late arrival. The same
# procs give the set here, and the ports' fanin and fanout pick the registers on port paths.
set port_groups {
  core_clk phy_inputs     fanout {phy_block[*] phy_valid[*]}
  core_clk framer_outputs fanin  {odu*_block[*] odu*_valid[*] odu*_flag[*] odu*_frame_start odu*_block_count[*]}
  reg_clk  register_port  fanout {reg_req reg_write reg_addr[*] reg_wdata[*]}
  reg_clk  register_port  fanin  {reg_ack reg_rdata[*]}
}
set sdc_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set port_rows {}
set mean_rows {}
foreach port_clock $::env(PORT_CLOCKS) {
  if { ![dict exists $sdc_latencies $port_clock] } {
    lappend problems "the SDC lists no register of $port_clock"
    continue
  }
  set by_instance {}
  set all_midway {}
  set top_midway {}
  dict for {pin corners} [dict get $sdc_latencies $port_clock] {
    if { [dict size $corners] != 1 } {
      lappend problems "[get_full_name $pin] has [dict size $corners] corners"
      continue
    }
    set midway [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set instance [get_full_name [$pin instance]]
    dict set by_instance $instance $midway
    lappend all_midway $midway
    if { [level_of $instance] eq $design } {
      lappend top_midway $midway
    }
  }
  set reference {}
  if { [info exists ::port_reference] } {
    # The flat session takes the register of the top's own session from the hand-off's table
    # (flat_timing.tcl, PORT DELAY REFERENCES), so at_mean_arrival chose none here.
    if { [dict exists $::port_reference $port_clock] } {
      set label [dict get $::port_reference $port_clock]
      set instance [regsub {/[^/]*$} $label {}]
      if { [dict exists $by_instance $instance] } {
        lappend reference $label [dict get $by_instance $instance]
      }
    }
  } else {
    foreach key [array names ::clock_arrival::chosen $port_clock,*] {
      set label [string range $key [string length $port_clock,] end]
      set instance [get_full_name [$::clock_arrival::chosen($key) instance]]
      lappend reference $label [dict get $by_instance $instance]
    }
  }
  if { [llength $reference] != 2 } {
    lappend problems "the SDC chose [expr {[llength $reference] / 2}] reference registers for $port_clock"
    set reference {- 0}
  }
  set sdc_mean [mean_clock_arrival $port_clock]
  if { abs($sdc_mean - [mean_of $all_midway]) > 0.05 } {
    lappend problems [format "mean arrival of %s %.2f ps in the SDC, %.2f ps over its registers here" \
      $port_clock $sdc_mean [mean_of $all_midway]]
  }
  lappend mean_rows [list $port_clock all [llength $all_midway] $sdc_mean {*}$reference]
  if { [llength $top_midway] } {
    lappend mean_rows [list $port_clock $design [llength $top_midway] [mean_of $top_midway] - 0]
  }

  set groups {}
  foreach {clock group direction patterns} $port_groups {
    if { $clock ne $port_clock } {
      continue
    }
    set ports [get_ports $patterns]
    if { $direction eq "fanout" } {
      set pins [get_fanout -from $ports -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $ports -startpoints_only -flat]
    }
    foreach pin $pins {
      if { [get_ports -quiet [get_full_name $pin]] ne "" } {
        continue
      }
      set instance [get_full_name [get_cells -of_objects $pin]]
      if { [dict exists $by_instance $instance] } {
        dict set groups $group $instance [dict get $by_instance $instance]
      }
    }
  }
  foreach {clock group direction patterns} $port_groups {
    if { $clock ne $port_clock || [lsearch -exact -index 1 $port_rows $group] >= 0 } {
      continue
    }
    if { ![dict exists $groups $group] } {
      lappend problems "no register of $port_clock on the $group ports"
      continue
    }
    set midway [dict values [dict get $groups $group]]
    lappend port_rows [list $clock $group [llength $midway] {*}[spread_of $midway]]
  }
}

# FIGURES FOR THE LATENCY TABLE
set handle [open $report_dir/clock_figures_$corner.tsv w]
puts $handle [join [list corner $corner $design $clock_name] "\t"]
dict for {level arrival} $pin_arrivals {
  puts $handle [join [list pin $level {*}[lmap value $arrival {format %.1f $value}]] "\t"]
}
foreach level [concat $design $partitions] {
  if { [dict exists $latencies register_early,$level] } {
    set early [dict get $latencies register_early,$level]
    set figures [concat [spread_of $early] [spread_of [dict get $latencies register_late,$level]]]
    puts $handle [join [list registers $level [llength $early] {*}[lmap value $figures {format %.1f $value}]] "\t"]
  }
}
foreach row [lsort -index 0 $sram_rows] {
  lassign $row name early late
  puts $handle [join [list sram $name [format %.1f $early] [format %.1f $late]] "\t"]
}
foreach row $mean_rows {
  lassign $row clock set count mean reference reference_arrival
  puts $handle [join [list mean $clock $set $count [format %.1f $mean] $reference [format %.1f $reference_arrival]] "\t"]
}
foreach row $port_rows {
  lassign $row clock group count least mean most
  puts $handle [join [list port $clock $group $count [format %.1f $least] [format %.1f $mean] [format %.1f $most]] "\t"]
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
foreach row $mean_rows {
  lassign $row clock set count mean reference reference_arrival
  puts $handle [format "mean %-8s arrival %7.1f ps over %5d registers of %s" $clock $mean $count $set]
}
foreach row $port_rows {
  lassign $row clock group count least mean most
  puts $handle [format "port %-8s %-15s %4d registers, midway arrival %.1f / %.1f / %.1f ps" \
    $clock $group $count $least $mean $most]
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
