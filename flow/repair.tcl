source flow/kit.tcl
source flow/settings.tcl
source scripts/loop_slack.tcl

set source $::env(REPAIR_FROM)
set stage $::env(REPAIR_TO)
set repair_round $::env(REPAIR_ROUND)

read_kit_timing
read_db $flow_out/${source}.odb
set_kit_rules
set ::clock_tree_built 1
read_constraints constraints/rangpur_pfb.func.sdc
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set report $flow_out/reports/${stage}.txt

proc report_slack {title} {
  global report
  set file [open $report a]
  puts $file $title
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $file [format "  %-5s setup WNS %7.3f ns, TNS %9.3f ns, hold WNS %7.3f ns, TNS %8.3f ns" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  close $file
}

# Master, place and pins of every instance, to find what the repair touched
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "-" : [$net getName]}
    }]
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $state
}

# EXTRACTED TIMING
# The previous stage's extraction is read back. Extracting here would drop
# the router's patches from this database, and the detailed router then
# started from 393,000 violations and did not converge.
file delete $report
read_spef -corner slow $flow_out/${source}_slow.spef
read_spef -corner fast $flow_out/${source}_fast.spef
report_slack "routed, extracted:"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/${stage}_limits_before.txt

# REPAIR
# The resizer starts from the extracted parasitics and estimates a net that
# it changes from placement, with the wire values fitted to the extraction.
# An estimate must be made before the extraction is read, because without
# one the resizer falls back to wire-load models (EST-0027) and cannot
# buffer a net (RSZ-0075). A global-route estimate served the first round
# but stopped a second one in repair_design on RSZ-0074 (a route from the
# database's guides that reaches one of a net's two pins). The clock nets
# are left alone. Hold is repaired with scan enable free, as after the tree.
# Routing the changed nets again cost up to 0.07 ns of setup on route-1, so
# the first round's setup margin is 0.15 ns. The second round mends only what
# is still over a limit or short of slack, and without new buffers on setup
# paths: on run-7 its setup repair stopped on RSZ-0074 again, in the
# resizer's buffering, which reads the routes of the database's guides.
set before [snapshot]
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $flow_out/${source}_slow.spef
read_spef -corner fast $flow_out/${source}_fast.spef
repair_design -slew_margin 10 -cap_margin 10

# FANOUT
# On run-8 repair_design met drivers over the kit's fanout limit of eight
# and moved all their loads onto a new buffer, which was then over the limit
# in turn. Such a net's loads are split by position into groups of eight or
# fewer, each behind a buffer of its own, and the timing repair that
# follows removes no buffer, so that no driver gains loads again.
proc split_fanout {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
    set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $sinks] <= 8} continue
    set groups [expr {int(ceil([llength $sinks] / 8.0))}]
    set size [expr {int(ceil([llength $sinks] / double($groups)))}]
    set sinks [lsort -integer -index 0 [lmap iterm $sinks { list [lindex [$iterm getAvgXY] 1] $iterm }]]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lmap entry [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] { lindex $entry 1 }]
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $members { lindex [$iterm getAvgXY] 1 }]] / double([llength $members] * $dbu)}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $members { lindex [$iterm getAvgXY] 2 }]] / double([llength $members] * $dbu)}]
      incr split
      insert_buffer -buffer_cell sg13g2_buf_4 -location [list $x $y] -buffer_name fanout_split_$split \
        -net_name net_fanout_split_$split \
        -load_pins [lmap iterm $members { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    }
  }
  return $split
}
set fanout_buffers [split_fanout]

if {$repair_round == 1} {
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering -skip_buffer_removal
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.02
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose -report_file_name $flow_out/reports/${stage}_legality.txt

# Nets of every new, resized, moved or removed instance lose their wires, on
# both sides of the change, and the router connects them again. A buffer
# that the repair inserts leaves the old net's wire ending on a pin that the
# net no longer has.
proc touch_nets {names} {
  global touched
  set block [ord::get_db_block]
  foreach name $names {
    if {$name eq "-"} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set touched $name $net }
  }
}

set after [snapshot]
if {$after eq $before} {
  global_route -end_incremental
  set file [open $report a]
  puts $file "nothing to repair"
  close $file
  write_db $flow_out/${stage}.odb
  file copy -force $flow_out/${source}_slow.spef $flow_out/${stage}_slow.spef
  file copy -force $flow_out/${source}_fast.spef $flow_out/${stage}_fast.spef
  report_slack "repaired, extracted:"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/${stage}_limits.txt
  record_loop_slack $stage runs/loop_slack.tsv $flow_out/hash/1_synth
  exit
}
set touched [dict create]
set changed 0
set removed 0
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  incr changed
  touch_nets [lindex $state 2]
  if {[dict exists $before $name]} { touch_nets [lindex [dict get $before $name] 2] }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
    touch_nets [lindex $state 2]
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set rerouted [dict size $touched]
global_route -end_incremental -congestion_report_file $flow_out/reports/${stage}_congestion.rpt

# DETAILED ROUTE
set route_options [list -verbose 1 -output_drc $flow_out/reports/${stage}_drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_options

set round 0
while {[check_antennas -report_file $flow_out/reports/${stage}_antennas_$round.txt] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  check_placement -verbose -report_file_name $flow_out/reports/${stage}_legality.txt
  detailed_route {*}$route_options
  incr round
}
set antenna_nets [check_antennas -report_file $flow_out/reports/${stage}_antennas.txt]

set violations 0
set channel [open $flow_out/reports/${stage}_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $channel

set file [open $report a]
puts $file "instances changed or added: $changed, removed: $removed, nets rerouted: $rerouted"
puts $file "buffers splitting a fanout over eight: $fanout_buffers"
puts $file "router violations: $violations"
puts $file "antenna repair rounds: $round"
puts $file "nets over the antenna ratio: $antenna_nets"
close $file
if {![design_is_routed -verbose]} { error "the design has unrouted nets" }

write_db $flow_out/${stage}.odb

# REPORTS
extract_corners $flow_out/${stage}
report_slack "repaired, extracted:"
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 3 > $flow_out/reports/${stage}_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $flow_out/reports/${stage}_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $flow_out/reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/${stage}_limits.txt

record_loop_slack $stage runs/loop_slack.tsv $flow_out/hash/1_synth
