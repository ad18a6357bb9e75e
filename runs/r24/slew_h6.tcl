# Slew misses on a routed database: the net, its driver, fanout and routed length
source flow/load.tcl
source flow/checks.tcl
source flow/eco_swaps.tcl
suppress_message STA 1212
load_stage $::env(DB) {slow}
read_spef -corner slow $::env(SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set pins [slew_violator_pins $::env(BUILD)/slew_h6.txt]
set block [ord::get_db_block]
set seen [dict create]
foreach name $pins {
  lassign [db_inst_of_pin_name $name] inst mterm
  if {$inst eq "NULL"} { puts "pin $name: no inst"; continue }
  set net [[$inst findITerm $mterm] getNet]
  set nn [$net getName]
  if {[dict exists $seen $nn]} continue
  dict set seen $nn 1
  set drv [$net getFirstOutput]
  set dname [expr {$drv eq "NULL" ? "port" : "[[$drv getInst] getName] [[[$drv getInst] getMaster] getName]"}]
  set xs {}; set ys {}
  foreach it [$net getITerms] { lassign [$it getAvgXY] ok x y; if {$ok} { lappend xs $x; lappend ys $y } }
  set len [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set slew [get_property [get_pins [get_full_name [get_pins $name]]] slew_max]
  puts [format "net %-40s fanout %3d hpwl %7.1f um slew %s driver %s" $nn [expr {[llength [$net getITerms]] - 1}] $len $slew $dname]
}
