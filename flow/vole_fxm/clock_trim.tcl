# PARTITION CLOCK TRIM ON THE ROUTED TRUNK
# Sourced by the ECO stage (flow/vole_fxm/eco.tcl) after the routed parasitics are read and
# before the repair, so that the repair times the trimmed tree.
#
# The tree stage estimates the trunk's long wires with one layer's resistance and aims the taps a
# fixed allowance below the partition target. The router picks the trunk's layers, and the
# routed trunk's delay varied between runs by more than the allowance: the same estimate of
# 217.8 to 219.8 ps at the partition clock pins became 296.1 to 300.7 ps after the first route
# in run T20 (trunk wires on M4 and M5) and 228.6 to 244.4 ps in run T22 (mostly M7), where skew
# across both levels read 103.0 ps at SS. Here each partition clock pin is brought, on the routed
# parasitics at the slow corner, to the arrival that centres the partition's internal latency
# (from its view, with the late derate) on the range of the top's own register and SRAM clock
# arrivals. Delay buffers go between the tap buffer and the partition clock pin, so that no
# routed trunk net changes its pins. A pin already later than its target keeps its latency.
#
# Needs: clock_sinks.tcl's procs and the routed parasitics.

set trim_buffer BUFx4_ASAP7_75t_L
set trim_max_stages 6
set trim_first_step 26.0             ;# one delay buffer at the slow corner, as in the tree stage

lassign [partition_internal_latency] trim_internal_min trim_internal_max trim_internal_mid
set trim_late [top_clock_arrivals]
set trim_top_min [lindex $trim_late 0]
set trim_top_max [lindex $trim_late end]
if { ![string is double -strict $trim_top_min] || ![string is double -strict $trim_top_max] } {
  puts "Error: clock trim found no clock arrival at the top's registers"
  exit 1
}
set trim_target [expr {($trim_top_min + $trim_top_max) / 2.0 - $trim_internal_mid}]
puts [format "Clock trim: top registers and SRAMs %.1f to %.1f ps, partition internal mid %.1f ps, pin target %.1f ps" \
  $trim_top_min $trim_top_max $trim_internal_mid $trim_target]

set trim_count 0
foreach trim_cell [get_cells -filter "ref_name == $partition"] {
  set trim_name [get_full_name $trim_cell]
  set trim_pin_name $trim_name/clk
  set trim_before [pin_latency $trim_pin_name]
  set trim_inst [[ord::get_db_block] findInst $trim_name]
  set trim_iterm [$trim_inst findITerm clk]
  set trim_stages 0
  # One buffer at a time, each timed before the next: a stage adds what its own load gives.
  while { $trim_stages < $trim_max_stages } {
    set trim_arrival [pin_latency $trim_pin_name]
    set trim_net [$trim_iterm getNet]
    set trim_driver [[$trim_net getFirstOutput] getInst]
    # The next stage is added only if it brings the pin nearer to the target: its delay is taken
    # as that of the stage before, or, for the first, as the tap net's own.
    if { $trim_stages == 0 } {
      set trim_step $trim_first_step
    } else {
      set trim_step [expr {($trim_arrival - $trim_before) / $trim_stages}]
    }
    if { $trim_target - $trim_arrival < $trim_step / 2.0 } {
      break
    }
    lassign [$trim_driver getLocation] trim_x trim_y
    insert_buffer -buffer_cell $trim_buffer -net [$trim_net getName] -load_pins [get_pins $trim_pin_name] \
      -location [list [expr {$trim_x / 1000.0}] [expr {$trim_y / 1000.0}]] \
      -buffer_name clkbuf_trim -net_name clknet_trim
    incr trim_stages
    incr trim_count
  }
  puts [format "Clock trim: %s from %.1f to %.1f ps with %d delay buffers" $trim_pin_name $trim_before \
    [pin_latency $trim_pin_name] $trim_stages]
}
puts "Clock trim: $trim_count delay buffers"
