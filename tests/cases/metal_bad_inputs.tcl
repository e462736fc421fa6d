read_db $::env(METAL_START)
set block [ord::get_db_block]
set out $::env(BAD_OUT)
file mkdir $out

# FAR PATCH
# The loads of an input stage net and a correlator net, 1.8 mm apart, swap
# nets. A net with one driver and one load, both in the unit, is taken.
proc two_pin_net {pattern} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]]} continue
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} { return [list $net $iterm] }
    }
  }
  error "no two-pin net in $pattern"
}

lassign [two_pin_net u_input.*] input_net input_load
lassign [two_pin_net u_corr.*] corr_net corr_load
proc json_text {name} { return [string map {\\ \\\\ \" \\\"} $name] }
set file [open $out/far_patch.json w]
puts $file [format {{
  "start": "%s",
  "connections": [
    {"inst": "%s", "pin": "%s", "net": "%s"},
    {"inst": "%s", "pin": "%s", "net": "%s"}
  ],
  "new_nets": [],
  "renames": [],
  "spares_used": [],
  "figures": {"spares_used_by_kind": {}, "cells_added": 0}
}} [file normalize $::env(METAL_START)] \
  [json_text [[$input_load getInst] getName]] [[$input_load getMTerm] getName] [json_text [$corr_net getName]] \
  [json_text [[$corr_load getInst] getName]] [[$corr_load getMTerm] getName] [json_text [$input_net getName]]]
close $file
puts "far patch: [[$input_load getInst] getName] onto [$corr_net getName], [[$corr_load getInst] getName] onto [$input_net getName]"

# MOVED START
# The first logic cell moves one site, and the first routed net that the
# good patch leaves alone loses its wire.
set changed [dict create]
if {[info exists ::env(METAL_NETS)]} {
  set nets_file [open $::env(METAL_NETS)]
  foreach name [split [read $nets_file] "\n"] { dict set changed $name 1 }
  close $nets_file
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 480}] $y
  puts "moved [$inst getName] by one site"
  break
}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]} continue
  odb::dbWire_destroy [$net getWire]
  puts "removed the wire of [$net getName]"
  break
}
write_db $out/moved_start.odb
