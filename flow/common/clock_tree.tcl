# The clock gate that a clock net starts from, or port for the clock port
proc clock_gate_of { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return port
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Where a clock net starts: the clock port, or the output of a clock gate
proc tree_root { net } {
  return [expr {[clock_gate_of $net] eq "port" ? "port" : "gate"}]
}

# Clock nets that a buffer drives, each with that buffer
proc buffered_clock_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      lappend nets [list $net [$driver getInst]]
    }
  }
  return $nets
}

# Leaf buffers farther than reach from the centre of their registers move to that centre,
# with the builder's dummy loads on their nets, where the registers span at most span_limit
proc move_leaf_buffers { block reach { span_limit "" } } {
  set moved 0
  foreach entry [buffered_clock_nets $block] {
    lassign $entry net inst
    set sink_x {}
    set sink_y {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [$master isSequential] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend sink_x $x
        lappend sink_y $y
      }
    }
    if { [llength $sink_x] == 0 } {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$sink_x] - [tcl::mathfunc::min {*}$sink_x]
                    + [tcl::mathfunc::max {*}$sink_y] - [tcl::mathfunc::min {*}$sink_y]}]
    if { $span_limit ne "" && $span > $span_limit } {
      continue
    }
    set centre_x [expr {int([tcl::mathop::+ {*}$sink_x] / [llength $sink_x])}]
    set centre_y [expr {int([tcl::mathop::+ {*}$sink_y] / [llength $sink_y])}]
    lassign [$inst getLocation] x y
    if { abs($x - $centre_x) + abs($y - $centre_y) > $reach } {
      $inst setLocation $centre_x $centre_y
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { [$iterm isInputSignal] && [string match clkload* [$load getName]] } {
          $load setLocation $centre_x $centre_y
        }
      }
      incr moved
    }
  }
  return $moved
}
