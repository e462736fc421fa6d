source flow/kit.tcl
source flow/settings.tcl
source scripts/loop_slack.tcl
source scripts/electrical_check.tcl
package require json

# The ECO stage reads the base revision's final database and the patch that
# eco/patch_netlist.py computed from the ECO synthesis, and writes the ECO
# revision's routed database. Only new cells are placed, and every other
# cell keeps its place.
set base_out $::env(ECO_BASE)
set patch_file $::env(ECO_PATCH)
set stage 7_eco

read_kit_timing
read_db $base_out/8_final.odb
set_kit_rules
set ::clock_tree_built 1
read_constraints constraints/rangpur_pfb.func.sdc
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $flow_out/reports/${stage}.txt
set file [open $patch_file]
set patch [json::json2dict [read $file]]
close $file

proc note {text} {
  global report
  set file [open $report a]
  puts $file $text
  close $file
  puts $text
}
file delete $report

# FILL AND RESERVE
# Fill goes and comes back at the end. The squares that placement kept free
# at the ECO sites are opened.
remove_fillers
# Sites close together share one square, sized for all their cells.
set sides [lmap count {1 2 3} { expr {round(sqrt($count * $eco_cells * $eco_cell_area) * $dbu)} }]
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set count [expr {[lsearch -exact $sides [$box getDX]] + 1}]
  if {$count && [$box getDY] == [$box getDX]} {
    odb::dbBlockage_destroy $blockage
    incr opened $count
  }
}
if {$opened != [dict size $eco_sites]} { error "the ECO reserve squares hold $opened sites, expected [dict size $eco_sites]" }

# NETLIST EDITS
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set touched [$net getName] 1 }
}

# The database escapes the brackets of bus bits in net and instance names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} { error "the patch names net $name, which the database lacks" }
  return $net
}

# The spare cells stay as the base placed them: the flag ECO adds cells of
# its own, so a patch that changes a spare cell is an error.
proc connect {inst pin net_name} {
  if {[string match spare_* [$inst getName]]} { error "the patch changes spare cell [$inst getName]" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  if {$net_name eq "" || $net_name eq "null"} return
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

proc new_inst {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "no cell $master" }
  set name [db_name $name]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} { error "instance $name exists already" }
  return [odb::dbInst_create [ord::get_db_block] $cell $name]
}

foreach name [dict get $patch new_nets] {
  odb::dbNet_create $block [db_name $name]
}

set new_insts {}
foreach entry [dict get $patch new_instances] {
  set inst [new_inst [dict get $entry cell] [dict get $entry name]]
  dict for {pin net} [dict get $entry connections] { connect $inst $pin $net }
  lappend new_insts $inst
}

# Registers join the clock at a leaf and the scan chain after a neighbour,
# both chosen below, so their clock and scan data pins wait.
set new_registers {}
foreach entry [dict get $patch new_registers] {
  set inst [new_inst [dict get $entry cell] [dict get $entry name]]
  dict for {pin net} [dict get $entry connections] {
    if {$pin in {CLK SCD}} continue
    connect $inst $pin $net
  }
  connect $inst SCE [dict get $entry scan_enable_net]
  lappend new_insts $inst
  lappend new_registers [list $inst [dict get $entry neighbour]]
}

foreach entry [dict get $patch reconnect] {
  set inst [$block findInst [db_name [dict get $entry instance]]]
  if {$inst eq "NULL"} { error "the patch reconnects [dict get $entry instance], which the database lacks" }
  connect $inst [dict get $entry pin] [dict get $entry net]
}

# Removed registers leave the chain, and the flop after each takes its scan input.
foreach entry [dict get $patch scan_restitch] {
  foreach load [dict get $entry scan_loads] {
    lassign $load name pin
    connect [$block findInst [db_name $name]] $pin [dict get $entry scan_input_net]
  }
}

