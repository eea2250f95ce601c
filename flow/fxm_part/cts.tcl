source $::env(FLOW_COMMON)/setup.tcl
global_connect
set block [ord::get_db_block]

# CLOCK WIRE MODEL
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from
# their neighbouring flops. Their clock pins are disconnected here and join the register
# tree below.
set macro_clock_pin clk
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set iterm [$inst findITerm $macro_clock_pin]
    lappend sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# CLOCK GATE SIZE
# The builder leaves the root gate where its enable pulled it in global placement, and puts
# its root buffer at the centre of the gated tree. The smallest gate would drive the wire
# between them, so the gate is sized up before the tree is built and balanced.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
  }
}

# TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 15 -balance_levels

# ROOT AT THE CLOCK PIN
# The builder puts the root buffer at the centre of the sinks, so the port's driver would
# carry the wire across half the partition. The root is moved next to the pin instead.
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
lassign [$clock_port getFirstPinLocation] found port_x port_y
foreach iterm [[$clock_port getNet] getITerms] {
  [$iterm getInst] setLocation [expr {$port_x + 2 * $dbu}] $port_y
}

source [file dirname [info script]]/../common/clock_tree.tcl

# LEAF BUFFERS BESIDE THEIR REGISTERS
# The builder can leave a leaf buffer well away from its registers. In run T19 the leaf of 13
# register-block flops at the west edge stood 28 um from their centre, and their clock pins
# read 69 ps of slew at TT (limit 60). Leaves whose registers lie apart stay where they are.
set leaf_reach [expr {int(15.0 * $dbu)}]
puts "Leaf buffers moved beside their registers: [move_leaf_buffers $block $leaf_reach $leaf_reach]"

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each bank pair faces one channel, and its clock pins lie at the channel's north end. They
# are fed through a buffer at the channel's mouth and one buffer beside each pin, from the net
# two levels above the nearest leaf of the gated tree, so that the SRAMs sit at the depth of
# the flops below them.
set mouth_buffer BUFx12_ASAP7_75t_L
set pins_buffer BUFx16f_ASAP7_75t_L

set leaf_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [lsearch -exact $clock_buffers [$master getName]] < 0 } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output eq "NULL" } {
    continue
  }
  set drives_flops 0
  foreach sink [$output getITerms] {
    if { [$sink isInputSignal] && [[$sink getMTerm] getSigType] eq "CLOCK" } {
      set drives_flops 1
      break
    }
  }
  if { $drives_flops && [tree_root [[$inst findITerm A] getNet]] eq "gate" } {
    lappend leaf_buffers $inst
  }
}
puts "Gated leaf buffers: [llength $leaf_buffers]"

# SRAM PIN BUFFERS BESIDE A SUPPLY STACK
# The rails of a channel's rows between two SRAMs reach the grid through one stack of vias
# each, and can end just short of a strap. In runs P18 and P20 one BUFx16f drove both clock
# pins of bank 1 from the far end of such rails and read 0.615% of static drop at VDD, and
# beside the stack, in T19, 0.507% at VSS (limit 0.5%), most of it in the stack. Each SRAM pin
# therefore gets its own buffer, beside the VDD stack nearest to the pins (an M2 to M3 via),
# and the two buffers of a bank stand two rows apart, on rails of their own.
proc supply_stack_x { block x y dbu } {
  set best $x
  set best_distance [expr {5.0 * $dbu}]
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getTechVia]
      if { $via eq "NULL" } {
        set via [$box getBlockVia]
      }
      if { [[$via getBottomLayer] getName] ne "M2" } {
        continue
      }
      set via_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set via_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if { abs($via_y - $y) > 1.5 * $dbu } {
        continue
      }
      if { abs($via_x - $x) < $best_distance } {
        set best_distance [expr {abs($via_x - $x)}]
        set best $via_x
      }
    }
  }
  return $best
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pairs [dict create]
foreach {iterm net} $sram_clock_pins {
  regexp {g_bank\\?\[(\d+)\\?\]} [[$iterm getInst] getName] -> bank
  dict lappend pairs $bank $iterm
}
dict for {bank iterms} $pairs {
  set x 0
  set y 0
  set mouth_y 1e18
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    set mouth_y [expr {min($mouth_y, [[[$iterm getInst] getBBox] yMin])}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

  set nearest {}
  set best 1e18
  foreach inst $leaf_buffers {
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $mouth_y)}]
    if { $distance < $best } {
      set best $distance
      set nearest $inst
    }
  }
  set parent [[[[$nearest findITerm A] getNet] getFirstOutput] getInst]
  set feed [[$parent findITerm A] getNet]
  foreach iterm $iterms {
    $iterm connect $feed
  }
  set row 0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/$macro_clock_pin]
    set pin_y [expr {$y - $dbu - 2 * $row * $row_height}]
    set pin_x [supply_stack_x $block $x $pin_y $dbu]
    puts [format "Bank %s: SRAM pin buffer %d at %.3f %.3f um, beside the supply stack (pins' mean x %.3f um)" \
      $bank $row [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}] [expr {double($x) / $dbu}]]
    insert_buffer -buffer_cell $pins_buffer -net [$feed getName] -load_pins $pin \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name clkbuf_sram_pin_${bank}_$row -net_name clknet_sram_pin_${bank}_$row
    incr row
  }
  set pins_inst [get_cells clkbuf_sram_pin_${bank}_*]
  insert_buffer -buffer_cell $mouth_buffer -net [$feed getName] -load_pins [get_pins -of_objects $pins_inst -filter "direction==input"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($mouth_y) / $dbu + 0.5}]] \
    -buffer_name clkbuf_sram_mouth_$bank -net_name clknet_sram_mouth_$bank
  puts "Bank $bank: SRAM clock fed from [$parent getName] above [$nearest getName]"
}

