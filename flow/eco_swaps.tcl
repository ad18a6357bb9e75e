# Threshold-swap ECO steps on the routed database: every step here keeps each cell's
# footprint and pins, so no wire changes and the extraction read by the session stays
# exact. Sourced by the ECO stage.

# The threshold flavours of a master with the same footprint, slowest first
proc vt_flavours {master} {
  set base [regsub {_(R|L|SL)$} $master ""]
  set found {}
  foreach vt {R L SL} {
    if {[[ord::get_db] findMaster ${base}_$vt] ne "NULL"} {
      lappend found ${base}_$vt
    }
  }
  return $found
}

set ::eco_swap_trials 0
proc vt_swap_cell {inst master} {
  incr ::eco_swap_trials
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} {
    error "eco: no master $master for [$inst getName]"
  }
  $inst swapMaster $new
}

# Worst slack in ps from a path search. After a run of swaps, sta::worst_slack read -884.1 and
# -1100.6 ps on run r22's database where the path search and a new session read -54.9 ps
# (record "Run r23"), so the steps here judge their passes by this search.
proc worst_slack_ps {min_max} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

# Whether a cell is a flop, a clock gate, a macro or part of the clock network: none is
# swapped for hold, slew or the SLVT share. A hold path's pins run back through the launching clock
# tree, and on run r22's first swaps trial slowing those buffers took setup to -919.7 ps.
proc swap_excluded {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || [regexp {^(clock|clkbuf|eco_port_clock)} [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The timer's pin for an instance's pin, by the instance's name with its brackets escaped,
# or "" where the timer has none. The database keeps the escapes of flattened names, and
# escaped again such a name matched no pin: the slew swaps skipped every flop (trial s1 on
# trial h6's database, record "Run r24").
proc sta_pin {inst mterm} {
  set name [$inst getName]
  if {[string first "\\" $name] < 0} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  return [get_pins -quiet $name/$mterm]
}

# The database instance of a timer pin's full name, or "NULL" for a port
proc db_inst_of_pin_name {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name mterm]} {
    return [list NULL ""]
  }
  # The database keeps the escapes of a flattened name's brackets, which the timer's names
  # may leave out: try the name as given, without escapes, and with them
  set block [ord::get_db_block]
  set plain [string map {\\ ""} $inst_name]
  foreach candidate [list $inst_name $plain [string map {[ \\[ ] \\]} $plain]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [list $inst $mterm]
    }
  }
  return [list NULL $mterm]
}

# The clock tap instance of the branch that drives an iterm's clock, or "" above the taps
proc clock_branch_of {iterm} {
  for {set level 0} {$level < 40} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match clock_tap_* $name]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The cells from the clock root to a tap, the tap included and the root left out. They
# clock only that tap's branch.
proc clock_branch_cells {tap} {
  set cells [list $tap]
  set inst $tap
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match clock_root* [$inst getName]] || [$inst findITerm A] eq "NULL"} {
      break
    }
    if {[llength [$net getITerms]] > 2} {
      break
    }
    lappend cells $inst
  }
  return $cells
}

# Rise arrival in ps at an output pin of a clock cell: {slow ps fast ps}. The timer is
# brought up to date first, since the path iterator reads stored arrivals.
proc clock_pin_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [list [expr {[dict get $times clk slow] * 1e12}] [expr {[dict get $times clk fast] * 1e12}]]
}

# Mean clk arrival of each branch's registers and of all registers: {branch {slow fast count}}
proc clock_branch_means {} {
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set tap [clock_branch_of [$inst findITerm [get_name [$pin port]]]]
    set groups [list all]
    if {$tap ne ""} {
      lappend groups [$tap getName]
    }
    foreach group $groups {
      foreach corner {slow fast} {
        dict lappend sums $group $corner [expr {[dict get $corners $corner] * 1e12}]
      }
    }
  }
  set means [dict create]
  dict for {group values} $sums {
    set slow {}
    set fast {}
    foreach {corner value} $values {
      lappend $corner $value
    }
    dict set means $group [list [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] \
      [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] [llength $slow]]
  }
  return $means
}