set removed {}
foreach entry [dict get $patch remove] {
  set inst [$block findInst [db_name [dict get $entry name]]]
  if {$inst eq "NULL"} { error "the patch removes [dict get $entry name], which the database lacks" }
  if {[string match spare_* [$inst getName]]} { error "the patch removes spare cell [$inst getName]" }
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  lappend removed [list [dict get $entry name] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# PLACES
# A new cell starts at the mean place of the placed cells on its nets, and
# cells that only reach new cells follow in later passes. Nets of more than
# twenty pins (scan enable, resets) say nothing about place.
proc centre_of {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 20} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lassign [$other getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set waiting $new_insts
for {set pass 0} {$pass < 8 && [llength $waiting]} {incr pass} {
  set still {}
  foreach inst $waiting {
    set centre [centre_of $inst]
    if {![llength $centre]} { lappend still $inst; continue }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set waiting $still
}
if {[llength $waiting]} { error "[llength $waiting] new cells have no placed neighbour" }

# CLOCK AND SCAN
# A new register takes the nearest clock leaf that still has room below the
# ECO limit in its neighbour's tree, and enters its neighbour's chain right
# after it.
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set flops 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL"} { set flops 0; break }
    }
    if {$flops} { lappend leaves $net }
  }
  return $leaves
}

# The net at the top of a clock net's buffers: the clock port's net or a
# clock gate's output
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc sinks {net} {
  return [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The scan path leaves a flop's output through buffers, hold delay cells and
# lockup latches to the next flop's scan input or to a scan_out port.
# scan_step gives the load on a net where the path goes on, and what it reaches.
proc scan_step {net} {
  set frontier [list [list $net {}]]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item current first
      foreach bterm [$current getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { return [list $first port $chain] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set start [expr {$first eq "" ? $iterm : $first}]
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD"} { return [list $start flop [$iterm getInst]] }
        if {[regexp {^sg13g2_(buf|dlygate|dlyb|dllrq)} $master]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [list [$output getNet] $start] }
          }
        }
      }
    }
    set frontier $next
  }
  error "no scan path leaves net [$net getName]"
}

proc chain_of {inst} {
  for {set steps 0} {$steps < 5000} {incr steps} {
    lassign [scan_step [[$inst findITerm Q] getNet]] load kind target
    if {$kind eq "port"} { return $target }
    set inst $target
  }
  error "the scan path from [$inst getName] does not end"
}

# A new register's reset joins the nearest register on the same reset tree.
# The patch names any net with the reset's function, and for a register
# whose neighbour has no reset that was the tree's root: on the release
# build the root then drove 0.30 pF and 76 recovery checks failed.
#
# The scan enable joins the nearest net of its tree that has fewer than
# eight loads, antenna diodes aside. The patch names the neighbour's net,
# and on release 1.2 the six new input registers took that net from 8 to 14
# loads, over the kit's fanout limit. The timing repair below mends a reset
# net that a new register fills, but not a scan enable net, because the
# functional mode holds scan enable.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
  }
  return $count
}

