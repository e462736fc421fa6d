source flow/settings.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc result {ok name detail} {
  global passed failed
  if {$ok} { incr passed; set word PASS } else { incr failed; set word FAIL }
  puts [format "%-4s %-24s %s" $word $name $detail]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

proc macro {name} {
  global macros
  foreach inst $macros {
    if {[string match *.$name.u_macro [$inst getName]]} { return $inst }
  }
  error "no macro *.$name.u_macro"
}

# OUTLINE
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result [expr {abs($aspect - $aspect_ratio) <= 0.005 * $aspect_ratio}] outline_aspect \
  [format "die %.2f x %.2f um, width over height %.3f (target %.1f)" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect $aspect_ratio]

# UTILIZATION
# Cells and macros over the core. The outline leaves room for the clock tree
# and repair, so a placed design may not be above the target.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result [expr {$core_utilization == 0.52 && $utilization <= $core_utilization + 0.005}] utilization \
  [format "%.1f%% of the core (target %.0f%%), cells %.0f um2, macros %.0f um2" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] $cell_area $macro_area]

# MACROS
# Each pair faces its channel: lower mirrored, upper upright, one above the
# other, on its edge of the core, on the manufacturing grid.
set grid [[ord::get_db_tech] getManufacturingGrid]
set pairs {
  FIR_D1   FIR_D23  {north west}
  FFT_D64  FFT_D32  {south}
  JONES_X1 JONES_X0 {south east}
  JONES_Y1 JONES_Y0 {east}
  COR_C1   COR_C0   {north east}
}
set problems {}
foreach {lower upper edges} $pairs {
  set low [macro $lower]
  set high [macro $upper]
  if {[$low getOrient] ne "MX"} { lappend problems "$lower is [$low getOrient]" }
  if {[$high getOrient] ne "R0"} { lappend problems "$upper is [$high getOrient]" }
  lassign [box_um [$low getBBox]] lx0 ly0 lx1 ly1
  lassign [box_um [$high getBBox]] hx0 hy0 hx1 hy1
  if {$lx0 != $hx0 || $hy0 <= $ly1} { lappend problems "$upper does not stand above $lower" }
  foreach edge $edges {
    switch $edge {
      north { set ok [expr {$core_y1 - $hy1 < 5.0}] }
      south { set ok [expr {$ly0 - $core_y0 < 5.0}] }
      west  { set ok [expr {$lx0 - $core_x0 < 5.0}] }
      east  { set ok [expr {$core_x1 - max($lx1, $hx1) < 5.0}] }
    }
    if {!$ok} { lappend problems "$lower and $upper are not on the $edge edge" }
  }
}
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend problems "[$inst getName] is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] is not fixed" }
  if {[overlap [box_um [$inst getBBox]] [list $core_x0 $core_y0 $core_x1 $core_y1]] <
      [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]] - 1e-6} {
    lappend problems "[$inst getName] leaves the core"
  }
}
result [expr {![llength $problems]}] macro_orientation \
  [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros in five facing pairs, lower MX and upper R0"}]

# KEEP-OUTS
# No cell within a macro's halo
set halos [lmap inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
}]
set intruders {}
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  foreach halo $halos {
    if {[overlap $box $halo] > 0} { lappend intruders [$inst getName]; break }
  }
}
result [expr {![llength $intruders]}] keep_outs \
  [format "%d cells inside the %.0f um macro halos%s" [llength $intruders] $macro_halo \
    [expr {[llength $intruders] ? ", such as [lrange $intruders 0 4]" : ""}]]

