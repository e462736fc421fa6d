source flow/kit.tcl
source flow/settings.tcl

# VIEWS OF ONE CORNER
# CLOCK_DB names the database and CLOCK_CORNER one of slow, typ and fast.
# CLOCK_SPEF, where given, holds extracted parasitics for that corner.
set corner $::env(CLOCK_CORNER)
switch $corner {
  slow - fast { set libs [timing_libs $corner] }
  typ { set libs [lmap lib [timing_libs slow] { string map {slow_1p08V_125C typ_1p20V_25C} $lib }] }
  default { error "CLOCK_CORNER is slow, typ or fast, not $corner" }
}
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
read_db $::env(CLOCK_DB)

# set_kit_rules sets the fitted wire values for the flow's slow and fast
# corners by name, and this session holds one corner. Values for a corner
# that the session lacks are skipped, so the typical corner keeps the
# platform's. The final report reads extracted parasitics, which replace
# them all.
foreach command {set_layer_rc set_wire_rc} {
  rename $command ${command}_every_corner
  proc $command {args} [string map [list COMMAND $command] {
    set index [lsearch -exact $args -corner]
    if {$index >= 0 && [sta::find_scene [lindex $args [expr {$index + 1}]]] eq "NULL"} return
    COMMAND_every_corner {*}$args
  }]
}
set_kit_rules
foreach command {set_layer_rc set_wire_rc} {
  rename $command {}
  rename ${command}_every_corner $command
}
set ::clock_tree_built 1
read_constraints constraints/rangpur_pfb.func.sdc
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# LIMITS
set insertion_limit 3.0
set skew_limit 0.6
set macro_early {0.2 0.3}       ;# at the fast corner
set fanout_limit 8
set slew_limit 0.150            ;# at every corner, though the sign-off judges the typical one

set failed 0
proc result {ok name value limit} {
  global failed
  if {!$ok} { incr failed }
  puts [format "%-4s %-34s %12s   limit %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit]
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# SINKS
# Register clock pins by clock, the clock gates and the macros' clock pins
set registers {clk {} reg_clk {}}
set gates {}
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"
          && [llength [get_property [pin_of $iterm] clocks]]} { lappend macro_pins $iterm }
    }
  } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
    lappend gates [$inst findITerm CLK]
  } elseif {[$master isSequential]} {
    set iterm [$inst findITerm CLK]
    set clocks [lmap clock [get_property [pin_of $iterm] clocks] { get_name $clock }]
    if {[llength $clocks] != 1} { error "[$inst getName] is clocked by [llength $clocks] clocks" }
    dict lappend registers [lindex $clocks 0] $iterm
  }
}

