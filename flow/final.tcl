# Final database, parasitics and GDS

source flow/load.tcl
source flow/settings/cts.tcl
source flow/checks.tcl
source flow/extract.tcl
suppress_message STA 1212

load_stage [stage_path FINAL_IN 5_2_eco.odb] {slow fast}
set block [ord::get_db_block]

# Write the database and DEF before extraction, which drops the router's patches
progress "database, DEF and netlist"
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract, then read the constraints, as sign-off does: the port budgets count from the
# register nearest the mean clock arrival, picked when the constraints are read. Read before
# the extraction, on trial h2 the final stage timed hold at -12.9 ps where the ECO's second
# round, reading them after, timed +1.8 ps on the same wires (record "Run r23").
progress "extraction"
read_extracted $build/6_final.spef {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build/6_final.sdc
progress "timing reports"
report_worst_slack -max > $reports/final_wns.txt
report_worst_slack -min >> $reports/final_wns.txt
report_tns >> $reports/final_wns.txt
report_checks -path_delay max -group_path_count 5 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/final_hold.txt
report_clock_skew > $reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
puts "final: setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Stream the GDS with the kit cells
progress "GDS"
exec klayout -zz -r flow/gds.py -rd def_file=$build/6_final.def -rd gds_file=$build/6_final.gds >@ stdout 2>@ stderr
write_boxes $reports/final_boxes.txt
exec python3 flow/picture.py $reports/final_boxes.txt $reports/final.png 800
exec klayout -b -r flow/routed_picture.py -rd gds_file=$build/6_final.gds -rd png_file=$reports/final_routed.png \
  -rd width=800 >@ stdout 2>@ stderr
progress "wrote $build/6_final.gds"
