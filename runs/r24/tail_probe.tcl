# (probe) Run as: env DB=path.odb openroad -no_init -no_splash -exit tail_probe.tcl
# Cells between a chain's last flop and its scan_out port whose output also feeds other logic
read_db $::env(DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set path {}
  for {set i 0} {$i < 20} {incr i} {
    set drv [$net getFirstOutput]
    if {$drv eq "NULL"} break
    set inst [$drv getInst]
    set others [expr {[llength [$net getITerms]] - 1}]
    lappend path "[$inst getName]([[$inst getMaster] getName]) net [$net getName] loads $others"
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  puts "[$bterm getName]: [join $path { <- }]"
}
