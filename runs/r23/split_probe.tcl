# Probe of the clock-leaf split on r22's final database at the slow corner
source flow/load.tcl
source flow/checks.tcl
source flow/eco_swaps.tcl
source flow/eco_clock_leaves.tcl
suppress_message STA 1212
load_stage /var/cache/zeq-r22/zeq/6_final.odb {slow}
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow /var/cache/zeq-r22/zeq/6_final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set inst [[ord::get_db_block] findInst {u_engine.g_lane[0].u_lane.g_tile[0].tile_q[0][110]$_DFFE_PP_}]
puts "probe: plain find $inst"
set inst [[ord::get_db_block] findInst {u_engine.g_lane\[0\].u_lane.g_tile\[0\].tile_q\[0\]\[110\]$_DFFE_PP_}]
puts "probe: escaped find $inst"
set before [clock_leaf_slews 58]
puts "probe: [dict size $before] leaves over 58 ps"
dict for {k v} $before { puts "probe:   $k [llength $v]" }
set changed [clock_leaf_split 58]
estimate_parasitics -placement
set after [clock_leaf_slews 58]
puts "probe: after the split on the estimate, [dict size $after] leaves over 58 ps"
dict for {k v} $after { puts "probe:   $k [llength $v]" }
