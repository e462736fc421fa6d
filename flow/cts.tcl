source flow/kit.tcl
source flow/settings.tcl
source scripts/loop_slack.tcl

read_kit_timing
read_db $flow_out/5_1_scan.odb
set_kit_rules
read_constraints constraints/rangpur_pfb.func.sdc
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The corners of a path from one place to another, first up or down and
# then across, or the other way round
proc corners {from to first} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {$first eq "vertical"} { return [list $from [list $x0 $y1] $to] }
  return [list $from [list $x1 $y0] $to]
}

proc path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] { set length [expr {$length + [distance $a $b]}] }
  return $length
}

# The point at a distance along a path
proc along {points length} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set step [distance $a $b]
    if {$length <= $step && $step > 0} {
      set share [expr {$length / $step}]
      return [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set length [expr {$length - $step}]
  }
  return [lindex $points end]
}

proc new_cell {master name place} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $place x y
  set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A row of clock buffers from a net along a path, the first at the start
# and the last at the end. Returns the net of the last one.
proc buffer_row {net points count name {master sg13g2_buf_16}} {
  set block [ord::get_db_block]
  set length [path_length $points]
  for {set index 0} {$index < $count} {incr index} {
    set place [along $points [expr {$count > 1 ? $index * $length / ($count - 1) : $length}]]
    set buffer [new_cell $master clkbuf_${name}_$index $place]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_${name}_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  return $net
}

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a short tree of their own, far ahead of the
# registers. Their clock pins leave the clock here and get their own branches
# once the register tree stands.
set macro_pins [lmap iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { set iterm } else continue
}]
foreach iterm $macro_pins { $iterm disconnect }

# TRUNK
# The clock enters at the southwest corner. A row of buffers carries it north
# along the west edge and then east to the middle of the sinks' spread, where
# the tree builder roots its tree. The FFT pair closes the south edge.
set trunk_step 600.0

set sinks [$clock_net getITerms]
set sink_x [lmap iterm $sinks { lindex [xy $iterm] 0 }]
set sink_y [lmap iterm $sinks { lindex [xy $iterm] 1 }]
set centre [list [expr {([tcl::mathfunc::min {*}$sink_x] + [tcl::mathfunc::max {*}$sink_x]) / 2.0}] \
  [expr {([tcl::mathfunc::min {*}$sink_y] + [tcl::mathfunc::max {*}$sink_y]) / 2.0}]]
set pin_box [[$block findBTerm clk] getBBox]
set pin [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]

set trunk_count [expr {int(ceil([distance $pin $centre] / $trunk_step)) + 1}]
set trunk_net [buffer_row $clock_net [corners $pin $centre vertical] $trunk_count trunk]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $trunk_net
}
puts [format "clock trunk: %d buffers over %.0f um to (%.0f, %.0f)" $trunk_count [distance $pin $centre] {*}$centre]

