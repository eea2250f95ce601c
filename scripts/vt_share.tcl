set limit $::env(SLVT_LIMIT)
set report $::env(REPORT)
file mkdir [file dirname $report]

if { ![file readable $::env(INPUT)] } {
  puts "Error: cannot read $::env(INPUT)"
  exit 1
}
read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# PLANTED FAULT
# PLANT_SLVT=1 moves every RVT cell to its SLVT twin in this session only, so that the check
# can be shown to fail on a level far over the limit. Nothing is written back.
set planted 0
if { [info exists ::env(PLANT_SLVT)] && $::env(PLANT_SLVT) } {
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [regsub {_R$} $name _SL twin] && [set master [$db findMaster $twin]] ne "NULL" } {
      $inst swapMaster $master
      incr planted
    }
  }
}

# CELLS BY FLAVOUR
# Every standard cell counts, hold and clock buffers too; macros, the partition copies, taps,
# fill and decap cells do not.
set counts [dict create L 0 R 0 SL 0]
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  if { ![regexp {_(L|R|SL)$} $name -> flavour] } {
    lappend other $name
    continue
  }
  dict incr counts $flavour
}

set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set handle [open $report w]
puts $handle "level $::env(LEVEL)"
puts $handle "database $::env(INPUT)"
if { $planted } {
  puts $handle "planted $planted cells moved from RVT to SLVT in this session"
}
dict for {flavour count} $counts {
  puts $handle [format "%-3s %7d" $flavour $count]
}
puts $handle [format "cells %d" $cells]
set status 0
if { [llength $other] } {
  puts $handle "FAIL [llength $other] cells of no known flavour, the first [lindex $other 0]"
  set status 1
}
if { $cells == 0 } {
  puts $handle "FAIL no standard cells counted"
  set status 1
} else {
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  if { $verdict eq "FAIL" } {
    set status 1
  }
  puts $handle [format "%s SLVT share %.1f%% (%d of %d cells), limit %s%%" $verdict $share \
    [dict get $counts SL] $cells $limit]
}
close $handle
set handle [open $report]
puts [read $handle]
close $handle
exit $status
