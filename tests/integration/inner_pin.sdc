create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_compact.prefix_block[4]_reg/CLK}] [get_ports {phy_block[0]}]
set_input_delay 495.6500 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {phy_block[0]}]
