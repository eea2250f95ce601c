set corner $::env(CORNER)
set mode $::env(MODE)
set role $::env(ROLE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc require_file { path } {
  if { ![file readable $path] } {
    puts "Error: cannot read $path"
    exit 1
  }
}

# The port bus that a port or pin belongs to
proc bus_name { name } {
  return [regsub {\[[0-9]+\]$} [file tail $name] ""]
}

proc worst_slack { side args } {
  set worst "-"
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "-" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "-" } {
    return "-"
  }
  return [format %.2f $worst]
}

# Worst setup and hold of each group, given as {name direction option objects}
proc write_slacks { file_name groups } {
  set handle [open $file_name w]
  puts $handle [join {port direction setup hold} "\t"]
  foreach {name direction option objects} $groups {
    puts $handle [join [list $name $direction [worst_slack max $option $objects] [worst_slack min $option $objects]] "\t"]
  }
  close $handle
}

# LIBRARIES
set ::env(MACROS) $::env(SRAMS)
source $::env(FLOW_PLATFORM)
suppress_msg 1111 1212
foreach lib [corner_libs $corner] {
  require_file $lib
  read_liberty $lib
}

# FLAT DESIGN
# Both levels flat from the final netlists and SPEF, under the project's SDC of the mode, as
# the flat timing run reads them.
if { $role eq "flat" } {
  foreach netlist $::env(NETLISTS) {
    require_file $netlist
    read_verilog $netlist
  }
  link_design -no_black_boxes $::env(DESIGN)
  require_file $::env(SPEF)
  read_spef $::env(SPEF)
  require_file $::env(PARTITION_SPEF)
  foreach instance $::env(PARTITIONS) {
    read_spef -path $instance $::env(PARTITION_SPEF)
  }
  # The clock gates' SE pins are held at 0, because this OpenSTA stops the rising clock at a
  # kit clock gate whose SE is held at 1, as in shift mode. The clock path stays the same.
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "lib_pin_name == SE"]
  suppress_msg 1521
  if { [llength $gate_enables] } {
    set_case_analysis 0 $gate_enables
  }
  set ::MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  # Each SRAM has a typical view only and takes twice the cell derate, as in its own level's SDC.
  foreach sram $::env(SRAMS) {
    set cells [get_lib_cells -quiet */$sram]
    if { $cells ne "" } {
      set_timing_derate -early 0.90 -cell_delay $cells
      set_timing_derate -late 1.10 -cell_delay $cells
    }
  }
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
  set groups {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict lappend members [bus_name [get_name $port]] $port
  }
  foreach name [lsort [dict keys $members]] {
    set ports [dict get $members $name]
    set direction [get_property [lindex $ports 0] direction]
    lappend groups $name $direction [expr {$direction eq "input" ? "-from" : "-to"}] $ports
  }
  write_slacks $report_dir/flat_${mode}_$corner.tsv $groups
  exit 0
}

# CHIP NETLIST
require_file $::env(BLOCK_LIBERTY)
read_liberty $::env(BLOCK_LIBERTY)
require_file $::env(CHIP_NETLIST)
read_verilog $::env(CHIP_NETLIST)
link_design $::env(CHIP)
set block [get_cells $::env(BLOCK_INSTANCE)]
set block_name [get_full_name $block]

# STATED LATENCY
# The mean arrival of each clock at the top's own registers, as the clock report states it for
# the corner, moved by LATENCY_OFFSET for the cases that must fail. The stated figure must agree
# with the mean that the hand-off SDC of the mode counts its budgets from.
require_file $::env(LATENCY_TABLE)
set handle [open $::env(LATENCY_TABLE)]
set stated {}
while { [gets $handle line] >= 0 } {
  set fields [split $line "\t"]
  if { [lindex $fields 0] eq "corner" && [lindex $fields 1] ne $corner } {
    puts "Error: $::env(LATENCY_TABLE) is for the [lindex $fields 1] corner"
    exit 1
  }
  if { [lindex $fields 0] eq "mean" && [lindex $fields 2] eq $::env(BLOCK_CELL) } {
    dict set stated [lindex $fields 1] [lindex $fields 4]
  }
}
close $handle