# CHANNELS
# The SRAMs block Metal2 to Metal4 and Metal5 runs east and west, so no wire
# crosses a macro northward. On so-5 the tree builder joined registers on
# both sides of the Jones macros, and the router took such nets round the
# column's end: clknet_5_23_0 ran 1,175 um for a span of 281 um, and the
# registers behind it were clocked up to 0.6 ns later than estimated. Each
# channel between two stacked macros therefore gets a tree of its own under
# a buffer at its open end. That buffer hangs on the main tree while the
# trees are built, and is then fed from the trunk's end by a row of its own.
set core [$block getCoreArea]
set macro_boxes [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
set channels {}
foreach lower $macro_boxes {
  set upper ""
  foreach box $macro_boxes {
    if {[$box yMin] < [$lower yMax]} continue
    set overlap [expr {min([$lower xMax], [$box xMax]) - max([$lower xMin], [$box xMin])}]
    if {$overlap < 0.8 * min([$lower getDX], [$box getDX])} continue
    if {$upper eq "" || [$box yMin] < [$upper yMin]} { set upper $box }
  }
  if {$upper eq "" || [$upper yMin] - [$lower yMax] < $min_channel * $dbu} continue
  lappend channels [lmap value [list [expr {max([$lower xMin], [$upper xMin])}] [$lower yMax] \
    [expr {min([$lower xMax], [$upper xMax])}] [$upper yMin]] { expr {$value / double($dbu)} }]
}

# CLOCK GATES IN CHANNELS
# A clock gate whose registers lie mostly inside a channel is the root of
# their tree, so it moves to the channel's mouth beside the mouth buffer and
# is fed by the same row. Left inside the channel, the tree builder hung it
# under the mouth's tree, and its registers came 0.4 ns later than the rest
# of the channel at the slow corner.
proc inside_box {iterm box} {
  lassign [xy $iterm] x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set gate_channel [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set registers [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  foreach channel $channels {
    set count [llength [lmap iterm $registers { if {[inside_box $iterm $channel]} { set iterm } else continue }]]
    if {2 * $count > [llength $registers]} { dict set gate_channel $inst $channel }
  }
}

# The mouth is the open end nearer the trunk's end.
set channel_sinks [dict create]
set channel_gates [dict create]
set mouths {}
set mouth_places {}
set channel_ends {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set west_open [expr {$x0 - [$core xMin] / double($dbu) >= $min_channel}]
  set east_open [expr {[$core xMax] / double($dbu) - $x1 >= $min_channel}]
  if {!$west_open && !$east_open} { error "the channel at ($x0, $y0) to ($x1, $y1) is closed at both ends" }
  set west [expr {$west_open && (!$east_open || abs([lindex $centre 0] - $x0) <= abs([lindex $centre 0] - $x1))}]
  lappend channel_ends [list $x0 $y0 $x1 $y1 [expr {$west ? $x0 - 30.0 : $x1 + 30.0}]]
  set inside [lmap iterm [$trunk_net getITerms] {
    if {![$iterm isInputSignal] || [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} continue
    if {![inside_box $iterm $channel]} continue
    set iterm
  }]
  if {![llength $inside]} continue
  set index [llength $mouths]
  set place [list [expr {$west ? $x0 - 30.0 : $x1 + 30.0}] [expr {($y0 + $y1) / 2.0}]]
  set mouth [new_cell sg13g2_buf_16 clkbuf_mouth_$index $place]
  lappend mouth_places $place
  set gates {}
  dict for {gate box} $gate_channel {
    if {$box ne $channel} continue
    lappend gates $gate
    $gate setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round(([lindex $place 1] + 6.0 * [llength $gates]) * $dbu)}]
  }
  dict set channel_gates $index $gates
  set net [odb::dbNet_create $block clknet_mouth_$index]
  $net setSigType CLOCK
  [$mouth findITerm X] connect $net
  [$mouth findITerm A] connect $trunk_net
  foreach iterm $inside {
    $iterm disconnect
    $iterm connect $net
  }
  lappend mouths $mouth
  dict set channel_sinks $mouth $inside
  puts [format "clock channel %d: (%.0f, %.0f) to (%.0f, %.0f), %d sinks and %d clock gates, mouth at the %s end" \
    $index $x0 $y0 $x1 $y1 [llength $inside] [llength $gates] [expr {$west ? "west" : "east"}]]
}
global_connect
detailed_placement

# TREE
# Each leaf drives at most eight sinks, the kit's fanout limit, which the tree
# builder's own choice of clustering ignores. No dummy loads are added.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { lappend gated_nets [[$inst findITerm GCLK] getNet] }
}
set register_clock_net [[$block findBTerm reg_clk] getNet]

# Given the trunk's end as its root, the tree builder finds no clock there to
# balance the gated trees against the others, and warns once for each sink.
# Those trees come out within 0.1 ns of the others all the same.
suppress_message CTS 179
clock_tree_synthesis -clk_nets [lmap net [list $trunk_net {*}[lmap mouth $mouths { [$mouth findITerm X] getNet }] {*}$gated_nets $register_clock_net] { $net getName }] \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 500 \
  -repair_clock_nets \
  -dont_use_dummy_load
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# CHANNEL FEEDS
# The tree builder moves each mouth to the middle of its channel, so it goes
# back to the open end, and the channel's clock gates go back beside it.
# They leave the leaves that the builder gave them and are fed by a row of
# buffers from the trunk's end, as few as the distance needs. The row turns
# where no leg of it runs north or south over a macro. A leaf left without
# loads goes, with any buffer above it that only fed it.
proc crosses {from to first} {
  global macro_boxes macro_halo
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $from x0 y0
  lassign $to x1 y1
  set x [expr {$first eq "vertical" ? $x0 : $x1}]
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  set count 0
  foreach box $macro_boxes {
    if {$x > [$box xMin] / double($dbu) - $macro_halo && $x < [$box xMax] / double($dbu) + $macro_halo
        && $high > [$box yMin] / double($dbu) && $low < [$box yMax] / double($dbu)} { incr count }
  }
  return $count
}

proc prune {net} {
  global trunk_net
  while {$net ne $trunk_net && [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

proc remove_row {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_${name}_* [$inst getName]]} {
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

proc detach {iterm} {
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL" && ![regexp {^clknet_(feed|chain|gate)_} [$old getName]]} { prune $old }
}

proc build_feed {index count} {
  global mouths channel_gates
  set roots [list [[lindex $mouths $index] findITerm A] {*}[lmap gate [dict get $channel_gates $index] { $gate findITerm CLK }]]
  foreach iterm $roots { detach $iterm }
  remove_row feed_$index
  set net [row_from_trunk [xy [lindex $roots 0]] $count feed_$index]
  foreach iterm $roots { $iterm connect $net }
  if {[llength $roots] > 8} { error "the feed of channel $index has [llength $roots] roots, over the fanout limit" }
}

# A chain of weak buffers at a root, between its channel's feed and the root
proc build_chain {name iterm feed count} {
  detach $iterm
  remove_row chain_$name
  set net $feed
  if {$count} {
    set place [xy $iterm]
    set net [buffer_row $feed [list $place $place] $count chain_$name sg13g2_buf_4]
  }
  $iterm connect $net
}

# A clock gate outside the channels hangs on a row of its own from the
# trunk's end.
proc build_gate_row {name iterm count} {
  detach $iterm
  remove_row gate_$name
  $iterm connect [row_from_trunk [xy $iterm] $count gate_$name sg13g2_buf_8]
}

# A row from the trunk's end turns where no leg of it runs north or south
# over a macro. To a channel's mouth or a place inside the channel it runs
# to the mouth and then along the channel. It starts at the trunk's end or
# on a net that the trunk's end feeds.
#
# Every wire that leaves a channel runs past the ends of its macros, so a
# row that reaches the mouth's height there is detoured by the router. In
# the release build of release 1.2 the Jones X row's net down the west end
# of the Jones macros was routed over 680 um for a span of 340 um, and it
# made the pair's lead at the slow corner 0.04 ns shorter than the estimate.
# A row to a channel therefore turns north or south halfway between its
# start and the mouth, where no macro is in the way.
proc row_from_trunk {end count name {master sg13g2_buf_16} {source ""}} {
  global trunk_net channel_ends
  if {$source eq ""} { set source $trunk_net }
  set start [xy [$source getFirstOutput]]
  lassign $start start_x start_y
  lassign $end x y
  foreach channel $channel_ends {
    lassign $channel x0 y0 x1 y1 mouth
    if {$x >= min($x0, $mouth) && $x <= max($x1, $mouth) && $y >= $y0 && $y <= $y1} {
      set middle [expr {($start_x + $mouth) / 2.0}]
      if {![crosses [list $middle $start_y] [list $middle $y] vertical]} {
        set points [list $start [list $middle $start_y] [list $middle $y]]
      } else {
        set points [lrange [clear_corners $start [list $mouth $y]] 0 end-1]
      }
      return [buffer_row $source [list {*}$points [list $mouth $y] $end] $count $name $master]
    }
  }
  return [buffer_row $source [clear_corners $start $end] $count $name $master]
}

proc clear_corners {start end} {
  set first [expr {[crosses $start $end vertical] <= [crosses $start $end horizontal] ? "vertical" : "horizontal"}]
  if {[crosses $start $end $first]} { puts "Warning: a clock row from ($start) to ($end) runs over a macro" }
  return [corners $start $end $first]
}

set dbu [$block getDbUnitsPerMicron]
foreach mouth $mouths place $mouth_places index [dict keys $channel_gates] {
  lassign $place x y
  $mouth setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set offset 0
  foreach gate [dict get $channel_gates $index] {
    $gate setLocation [expr {round($x * $dbu)}] [expr {round(($y + [incr offset 6]) * $dbu)}]
  }
}
set feed_step 400.0
set feeds [dict create]
foreach mouth $mouths {
  set index [dict size $feeds]
  dict set feeds $index [expr {int(ceil([distance [xy [$trunk_net getFirstOutput]] [xy [$mouth findITerm A]]] / $feed_step)) + 1}]
  build_feed $index [dict get $feeds $index]
}

# GATE ROOTS
# The tree builder hung the clock gates outside the channels on its leaves,
# so that their registers came 0.3 to 0.6 ns after the rest. Each gets a
# row of its own from the trunk's end instead. A gate's tree starts at one
# buffer beside the gate: the gates are the kit's weakest drive, and where
# that buffer stood in the middle of a channel the gate's own edge took
# up to 0.46 ns.
set free_gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} {
    set box [$inst getBBox]
    [[lindex $loads 0] getInst] setLocation [$box xMax] [$box yMin]
  }
  if {$inst ni [concat {*}[dict values $channel_gates]]} { lappend free_gates $inst }
}
set gate_rows [dict create]
foreach gate $free_gates {
  set index [dict size $gate_rows]
  dict set gate_rows $index [expr {int(ceil([distance [xy [$trunk_net getFirstOutput]] [xy [$gate findITerm CLK]]] / $feed_step)) + 1}]
  build_gate_row $index [$gate findITerm CLK] [dict get $gate_rows $index]
}
set main_roots [lmap iterm [$trunk_net getITerms] {
  if {![$iterm isInputSignal] || [regexp {^clkbuf_(feed|gate)_} [[$iterm getInst] getName]]} continue
  set iterm
}]

# LEAVES
# The clk tree runs from the port through buffers. The gated trees and the
# reg_clk tree start at their own nets. A leaf drives flops only.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets {*}[tree_nets [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  return $nets
}

proc loads {net} {
  return [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
}

proc leaf {net} {
  if {[$net getFirstOutput] eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL"} { return 0 }
  }
  return 1
}

set trees [list [tree_nets $clock_net] [tree_nets $register_clock_net]]
foreach net $gated_nets { lappend trees [tree_nets $net] }

# LEAF SINKS
# The tree builder leaves a few flops on nets that also drive buffers, where
# they see the clock early and with a slow edge. They move to the nearest
# leaf of their tree with room. Where the flag ECO adds flops, leaves keep
# room for two new sinks: a full leaf hands its sinks farthest from its
# buffer, other flops first, to the nearest leaf with room.
set eco_registers [dict create]
foreach {site pattern} $eco_sites {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} { dict set eco_registers $inst $site }
  }
}

