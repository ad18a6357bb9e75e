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

# Whether a net leads only to a scan_out port, through buffers and inverters that drive
# nothing else
proc path_exclusive {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set bterms [$net getBTerms]
  if {[llength $loads] + [llength $bterms] != 1} {
    return 0
  }
  if {[llength $bterms]} {
    return [string match scan_out* [[lindex $bterms 0] getName]]
  }
  set iterm [lindex $loads 0]
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  return [expr {$output ne "NULL" && [path_exclusive $output]}]
}

# Find the pin that the chain's new last flop takes over on the path from a net towards
# its scan_out port: the port itself, or the input of the first buffer from which the path
# drives nothing but the port. A buffer on the path that also drives other logic stays on
# its flop. Run r24's clock-tree stage moved such a buffer's input to the new last flop, and
# lane 0's acc_im_q[0] and the pilot pair's write_data_q[125] then fed their loads from other
# flops (signoff's equivalence check: 42 registers and 2 SRAM inputs differ, record "Run r24").
# An inverter that also drives other logic cannot be left behind, since the port would then
# see the opposite polarity, so the stage stops on one.
proc tail_pin {net chain} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [lsearch -index 0 [lindex [scan_loads $output] 0] port] < 0} {
        continue
      }
      if {[path_exclusive $output]} {
        return $iterm
      }
      if {[string match INV* [[$inst getMaster] getName]]} {
        error "restitch: chain $chain: inverter [$inst getName] on the path to scan_out also drives other logic"
      }
      set next $output
      break
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# The logic source of every input pin but the scan inputs, and of every output port but
# scan_out: the driving pin, traced back through buffers and inverters, and the number of
# inverters on the way mod 2. Restitching may change only scan inputs and the scan paths.
proc logic_sources {} {
  set block [ord::get_db_block]
  set cache [dict create]
  set sources [dict create]
  set sinks {}
  foreach inst [$block getInsts] {
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && [$iterm getNet] ne "NULL"} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend sinks [$bterm getName] [$bterm getNet]
    }
  }
  foreach {sink net} $sinks {
    set start $net
    if {![dict exists $cache $start]} {
      set parity 0
      set source ""
      for {set depth 0} {$depth < 100} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          set bterms [$net getBTerms]
          set source [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}]
          break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master] || [$inst findITerm A] eq "NULL"} {
          set source "[$inst getName]/[[$driver getMTerm] getName]"
          break
        }
        if {[string match INV* $master]} {
          set parity [expr {1 - $parity}]
        }
        set net [[$inst findITerm A] getNet]
      }
      dict set cache $start "$source $parity"
    }
    dict set sources $sink [dict get $cache $start]
  }
  return $sources
}

# Trace each chain from its scan_in port
progress "scan chain order by clock leaf"
set sources_before [logic_sources]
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
  set tail [tail_pin $net $chain]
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

# Check that no logic pin changed its source
set sources_after [logic_sources]
set changed 0
dict for {sink source} $sources_before {
  if {![dict exists $sources_after $sink] || [dict get $sources_after $sink] ne $source} {
    if {$changed < 10} {
      puts "restitch: [dict get $sources_before $sink] fed $sink before and [expr {[dict exists $sources_after $sink] ? [dict get $sources_after $sink] : "nothing"}] after"
    }
    incr changed
  }
}
if {$changed || [dict size $sources_after] != [dict size $sources_before]} {
  error "restitch: $changed logic pins changed their source"
}
puts "restitch: the sources of [dict size $sources_after] logic pins are unchanged"
