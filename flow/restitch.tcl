# Scan chain order by clock leaf

source flow/settings/scan.tcl

# The chains were stitched by location before the tree existed, so neighbours often hang
# on different leaves, and the skew between them cost about 6,000 hold buffers on the
# shift paths (runs r16 and r17). Each chain keeps its flops and ports; its flops are
# regrouped so that runs of neighbours share one leaf.

# Follow a scan net through buffers and inverters to the scan inputs and ports it reaches
proc scan_loads {net} {
  set waiting [list $net]
  set found {}
  set cells {}
  for {set index 0} {$index < [llength $waiting] && $index < 50} {incr index} {
    set current [lindex $waiting $index]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend waiting $output
          lappend cells $inst
        }
      }
    }
  }
  return [list $found $cells]
}

# Find the pin on a net that leads towards a scan_out port
proc tail_pin {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [lsearch -index 0 [lindex [scan_loads $output] 0] port] >= 0} {
      return $iterm
    }
  }
  return ""
}

# Trace each chain from its scan_in port
progress "scan chain order by clock leaf"
set path_cells {}
set moved 0
set runs_before 0
set runs_after 0
for {set chain 0} {$chain <= $fabric_chain} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set start_net ""
  while 1 {
    lassign [scan_loads $net] found cells
    if {[llength $found] != 1} {
      error "restitch: chain $chain branches or breaks after [llength $flops] flops"
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      break
    }
    if {$start_net eq ""} {
      set start_net [$object getNet]
    } else {
      lappend path_cells {*}$cells
    }
    lappend flops [$object getInst]
    set net [[[$object getInst] findITerm QN] getNet]
  }
  set tail [tail_pin $net]
  if {$tail eq ""} {
    error "restitch: chain $chain has no path from its last flop to scan_out"
  }

  # Group the flops by the cell that drives their clock pin, the groups in chain order
  set groups [dict create]
  set index 0
  set previous_leaf ""
  foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    set leaf [expr {$driver eq "NULL" ? [$clock_net getName] : [[$driver getInst] getName]}]
    if {$leaf ne $previous_leaf} {
      incr runs_before
    }
    set previous_leaf $leaf
    dict lappend groups $leaf [list $index $flop]
    incr index
  }
  set order {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend order [list [expr {double($sum) / [llength $members]}] $members]
  }
  set reordered {}
  foreach group [lsort -real -index 0 $order] {
    foreach member [lindex $group 1] {
      lappend reordered [lindex $member 1]
    }
  }
  incr runs_after [dict size $groups]

  # Connect the flops in the new order, and the last one to the port's path
  set previous $start_net
  foreach flop $reordered {
    set input [$flop findITerm SI]
    if {[$input getNet] ne $previous} {
      $input disconnect
      $input connect $previous
      incr moved
    }
    set previous [[$flop findITerm QN] getNet]
  }
  if {[$tail getNet] ne $previous} {
    $tail disconnect
    $tail connect $previous
  }
  puts "restitch: chain $chain, [llength $flops] flops on [dict size $groups] leaves"
}

# Remove the buffers and inverters of the old paths that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst $path_cells {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    } else {
      lappend kept $inst
    }
  }
  set path_cells $kept
}
puts "restitch: $moved scan inputs moved, leaf changes along the chains $runs_before before and $runs_after after, $removed path buffers removed"
