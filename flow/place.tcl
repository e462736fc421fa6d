source flow/kit.tcl
source flow/settings.tcl
source scripts/loop_slack.tcl

read_kit_timing
read_db $flow_out/3_pdn.odb
set_kit_rules
read_constraints constraints/rangpur_pfb.func.sdc
check_constrained $flow_out/reports/4_place_unconstrained.txt

set_routing_layers -signal $signal_layers -clock $signal_layers

# GLOBAL PLACEMENT
if {$place_timing_driven} {
  global_placement -density $place_density -timing_driven -routability_driven
} else {
  global_placement -density $place_density -routability_driven
}

# REPAIR
# Tie cells beside their loads, at most eight loads each, instead of one net
# across the die
repair_tie_fanout -max_fanout 8 sg13g2_tielo/L_LO
repair_tie_fanout -max_fanout 8 sg13g2_tiehi/L_HI
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# buffer_ports leaves out inputs under case analysis, which still switch in
# the other mode.
foreach port {scan_mode scan_en} {
  set loads [[[ord::get_db_block] findNet $port] getITerms]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_input -net_name ${port}_buffered
  }
}

# RESET TREES
# Left to repair_design, a reset net became a chain of small buffers up to
# eight deep, with loads hanging at every level. Each synchronizer's output
# drives a tree instead: the loads are split by position into groups of at
# most eight, each under a buffer at its centre, and those buffers are
# grouped again until one buffer beside the synchronizer drives them all.
# Every load then sits at the same depth. A buffer is the smallest whose
# load, pins and estimated wire, keeps its edge under 0.4 ns at the slow
# corner (0.21 of the cell's largest table load).
set reset_buffers {sg13g2_buf_1 0.062 sg13g2_buf_2 0.123 sg13g2_buf_4 0.246 sg13g2_buf_8 0.49 sg13g2_buf_16 0.98}  ;# pF
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc split_groups {items groups} {
  if {$groups <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -real -index $axis $items]
  set first [expr {$groups / 2}]
  set cut [expr {[llength $items] * $first / $groups}]
  return [concat [split_groups [lrange $items 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $items $cut end] [expr {$groups - $first}]]]
}

proc pin_load {iterm} {
  set pins [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
  return [expr {[llength $pins] ? [get_property [lindex $pins 0] capacitance] : 0.005}]
}

# Driven from (x, y) in um, the load in pF of the items' pins and a star of
# wires to them
proc group_load {x y items} {
  lassign $::wire_fit_signal ohms farads
  set load 0.0
  foreach item $items {
    lassign $item item_x item_y iterm
    set load [expr {$load + [pin_load $iterm] + $farads * 1e-3 * (abs($item_x - $x) + abs($item_y - $y))}]
  }
  return $load
}

proc reset_buffer {name x y items} {
  global reset_buffers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set load [group_load $x $y $items]
  set master [lindex $reset_buffers end-1]
  foreach {candidate most} $reset_buffers {
    if {$load <= $most} { set master $candidate; break }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  lassign [[$inst findITerm A] getAvgXY] found pin_x pin_y
  return [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] [$inst findITerm A]]
}

# Loads of a net and the buffers in front of them
proc buffered_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lassign [buffered_loads [[$inst findITerm X] getNet]] more inner
      lappend buffers $inst {*}$inner
      lappend loads {*}$more
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

# The output of a synchronizer with the most loads
proc reset_root {synchronizer} {
  set root ""
  set most 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $synchronizer.* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      set count [llength [lindex [buffered_loads $net] 0]]
      if {$count > $most} { set root $net; set most $count }
    }
  }
  if {$root eq ""} { error "no reset net leaves $synchronizer" }
  return $root
}


