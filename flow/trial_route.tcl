# Trial global route

source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
suppress_message STA 1212

load_stage $build/3_place.odb slow
set block [ord::get_db_block]

# Route the placed design, clock nets aside, with overflow removal cut short
progress "trial global route"
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::redirectStringBegin
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $trial_route_iterations -skip_large_fanout_nets $trial_route_fanout
set groute [utl::redirectStringEnd]
puts $groute
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $groute -> overflow]} {
  error "trial_route: no congestion table in the global route report"
}

# Count route guides centred in the notch
set die [$block getDieArea]
set notch_left [expr {[$die xMax] / 2}]
set notch_bottom [expr {[$die yMax] / 2}]
set notch_guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] + [$box xMax] > 2 * $notch_left && [$box yMin] + [$box yMax] > 2 * $notch_bottom} {
      incr notch_guides
    }
  }
}

set handle [open $reports/place_route_trial.txt w]
foreach {label value} [list \
  "global route overflow" $overflow \
  "route guides in the notch" $notch_guides] {
  puts $handle [format "%-26s %s" $label $value]
  puts [format "trial_route: %-26s %s" $label $value]
}
close $handle
