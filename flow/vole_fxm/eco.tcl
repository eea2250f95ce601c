set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/vole_fxm/clock_sinks.tcl
set report_dir $::env(VOLE_DIR)/route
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
proc report_eco { label } {
  puts "$label the ECO"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
  report_clock_arrivals
}
report_eco before

# CELLS AND NETS BEFORE THE REPAIR
# A cell's signature is its place, master and orientation; a net's is the list of its pins with
# their cells' signatures, so that a net whose pins changed, moved or were resized differs.
proc cell_signature { inst } {
  return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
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
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [cell_signature $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set nets_before [$net getName] [net_signature $net]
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
# Only the nets that the repair changes are routed again below. The margins stay those of the
# full reroute, under which nets that cross the partition stack came out of the route up to
# 70 ps slower at SS than the extracted routes that this repair reads (run T8).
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

# CHANGED CELLS AND NETS
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed $name] || [dict get $placed $name] ne [cell_signature $inst] } {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "ECO changed [llength $boxes] cells"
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

# A net that keeps its pins but has a shape on M1 to M3, or a via from them, within 0.1 um of a
# new, moved or resized cell is routed again as well, since the cell's pins and blockages may
# now touch it.
set halo [expr {[$block getDbUnitsPerMicron] / 10}]
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [dict exists $reroute [$net getName]] } {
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

# ROUTE THE CHANGED NETS
# Their wires are taken out, the incremental global route gives them guides, and the detailed
# router routes them among the kept wires of every other net.
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets routed again [dict size $reroute]"
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that kept its wire,
# once it takes that net up in a region with violations: in run E7 on an unmoved flop's SI pin
# in the third iteration, after 10,458 and 738 violations, and in run E8 likewise (computing
# every pin's access points first changed nothing). Each such stop takes out the wire of the
# net on that pin and routes again, at most three times; after that, or on any other
# stop, every signal net is routed again from the guides that the incremental global route kept
# (run E5). The log says which way the stage went.
set_thread_count $::env(ROUTE_THREADS)
proc destroy_wire { net } {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set route_stops 0
while { 1 } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $report_dir/drc_eco.rpt -droute_end_iter 64 -verbose 1 } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    puts "ECO route done after $route_stops stops"
    break
  }
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    lappend pins $pin
  }
  incr route_stops
  puts "ECO route stop $route_stops: $message, pins without access point: $pins"
  if { [llength $pins] == 0 || $route_stops > 3 } {
    foreach net [$block getNets] {
      if { [$net getSigType] ni {POWER GROUND} } {
        destroy_wire $net
      }
    }
    puts "ECO routes every signal net again from the kept guides"
    detailed_route -output_drc $report_dir/drc_eco.rpt -droute_end_iter 64 -verbose 1
    break
  }
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if { $inst eq "NULL" } {
      error "ECO route: no cell for pin $pin"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    destroy_wire $net
    puts "ECO routes [$net getName] again, the net of $pin"
  }
}

# FILL
source flow/vole_fxm/fill.tcl
check_antennas -report_file $report_dir/antenna_eco.rpt

# The database is written before the extraction below, which drops the router's patches
write_db $report_dir/eco.odb

# TIMING AFTER THE ECO
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/eco_after.spef
foreach corner $corners {
  read_spef -corner $corner $report_dir/eco_after.spef
}
report_eco after
