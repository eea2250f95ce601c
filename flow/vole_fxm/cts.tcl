source flow/common/setup.tcl
source flow/vole_fxm/clock_sinks.tcl
source flow/common/clock_tree.tcl
global_connect
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE CELLS AND BALANCE SETTINGS
set clock_wire_layer M5
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx16f_ASAP7_75t_L
set sram_buffer BUFx8_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set trunk_offset 4.0                    ;# west of the partition clock pin
set tap_offset 1.5
set delay_stage_ps 26.0                 ;# one delay buffer at the slow corner
set balance_rounds 4
set leaf_quantile 0.9                   ;# leaves later than this one keep their latency
# At placement estimates the trunk's long wires read faster than routed ones: in run T7 the copy
# behind three 71 um trunk wires was clocked 35 ps later than estimated, the copy behind one
# 2 ps later, while the register leaves kept their estimates within 10 ps. Each copy's path
# now has three long wires, so the taps aim this much below the partition target. In run T16,
# with 35 ps here, the four copies' pins were estimated at 217.7 ps and arrived at 269.5 to
# 285.0 ps after the ECO (flat clock report, SS), 52 to 67 ps later, so the target, and with it
# the top's registers, sat too early: the top's earliest register (451.5 ps) lay 30 ps before
# the partitions' earliest (481.4 ps) and skew across both levels read 103.4 ps. The allowance
# is the routed figure; the taps keep their delay, and the top's leaves aim 25 ps later.
set trunk_route_allowance 60.0

# CLOCK WIRE MODEL
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M7.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM AND PARTITION CLOCK PINS OFF THE TREE
# The builder would put the SRAMs and the partitions on one macro tree, balanced coarsely
# against the registers. The SRAM pins join the register tree and the partition pins get a
# trunk of their own, both after the register tree is built.
set sram_clock_pins {}
set partition_clock_pins {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { $name eq $sram_master } {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  } elseif { $name eq $partition } {
    set iterm [$inst findITerm clk]
    lappend partition_clock_pins $iterm
    $iterm disconnect
  }
}
set partition_clock_pins [lsort -command {apply {{a b} {
  expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}}}} $partition_clock_pins]

# CLOCK GATE SIZE
# The pipeline gate drives the root buffer of a gated tree that spans the west strip.
set gate_master [$db findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
  }
}

# REGISTER TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 -balance_levels

# ROOT AT THE CLOCK PIN
# The builder puts the root buffer at the centre of the sinks, so the port's driver would
# carry the wire across half the block. The root is moved next to the pin instead.
set clock_pin [$block findBTerm $clock_port]
lassign [$clock_pin getFirstPinLocation] found port_x port_y
set row_y [expr {[[$block getCoreArea] yMin]}]
foreach iterm [[$clock_pin getNet] getITerms] {
  [$iterm getInst] setLocation [expr {$port_x + 2 * $dbu}] $row_y
}

# LONG TREE WIRES
# The register tree spans the whole block, and some of its upper wires cross the partitions.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 80

# LEAF BUFFERS BESIDE THEIR REGISTERS
# The builder's upper levels and the wire repair can leave the buffer that drives a group of
# registers tens of microns away, which breaks the clock slew limit at those pins (127 ps at TT
# in run T6). Such a buffer is moved to the centre of its registers, so that the long wire is
# driven into a single buffer input instead.
set moved [move_leaf_buffers $block [expr {int(15.0 * $dbu)}]]
puts "Leaf buffers moved beside their registers: $moved"

# STRAY REGISTERS
# The builder can hang a register that lies far from its leaf group on a leaf of its own, which
# the wire repair then drives through a chain of repeaters, or on the leaf of a group far away.
# In run T18 one register of a gated group (u_oh_store2.link_data[44]_reg) hung 173.5 um from its
# leaf, behind three repeaters, and was clocked 24 ps after every other register of the top
# (594.9 ps at SS), which set the skew across both levels (113.1 ps, limit 100). In run T20
# u_compact.lane[310]_reg stood 72 um from the eleven other registers of its leaf, and its clock
# pin read 64.2 ps of slew at TT (limit 60). Such a register moves to the nearest net of its own
# tree (the same clock gate, or none) that already drives registers, and the repeaters that then
# drive nothing are removed.
proc register_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$master isSequential]
         && ![string match ICG* [$master getName]] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc input_sinks { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}
proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set stray_reach [expr {int(60.0 * $dbu)}]
set leaf_nets {}
foreach entry [buffered_clock_nets $block] {
  lassign $entry net buffer
  if { [llength [register_sinks $net]] >= 2 } {
    lappend leaf_nets [list $net [$buffer getLocation] [clock_gate_of $net]]
  }
}
set strays 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL" } {
      continue
    }
    # The chain of repeaters that drives this register alone
    set net [$iterm getNet]
    set point [$inst getLocation]
    set length 0
    set chain {}
    while { [input_sinks $net] == 1 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set buffer [$driver getInst]
      incr length [distance $point [$buffer getLocation]]
      set point [$buffer getLocation]
      lappend chain $buffer
      set net [[$buffer findITerm A] getNet]
    }
    if { [llength $chain] == 0 } {
      set others_x {}
      set others_y {}
      foreach sink [register_sinks $net] {
        if { $sink ne $iterm } {
          lassign [[$sink getInst] getLocation] x y
          lappend others_x $x
          lappend others_y $y
        }
      }
      if { [llength $others_x] } {
        set centre [list [expr {[tcl::mathop::+ {*}$others_x] / [llength $others_x]}] \
          [expr {[tcl::mathop::+ {*}$others_y] / [llength $others_y]}]]
        set length [distance [$inst getLocation] $centre]
      }
    }
    if { $length <= $stray_reach } {
      continue
    }
    set gate [clock_gate_of [$iterm getNet]]
    set nearest {}
    set best 1e18
    foreach leaf $leaf_nets {
      lassign $leaf leaf_net leaf_point leaf_gate
      if { $leaf_gate eq $gate && [distance [$inst getLocation] $leaf_point] < $best } {
        set best [distance [$inst getLocation] $leaf_point]
        set nearest $leaf_net
      }
    }
    if { $nearest eq "" || $best >= $length / 2 } {
      continue
    }
    puts [format "Stray register %s: %.1f um from its leaf group, moved to %s %.1f um away" \
      [$inst getName] [expr {double($length) / $dbu}] [$nearest getName] [expr {double($best) / $dbu}]]
    $iterm disconnect
    $iterm connect $nearest
    foreach buffer $chain {
      set output [[$buffer findITerm Y] getNet]
      if { [input_sinks $output] > 0 } {
        break
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    incr strays
  }
}
puts "Stray registers moved to a nearer leaf: $strays"

# PARTITION TRUNK
# The four partition pins stand one copy pitch apart on the partitions' west edges. A buffer
# at the clock pin drives a binary trunk up the west strip: a centre buffer midway between the
# middle two pins, two branch buffers midway between the lower and the upper pair, and a tap
# buffer beside each pin, which carries the partition's clock pin load. Every pin thus sits
# behind the same cells and the same wire lengths. A chain with one repeater a copy (run T7)
# reached the lowest copy first: 110 to 231 ps before balancing at placement estimates, and
# after routing the balanced chain still clocked u_part0 30 to 46 ps before the other copies.
proc add_clock_buffer { master_name name input_net x y } {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

if { [llength $partition_clock_pins] != 4 } {
  puts "Error: the trunk is built for four partition clock pins, found [llength $partition_clock_pins]"
  exit 1
}
set pin_ys {}
set pin_xs {}
foreach iterm $partition_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  lappend pin_xs $pin_x
  lappend pin_ys $pin_y
}
if { [llength [lsort -unique $pin_xs]] != 1 } {
  puts "Error: the partition clock pins do not stand in one column: $pin_xs"
  exit 1
}
set trunk_x [expr {[lindex $pin_xs 0] - int($trunk_offset * $dbu)}]
set tap_x [expr {[lindex $pin_xs 0] - int($tap_offset * $dbu)}]
proc midway { a b } {
  return [expr {($a + $b) / 2}]
}
set head_net [add_clock_buffer $trunk_buffer clkbuf_trunk_head [$clock_pin getNet] \
  [expr {$port_x + 4 * $dbu}] $row_y]