# Every choice of one option per cell: a list of {cell flavour} lists
proc clock_balance_choices {options} {
  set choices {{}}
  foreach cell_options $options {
    set next {}
    foreach choice $choices {
      foreach option $cell_options {
        lappend next [concat $choice [list $option]]
      }
    }
    set choices $next
  }
  return $choices
}

# Bring the mean arrival of each named clock branch towards the mean of all registers at
# both corners by swapping the thresholds of the cells that clock only that branch: its
# tap, trunk repeaters and delay buffers. The tree builder balanced the branches on
# estimated wires, and on the extraction of run r21's rerouted ECO database the port
# branches stood up to +30 ps (eq, slow corner) off the mean that the port budgets count
# from (record "Run r22"). Only the port branches are named: balancing every branch on that
# database took setup from -70.2 to -80.6 ps, because the internal paths were repaired
# against the skew they had. Each swap is timed alone, and the set of swaps that leaves the
# least offset at the worse corner is chosen on the sum of their shifts, then timed again.
proc clock_branch_balance {branches rounds tolerance} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set means [clock_branch_means]
    lassign [dict get $means all] mean_slow mean_fast
    puts [format "eco: clock branch balance round %d, mean of all registers %.1f ps slow, %.1f ps fast" \
      $round $mean_slow $mean_fast]
    set round_swaps 0
    dict for {name figures} $means {
      if {$name eq "all"} {
        continue
      }
      lassign $figures slow fast count
      set offset_slow [expr {$slow - $mean_slow}]
      set offset_fast [expr {$fast - $mean_fast}]
      set cost [expr {max(abs($offset_slow), abs($offset_fast))}]
      if {$cost <= $tolerance || [string range $name 10 end] ni $branches} {
        puts [format "eco: clock branch %-18s %5d registers, %+6.1f / %+6.1f ps off the mean, left" \
          [string range $name 10 end] $count $offset_slow $offset_fast]
        continue
      }
      # A late branch takes faster flavours only, an early one slower ones
      set late [expr {$offset_slow + $offset_fast > 0}]
      set pin $name/Y
      lassign [clock_pin_arrival $pin] base_slow base_fast
      set options {}
      foreach inst [clock_branch_cells [$block findInst $name]] {
        set master [[$inst getMaster] getName]
        set flavours [vt_flavours $master]
        set index [lsearch -exact $flavours $master]
        set cell_options [list [list $inst $master 0.0 0.0]]
        foreach flavour $flavours {
          set faster [expr {[lsearch -exact $flavours $flavour] > $index}]
          if {$flavour eq $master || $faster != $late} {
            continue
          }
          vt_swap_cell $inst $flavour
          lassign [clock_pin_arrival $pin] now_slow now_fast
          vt_swap_cell $inst $master
          lappend cell_options [list $inst $flavour [expr {$now_slow - $base_slow}] [expr {$now_fast - $base_fast}]]
        }
        lappend options $cell_options
      }
      set best {}
      set best_cost $cost
      foreach choice [clock_balance_choices $options] {
        set shift_slow 0.0
        set shift_fast 0.0
        foreach option $choice {
          set shift_slow [expr {$shift_slow + [lindex $option 2]}]
          set shift_fast [expr {$shift_fast + [lindex $option 3]}]
        }
        set trial [expr {max(abs($offset_slow + $shift_slow), abs($offset_fast + $shift_fast))}]
        if {$trial < $best_cost - 0.5} {
          set best_cost $trial
          set best $choice
        }
      }
      set changes {}
      foreach option $best {
        lassign $option inst flavour
        if {[[$inst getMaster] getName] ne $flavour} {
          lappend changes "[$inst getName] [[$inst getMaster] getName] to $flavour"
          vt_swap_cell $inst $flavour
          incr round_swaps
        }
      }
      lassign [clock_pin_arrival $pin] now_slow now_fast
      puts [format "eco: clock branch %-18s %5d registers, %+6.1f / %+6.1f ps off the mean before, %+6.1f / %+6.1f ps after (%d swaps)" \
        [string range $name 10 end] $count $offset_slow $offset_fast \
        [expr {$offset_slow + $now_slow - $base_slow}] [expr {$offset_fast + $now_fast - $base_fast}] [llength $changes]]
      foreach change $changes {
        puts "eco:   $change"
      }
    }
    incr swaps $round_swaps
    if {!$round_swaps} {
      break
    }
  }
  return $swaps
}