proc eco_leaf {net} {
  global eco_registers
  foreach iterm [$net getITerms] {
    if {[dict exists $eco_registers [$iterm getInst]]} { return 1 }
  }
  return 0
}

proc move_to_leaf {sink leaves} {
  global eco_registers eco_leaf_sinks
  set eco_sink [dict exists $eco_registers [$sink getInst]]
  set best ""
  foreach net $leaves {
    if {$net eq [$sink getNet]} continue
    set limit [expr {$eco_sink || [eco_leaf $net] ? $eco_leaf_sinks : 8}]
    if {[loads $net] >= $limit} continue
    set reach [distance [xy $sink] [xy [$net getFirstOutput]]]
    if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $net] }
  }
  if {$best eq ""} { error "no clock leaf has room for [[$sink getInst] getName]" }
  $sink disconnect
  $sink connect [lindex $best 1]
}

set moved_early 0
foreach tree $trees {
  set leaves [lmap net $tree { if {[leaf $net]} { set net } else continue }]
  foreach net $tree {
    if {[leaf $net]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
        move_to_leaf $iterm $leaves
        incr moved_early
      }
    }
  }
}

set moved_eco 0
set leaves [lmap net [lindex $trees 0] { if {[leaf $net]} { set net } else continue }]
foreach inst [dict keys $eco_registers] {
  set net [[$inst findITerm CLK] getNet]
  while {[loads $net] > $eco_leaf_sinks} {
    set driver [xy [$net getFirstOutput]]
    set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set plain [lmap iterm $sinks { if {![dict exists $eco_registers [$iterm getInst]]} { set iterm } else continue }]
    if {[llength $plain]} { set sinks $plain }
    move_to_leaf [lindex [lsort -real -decreasing -index 0 [lmap iterm $sinks { list [distance [xy $iterm] $driver] $iterm }]] 0 1] $leaves
    incr moved_eco
  }
}
puts "leaf sinks: $moved_early moved off nets that drive buffers, $moved_eco moved from full leaves at ECO sites"