foreach item $new_registers {
  set inst [lindex $item 0]
  lassign [place_of $inst] x y
  foreach {pin kind} {RESET_B resets SCE "takes scan enable"} {
    set current [[$inst findITerm $pin] getNet]
    if {$current eq "NULL" || [$current getSigType] in {POWER GROUND}} continue
    set root [tree_root $current]
    set best ""
    foreach other [$block getInsts] {
      if {$other in $new_insts || [$other findITerm $pin] eq "NULL" || ![[$other getMaster] isSequential]} continue
      set net [[$other findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
      if {![string match sg13g2_buf_* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
      lassign [place_of $other] ox oy
      set reach [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best ne "" && $reach >= [lindex $best 0]} continue
      if {[tree_root $net] ne $root} continue
      if {$pin eq "SCE" && [loads $net] >= ($net eq $current ? 9 : 8)} continue
      set best [list $reach $net]
    }
    if {$best eq "" || [lindex $best 1] eq $current} continue
    connect $inst $pin [[lindex $best 1] getName]
    note [format "register %s %s from %s, %.0f um away" [$inst getName] $kind [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}]]
  }
}

set leaves [leaf_nets]
set chains_in $base_out/5_1_scan_chains.txt
set lengths [dict create]
set file [open $chains_in]
while {[gets $file line] >= 0} {
  lassign $line chain clock length
  dict set lengths $chain [list $clock $length]
}
close $file

foreach item $new_registers {
  lassign $item inst neighbour_name
  set neighbour [$block findInst [db_name $neighbour_name]]
  if {$neighbour eq "NULL"} { error "neighbour $neighbour_name is missing" }
  set root [clock_root [[$neighbour findITerm CLK] getNet]]
  lassign [place_of $inst] x y
  set best ""
  foreach net $leaves {
    if {[sinks $net] > $eco_leaf_sinks || [clock_root $net] ne $root} continue
    lassign [place_of [[$net getFirstOutput] getInst]] lx ly
    set reach [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $net] }
  }
  if {$best eq ""} { error "no clock leaf has room for [$inst getName]" }
  [$inst findITerm CLK] connect [lindex $best 1]
  dict set touched [[lindex $best 1] getName] 1
  note [format "register %s on clock leaf %s (%d sinks), %.0f um from its buffer" [$inst getName] \
    [[lindex $best 1] getName] [sinks [lindex $best 1]] [expr {[lindex $best 0] / double($dbu)}]]

  # The new flop enters the chain between its neighbour and the path that
  # left the neighbour, hold cells included.
  set output [[$neighbour findITerm Q] getNet]
  set load [lindex [scan_step $output] 0]
  if {[[$load getMTerm] getName] ne "SCD"} {
    foreach pin [[$load getInst] getITerms] {
      if {[$pin isOutputSignal] && [llength [lmap other [[$pin getNet] getITerms] { if {[$other isInputSignal]} { set other } else continue }]] != 1} {
        error "the scan path after $neighbour_name shares [[$load getInst] getName] with other loads"
      }
    }
  }
  # Where a spare flop follows the neighbour, its scan input moves to the
  # new flop, which its dont_touch would refuse, so the hold is lifted for
  # that one reconnection.
  set chain [chain_of $neighbour]
  [$inst findITerm SCD] connect $output
  set held [[$load getInst] isDoNotTouch]
  if {$held} { [$load getInst] setDoNotTouch 0 }
  $load disconnect
  $load connect [[$inst findITerm Q] getNet]
  if {$held} { [$load getInst] setDoNotTouch 1 }
  touch $output
  touch [[$inst findITerm Q] getNet]
  lassign [dict get $lengths $chain] clock length
  dict set lengths $chain [list $clock [expr {$length + 1}]]
  note "register [$inst getName] in scan chain $chain after $neighbour_name"
}

set file [open $flow_out/5_1_scan_chains.txt w]
dict for {chain entry} $lengths { puts $file "$chain $entry" }
close $file

# TIMING REPAIR
# The new cells come sized by a synthesis that knew nothing of their places.
# The base's extraction stands for the nets it has, and new nets are
# estimated from placement, which the extraction does not replace. A first
# trial on run-5 left setup at -2.03 ns on nets of 0.14 to 0.16 pF behind
# new gates of the smallest size, and the post-route repair could not run on
# the ECO's database (GRT-0703), so the repair comes before routing. It
# neither swaps pins nor removes buffers, so that only the cells it adds or
# resizes change.
#
# A base net that gained or lost a pin keeps the placement estimate too, and
# its extraction is left out: with it, u_corr._1537_ gained an ECO load
# within the slew limit here and read 0.80 ns once routed (eco-3a).
proc spef_without {source target nets} {
  set skip [dict create]
  dict for {name flag} $nets { dict set skip [string map {\\ {}} $name] 1 }
  set names [dict create]
  set in [open $source]
  set out [open $target w]
  set dropping 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} { dict set names $index [string map {\\ {}} $name] }
    if {[regexp {^\*D_NET (\S+) } $line -> index]} {
      set name [string map {\\ {}} $index]
      if {[dict exists $names $index]} { set name [dict get $names $index] }
      set dropping [dict exists $skip $name]
      if {$dropping} { incr dropped }
    }
    if {!$dropping} { puts $out $line }
    if {$dropping && [string match {\*END*} $line]} { set dropping 0 }
  }
  close $in
  close $out
  return $dropped
}

