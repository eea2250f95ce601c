# Times in ps, capacitances in fF

if {![info exists MODE]} {
  set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}

# CLOCKS
if {$MODE eq "shift"} {
  set core_period 10000
  set reg_period 10000
} else {
  set core_period 1000
  set reg_period 5000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ELECTRICAL
# The partitions' timing views give their input pins no transition limit, so the kit's limit
# is set for every pin, or nets into the partition stack go unrepaired.
set_max_transition 320 [current_design]

# MODE
if {$MODE eq "shift"} {
  # Shift mode holds the scan enable on.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode bypasses the reset synchronizers.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional mode holds the scan enable off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode keeps the reset synchronizers in the path.
  set_case_analysis 0 [get_ports test_mode]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The overhead SRAM has only a typical view, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
# Each budget counts from the register nearest the clock's mean arrival over the top's registers.
# A flat session of both levels would count the partitions' registers into that mean as well; it
# names the register of the top's own session in ::port_reference (clock to pin) instead.
proc port_reference { clock } {
  if { ![info exists ::port_reference] } {
    return [at_mean_arrival $clock]
  }
  if { ![dict exists $::port_reference $clock] } {
    error "port_reference: no reference register of $clock"
  }
  set name [dict get $::port_reference $clock]
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if { [llength $pins] != 1 } {
    error "port_reference: [llength $pins] pins named $name"
  }
  return [list -clock $clock -reference_pin $pins]
}
set core_outside [port_reference core_clk]
set reg_outside [port_reference reg_clk]

# PHY INPUTS
set phy_inputs [get_ports {phy_block[*] phy_valid[*]}]
set_input_delay {*}$core_outside -max 450 $phy_inputs
set_input_delay {*}$core_outside -min 0 $phy_inputs

# FRAMER OUTPUTS
set framer_outputs [get_ports {odu*_block[*] odu*_valid[*] odu*_flag[*] odu*_frame_start odu*_block_count[*]}]
set_output_delay {*}$core_outside -max 500 $framer_outputs
set_output_delay {*}$core_outside -min 0 $framer_outputs

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 2000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# SCAN PORTS
# Chains 0 to 19 shift on core_clk and chain 20 on reg_clk. In functional mode the partitions'
# scan pins are still timed through their views, so the scan ports get a short budget there.
set scan_budget [expr {$MODE eq "shift" ? 2000 : 200}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max $scan_budget [get_ports {scan_in[20]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$reg_outside -max $scan_budget [get_ports {scan_out[20]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[20]}]

# ASYNCHRONOUS RESETS
# Both resets are asynchronous at the pins and enter through two-flop synchronizers. Each pin
# is launched at its own clock, so that the wire to its synchronizer can take a bound.
set_input_delay {*}$core_outside -max 0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside -max 0 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]
# The pin-to-synchronizer wire keeps a one-cycle bound that clock latency does not move.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# reg_ack is also held low straight from the reg_rst_n pin. That path keeps the same 1000 ps
# inside the block after the 2000 ps that the requester takes beyond reg_ack.
set_max_delay 3000 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports reg_ack]
# The reset pins have no hold relation to any clock edge.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The register bridge synchronizes its request and acknowledge and holds the request fields and
# read data stable while they cross, so each crossing keeps a one-cycle bound without latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The same bridge crossing in the other direction keeps the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold between the asynchronous clocks has no meaning, so it is not checked.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold in the other direction has no meaning either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
