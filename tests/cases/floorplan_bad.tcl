read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Upper FFT macro turned upside down
set macro [lindex [lmap inst [$block getInsts] { if {[string match *.FFT_D32.u_macro [$inst getName]]} { set inst } else continue }] 0]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setPlacementStatus FIRM

# Sample valid moved to the east edge
set pin [lindex [[$block findBTerm in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set y [$box yMin]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]

# A cell pushed into the halo below the lower correlator macro
set cell [lindex [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} continue; set inst }] 0]
set bbox [[lindex [lmap inst [$block getInsts] { if {[string match *.COR_C1.u_macro [$inst getName]]} { set inst } else continue }] 0] getBBox]
$cell setLocation [$bbox xMin] [expr {[$bbox yMin] - 2000}]

# Spare cells of the register file removed, and one correlator group moved
# onto the FFT's registers
foreach inst [$block getInsts] {
  if {![string match spare_csr_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_csr_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  if {[string match spare_csr_* [$net getName]] && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
set target [lindex [lmap inst [$block getInsts] { if {[string match u_fft.*_reg [$inst getName]]} { set inst } else continue }] 0]
lassign [$target getLocation] x y
foreach inst [$block getInsts] {
  if {[string match spare_corr_0_* [$inst getName]]} { $inst setLocation $x $y }
}

write_db $::env(BAD_DB)