estimate_parasitics -placement
foreach corner {slow fast} {
  set dropped [spef_without $base_out/7_2_repair_$corner.spef $flow_out/${stage}_base_$corner.spef $touched]
  read_spef -corner $corner $flow_out/${stage}_base_$corner.spef
}
note "base nets estimated again for the repair: $dropped of [dict size $touched] touched"
set sizes [dict create]
foreach inst [$block getInsts] { dict set sizes [$inst getName] [[$inst getMaster] getName] }

# A spare flop is a load of its domain's reset tree and of its scan chain,
# and the resizer refuses to buffer a net with a dont_touch load (RSZ-3006,
# on a reset leaf to which the patch had added a register). The spare flops
# are free while the repairs run and must come out of them unchanged.
set spare_flops [lmap inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set inst
}]
foreach inst $spare_flops { $inst setDoNotTouch 0 }
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.02
set_case_analysis 0 [get_ports scan_en]
foreach inst $spare_flops {
  if {[[$inst getMaster] getName] ne [dict get $sizes [$inst getName]]} {
    error "the ECO's repair resized spare flop [$inst getName] to [[$inst getMaster] getName]"
  }
  $inst setDoNotTouch 1
}
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst in $new_insts} continue
  if {![dict exists $sizes $name] || [dict get $sizes $name] ne [[$inst getMaster] getName]} { lappend repaired $inst }
}
note "timing repair: [llength $repaired] cells added or resized"

# LEGALIZATION
# Every other cell is locked while the new and repaired ones find legal
# sites.
set movable [concat $new_insts $repaired]
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst in $movable || [[$inst getMaster] isBlock]} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses { $inst setPlacementStatus $status }
check_placement -verbose -report_file_name $flow_out/reports/${stage}_legality.txt
global_connect

foreach inst $movable {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# ROUTING
# The touched nets lose their wires and are routed again, and every other
# wire stays. The incremental global route took long ECO nets across COR_C1
# and FFT_D32 on Metal4, where the macros' supply pins run, even with the
# macros closed to it by region, and the detailed router stalled at 33 to 50
# shorts. A complete global route respects the macros' obstructions, and the
# detailed router follows its guides only where a net has no wire.
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -congestion_iterations 100 -congestion_report_file $flow_out/reports/${stage}_congestion.rpt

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

note "new cells: [llength $new_insts], of which registers: [llength $new_registers]; removed: [llength $removed]; nets rerouted: [dict size $touched]"
note "router violations: $violations"
note "antenna repair rounds: $round"
note "nets over the antenna ratio: $antenna_nets"
if {![design_is_routed -verbose]} { error "the design has unrouted nets" }
if {$violations || $antenna_nets} { error "the ECO route left $violations violations and $antenna_nets antenna nets" }

write_db $flow_out/${stage}.odb

# REPORTS
extract_corners $flow_out/${stage}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  note [format "%-5s setup WNS %7.3f ns, TNS %9.3f ns, hold WNS %7.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 3 > $flow_out/reports/${stage}_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $flow_out/reports/${stage}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/${stage}_limits.txt

record_loop_slack eco_$stage $flow_out/reports/loop_slack.tsv $flow_out/hash/1_synth

# ELECTRICAL LIMITS
# The stage fails on any pin over a limit on its own extraction. On eco-3a
# its limits report listed u_corr._1537_/Y at 0.80 ns, and only the sign-off
# stopped on it.
if {[check_electrical $stage $flow_out/reports/${stage}_electrical.txt]} {
  error "pins over the slew, capacitance or fanout limits, listed in $flow_out/reports/${stage}_electrical.txt"
}
