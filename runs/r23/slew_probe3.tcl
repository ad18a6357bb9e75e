# Does repair_design keep the extraction of nets it does not change? Probe on r22's routed database
source flow/load.tcl
source flow/settings/route.tcl
source flow/checks.tcl
load_stage /var/cache/zeq-r22/zeq/5_route.odb slow
set block [ord::get_db_block]
foreach inst [$block getInsts] { if {![$inst isFixed]} { $inst setPlacementStatus LOCKED } }
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow /var/cache/zeq-r22/zeq/5_route.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
puts "probe: spef: slew violations [sta::max_slew_violation_count] setup [sta::worst_slack -max]"
report_slews [get_pins _173508_/A2]
repair_timing -setup -setup_margin 5 -sequence vt_swap -max_passes 100 -skip_pin_swap
puts "probe: after vt_swap: slew violations [sta::max_slew_violation_count] setup [sta::worst_slack -max]"
report_slews [get_pins _173508_/A2]
repair_design
puts "probe: after repair_design: slew violations [sta::max_slew_violation_count] setup [sta::worst_slack -max]"
report_slews [get_pins _173508_/A2]
puts "probe: driver [[[ord::get_db_block] findInst _172343_] getMaster] [[[[ord::get_db_block] findInst _172343_] getMaster] getName]"
estimate_parasitics -placement
puts "probe: after estimate all: slew violations [sta::max_slew_violation_count] setup [sta::worst_slack -max]"
report_slews [get_pins _173508_/A2]
