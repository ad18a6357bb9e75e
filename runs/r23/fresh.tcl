# Fresh timing of a database on a SPEF: setup and hold at both corners, slew misses
source flow/load.tcl
source flow/checks.tcl
suppress_message STA 1212
load_stage $::env(DB) {slow fast}
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
puts [format "fresh: worst_slack max %.1f min %.1f; slew misses %d" [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
foreach corner {slow fast} {
  puts "fresh: corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
