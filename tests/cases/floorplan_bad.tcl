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

write_db $::env(BAD_DB)
