source flow/kit.tcl
source flow/settings.tcl
package require json

# METAL_STEP names the session: patch, route or finish. The router runs in
# a session of its own read from DEF, since it crashes on held nets made
# special in a session read from the .odb.
set step $::env(METAL_STEP)
set start_file $::env(METAL_START)
set threads $::env(METAL_THREADS)
set patched_def $flow_out/metal_patched.def
set routed_def $flow_out/metal_routed.def
set spliced_def $flow_out/metal_spliced.def
set nets_file $flow_out/metal_nets.txt
set report $flow_out/reports/metal.txt

# The layers that the revision may change, and the router's top layer
set plan_layers {Metal1 Metal2 Metal3 Via1 Via2}
set route_top_layer Metal3
if {[info exists ::env(METAL_TOP_LAYER)]} { set route_top_layer $::env(METAL_TOP_LAYER) }

proc note {text} {
  global report
  set file [open $report a]
  puts $file $text
  close $file
  puts $text
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  return $lines
}

proc read_patch {} {
  set file [open $::env(METAL_PATCH)]
  set patch [json::json2dict [read $file]]
  close $file
  return $patch
}

# The patch names nets and instances as odb prints them. A name written with
# plain brackets is tried with odb's escapes too.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_net {block name} {
  foreach candidate [list $name [db_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  return NULL
}

proc find_inst {block name} {
  foreach candidate [list $name [db_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  return NULL
}

source flow/shapes.tcl

proc root_of {array_name i} {
  upvar $array_name parent
  while {$parent($i) != $i} { set parent($i) $parent($parent($i)); set i $parent($i) }
  return $i
}

file mkdir $flow_out/reports

# PATCH
if {$step eq "patch"} {
  file delete $report
  read_db $start_file
  set block [ord::get_db_block]
  set patch [read_patch]
  if {[dict exists $patch start]} {
    set named [dict get $patch start]
    if {![file exists $named]} { error "the patch was computed on $named, which does not exist" }
    if {[lindex [exec sha256sum $named] 0] ne [lindex [exec sha256sum $start_file] 0]} {
      error "the patch was computed on $named, which differs from $start_file"
    }
  }

  foreach name [dict get $patch new_nets] {
    if {[find_net $block $name] ne "NULL"} { error "new net $name exists already" }
    odb::dbNet_create $block $name
  }

  # The base holds the spares and their tie nets dont_touch. The patch's
  # cells and nets are freed for the moves and held again afterwards.
  set freed {}
  foreach entry [dict get $patch connections] {
    set inst [find_inst $block [dict get $entry inst]]
    if {$inst eq "NULL" || ![$inst isDoNotTouch]} continue
    $inst setDoNotTouch 0
    lappend freed $inst
  }
  foreach entry [dict get $patch connections] {
    set inst [find_inst $block [dict get $entry inst]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [dict get $entry pin]]
    if {$iterm eq "NULL"} continue
    foreach net [list [$iterm getNet] [expr {[dict get $entry net] ni {"" null} ? [find_net $block [dict get $entry net]] : "NULL"}]] {
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend freed $net
      }
    }
  }

  # Every pin that the patch moves changes the pin set of its old and new net.
  set changed [dict create]
  set added [dict create]
  set cut_pins [dict create]
  foreach entry [dict get $patch connections] {
    set inst [find_inst $block [dict get $entry inst]]
    if {$inst eq "NULL"} { error "the patch connects [dict get $entry inst], which the database lacks" }
    set iterm [$inst findITerm [dict get $entry pin]]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin [dict get $entry pin]" }
    set target NULL
    if {[dict get $entry net] ni {"" null}} {
      set target [find_net $block [dict get $entry net]]
      if {$target eq "NULL"} { error "the patch names net [dict get $entry net], which the database lacks" }
    }
    set old [$iterm getNet]
    if {$old eq $target} continue
    if {$old ne "NULL"} {
      if {[$old getSigType] in {POWER GROUND}} { error "the patch moves the supply pin [$inst getName]/[dict get $entry pin]" }
      set pins [expr {[dict exists $added $old] ? [dict get $added $old] : {}}]
      if {$iterm in $pins} {
        dict set added $old [lsearch -all -inline -not -exact $pins $iterm]
      } else {
        dict lappend cut_pins $old {*}[pin_boxes $iterm]
      }
      $iterm disconnect
      dict set changed $old 1
    }
    if {$target ne "NULL"} {
      $iterm connect $target
      dict lappend added $target $iterm
      dict set changed $target 1
    }
  }

  foreach object $freed {
    if {[string match *dbNet* $object] && ![llength [$object getITerms]]} continue
    $object setDoNotTouch 1
  }

  if {[dict exists $patch renames]} {
    foreach entry [dict get $patch renames] {
      set inst [find_inst $block [dict get $entry inst]]
      if {$inst eq "NULL"} { error "the patch renames [dict get $entry inst], which the database lacks" }
      if {[find_inst $block [dict get $entry name]] ne "NULL"} { error "instance [dict get $entry name] exists already" }
      $inst rename [dict get $entry name]
    }
  }
  # DEF carries no dont_touch, so the finish sets it again from this list.
  set file [open $flow_out/metal_dont_touch.txt w]
  foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { puts $file [list inst [$inst getName]] } }
  foreach net [$block getNets] { if {[$net isDoNotTouch]} { puts $file [list net [$net getName]] } }
  close $file


  # A net left without pins goes. A net whose wire reaches a layer above the
  # plan keeps its wire, so that those layers stay as they are, and the
  # route step adds a branch to its new pins. Every other changed net loses
  # its wire and is routed again.
  set file [open $nets_file w]
  set removed 0
  set kept [dict create]
  foreach net [dict keys $changed] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      incr removed
      continue
    }
    set wire [$net getWire]
    set above [lmap layer [dict keys [net_shapes $net]] { if {$layer in $plan_layers} continue; set layer }]
    if {$wire eq "NULL" || ![llength $above]} {
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts $file [list [$net getName] route]
      continue
    }
    set pins [expr {[dict exists $added $net] ? [dict get $added $net] : {}}]
    puts $file [list [$net getName] keep [lmap iterm $pins { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    set anchors {}
    foreach iterm [$net getITerms] {
      if {$iterm ni $pins} { lappend anchors {*}[pin_boxes $iterm] }
    }
    set cuts [expr {[dict exists $cut_pins $net] ? [dict get $cut_pins $net] : {}}]
    dict set kept [string map {\\ {}} [$net getName]] [list $cuts $anchors]
  }
  close $file

  write_def $patched_def

  # Pruning
  # A kept net loses the wiring that led only to the pins that left it: the
  # vias and Metal1 shapes on those pins, then every shape on the planned
  # layers that is left dangling and touches no pin of the net. Pruning
  # stops at a layer above the plan, so a stub may stay there.
  # The DEF writer puts each segment, via and patch of a wire on a line of
  # its own, and the lines are pruned there.
  proc wire_objects {lines} {
    set tech [ord::get_db_tech]
    set objects {}
    foreach line $lines {
      set boxes {}
      if {[regexp {^\s+(?:NEW|\+ ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx0 dy0 dx1 dy1]} {
        lappend boxes [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      } elseif {[regexp {^\s+(?:NEW|\+ ROUTED) (\S+) \( (-?\d+) (-?\d+) \) (\S+)( ;)?$} $line -> layer x y via]} {
        set via_object [$tech findVia $via]
        if {$via_object eq "NULL"} { set via_object [[ord::get_db_block] findVia $via] }
        if {$via_object eq "NULL"} { error "unknown via $via" }
        set boxes [via_boxes $via_object $x $y]
      } elseif {[regexp {^\s+(?:NEW|\+ ROUTED) (\S+) \( (-?\d+) (-?\d+)(?: (-?\d+))? \) \( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)( (\S+))?( ;)?$} $line -> layer x0 y0 e0 x1 y1 e1 - via]} {
        if {$x1 eq "*"} { set x1 $x0 }
        if {$y1 eq "*"} { set y1 $y0 }
        set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
        if {$e0 eq ""} { set e0 $half }
        if {$e1 eq ""} { set e1 $half }
        lassign [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] bx0 by0 bx1 by1
        if {$x0 == $x1} {
          lappend boxes [list $layer [expr {$bx0 - $half}] [expr {$by0 - max($e0, $e1)}] [expr {$bx1 + $half}] [expr {$by1 + max($e0, $e1)}]]
        } else {
          lappend boxes [list $layer [expr {$bx0 - max($e0, $e1)}] [expr {$by0 - $half}] [expr {$bx1 + max($e0, $e1)}] [expr {$by1 + $half}]]
        }
        if {$via ne ""} {
          set via_object [$tech findVia $via]
          if {$via_object eq "NULL"} { set via_object [[ord::get_db_block] findVia $via] }
          lappend boxes {*}[via_boxes $via_object $x1 $y1]
        }
      } else {
        set boxes none
      }
      lappend objects $boxes
    }
    return $objects
  }

  # A segment that runs through one of the net's vias on its own layer is
  # split there, so that the part toward a cut pin can go alone. Segments
  # above the plan are never pruned, and stay whole so that their layers
  # compare equal.
  proc split_at_vias {lines} {
    global plan_layers
    set above {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal5 Metal5 TopMetal1 TopMetal1 TopMetal2}
    set vias {}
    foreach line $lines {
      if {[regexp {^\s+(?:NEW|\+ ROUTED) (\S+) \( (-?\d+) (-?\d+) \) (Via\S+)( ;)?$} $line -> layer x y via]} {
        lappend vias [list $x $y $layer [dict get $above $layer]]
      }
    }
    set result {}
    foreach line $lines {
      if {![regexp {^(\s+(?:NEW|\+ ROUTED)) (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)( ;)?$} $line -> lead layer x0 y0 x1 y1 end]} {
        lappend result $line
        continue
      }
      if {$x1 eq "*"} { set x1 $x0 }
      if {$y1 eq "*"} { set y1 $y0 }
      set cuts {}
      foreach via $vias {
        lassign $via x y bottom top
        if {$layer ni $plan_layers || $layer ni [list $bottom $top]} continue
        if {$x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1)} { lappend cuts $y }
        if {$y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1)} { lappend cuts $x }
      }
      if {![llength $cuts]} {
        lappend result $line
        continue
      }
      set vertical [expr {$x0 == $x1}]
      set points [lsort -integer -unique [concat [expr {$vertical ? [list $y0 $y1] : [list $x0 $x1]}] $cuts]]
      set pieces [expr {[llength $points] - 1}]
      for {set i 0} {$i < $pieces} {incr i} {
        set a [lindex $points $i]
        set b [lindex $points [expr {$i + 1}]]
        set text [expr {$vertical ? "( $x0 $a ) ( * $b )" : "( $a $y0 ) ( $b * )"}]
        set prefix [expr {$i == 0 ? $lead : "      NEW"}]
        lappend result "$prefix $layer $text[expr {$i == $pieces - 1 ? $end : {}}]"
      }
    }
    return $result
  }

  proc touches {boxes others} {
    foreach box $boxes {
      lassign $box layer ax0 ay0 ax1 ay1
      foreach other $others {
        lassign $other layer_b bx0 by0 bx1 by1
        if {$layer eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} { return 1 }
      }
    }
    return 0
  }

  # A shape is dangling when its neighbours meet it at one end only: one end
  # of a segment, one metal of a via, and for a patch none at all. Patches
  # count as nobody's neighbour.
  proc dangling {objects kinds gone i} {
    set boxes [lindex $objects $i]
    set kind [lindex $kinds $i]
    set groups [dict create]
    set count [llength $objects]
    for {set j 0} {$j < $count} {incr j} {
      if {$j == $i || [dict exists $gone $j] || [lindex $objects $j] eq "none" || [lindex $kinds $j] eq "patch"} continue
      foreach box $boxes {
        if {![touches [list $box] [lindex $objects $j]]} continue
        lassign $box layer x0 y0 x1 y1
        if {$kind eq "segment"} {
          set width [expr {min($x1 - $x0, $y1 - $y0)}]
          set near_low 0
          set near_high 0
          foreach other [lindex $objects $j] {
            lassign $other other_layer bx0 by0 bx1 by1
            if {$other_layer ne $layer} continue
            if {$x1 - $x0 > $y1 - $y0} {
              if {$bx0 <= $x0 + $width} { set near_low 1 }
              if {$bx1 >= $x1 - $width} { set near_high 1 }
            } else {
              if {$by0 <= $y0 + $width} { set near_low 1 }
              if {$by1 >= $y1 - $width} { set near_high 1 }
            }
          }
          if {$near_low && !$near_high} { dict set groups low 1 } elseif {$near_high && !$near_low} { dict set groups high 1 } else { dict set groups middle 1 }
        } else {
          dict set groups $layer 1
        }
      }
    }
    if {$kind eq "patch"} { return [expr {![dict size $groups]}] }
    if {$kind eq "via"} {
      set metals [lmap layer [dict keys $groups] { if {[string match Via* $layer]} continue; set layer }]
      return [expr {[llength $metals] <= 1}]
    }
    return [expr {[dict size $groups] <= 1 && ![dict exists $groups middle]}]
  }

  proc prune {lines cuts anchors plan_layers} {
    set objects [wire_objects $lines]
    set kinds [lmap line $lines {
      expr {[string match "*RECT*" $line] ? "patch" : [regexp {\) (Via\S+)( ;)?$} $line] && ![regexp {\) \( } $line] ? "via" : "segment"}
    }]
    set count [llength $objects]
    set gone [dict create]
    set queue {}
    for {set i 0} {$i < $count} {incr i} {
      set boxes [lindex $objects $i]
      if {$boxes eq "none"} continue
      if {[touches $boxes $cuts]} { dict set gone $i 1; lappend queue $i }
    }
    while {[llength $queue]} {
      set queue [lassign $queue current]
      for {set i 0} {$i < $count} {incr i} {
        if {[dict exists $gone $i]} continue
        set boxes [lindex $objects $i]
        if {$boxes eq "none" || ![touches $boxes [lindex $objects $current]]} continue
        if {[touches $boxes $anchors]} continue
        if {[llength [lmap box $boxes { if {[lindex $box 0] in $plan_layers} continue; set box }]]} continue
        if {[dangling $objects $kinds $gone $i]} { dict set gone $i 1; lappend queue $i }
      }
    }
    return [dict keys $gone]
  }

  set file [open $patched_def]
  set lines [split [read $file] "\n"]
  close $file
  set file [open $patched_def w]
  set pruned 0
  set entry {}
  set name ""
  set in_nets 0
  foreach line $lines {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    if {$in_nets && [regexp {^    - (\S+)} $line -> entry_name]} { set name [string map {\\ {}} $entry_name]; set entry {} }
    if {!$in_nets || ![dict exists $kept $name] || ![llength [lindex [dict get $kept $name] 0]]} {
      puts $file $line
      continue
    }
    lappend entry $line
    if {![string match "*;" [string trimright $line]]} continue
    lassign [dict get $kept $name] cuts anchors
    set entry [split_at_vias $entry]
    set gone [prune $entry $cuts $anchors $plan_layers]

    # A Via3 that stays keeps a stub of the Metal3 segment that the pruning
    # took from it, since its bare pad would break the Metal3 minimum area.
    set via3s {}
    set index 0
    foreach entry_line $entry {
      if {$index ni $gone && [regexp {^\s+(?:NEW|\+ ROUTED) Metal3 \( (-?\d+) (-?\d+) \) Via3\S*( ;)?$} $entry_line -> x y]} {
        lappend via3s [list $x $y]
      }
      incr index
    }
    set stubs [dict create]
    set index 0
    foreach entry_line $entry {
      if {$index in $gone && [regexp {^(\s+(?:NEW|\+ ROUTED)) Metal3 \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)( ;)?$} $entry_line -> lead x0 y0 x1 y1 end]} {
        if {$x1 eq "*"} { set x1 $x0 }
        if {$y1 eq "*"} { set y1 $y0 }
        foreach point [list [list $x0 $y0 $x1 $y1] [list $x1 $y1 $x0 $y0]] {
          lassign $point ax ay bx by
          if {[list $ax $ay] ni $via3s} continue
          set length [expr {min(620, abs($bx - $ax) + abs($by - $ay))}]
          set ex [expr {$ax + ($bx > $ax ? $length : ($bx < $ax ? -$length : 0))}]
          set ey [expr {$ay + ($by > $ay ? $length : ($by < $ay ? -$length : 0))}]
          set text [expr {$ax == $ex ? "( $ax $ay ) ( * $ey )" : "( $ax $ay ) ( $ex * )"}]
          dict set stubs $index "$lead Metal3 $text$end"
          break
        }
      }
      incr index
    }

    set promote 0
    set index 0
    foreach entry_line $entry {
      if {[dict exists $stubs $index]} {
        set stub [dict get $stubs $index]
        if {$promote && [regsub {^      NEW } $stub {      + ROUTED } stub]} { set promote 0 }
        puts $file $stub
        incr index
        continue
      }
      if {$index in $gone} {
        if {[string match "*+ ROUTED*" $entry_line]} { set promote 1 }
        if {[string match "*;" [string trimright $entry_line]]} { puts $file "      ;" }
        incr index
        incr pruned
        continue
      }
      if {$promote && [regsub {^      NEW } $entry_line {      + ROUTED } entry_line]} { set promote 0 }
      puts $file $entry_line
      incr index
    }
    set name ""
  }
  close $file
  note "pins moved: [llength [dict get $patch connections]], nets changed: [dict size $changed], of which emptied and removed: $removed, kept with their wires: [dict size $kept]; wire lines pruned from kept nets: $pruned"
}

# ROUTE
# The scratch session holds every other net as a special net whose shapes
# are special wires, so the router neither rips nor moves them, and routes
# only the changed nets that lost their wires, and the branches of kept nets.
#
# A special wire of shape type NONE gets half its width added at both ends
# in the router, so the wires' exact rectangles go in as core wires, whose
# ends are taken as they stand. The wire's RECT patches, which the path
# iterator skips, come from the DEF. A rectangle in the window is left out.
proc hold_net {net {window {}}} {
  global patches
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set name [$net getName]
    if {[dict exists $patches $name]} {
      foreach patch [dict get $patches $name] {
        lassign $patch layer x0 y0 x1 y1
        if {[llength $window] && $layer eq [lindex $window 0]} {
          lassign [lrange $window 1 end] wx0 wy0 wx1 wy1
          if {$x0 < $wx1 && $wx0 < $x1 && $y0 < $wy1 && $wy0 < $y1} continue
        }
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 COREWIRE
      }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via ne "NULL"} {
            odb::dbSBox_create $swire $via $x $y COREWIRE
          } else {
            odb::dbSBox_create $swire [$shape getVia] $x $y COREWIRE
          }
          continue
        }
        set layer [$shape getTechLayer]
        set pieces [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        if {[llength $window] && [$layer getName] eq [lindex $window 0]} {
          lassign [lrange $window 1 end] wx0 wy0 wx1 wy1
          set pieces {}
          foreach {x0 y0 x1 y1} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] break
          if {$x0 >= $wx1 || $wx0 >= $x1 || $y0 >= $wy1 || $wy0 >= $y1} {
            lappend pieces [list $x0 $y0 $x1 $y1]
          } elseif {$x1 - $x0 > $y1 - $y0} {
            if {$x0 < $wx0} { lappend pieces [list $x0 $y0 $wx0 $y1] }
            if {$wx1 < $x1} { lappend pieces [list $wx1 $y0 $x1 $y1] }
          } else {
            if {$y0 < $wy0} { lappend pieces [list $x0 $y0 $x1 $wy0] }
            if {$wy1 < $y1} { lappend pieces [list $x0 $wy1 $x1 $y1] }
          }
        }
        foreach piece $pieces {
          lassign $piece x0 y0 x1 y1
          set direction $odb::dbSBox_UNDEFINED
          if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
            set direction [expr {$x1 - $x0 > $y1 - $y0 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
          }
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE $direction
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# The anchor of a branch: a point on a Metal2 or Metal3 segment of the kept
# wire nearest to the new pins, at least the margin from the segment's ends
# and from the net's vias, and on a track of the crossing layer. It returns
# the layer, the point and the window around it.
proc branch_anchor {net pins margin} {
  global patches plan_layers
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [lindex [pin_boxes $iterm] 0] layer x0 y0 x1 y1
    lappend xs [expr {($x0 + $x1) / 2}]
    lappend ys [expr {($y0 + $y1) / 2}]
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # Shapes of the kept wire, each via as one object over its layers
  set objects {}
  set vias {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        lappend vias [list $x $y]
        lappend objects [list via [via_boxes $via $x $y]]
        continue
      }
      lappend objects [list segment [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] { lappend objects [list patch [list $patch]] }
  }

  # A branch starts where the wire reaches the driver on the planned layers
  # if it can, so that no Metal2 or Metal3 etch leaves it on a gate alone
  # (review M4), with a narrower window if need be. The search floods from
  # the driver's pin over shapes whose layers are all planned. A wire that
  # reaches its driver only through Metal4 takes the branch anywhere, and
  # the stage's antenna check judges it.
  set reached {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend reached {*}[pin_boxes $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend reached [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set joined [dict create]
  set grown 1
  while {$grown} {
    set grown 0
    set index 0
    foreach object $objects {
      if {![dict exists $joined $index]} {
        set boxes [lindex $object 1]
        set planned 1
        foreach box $boxes { if {[lindex $box 0] ni $plan_layers} { set planned 0 } }
        if {$planned && [touches_any $boxes $reached]} {
          dict set joined $index 1
          lappend reached {*}$boxes
          set grown 1
        }
      }
      incr index
    }
  }

  set tracks [dict create Metal2 [[$block findTrackGrid [$tech findLayer Metal3]] getGridY] \
    Metal3 [[$block findTrackGrid [$tech findLayer Metal2]] getGridX]]
  foreach {only_joined try} [list 1 $margin 1 [expr {$margin * 5 / 8}] 1 [expr {$margin * 9 / 20}] 0 $margin] {
    set best {}
    set index -1
    foreach object $objects {
      incr index
      if {[lindex $object 0] ne "segment" || ($only_joined && ![dict exists $joined $index])} continue
      lassign [lindex $object 1 0] layer x0 y0 x1 y1
      if {$layer ni {Metal2 Metal3}} continue
      set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
      set low [expr {$horizontal ? $x0 : $y0}]
      set high [expr {$horizontal ? $x1 : $y1}]
      foreach position [dict get $tracks $layer] {
        if {$position < $low + $try || $position > $high - $try} continue
        set x [expr {$horizontal ? $position : ($x0 + $x1) / 2}]
        set y [expr {$horizontal ? ($y0 + $y1) / 2 : $position}]
        set clear 1
        foreach via $vias {
          lassign $via vx vy
          if {abs($vx - $x) < $try && abs($vy - $y) < $try} { set clear 0; break }
        }
        if {!$clear} continue
        set reach [expr {abs($x - $cx) + abs($y - $cy)}]
        if {![llength $best] || $reach < [lindex $best 0]} {
          set window [expr {$horizontal ? [list [expr {$x - $try}] $y0 [expr {$x + $try}] $y1] : [list $x0 [expr {$y - $try}] $x1 [expr {$y + $try}]]}]
          set best [list $reach $layer $x $y [expr {min($x1 - $x0, $y1 - $y0)}] $window]
        }
      }
    }
    if {[llength $best]} { return [lrange $best 1 end] }
  }
  error "[$net getName] has no Metal2 or Metal3 segment with room for a branch"
}

proc touches_any {boxes others} {
  foreach box $boxes {
    lassign $box layer ax0 ay0 ax1 ay1
    foreach other $others {
      lassign $other layer_b bx0 by0 bx1 by1
      if {$layer eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} { return 1 }
    }
  }
  return 0
}

if {$step eq "route"} {
  set_thread_count $threads
  read_kit_views
  read_def $patched_def
  set patches [def_patches $patched_def]
  set block [ord::get_db_block]

  set routed [dict create]
  set branches {}
  foreach line [read_lines $nets_file] {
    lassign $line name kind pins
    if {$kind eq "route"} { dict set routed $name 1; continue }
    if {![llength $pins]} continue
    lappend branches [list $name $pins]
  }

  # Branches
  # The new pins of a kept net move to a branch net, whose own pin is a
  # block pin on the kept wire. The kept wire leaves out a window around it,
  # so the branch meets no shape of another net there.
  set margin 800
  set index 0
  set file [open $flow_out/metal_branches.txt w]
  foreach item $branches {
    lassign $item name pins
    set net [find_net $block $name]
    set branch [odb::dbNet_create $block metal_branch_$index]
    set iterms {}
    foreach pin $pins {
      lassign $pin inst_name pin_name
      set iterm [[find_inst $block $inst_name] findITerm $pin_name]
      $iterm disconnect
      $iterm connect $branch
      lappend iterms $iterm
    }
    lassign [branch_anchor $net $iterms $margin] layer x y width window
    set bterm [odb::dbBTerm_create $branch metal_branch_$index]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    set half [expr {$width / 2}]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $bpin setPlacementStatus PLACED
    hold_net $net [list $layer {*}$window]
    dict set routed metal_branch_$index 1
    lassign $window wx0 wy0 wx1 wy1
    puts $file [list metal_branch_$index $name $layer $x $y [expr {$wx1 - $wx0}] [expr {$wy1 - $wy0}]]
    incr index
  }
  close $file

  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    hold_net $net
    incr held
  }
  note "nets held as special wires: $held; nets to route: [dict size $routed], of which branches of kept nets: $index"

  set_routing_layers -signal Metal1-$route_top_layer -clock Metal1-$route_top_layer
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100 -congestion_report_file $flow_out/reports/metal_congestion.rpt
  set route_options [list -verbose 1 -output_drc $flow_out/reports/metal_drc.rpt -drc_report_iter_step 10]
  if {[info exists ::env(METAL_ROUTE_ITERATIONS)]} { lappend route_options -droute_end_iter $::env(METAL_ROUTE_ITERATIONS) }
  # The router takes its pin access points per cell master, blind to the
  # held wires, and with its default few of them a spare's pin can offer only
  # points under another net's Metal2 (run-10: six shorts on 10b's ECO).
  # Twelve points a pin let it reach the crossings left free.
  lappend route_options -min_access_points 12
  detailed_route {*}$route_options

  # A marker between a kept net and its own branch lies inside the window
  # that the kept wire left out for the router. The splice puts the whole
  # kept wire back under the branch, so both are one net there, and the
  # sign-off's routing check judges the result.
  set branch_of [dict create]
  set file [open $flow_out/metal_branches.txt]
  while {[gets $file line] >= 0} { dict set branch_of [lindex $line 0] [string map {\\ {}} [lindex $line 1]] }
  close $file
  set violations 0
  set merged 0
  set channel [open $flow_out/reports/metal_drc.rpt]
  set type ""
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} { set type $line; continue }
    if {$type ne "" && [regexp {srcs: net:(\S+) net:(\S+)$} [string trim $line] -> first second]} {
      set first [string map {\\ {}} $first]
      set second [string map {\\ {}} $second]
      if {([dict exists $branch_of $first] && [dict get $branch_of $first] eq $second) ||
          ([dict exists $branch_of $second] && [dict get $branch_of $second] eq $first)} {
        incr merged
      } else {
        incr violations
      }
      set type ""
      continue
    }
    if {$type ne "" && [string match "srcs:*" [string trim $line]]} { incr violations; set type "" }
  }
  close $channel
  note "router violations: $violations, and $merged between a kept net and its own branch"
  write_def $routed_def
}

# FINISH
if {$step eq "finish"} {
  set changed [dict create]
  set rerouted [dict create]
  foreach line [read_lines $nets_file] {
    lassign $line name kind
    dict set changed $name $kind
    if {$kind eq "route"} { dict set rerouted [string map {\\ {}} $name] 1 }
  }
  set branches [dict create]
  foreach line [read_lines $flow_out/metal_branches.txt] {
    dict set branches [lindex $line 0] [string map {\\ {}} [lindex $line 1]]
  }

  # Splice
  # A rerouted net's entry in the patched DEF is replaced by the routed one,
  # and a kept net's entry gains the wiring of its branch.
  proc net_entries {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < 0} { error "$path has no NETS section" }
    set body [string range $text [expr {[string first "\n" $text [expr {$start + 1}]] + 1}] $end]
    set entries [dict create]
    set order {}
    set entry ""
    foreach line [split $body "\n"] {
      if {[string match "    - *" $line] && $entry ne ""} { dict set entries $name $entry; lappend order $name; set entry "" }
      if {[string match "    - *" $line]} { set name [string map {\\ {}} [lindex [split [string range $line 6 end]] 0]] }
      if {$entry ne "" || [string match "    - *" $line]} { append entry $line "\n" }
    }
    if {$entry ne ""} { dict set entries $name $entry; lappend order $name }
    return [list $text $start $end $entries $order]
  }
  lassign [net_entries $routed_def] routed_text - - routed_entries
  set extensions [dict create]
  # A window narrowed below 1.6 um between the kept wire's vias leaves the
  # branch's jog and a via's pad a notch apart on the kept layer. A patch as
  # wide as a via pad over the window joins them.
  set window_patches [dict create]
  foreach line [read_lines $flow_out/metal_branches.txt] {
    lassign $line branch - layer x y width height
    set along [expr {max($width, $height)}]
    if {$along >= 1600} continue
    set half [expr {$along / 2 + 100}]
    set rect [expr {$width < $height ? "( -145 -$half 145 $half )" : "( -$half -145 $half 145 )"}]
    dict set window_patches $branch "      NEW $layer ( $x $y ) RECT $rect\n"
  }
  dict for {branch name} $branches {
    if {![dict exists $routed_entries $branch]} { error "$routed_def has no branch $branch" }
    set wiring [string range [dict get $routed_entries $branch] [string first "+ ROUTED" [dict get $routed_entries $branch]] end]
    if {![string match "+ ROUTED*" $wiring]} { error "branch $branch of $name has no wiring" }
    if {[dict exists $window_patches $branch]} { dict append extensions $name [dict get $window_patches $branch] }
    dict append extensions $name "      NEW [string range $wiring 9 end]"
  }
  lassign [net_entries $patched_def] patched_text start end patched_entries order
  set body {}
  set spliced 0
  foreach name $order {
    set entry [dict get $patched_entries $name]
    if {[dict exists $rerouted $name]} {
      if {![dict exists $routed_entries $name]} { error "$routed_def has no net $name" }
      set entry [dict get $routed_entries $name]
      incr spliced
    } elseif {[dict exists $extensions $name]} {
      set entry [string trimright $entry]
      if {[string index $entry end] ne ";"} { error "the entry of $name does not end" }
      set entry "[string trimright [string range $entry 0 end-1]]\n[dict get $extensions $name]"
      incr spliced
    }
    append body $entry
  }
  if {$spliced != [dict size $rerouted] + [dict size $extensions]} {
    error "$spliced nets spliced for [dict size $rerouted] rerouted nets and [dict size $extensions] kept nets with branches"
  }
  set header [string range $patched_text 0 [string first "\n" $patched_text [expr {$start + 1}]]]
  set file [open $spliced_def w]
  puts -nonewline $file $header
  puts -nonewline $file $body
  puts -nonewline $file [string range $patched_text $end end]
  close $file
  unset patched_text routed_text

  read_kit_timing
  read_kit_views
  read_def $spliced_def
  set block [ord::get_db_block]
  set_kit_rules
  set ::clock_tree_built 1
  read_constraints constraints/rangpur_pfb.func.sdc

  set held 0
  foreach line [read_lines $flow_out/metal_dont_touch.txt] {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} { error "$name, dont_touch in the patch, is not in the spliced layout" }
    $object setDoNotTouch 1
    incr held
  }
  if {!$held} { error "no cell or net of the patched layout is dont_touch" }

  write_db $flow_out/8_final.odb
  write_def $flow_out/8_final.def
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} { lappend physical_only [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_only $flow_out/8_final.v

  # CHECKS
  # Every check runs, and the stage fails at the end on any that failed.
  set failures {}
  proc verdict {name ok text} {
    upvar failures failures
    if {$ok} { note "PASS $name: $text" } else { note "FAIL $name: $text"; lappend failures $name }
  }
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_file
  set start_block [[$start_db getChip] getBlock]
  set patch [read_patch]

  # Router
  set violations unknown
  foreach line [read_lines $report] { regexp {^router violations: (\d+)} $line -> violations }
  verdict router [expr {$violations eq "0"}] "$violations violations"

  # Cells
  # Every instance, fill included, keeps its master, place and orientation.
  set renamed [dict create]
  if {[dict exists $patch renames]} {
    foreach entry [dict get $patch renames] { dict set renamed [db_name [dict get $entry name]] [db_name [dict get $entry inst]] }
  }
  set before [dict create]
  foreach inst [$start_block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set added {}
  set moved {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach candidate [list $name [string map {\\ {}} $name]] {
      if {[dict exists $renamed $candidate]} { set name [dict get $renamed $candidate] }
    }
    if {![dict exists $before $name]} { lappend added $name; continue }
    lassign [dict get $before $name] master location orient
    dict unset before $name
    if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { lappend moved $name }
  }
  set removed [dict keys $before]
  verdict cells [expr {![llength $added] && ![llength $removed] && ![llength $moved] && ![llength $resized]}] \
    "[llength $added] added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized\
     [lrange [concat $added $removed $moved $resized] 0 4]"

  # Routed and connected
  # A changed net's pin shapes and wire shapes must form one group, where
  # shapes join when they touch on one layer and a via joins its layers.
  proc groups_of {net} {
    set shapes {}
    set links {}
    set index 0
    foreach iterm [$net getITerms] {
      set first $index
      foreach box [pin_boxes $iterm] {
        lappend shapes $box
        if {$index > $first} { lappend links [list $first $index] }
        incr index
      }
    }
    foreach bterm [$net getBTerms] {
      set first $index
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$index > $first} { lappend links [list $first $index] }
          incr index
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set item [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
          set shape [$item cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            set first $index
            foreach box [via_boxes $via $x $y] {
              lappend shapes $box
              if {$index > $first} { lappend links [list $first $index] }
              incr index
            }
          } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            incr index
          }
        }
      }
    }
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $shapes $i] layer ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] other bx0 by0 bx1 by1
        if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} { lappend links [list $i $j] }
      }
    }
    foreach link $links {
      set a [root_of parent [lindex $link 0]]
      set b [root_of parent [lindex $link 1]]
      if {$a != $b} { set parent($a) $b }
    }
    set roots [dict create]
    for {set i 0} {$i < $count} {incr i} { dict set roots [root_of parent $i] 1 }
    return [dict size $roots]
  }
  set unrouted {}
  set open {}
  foreach name [dict keys $changed] {
    set net [find_net $block $name]
    if {$net eq "NULL"} { lappend unrouted $name; continue }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted $name; continue }
    if {[groups_of $net] != 1} { lappend open $name }
  }
  verdict connected [expr {![llength $unrouted] && ![llength $open]}] \
    "[dict size $changed] changed nets, [llength $unrouted] without wire, [llength $open] open [lrange [concat $unrouted $open] 0 4]"

  # Layers
  # A layer with any difference against the start is a changed mask, and
  # only the planned layers may change. Every net that the patch leaves
  # alone keeps its wiring exactly.
  set held_changed {}
  set masks [dict create]
  set seen [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    dict set seen $name 1
    set after [net_shapes $net]
    set old [$start_block findNet $name]
    set earlier [expr {$old eq "NULL" ? [dict create] : [net_shapes $old]}]
    foreach layer [lsort -unique [concat [dict keys $after] [dict keys $earlier]]] {
      set now [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
      set then [expr {[dict exists $earlier $layer] ? [dict get $earlier $layer] : {}}]
      if {$now ne $then} {
        dict lappend masks $layer $name
        if {![dict exists $changed $name]} { lappend held_changed "$name on $layer" }
      }
    }
  }
  foreach net [$start_block getNets] {
    if {[dict exists $seen [$net getName]]} continue
    dict for {layer boxes} [net_shapes $net] { dict lappend masks $layer [$net getName] }
  }
  set outside {}
  dict for {layer names} $masks {
    if {$layer ni $plan_layers} { lappend outside "$layer ([llength $names] nets, such as [lindex $names 0])" }
  }
  verdict layers [expr {![llength $outside]}] "layers changed outside [join $plan_layers {, }]: [llength $outside] [lrange $outside 0 4]"
  verdict held_wires [expr {![llength $held_changed]}] "other nets with changed wiring: [llength $held_changed] [lrange $held_changed 0 4]"
  set mask_names [lsort [dict keys $masks]]
  note "masks changed: [llength $mask_names] ([join [lmap layer $mask_names { format "%s %d nets" $layer [llength [dict get $masks $layer]] }] {, }])"
  set spare_kinds {}
  if {[dict exists $patch figures spares_used_by_kind]} { set spare_kinds [dict get $patch figures spares_used_by_kind] }
  note "nets rerouted: [dict size $rerouted] routed again, [expr {[dict size $changed] - [dict size $rerouted]}] kept with their wires, [dict size $branches] of them with a branch"
  note "spare cells used by kind: [join [lmap {kind count} $spare_kinds { string cat "$kind $count" }] {, }]"

  # Electrical
  # Slew, capacitance and fanout of each changed net against the timer's
  # limits (the specification's 0.70 ns data slew and the Liberty limits) on
  # the extraction of the final wiring, worst of the slow and fast corners
  extract_corners $flow_out/8_final
  set worst [dict create slew 0 capacitance 0 fanout 0]
  set fanout_limit 8
  set limits [dict create]
  set over {}
  foreach name [dict keys $changed] {
    set net [find_net $block $name]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set sta_net [get_nets -quiet [string map {\\ {}} $name]]
    if {$sta_net eq ""} { lappend over "$name unknown to the timer"; continue }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -verbose -net $sta_net -digits 3
    set text [sta::redirect_string_end]
    set found [dict create]
    foreach line [split $text "\n"] {
      if {[regexp {^Pin (\S+)} $line -> pin]} continue
      if {[regexp {^max (slew|capacitance|fanout)\s+(\S+)$} $line -> kind limit]} { dict set limits $kind $limit; continue }
      if {[regexp {^(slew|capacitance|fanout)\s+(\S+)$} $line -> kind value]} {
        dict set found $kind 1
        if {$value > [dict get $worst $kind]} { dict set worst $kind $value }
        continue
      }
      if {[regexp {\(VIOLATED\)} $line]} { lappend over "$name at $pin" }
    }
    # The timer checks no capacitance or fanout on a tie cell's constant
    # output, so a tie net's loads are counted here.
    set driver [$net getFirstOutput]
    set tie [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
    if {$tie && ![dict exists $found fanout]} {
      set loads [expr {[llength [$net getITerms]] - 1}]
      dict set found fanout 1
      dict set found capacitance 1
      if {$loads > [dict get $worst fanout]} { dict set worst fanout $loads }
      if {$loads > $fanout_limit} { lappend over "$name fanout $loads" }
    }
    foreach kind {slew capacitance fanout} {
      if {![dict exists $found $kind]} { lappend over "$name has no $kind check" }
    }
  }
  set limit_text [join [lmap kind {slew capacitance fanout} {
    format "%s %s (limit %s)" $kind [dict get $worst $kind] [expr {[dict exists $limits $kind] ? [dict get $limits $kind] : "none"}]
  }] ", "]
  verdict electrical [expr {![llength $over]}] "worst on the changed nets: $limit_text; [llength $over] over [lrange $over 0 4]"

  # Antennas
  set antenna_nets {}
  foreach name [dict keys $changed] {
    set net [find_net $block $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[check_antennas -net [$net getName]]} { lappend antenna_nets $name }
  }
  verdict antennas [expr {![llength $antenna_nets]}] "changed nets over the antenna ratio: [llength $antenna_nets] [lrange $antenna_nets 0 4]"

  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    note [format "%-5s setup WNS %7.3f ns, TNS %9.3f ns, hold WNS %7.3f ns" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }

  if {[llength $failures]} { error "the metal-only layout fails [join $failures {, }]" }
}