# MACRO PINS
# The SRAM outputs may drive 64 fF at the fast corner and their inputs take
# a slew of 0.38 ns there, limits that repairs on placement estimates missed
# after routing on run-5. A macro output whose net spans more than the reach
# below gets a buffer at its pin, and so does each macro input on such a net,
# so that the long wire lies between cells.
set macro_pin_reach 100.0       ;# um, half-perimeter of the net's pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_span {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} { return 0.0 }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    if {[net_span $net] <= $macro_pin_reach} continue
    lassign [$iterm getAvgXY] found x y
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set place [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 4.0}]]
    set name [string map {. _ / _ [ _ ] _} $pin_name]
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $place \
        -buffer_name macro_out_$name -net_name macro_out_${name}_net
    } else {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pin_name] -location $place \
        -buffer_name macro_in_$name -net_name macro_in_${name}_net
    }
    incr macro_buffers
  }
}
puts "macro pin buffers: $macro_buffers"

# ECO RESERVE
# A placement blockage beside each ECO site keeps room for the flag ECO's
# cells. The ECO removes it before it places them. Sites whose windows
# would overlap share one square, sized for all their cells: in the first
# placement of this layout the accumulate and status sites fell 20 um
# apart, and the window that both chose held one of two side-by-side
# squares, 1,645 um2 of the 2,000 that both need.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups {}
set site_registers [dict create]
foreach {site pattern} $eco_sites {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set box [$inst getBBox]
    dict lappend site_registers $site [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [eco_site_centre $pattern] x y
  set index -1
  for {set member 0} {$member < [llength $groups]} {incr member} {
    foreach point [lindex $groups $member 1] {
      if {abs([lindex $point 0] - $x) < $eco_window && abs([lindex $point 1] - $y) < $eco_window} { set index $member }
    }
  }
  if {$index < 0} {
    lappend groups [list [list $site] [list [list $x $y]]]
  } else {
    lassign [lindex $groups $index] sites points
    lset groups $index [list [lappend sites $site] [lappend points [list $x $y]]]
  }
}

# A square must lie clear of the macros' halos, where it would hold no
# cell: in so-7a the accumulate site sat 8 um from the correlator's halo,
# and the window round it kept 949 um2 for the ECO's 1,000. It moves by up
# to a side, the nearest place first, and its centre must stay within the
# window round a register of each of its sites.
set halo_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set grow [expr {round($macro_halo * $dbu)}]
  list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}]
