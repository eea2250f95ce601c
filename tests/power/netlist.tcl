read_db $::env(INPUT)
# Fill and decap cells have no logic, and a routed database holds thousands of them
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUTPUT)
