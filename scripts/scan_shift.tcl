read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# The scan input that a net reaches, through any buffers on the way
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} continue
    set found [next_scan_input [[[$iterm getInst] findITerm X] getNet]]
    if {$found ne ""} { return $found }
  }
  return ""
}

# BAD CHAIN
# With SCAN_SKIP set, the tenth flop of chain 0 is taken out of the chain:
# the eleventh takes its scan input from the ninth. The simulation must then
# fail.
if {[info exists ::env(SCAN_SKIP)]} {
  set net [[$block findBTerm "scan_in\[0\]"] getNet]
  set inputs {}
  for {set index 0} {$index < 11} {incr index} {
    set iterm [next_scan_input $net]
    lappend inputs $iterm
    set net [[[$iterm getInst] findITerm Q] getNet]
  }
  set skipped [[lindex $inputs 9] getInst]
  set after [lindex $inputs 10]
  $after disconnect
  $after connect [[lindex $inputs 9] getNet]
  puts "scan chain 0 now skips [$skipped getName]"
}

write_verilog $::env(SCAN_NETLIST)
