# Worst setup path to one endpoint, on the ECO's model or on a routed extraction
source flow/load.tcl
source flow/checks.tcl
suppress_message STA 1212
load_stage $::env(DB) {slow}
if {$::env(MODEL) eq "1"} {
  global_route -start_incremental
  estimate_parasitics -placement
}
read_spef -corner slow $::env(SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach endpoint $::env(ENDS) {
  report_checks -path_delay max -to [get_pins $endpoint] -fields {fanout cap slew} -digits 1
}
