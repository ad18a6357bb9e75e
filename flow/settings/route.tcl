# Routing settings

set signal_layers M2-M7
set clock_layers M4-M7

# Keep part of M2 and M3 for pin access, and less above, where few pins are reached. The
# router's markers lie mostly on M2 (runs r16 and r17), so M2 and M3 keep more than a quarter.
# On run r18's placement the trial route then put 16% less wire on M2 and 7% less on M3, and
# still overflowed no edge (M2 0.5 and M3 0.4 overflowed one).
set layer_adjustments {M2 0.4 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# Route no net ahead of the others for its slack. With critical nets, every maze
# pass estimated the parasitics of the whole design again, and run r09's global
# route had not ended after three hours.
set critical_nets_percentage 0

# Bound the overflow removal passes, so that a congested placement ends with its overflow
# reported. On run r16's clock-tree database, 50 passes took 55 minutes and ended at 906
# overflowed edges; 10 passes took 10 minutes and ended at 331. Run r20 ended its 10 passes at
# 199, so a route near the limit now gets 30.
set global_route_iterations 30

# Fill and decap cells in every threshold flavour, because a gap is filled only with cells
# of its neighbours' implant (DPL-0050 with the LVT cells alone)
set filler_cells {}
foreach vt $vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Stop detailed routing after this many search-and-repair passes, so that a congested
# run ends with its markers listed rather than running for hours
set detail_route_iterations 20

# The first detailed route serves only the extraction that the ECO repairs on: the ECO
# route routes every net again from its guides, and this route's wires go. The router's last
# pass is numbered from 0, so 1 ends it after two passes: the first routes every net (run
# r22: 21 of its 98 minutes, 46,678 markers left), the second repairs most markers (run
# r24: 38,667 and 9,028 markers, 57 minutes in all). On run r22's database the first pass's
# extraction read setup -175.6 ps on 1,571 endpoints and 3,534 slew misses, against
# -185.2 ps, 1,706 and 3,903 after all 12 passes, and the nets' capacitance ratio to the
# full route's lay within 0.80 to 1.35 for 90% of them (median 1.00), against 0.80 to 1.25
# between the full route and the ECO route (record "Run r24").
set first_route_iterations 1

# Route in detail on fewer threads than the other stages, because the router's memory grows
# with its thread count: at 12 threads runs r16 and r17 peaked at 46 to 48 GB and went into swap
set detail_route_threads 10
