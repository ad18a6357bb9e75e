# Trial: route only the nets without wires after hold_eco_trial.tcl, then fill.
# Inputs: env IN, OUT.
source flow/load.tcl
source flow/settings/route.tcl
source flow/checks.tcl
load_stage $::env(IN) slow
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "hold_eco_route: [unrouted_net_count] nets without wires"
set_thread_count [expr {min($threads, $detail_route_threads)}]
set start [clock seconds]
detailed_route -output_drc $::env(BUILD)/hold_eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
puts "hold_eco_route: detailed route took [expr {[clock seconds] - $start}] s"
set_thread_count $threads
puts "hold_eco_route: [check_antennas] antenna violations"
filler_placement $filler_cells
global_connect
puts "hold_eco_route: [unrouted_net_count] nets without wires after the route"
write_db $::env(OUT)
