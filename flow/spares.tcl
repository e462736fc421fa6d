# SPARE CELLS
# Groups of spare gates and scan flops for changes in metal only. Each group
# goes into a free place of one unit's region, found from the placed cells,
# and the legalization that follows gives its cells their sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_bin))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_bin))}]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Cell area and unit area by bin
array unset used
array unset unit_area
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $spare_bin)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $core_y0) / $spare_bin)))}]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![info exists used($column,$row)]} { set used($column,$row) 0.0 }
  set used($column,$row) [expr {$used($column,$row) + $area}]
  set unit [spare_unit [$inst getName]]
  if {$unit in $spare_units} {
    if {![info exists unit_area($column,$row,$unit)]} { set unit_area($column,$row,$unit) 0.0 }
    set unit_area($column,$row,$unit) [expr {$unit_area($column,$row,$unit) + $area}]
  }
  if {[$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]} {
    lappend registers [list $x $y [$inst getName]]
  }
}

# Keep-outs: macro halos, placement blockages (the ECO reserve) and the
# clock rows that run along the middle of each channel between stacked
# macros from beyond its open ends
set keep_outs {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  lappend keep_outs [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
foreach lower $macro_boxes {
  lassign $lower lx0 ly0 lx1 ly1
  set upper ""
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $ly1} continue
    if {min($lx1, $bx1) - max($lx0, $bx0) < 0.8 * min($lx1 - $lx0, $bx1 - $bx0)} continue
    if {$upper eq "" || $by0 < [lindex $upper 1]} { set upper $box }
  }
  if {$upper eq "" || [lindex $upper 1] - $ly1 < $min_channel} continue
  set middle [expr {($ly1 + [lindex $upper 1]) / 2.0}]
  lappend keep_outs [list [expr {max($lx0, [lindex $upper 0]) - 60.0}] [expr {$middle - $spare_clock_band}] \
    [expr {min($lx1, [lindex $upper 2]) + 60.0}] [expr {$middle + $spare_clock_band}]]
}

# Free bins, each with the unit that holds most cell area around it
set candidates {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {$core_x0 + $column * $spare_bin}]
    set y0 [expr {$core_y0 + $row * $spare_bin}]
    set x1 [expr {$x0 + $spare_bin}]
    set y1 [expr {$y0 + $spare_bin}]
    if {$x1 > $core_x1 || $y1 > $core_y1} continue
    set clear 1
    foreach box $keep_outs {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { set clear 0; break }
    }
    if {!$clear} continue
    set best ""
    set most 0.0
    foreach unit $spare_units {
      set area 0.0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$column + $dx}],[expr {$row + $dy}],$unit
          if {[info exists unit_area($key)]} { set area [expr {$area + $unit_area($key)}] }
        }
      }
      if {$area > $most} { set most $area; set best $unit }
    }
    if {$best eq ""} continue
    lappend candidates [list [expr {$x0 + $spare_bin / 2.0}] [expr {$y0 + $spare_bin / 2.0}] $column $row $best]
  }
}

# A bin takes one group, and only where its cells and the group keep
# within the fill limit.
set taken [dict create]
proc free_bin {x y need {unit ""}} {
  global candidates used taken spare_bin spare_fill
  set best ""
  foreach candidate $candidates {
    lassign $candidate cx cy column row owner
    if {$unit ne "" && $owner ne $unit} continue
    if {[dict exists $taken "$column $row"]} continue
    set filled [expr {[info exists used($column,$row)] ? $used($column,$row) : 0.0}]
    if {$filled + $need > $spare_fill * $spare_bin * $spare_bin} continue
    set reach [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $candidate] }
  }
  if {$best eq ""} { error "no free bin for a spare group near ($x, $y)" }
  set candidate [lindex $best 1]
  dict set taken "[lindex $candidate 2] [lindex $candidate 3]" 1
  return $candidate
}

# GROUPS
set logic_area 0.0
foreach {master count} $spare_logic { set logic_area [expr {$logic_area + $count * [master_area $master]}] }
set flop_area [master_area $spare_flop]
set buffer_area [master_area $spare_buffer]
set tie_area [master_area sg13g2_tiehi]

# Lattice points (i p, j p) with i + j even leave no place farther than p
# from a point by Manhattan distance. Points with no register within reach
# are left out. A group is judged from its bin's centre, within a few um of
# where legalization leaves its cells.
set reach [expr {$spare_reach - 5.0}]
set need [expr {$logic_area + 3 * $tie_area + $flop_area}]
set groups {}
for {set i 0} {$i * $spare_pitch <= $core_x1 - $core_x0 + $spare_pitch} {incr i} {
  for {set j [expr {$i % 2}]} {$j * $spare_pitch <= $core_y1 - $core_y0 + $spare_pitch} {incr j 2} {
    set x [expr {min($core_x1, $core_x0 + $i * $spare_pitch)}]
    set y [expr {min($core_y1, $core_y0 + $j * $spare_pitch)}]
    set near 0
    foreach register $registers {
      if {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y) <= $spare_reach} { set near 1; break }
    }
    if {!$near} continue
    set bin [free_bin $x $y $need]
    lappend groups [list [lindex $bin 4] [lindex $bin 0] [lindex $bin 1] "" 0 [lrange $bin 2 3]]
  }
}
set lattice [llength $groups]