require_file $::env(HANDOFF_ARRIVALS)
set handle [open $::env(HANDOFF_ARRIVALS)]
set header [split [gets $handle] "\t"]
set counted {}
while { [gets $handle line] >= 0 } {
  set row {}
  foreach key $header value [split $line "\t"] {
    dict set row $key $value
  }
  if { [dict get $row level] eq $::env(BLOCK_CELL) && [dict get $row mode] eq $mode
       && [dict get $row corner] eq $corner } {
    dict set counted [dict get $row clock] [dict get $row mean]
  }
}
close $handle

set latency {}
foreach clock {core_clk reg_clk} {
  foreach {table figures} [list $::env(LATENCY_TABLE) $stated $::env(HANDOFF_ARRIVALS) $counted] {
    if { ![dict exists $figures $clock] } {
      puts "Error: $table gives no mean arrival of $clock for $::env(BLOCK_CELL) in $mode mode at $corner"
      exit 1
    }
  }
  if { abs([dict get $stated $clock] - [dict get $counted $clock]) > 0.5 } {
    puts "Error: the stated latency of $clock, [dict get $stated $clock] ps, is not the [dict get $counted $clock] ps\
      that the hand-off SDC counts from"
    exit 1
  }
  dict set latency $clock [expr {[dict get $stated $clock] + $::env(LATENCY_OFFSET)}]
}

# CLOCKS
set periods [dict get {func {core_clk 1000 reg_clk 5000} shift {core_clk 10000 reg_clk 10000}} $mode]
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk reg_clk}]

