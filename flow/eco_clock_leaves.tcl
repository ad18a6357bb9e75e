# Clock-leaf split for the ECO stage: a clock buffer whose sinks see more than the limit's
# slew gets a twin beside the far half of its sinks, driven from the same input net.
#
# On run r22's final database, 34 clock pins broke sign-off's 60 ps clock-pin slew limit at
# the typical corner. At the slow corner, 25 of the 80 worst lay on one leaf of lane 2's
# first clock gate (31 sinks, up to 95.8 ps) and the rest on a few more gate leaves and on
# the op branch's last buffers (record "Run r23"). Those leaves spread over a tile, so the
# wire, not the buffer's size, sets the slew; a twin takes the far sinks and up to half the load.
# Sourced by the ECO stage, whose route then wires the changed nets.

# The clock pins of registers and clock gates over the slew limit at the slow corner, by
# driving buffer: {driver inst {pins}}
proc clock_leaf_slews {limit_ps} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} {
      continue
    }
    lassign [db_inst_of_pin_name [get_full_name $pin]] inst mterm
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $mterm] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    dict lappend drivers [[$driver getInst] getName] [string map {\\ ""} [get_full_name $pin]]
  }
  return $drivers
}

# Split each leaf over the limit between the buffer and a twin of it beside the sinks over
# the limit
proc clock_leaf_split {limit_ps} {
  set block [ord::get_db_block]
  set changed {}
  set drivers [clock_leaf_slews $limit_ps]
  dict for {name pins} $drivers {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2} {
      puts "eco: clock leaf $name has [llength $sinks] sinks, left"
      continue
    }
    # Move the sinks over the limit, topped up to half the leaf with the sinks nearest to
    # their centre, to a twin at the centre of those moved
    set over [dict create]
    foreach pin $pins {
      dict set over $pin 1
    }
    set far {}
    set rest {}
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      set pin_name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $over $pin_name]} {
        lappend far $iterm
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      } else {
        lappend rest $iterm
      }
    }
    if {[llength $far] == 0} {
      puts "eco: clock leaf $name, no sink found over the limit, left"
      continue
    }
    # With every sink over the limit, the half farther from the buffer moves
    if {[llength $rest] == 0} {
      lassign [$buffer getLocation] bx by
      set by_distance {}
      foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        lappend by_distance [list [expr {abs($x - $bx) + abs($y - $by)}] $iterm]
      }
      set far {}
      set sum_x 0
      set sum_y 0
      foreach entry [lsort -integer -decreasing -index 0 $by_distance] {
        if {[llength $far] < [llength $sinks] / 2} {
          set iterm [lindex $entry 1]
          lappend far $iterm
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        } else {
          lappend rest [lindex $entry 1]
        }
      }
    }
    set cx [expr {$sum_x / [llength $far]}]
    set cy [expr {$sum_y / [llength $far]}]
    set by_distance {}
    foreach iterm $rest {
      lassign [[$iterm getInst] getLocation] x y
      lappend by_distance [list [expr {abs($x - $cx) + abs($y - $cy)}] $iterm]
    }
    foreach entry [lsort -integer -index 0 $by_distance] {
      if {[llength $far] >= [llength $sinks] / 2} {
        break
      }
      lappend far [lindex $entry 1]
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set twin_name ${name}_twin
    set twin [odb::dbInst_create $block [$buffer getMaster] $twin_name]
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect $input
    set twin_net [odb::dbNet_create $block ${twin_name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $twin_net
    }
    puts [format "eco: clock leaf %s (%s), %d pins over %.0f ps, %d of %d sinks moved to %s" \
      $name [[$buffer getMaster] getName] [llength $pins] $limit_ps [llength $far] [llength $sinks] $twin_name]
    lappend changed $twin $buffer
  }
  return $changed
}
