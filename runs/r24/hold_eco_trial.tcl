# Trial: a hold-only ECO round on a routed and filled database, whose changed nets alone
# are routed again (hold_eco_route_trial.tcl). Inputs: env IN (database), SPEF, OUT.
source flow/load.tcl
source flow/settings/route.tcl
source flow/settings/groute.tcl
source flow/settings/eco.tcl
source flow/checks.tcl
source flow/eco_swaps.tcl
suppress_message STA 1212

load_stage $::env(IN) {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
puts [format "hold_eco: before, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack_ps max] [worst_slack_ps min]]
report_checks -path_delay min -group_path_count 20 -format end
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
puts [format "hold_eco: model after, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack_ps max] [worst_slack_ps min]]

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || (![dict exists $before $name] && [$inst isFixed])} {
    continue
  }
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
puts "hold_eco: [llength $changed] new or resized cells"
if {[llength $changed]} {
  detailed_placement
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
    if {[lrange [dict get $before $name] 2 3] ne [list [$inst getLocation] [$inst getOrient]] && [lsearch -exact $changed $inst] < 0} {
      lappend changed $inst
      incr moved
    }
  }
}
puts "hold_eco: $moved unchanged cells moved"
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold_eco: [dict size $nets] nets to route again"
global_route -end_incremental
check_placement -verbose
puts "hold_eco: [unrouted_net_count] nets without wires"
write_db $::env(OUT)
