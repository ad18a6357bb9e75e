# Flow checks

# Fail on a macro that is unplaced, outside the die, overlapping, off grid or off track
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set points [[$block getDieAreaPolygon] getPoints]
  set die {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend die [$point getX] [$point getY]
  }
  set m4 [$tech findLayer M4]
  set tracks [dict create]
  foreach y [[$block findTrackGrid $m4] getGridY] {
    dict set tracks $y 1
  }
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMax] [$box yMax] [$box xMin] [$box yMax]]
    foreach {x y} $corners {
      if {![point_in_polygon $x $y $die]} {
        lappend faults "$name corner ($x, $y) lies outside the die"
      }
    }
    foreach {x y} $die {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        lappend faults "$name covers the die corner ($x, $y)"
      }
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name origin ($x, $y) is off the manufacturing grid"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {![dict exists $tracks $center]} {
        incr off_track
      }
    }
    if {$off_track} {
      lappend faults "$name has $off_track pins off the M4 tracks"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  foreach fault $faults {
    puts "check_macros: $fault"
  }
  if {[llength $faults]} {
    error "check_macros: [llength $faults] faults"
  }
  puts "check_macros: [llength $macros] macros legal"
}

# Tell whether a point lies inside or on a rectilinear polygon
proc point_in_polygon {x y points} {
  set inside 0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] ax ay
    lassign [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]] bx by
    if {$ax == $bx && $x == $ax && $y >= min($ay, $by) && $y <= max($ay, $by)} {
      return 1
    }
    if {$ay == $by && $y == $ay && $x >= min($ax, $bx) && $x <= max($ax, $bx)} {
      return 1
    }
    if {$ax == $bx && $ax > $x && $y >= min($ay, $by) && $y < max($ay, $by)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Fail on a supply pin without its net, or a grid with floating parts
proc check_supplies {args} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr faults
        if {$faults <= 20} {
          puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$faults} {
    error "check_supplies: $faults supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "check_supplies: every supply pin connected, grid checked"
}

# Record every SDC object that matches nothing
set ::unmatched_objects {}
if {[info procs ::sta::sta_warn_unchecked] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched_objects $message
    }
    ::sta::sta_warn_unchecked $id $message
  }
}

# Fail on SDC objects that matched nothing
proc check_sdc_matches {} {
  if {[llength $::unmatched_objects]} {
    error "check_sdc_matches: [llength $::unmatched_objects] SDC objects matched nothing"
  }
  puts "check_sdc_matches: every SDC object matched"
}

# Fail on unconstrained or unclocked endpoints
proc check_endpoints {{skip {}}} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [sta::redirect_string_end]

  # Drop the endpoints that match the skip pattern, and the count line that lists only them
  set problems {}
  set skipped 0
  foreach line [split $report "\n"] {
    set text [string trim $line]
    if {$text eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $text]} {
      continue
    }
    if {$skip ne "" && [string match "  *" $line] && [string match $skip $text]} {
      incr skipped
      continue
    }
    lappend problems $line
  }
  if {[llength $problems]} {
    puts [join $problems "\n"]
    error "check_endpoints: check_setup reported the problems above"
  }
  puts "check_endpoints: every endpoint constrained and clocked ($skipped skipped by '$skip')"
}

# The signal nets with two or more pins and no wires
proc unrouted_net_count {} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  return $unrouted
}
