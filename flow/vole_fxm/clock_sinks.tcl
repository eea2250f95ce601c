# CLOCK SINKS
# Register clock pins, SRAM clock pins and partition clock pins of the top, each with its class.
proc clock_sinks { block } {
  global sram_master partition
  set sinks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { $name eq $sram_master } {
      lappend sinks [list [$inst getName]/clk sram $inst]
    } elseif { $name eq $partition } {
      lappend sinks [list [$inst getName]/clk partition $inst]
    } elseif { [$master isSequential] && ![string match ICG* $name] } {
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL" } {
          lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] flop $inst]
        }
      }
    }
  }
  return $sinks
}

# Latest rising arrival at a pin, in ps. Pins are found by exact name, since register names
# hold brackets.
proc pin_latency { pin_name } {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

proc sink_clock { pin_name } {
  return [get_full_name [lindex [get_property [sta::find_pin $pin_name] clocks] 0]]
}

# PARTITION LATENCY FROM ITS VIEW
# The min and max clock tree path of the partition's clk pin at the slow corner, in ps.
proc view_clock_tree_path { lib_file } {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set text [string range $text $start [string first {pin(} $text [expr {$start + 10}]]]
  set result {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s+cell_rise\(scalar\)\s+.\s+values\("([-0-9.]+)"} $side]
    regexp $pattern $text -> value
    lappend result $value
  }
  return $result
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
# PARTITION INTERNAL LATENCY
# Min and max clock tree path of the partition's clk pin from its slow view, and their mid with
# the SDC's late cell derate, since the view's figures carry no derate while arrivals in a
# session carry the SDC's late cell and net derate, as the flat clock report does.
proc partition_internal_latency { } {
  global partition
  lassign [view_clock_tree_path $::env(PART_VIEWS)/${partition}_slow.lib] internal_min internal_max
  set handle [open $::env(SDC_FILE)]
  set sdc_text [read $handle]
  close $handle
  if { ![regexp -line {^set_timing_derate -late ([0-9.]+) -cell_delay$} $sdc_text -> late_derate] } {
    puts "Error: no late cell derate found in $::env(SDC_FILE)"
    exit 1
  }
  return [list $internal_min $internal_max [expr {$late_derate * ($internal_min + $internal_max) / 2.0}]]
}

# TOP CLOCK ARRIVALS
# Late arrivals of the core clock at the top's own register and SRAM clock pins, sorted
proc top_clock_arrivals { } {
  global clock_port partition sram_master
  set late {}
  foreach pin [all_registers -clock $clock_port -edge_triggered -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] ref_name] ne $partition } {
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name == clk"] {
    lappend late [get_property $pin arrival_max_rise]
  }
  return [lsort -real $late]
}

# CLOCK ARRIVALS
# Late arrival of the core clock at each partition clock pin and its range at the top's own
# register and SRAM clock pins, at the first corner, as a record of the trunk's balance.
proc report_clock_arrivals { } {
  global partition
  set late [top_clock_arrivals]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition"] -filter "name == clk"] {
    puts [format "clock arrival at %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  puts [format "clock arrival at %d top register and SRAM clock pins %.1f to %.1f ps" \
    [llength $late] [lindex $late 0] [lindex $late end]]
}