# STRAY SINKS
# A register placed in another channel than its leaf, or outside it, is
# reached only round the macros. In the first build of release 1.2 the
# leaf of u_jones.row_write_x[62]_reg stood in the Jones X channel and the
# register in the Jones Y channel, and its clock pin saw 272 ps at the
# typical corner. Such sinks get a leaf of their own beside them, fed from
# the net that feeds their old leaf, one leaf for each region.
proc region {point} {
  global channels
  lassign $point x y
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $index }
    incr index
  }
  return -1
}

set strays [dict create]
foreach tree $trees {
  foreach net $tree {
    if {![leaf $net]} continue
    set driver [$net getFirstOutput]
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set home [region [xy $driver]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [region [xy $iterm]] == $home} continue
      dict lappend strays [list $net [region [xy $iterm]]] $iterm
    }
  }
}
set stray_leaves 0
dict for {key sinks} $strays {
  set net [lindex $key 0]
  set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  for {set first 0} {$first < [llength $sinks]} {incr first 8} {
    set group [lrange $sinks $first [expr {$first + 7}]]
    set centre [list [expr {[tcl::mathop::+ {*}[lmap iterm $group { lindex [xy $iterm] 0 }]] / [llength $group]}] \
      [expr {[tcl::mathop::+ {*}[lmap iterm $group { lindex [xy $iterm] 1 }]] / [llength $group]}]]
    set buffer [new_cell sg13g2_buf_4 clkbuf_stray_[incr stray_leaves] $centre]
    [$buffer findITerm A] connect $parent
    set branch [odb::dbNet_create $block clknet_stray_$stray_leaves]
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  set name [$net getName]
  prune $net
  puts "clock net $name: [llength $sinks] sinks in region [lindex $key 1] moved to leaves of their own"
}
set trees [list [tree_nets $clock_net] [tree_nets $register_clock_net]]
foreach net $gated_nets { lappend trees [tree_nets $net] }

# BRANCH FANOUT
# The tree builder gave the root of the gated FFT delay tree sixteen
# buffers on run-7, against the kit's fanout limit of eight, which holds on
# clocks too. Such a net's loads are split by position into groups of eight
# or fewer, each behind a buffer of its own. Loads in different channels,
# or in a channel and outside it, never share a group: in the first build
# with spares a group's buffer stood above a FIR macro with one load below
# it, and its net crossed the macro.
set split_nets 0
proc split_loads {net} {
  global split_nets
  set block [ord::get_db_block]
  set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $sinks] <= 8} return
  set by_region [dict create]
  foreach iterm $sinks { dict lappend by_region [region [xy $iterm]] [list [lindex [xy $iterm] 0] $iterm] }
  set parts {}
  dict for {where entries} $by_region {
    set count [expr {int(ceil([llength $entries] / 8.0))}]
    set size [expr {int(ceil([llength $entries] / double($count)))}]
    set entries [lsort -real -index 0 $entries]
    for {set part 0} {$part < $count} {incr part} {
      lappend parts [lmap entry [lrange $entries [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] { lindex $entry 1 }]
    }
  }
  set groups [llength $parts]
  foreach members $parts {
    set centre [list [expr {[tcl::mathop::+ {*}[lmap iterm $members { lindex [xy $iterm] 0 }]] / [llength $members]}] \
      [expr {[tcl::mathop::+ {*}[lmap iterm $members { lindex [xy $iterm] 1 }]] / [llength $members]}]]
    set buffer [new_cell sg13g2_buf_16 clkbuf_split_[incr split_nets] $centre]
    [$buffer findITerm A] connect $net
    set branch [odb::dbNet_create $block clknet_split_$split_nets]
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  puts "clock net [$net getName]: [llength $sinks] loads split into $groups groups"
}

foreach tree $trees {
  foreach net $tree { split_loads $net }
}
set trees [list [tree_nets $clock_net] [tree_nets $register_clock_net]]
foreach net $gated_nets { lappend trees [tree_nets $net] }

# BUFFER SIZES
# The tree builder made every buffer the kit's largest, down to leaves that
# drive two flops, and in release 1.1 those buffers drew a quarter of the
# block's power. Each buffer of the built tree now takes the smallest size
# whose edge at its loads stays within the target at the slow corner. The
# trees are walked from the leaves up, so that each level sees the input
# pins of the level below, and the walk is repeated until no size changes,
# since a weaker driver also slows the edge into the level below it. The
# trunk, the channel mouths and the rows built later keep the largest size.
# Leaves at ECO sites keep it too, because the flag ECO adds sinks to them.
set leaf_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set branch_sizes {sg13g2_buf_8 sg13g2_buf_16}
set slew_target 0.100

proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

estimate_parasitics -placement
set leaf_masters [lmap name $leaf_sizes { [ord::get_db] findMaster $name }]
set branch_masters [lmap name $branch_sizes { [ord::get_db] findMaster $name }]
for {set pass 1} {$pass <= 4} {incr pass} {
  set changed 0
  foreach tree $trees {
    foreach net [lreverse $tree] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![string match clkbuf_* [$inst getName]] || [regexp {^clkbuf_(mouth|trunk|feed|gate|chain|delay)_} [$inst getName]]
          || [eco_leaf $net]} continue
      set before [[$inst getMaster] getName]
      foreach master [expr {[leaf $net] ? $leaf_masters : $branch_masters}] {
        $inst swapMaster $master
        if {[load_slew $net] <= $slew_target} break
      }
      if {[[$inst getMaster] getName] ne $before} { incr changed }
    }
  }
  puts "clock buffer sizes, pass $pass: $changed changed"
  if {!$changed} break
}
set size_counts [dict create]
foreach tree $trees {
  foreach net $tree {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} { dict incr size_counts [[[$driver getInst] getMaster] getName] }
  }
}
puts "clock buffer sizes: [join [lmap {master count} [lsort -stride 2 $size_counts] { string cat "$count $master" }] ", "]"