# UNGATED BRANCH BALANCED TO THE GATED ONE
# The builder balances the branch without the gate in whole delay buffers, which left the
# ungated registers, among them the csr_ port registers, about 35 ps ahead. Buffers of the
# delay chain's size are added at the branch's head while that brings the means closer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc branch_means { block } {
  set sums {port 0.0 gate 0.0}
  set counts {port 0 gate 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL" } {
        set root [tree_root [$iterm getNet]]
        set latency [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        dict set sums $root [expr {[dict get $sums $root] + $latency}]
        dict incr counts $root
      }
    }
  }
  return [list [expr {[dict get $sums port] / [dict get $counts port]}] [expr {[dict get $sums gate] / [dict get $counts gate]}]]
}

set delay_buffer BUFx12_ASAP7_75t_L
set stage_delay 24.0
lassign [branch_means $block] ungated gated
puts [format "Ungated registers %.1f ps, gated %.1f ps" $ungated $gated]
set stages [expr {int(round(($gated - $ungated) / $stage_delay))}]
if { $stages > 0 } {
  # The branch's head is the first buffer below the root that leads to no gate
  set net [[$clock_port getNet] getITerms]
  set root_output [[[lindex $net 0] getInst] findITerm Y]
  foreach sink [[$root_output getNet] getITerms] {
    set inst [$sink getInst]
    if { ![$sink isInputSignal] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set below [[$inst findITerm Y] getNet]
    set gated_below 0
    set pending [list $below]
    while { [llength $pending] > 0 } {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [$current getITerms] {
        set load_inst [$load getInst]
        if { ![$load isInputSignal] } {
          continue
        }
        if { [string match ICG* [[$load_inst getMaster] getName]] } {
          set gated_below 1
        } elseif { [lsearch -exact [list {*}$clock_buffers $delay_buffer] [[$load_inst getMaster] getName]] >= 0 } {
          set next [[$load_inst findITerm Y] getNet]
          if { $next ne "NULL" } {
            lappend pending $next
          }
        }
      }
    }
    if { !$gated_below } {
      for { set stage 0 } { $stage < $stages } { incr stage } {
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $delay_buffer -net [[$root_output getNet] getName] \
          -load_pins [get_pins [$inst getName]/A] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name delaybuf_ungated_$stage -net_name delaynet_ungated_$stage
        set inst [$block findInst [get_full_name [get_cells delaybuf_ungated_$stage*]]]
      }
    }
  }
  estimate_parasitics -placement
  lassign [branch_means $block] ungated gated
  puts [format "With %d more buffers: ungated registers %.1f ps, gated %.1f ps" $stages $ungated $gated]
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# TREE AS BUILT
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_latency -digits 1
report_clock_skew -digits 1

write_db $::env(OUTPUT)
