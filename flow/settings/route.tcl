# Routing settings

set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Route no net ahead of the others for its slack. With critical nets, every maze
# pass estimated the parasitics of the whole design again, and run r09's global
# route had not ended after three hours.
set critical_nets_percentage 0

# Fill and decap cells in the LVT flavour of the flops
set filler_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Stop detailed routing after this many search-and-repair passes, so that a congested
# run ends with its markers listed rather than running for hours
set detail_route_iterations 20