# CHANNEL BALANCE
# A branch is the main tree, the plain tree of a channel under its mouth, a
# clock gate in a channel, or a clock gate outside the channels with its
# own row. The latest branch at the slow corner, with the fewest buffers,
# sets the target for the mean register arrival. The main tree is delayed
# towards it by buffers between the trunk's end and its root, a gate
# outside the channels by buffers added to its row, and a channel's mouth
# and gates each by a chain of weak buffers between the feed and the root.
# Each keeps the count nearer the target. A branch's registers are found
# below its root through buffers and clock gates.
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      lappend sinks {*}[register_sinks [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
      lappend sinks {*}[register_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[$master findMTerm SCD] ne "NULL"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set register_pins [register_sinks $clock_net]
set in_branch [dict create]
set branch_pins [dict create]
set branch_roots [dict create]
foreach mouth $mouths index [dict keys $feeds] {
  set feed [[$mouth findITerm A] getNet]
  foreach root [list $mouth {*}[dict get $channel_gates $index]] {
    set iterm [expr {$root eq $mouth ? [$mouth findITerm A] : [$root findITerm CLK]}]
    set net [expr {$root eq $mouth ? [$mouth findITerm X] : [$root findITerm GCLK]}]
    set branch "c$index.[llength [dict keys $branch_roots c$index.*]]"
    dict set branch_roots $branch [list chain $iterm $feed]
    dict set branch_pins $branch [register_sinks [$net getNet]]
  }
}
foreach gate $free_gates index [dict keys $gate_rows] {
  dict set branch_roots g$index [list row [$gate findITerm CLK]]
  dict set branch_pins g$index [register_sinks [[$gate findITerm GCLK] getNet]]
}
dict for {branch pins} $branch_pins {
  if {![llength $pins]} { error "clock branch $branch has no registers" }
  foreach iterm $pins { dict set in_branch $iterm $branch }
}
dict set branch_pins main [lmap iterm $register_pins { if {[dict exists $in_branch $iterm]} continue; set iterm }]

proc late {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc mean_late {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap iterm $pins { late $iterm }]] / [llength $pins]}]
}

proc build_delay {count} {
  global trunk_net main_roots
  remove_row delay
  set net $trunk_net
  if {$count} {
    set place [xy [$trunk_net getFirstOutput]]
    set net [buffer_row $trunk_net [list $place $place] $count delay]
  }
  foreach iterm $main_roots {
    $iterm disconnect
    $iterm connect $net
  }
}

