source flow/common/setup.tcl

if { $::env(PARASITICS) eq "placement" } {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# PINS THAT TAKE ACTIVITY
set activity_pins {}
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] ne "internal" } {
    lappend activity_pins $pin
  }
}

# MACROS
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}

set report [open $::env(REPORT) w]
puts $report "database $::env(INPUT)"
puts $report "activity $::env(ACTIVITY)"
puts $report "macros [lsort [dict keys $macro_masters]]"

foreach scope $::env(SCOPES) {
  read_vcd -scope $scope $::env(ACTIVITY)

  # ANNOTATION
  set annotated 0
  set clock_pins 0
  set duty_outside 0
  foreach pin $activity_pins {
    lassign [get_property $pin activity] density duty origin
    switch $origin {
      vcd { incr annotated }
      clock { incr clock_pins }
    }
    if {$duty < 0.0 || $duty > 1.0} {
      incr duty_outside
    }
  }
  puts $report "scope $scope"
  puts $report "pins [llength $activity_pins]"
  puts $report "annotated_pins $annotated"
  puts $report "clock_pins $clock_pins"
  puts $report "duty_outside $duty_outside"

  # CLOCKS
  # Pins of the ungated clock take the clock's own activity, so the simulated period is read
  # from the activity file at each clock source.
  foreach clock [all_clocks] {
    set period_ns [expr {[sta::time_ui_sta [get_property $clock period]] * 1.0e9}]
    foreach source [get_property $clock sources] {
      puts $report [format "clock %s %.4f %s" [get_name $clock] $period_ns [get_full_name $source]]
    }
  }

  # POWER BY GROUP
  # design_power gives internal, switching, leakage and total for the design, then the
  # sequential, combinational, clock, macro and pad groups.
  set power [sta::design_power [sta::cmd_scene]]
  foreach {name offset} {design 0 sequential 4 combinational 8 clock 12 macro 16 pad 20} {
    lassign [lrange $power $offset [expr {$offset + 3}]] internal switching leakage total
    puts $report [format "power %s %.6e %.6e %.6e %.6e" $name $internal $switching $leakage $total]
  }
  foreach master [lsort [dict keys $macro_masters]] {
    set sum {0.0 0.0 0.0 0.0}
    foreach inst [get_cells -hierarchical -filter "ref_name == $master" *] {
      set sum [lmap a $sum b [sta::instance_power $inst [sta::cmd_scene]] {expr {$a + $b}}]
    }
    puts $report [format "master %s %.6e %.6e %.6e %.6e" $master {*}$sum]
  }
  report_power -digits 4 > $::env(REPORT).[regsub -all {/} $scope .].power.rpt
}
close $report