# Undo any change of footprint that a repair made, keeping the threshold it chose: the
# resizer's threshold-swap sequence also sizes cells up (28 cells on run r21's swaps-only
# trial), which would leave their wires to be routed again
proc keep_footprints {before} {
  set block [ord::get_db_block]
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    # Cells fixed before the ECO are not in its list; a cell that a repair adds is PLACED
    if {![dict exists $before $name]} {
      if {[$inst isFixed]} {
        continue
      }
      error "eco: a swaps-only repair added [$inst getName]"
    }
    set old [lindex [dict get $before $name] 0]
    set master [[$inst getMaster] getName]
    if {$old eq $master} {
      continue
    }
    set old_base [regsub {_(R|L|SL)$} $old ""]
    if {$old_base eq [regsub {_(R|L|SL)$} $master ""]} {
      continue
    }
    regexp {_(R|L|SL)$} $master -> vt
    set target ${old_base}_$vt
    if {[[ord::get_db] findMaster $target] eq "NULL"} {
      set target $old
    }
    vt_swap_cell $inst $target
    incr kept
  }
  return $kept
}

# The cells that drive the paths ending under a margin in ps, once each and in path order,
# as {inst output-mterm}, leaving out those that no swap may touch. They are read by name
# before any swap: a swap re-times the design and leaves the path objects dangling.
proc path_cells {ends margin} {
  set cells {}
  set seen [dict create]
  foreach end $ends {
    if {[$end slack] * 1e12 >= $margin} {
      continue
    }
    foreach pin [[$end path] pins] {
      lassign [db_inst_of_pin_name [get_full_name $pin]] inst mterm
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
        continue
      }
      set iterm [$inst findITerm $mterm]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {![swap_excluded $inst]} {
        lappend cells [list $inst $mterm]
      }
    }
  }
  return $cells
}

# Slow down the data cells of hold misses by threshold swaps (SL to L, L to R) where the
# setup slack through the cell keeps the margin
# Margins in ps; get_property gives pin slacks in ps, a path end its slack in seconds
proc hold_swaps {hold_margin setup_margin passes} {
  set swaps 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $hold_margin]
    if {![llength $ends]} {
      break
    }
    set count [llength $ends]
    set cells [path_cells $ends $hold_margin]
    set pass_swaps 0
    set pass_cells {}
    set setup_start [worst_slack_ps max]
    foreach cell $cells {
      lassign $cell inst mterm
      set master [[$inst getMaster] getName]
      set flavours [vt_flavours $master]
      set index [lsearch -exact $flavours $master]
      if {$index <= 0} {
        continue
      }
      set pin [sta_pin $inst $mterm]
      if {$pin eq ""} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup < $setup_margin + 10} {
        continue
      }
      vt_swap_cell $inst [lindex $flavours [expr {$index - 1}]]
      if {[get_property [sta_pin $inst $mterm] slack_max] < $setup_margin} {
        vt_swap_cell $inst $master
        continue
      }
      lappend pass_cells [list $inst $master]
      incr pass_swaps
    }
    # Take the whole pass back if setup got worse anywhere
    set setup_end [worst_slack_ps max]
    if {$setup_end < min($setup_start, $setup_margin) - 0.5} {
      puts [format "eco: hold swaps pass %d took setup from %.1f to %.1f ps, so its %d swaps are undone; the worst path:" \
        $pass $setup_start $setup_end $pass_swaps]
      report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew}
      foreach cell $pass_cells {
        vt_swap_cell {*}$cell
      }
      puts [format "eco: setup WNS %.1f ps after the undo" [worst_slack_ps max]]
      break
    }
    puts "eco: hold swaps pass $pass, $count endpoints under the margin, $pass_swaps cells slowed"
    incr swaps $pass_swaps
    if {!$pass_swaps} {
      break
    }
  }
  return $swaps
}