proc build_branch_row {branch count} {
  global branch_roots
  if {$branch eq "main"} { build_delay $count; return }
  lassign [dict get $branch_roots $branch] kind iterm feed
  if {$kind eq "chain"} {
    build_chain [string map {. _} $branch] $iterm $feed $count
  } else {
    build_gate_row [string range $branch 1 end] $iterm $count
  }
}

estimate_parasitics -placement
set counts [dict create main 0]
foreach branch [dict keys $branch_roots] {
  dict set counts $branch [expr {[string match g* $branch] ? [dict get $gate_rows [string range $branch 1 end]] : 0}]
}
set target [tcl::mathfunc::max {*}[lmap {branch pins} $branch_pins { mean_late $pins }]]
set previous [dict create]
set open [dict keys $counts]
while {[llength $open]} {
  set still_open {}
  foreach branch $open {
    set offset [expr {$target - [mean_late [dict get $branch_pins $branch]]}]
    set count [dict get $counts $branch]
    puts [format "clock branch %-4s %2d buffers, %.3f ns ahead of the target at the slow corner" $branch $count $offset]
    if {$offset > 0.0} {
      if {$count == 20} { error "clock branch $branch is still early with $count buffers" }
      dict set previous $branch $offset
      dict incr counts $branch
      build_branch_row $branch [dict get $counts $branch]
      lappend still_open $branch
    } elseif {[dict exists $previous $branch] && [dict get $previous $branch] < -$offset} {
      dict incr counts $branch -1
      build_branch_row $branch [dict get $counts $branch]
    }
  }
  set open $still_open
  estimate_parasitics -placement
}
puts [format "clock branches: target %.3f ns at the slow corner, %s" $target [join [lmap {branch count} $counts { string cat "$branch $count" }] ", "]]
set trees [list [tree_nets $clock_net] [tree_nets $register_clock_net]]
foreach net $gated_nets { lappend trees [tree_nets $net] }

# MACRO CLOCKS
# Each macro pair gets a branch of its own from the end of the trunk, a row
# of buffers to the middle of the pair's channel between the two macros'
# clock pins. The tree nets near the macros are either too late or too far
# away for the schedule. The clock report wants every macro 0.2 to 0.3 ns
# ahead of the mean register arrival at the fast corner, where the SRAM
# inputs need their hold margin, and at most 0.6 ns ahead at the slow
# corner. The lead grows about 2.3 times from the fast to the slow corner,
# as the register tree's insertion delay does, so the three bounds leave
# fast leads of 0.2 to about 0.26 ns, and each pair takes the row whose
# smallest margin to the three bounds is largest. A whole buffer moves the
# lead by 35 ps at the fast corner, so the last buffer of a row may be a
# weaker or a stronger one. Rows are tried from the fastest.
set branch_step 400.0
set macro_fast_window {0.2 0.3}
set macro_slow_limit 0.6

# The clock report holds every clock pin to 150 ps at every corner. A buf_4
# at the end of the FIR row gave the macros 202 ps at the slow corner on
# this stage's estimate and 150.4 ps once routed, so a weaker last buffer
# is taken only where the estimate keeps within that limit.
set macro_slew_limit 0.150
set last_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}

# The rows are of buf_8. With the register tree sized for its loads, rows of
# buf_16, whose delay is mostly wire, grew 2.25 times from the fast to the
# slow corner against the registers' 2.36, so a lead of 0.2 ns at the fast
# corner became 0.55 ns at the slow one and left no room between the bounds.
set macro_row_master sg13g2_buf_8

# A row hangs on the net that feeds its first buffer, once the trunk's end
# has been split. Its buffers along the path are set by the distance alone,
# one every 400 um, and a row with more buffers takes the others beside its
# last one in the channel. The rows of a pair then share their long wires,
# and what the route does to those wires holds for every row of the pair.
set path_buffers [dict create]

proc build_branch {pair count pins {last sg13g2_buf_8}} {
  global trunk_net macro_row_master path_buffers
  set block [ord::get_db_block]
  set first [$block findInst clkbuf_macro_${pair}_0]
  set source [expr {$first eq "NULL" ? $trunk_net : [[$first findITerm A] getNet]}]
  foreach iterm $pins { $iterm disconnect }
  remove_row macro_$pair
  set channel [list [expr {[tcl::mathop::+ {*}[lmap iterm $pins { lindex [xy $iterm] 0 }]] / [llength $pins]}] \
    [expr {[tcl::mathop::+ {*}[lmap iterm $pins { lindex [xy $iterm] 1 }]] / [llength $pins]}]]
  set along $count
  if {[dict exists $path_buffers $pair]} { set along [expr {min($count, [dict get $path_buffers $pair])}] }
  set net [row_from_trunk $channel $along macro_$pair $macro_row_master $source]
  if {$count > $along} { set net [buffer_row $net [list $channel $channel] [expr {$count - $along}] macro_${pair}_end $macro_row_master] }
  if {$last ne $macro_row_master} { [[$net getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster $last] }
  foreach iterm $pins { $iterm connect $net }
  return [distance [xy [$source getFirstOutput]] $channel]
}

# The leads are read as the clock report reads them: at each corner on its
# own, each clock pin's arrival midway between early and late, against the
# mean of the registers' arrivals. The early arrival at the fast corner and
# the late one at the slow corner, which this stage read before, carry the
# constraints' derates of 0.95 and 1.05, so the lead at the slow corner read
# about 10% larger against the one at the fast corner than in the report.
proc arrival_at {iterm scene} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no rising edge of clk at [get_full_name $pin]" }
  return [expr {($early + $late) / 2.0}]
}