# MODE
set held [expr {$mode eq "shift" ? 1 : 0}]
# The scan enable is held as in the block's SDC of the mode.
set_case_analysis $held [get_ports scan_en]
# Test mode is held as in the block's SDC of the mode.
set_case_analysis $held [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLOCKS OUTSIDE THE BLOCK
# Each outside clock buffer takes the stated latency, derated like any clock path.
dict for {clock buffer} {core_clk core_outside reg_clk reg_outside} {
  set_assigned_delay -cell -from [get_pins $buffer/A] -to [get_pins $buffer/Y] [dict get $latency $clock]
}

# BUDGETS OUTSIDE THE BLOCK
# The specification's budgets ("Vole-FXM specification", section "Port budgets"), in ps. Each
# outside path is exactly its budget: the register's clock-to-output or check is 0, and the
# wire takes the budget at -max and 0 at -min, with no derate.
set scan_budget [expr {$mode eq "shift" ? 2000 : 200}]
set budgets [list {^phy_(block|valid)$} 450 {^odu[0-3]_} 500 {^reg_(req|write|addr|wdata|ack|rdata)$} 2000 {^scan_(in|out)$} $scan_budget]
set load 4.0
set flop_input_cap [get_property [lindex [get_lib_pins */DFFHQNx1_ASAP7_75t_R/D] 0] capacitance]

set wires {}
set groups {}
foreach pin [get_pins $block_name/*] {
  set name [get_property $pin lib_pin_name]
  set bus [bus_name $name]
  set budget ""
  foreach {pattern value} $budgets {
    if { [regexp $pattern $bus] } {
      set budget $value
      break
    }
  }
  if { $budget eq "" } {
    continue
  }
  set net [get_nets -of_objects $pin]
  set direction [get_property $pin direction]
  if { $direction eq "input" } {
    set register [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set register_pin [get_pins [get_full_name $register]/QN]
    set_assigned_delay -cell -from [get_pins [get_full_name $register]/CLK] -to $register_pin 0
    set_assigned_delay -net -max -from $register_pin -to $pin $budget
    set_assigned_delay -net -min -from $register_pin -to $pin 0
  } else {
    set register_pin [get_pins -of_objects $net -filter "direction == input"]
    set register [get_full_name [get_cells -of_objects $register_pin]]
    set_assigned_check -setup -from [get_pins $register/CLK] -to $register_pin 0
    set_assigned_check -hold -from [get_pins $register/CLK] -to $register_pin 0
    set_assigned_delay -net -max -from $pin -to $register_pin $budget
    set_assigned_delay -net -min -from $pin -to $register_pin 0
    # The block sees the SDC's port load.
    set_load [expr {$load - $flop_input_cap}] $net
  }
  lappend wires $net
  dict lappend members $bus $pin
  dict set directions $bus $direction
}
set_timing_derate -early 1.0 -net_delay $wires
set_timing_derate -late 1.0 -net_delay $wires
foreach bus [lsort [dict keys $members]] {
  set direction [dict get $directions $bus]
  lappend groups $bus $direction [expr {$direction eq "input" ? "-to" : "-through"}] [dict get $members $bus]
}
set chip_tsv $report_dir/chip_${mode}_$corner.tsv
write_slacks $chip_tsv $groups

# COMPARISON WITH FLAT TIMING
# The same port groups from the flat session of the mode and corner, and for the record from the
# block's own session on its final database. Chip minus flat is listed for each check.
proc read_slacks { path } {
  require_file $path
  set handle [open $path]
  gets $handle
  set slacks {}
  while { [gets $handle line] >= 0 } {
    lassign [split $line "\t"] port direction setup hold
    dict set slacks $port [list $setup $hold]
  }
  close $handle
  return $slacks
}

proc difference { first second } {
  if { $first eq "-" || $second eq "-" } {
    return "-"
  }
  return [format %.2f [expr {$first - $second}]]
}

set chip [read_slacks $chip_tsv]
set flat [read_slacks $::env(FLAT_PORTS)]
set own [read_slacks $::env(BLOCK_PORTS)]
set problems {}
set lines {}
lappend lines "Chip-level timing of $::env(BLOCK_CELL) from its hand-off Liberty, $mode mode, $corner corner"
lappend lines [format "stated latency core_clk %.1f ps, reg_clk %.1f ps, moved by %s ps (hand-off SDC: %.2f and %.2f ps)" \
  [dict get $stated core_clk] [dict get $stated reg_clk] $::env(LATENCY_OFFSET) [dict get $counted core_clk] \
  [dict get $counted reg_clk]]
lappend lines ""
lappend lines [format "%-18s %9s %9s %8s %9s   %9s %9s %8s %9s" "port group" "setup" "flat" "diff" "block" \
  "hold" "flat" "diff" "block"]
foreach port [dict keys $chip] {
  lassign [dict get $chip $port] chip_setup chip_hold
  lassign {- -} flat_setup flat_hold
  lassign {- -} own_setup own_hold
  if { [dict exists $flat $port] } {
    lassign [dict get $flat $port] flat_setup flat_hold
  }
  if { [dict exists $own $port] } {
    lassign [dict get $own $port] own_setup own_hold
  }
  lappend lines [format "%-18s %9s %9s %8s %9s   %9s %9s %8s %9s" $port $chip_setup $flat_setup \
    [difference $chip_setup $flat_setup] $own_setup $chip_hold $flat_hold [difference $chip_hold $flat_hold] $own_hold]
  foreach check {setup hold} value [list $chip_setup $chip_hold] reference [list $flat_setup $flat_hold] {
    if { $reference eq "-" } {
      lappend problems "$port has no $check path in the flat session"
    }
    if { $value eq "-" } {
      lappend problems "$port has no $check path at chip level"
    } elseif { $value < 0 } {
      lappend problems "$port $check slack $value ps"
    }
  }
}
foreach port [dict keys $flat] {
  if { ![dict exists $chip $port] && [regexp {^(phy_|odu[0-3]_|reg_(req|write|addr|wdata|ack|rdata)$|scan_(in|out)$)} $port] } {
    lappend problems "$port is timed flat but missing at chip level"
  }
}
foreach problem $problems {
  lappend lines "FAIL $problem"
}
lappend lines [expr {[llength $problems] ? "FAIL" : "PASS"}]

set handle [open $report_dir/integration_${mode}_$corner.rpt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
exit [expr {[llength $problems] ? 1 : 0}]
