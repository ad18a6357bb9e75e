# Floorplan and scan check

# Pick the inputs, the placed database by default
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/zeq/3_place.odb"}]
set stitched [expr {[info exists ::env(SCAN_STITCHED)] ? $::env(SCAN_STITCHED) : 1}]
set floorplan_settings flow/settings/floorplan.tcl
set route_settings flow/settings/route.tcl
set faults 0

# Count each fault and print the verdict
proc fault {message} {
  global faults
  incr faults
  puts "check_floorplan: FAULT $message"
}

proc finish {} {
  global faults
  if {$faults} {
    puts "check_floorplan: FAIL ($faults faults)"
    exit 1
  }
  puts "check_floorplan: PASS"
  exit 0
}

# Read the inputs
foreach file [list $database flow/settings/kit.tcl $floorplan_settings $route_settings] {
  if {![file exists $file]} {
    fault "missing input $file"
  }
}
if {$faults} {
  finish
}
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# Read the flow settings in a scratch interpreter
set settings [interp create]
$settings eval [list set ::env(FLOW_HOME) $::env(FLOW_HOME)]
$settings eval [list source flow/settings/kit.tcl]
$settings eval [list source $floorplan_settings]
$settings eval [list source $route_settings]

# Check the outline, an L with the north-east quarter removed
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set corner [list [$point getX] [$point getY]]
  if {$corner ni $corners} {
    lappend corners $corner
  }
}
set expected [list {0 0} [list $width 0] [list $width $half_height] [list $half_width $half_height] \
  [list $half_width $height] [list 0 $height]]
