# Clock tree

source flow/load.tcl
source flow/settings/cts.tcl
source flow/checks.tcl
suppress_message STA 1212

load_stage $build/3_place.odb {slow fast}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

# Find the register that drives an SRAM input, through buffers and inverters
proc input_register {iterm} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Take each SRAM off the clock and note the register of its address, which must share its clock
progress "SRAM clock pins"
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set register [input_register [$inst findITerm "addr_in\[0\]"]]
  set pin [$inst findITerm clk]
  if {$register eq "" || [[$register findITerm CLK] getNet] ne [$pin getNet]} {
    error "cts: no register on the clock of [$inst getName] drives its address"
  }
  $pin disconnect
  lappend sram_clocks $pin [$register findITerm CLK]
  puts "cts: [$inst getName] will share the clock of [$register getName]"
}

# Find the registers next to each data port, by the port's interface
progress "clock branches"
set flops [dict create]
foreach inst [all_registers -cells] {
  set inst [sta::sta_to_db_inst $inst]
  if {![[$inst getMaster] isBlock]} {
    dict set flops [$inst getName] 1
  }
}
set port_branch [dict create]
set shared_registers [dict create]
foreach {branch pattern} $port_branches {
  foreach port [get_ports $pattern] {
    if {[sta::port_direction $port] eq "input"} {
      set found [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set found [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $found {
      set name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $flops $name] && ![dict exists $port_branch $name]} {
        dict set port_branch $name $branch
      } elseif {[dict exists $port_branch $name] && [dict get $port_branch $name] ne $branch} {
        dict set shared_registers $name 1
      }
    }
  }
}

# Leave registers that reach the ports of several interfaces to their region. The reset
# synchronizer's second stage gates every ready output, and on run r28 it stood 90 um from the
# op tap, where the tree left it alone on a copy of the tap ahead of the branch's delay
# buffers, 153 ps early at the slow corner.
foreach name [dict keys $shared_registers] {
  dict unset port_branch $name
  puts "cts: $name reaches the ports of several interfaces, left to its region"
}

# Sort the other clk sinks by floorplan region, with the clock gates apart. The arms split
# at their quarter lines, between the weight pair and the sequencers and between the channel
# and pilot pairs.
set die [$block getDieArea]
set quarter_width [expr {[$die xMax] / 4}]
set half_height [expr {[$die yMax] / 2}]
set clock_net [[$block findBTerm clk] getNet]
set branches [dict create]
set gated_nets {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[dict exists $port_branch [$inst getName]]} {
    dict lappend branches [dict get $port_branch [$inst getName]] $iterm
    continue
  }
  lassign [$inst getLocation] x y
  if {$y >= $half_height} {
    set branch [expr {$x < $quarter_width ? "weight_pair" : "sequencers"}]
  } elseif {$x < 2 * $quarter_width} {
    set branch lanes
  } else {
    set branch [expr {$x < 3 * $quarter_width ? "channel_pair" : "pilot_pair"}]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set branch gates_$branch
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
  dict lappend branches $branch $iterm
}

# Place a buffer and give it an output net, named apart from the buffer because Verilog
# allows no net and instance of one name in a module
proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Drive every branch from one root at the clock pin
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$pin_box yMax] + 2 * $dbu}]
set root_net [add_buffer clock_root $clock_root_buffer $root_x $root_y $clock_net]

# Put the fabric clock's root at its pin as well, so that the pin drives a short wire
set fabric_net [[$block findBTerm hclk] getNet]
set fabric_sinks {}
foreach iterm [$fabric_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend fabric_sinks $iterm
  }
}
set pin_box [[$block findBTerm hclk] getBBox]
set fabric_root [add_buffer clock_root_hclk $clock_root_buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {[$pin_box yMax] + 2 * $dbu}] $fabric_net]
foreach iterm $fabric_sinks {
  $iterm disconnect
  $iterm connect $fabric_root
}

# Run a trunk to the middle of each branch, with its driver beside the root and a repeater every
# trunk step, and hang the branch on its tap. The root then drives short wires only.
set step [expr {$trunk_repeater_distance * $dbu}]
set tap_nets {}
dict for {branch iterms} $branches {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set tap_x [expr {$sum_x / [llength $iterms]}]
  set tap_y [expr {$sum_y / [llength $iterms]}]
  set run_x [expr {abs($tap_x - $root_x)}]
  set length [expr {$run_x + abs($tap_y - $root_y)}]
  set repeaters [expr {int(ceil($length / $step))}]
  set net $root_net
  for {set i 0} {$i < $repeaters} {incr i} {
    set along [expr {$i * $step}]
    if {$along <= $run_x} {
      set x [expr {$root_x + ($tap_x > $root_x ? $along : -$along)}]
      set y $root_y
    } else {
      set x $tap_x
      set y [expr {$root_y + ($tap_y > $root_y ? 1 : -1) * ($along - $run_x)}]
    }
    set net [add_buffer clock_trunk_${branch}_$i $clock_trunk_buffer $x $y $net]
  }
  set tap_net [add_buffer clock_tap_$branch $clock_trunk_buffer $tap_x $tap_y $net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  puts [format "cts: branch %-16s %6d sinks, tap at (%.1f, %.1f) um, %d repeaters" \
    $branch [llength $iterms] [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}] $repeaters]
}

