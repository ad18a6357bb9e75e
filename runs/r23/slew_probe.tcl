# Does repair_design see the extraction's slew misses? Probe on r22's routed database
source flow/load.tcl
source flow/settings/route.tcl
source flow/checks.tcl
load_stage /var/cache/zeq-r22/zeq/5_route.odb slow
read_spef -corner slow /var/cache/zeq-r22/zeq/5_route.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
puts "probe: spef only: slew violations [sta::max_slew_violation_count]"
report_slews [get_pins _173508_/A2]
puts "probe: net [get_full_name [get_nets -of_objects [get_pins _172343_/Y]]]"
estimate_parasitics -placement
puts "probe: after estimate: slew violations [sta::max_slew_violation_count]"
report_slews [get_pins _173508_/A2]
read_spef -corner slow /var/cache/zeq-r22/zeq/5_route.spef
puts "probe: spef again: slew violations [sta::max_slew_violation_count]"
report_slews [get_pins _173508_/A2]
