# Pins over the slew, capacitance and fanout limits at the slow and fast
# corners, in a session whose design, constraints and parasitics are loaded.
# The report lists every such pin below a PASS or FAIL line, and the result
# is their number.
set electrical_fanout_limit 8

proc electrical_tied {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Pins of the timer's limit report as {pin limit value slack}. A report that
# fails stops the check, so that it never reads as a clean one.
proc electrical_pins {scene args} {
  sta::redirect_string_begin
  set code [catch {report_check_types {*}$args -scenes $scene -digits 3 -no_line_splits} result]
  set text [sta::redirect_string_end]
  if {$code} { error "report_check_types $args at $scene: $result" }
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit value slack]} {
      lappend found [list $pin $limit $value $slack]
    }
  }
  return $found
}

proc check_electrical {label report} {
  global electrical_fanout_limit
  set block [ord::get_db_block]
  set over {}

  # SLEW AND CAPACITANCE
  # Slew is held to the tighter of the Liberty limit and the SDC's, and
  # capacitance to the Liberty limit. The scan controls are freed and stay
  # free: the functional mode holds them at 0 and the shift mode at 1, so
  # only both together time every input of the reset bypass.
  unset_case_analysis [get_ports {scan_mode scan_en}]
  set counted [dict create]
  set margins {}
  foreach scene {slow fast} {
    foreach {kind flag unit} {slew -max_slew ns capacitance -max_capacitance pF} {
      set nearest [lindex [electrical_pins $scene $flag] 0]
      if {![llength $nearest]} { error "the timer reports no $kind limit at $scene" }
      lappend margins [format "%s %+.3f %s at %s" $kind [lindex $nearest 3] $unit $scene]
      set found [electrical_pins $scene $flag -violators]
      foreach item $found {
        lassign $item pin limit value
        lappend over [format "%-11s %-4s %-48s %8.3f %s, limit %.3f" $kind $scene $pin $value $unit $limit]
      }
      dict set counted $kind,$scene [llength $found]
    }
  }

  # FANOUT
  # Every load of a driver counts, on clock nets and ports too, except
  # antenna diodes. A net that a tie cell holds, directly or through buffers
  # and inverters, never switches and is not counted, as in the fanout split
  # of the repair stages.
  set widest 0
  set fanout_over 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers }
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {!$drivers || [electrical_tied $net]} continue
    if {$loads > $widest} { set widest $loads }
    if {$loads > $electrical_fanout_limit} {
      set driver [$net getFirstOutput]
      set pin [expr {$driver eq "NULL" ? [[lindex [$net getBTerms] 0] getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
      lappend over [format "%-11s %-4s %-48s %8d loads, limit %d" fanout all $pin $loads $electrical_fanout_limit]
      incr fanout_over
    }
  }

  # VERDICT
  set counts [format "slew %d and %d, capacitance %d and %d pins at slow and fast, fanout %d drivers" \
    [dict get $counted slew,slow] [dict get $counted slew,fast] [dict get $counted capacitance,slow] \
    [dict get $counted capacitance,fast] $fanout_over]
  set figures "least slack [join $margins {, }], widest fanout $widest"
  if {[llength $over]} {
    set pins [lsort -unique [lmap line $over { lindex $line 2 }]]
    set named [join [lrange $pins 0 9] ", "]
    if {[llength $pins] > 10} { append named " and [expr {[llength $pins] - 10}] more" }
    set summary "FAIL electrical $label: [llength $over] over a limit ($counts): $named"
  } else {
    set summary "PASS electrical $label: no pin over a limit, $figures"
  }

  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file $summary
  foreach line $over { puts $file $line }
  puts $file $figures
  close $file
  puts $summary
  return [llength $over]
}

# STANDALONE CHECK
# Run as a script with ELECTRICAL_DB set, the file reads that database, the
# constraints of ELECTRICAL_SDC and the parasitics ELECTRICAL_SPEF_slow.spef
# and ELECTRICAL_SPEF_fast.spef, writes ELECTRICAL_REPORT, and fails on any
# pin over a limit.
if {[info exists ::env(ELECTRICAL_DB)]} {
  source flow/kit.tcl
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [timing_libs $corner] { read_liberty -corner $corner $lib }
  }
  read_db $::env(ELECTRICAL_DB)
  set ::clock_tree_built 1
  read_constraints $::env(ELECTRICAL_SDC)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ELECTRICAL_SPEF)_$corner.spef
  }

  set label [file rootname [file tail $::env(ELECTRICAL_DB)]]
  exit [expr {[check_electrical $label $::env(ELECTRICAL_REPORT)] ? 1 : 0}]
}
