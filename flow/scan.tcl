source flow/kit.tcl
source flow/settings.tcl

read_kit_timing
read_db $flow_out/4_place.odb
set_kit_rules
read_constraints constraints/rangpur_pfb.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS BY CLOCK DOMAIN
# A flop belongs to the port at the root of its clock. Only the clock gates
# of the kit may stand between them, so an inverter on the way (a falling-edge
# flop) or any other cell stops the stage.
proc clock_root {net} {
  while 1 {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
      error "clock net [$net getName] is not driven by a clock port or a clock gate"
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
}

set domain_flops {clk {} reg_clk {}}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} continue
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend plain_flops [$inst getName]
    continue
  }
  dict lappend domain_flops [clock_root [[$inst findITerm CLK] getNet]] $inst
}
if {[llength $plain_flops]} { error "[llength $plain_flops] flops have no scan input, such as [lrange $plain_flops 0 4]" }
if {[dict size $domain_flops] != 2} { error "scan flops on clocks other than clk and reg_clk: [dict keys $domain_flops]" }
puts "scan flops: [llength [dict get $domain_flops clk]] on clk, [llength [dict get $domain_flops reg_clk]] on reg_clk, none on a falling edge"

# ORDER BY LOCATION
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Serpentine over the flops' bounding box, in strips along its longer side.
# The strip width sqrt(3 w h / n) balances the runs along the strips against
# the zigzag inside them.
proc serpentine {insts} {
  if {[llength $insts] < 2} { return $insts }
  set points [lmap inst $insts { list $inst {*}[centre $inst] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1.0)}]
  set strip [expr {max(sqrt(3.0 * $width * $height / [llength $insts]), 5.0)}]
  if {$width >= $height} {
    set across 2; set along 1; set origin $y0
  } else {
    set across 1; set along 2; set origin $x0
  }
  set strips {}
  foreach point $points {
    dict lappend strips [expr {int(([lindex $point $across] - $origin) / $strip)}] $point
  }
  set order {}
  set forward 1
  foreach index [lsort -integer [dict keys $strips]] {
    set sorted [lsort -real -index $along [dict get $strips $index]]
    if {!$forward} { set sorted [lreverse $sorted] }
    lappend order {*}[lmap point $sorted { lindex $point 0 }]
    set forward [expr {!$forward}]
  }
  return $order
}

# A synchronizer's first stage is followed in its chain by its own second
# stage, whose data input already takes that net. So the first stage drives
# nothing new and no chain ends on it.
proc first_stage {inst} {
  return [regexp {(sync_stage1|rst_stage1)(\\?\[\d+\\?\])?_reg$} [$inst getName]]
}

proc second_stage {inst} {
  set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} { $iterm getInst } else continue
  }]
  if {[llength $loads] != 1} { error "synchronizer stage [$inst getName] drives [llength $loads] flops" }
  return [lindex $loads 0]
}

proc keep_stages_together {order} {
  set seconds [dict create]
  foreach inst $order {
    if {[first_stage $inst]} { dict set seconds [second_stage $inst] $inst }
  }
  set result {}
  foreach inst $order {
    if {[dict exists $seconds $inst]} continue
    lappend result $inst
    if {[first_stage $inst]} { lappend result [second_stage $inst] }
  }
  return $result
}

# CHAINS
# Chains 0 to 6 take the clk domain unit by unit along the data flow, each
# unit as a serpentine over its own region, cut into seven equal lengths.
# Chain 7 takes the reg_clk domain.
set clk_units {u_clk_reset u_input u_fir u_fft u_jones u_output u_corr u_solver u_csr}
set clk_chains 7

# A spare flop joins the unit whose region holds its group, and the
# serpentine puts it between its neighbours there.
set unit_flops [dict create]
set spare_flops {}
foreach inst [dict get $domain_flops clk] {
  set unit [lindex [split [$inst getName] .] 0]
  if {[regexp {^spare_([a-z]+)_} $unit -> region]} {
    set unit [expr {$region eq "reset" ? "u_clk_reset" : "u_$region"}]
    lappend spare_flops $inst
  }
  if {$unit ni $clk_units} { error "clk flop [$inst getName] belongs to no unit of the chain order" }
  dict lappend unit_flops $unit $inst
}
foreach inst [dict get $domain_flops reg_clk] {
  if {[string match spare_* [$inst getName]]} { lappend spare_flops $inst }
}
puts "spare flops in the chains: [llength $spare_flops]"
set clk_order {}
foreach unit $clk_units {
  if {[dict exists $unit_flops $unit]} { lappend clk_order {*}[serpentine [dict get $unit_flops $unit]] }
}
set clk_order [keep_stages_together $clk_order]

