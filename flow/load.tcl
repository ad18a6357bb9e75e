# Common stage setup

source flow/settings/kit.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Pin the thread count, because results repeat only at a fixed count
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# Read the kit Liberty for the given corners
proc read_corners {corners} {
  global slow_libs fast_libs sram_lib
  define_corners {*}$corners
  foreach corner $corners {
    set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
    foreach lib [concat $libs [list $sram_lib]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Load the previous stage with its Liberty and wire parasitics. With capacitance "platform" the
# platform's wire capacitance stays in place of the fitted values.
proc load_stage {database corners {capacitance fitted}} {
  read_corners $corners
  read_db $database
  set_dont_use $::dont_use
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  foreach {layer resistance} $::upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  if {$capacitance eq "platform"} {
    return
  }
  foreach {layer value} $::wire_capacitance {
    set_layer_rc -layer $layer -capacitance $value
  }
  # Keep the platform's signal resistance, which matches the extraction above M3
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance $::signal_wire_capacitance
}

# Write die, macro, cell and pin boxes in um for the layout picture
proc write_boxes {path} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set handle [open $path w]
  set points [[$block getDieAreaPolygon] getPoints]
  set die {}
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend die [expr {[[$points get $i] getX] / $dbu}] [expr {[[$points get $i] getY] / $dbu}]
  }
  puts $handle "die $die"
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    } elseif {[regexp {^(SDF|DFF|ASYNC)} $name]} {
      set kind [expr {[$inst isFixed] ? "slice" : "flop"}]
    } elseif {[$inst isFixed]} {
      continue
    } else {
      set kind cell
    }
    set box [$inst getBBox]
    puts $handle "$kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box dx] > 2000 || [$box dy] > 2000} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    puts $handle "pin [expr {$x - 0.4}] [expr {$y - 0.4}] [expr {$x + 0.4}] [expr {$y + 0.4}]"
  }
  close $handle
}

# A file in the build folder that a stage reads or writes, under the name that an
# environment variable gives, or the default name. The ECO stage runs twice on these.
proc stage_path {variable default} {
  set name [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  return $::build/$name
}

# Print a progress line with the elapsed time
set stage_start [clock seconds]
proc progress {message} {
  puts [format "progress: %5d s  %s" [expr {[clock seconds] - $::stage_start}] $message]
  flush stdout
}

# Read the SDC with scan_en free, so that shift paths get hold repair. test_mode stays at 0,
# because it only selects the reset bypass, and free it would time every reset path at 889 ps.
proc read_constraints {} {
  set ::test_pins_free 1
  read_sdc $::env(SDC)
  check_sdc_matches
  set_case_analysis 0 [get_ports test_mode]

  # Keep scan_en's own paths out of hold repair, because sign-off holds it constant in both
  # modes. A negative minimum delay rather than a false path keeps the scan enables
  # constrained for check_endpoints.
  set_min_delay -1000 -from [get_ports scan_en]
}
