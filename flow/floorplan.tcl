# Floorplan

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/checks.tcl
suppress_message STA 1212

# Read the netlist
read_corners slow
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_verilog $build/1_synth.v
link_design zeq
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the synthesized area and the growth to placement
set cell_area 0.0
set flop_area 0.0
set scan_growth 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set flop_area [expr {$flop_area + $area}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
set hold_growth [expr {$growth_hold_buffers * $buffer_area}]
set tree_growth [expr {$growth_tree_cells * $growth_tree_cell_area}]
set repair_growth [expr {$growth_repair_fraction * $cell_area}]
set placed_area [expr {$cell_area + $scan_growth + $hold_growth + $tree_growth + $repair_growth}]
set free_needed [expr {$placed_area / $target_utilization}]

# Find the macro footprint with halos
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set macro_blocked [expr {$macro_count * ($macro_width + 2 * $macro_halo) * ($macro_height + 2 * $macro_halo)}]

# Size the L: free core area after macros, halos and the notch
proc free_area {width height} {
  global core_margin_x core_margin_y macro_blocked
  set half_width [expr {$width / 2.0}]
  set half_height [expr {$height / 2.0}]
  set core [expr {($width - 2 * $core_margin_x) * ($half_height - 2 * $core_margin_y) \
    + ($half_width - 2 * $core_margin_x) * $half_height}]
  return [expr {$core - $macro_blocked}]
}
set row_pair 0.54
set site_pair 0.108
if {$die_width eq "" || $die_height eq ""} {
  set die_height [expr {$row_pair * ceil($min_height / $row_pair)}]
  while 1 {
    set die_width [expr {$site_pair * ceil(max($min_width, $aspect_ratio * $die_height) / $site_pair)}]
    if {[free_area $die_width $die_height] >= $free_needed} {
      break
    }
    set die_height [expr {$die_height + $row_pair}]
  }
  set outline "sized from the netlist"
} else {
  set outline "frozen"
}
set free [free_area $die_width $die_height]
set half_width [expr {$die_width / 2.0}]
set half_height [expr {$die_height / 2.0}]

set handle [open $reports/floorplan_size.txt w]
foreach {label value} [list \
  "synthesized cell area um2" $cell_area \
  "flop area um2" $flop_area \
  "scan growth um2" $scan_growth \
  "hold buffer growth um2 ($growth_hold_buffers buffers)" $hold_growth \
  "clock tree growth um2 ($growth_tree_cells cells)" $tree_growth \
  "repair growth um2 ([expr {round(100 * $growth_repair_fraction)}]%)" $repair_growth \
  "placed cell area estimate um2" $placed_area \
  "free area needed at $target_utilization um2" $free_needed \
  "macros with halos um2" $macro_blocked \
  "free core area um2" $free \
  "utilization estimate" [expr {$placed_area / $free}] \
  "die width um ($outline)" $die_width \
  "die height um ($outline)" $die_height] {
  puts $handle [format "%-48s %10.3f" $label $value]
  puts [format "floorplan: %-48s %10.3f" $label $value]
}
close $handle

# Create the L-shaped die, north-east quarter removed
set die [list 0 0 $die_width 0 $die_width $half_height $half_width $half_height $half_width $die_height 0 $die_height]
set left $core_margin_x
set bottom $core_margin_y
set right [expr {$die_width - $core_margin_x}]
set top [expr {$die_height - $core_margin_y}]
set notch_x [expr {$half_width - $core_margin_x}]
set notch_y [expr {$half_height - $core_margin_y}]
set core [list $left $bottom $right $bottom $right $notch_y $notch_x $notch_y $notch_x $top $left $top]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

# Block every layer over the notch, because the global router spills guides there when
# congested although the die excludes it. The gap keeps the blockage clear of the edge pins.
set tech [[ord::get_db] getTech]
set gap 0.5
set notch_box [list [expr {round(($half_width + $gap) * $dbu)}] [expr {round(($half_height + $gap) * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch_box
}

# Place the SRAM pairs face to face
source flow/macros.tcl

# Place the pins by interface
source flow/pins.tcl

# Swap flops for scan flops
source flow/scan.tcl

# Insert taps and endcaps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/pdn.tcl

# Check macros and supplies
check_macros
check_supplies -floorplanning

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
