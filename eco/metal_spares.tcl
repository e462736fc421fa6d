source flow/shapes.tcl
set start $::env(METAL_START)
set listing $::env(METAL_SPARES)
set pattern spare_*

read_db $start
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# LISTING
# Each spare gives its cell, its centre and the net on every signal pin, and
# every other placed cell its centre, in um and under the database's names.
set file [open $listing.new w]
puts $file "start $start"

set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {![string match $pattern [$inst getName]]} {
    puts $file "place [$inst getName] $x $y"
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
  }
  puts $file "spare [$inst getName] [$master getName] $x $y [join $pins]"
  incr spares
}
# ACCESS
# A metal-only change joins a spare's open output and its tied inputs to new
# nets. The route holds every other wire, so a pin whose Metal1 shape lies
# under another net's Metal2 or Metal3 at every track crossing cannot be
# reached without a short (run-10, 10b: six such shorts). A crossing of a
# Metal2 track with the pin is free when no other net's Metal2, patches
# included, lies within a via's landing and spacing of it, and its way out
# is free when either Metal3 is clear there (a via up) or Metal2 is clear
# along the track for two rows. The router's access points stand on tracks,
# half tracks and the pin's centre line, and so do the crossings counted
# here. The wires of the spare's own ties do not count, because once a pin
# of the spare leaves a tie, the stage prunes that tie's wire back to the
# pins that stay. Each such pin is listed with its count of free crossings,
# and the mapping takes only spares whose changeable pins all have one.
set tech [ord::get_db_tech]
set m1 [$tech findLayer Metal1]
set m2 [$tech findLayer Metal2]
set m1_grid [$block findTrackGrid $m1]
set m2_grid [$block findTrackGrid $m2]
if {$m1_grid eq "NULL" || $m2_grid eq "NULL"} { error "$start has no Metal1 or Metal2 tracks" }
set pad   [expr {round(0.31 * $dbu)}]
set along [expr {round(0.84 * $dbu)}]
set bucket [expr {round(10.0 * $dbu)}]
lassign [$m2_grid getGridPatternX 0] - - m2_pitch
set half_pitch [expr {$m2_pitch / 2}]

proc grid_lines {grid axis lo hi} {
  set lines {}
  set patterns [expr {$axis eq "x" ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  for {set p 0} {$p < $patterns} {incr p} {
    lassign [expr {$axis eq "x" ? [$grid getGridPatternX $p] : [$grid getGridPatternY $p]}] origin count step
    set k [expr {max(0, int(ceil(double($lo - $origin) / $step)))}]
    for {set v [expr {$origin + $k * $step}]} {$v <= $hi && $k < $count} {incr k; incr v $step} { lappend lines $v }
  }
  return [lsort -integer -unique $lines]
}

proc layer_boxes {inst_pin layer_name} {
  set boxes {}
  foreach box [pin_boxes $inst_pin] {
    if {[lindex $box 0] eq $layer_name} { lappend boxes [lrange $box 1 end] }
  }
  return $boxes
}

# Nets that only tie cells drive are the spares' ties.
proc is_tie {net} {
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

set points 0
array set owner {}
array set buckets {}
foreach inst [$block getInsts] {
  if {![string match $pattern [$inst getName]] || [string match *tie* [[$inst getMaster] getName]]} continue
  set own_ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL" && [is_tie $net]} { lappend own_ties [$net getName] }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {![is_tie $net]} continue
    set key "[$inst getName] [[$iterm getMTerm] getName]"
    set access($key) {}
    foreach box [layer_boxes $iterm Metal1] {
      lassign $box x0 y0 x1 y1
      set ys [lsort -integer -unique [concat [grid_lines $m1_grid y $y0 $y1] [list [expr {($y0 + $y1) / 2}]]]]
      set xs [grid_lines $m2_grid x [expr {$x0 - $half_pitch}] [expr {$x1 + $half_pitch}]]
      set crossings {}
      foreach x $xs {
        if {$x >= $x0 && $x <= $x1} { lappend crossings $x }
        if {$x - $half_pitch >= $x0 && $x - $half_pitch <= $x1} { lappend crossings [expr {$x - $half_pitch}] }
      }
      foreach x [lsort -integer -unique $crossings] {
        foreach y $ys {
          set id [incr points]
          set point($id) [list $x $y]
          set owner($id) [list $key $own_ties]
          set m2_free($id) 1
          set m2_along($id) 1
          set m3_free($id) 1
          lappend access($key) $id
          for {set bx [expr {($x - $along) / $bucket}]} {$bx <= ($x + $along) / $bucket} {incr bx} {
            for {set by [expr {($y - $along) / $bucket}]} {$by <= ($y + $along) / $bucket} {incr by} {
              lappend buckets($bx,$by) $id
            }
          }
        }
      }
    }
  }
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box a0 b0 a1 b1
  expr {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0}
}

set def_file [file rootname $listing].def
write_def $def_file
set patches [def_patches $def_file]
file delete $def_file

foreach net [$block getNets] {
  set name [$net getName]
  set shapes [net_shapes $net]
  if {[dict exists $patches $name]} {
    foreach patch [dict get $patches $name] { dict lappend shapes [lindex $patch 0] [lrange $patch 1 end] }
  }
  foreach layer {Metal2 Metal3} {
    if {![dict exists $shapes $layer]} continue
    foreach box [dict get $shapes $layer] {
      lassign $box x0 y0 x1 y1
      set seen {}
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          if {![info exists buckets($bx,$by)]} continue
          foreach id $buckets($bx,$by) {
            if {$name in [lindex $owner($id) 1]} continue
            lassign $point($id) x y
            if {$layer eq "Metal3"} {
              if {[overlaps $box [expr {$x - $pad}] [expr {$y - $pad}] [expr {$x + $pad}] [expr {$y + $pad}]]} { set m3_free($id) 0 }
              continue
            }
            if {[overlaps $box [expr {$x - $pad}] [expr {$y - $pad}] [expr {$x + $pad}] [expr {$y + $pad}]]} { set m2_free($id) 0 }
            if {[overlaps $box [expr {$x - $pad}] [expr {$y - $along}] [expr {$x + $pad}] [expr {$y + $along}]]} { set m2_along($id) 0 }
          }
        }
      }
    }
  }
}

set blocked 0
foreach key [lsort [array names access]] {
  set free 0
  foreach id $access($key) {
    if {$m2_free($id) && ($m3_free($id) || $m2_along($id))} { incr free }
  }
  puts $file "access $key $free [llength $access($key)]"
  if {!$free} { incr blocked }
}
puts "spare pins to join: [array size access], without a free crossing: $blocked"
close $file

if {!$spares} { error "$start holds no instance named $pattern" }
file rename -force $listing.new $listing
puts "spare cells listed: $spares"