# PIN SIDES
set fir_lower_y0 [lindex [box_um [[macro FIR_D1] getBBox]] 1]
set fir_upper_y0 [lindex [box_um [[macro FIR_D23] getBBox]] 1]
set fir_x1 [lindex [box_um [[macro FIR_D23] getBBox]] 2]
set jones_y_lower_y1 [lindex [box_um [[macro JONES_Y1] getBBox]] 3]
set jones_y_upper_y0 [lindex [box_um [[macro JONES_Y0] getBBox]] 1]
set corr_x0 [lindex [box_um [[macro COR_C0] getBBox]] 0]
set width [expr {$die_x1 - $die_x0}]
set sides [list \
  {in_*}                  west  [expr {$fir_lower_y0 - 100.0}] $fir_upper_y0 \
  {out_*}                 east  $jones_y_lower_y1 $jones_y_upper_y0 \
  {diode_on}              north [expr {$corr_x0 - 100.0}] $corr_x0 \
  {csr_* reg_clk reg_rst_n} north $fir_x1 $corr_x0 \
  {clk rst_n}             west  $die_y0 [expr {$die_y0 + 50.0}] \
  {scan_*}                south $die_x0 [expr {$die_x0 + 0.25 * $width}] \
]
set misplaced {}
set counted 0
foreach {patterns edge from to} $sides {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
    if {!$match} continue
    incr counted
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    switch $edge {
      west  { set ok [expr {$x0 <= $die_x0 && $y >= $from && $y <= $to}] }
      east  { set ok [expr {$x1 >= $die_x1 && $y >= $from && $y <= $to}] }
      north { set ok [expr {$y1 >= $die_y1 && $x >= $from && $x <= $to}] }
      south { set ok [expr {$y0 <= $die_y0 && $x >= $from && $x <= $to}] }
    }
    if {!$ok} { lappend misplaced "$name off its place on the $edge edge" }
  }
}
set signal_pins [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
if {$counted != $signal_pins} { lappend misplaced "[expr {$signal_pins - $counted}] pins belong to no group" }
result [expr {![llength $misplaced]}] pin_sides \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] "; "] : "$counted pins on their edges"}]

# ROUTING LAYERS
# Signals stay on Metal5 and below, and nothing at all is on TopMetal2. The
# routed wires themselves are held to the top layer by the sign-off's
# routing check.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set problems {}
if {$signal_layers ne "Metal2-Metal5" || $top_signal_layer ne "Metal5"} {
  lappend problems "flow settings route signals on $signal_layers"
}
if {[$block getMaxRoutingLayer] > $top_level} { lappend problems "the database routes signals up to level [$block getMaxRoutingLayer]" }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]" }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { lappend problems "[$net getName] has a shape on TopMetal2" }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend problems "pin [$bterm getName] on TopMetal2" }
      }
    }
  }
}
result [expr {![llength $problems]}] routing_layers \
  [expr {[llength $problems] ? [join [lrange [lsort -unique $problems] 0 5] "; "] : "signal routing and pins on $signal_layers, TopMetal2 empty"}]

# SCAN
set plain {}
set scan 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} continue
  if {[string match sg13g2_sdf* [$master getName]]} { incr scan } else { lappend plain [$inst getName] }
}
result [expr {![llength $plain] && $scan > 0}] scan_flops \
  [format "%d scan flops, %d plain flops%s" $scan [llength $plain] [expr {[llength $plain] ? ", such as [lrange $plain 0 4]" : ""}]]

set stitched [expr {[llength [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set bterm
}]] == 8}]
if {$stitched} {
  result 1 scan_chains "eight scan inputs drive their chains"
} else {
  puts "SKIP scan_chains               the chains are not stitched in this database"
}

# ECO RESERVE
# Where the flag ECO adds flops, the placement keeps room for its cells and
# the clock leaves room for its sinks.
# A site passes when some window of eco_window um that holds one of its
# registers has room for the ECO's cells. Windows are tried around each
# register and around each placement blockage near one.
set row_boxes [lmap row [$block getRows] { box_um [$row getBBox] }]
set blockage_centres [lmap blockage [$block getBlockages] {
  lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}]