# The smallest and largest lead of each pair's clock pins at each corner
proc pair_leads {} {
  global pairs register_pins
  set leads [dict create]
  foreach scene {fast slow} {
    set mean [expr {[tcl::mathop::+ {*}[lmap iterm $register_pins { arrival_at $iterm $scene }]] / [llength $register_pins]}]
    dict for {pair pins} $pairs {
      set times [lmap iterm $pins { expr {$mean - [arrival_at $iterm $scene]} }]
      dict set leads $pair $scene [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  return $leads
}

proc lead_margin {leads} {
  global macro_fast_window macro_slow_limit
  lassign $macro_fast_window lowest highest
  lassign [dict get $leads fast] fast_early fast_late
  lassign [dict get $leads slow] slow_early slow_late
  return [tcl::mathfunc::min [expr {$fast_early - $lowest}] [expr {$highest - $fast_late}] \
    [expr {$macro_slow_limit - $slow_late}] $slow_early]
}

proc format_leads {leads} {
  return [format "fast %.3f to %.3f ns, slow %.3f to %.3f ns" {*}[dict get $leads fast] {*}[dict get $leads slow]]
}

proc macro_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap iterm $pins { get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max }]]
}

set pairs [dict create]
foreach iterm $macro_pins {
  dict lappend pairs [regsub {\d+$} [lindex [split [[$iterm getInst] getName] .] 1] ""] $iterm
}

# Candidate rows of each pair in order of delay: a count of buffers and the
# master of the last one
set candidates [dict create]
dict for {pair pins} $pairs {
  set fewest [expr {int(ceil([build_branch $pair 1 $pins] / $branch_step)) + 1}]
  dict set path_buffers $pair $fewest
  set rows {}
  for {set count $fewest} {$count < 20} {incr count} {
    foreach master $last_buffers { lappend rows [list $count $master] }
  }
  dict set candidates $pair $rows
}

# TRUNK END
# The feeds, the main tree's delay row and the macro branches all start at
# the trunk's end, more loads than the kit's fanout limit allows. Splitting
# them adds the same buffer to every branch. The split comes before the
# rows are judged, so that they are judged on the tree as it stays, and
# after each row has its first buffer at the trunk's end, where the split
# buffers are placed among their loads.
dict for {pair pins} $pairs {
  lassign [lindex [dict get $candidates $pair] 0] count master
  build_branch $pair $count $pins $master
}
split_loads $trunk_net

# Each pair's rows with the leads that the estimate gives them
set tried [dict create]
set next [dict create]
dict for {pair pins} $pairs { dict set next $pair 0 }
set open [dict keys $pairs]
lassign $macro_fast_window lowest highest
while {[llength $open]} {
  foreach pair $open {
    lassign [lindex [dict get $candidates $pair] [dict get $next $pair]] count master
    build_branch $pair $count [dict get $pairs $pair] $master
  }
  estimate_parasitics -placement
  set leads [pair_leads]
  set still_open {}
  foreach pair $open {
    set row [lindex [dict get $candidates $pair] [dict get $next $pair]]
    set slew [macro_slew [dict get $pairs $pair]]
    set margin [expr {$slew > $macro_slew_limit ? -1.0 : [lead_margin [dict get $leads $pair]]}]
    puts [format "%-8s %2d buffers, last %-13s %s, slew %.0f ps, margin %6.3f ns" \
      $pair {*}$row [format_leads [dict get $leads $pair]] [expr {1000 * $slew}] $margin]
    dict lappend tried $pair [list $row [dict get $leads $pair] $slew]
    if {[lindex [dict get $leads $pair fast] 0] >= $lowest - 0.05} {
      if {[dict get $next $pair] + 1 == [llength [dict get $candidates $pair]]} { error "the clock branch to $pair is still early with 20 buffers" }
      dict incr next $pair
      lappend still_open $pair
    }
  }
  set open $still_open
}

# The row with the widest margin among rows with their leads. Of rows with
# the same margin to the picosecond, the sharper edge wins.
proc best_row {entries} {
  global macro_slew_limit
  set scored {}
  foreach entry $entries {
    lassign $entry row leads slew
    set margin [expr {$slew > $macro_slew_limit ? -1.0 : [lead_margin $leads]}]
    lappend scored [list [expr {round(1000 * $margin) / 1000.0}] $slew $row]
  }
  return [lindex [lsort -real -decreasing -index 0 [lsort -real -increasing -index 1 $scored]] 0]
}

set chosen [dict create]
dict for {pair pins} $pairs {
  set best [best_row [dict get $tried $pair]]
  lassign [lindex $best 2] count master
  build_branch $pair $count $pins $master
  dict set chosen $pair [lindex $best 2]
}

