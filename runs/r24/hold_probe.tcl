# Worst hold paths at the fast corner with their clock paths
source flow/load.tcl
source flow/checks.tcl
suppress_message STA 1212
load_stage $::env(DB) {slow fast}
foreach c {slow fast} { read_spef -corner $c $::env(SPEF) }
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_checks -path_delay min -corner fast -group_path_count 6 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner slow -group_path_count 2 -endpoint_path_count 1 -format full_clock_expanded -digits 1
