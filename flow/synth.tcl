# Synthesis

yosys -import
source flow/settings/kit.tcl
source flow/settings/synth.tcl

set lanes $::env(LANES)
set build $::env(BUILD)
set rtl_dir $::env(RTL_DIR)
file mkdir $build/reports

# Read the kit cells and the SRAM as black boxes
foreach lib [concat $slow_libs [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL, package first
set sources [list $rtl_dir/zeq_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {[file tail $file] ne "zeq_pkg.sv"} {
    lappend sources $file
  }
}
puts "synth: reading [llength $sources] RTL files, LANES=$lanes"
set hierarchy [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] ? "--keep-hierarchy" : ""}]
read_slang --top zeq -G LANES=$lanes --ignore-assertions {*}$hierarchy {*}$sources
setattr -unset init
hierarchy -check -top zeq

# Map the small arrays to flops one element at a time, so that every flop keeps its RTL
# name. Left to synth's memory steps, arrays such as stage_slot_q [5] were packed into one
# word and renamed after it, and the comparison with the RTL could not pair 830 flops.
yosys proc
memory_map

# Mark each register's own wire, which then wins over the port wires that alias it after
# flattening, because opt_clean otherwise keeps the name first in the alphabet (the
# sequencer's issue_q flops were named after the top's pilot_count).
setattr -set register_name 1 t:\$*dff* %co:+\[Q\] w:* %i

# Keep registers marked keep in the RTL, because opt_merge would merge the
# lanes' duplicated control flops into one flop with the whole fanout
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

# Elaborate and flatten. The unit size table keeps the hierarchy instead.
set flatten [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] ? "" : "-flatten"}]
synth -top zeq {*}$flatten -noabc -extra-map $lcu_map -run :fine
synth -top zeq {*}$flatten -noabc -extra-map $lcu_map -run fine:
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map flops, then logic for delay
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
puts "synth: mapping with ABC at $abc_period ps"
# Pass the script inline, because Yosys puts the delay target in place of {D}
# only there and not in a sourced file
set handle [open $abc_script r]
set commands [string trim [read $handle]]
close $handle
set inline_script "+[string map [list " " "," "\n" ";"] $commands]"
abc -script $inline_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $abc_period

# Clean up names and constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Name the buffers that insbuf adds after the nets that they drive. insbuf makes them in
# the order of the split wires, which splitnets takes from memory addresses, so the numbers
# that write_verilog gave them changed between two runs of the same inputs.
select -assert-min 1 {c:$auto$insbuf*}
yosys rename -wire -suffix _buffer {c:$auto$insbuf*}
select -assert-none {c:$auto$insbuf*}

check -assert -mapped

# Report cells, area, flops and Vt share
tee -o $build/reports/synth_stat.txt stat {*}$lib_args
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v

# Summarize cells, area, flops and the SLVT share
set cells 0
set slvt 0
set flops 0
set macros 0
set area 0.0
set handle [open $build/reports/synth_stat.txt r]
foreach line [split [read $handle] \n] {
  regexp {Chip area for module '\\zeq': (\S+)} $line -> area
  if {[regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> count cell_area cell]} {
    if {$cell eq $sram_master} {
      incr macros $count
      continue
    }
    if {![string match *_ASAP7_75t_* $cell]} {
      continue
    }
    incr cells $count
    if {[string match *_SL $cell]} {
      incr slvt $count
    }
    if {[regexp {^(DFF|SDF|ASYNC)} $cell]} {
      incr flops $count
    }
  }
}
close $handle
set handle [open $build/reports/synth_summary.txt w]
foreach {label value} [list \
  "lanes" $lanes \
  "cells" $cells \
  "cell area um2" [format %.1f $area] \
  "flops" $flops \
  "SLVT cells" $slvt \
  "SLVT share %" [format %.1f [expr {100.0 * $slvt / $cells}]] \
  "SRAM macros" $macros] {
  puts $handle [format "%-16s %s" $label $value]
  puts [format "synth: %-16s %s" $label $value]
}
close $handle