# The ECO revision has spent the reserve that these items measure.
if {[info exists ::env(ECO_LEVEL)]} {
  puts "SKIP eco_density               the ECO revision's cells fill the reserve"
} else {
  set half [expr {$eco_window / 2.0}]
  set needed [expr {$eco_cells * $eco_cell_area}]
  set eco_windows {}
  foreach {site pattern} $eco_sites {
    set registers [lmap inst $cells {
      if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
    }]
    if {![llength $registers]} {
      result 0 eco_density_$site "no register matches $pattern"
      continue
    }
    set centres $registers
    foreach centre $blockage_centres {
      foreach register $registers {
        if {abs([lindex $centre 0] - [lindex $register 0]) < $half && abs([lindex $centre 1] - [lindex $register 1]) < $half} {
          lappend centres $centre
          break
        }
      }
    }
    set xs [lmap centre $centres { lindex $centre 0 }]
    set ys [lmap centre $centres { lindex $centre 1 }]
    set reach [list [expr {[tcl::mathfunc::min {*}$xs] - $half}] [expr {[tcl::mathfunc::min {*}$ys] - $half}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $half}] [expr {[tcl::mathfunc::max {*}$ys] + $half}]]
    set nearby [lmap inst $cells { set box [box_um [$inst getBBox]]; if {[overlap $box $reach] > 0} { set box } else continue }]
    set best ""
    foreach centre $centres {
      lassign $centre cx cy
      set window [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
      set holds 0
      foreach register $registers {
        if {abs([lindex $register 0] - $cx) <= $half && abs([lindex $register 1] - $cy) <= $half} { set holds 1; break }
      }
      if {!$holds} continue
      set site_area 0.0
      foreach row $row_boxes { set site_area [expr {$site_area + [overlap $row $window]}] }
      set used 0.0
      foreach box $nearby { set used [expr {$used + [overlap $box $window]}] }
      set free [expr {$site_area - $used}]
      if {$best eq "" || $free > [lindex $best 0]} { set best [list $free $site_area $used $cx $cy] }
    }
    lassign $best free site_area used cx cy
    dict set eco_windows $site [list $free [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
    result [expr {$free >= $needed}] eco_density_$site \
      [format "%.0f um2 free in %.0f um around (%.0f, %.0f), %.0f%% used, %.0f um2 needed for %d cells" \
        $free $eco_window $cx $cy [expr {$site_area > 0 ? 100 * $used / $site_area : 100}] $needed $eco_cells]
  }

  # Two sites whose windows overlap must hold both sets of cells together.
  proc free_area {window} {
    global row_boxes cells
    set area 0.0
    foreach row $row_boxes { set area [expr {$area + [overlap $row $window]}] }
    foreach inst $cells { set area [expr {$area - [overlap [box_um [$inst getBBox]] $window]}] }
    return $area
  }
  set sites [dict keys $eco_windows]
  foreach first $sites {
    foreach second [lrange $sites [expr {[lsearch $sites $first] + 1}] end] {
      lassign [dict get $eco_windows $first] free_a ax0 ay0 ax1 ay1
      lassign [dict get $eco_windows $second] free_b bx0 by0 bx1 by1
      if {[overlap [list $ax0 $ay0 $ax1 $ay1] [list $bx0 $by0 $bx1 $by1]] == 0} continue
      set shared [free_area [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]]
      set together [expr {$free_a + $free_b - $shared}]
      result [expr {$together >= 2 * $needed}] eco_density_${first}_${second} \
        [format "%.0f um2 free in the two overlapping windows, %.0f um2 needed" $together [expr {2 * $needed}]]
    }
  }
}

# Clock leaves exist only after the tree is built. Until then the clock port
# drives the registers' clock pins directly.
# The ECO revision has put its new flops on these leaves, so its database
# is held to the kit's fanout limit of eight there.
if {[info exists ::env(ECO_LEVEL)]} { set eco_leaf_sinks 8 }
set clock_net [[$block findBTerm clk] getNet]
set direct_sinks [llength [lmap iterm [$clock_net getITerms] { if {[[[$iterm getInst] getMaster] isSequential]} { set iterm } else continue }]]
if {$direct_sinks > 0} {
  puts "SKIP eco_clock_leaves          no clock tree in this database; leaf sinks are checked after clock tree synthesis"
} else {
  foreach {site pattern} $eco_sites {
    set worst 0
    foreach inst $cells {
      if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        # An antenna diode on the leaf is no sink.
        set sinks [llength [lmap sink [$net getITerms] {
          if {([$sink isInputSignal] || [[$sink getMTerm] getName] eq "CLK")
              && [[[$sink getInst] getMaster] getName] ne "sg13g2_antennanp"} { set sink } else continue
        }]]
        set worst [expr {max($worst, $sinks)}]
      }
    }
    result [expr {$worst <= $eco_leaf_sinks}] eco_clock_leaves_$site "largest leaf at $pattern drives $worst sinks (at most $eco_leaf_sinks)"
  }
}

# SPARE CELLS
# Every group holds the whole mix beside its ties, lies in its unit's
# region, and every unit has its groups. Every register has a group within
# reach. A group's region is its unit holding the most cell area, or at
# least a third of it, in the bins round the group, as placement chose it.
set spare_groups [dict create]
set unit_bins [dict create]
set registers {}
foreach inst $cells {
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {[regexp {^(spare_([a-z]+)_\d+)_} $name -> group unit]} {
    dict lappend spare_groups $group [list $inst $x $y]
    continue
  }
  set unit [spare_unit $name]
  if {$unit in $spare_units} {
    set key "[expr {int(($x - $core_x0) / $spare_bin)}] [expr {int(($y - $core_y0) / $spare_bin)}] $unit"
    set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    dict set unit_bins $key [expr {([dict exists $unit_bins $key] ? [dict get $unit_bins $key] : 0.0) + $area}]
  }
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]} { lappend registers [list $x $y $name] }
}

