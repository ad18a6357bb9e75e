# Short report of the failing setup paths (start and end) on a routed database and its extraction
source flow/load.tcl
source flow/checks.tcl
suppress_message STA 1212
load_stage $::env(DB) {slow}
read_spef -corner slow $::env(SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -format short