# Arrival of the rising edge midway between early and late, as the sign-off
# takes the register latencies for the port budgets
proc arrival {iterm} {
  set pin [pin_of $iterm]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# INSERTION DELAY
foreach clock {clk reg_clk} {
  set sinks [dict get $registers $clock]
  if {$clock eq "clk"} { lappend sinks {*}$macro_pins {*}$gates }
  set latest [tcl::mathfunc::max {*}[lmap iterm $sinks { arrival $iterm }]]
  result [expr {$latest <= $insertion_limit}] "insertion delay $clock" [format "%.3f ns" $latest] \
    [format "%.1f ns to %d sinks" $insertion_limit [llength $sinks]]
}

# SKEW
set times [lmap iterm [dict get $registers clk] { arrival $iterm }]
set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
result [expr {$skew <= $skew_limit}] "skew clk registers" [format "%.3f ns" $skew] \
  [format "%.1f ns over %d registers, mean arrival %.3f ns" $skew_limit [llength $times] $mean]

# MACRO CLOCK OFFSET
# The schedule is set at the fast corner, where the SRAM inputs need their
# hold margin. At the slower corners the offset grows with the cell delays,
# and the macros must still see the clock ahead of the registers, within the
# skew limit.
if {$corner eq "fast"} {
  lassign $macro_early lowest highest
} else {
  lassign [list 0.0 $skew_limit] lowest highest
}
foreach macro [lsort -unique [lmap iterm $macro_pins { [$iterm getInst] getName }]] {
  set pins [lmap iterm $macro_pins { if {[[$iterm getInst] getName] eq $macro} { set iterm } else continue }]
  set earliest [expr {$mean - [tcl::mathfunc::max {*}[lmap iterm $pins { arrival $iterm }]]}]
  set latest [expr {$mean - [tcl::mathfunc::min {*}[lmap iterm $pins { arrival $iterm }]]}]
  result [expr {$earliest >= $lowest && $latest <= $highest}] "macro offset [lindex [split $macro .] 1]" \
    [format "%.3f ns" [expr {-$earliest}]] [format "%.1f to %.1f ns from the mean" [expr {-$highest}] [expr {-$lowest}]]
}

# FANOUT
# Every cell of the clock networks, from the ports down through buffers and
# clock gates, with its depth in buffers. An antenna diode on a clock net is
# no sink: it has no function, and the kit's fanout limit leaves it aside.
proc sink {iterm} {
  return [expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"}]
}

set largest {0 none}
set buffers 0
set deepest 0
set nets {}
foreach port {clk reg_clk} { lappend nets [list [[$block findBTerm $port] getNet] $port 0] }
while {[llength $nets]} {
  set nets [lassign $nets item]
  lassign $item net driver depth
  set loads [lmap iterm [$net getITerms] { if {[sink $iterm]} { set iterm } else continue }]
  if {[llength $loads] > [lindex $largest 0]} { set largest [list [llength $loads] $driver] }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      incr buffers
      set deepest [expr {max($deepest, $depth + 1)}]
      lappend nets [list [[$inst findITerm X] getNet] [$inst getName] [expr {$depth + 1}]]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      lappend nets [list [[$inst findITerm GCLK] getNet] [$inst getName] $depth]
    }
  }
}
result [expr {[lindex $largest 0] <= $fanout_limit}] "largest clock fanout" [lindex $largest 0] \
  "$fanout_limit, at [lindex $largest 1]"
puts [format "%-4s %-34s %12s" INFO "clock buffers" $buffers]
puts [format "%-4s %-34s %12s" INFO "buffer levels, port to sink" $deepest]

# ECO LEAVES
# The ECO revision has put its new flops on these leaves, so its database
# is held to the kit's fanout limit of eight there.
if {[info exists ::env(ECO_LEVEL)]} { set eco_leaf_sinks 8 }
foreach {site pattern} $eco_sites {
  set widest 0
  set count 0
  foreach iterm [dict get $registers clk] {
    if {![string match $pattern [[$iterm getInst] getName]]} continue
    incr count
    set loads [llength [lmap load [[$iterm getNet] getITerms] { if {[sink $load]} { set load } else continue }]]
    set widest [expr {max($widest, $loads)}]
  }
  if {!$count} { error "no clk register matches the ECO site $pattern" }
  result [expr {$widest <= $eco_leaf_sinks}] "ECO leaf $site" $widest "$eco_leaf_sinks sinks, $count registers at $pattern"
}

# CLOCK PIN SLEW
set sinks [concat [dict get $registers clk] [dict get $registers reg_clk] $macro_pins $gates]
set slowest [tcl::mathfunc::max {*}[lmap iterm $sinks { get_property [pin_of $iterm] slew_max }]]
result [expr {$slowest <= $slew_limit}] "clock pin slew" [format "%.0f ps" [expr {1000 * $slowest}]] \
  [format "%.0f ps at %d clock pins" [expr {1000 * $slew_limit}] [llength $sinks]]

puts "clock_report $corner: [expr {$failed ? "$failed over the limits" : "all within the limits"}]"
exit [expr {$failed ? 1 : 0}]