set notch_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $half_width && [$box yMin] <= $half_height \
    && [$box xMax] >= $width && [$box yMax] >= $height} {
    set notch_blocked 1
  }
}
if {[lsort $corners] eq [lsort $expected]} {
  puts "check_floorplan: outline is the L polygon, [llength $corners] vertices"
} elseif {[llength $corners] == 4 && $notch_blocked} {
  puts "check_floorplan: outline is the bounding box with the notch blocked"
} else {
  fault "outline $corners is neither the L nor a box with its north-east quarter blocked"
}
puts [format "check_floorplan: die %.3f x %.3f um" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
if {$width < 198.0 * $dbu} {
  fault [format "die width %.3f um is under the 198 um that the south-east arm needs" [expr {$width / double($dbu)}]]
}
if {$height < 176.0 * $dbu} {
  fault [format "die height %.3f um is under the 176 um that two SRAM arms need" [expr {$height / double($dbu)}]]
}

# Tell whether a box lies in the notch
proc in_notch {box} {
  global half_width half_height
  expr {[$box xMax] > $half_width && [$box yMax] > $half_height}
}

# Collect the macros and their halos
set halo [expr {round(2.0 * $dbu)}]
set flow_halo [$settings eval {set macro_halo}]
if {$flow_halo < 2.0} {
  fault "flow macro halo $flow_halo um is under 2 um"
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "check_floorplan: [llength $macros] macros"
if {[llength $macros] != 6} {
  fault "[llength $macros] SRAM macros, 6 expected"
}

# Measure utilization against the free core area, and check the keep-outs
set free 0.0
set bad_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
  set where ""
  if {[in_notch $box]} {
    set where "the notch"
  }
  foreach macro $macros {
    set outer [$macro getBBox]
    if {[$box xMin] < [$outer xMax] + $halo && [$box xMax] > [$outer xMin] - $halo \
      && [$box yMin] < [$outer yMax] + $halo && [$box yMax] > [$outer yMin] - $halo} {
      set where "the halo of [$macro getName]"
    }
  }
  if {$where ne "" && [incr bad_rows] <= 5} {
    fault "row [$row getName] enters $where"
  }
}
if {$bad_rows > 5} {
  fault "[expr {$bad_rows - 5}] more rows enter the notch or a halo"
}
set cell_area 0.0
set cells 0
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[in_notch $box]} {
    incr intruders
    if {$intruders <= 10} {
      fault "[$inst getName] lies in the notch"
    }
  }
  foreach macro $macros {
    set outer [$macro getBBox]
    if {[$box xMin] < [$outer xMax] + $halo && [$box xMax] > [$outer xMin] - $halo \
      && [$box yMin] < [$outer yMax] + $halo && [$box yMax] > [$outer yMin] - $halo} {
      incr intruders
      if {$intruders <= 10} {
        fault "[$inst getName] lies inside the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders > 10} {
  fault "[expr {$intruders - 10}] more cells in the notch or in halos"
}
puts "check_floorplan: keep-outs checked, $bad_rows rows and $intruders cells in the notch or in halos"
set utilization [expr {$free > 0 ? 100.0 * $cell_area / $free : 100.0}]
puts [format "check_floorplan: %d cells, %.1f um2 in %.1f um2 of rows outside macros, halos and the notch" \
  $cells $cell_area $free]
puts [format "check_floorplan: utilization %.2f%%, at most 48%%" $utilization]
if {$utilization > 48.0} {
  fault [format "utilization %.2f%% is over 48%%" $utilization]
}
set flow_utilization [$settings eval {set target_utilization}]
if {abs($flow_utilization - 0.48) > 1e-6} {
  fault "flow target utilization $flow_utilization is not 0.48"
}

# Check that each SRAM pair stands face to face, MY to the west with its pins toward the channel
foreach {pair region} {u_pilot_pair south_east u_channel_pair south u_weight_pair north_west} {
  set members {}
  foreach macro $macros {
    if {[string match "$pair.*" [$macro getName]]} {
      lappend members $macro
    }
  }
  if {[llength $members] != 2} {
    fault "$pair has [llength $members] macros, 2 expected"
    continue
  }
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
  lassign $members west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fault "$pair is [$west getOrient] beside [$east getOrient], MY beside R0 expected"
  }
  if {[$west_box yMin] != [$east_box yMin]} {
    fault "$pair macros are not level"
  }
  set channel [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
  if {$channel < 5.0 || $channel > 15.0} {
    fault [format "$pair channel %.2f um, about 10 um expected" $channel]
  }
  foreach macro [list $west $east] side {east west} {
    set box [$macro getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr count
    }
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {!$count || ($side eq "east" && $sum / $count < $center) || ($side eq "west" && $sum / $count > $center)} {
      fault "[$macro getName] does not face its pins to the $pair channel"
    }
  }
  set low [expr {[$west_box yMax] <= $half_height}]
  set high [expr {[$west_box yMin] >= $half_height}]
  switch $region {
    south_east {
      set inside [expr {$low && [$west_box xMin] >= $half_width}]
    }
    south {
      set inside $low
    }
    north_west {
      set inside [expr {$high && [$east_box xMax] <= $half_width}]
    }
  }
  if {!$inside} {
    fault "$pair lies outside the $region region"
  }
  puts [format "check_floorplan: %s %s at x %.2f, %s at x %.2f, channel %.2f um" $pair \
    [$west getOrient] [expr {[$west_box xMin] / double($dbu)}] [$east getOrient] [expr {[$east_box xMin] / double($dbu)}] $channel]
}

# Check the pin sides by interface
set sides {
  south {op_* ahb_* clk rst_n hclk hresetn test_mode scan_en scan_in* scan_out*}
  west {eq_*}
  notch_floor {pil_*}
  notch_wall {smp_*}
}
set top_signal_layer [[$tech findLayer M7] getRoutingLevel]
set buses [dict create]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
        break
      }
    }
    if {$side ne ""} {
      break
    }
  }
  if {$side eq ""} {
    fault "port $name belongs to no interface"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fault "port $name has no placed pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $side {
    south {
      set ok [expr {[$box yMin] == 0}]
      set along $x
    }
    west {
      set ok [expr {[$box xMin] == 0}]
      set along $y
    }
    notch_floor {
      set ok [expr {[$box yMax] == $half_height && $x >= $half_width}]
      set along $x
    }
    notch_wall {
      set ok [expr {[$box xMax] == $half_width && $y >= $half_height}]
      set along $y
    }
  }
  if {!$ok} {
    fault "port $name is not on the $side edge"
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} {
    fault "port $name is on [[$box getTechLayer] getName], above M7"
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $bit $along]
  }
}
dict for {base bits} $buses {
  set order {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend order [lindex $entry 1]
  }
  if {$order ne [lsort -integer $order] && $order ne [lsort -integer -decreasing $order]} {
    fault "bus $base is not in bit order along its edge"
  }
}
puts "check_floorplan: $ports signal pins and [dict size $buses] buses checked against their interface edges"