# Priority units: more groups beside the registers named, each a flop group
# with a buffer
set need [expr {$logic_area + 3 * $tie_area + $flop_area + $buffer_area}]
dict for {unit sets} $spare_extra {
  foreach {clock pattern count} $sets {
    set items [lmap register $registers { if {[string match $pattern [lindex $register 2]]} { set register } else continue }]
    if {![llength $items]} { error "no register matches $pattern for the spare groups of $unit" }
    foreach part [split_groups $items $count] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $part { lindex $item 0 }]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $part { lindex $item 1 }]] / [llength $part]}]
      set bin [free_bin $x $y $need $unit]
      lappend groups [list $unit [lindex $bin 0] [lindex $bin 1] $clock 1 [lrange $bin 2 3]]
    }
  }
}

# Groups that reach each register
proc cover {} {
  global registers groups reach
  set counts {}
  foreach register $registers {
    lassign $register x y
    set count 0
    foreach group $groups {
      if {abs([lindex $group 1] - $x) + abs([lindex $group 2] - $y) <= $reach} { incr count }
    }
    lappend counts $count
  }
  return $counts
}

# Registers that a displaced group left out of reach get a group in the
# free bin within reach that serves most of them.
set need [expr {$logic_area + 3 * $tie_area + $flop_area}]
set added 0
while 1 {
  set counts [cover]
  set open [lmap register $registers count $counts { if {$count} continue; set register }]
  if {![llength $open]} break
  if {[incr added] > 40} { error "spare groups leave [lindex $open 0 2] out of reach after 40 additions" }
  lassign [lindex $open 0] x y
  set best ""
  foreach candidate $candidates {
    lassign $candidate cx cy column row owner
    if {abs($cx - $x) + abs($cy - $y) > $reach || [dict exists $taken "$column $row"]} continue
    set filled [expr {[info exists used($column,$row)] ? $used($column,$row) : 0.0}]
    if {$filled + $need > $spare_fill * $spare_bin * $spare_bin} continue
    set served 0
    foreach register $open {
      if {abs([lindex $register 0] - $cx) + abs([lindex $register 1] - $cy) <= $reach} { incr served }
    }
    if {$best eq "" || $served > [lindex $best 0]} { set best [list $served $candidate] }
  }
  if {$best eq ""} { error "no free bin within reach of [lindex $open 0 2]" }
  set candidate [lindex $best 1]
  dict set taken "[lindex $candidate 2] [lindex $candidate 3]" 1
  lappend groups [list [lindex $candidate 4] [lindex $candidate 0] [lindex $candidate 1] "" 0 [lrange $candidate 2 3]]
}

# A plain group goes again where every register within its reach has
# another group, the latest additions first.
set removed 0
for {set index [expr {[llength $groups] - 1}]} {$index >= 0} {incr index -1} {
  set group [lindex $groups $index]
  if {[lindex $group 4]} continue
  set needed 0
  foreach register $registers count $counts {
    if {$count < 2 && abs([lindex $register 0] - [lindex $group 1]) + abs([lindex $register 1] - [lindex $group 2]) <= $reach} { set needed 1; break }
  }
  if {$needed} continue
  dict unset taken [lindex $group 5]
  set groups [lreplace $groups $index $index]
  set counts [cover]
  incr removed
}

# Every few plain groups, in lattice order, one carries a flop of clk.
set plain 0
set groups [lmap group $groups {
  if {![lindex $group 4] && [incr plain] % $spare_flop_every == 1} { lset group 3 clk }
  set group
}]

# CELLS
# Inputs go on tie cells of their own group, at most the fanout limit a
# tie. Outputs stay open. A flop takes its clock from the root net of its
# domain, so that the tree builder makes it a leaf sink, and the chains
# take it by its place. Its data and reset go on a tie high.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set numbers [dict create]
set spare_insts {}
set spare_flops {}
set spare_ties {}

# A spare flop resets with its domain, so that a change can use it for a
# register with a reset without tapping a reset net in metal.
set spare_resets [dict create clk [reset_root u_clk_reset] reg_clk [reset_root u_reg_reset]]

proc spare_cell {prefix kind master place} {
  global spare_insts
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$kind]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend spare_insts $inst
  return $inst
}

