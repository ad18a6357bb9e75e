# First detailed route, for the ECO's extraction, and fill

source flow/load.tcl
source flow/settings/route.tcl
source flow/checks.tcl
suppress_message STA 1212

# Go on from the last pass that an earlier run of the same inputs saved. The router
# routes only unrouted nets in its first three passes on a routed database, and then
# repairs markers again.
set snapshots [file normalize $build/route_snapshots/$::env(STAGE_HASH)]
file mkdir $snapshots
set saved [lsort -dictionary [glob -nocomplain -directory $snapshots drt_iter*.odb]]
if {[llength $saved]} {
  set start [lindex $saved end]
  puts "route: going on from [file tail $start]"
} else {
  set start $build/5_1_global_route.odb
}
load_stage $start slow
set block [ord::get_db_block]

# Give the router its layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Note the layout boxes for the marker maps
write_boxes $reports/route_boxes.txt

# Route in detail, saving the database and the marker report after every pass. The rows are
# filled afterwards, because 250,000 fill cells more took the router past 35 GB in its first
# pass. Signals start on M2, so a fill cell's M1 meets no wire.
progress "detailed route"
set_thread_count [expr {min($threads, $detail_route_threads)}]
set_debug_level DRT snapshot 1
# Write the first pass's markers too, which the report step leaves out
set_debug_level DRT report 1
set stage_folder [pwd]
set marker_report [file normalize $reports/route_drc.rpt]
cd $snapshots
detailed_route -output_drc $marker_report -drc_report_iter_step 1 \
  -droute_end_iter $first_route_iterations -verbose 1
cd $stage_folder
set_debug_level DRT snapshot 0
set_debug_level DRT report 0

# Map the markers left by the last pass
puts [exec python3 flow/markers.py $marker_report $reports/route_markers --boxes $reports/route_boxes.txt]

# Count antennas on these wires for the record. They are repaired on the ECO route's
# wires, which replace these.
progress "antenna check"
set antenna_violations [check_antennas -report_file $reports/route_antenna.rpt]
puts "route: $antenna_violations antenna violations, left to the ECO route"
set_thread_count $threads

# Fill the rows
progress "filler cells"
filler_placement $filler_cells
global_connect
check_supplies
write_db $build/5_route.odb
progress "wrote $build/5_route.odb"
