# Trunk reading of run T22 and run T20 (trial E17's diagnosis, outside make).
# For each trunk and tap net of the top: its driver, non-default rule, routed length per layer
# (sum of the longer side of each wire shape, in database units of 1 nm) and the late arrival at
# each load at SS. Run on each run's routed database (route/route.odb) with the parasitics that
# the ECO stage extracted from it (route/eco_before/vole_fxm_slow.spef), in the environment of
# the flow's ECO stage with CORNERS=slow and SPEF=<that file>. The nets that the filter lets
# through beside the trunk (partition pin buffers) were not read.
set ::clock_tree_built 1
source flow/common/setup.tcl
set block [ord::get_db_block]
read_spef $::env(SPEF)
foreach net [$block getNets] {
  set n [$net getName]
  set drv [$net getFirstOutput]
  if {$drv eq "NULL"} continue
  set inst [$drv getInst]
  if {![string match clkbuf_trunk* [$inst getName]] && ![string match *trunk* $n] } {
    # also nets driving partition pins
    set part 0
    foreach it [$net getITerms] { if {[[$it getInst] getMaster] ne "NULL" && [[[$it getInst] getMaster] getName] eq "fxm_part"} { set part 1 } }
    if {!$part} continue
  }
  set lens {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set it [odb::dbWirePathItr]; set p [odb::dbWirePath]; set s [odb::dbWirePathShape]
    $it begin $wire
    while {[$it getNextPath $p]} { while {[$it getNextShape $s]} { set sh [$s cget -shape]; if {![$sh isVia]} { set l [[$sh getTechLayer] getName]; dict incr lens $l [expr {max([$sh getDX],[$sh getDY])}] } } }
  }
  set ndr [$net getNonDefaultRule]
  set loads [lmap it [$net getITerms] {expr {[$it isInputSignal] ? "[[$it getInst] getName]/[[$it getMTerm] getName]" : [continue]}}]
  puts "NET $n drv [$inst getName] [[$inst getMaster] getName] ndr [expr {$ndr eq "NULL" ? "-" : [$ndr getName]}] len $lens loads $loads"
  foreach l $loads { if {[catch {puts [format "   arr %s %.1f" $l [get_property [sta::find_pin $l] arrival_max_rise]]}]} {} }
}