# MACRO LEADS ON THE GLOBAL ROUTE
# The placement estimate cannot see the router's detours. In the release
# build of release 1.2 the Jones X pair's lead at the slow corner read
# 0.641 ns on this stage's estimate and 0.600 ns once routed, and the other
# pairs read 0.017 to 0.055 ns more once routed. The design is therefore
# routed globally with the global-route stage's settings, and each pair's
# leads are read again on those routes. Every other row of the pair is
# moved by the difference between the route and the estimate of the chosen
# row, which holds because the rows share their long wires. A row that
# changes is routed again, and a row once routed keeps its routed leads.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 100
estimate_parasitics -global_routing
set routed_leads [dict create]

# Routing a row again moves the other rows' leads by a few picoseconds, so a
# row changes only for a wider margin than that.
set reroute_gain 0.005
for {set round 1} {$round <= 5} {incr round} {
  set leads [pair_leads]
  set changed {}
  dict for {pair row} $chosen {
    dict set routed_leads $pair $row [dict get $leads $pair]
    set estimate [lindex [lsearch -exact -inline -index 0 [dict get $tried $pair] $row] 1]
    set shift [dict create]
    foreach scene {fast slow} {
      dict set shift $scene [lmap routed [dict get $leads $pair $scene] value [dict get $estimate $scene] { expr {$routed - $value} }]
    }
    puts [format "%-8s %2d buffers, last %-13s on the global route: %s, margin %6.3f ns" $pair {*}$row \
      [format_leads [dict get $leads $pair]] [lead_margin [dict get $leads $pair]]]
    set entries {}
    foreach entry [dict get $tried $pair] {
      lassign $entry candidate candidate_leads slew
      if {[dict exists $routed_leads $pair $candidate]} {
        set candidate_leads [dict get $routed_leads $pair $candidate]
      } else {
        foreach scene {fast slow} {
          dict set candidate_leads $scene [lmap value [dict get $candidate_leads $scene] step [dict get $shift $scene] { expr {$value + $step} }]
        }
      }
      lappend entries [list $candidate $candidate_leads $slew]
    }
    set best [best_row $entries]
    if {[lindex $best 2] ne $row && [lindex $best 0] > [lead_margin [dict get $leads $pair]] + $reroute_gain} {
      lappend changed $pair [lindex $best 2]
    }
  }
  if {![llength $changed] || $round == 5} break
  global_route -start_incremental -allow_congestion
  foreach {pair row} $changed {
    lassign $row count master
    build_branch $pair $count [dict get $pairs $pair] $master
    dict set chosen $pair $row
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
dict for {pair row} $chosen {
  set margin [lead_margin [dict get $routed_leads $pair $row]]
  if {$margin < 0} { puts [format "Warning: the clock branch to %s misses a bound by %.3f ns on the global route" $pair [expr {-$margin}]] }
}
puts "macro clock branches: [join [lmap {pair row} $chosen { string cat "$pair [lindex $row 0] ([lindex $row 1] last)" }] ", "]"
set trees [list [tree_nets $clock_net] [tree_nets $register_clock_net]]
foreach net $gated_nets { lappend trees [tree_nets $net] }

# TIMING WITH THE TREE
# Port budgets follow the mean register arrival, so the constraints are read
# again now that the tree is complete.
global_connect
detailed_placement
set ::clock_tree_built 1
read_constraints constraints/rangpur_pfb.func.sdc
check_constrained $flow_out/reports/5_cts_unconstrained.txt
estimate_parasitics -placement

# The slew and capacitance repair after the tree crashed OpenROAD in
# repair_design on one placement (signal 11), so this stage repairs only
# timing and the global-route stage repairs the data nets.

# SPARE FLOPS
# The spare flops are leaf sinks of their domain's ungated tree now, and
# from here on they are dont_touch like the other spare cells, so that no
# repair sizes or removes them.
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set bterms [$net getBTerms]
  if {![llength $bterms] || [[lindex $bterms 0] getName] ni {clk reg_clk}} {
    error "spare flop [$inst getName] is not on the ungated tree of clk or reg_clk"
  }
  $inst setDoNotTouch 1
  incr spare_flops
}
puts "spare flops held after the tree: $spare_flops"

# REPAIR
# The functional constraints hold scan enable low, which hides the shift
# paths from flop to flop through the scan inputs. It is freed for the hold
# repair, so that those paths get it too, and held low again afterwards. The
# clocks and their tree are the same in both modes.
set setup_margin 0.1
set hold_margin 0.03
repair_timing -setup -setup_margin $setup_margin
set cells_before_hold [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

global_connect
detailed_placement
check_placement -verbose -report_file_name $flow_out/reports/5_cts_legality.txt

write_db $flow_out/5_cts.odb

# REPORTS
estimate_parasitics -placement
set report [open $flow_out/reports/5_cts.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s setup WNS %7.3f ns, TNS %9.3f ns, hold WNS %7.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
puts $report "hold buffers $hold_buffers"
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $flow_out/reports/5_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $flow_out/reports/5_cts_hold_paths.txt

record_loop_slack 5_cts $flow_out/reports/loop_slack.tsv $flow_out/hash/1_synth