# Build a tree under each tap, each gate and the fabric clock. Listing the nets keeps
# the trunks as placed, and a gated net left out would get no tree.
progress "clock tree synthesis"
set tree_nets $tap_nets
foreach net $gated_nets {
  lappend tree_nets [$net getName]
}
lappend tree_nets [$fabric_root getName]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -dont_use_dummy_load -repair_clock_nets

# Clock each SRAM from a buffer of its own beside its pin, fed from the net above its address
# register's leaf. Hung on the leaf itself, an SRAM stretched that leaf round the macro: on run
# r18 a weight pair leaf spanned 59 x 83 um, and 61 clock pins slewed over 60 ps at TT.
set sram_buffers 0
foreach {pin register_clock} $sram_clocks {
  set leaf [[[$register_clock getNet] getFirstOutput] getInst]
  if {[$leaf findITerm A] eq "NULL"} {
    $pin connect [$register_clock getNet]
    continue
  }
  set macro [[$pin getInst] getBBox]
  set box [$pin getBBox]
  if {[$box xMin] + [$box xMax] < [$macro xMin] + [$macro xMax]} {
    set x [expr {[$macro xMin] - 2 * $dbu}]
  } else {
    set x [expr {[$macro xMax] + 2 * $dbu}]
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [add_buffer clock_sram_$sram_buffers [[$leaf getMaster] getName] $x $y [[$leaf findITerm A] getNet]]
  $pin connect $net
  incr sram_buffers
}
puts "cts: $sram_buffers SRAM clock buffers"

# Mean clk arrival of each branch's registers at each corner
proc branch_arrivals {branch_of} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set owner [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $branch_of $owner]} {
      continue
    }
    dict for {corner seconds} $corners {
      dict lappend sums [dict get $branch_of $owner] $corner [expr {$seconds * 1e12}]
    }
  }
  set means [dict create]
  dict for {branch values} $sums {
    foreach corner {slow fast} {
      set times {}
      foreach {name time} $values {
        if {$name eq $corner} {
          lappend times $time
        }
      }
      dict set means $branch $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}

# Note each register's branch, the gated registers under their gate's branch
set branch_of [dict create]
dict for {branch iterms} $branches {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set front [list [[$inst findITerm GCLK] getNet]]
      while {[llength $front]} {
        set next {}
        foreach net $front {
          foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
              continue
            }
            set cell [$load getInst]
            if {[regexp {^(SDF|DFF)} [[$cell getMaster] getName]]} {
              dict set branch_of [$cell getName] $branch
            } elseif {![[$cell getMaster] isBlock]} {
              lappend next [[$cell findITerm Y] getNet]
            }
          }
        }
        set front $next
      }
    } else {
      dict set branch_of [$inst getName] $branch
    }
  }
}

# Delay the early branches to the latest one with buffers ahead of their taps. Every
# branch then centres on the same arrival, the port branches included, so the port
# registers sit at the mean of all registers. Wire-heavy trunks are relatively later at
# the fast corner, so the count weighs both corners. The targets stay those of the first
# round, because a branch that overshoots would otherwise draw the others after it.
lassign $delay_buffer_ps slow_step fast_step
set targets {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  progress "branch balance, round $round"
  set means [branch_arrivals $branch_of]
  if {![llength $targets]} {
    foreach corner {slow fast} {
      set latest {}
      dict for {branch corners} $means {
        lappend latest [dict get $corners $corner]
      }
      lappend targets [tcl::mathfunc::max {*}$latest]
    }
  }
  lassign $targets slow_target fast_target
  set added 0
  dict for {branch corners} $means {
    set slow_gap [expr {$slow_target - [dict get $corners slow]}]
    set fast_gap [expr {$fast_target - [dict get $corners fast]}]
    set count [expr {max(0, int(($slow_gap + $fast_gap) / ($slow_step + $fast_step) + 0.5))}]
    puts [format "cts: branch %-16s %6.1f ps slow, %6.1f ps fast, %+6.1f and %+6.1f ps from the targets, %d delay buffers" \
      $branch [dict get $corners slow] [dict get $corners fast] [expr {-$slow_gap}] [expr {-$fast_gap}] $count]
    set tap [$block findInst clock_tap_$branch]
    lassign [$tap getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set name clock_delay_${branch}_${round}_$i
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list [$tap getName]/A] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name $name
      incr added
    }
  }
  if {!$added} {
    break
  }
}
detailed_placement

# Reorder the scan chains along the leaves
source flow/restitch.tcl

# Read the constraints again with the tree built, so port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner and hold at both
progress "timing repair"
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_endpoints

# Report the tree and timing
progress "timing reports"
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_worst_slack -max > $reports/cts_wns.txt
report_worst_slack -min >> $reports/cts_wns.txt
report_tns >> $reports/cts_wns.txt
report_checks -path_delay max -group_path_count 5 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/cts_hold.txt
write_db $build/4_cts.odb
puts "cts: setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"
