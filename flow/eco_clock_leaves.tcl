# Clock-leaf split for the ECO stage: a clock buffer whose sinks see more than the limit's
# slew gets a twin beside the far half of its sinks, driven from the same input net.
#
# On run r22's final database, 34 clock pins broke sign-off's 60 ps clock-pin slew limit at
# the typical corner. At the slow corner, 25 of the 80 worst lay on one leaf of lane 2's
# first clock gate (31 sinks, up to 95.8 ps) and the rest on a few more gate leaves and on
# the op branch's last buffers (record "Run r23"). Those leaves spread over a tile, so the
# wire, not the buffer's size, sets the slew; a twin takes the far sinks and up to half the load.
# Sourced by the ECO stage, whose route then wires the changed nets.

# A free instance name: BASE, or BASE_2, BASE_3 and so on when an earlier ECO round took it
proc unique_inst_name {base} {
  set block [ord::get_db_block]
  set name $base
  for {set n 2} {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {incr n} {
    set name ${base}_$n
  }
  return $name
}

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

# Copy a clock driver (a buffer or a clock gate) as name, beside the given sink iterms, with
# every input on the driver's nets, and move those sinks to the copy's own output net, which
# is returned
proc clock_driver_copy {driver name sinks} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $copy setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      [$copy findITerm $mterm] connect $output_net
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm $mterm] connect [$iterm getNet]
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output_net
  }
  return $output_net
}

# Split each leaf over the limit between the buffer and a twin of it beside the sinks over
# the limit
proc clock_leaf_split {limit_ps} {
  set block [ord::get_db_block]
  set changed {}
  set drivers [clock_leaf_slews $limit_ps]
  dict for {name pins} $drivers {
    set buffer [$block findInst $name]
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
    # Move a compact half of the leaf to a twin at its centre: the sink over the limit that
    # lies farthest from the buffer, and the sinks nearest to it. Run r30's first ECO took
    # every sink over the limit, which lie on both sides of a leaf, so that the twins stood
    # within 3 um of their leaves and the lane 0 gate 2 leaf still read 69.6 ps; the op
    # branch's twin stood between sinks 130 um apart and read 142 ps (record "Run r30").
    set over [dict create]
    foreach pin $pins {
      dict set over $pin 1
    }
    lassign [$buffer getLocation] bx by
    set seed ""
    set seed_distance -1
    foreach iterm $sinks {
      set pin_name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {[dict exists $over $pin_name] && $distance > $seed_distance} {
        set seed $iterm
        set seed_distance $distance
      }
    }
    if {$seed eq ""} {
      puts "eco: clock leaf $name, no sink found over the limit, left"
      continue
    }
    lassign [[$seed getInst] getLocation] seed_x seed_y
    set by_distance {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend by_distance [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $iterm]
    }
    set far {}
    foreach entry [lsort -integer -index 0 $by_distance] {
      if {[llength $far] >= max(1, [llength $sinks] / 2)} {
        break
      }
      lappend far [lindex $entry 1]
    }
    set twin_name [unique_inst_name ${name}_twin]
    clock_driver_copy $buffer $twin_name $far
    set twin [$block findInst $twin_name]
    puts [format "eco: clock leaf %s (%s), %d pins over %.0f ps, %d of %d sinks moved to %s" \
      $name [[$buffer getMaster] getName] [llength $pins] $limit_ps [llength $far] [llength $sinks] $twin_name]
    lappend changed $twin $buffer
  }
  return $changed
}