# The clock pin lies at the foot of the strip, so a feed repeater halves the wire to the centre.
set centre_y [midway [lindex $pin_ys 1] [lindex $pin_ys 2]]
set feed_net [add_clock_buffer $trunk_buffer clkbuf_trunk_feed $head_net $trunk_x [midway $row_y $centre_y]]
set centre_net [add_clock_buffer $trunk_buffer clkbuf_trunk_0 $feed_net $trunk_x $centre_y]
set branch_nets [list \
  [add_clock_buffer $trunk_buffer clkbuf_trunk_1 $centre_net $trunk_x [midway [lindex $pin_ys 0] [lindex $pin_ys 1]]] \
  [add_clock_buffer $trunk_buffer clkbuf_trunk_2 $centre_net $trunk_x [midway [lindex $pin_ys 2] [lindex $pin_ys 3]]]]
set index 0
foreach iterm $partition_clock_pins pin_y $pin_ys {
  set tap_net [add_clock_buffer $tap_buffer clkbuf_tap_$index [lindex $branch_nets [expr {$index / 2}]] \
    $tap_x $pin_y]
  $iterm connect $tap_net
  incr index
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a buffer beside its pin, fed from the net above the nearest leaf buffer of the
# ungated tree, so the SRAM sits at the depth of the store registers beside it.

proc drives_registers { inst } {
  set output [$inst findITerm Y]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    return 0
  }
  foreach sink [[$output getNet] getITerms] {
    if { [$sink isInputSignal] && [[$sink getMTerm] getSigType] eq "CLOCK" &&
         ![string match ICG* [[[$sink getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set ungated_leaves {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $clock_buffers [[$inst getMaster] getName]] >= 0 && [drives_registers $inst] &&
       [tree_root [[$inst findITerm A] getNet]] eq "port" } {
    lappend ungated_leaves $inst
  }
}
puts "Ungated leaf buffers: [llength $ungated_leaves]"

foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest {}
  set best 1e18
  foreach inst $ungated_leaves {
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if { $distance < $best } {
      set best $distance
      set nearest $inst
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set name [string map {. _} [[$iterm getInst] getName]]
  set sram_net [add_clock_buffer $sram_buffer clkbuf_$name $feed [expr {$pin_x - int(2 * $dbu)}] $pin_y]
  $iterm connect $sram_net
  puts "[[$iterm getInst] getName]: fed beside [$nearest getName], [expr {$best / $dbu}] um away"
}
global_connect

# BALANCE BOTH LEVELS
# The partition pins are brought to one latency, and every leaf of the register tree to that
# latency plus the partition's internal latency from its view, by delay buffers ahead of the
# tap and leaf buffers. Leaves already later than the target keep their latency.
set_propagated_clock [all_clocks]
lassign [partition_internal_latency] internal_min internal_max internal_mid
puts [format "Partition internal latency from its view: %.1f to %.1f ps" $internal_min $internal_max]

proc get_pin_iterm { pin_name } {
  global block
  set inst [$block findInst [file dirname $pin_name]]
  return [$inst findITerm [file tail $pin_name]]
}

# Register and SRAM clock pins of the core clock, grouped by the net that drives them
proc leaf_groups { } {
  global block clock_port
  set groups [dict create]
  foreach sink [clock_sinks $block] {
    lassign $sink pin_name class inst
    if { $class eq "partition" || [sink_clock $pin_name] ne $clock_port } {
      continue
    }
    set net [[get_pin_iterm $pin_name] getNet]
    dict lappend groups [$net getName] [list $pin_name [pin_latency $pin_name]]
  }
  return $groups
}

# Delay stages ahead of pins that share one net
proc delay_pins { pin_names count } {
  global block delay_buffer
  set pins [lmap pin_name $pin_names {sta::find_pin $pin_name}]
  set x 0.0
  set y 0.0
  foreach pin_name $pin_names {
    lassign [[[get_pin_iterm $pin_name] getInst] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x / 1000.0}]
    set y [expr {$y + $pin_y / 1000.0}]
  }
  # The builder leaves some buffers off the core until legalization
  set core [$block getCoreArea]
  set x [expr {min(max($x / [llength $pin_names], [$core xMin] / 1000.0), [$core xMax] / 1000.0)}]
  set y [expr {min(max($y / [llength $pin_names], [$core yMin] / 1000.0), [$core yMax] / 1000.0)}]
  set location [list $x $y]
  for { set stage 0 } { $stage < $count } { incr stage } {
    set net_name [[[get_pin_iterm [lindex $pin_names 0]] getNet] getName]
    insert_buffer -buffer_cell $delay_buffer -net $net_name -load_pins $pins -location $location \
      -buffer_name clkdelay -net_name clknet_delay
  }
}

proc stage_count { deficit } {
  global delay_stage_ps
  return [expr {max(0, int(floor(($deficit + $delay_stage_ps / 3.0) / $delay_stage_ps)))}]
}

# Tree cells below a net: buffers and clock gates, each with the pin that the net drives
proc tree_children { net } {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$iterm isInputSignal] && ([string match BUF* $master] || [string match ICG* $master]) &&
         [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getName] in {A CLK} } {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      # The builder's dummy loads drive nothing
      if { $output ne "NULL" } {
        lappend children [list $inst [$iterm getMTerm] $output]
      }
    }
  }
  return $children
}

# Smallest deficit of any group of sinks below a net
proc least_deficit { net } {
  global groups register_target
  set least 1e9
  if { [dict exists $groups [$net getName]] } {
    set least [expr {$register_target - [mean [lmap sink [dict get $groups [$net getName]] {lindex $sink 1}]]}]
  }
  foreach child [tree_children $net] {
    set least [expr {min($least, [least_deficit [lindex $child 2]])}]
  }
  return $least
}

# Delay is added as high in the tree as the branches below allow, so that branches that are
# early as a whole share their delay buffers.
proc balance_below { net added } {
  global groups register_target delay_stage_ps
  set count 0
  foreach child [tree_children $net] {
    lassign $child inst mterm output
    if { [string match clkbuf_trunk* [$inst getName]] } {
      continue
    }
    set stages [stage_count [expr {[least_deficit $output] - $added}]]
    if { $stages > 0 } {
      delay_pins [list [$inst getName]/[$mterm getName]] $stages
    }
    incr count [expr {$stages + [balance_below $output [expr {$added + $stages * $delay_stage_ps}]]}]
  }
  if { [dict exists $groups [$net getName]] } {
    set sinks [dict get $groups [$net getName]]
    set stages [stage_count [expr {$register_target - [mean [lmap sink $sinks {lindex $sink 1}]] - $added}]]
    if { $stages > 0 } {
      delay_pins [lmap sink $sinks {lindex $sink 0}] $stages
      incr count $stages
    }
  }
  return $count
}

set partition_target {}
for { set round 0 } { $round < $balance_rounds } { incr round } {
  estimate_parasitics -placement
  set taps [dict create]
  foreach iterm $partition_clock_pins {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    dict set taps [$driver getName] [pin_latency [[$iterm getInst] getName]/clk]
  }
  set groups [leaf_groups]
  set means [lsort -real [lmap {name sinks} $groups {mean [lmap sink $sinks {lindex $sink 1}]}]]
  if { $partition_target eq "" } {
    set late_leaf [lindex $means [expr {int($leaf_quantile * ([llength $means] - 1))}]]
    # In routed terms: the taps arrive the allowance later than estimated.
    set partition_target [expr {max([tcl::mathfunc::max {*}[dict values $taps]] + $trunk_route_allowance,
                                    $late_leaf - $internal_mid)}]
  }
  set register_target [expr {$partition_target + $internal_mid}]
  set tap_target [expr {$partition_target - $trunk_route_allowance}]
  puts [format "Round %d: partition pins %s ps, target %.1f, taps aim at %.1f; leaves %.1f to %.1f ps, target %.1f" \
    $round [join [lmap value [dict values $taps] {format %.1f $value}] " "] $partition_target $tap_target \
    [lindex $means 0] [lindex $means end] $register_target]

  # Delay common to the four copies goes ahead of the centre buffer, and each tap takes only
  # what is left of its own deficit.
  set added [stage_count [expr {$tap_target - [tcl::mathfunc::max {*}[dict values $taps]]}]]
  if { $added > 0 } {
    delay_pins clkbuf_trunk_0/A $added
  }
  dict for {name latency} $taps {
    set count [stage_count [expr {$tap_target - $latency - $added * $delay_stage_ps}]]
    if { $count > 0 } {
      delay_pins $name/A $count
      incr added $count
    }
  }
  incr added [balance_below [$clock_pin getNet] 0.0]
  puts "Round $round: $added delay buffers"
  if { $added == 0 } {
    break
  }
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# TREE AS BUILT
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

write_db $::env(VOLE_DIR)/cts/tree.odb
