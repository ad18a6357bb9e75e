# Setup WNS, TNS, failing endpoints and slew misses at the slow corner on a database and its extraction
source flow/load.tcl
source flow/checks.tcl
source flow/eco_swaps.tcl
suppress_message STA 1212
load_stage $::env(DB) {slow}
read_spef -corner slow $::env(SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
puts "WNS [worst_slack_ps max]"
set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
set tns 0; foreach e $ends { set tns [expr {$tns + [$e slack]*1e12}] }
puts "failing [llength $ends] TNS [expr {$tns/1000}] ns"
report_checks -path_delay max -group_path_count 3 -digits 1
report_check_types -max_slew -violators > $::env(BUILD)/slew.txt
puts "slew lines [exec grep -c VIOLATED $::env(BUILD)/slew.txt]"
