source flow/common/platform.tcl
source $::env(LEVEL_CONFIG)

# DESIGN
# Routing layers need tracks, so this stage reads the netlist itself rather than through the
# common setup.
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs]] {
  read_lef $lef
}
foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_verilog $::env(INPUT)
link_design $design

# OUTLINE
set part_master [[ord::get_db] findMaster $partition]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]

# The partition stack sets the height, the 2:1 aspect the width, and the west strip takes
# the width left over by the partition and the east strip.
set die_height [expr {$south_band + 4 * $part_height + 3 * $channel + $north_margin}]
set die_width [expr {max($west_strip + $part_width + $east_strip, $die_height / $aspect)}]
# The partition's west edge falls on the macro grid and the east strip keeps its width.
set part_x [expr {ceil(($die_width - $east_strip - $part_width) / $macro_grid_x - 1e-6) * $macro_grid_x}]
set die_width [expr {$part_x + $part_width + $east_strip}]
set die_height [expr {ceil($aspect * $die_width / $row_height) * $row_height}]
puts "outline $die_width x $die_height um, partition $part_width x $part_height um"

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# OWN AREA
# The outline is set by the partitions and the pins, so the top's own cells only need to fit the
# area the macros leave.
set own_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set own_area [expr {$own_area + $area}]
  }
}
set free_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) - $macro_area}]
puts [format "own cell area %.0f um2, free area %.0f um2, own utilization %.1f%%" \
  $own_area $free_area [expr {100.0 * $own_area / $free_area}]]

write_db $::env(VOLE_DIR)/floorplan/init.odb
