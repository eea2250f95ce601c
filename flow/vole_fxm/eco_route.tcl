set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/vole_fxm/clock_sinks.tcl
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# NETS TAKEN OUT AFTER EARLIER STOPS
# Each line of the list names a net whose pin had no access point in an earlier try.
set stop_nets {}
if { [file exists $::env(STOP_NETS)] } {
  set stream [open $::env(STOP_NETS)]
  set stop_nets [split [string trim [read $stream]] "\n"]
  close $stream
}
foreach name $stop_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "ECO route: no net $name"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO route takes out [llength $stop_nets] more nets"

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) of a net that kept its wire
# (runs E7 and E8). The pin's net is then added to the list and the stage exits with status 3,
# so that make starts again from the same database in a new session.
set_thread_count $::env(ROUTE_THREADS)
utl::teeStringBegin
set failed [catch { detailed_route -output_drc $report_dir/drc_eco.rpt -droute_end_iter 64 -verbose 1 } message]
set route_log [utl::teeStringEnd]
if { $failed } {
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    lappend pins $pin
  }
  if { [llength $pins] == 0 } {
    error "ECO route stopped: $message"
  }
  set stream [open $::env(STOP_NETS) a]
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if { $inst eq "NULL" } {
      error "ECO route: no cell for pin $pin"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    puts $stream [$net getName]
    puts "ECO route stopped on $pin, net [$net getName]"
  }
  close $stream
  exit 3
}

source flow/vole_fxm/eco_finish.tcl
