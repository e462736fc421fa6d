# Shapes of nets and instance pins by layer, in database units, for the
# metal-only stage and its listing of spare cells

# Wire, via and special shapes of a net by layer, as sorted text
proc net_shapes {net} {
  set shapes [dict create]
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
          foreach box [via_boxes $via $x $y] {
            dict lappend shapes [lindex $box 0] [lrange $box 1 end]
          }
        } else {
          dict lappend shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        foreach via_box [via_boxes $via $x $y] {
          dict lappend shapes [lindex $via_box 0] [lrange $via_box 1 end]
        }
      } else {
        dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict for {layer boxes} $shapes { dict set shapes $layer [lsort $boxes] }
  return $shapes
}

# Boxes of a via placed at x y, by layer
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# Pin shapes of an instance pin, placed
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
      if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      if {$orient ni {R0 MX MY R180}} { error "[$inst getName] has orientation $orient" }
      lappend boxes [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $boxes
}

# The RECT patches of every net in a DEF file, which the wire path iterator
# leaves out, by unescaped net name
proc def_patches {path} {
  set patches [dict create]
  set file [open $path]
  set in_nets 0
  set name ""
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      if {[string match "NETS *" $line]} { set in_nets 1 }
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[string match "    - *" $line]} {
      set name [string map {\\ {}} [lindex [split [string range $line 6 end]] 0]]
    }
    if {[regexp {(?:NEW|\+ ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx0 dy0 dx1 dy1]} {
      dict lappend patches $name [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  close $file
  return $patches
}
