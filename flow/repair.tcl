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

# repair_design leaves a net held by case analysis alone, so the scan
# controls, which switch between the modes, are freed for it.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# FANOUT
# On run-8 repair_design met drivers over the kit's fanout limit of eight
# and moved all their loads onto a new buffer, which was then over the limit
# in turn. Such a net's loads are split by position into groups of eight or
# fewer, each behind a buffer of its own, and the timing repair that
# follows removes no buffer, so that no driver gains loads again. The count
# is the limit's own: antenna diodes are left out, and so are nets that a
# tie cell holds, directly or through buffers, which never switch.
proc tied {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

proc split_fanout {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    if {[$net getFirstOutput] eq "NULL" || [tied $net]} continue
    set sinks [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      set iterm
    }]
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

# POWER RECOVERY
# The second round downsizes cells on paths with setup slack to spare. The
# resizer leaves the clock nets and dont_touch cells alone, and the hold
# repair below follows it.
proc cell_area {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] }
  }
  return $area
}

# Nets with a pin over the slew or capacitance limit
proc nets_over_limits {} {
  sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    }
  }
  return $nets
}

if {$repair_round == 2 && $recover_power_percent > 0} {
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  set area_before [cell_area]
  set over_before [nets_over_limits]
  repair_timing -recover_power $recover_power_percent -setup_margin $recover_power_margin

  # The power recovery does not keep the slew and capacitance limits. On
  # release 1.1's routed design it took the nets over a limit from 22 to
  # 150, many of them through the slower input edge of the next cell. A net
  # newly over a limit gets the former sizes of its driver and of the
  # drivers of that cell's inputs, and repair_design mends whatever is left.
  set over_recovered [nets_over_limits]
  set restored 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set again 0
    dict for {name flag} [nets_over_limits] {
      if {[dict exists $over_before $name]} continue
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
      set suspects [list [$driver getInst]]
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
          lappend suspects [[[$iterm getNet] getFirstOutput] getInst]
        }
      }
      foreach inst $suspects {
        set cell [$inst getName]
        if {[dict exists $masters $cell] && [dict get $masters $cell] ne [[$inst getMaster] getName]} {
          replace_cell [get_cells $cell] [dict get $masters $cell]
          incr again
        }
      }
    }
    incr restored $again
    if {!$again} break
  }
  set over_restored [nets_over_limits]
  if {[dict size $over_restored] > [dict size $over_before]} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
  }

  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized [list $name [dict get $masters $name] [[$inst getMaster] getName]]
    }
  }
  set clock_cells 0
  set untouchable 0
  foreach row $resized {
    set inst [$block findInst [lindex $row 0]]
    if {[$inst isDoNotTouch]} { incr untouchable }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { incr clock_cells }
    }
  }
  set file [open $flow_out/reports/${stage}_recover_power.txt w]
  foreach row $resized { puts $file [join $row \t] }
  close $file
  set file [open $report a]
  puts $file [format "power recovery: %d cells resized (%d clock tree, %d dont_touch), %d restored, cell area %.0f to %.0f um2" \
    [llength $resized] $clock_cells $untouchable $restored $area_before [cell_area]]
  puts $file [format "nets over a slew or capacitance limit: %d before, %d after the resizer, %d after restoring, %d after repair" \
    [dict size $over_before] [dict size $over_recovered] [dict size $over_restored] [dict size [nets_over_limits]]]
  close $file
  report_slack "after power recovery, estimated:"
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
  record_loop_slack $stage $flow_out/reports/loop_slack.tsv $flow_out/hash/1_synth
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
# An incremental route can stop on a pin that it finds no access point for
# (DRT-1231), on a net that the repair did not touch: in the first build
# with spares, a Jones macro's bit-mask pin. The named pins' nets lose their
# wires too, and the route runs again.
proc route_detailed {options log} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    file delete $log
    if {![catch {tee -file $log [list detailed_route {*}$options]} message]} return
    if {![string match *DRT-1231* $message]} { error $message }
    set text [read [set file [open $log]]]
    close $file
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]]
    if {![llength $pins]} { error "DRT-1231 without a pin named in $log" }
    foreach line $pins {
      set name [lindex $line 1]
      set slash [string last / $name]
      set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      puts "attempt $attempt: no access point on $name, net [$net getName] routed again"
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  error "detailed route stopped three times on pins without access points"
}

set route_options [list -verbose 1 -output_drc $flow_out/reports/${stage}_drc.rpt -drc_report_iter_step 10]
set route_log $flow_out/logs/${stage}_detailed_route.log
route_detailed $route_options $route_log

set round 0
while {[check_antennas -report_file $flow_out/reports/${stage}_antennas_$round.txt] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  check_placement -verbose -report_file_name $flow_out/reports/${stage}_legality.txt
  route_detailed $route_options $route_log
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

record_loop_slack $stage $flow_out/reports/loop_slack.tsv $flow_out/hash/1_synth