# Take delay buffers out of a late port branch. The threshold swaps of the branch balance
# move a branch by at most the difference between flavours: on run r22's route database the
# eq branch stood +30.8 / +25.7 ps (slow / fast) off the mean, and +17.5 / +20.9 ps with all
# three of its delay buffers in SLVT, which left its registers late and its outputs short of
# setup (record "Run r23"). Each buffer's delay is read at its pins, and the number of
# buffers taken out is the one that leaves the least offset at the worse corner. Returns the
# nets that lost a buffer, to be routed again.
proc clock_branch_trim {branches tolerance} {
  set block [ord::get_db_block]
  set means [clock_branch_means]
  lassign [dict get $means all] mean_slow mean_fast
  set nets {}
  foreach branch $branches {
    set tap_name clock_tap_$branch
    if {![dict exists $means $tap_name]} {
      continue
    }
    lassign [dict get $means $tap_name] slow fast count
    set offset_slow [expr {$slow - $mean_slow}]
    set offset_fast [expr {$fast - $mean_fast}]
    set cost [expr {max(abs($offset_slow), abs($offset_fast))}]
    if {$cost <= $tolerance || $offset_slow + $offset_fast <= 0} {
      continue
    }
    set delays {}
    foreach inst [clock_branch_cells [$block findInst $tap_name]] {
      if {[string match clock_delay_* [$inst getName]]} {
        set name [$inst getName]
        lassign [clock_pin_arrival $name/A] in_slow in_fast
        lassign [clock_pin_arrival $name/Y] out_slow out_fast
        lappend delays [list $inst [expr {$out_slow - $in_slow}] [expr {$out_fast - $in_fast}]]
      }
    }
    set best 0
    set best_cost $cost
    set shift_slow 0.0
    set shift_fast 0.0
    for {set k 1} {$k <= [llength $delays]} {incr k} {
      lassign [lindex $delays [expr {$k - 1}]] inst delay_slow delay_fast
      set shift_slow [expr {$shift_slow + $delay_slow}]
      set shift_fast [expr {$shift_fast + $delay_fast}]
      set trial [expr {max(abs($offset_slow - $shift_slow), abs($offset_fast - $shift_fast))}]
      if {$trial < $best_cost - 1.0} {
        set best $k
        set best_cost $trial
      }
    }
    set removed {}
    foreach entry [lrange $delays 0 [expr {$best - 1}]] {
      set inst [lindex $entry 0]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      lappend removed [$inst getName]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      lappend nets [$input getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    puts [format "eco: clock branch %s, %+.1f / %+.1f ps off the mean, %d of %d delay buffers taken out (%s), about %+.1f ps at the worse corner after" \
      $branch $offset_slow $offset_fast $best [llength $delays] [join $removed {, }] [expr {$best ? $best_cost : $cost}]]
  }
  # A net that lost its driver to a later removal is gone; return those still there
  set kept {}
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend kept $net
    }
  }
  return $kept
}

# Give the port registers that arrive later than the window a twin of their clock driver (a
# leaf buffer or a clock gate, whose every input the twin shares) of their own, beside them. The delay buffers of the port-register step only delay early
# registers; on run r22 the late ones were u_eq_feed.out_fifo_q[0][34] (+34.8 ps slow) and a
# channel_pair SRAM read register (+33.2 ps fast), whose leaves carry 30 sinks. A twin that
# drives a few registers switches them earlier. Returns the nets to route again.
proc port_leaf_split {registers window} {
  set block [ord::get_db_block]
  set leaves [dict create]
  dict for {pin corners} [port_clock_offsets $registers] {
    if {max([dict get $corners slow], [dict get $corners fast]) <= $window} {
      continue
    }
    lassign [db_inst_of_pin_name $pin] inst mterm
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $mterm]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] $iterm
  }
  set nets {}
  dict for {name moved} $leaves {
    set buffer [$block findInst $name]
    set output ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    set sinks 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {[llength $moved] >= $sinks} {
      puts "eco: clock leaf $name drives only late port registers, left"
      continue
    }
    set twin_name [unique_inst_name ${name}_port]
    lappend nets $output [clock_driver_copy $buffer $twin_name $moved]
    puts "eco: clock driver $name ([[$buffer getMaster] getName]), [llength $moved] late port registers of $sinks sinks moved to $twin_name"
  }
  return $nets
}
