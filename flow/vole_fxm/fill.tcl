# FILL
# Every row is filled, decap first where it fits. Each gap takes fill of its neighbours'
# threshold voltage, so all three flavours are offered. Sourced by the route and ECO stages.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
