source flow/kit.tcl
source flow/settings.tcl
source scripts/loop_slack.tcl

read_kit_timing
read_db $flow_out/5_cts.odb
set_kit_rules
set ::clock_tree_built 1
read_constraints constraints/rangpur_pfb.func.sdc

# LAYERS
# The clock routes on the signal layers too. Nothing is routed above Metal5.
set_routing_layers -signal $signal_layers -clock $signal_layers

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Number of markers in a report of the router's checker or of overflowing gcells
proc report_markers {file} {
  set count 0
  if {![file exists $file]} { return 0 }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $channel
  return $count
}

# GLOBAL ROUTE
# Routing goes on through congestion, so that the map and the report show
# where it overflows. Overflow then stops the stage.
set congestion_report $flow_out/reports/6_grt_congestion.rpt
file delete $congestion_report
global_route -verbose -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion_report

# CONGESTION MAP
# The GUI draws without a display when QT_QPA_PLATFORM is offscreen.
set picture [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Instances/Macro" visible true} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  {gui::set_display_controls "Heat Maps/Routing Congestion" visible true} \
  {gui::set_heatmap Routing ShowLegend 1} \
  "gui::dump_heatmap Routing $flow_out/reports/6_grt_congestion.csv" \
  "save_image -width 1600 $flow_out/reports/6_grt_congestion.png"]
gui::show [join $picture "\n"] false

set overflow_cells [report_markers $congestion_report]
if {$overflow_cells} {
  write_db $flow_out/6_grt_congested.odb
  error "global routing overflows in $overflow_cells gcells, listed in $congestion_report"
}

estimate_parasitics -global_routing
set report $flow_out/reports/6_grt.txt
set file [open $report w]
puts $file "after global route:"
close $file
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# REPAIR
# Routed nets run longer than the placement's estimates, so slew,
# capacitance, setup and hold are repaired again on the global routes. Each
# repair is legalized and its nets routed again.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_mode scan_en}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_out/reports/6_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 0.03 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_out/reports/6_grt_congestion_timing.rpt

# CHAINED BUFFERS
# The repairs at the tree and here string rebuffer cells in series on side
# paths (on so-5, six buf_1 cells within 8 um, 0.6 ns of a path with 0.13 ns
# of slack). Every rebuffer cell that drives another or is driven by one is
# removed, and timing is repaired again. The removal runs on placement
# parasitics and the design is then routed again in full, because after a
# setup repair on global-route parasitics remove_buffers crashed the router,
# and an incremental route left the merged nets without wires. An empty list
# must never reach remove_buffers, which would then remove every buffer,
# the clock tree's too.
proc chained_rebuffers {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getIoType] ne [$iterm getIoType] && [string match rebuffer* [[$other getInst] getName]]} {
          lappend chained [$inst getName]
        }
      }
    }
  }
  return [lsort -unique $chained]
}

# Removing a buffer hands its loads to its driver. On run-8 that left a
# driver with twelve loads, over the kit's fanout limit of eight, which
# repair_design then only moved onto a new buffer. A cell goes only where
# the merged net keeps within eight loads, counted as the cells before it
# in the list go.
proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
}

# Each timing repair after a removal strings new pairs, a buf_2 that drives
# the critical loads and a buf_1 for the others (22 cells on release 1.1,
# then 17). The removal is therefore repeated, and the timing repair of the
# last pass only sizes, swaps and clones, so that it adds no rebuffer cell.
# From release 1.1's tree, two passes ended at -0.13 ns of setup, three at
# -0.09 ns and four at -0.10 ns.
set passes 3
for {set pass 1} {$pass <= $passes} {incr pass} {
  set chained [chained_rebuffers]
  set merged_into [dict create]
  set loads [dict create]
  set removable {}
  foreach name $chained {
    set inst [[ord::get_db_block] findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
    while {[dict exists $merged_into $input]} { set input [dict get $merged_into $input] }
    foreach net [list $input $output] {
      if {![dict exists $loads $net]} { dict set loads $net [load_count $net] }
    }
    set total [expr {[dict get $loads $input] - 1 + [dict get $loads $output]}]
    if {$total > 8} continue
    dict set loads $input $total
    dict set merged_into $output $input
    lappend removable $name
  }
  set file [open $report a]
  puts $file "chained rebuffer cells, pass $pass: [llength $chained], removed [llength $removable]"
  close $file
  if {![llength $removable]} break

  if {[llength [get_cells -quiet $removable]] != [llength $removable]} { error "chained buffers missing from the netlist" }
  estimate_parasitics -placement
  remove_buffers {*}$removable
  detailed_placement
  set congestion_report $flow_out/reports/6_grt_congestion_chains_$pass.rpt
  file delete $congestion_report
  global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion_report
  set overflow_cells [report_markers $congestion_report]
  if {$overflow_cells} { error "global routing overflows in $overflow_cells gcells, listed in $congestion_report" }

  # Without the chains, weak gates drove long nets again: on run-8 an
  # o21ai_1 drove 0.17 pF with a 2.6 ns slew, which met timing on the global
  # routes and missed by 0.96 ns once extracted. Slew and capacitance are
  # therefore repaired before timing.
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_out/reports/6_grt_congestion_chains_${pass}_design.rpt

  estimate_parasitics -global_routing
  if {$pass < $passes} {
    repair_timing -setup -hold -hold_margin 0.03 -repair_tns 100
  } else {
    repair_timing -setup -hold -hold_margin 0.03 -repair_tns 100 -skip_buffering
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_out/reports/6_grt_congestion_chains_${pass}_timing.rpt
}

set file [open $report a]
puts $file "chained rebuffer cells after repair: [llength [chained_rebuffers]]"
close $file

estimate_parasitics -global_routing
set file [open $report a]
puts $file "after repair:"
close $file
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# ANTENNAS
# Diodes go in beside the gates of each net over the ratio, and the nets are
# routed again. The margin leaves room for the detailed router's own wires.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose -report_file_name $flow_out/reports/6_grt_legality.txt
check_antennas -report_file $flow_out/reports/6_grt_antennas.txt

set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
}

# REPORTS
estimate_parasitics -global_routing
set file [open $report a]
puts $file "antenna diodes: $diodes"
puts $file "after antenna repair:"
close $file
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 3 > $flow_out/reports/6_grt_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $flow_out/reports/6_grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/6_grt_limits.txt

# CLOCK SKEW
# The tree is balanced on placement estimates, which do not see a clock net
# routed round a macro. The spread of the late clock arrival at the clk
# registers on the global routes shows such a net before detailed routing.
set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  if {[lmap clock [get_property $pin clocks] { get_name $clock }] ne "clk"} continue
  lappend arrivals [list [get_property $pin arrival_max_rise] [$inst getName]]
}
set arrivals [lsort -real -index 0 $arrivals]
set file [open $report a]
puts $file [format "clk registers at the slow corner: %d, arrival %.3f ns (%s) to %.3f ns (%s), spread %.3f ns" \
  [llength $arrivals] {*}[lindex $arrivals 0] {*}[lindex $arrivals end] \
  [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
close $file

record_loop_slack 6_grt $flow_out/reports/loop_slack.tsv $flow_out/hash/1_synth

write_db $flow_out/6_grt.odb
