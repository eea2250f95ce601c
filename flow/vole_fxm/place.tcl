source flow/common/setup.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own, so the outside load and driver see one cell.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# PARTITION PIN BUFFERS
# Each signal pin of a partition gets a top buffer of its own, beside the pin and just clear of
# the partition's halo. A partition's port cell then drives only a stub of a few microns, and
# every long net that crosses the partition stack starts or ends at a top cell that the repairs
# can size and buffer. No run has yet measured the effect at sign-off. In run T14, partition
# port buffers (BUFx2) drove up to 38 fF of top wire, and flat timing read 304.3 ps at SS at the
# far end of csr_rdata[127], where the top's sign-off, reading the partition's view, saw less.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_buffers 0
foreach inst [$block getInsts] {
  if { ![regexp $partition_pattern [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set west [expr {([$box xMin] / double($dbu)) - $macro_halo - 0.3}]
  set east [expr {([$box xMax] / double($dbu)) + $macro_halo + 0.3}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if { $net eq "NULL" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq $partition_clock_pin } {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {[$pin_box xMin] < $middle ? $west : $east}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set pin [get_pins [$inst getName]/[$mterm getName]]
    if { [$iterm isOutputSignal] } {
      insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $pin_buffer_cell -location [list $x $y] \
        -buffer_name partition_pin_buf -net_name partition_pin_net
    } else {
      insert_buffer -load_pins $pin -buffer_cell $pin_buffer_cell -location [list $x $y] \
        -buffer_name partition_pin_buf -net_name partition_pin_net
    }
    incr pin_buffers
  }
}
# The buffers and their nets take different names: with one name for both (run E9), the netlist
# held a cell and a wire of the same name, which sign-off's gate-level build refused.
puts "partition pin buffers: $pin_buffers"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
# The gate traces every supply pin to the rails, so cells must stand on their rows by then.
detailed_placement
check_placement -verbose
report_design_area

# SUPPLIES OF NEW BUFFERS AND PLACEMENT GATE
global_connect
source flow/common/place_checks.tcl

write_db $::env(VOLE_DIR)/place/place.odb