# SLVT share of the logic cells in percent, counted as the project's cell check counts it
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set ::eco_logic_cells $cells
  return [expr {100.0 * $slvt / $cells}]
}

# The load pins over their slew limit, read from the timer's own violator report
proc slew_violator_pins {path} {
  report_check_types -max_slew -violators > $path
  set handle [open $path]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

# The setup slack in ps at a flop's data and scan inputs, the least of them, or "" for none
proc flop_input_setup {inst} {
  set worst ""
  foreach mterm {D SI} {
    if {[$inst findITerm $mterm] eq "NULL"} {
      continue
    }
    set pin [sta_pin $inst $mterm]
    if {$pin eq ""} {
      continue
    }
    set value [get_property $pin slack_max]
    if {$value ne "" && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# Speed up the drivers of slew misses by a threshold swap to the fastest flavour, while the
# SLVT share stays under the limit and hold keeps its margin at the driver. A flop whose
# output drives a miss is swapped too, where its own inputs keep their setup slack: about
# half of the misses on trial h6's routed database were flop outputs 0.2 to 3% over the
# limit (record "Run r24"). Clock gates and the clock network stay as they are.
proc slew_swaps {path slvt_limit hold_margin {setup_margin 0}} {
  set swaps 0
  set seen [dict create]
  set share [slvt_share]
  foreach name [slew_violator_pins $path] {
    lassign [db_inst_of_pin_name $name] load mterm
    if {$load eq "NULL" || [$load findITerm $mterm] eq "NULL" || [[$load findITerm $mterm] getNet] eq "NULL"} {
      continue
    }
    set driver_iterm [[[$load findITerm $mterm] getNet] getFirstOutput]
    if {$driver_iterm eq "NULL"} {
      continue
    }
    set inst [$driver_iterm getInst]
    set output [[$driver_iterm getMTerm] getName]
    if {[dict exists $seen [$inst getName]] || [sta_pin $inst $output] eq ""} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    set flop [regexp {^(SDF|DFF)} $master]
    if {$flop} {
      if {[[$driver_iterm getNet] getSigType] eq "CLOCK" || [string match {clock*} [$inst getName]]} {
        continue
      }
    } elseif {[swap_excluded $inst]} {
      continue
    }
    set fastest [lindex [vt_flavours $master] end]
    if {$fastest eq $master || [regexp {^ICG} $master]} {
      continue
    }
    set setup_before [expr {$flop ? [flop_input_setup $inst] : ""}]
    if {$share + 100.0 * $swaps / $::eco_logic_cells >= $slvt_limit} {
      puts "eco: slew swaps stop short of the SLVT share of $slvt_limit%"
      return $swaps
    }
    set hold_before [get_property [sta_pin $inst $output] slack_min]
    vt_swap_cell $inst $fastest
    set hold [get_property [sta_pin $inst $output] slack_min]
    if {$hold ne "" && $hold < $hold_margin && $hold < $hold_before} {
      vt_swap_cell $inst $master
      continue
    }
    if {$setup_before ne ""} {
      set setup [flop_input_setup $inst]
      if {$setup ne "" && $setup < $setup_before - 0.3 && $setup < $setup_margin} {
        vt_swap_cell $inst $master
        continue
      }
    }
    incr swaps
  }
  return $swaps
}

# Bring the SLVT share under the limit by swapping SLVT cells with the most setup slack to
# LVT, which keeps their footprints. The timing repairs swap cells to SLVT without a bound:
# run r21's ECO'd and rerouted database held 25.6% SLVT against the cell check's 25%.
# Clock cells and flops are left alone; a cell is swapped only with at least min_slack ps of
# setup slack at its output, and the swaps are checked once all are in.
proc slvt_recover {limit min_slack} {
  set share [slvt_share]
  if {$share <= $limit} {
    puts [format "eco: SLVT share %.2f%%, at most %.1f%%, nothing to recover" $share $limit]
    return 0
  }
  set needed [expr {int(ceil(($share - $limit) / 100.0 * $::eco_logic_cells))}]
  set setup_before [worst_slack_ps max]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [swap_excluded $inst] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    set slack {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [sta_pin $inst [[$iterm getMTerm] getName]]
        if {$pin eq ""} {
          continue
        }
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < 1e29} {
          lappend slack $value
        }
      }
    }
    if {[llength $slack] && [tcl::mathfunc::min {*}$slack] >= $min_slack} {
      lappend candidates [list [tcl::mathfunc::min {*}$slack] $inst $master]
    }
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $needed} {
      break
    }
    lassign $candidate slack inst master
    vt_swap_cell $inst [regsub {_SL$} $master _L]
    incr swapped
  }
  set setup_after [worst_slack_ps max]
  puts [format "eco: %d SLVT cells with %.0f ps or more of setup slack swapped to LVT (%d needed, %d candidates); SLVT share %.2f%%, setup WNS %.1f ps before, %.1f ps after" \
    $swapped $min_slack $needed [llength $candidates] [slvt_share] $setup_before $setup_after]
  return $swapped
}

