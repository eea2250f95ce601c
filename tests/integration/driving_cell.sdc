create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise {0.0000} -input_transition_fall {0.0000} [get_ports {core_clk}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {phy_block[0]}]
