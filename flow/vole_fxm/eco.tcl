set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/vole_fxm/clock_sinks.tcl
set report_dir $::env(VOLE_DIR)/route
set eco_route guides
if { [info exists ::env(ECO_ROUTE)] } {
  set eco_route $::env(ECO_ROUTE)
  set report_dir $::env(REPORT_DIR)
}
set block [ord::get_db_block]

# ROUTED PARASITICS
# The SPEF comes from a session of its own (flow/common/extract.tcl on the same database):
# extract_parasitics rewrites the routed wires it reads, and on T14's routed database it dropped
# 30,273 of its 31,556 patch rectangles. The incremental routes of T7 and E4 (and most likely
# E1 and E3, whose scripts were not kept) kept wires that an extraction in their own session
# had rewritten so, and met 200,000 to 860,000 violations.
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/${design}_$corner.spef
}
puts "before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_clock_arrivals

# CELLS BEFORE THE REPAIR
# A cell's signature is its place, master and orientation.
proc cell_signature { inst } {
  return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [cell_signature $inst]
}

# NETS BEFORE THE REPAIR
# A net's signature is the list of its pins with their cells' signatures, so that a net whose
# pins changed, moved or were resized differs. Only the incremental route needs it.
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [cell_signature $inst]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
set nets_before [dict create]
if { $eco_route eq "incremental" } {
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      dict set nets_before [$net getName] [net_signature $net]
    }
  }
}

# REPAIR
# The incremental global route keeps every net's guides and gives new ones to the nets that
# the repair changes.
remove_fillers
global_route -start_incremental

# Functional mode holds scan_en and test_mode by case analysis, so the flow never saw the slew
# of their nets, nor the reset pins' path around the bypassed synchronizers that shift mode
# times against the same 1 ns bound. Both enables are left free for the slew and setup repair.
set enables [get_ports {scan_en test_mode}]
unset_case_analysis $enables
# Every signal net is routed again below, and in run T8 nets that cross the partition stack
# came out of a fresh route up to 70 ps slower at SS than the extracted routes that this repair
# reads.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
set_case_analysis 0 $enables

# A path into a partition reads 4 to 6 ps worse flat than through the partition's timing view,
# so the partition clock pins take 15 ps more hold uncertainty for this repair. The margin of
# 8 ps aims at +5 ps of flat hold at FF; with 5 ps, run E5 left +3.7 ps after its route.
set partition_clocks [get_pins -of_objects [get_cells u_part*] -filter "name == clk"]
set_clock_uncertainty -hold 25 $partition_clocks
repair_timing -hold -hold_margin 8 -setup_margin 0
unset_clock_uncertainty -hold $partition_clocks

# LEGALIZATION
# Only new and resized cells move. Every other cell is locked while the placer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [dict get $placed $name] eq [cell_signature $inst]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed $name] || [dict get $placed $name] ne [cell_signature $inst] } {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "ECO changed [llength $boxes] cells"

# INCREMENTAL ROUTE
# Only the nets that the repair changed lose their wires, and the route runs in a session of
# its own (flow/vole_fxm/eco_route.tcl), so that a stop on a pin without an access point can
# start again from this database with that pin's net taken out too.
if { $eco_route eq "incremental" } {
  set reroute [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net] } {
      dict set reroute $name pins
    }
  }
  set changed_pins [dict size $reroute]
  puts "ECO nets with changed pins $changed_pins"

  # A signal net that keeps its pins but has a shape on M1 to M3 within 0.1 um of a new, moved
  # or resized cell loses its wire too, since the cell's pins may now touch it. Clock nets keep
  # theirs, so that the balanced tree keeps the wires it was timed with; the router mends a
  # clock wire that does touch a pin. (In run E10 the partitions' clock arrivals still moved by
  # up to 6.1 ps, as much as in E9, which routed 103 clock nets again.)
  set halo [expr {[$block getDbUnitsPerMicron] / 10}]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $reroute [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set hit 0
    $path_itr begin $wire
    while { !$hit && [$path_itr getNextPath $path] } {
      while { [$path_itr getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if { $layer ni {M1 M2 M3} } {
          continue
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if { [$shape xMax] >= $x0 - $halo && [$shape xMin] <= $x1 + $halo &&
               [$shape yMax] >= $y0 - $halo && [$shape yMin] <= $y1 + $halo } {
            set hit 1
            break
          }
        }
        if { $hit } {
          break
        }
      }
    }
    if { $hit } {
      dict set reroute [$net getName] near
    }
  }
  puts "ECO nets with a wire beside a changed cell [expr {[dict size $reroute] - $changed_pins}]"

  set clock_nets 0
  foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if { [$net getSigType] eq "CLOCK" } {
      incr clock_nets
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO nets routed again [dict size $reroute], clock nets among them $clock_nets"
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
  write_db $report_dir/eco_placed.odb
  exit
}

# ROUTE AGAIN FROM THE KEPT GUIDES
# Every signal net is routed again from the guides that the incremental global route kept, so
# that the clock nets and every untouched net keep their paths (run E5: the partition pins'
# clock arrivals moved by at most 3 ps). Routing only the nets that the repair changed is
# pending: with the extraction in a session of its own the router came within 800 violations
# (runs E7, E8, E9), but it can stop on a kept net's pin without an access point (DRT-1231),
# and a second detailed route in the same session after such a stop ended with 614 violations
# (run E8), so a retry needs a session of its own.
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/drc_eco.rpt -droute_end_iter 64 -verbose 1

source flow/vole_fxm/eco_finish.tcl