set chains {}
set total [llength $clk_order]
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $clk_chains - 1}]
  if {$end < $total - 1 && [first_stage [lindex $clk_order $end]]} { incr end }
  lappend chains [lrange $clk_order $start $end]
  set start [expr {$end + 1}]
}
lappend chains [keep_stages_together [serpentine [dict get $domain_flops reg_clk]]]

# PORTS
proc new_buffer {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Scan enable reaches every flop from the port's input buffer, which already
# drives the clock gates' test enable.
set enable_port_net [[$block findBTerm scan_en] getNet]
set enable_buffer [[lindex [$enable_port_net getITerms] 0] getInst]
set enable_net [[$enable_buffer findITerm X] getNet]

# STITCH
set report [open $flow_out/reports/5_1_scan.txt w]
puts $report [format "%-6s %-8s %7s %9s  %s" chain clock flops wire_um units]
set lengths {}
set chain 0
foreach flops $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  # Input buffer at the pin
  set in_buffer [new_buffer scan_in_${chain}_input {*}[port_centre $in_port]]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$in_buffer findITerm X] connect $previous

  # Flop to flop
  set wire 0.0
  set last_xy [port_centre $in_port]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable_net
    set previous [net_of [$inst findITerm Q]]
    set xy [centre $inst]
    set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    set last_xy $xy
  }

  # The RTL ties scan_out low until the chains exist.
  set tied_net [$out_port getNet]
  foreach iterm [$tied_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} { error "scan_out\[$chain\] is driven by [$tie getName], not a tie cell" }
    odb::dbInst_destroy $tie
  }
  $out_port disconnect
  odb::dbNet_destroy $tied_net
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_port connect $out_net
  set out_buffer [new_buffer scan_out_${chain}_output {*}[port_centre $out_port]]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  set wire [expr {$wire + abs([lindex [port_centre $out_port] 0] - [lindex $last_xy 0]) + abs([lindex [port_centre $out_port] 1] - [lindex $last_xy 1])}]

  set clock [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
  set units [lsort -unique [lmap inst $flops { regsub {^spare_.*} [lindex [split [$inst getName] .] 0] spares }]]
  puts $report [format "%-6d %-8s %7d %9.0f  %s" $chain $clock [llength $flops] $wire [join $units " "]]
  puts [format "scan chain %d on %s: %d flops, %.0f um, %s to %s" $chain $clock [llength $flops] $wire \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  lappend lengths $chain $clock [llength $flops]
  incr chain
}
close $report

# CHECK
# Each chain is walked back from its scan output: every step is a flop of
# one clock domain, and a first stage is never last.
set enabled 0
foreach iterm [$enable_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} { incr enabled }
}
set scan_flops [expr {[llength [dict get $domain_flops clk]] + [llength [dict get $domain_flops reg_clk]]}]
foreach {chain clock length} $lengths {
  set out_buffer [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
  set net [[[$out_buffer getInst] findITerm A] getNet]
  set walked 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "chain $chain: net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} break
    if {$walked == 0 && [first_stage $inst]} { error "chain $chain ends on the first stage [$inst getName]" }
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock} { error "chain $chain leaves $clock at [$inst getName]" }
    incr walked
    set net [[$inst findITerm SCD] getNet]
  }
  if {[$inst getName] ne "scan_in_${chain}_input" || $walked != $length} {
    error "chain $chain: walked $walked flops back to [$inst getName]"
  }
}
if {$enabled != $scan_flops} { error "scan enable reaches $enabled of $scan_flops flops" }

# The scan simulation takes the lengths from here.
set file [open $flow_out/5_1_scan_chains.txt w]
foreach {chain clock length} $lengths { puts $file "$chain $clock $length" }
close $file

# REPAIR AND LEGALIZE
# Scan enable now has thousands of loads and the chain ends run to the pins,
# so both are buffered from their placed lengths. The resizer leaves a net
# under case analysis alone, so both scan controls are freed for the repair.
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
global_connect
detailed_placement
check_placement -verbose -report_file_name $flow_out/reports/5_1_scan_legality.txt

write_db $flow_out/5_1_scan.odb
