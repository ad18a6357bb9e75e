# Hand-off views, one corner a session

source flow/load.tcl
suppress_message STA 1212

# Load one corner only, so the model takes no other corner's clock-to-output
set corner $::env(CORNER)
set suffix [dict get {slow ss fast ff} $corner]
load_stage $build/6_final.odb $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
file mkdir $build/views

# Write the functional constraints as the integrating level reads them, test pins held
if {$corner eq "slow"} {
  write_sdc -no_timestamp $build/views/zeq.sdc
}

# Inputs drive ideally in the model, because the integrating level adds its own drivers
set_drive 0 [all_inputs]

progress "timing model at $corner"
write_timing_model -library_name zeq_$suffix -cell_name zeq $build/views/zeq_$suffix.lib

# Write the corner-free views once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/zeq.lef

  # Cut the notch out of the obstructions, so that the top level can use it
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set half_width [expr {[$die xMax] / 2.0 / $dbu}]
  set half_height [expr {[$die yMax] / 2.0 / $dbu}]
  set handle [open $build/views/zeq.lef r]
  set text [read $handle]
  close $handle
  set cut [regsub -all {RECT\s+0 0 (\S+) (\S+) ;} $text \
    "RECT 0 0 \\1 $half_height ;\n     RECT 0 $half_height $half_width \\2 ;" text]
  if {!$cut} {
    error "views: no full-block obstruction to cut in $build/views/zeq.lef"
  }
  set handle [open $build/views/zeq.lef w]
  puts -nonewline $handle $text
  close $handle
  file copy -force $build/6_final.gds $build/views/zeq.gds
  file copy -force $build/6_final.v $build/views/zeq.v
  file copy -force $build/6_final.spef $build/views/zeq.spef
}
progress "wrote $build/views for $corner"