# Check the flow's routing layers and the supply pins on M9. The wires themselves are
# held to M7 by signoff's routing check.
foreach variable {signal_layers clock_layers} {
  set range [$settings eval [list set $variable]]
  if {![regexp {^M(\d)-M(\d)$} $range -> low high] || $low < 1 || $high > 7} {
    fault "flow $variable $range reaches beyond M1 to M7"
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {"M9" ni $layers} {
    fault "supply $supply has no pin on M9"
  }
}
puts "check_floorplan: supply pins checked on M9"

# Find the port that clocks a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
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
    set input "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Follow a scan net through buffers and inverters to the next scan input or port
proc next_in_chain {net} {
  set waiting [list $net]
  set found {}
  for {set index 0} {$index < [llength $waiting] && $index < 50} {incr index} {
    set current [lindex $waiting $index]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
  return $found
}

# Trace the scan chains
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] ""
  }
}
puts "check_floorplan: [dict size $scan_flops] scan flops"
if {!$stitched} {
  puts "check_floorplan: chains not checked, SCAN_STITCHED=0 says this database has none yet"
} else {
  set chains 0
  for {set chain 0} {$chain < 17} {incr chain} {
    set clock [expr {$chain < 16 ? "clk" : "hclk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fault "scan_in\[$chain\] drives nothing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set ended ""
    while 1 {
      set found [next_in_chain $net]
      if {[llength $found] != 1} {
        fault "chain $chain branches or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      lassign [lindex $found 0] kind object
      if {$kind eq "port"} {
        set ended $object
        break
      }
      set name [$object getName]
      if {![dict exists $scan_flops $name] || [dict get $scan_flops $name] ne ""} {
        fault "chain $chain reaches $name twice or reaches a flop that is no scan flop"
        break
      }
      dict set scan_flops $name $chain
      if {[regexp {_sync\.stage_q\[0\]} [string map {\\ {}} $name]]} {
        fault "chain $chain holds the synchronizer first stage $name"
      }
      if {[clock_source [$object findITerm CLK]] ne $clock} {
        fault "chain $chain holds $name, which is not on $clock"
      }
      incr length
      set last $object
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        fault "$name ends chain $chain with an open output"
        break
      }
    }
    if {$ended eq ""} {
      continue
    }
    if {$ended ne "scan_out\[$chain\]"} {
      fault "chain $chain ends on $ended"
    }
    if {$last ne "" && [regexp {_sync\.stage_q\[0\]} [string map {\\ {}} [$last getName]]]} {
      fault "chain $chain ends on the synchronizer first stage [$last getName]"
    }
    incr chains
    puts "check_floorplan: chain $chain on $clock, $length flops, ends on [expr {$last eq "" ? "scan_in" : [$last getName]}]"
  }
  set loose 0
  dict for {name chain} $scan_flops {
    if {$chain eq ""} {
      incr loose
      if {$loose <= 10} {
        fault "scan flop $name is in no chain"
      }
    }
  }
  if {$loose > 10} {
    fault "[expr {$loose - 10}] more scan flops are in no chain"
  }
  puts "check_floorplan: $chains of 17 chains traced from scan_in to scan_out"
}

finish