# Speed up the cells of setup misses by threshold swaps (R to L, L to SL), one step a cell
# a pass, keeping a swap only where the cell's own setup slack rises and its hold slack keeps
# the margin, and stopping short of the SLVT limit. The resizer's own threshold-swap move
# drives the incremental global router, and on run r22's swaps trials its nets then lost
# their wires (6,566, 661 and 588 nets); a swap by swapMaster alone keeps them.
# Margins in ps; get_property gives pin slacks in ps, a path end its slack in seconds
proc setup_swaps {setup_margin hold_margin slvt_limit passes} {
  set swaps 0
  set share [slvt_share]
  set slvt_added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $setup_margin]
    if {![llength $ends]} {
      break
    }
    set count [llength $ends]
    set cells [path_cells $ends $setup_margin]
    set setup_start [worst_slack_ps max]
    set pass_swaps 0
    foreach cell $cells {
      lassign $cell inst mterm
      set master [[$inst getMaster] getName]
      set flavours [vt_flavours $master]
      set index [lsearch -exact $flavours $master]
      if {$index < 0 || $index >= [llength $flavours] - 1} {
        continue
      }
      set faster [lindex $flavours [expr {$index + 1}]]
      set to_slvt [string match *_SL $faster]
      if {$to_slvt && $share + 100.0 * ($slvt_added + 1) / $::eco_logic_cells > $slvt_limit} {
        continue
      }
      set pin [sta_pin $inst $mterm]
      if {$pin eq ""} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup >= $setup_margin} {
        continue
      }
      vt_swap_cell $inst $faster
      set pin [sta_pin $inst $mterm]
      set setup_now [get_property $pin slack_max]
      set hold_now [get_property $pin slack_min]
      if {$setup_now eq "" || $setup_now < $setup + 0.3 || ($hold_now ne "" && $hold_now < $hold_margin)} {
        vt_swap_cell $inst $master
        continue
      }
      incr pass_swaps
      if {$to_slvt} {
        incr slvt_added
      }
    }
    set setup_end [worst_slack_ps max]
    puts [format "eco: setup swaps pass %d, %d endpoints under the margin, %d cells sped up, setup WNS %.1f to %.1f ps, SLVT share %.2f%%" \
      $pass $count $pass_swaps $setup_start $setup_end [expr {$share + 100.0 * $slvt_added / $::eco_logic_cells}]]
    incr swaps $pass_swaps
    if {!$pass_swaps} {
      break
    }
  }
  return $swaps
}