set reserved {}
foreach group $groups {
  lassign $group sites points
  set side [expr {round(sqrt([llength $sites] * $eco_cells * $eco_cell_area) * $dbu)}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set clear 0
  foreach {dx dy} {0 0 -0.25 0 0.25 0 0 -0.25 0 0.25 -0.5 0 0.5 0 0 -0.5 0 0.5 -0.5 -0.5 0.5 -0.5 -0.5 0.5 0.5 0.5
                   -0.75 0 0.75 0 0 -0.75 0 0.75 -0.75 -0.25 -0.75 0.25 0.75 -0.25 0.75 0.25 -1 0 1 0 0 -1 0 1} {
    set x0 [expr {round($x * $dbu - $side / 2 + $dx * $side)}]
    set y0 [expr {round($y * $dbu - $side / 2 + $dy * $side)}]
    set clear 1
    foreach box [concat $reserved $halo_boxes] {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $bx0 < $x0 + $side && $y0 < $by1 && $by0 < $y0 + $side} { set clear 0 }
    }
    set centre_x [expr {($x0 + $side / 2.0) / $dbu}]
    set centre_y [expr {($y0 + $side / 2.0) / $dbu}]
    foreach site $sites {
      set near 0
      foreach register [dict get $site_registers $site] {
        if {abs([lindex $register 0] - $centre_x) < $eco_window / 2.0 - 1.0
            && abs([lindex $register 1] - $centre_y) < $eco_window / 2.0 - 1.0} { set near 1 }
      }
      if {!$near} { set clear 0 }
    }
    if {$clear} break
  }
  if {!$clear} { error "no room for the ECO reserve of [join $sites { and }] near ($x, $y)" }
  odb::dbBlockage_create $block $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]
  lappend reserved [list $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]]
  puts [format "ECO sites %s at (%.0f, %.0f): %.0f um square kept free at (%.0f, %.0f)" \
    [join $sites " and "] $x $y [expr {$side / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}

source flow/spares.tcl

# The reset trees are built after the spares, so that the spare flops are
# loads of their domain's tree like every other register.
set reset_trees [dict create]
foreach synchronizer {u_clk_reset u_reg_reset} {
  set root [reset_root $synchronizer]

  # The timing-driven placement has already buffered the net, and those
  # buffers go before the tree is built.
  lassign [buffered_loads $root] loads buffers
  foreach iterm $loads {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set driver [$root getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  set items [lmap iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm
  }]
  set loads [llength $items]
  set level 0
  while {[llength $items] > 8} {
    set index 0
    set items [lmap group [split_groups $items [expr {int(ceil([llength $items] / 8.0))}]] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
      reset_buffer ${synchronizer}_tree_${level}_[incr index] $x $y $group
    }]
    incr level
  }
  set top [reset_buffer ${synchronizer}_tree_$level [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}] $items]
  [lindex $top 2] connect $root
  dict set reset_trees $synchronizer [list [$root getName] $loads [expr {$level + 1}] [llength $buffers]]
}
estimate_parasitics -placement

# The resizer leaves nets held by case analysis alone, but the scan controls
# switch between the modes and the timer still judges their edges. Held,
# the scan_mode net kept a 0.75 ns edge across the die, so both controls are
# freed for the repair.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $flow_out/reports/4_place_legality.txt

write_db $flow_out/4_place.odb

# PICTURE
# Die, macros, pins and each cell by its unit, for the layout picture
set block [ord::get_db_block]
set file [open $flow_out/reports/4_place_boxes.txt w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {![regexp {^(u_[a-z]+)\.} [$inst getName] -> kind]} {
    set kind other
  }
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $file "pin [expr {[$box xMin] - 3000}] [expr {[$box yMin] - 3000}] [expr {[$box xMax] + 3000}] [expr {[$box yMax] + 3000}]"
  }
}
close $file

# REPORTS
estimate_parasitics -placement
set report $flow_out/reports/4_place.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set file [open $report a]
puts $file [format "standard cells %d, area %.0f um2; macros %.0f um2; utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $file
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 3 > $flow_out/reports/4_place_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $flow_out/reports/4_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/4_place_limits.txt

# Reset trees: depth, buffers and the worst slew at a buffer or load
set file [open $report a]
dict for {synchronizer tree} $reset_trees {
  lassign $tree root loads levels removed
  set masters [dict create]
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![string match ${synchronizer}_tree_* [$inst getName]]} continue
    dict incr masters [[$inst getMaster] getName]
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
      }
    }
  }
  puts $file [format "reset tree %s: %d loads, %d placement buffers removed, %d levels, buffers %s, worst slew %.3f ns" $root $loads $removed $levels \
    [join [lmap {master count} [lsort -stride 2 -index 0 $masters] { string cat "$count $master" }] ", "] $worst]
}
close $file

record_loop_slack 4_place $flow_out/reports/loop_slack.tsv $flow_out/hash/1_synth

# CONGESTION
# A global-route trial with the routing stage's layer adjustments. The clock
# nets have no tree yet and are left out. The routes are not kept.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 \
  -congestion_report_file $flow_out/reports/4_place_congestion.rpt
estimate_parasitics -global_routing
set report [open $flow_out/reports/4_place.txt a]
puts $report "after the global-route trial:"
close $report
report_worst_slack -max -digits 3 >> $flow_out/reports/4_place.txt
report_tns -max -digits 3 >> $flow_out/reports/4_place.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 3 > $flow_out/reports/4_place_trial_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $flow_out/reports/4_place_trial_paths.txt