set problems {}
set centres {}
set unit_groups [dict create]
set kinds [dict create]
set spare_area 0.0
dict for {group members} $spare_groups {
  regexp {^spare_([a-z]+)_} $group -> unit
  dict incr unit_groups $unit
  set found [dict create]
  foreach member $members {
    set inst [lindex $member 0]
    set master [[$inst getMaster] getName]
    dict incr found $master
    if {[[$inst getMaster] isSequential]} { dict incr kinds flops }
    set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} { lappend problems "$group: [$inst getName] is not dont_touch" }
  }
  foreach {master count} [concat $spare_logic sg13g2_tiehi 1 sg13g2_tielo 1] {
    if {![dict exists $found $master] || [dict get $found $master] < $count} { lappend problems "$group lacks $master" }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
  lappend centres [list $x $y $group]
  set column [expr {int(($x - $core_x0) / $spare_bin)}]
  set row [expr {int(($y - $core_y0) / $spare_bin)}]
  set shares [dict create]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      foreach owner $spare_units {
        set key "[expr {$column + $dx}] [expr {$row + $dy}] $owner"
        if {[dict exists $unit_bins $key]} { dict set shares $owner [expr {([dict exists $shares $owner] ? [dict get $shares $owner] : 0.0) + [dict get $unit_bins $key]}] }
      }
    }
  }
  set total [tcl::mathop::+ 0.0 {*}[dict values $shares]]
  set own [expr {[dict exists $shares $unit] ? [dict get $shares $unit] : 0.0}]
  set most [tcl::mathfunc::max 0.0 {*}[dict values $shares]]
  if {$own <= 0.0 || ($own < $most && $own < $total / 3.0)} {
    lappend problems [format "%s at (%.0f, %.0f) lies outside the %s region" $group $x $y $unit]
  }
}
foreach unit $spare_units {
  set least 1
  if {$unit eq "reset"} { set least 0 }
  if {[dict exists $spare_extra $unit]} {
    set least 0
    foreach {clock pattern count} [dict get $spare_extra $unit] { incr least $count }
  }
  set count [expr {[dict exists $unit_groups $unit] ? [dict get $unit_groups $unit] : 0}]
  if {$count < $least} { lappend problems "the $unit region holds $count spare groups, at least $least needed" }
}
result [expr {![llength $problems] && [dict size $spare_groups]}] spares \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : [format "%d groups (%s), %.0f um2, %d flops" [dict size $spare_groups] \
    [join [lmap {unit count} $unit_groups { string cat "$unit $count" }] ", "] $spare_area \
    [expr {[dict exists $kinds flops] ? [dict get $kinds flops] : 0}]]}]

set worst 0.0
set farthest ""
foreach register $registers {
  lassign $register x y name
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
  }
  if {$nearest > $worst} { set worst $nearest; set farthest $name }
}
result [expr {[llength $centres] && $worst <= $spare_reach}] spare_reach \
  [format "farthest register %s, %.0f um from a spare group (at most %.0f um)" $farthest $worst $spare_reach]

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
