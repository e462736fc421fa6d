source flow/kit.tcl
source flow/settings.tcl
source scripts/loop_slack.tcl

read_kit_timing
read_db $flow_out/6_grt.odb
set_kit_rules
set ::clock_tree_built 1
read_constraints constraints/rangpur_pfb.func.sdc

if {![grt::have_routes]} { error "$flow_out/6_grt.odb holds no global routes" }

# Number of markers in a report of the router's checker
proc report_markers {file} {
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $channel
  return $count
}

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $signal_layers
set route_options [list -verbose 1 -output_drc $flow_out/reports/7_route_drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_options

# ANTENNAS
# The detailed router's wires can break a ratio that the global routes kept.
# Each round mends those nets with jumpers or diodes and routes them again.
# One round left a net into an SRAM address over the ratio, so up to three
# are run.
set round 0
while {[check_antennas -report_file $flow_out/reports/7_route_antennas_$round.txt] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  check_placement -verbose -report_file_name $flow_out/reports/7_route_legality.txt
  detailed_route {*}$route_options
  incr round
}
set antenna_nets [check_antennas -report_file $flow_out/reports/7_route_antennas.txt]

# CHECKS
set violations [report_markers $flow_out/reports/7_route_drc.rpt]
set report $flow_out/reports/7_route.txt
set file [open $report w]
puts $file "router violations: $violations"
puts $file "antenna repair rounds: $round"
puts $file "nets over the antenna ratio: $antenna_nets"
close $file
if {![design_is_routed -verbose]} { error "the design has unrouted nets" }

write_db $flow_out/7_route.odb

# TIMING
# Extraction replaces the router's patches, so it runs after the database is
# written.
extract_corners $flow_out/7_route
set file [open $report a]
puts $file "with extracted parasitics:"
close $file
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 3 > $flow_out/reports/7_route_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $flow_out/reports/7_route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/7_route_limits.txt

record_loop_slack 7_route $flow_out/reports/loop_slack.tsv $flow_out/hash/1_synth
