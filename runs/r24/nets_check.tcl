# Nets with loads and no driver, or with more than one driver
read_db $::env(DB)
set block [ord::get_db_block]
set bad 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers 0; set loads 0
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {incr drivers} elseif {[$it isInputSignal]} {incr loads}
  }
  foreach bt [$net getBTerms] {
    if {[$bt getIoType] eq "INPUT"} {incr drivers} else {incr loads}
  }
  if {($drivers == 0 && $loads > 0) || $drivers > 1} {
    incr bad
    if {$bad <= 30} { puts "net [$net getName] drivers $drivers loads $loads" }
  }
}
puts "nets_check: $bad bad nets"
