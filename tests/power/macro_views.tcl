source $::env(DESIGN_CONFIG)

# MACRO VIEWS
# OpenSTA propagates activity only from graph roots, register outputs and clock gates, so the
# logic behind a macro's clocked outputs gets none, even where the VCD gives it. The power
# session therefore reads copies of the macro views without their clock-to-output arcs, which
# makes those outputs roots that take their own activity from the VCD. Their loads then see
# no driver slew, which moves the standard-cell power by less than 0.1% at placement.
proc drop_clocked_arcs {input output} {
  set handle [open $input]
  set text [read $handle]
  close $handle
  set kept ""
  set position 0
  while {[regexp -indices -start $position {\mtiming\s*\([^)]*\)\s*\{} $text group]} {
    lassign $group start index
    set depth 1
    while {$depth > 0} {
      if {![regexp -indices -start [expr {$index + 1}] {[{}]} $text brace]} {
        error "unbalanced braces in $input"
      }
      set index [lindex $brace 0]
      incr depth [expr {[string index $text $index] eq "\{" ? 1 : -1}]
    }
    if {[regexp {timing_type\s*:\s*"?(rising|falling)_edge} [string range $text $start $index]]} {
      append kept [string range $text $position [expr {$start - 1}]]
    } else {
      append kept [string range $text $position $index]
    }
    set position [expr {$index + 1}]
  }
  append kept [string range $text $position end]
  set handle [open $output w]
  puts -nonewline $handle $kept
  close $handle
}

rename corner_libs design_corner_libs
proc corner_libs {corner} {
  global lib_dir
  set libs {}
  foreach lib [design_corner_libs $corner] {
    if {[string match $lib_dir/asap7sc7p5t_* $lib]} {
      lappend libs $lib
    } else {
      set copy $::env(MACRO_VIEWS)/[file tail $lib]
      drop_clocked_arcs $lib $copy
      lappend libs $copy
    }
  }
  return $libs
}