proc tie_net {prefix kind master place} {
  global spare_ties
  set inst [spare_cell $prefix $kind $master $place]
  lappend spare_ties $inst
  set net [odb::dbNet_create [ord::get_db_block] ${prefix}_${kind}_net]
  [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
  return $net
}

set report [open $flow_out/reports/4_place_spares.txt w]
puts $report [format "%-22s %-7s %9s %9s  %s" group clock x_um y_um cells]
foreach group $groups {
  lassign $group unit x y clock buffered
  set prefix spare_${unit}_[expr {[dict exists $numbers $unit] ? [dict get $numbers $unit] : 0}]
  dict incr numbers $unit
  set masters {}
  foreach {master count} $spare_logic { for {set index 0} {$index < $count} {incr index} { lappend masters $master } }
  if {$buffered} { lappend masters $spare_buffer }
  if {$clock ne ""} { lappend masters $spare_flop }

  # Cells in rows round the bin's centre
  set width 0
  foreach master [concat $masters sg13g2_tiehi sg13g2_tielo sg13g2_tiehi] { incr width [[[ord::get_db] findMaster $master] getWidth] }
  set lines [expr {int(ceil($width / ($spare_bin * $dbu)))}]
  set left [expr {round(($x - $spare_bin / 2.0) * $dbu / $site_width) * $site_width}]
  if {$lines == 1} { set left [expr {round(($x * $dbu - $width / 2.0) / $site_width) * $site_width}] }
  set bottom [expr {[$core yMin] + round(($y * $dbu - $lines * $row_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
  set cursor_x $left
  set cursor_y $bottom
  set places {}
  foreach master [concat $masters sg13g2_tiehi sg13g2_tielo sg13g2_tiehi] {
    set width [[[ord::get_db] findMaster $master] getWidth]
    if {$cursor_x + $width > $left + $spare_bin * $dbu} {
      set cursor_x $left
      incr cursor_y $row_height
    }
    lappend places [list $cursor_x $cursor_y]
    incr cursor_x $width
  }

  set kinds [dict create]
  set inputs {}
  set flop ""
  foreach master $masters place [lrange $places 0 [expr {[llength $masters] - 1}]] {
    set kind [string range $master 7 end]
    set inst [spare_cell $prefix ${kind}_[expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}] $master $place]
    dict incr kinds $kind
    if {$master eq $spare_flop} { set flop $inst; continue }
    if {$master eq $spare_buffer} { set buffer $inst; continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
  }
  set high [tie_net $prefix tiehi_0 sg13g2_tiehi [lindex $places end-2]]
  set low [tie_net $prefix tielo_0 sg13g2_tielo [lindex $places end-1]]
  if {[llength $inputs] > 2 * $spare_tie_loads} { error "spare group $prefix has [llength $inputs] inputs for two ties" }
  foreach iterm [lrange $inputs 0 [expr {$spare_tie_loads - 1}]] { $iterm connect $high }
  foreach iterm [lrange $inputs $spare_tie_loads end] { $iterm connect $low }
  if {$flop ne ""} {
    set held [tie_net $prefix tiehi_1 sg13g2_tiehi [lindex $places end]]
    [$flop findITerm D] connect $held
    [$flop findITerm RESET_B] connect [dict get $spare_resets $clock]
    if {$buffered} { [$buffer findITerm A] connect $held }
    [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
    lappend spare_flops $flop
  }
  puts $report [format "%-22s %-7s %9.1f %9.1f  %s" $prefix [expr {$clock eq "" ? "-" : $clock}] $x $y \
    [join [lmap {kind count} $kinds { string cat "$count $kind" }] ", "]]
}

# The new cells join the supplies before any of them is held, since a
# dont_touch cell's pins can no longer be connected.
global_connect

# HOLD
# Logic and ties are dont_touch from here on, so that no repair sizes or
# removes them, and so are the tie nets. The flops are held only after the
# clock tree, because the tree builder cannot move a dont_touch sink.
foreach inst $spare_insts {
  if {$inst in $spare_flops} continue
  $inst setDoNotTouch 1
}
foreach inst $spare_ties {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}

set counts [dict create]
set area 0.0
foreach inst $spare_insts {
  dict incr counts [[$inst getMaster] getName]
  set area [expr {$area + [master_area [[$inst getMaster] getName]]}]
}
set units [dict create]
foreach group $groups { dict incr units [lindex $group 0] }
puts $report ""
puts $report [format "spare groups %d (%s), %d with a flop, cells %d, area %.0f um2" [llength $groups] \
  [join [lmap {unit count} $units { string cat "$unit $count" }] ", "] [llength $spare_flops] [llength $spare_insts] $area]
puts $report "by kind: [join [lmap {master count} [lsort -stride 2 $counts] { string cat "$count $master" }] ", "]"
puts $report "lattice groups $lattice, added for reach $added, removed as redundant $removed"
close $report
puts [format "spare cells: %d groups, %d cells, %.0f um2" [llength $groups] [llength $spare_insts] $area]
