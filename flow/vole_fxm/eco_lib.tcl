# ECO PROCEDURES
# Shared by the ECO stage (flow/vole_fxm/eco.tcl) and the fix stage (flow/vole_fxm/eco_fix.tcl):
# cell and net signatures, legalization of the changed cells alone, and the choice of nets that
# lose their wires for an incremental route.

# A cell's signature is its place, master and orientation.
proc cell_signature { inst } {
  return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# A net's signature is the list of its pins with their cells' signatures, so that a net whose
# pins changed, moved or were resized differs.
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

proc cell_signatures { block } {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [cell_signature $inst]
  }
  return $placed
}

proc net_signatures { block } {
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] [net_signature $net]
    }
  }
  return $nets
}

# LEGALIZATION
# Only new and resized cells move. Every other cell is locked while the placer runs. Returns the
# boxes of the new, moved and resized cells.
proc legalize_changed { block placed } {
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

  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $placed $name] || [dict get $placed $name] ne [cell_signature $inst] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts "ECO changed [llength $boxes] cells"
  return $boxes
}

# NETS FOR AN INCREMENTAL ROUTE
# The nets whose pins changed lose their wires. A signal net that keeps its pins but has a shape
# on M1 to M3 within 0.1 um of a new, moved or resized cell loses its wire too, since the cell's
# pins may now touch it. Clock nets keep theirs, so that the balanced tree keeps the wires it was
# timed with; the router mends a clock wire that does touch a pin. (In run E10 the partitions'
# clock arrivals still moved by up to 6.1 ps, as much as in E9, which routed 103 clock nets
# again.) Returns the number of nets that lost their wires.
proc unroute_changed { block nets_before boxes } {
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
  return [dict size $reroute]
}
