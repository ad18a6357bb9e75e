# Clock-pin slews at the slow corner on a routed database, worst first, with their leaf drivers
source flow/load.tcl
source flow/checks.tcl
suppress_message STA 1212
load_stage $::env(DB) {slow}
read_spef -corner slow $::env(SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  lappend rows [list $slew [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set leaves [dict create]
foreach row [lrange $rows 0 79] {
  lassign $row slew name
  set net [get_nets -of_objects [get_pins $name]]
  set drv [get_full_name [lindex [get_pins -of_objects $net -filter "direction==output"] 0]]
  set cell [get_property [get_cells -of_objects [get_pins $drv]] ref_name]
  dict incr leaves "$drv $cell fanout [llength [get_pins -of_objects $net]]"
  puts [format "clkslew: %.1f %s %s %s" $slew $name $drv $cell]
}
dict for {k v} $leaves { puts "leaf: $v $k" }
