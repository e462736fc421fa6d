source flow/kit.tcl
source flow/settings.tcl
source scripts/loop_slack.tcl

read_kit_views
read_kit_timing
read_verilog $flow_out/1_synth.v
link_design $design
set_kit_rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN
# Flops become scan flops before the grid exists, since scan_replace crashes
# on this kit once the grid is built. The chains are stitched later.
set synth_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set synth_cell_area [expr {$synth_cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

scan_replace

# OUTLINE
# The core holds the scan netlist and the macros at the target utilization,
# with an allowance for the clock tree and timing repair.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_area [expr {$cell_area - $synth_cell_area}]
set planned_cell_area [expr {$cell_area * (1.0 + $tree_and_repair_allowance)}]
set core_area [expr {($planned_cell_area + $macro_area) / $core_utilization}]

# The die is exactly twice as wide as tall, with the margin on every side:
# core = (aspect * (h + 2m) - 2m) * h, solved for the core height h.
set a $aspect_ratio
set m $core_margin
set b [expr {2.0 * $m * ($a - 1.0)}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_area)) / (2.0 * $a)}]
set derived_height [expr {ceil(($core_height + 2.0 * $m) / 0.48) * 0.48}]
puts [format "outline derived from the scan netlist: %.2f x %.2f um" [expr {$aspect_ratio * $derived_height}] $derived_height]

# The outline is frozen with the RTL, so later netlists keep it.
lassign $frozen_die die_width die_height

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]

# The kit's tracks miss the cells' pin grid on the lower layers.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# MACROS
proc find_macro {name} {
  set cells [get_cells *.$name.u_macro]
  if {[llength $cells] != 1} { error "macro $name: [llength $cells] instances match *.$name.u_macro" }
  return [sta::sta_to_db_inst [lindex $cells 0]]
}

proc macro_size {name} {
  set master [[find_macro $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Cell area of a unit in the scan netlist, with the tree and repair allowance
proc unit_area {prefix} {
  global tree_and_repair_allowance
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach cell [get_cells $prefix.*] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {![$master isBlock]} { set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] }
  }
  return [expr {$area * (1.0 + $tree_and_repair_allowance)}]
}

# Channel between a pair, from the share of its unit's cells at the channel density
proc channel_width {unit share macro} {
  global channel_density macro_halo min_channel
  set width [lindex [macro_size $macro] 0]
  set channel [expr {[unit_area $unit] * $share / ($channel_density * $width) + 2.0 * $macro_halo}]
  return [expr {max($channel, $min_channel)}]
}

# Macro corners go on the site and row grid, never outside the given side.
proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# Lower macro mirrored and upper upright, so both pin edges face the channel.
proc place_pair {lower upper x y_lower y_upper} {
  place_macro -macro_name [[find_macro $lower] getName] -location [list $x $y_lower] -orientation MX -exact
  place_macro -macro_name [[find_macro $upper] getName] -location [list $x $y_upper] -orientation R0 -exact
  puts [format "pair %-9s %-9s at x %8.2f, y %8.2f and %8.2f, channel %6.1f um" \
    $lower $upper $x $y_lower $y_upper [expr {$y_upper - $y_lower - [lindex [macro_size $lower] 1]}]]
}

proc macro_box {name} {
  set box [[find_macro $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$v / double($dbu)} }]
}

lassign [macro_size FIR_D1] fir_d1_width fir_d1_height
lassign [macro_size FIR_D23] fir_width fir_height
lassign [macro_size FFT_D64] fft_width fft_height
lassign [macro_size JONES_X1] jones_width jones_height
lassign [macro_size COR_C1] corr_width corr_height

set fir_channel [channel_width u_fir [dict get $channel_share fir] FIR_D23]
set fft_channel [channel_width u_fft [dict get $channel_share fft] FFT_D64]
set jones_x_channel [channel_width u_jones [dict get $channel_share jones_x] JONES_X1]
set jones_y_channel [channel_width u_jones [dict get $channel_share jones_y] JONES_Y1]
set corr_channel [channel_width u_corr [dict get $channel_share corr] COR_C1]
set back_gap [expr {2.0 * $macro_halo}]

# Pairs on the north edge hang from the core's top, pairs on the south edge
# stand on its bottom.
proc north_pair {lower upper x channel} {
  global core_y0 core_y1 row_height
  set y_upper [snap_down [expr {$core_y1 - [lindex [macro_size $upper] 1]}] $core_y0 $row_height]
  set y_lower [snap_down [expr {$y_upper - $channel - [lindex [macro_size $lower] 1]}] $core_y0 $row_height]
  place_pair $lower $upper $x $y_lower $y_upper
}

proc south_pair {lower upper x y channel} {
  global core_y0 row_height
  set y_lower [snap_up $y $core_y0 $row_height]
  set y_upper [snap_up [expr {$y_lower + [lindex [macro_size $lower] 1] + $channel}] $core_y0 $row_height]
  place_pair $lower $upper $x $y_lower $y_upper
}

proc east_x {name} {
  global core_x0 core_x1 site_width
  return [snap_down [expr {$core_x1 - [lindex [macro_size $name] 0]}] $core_x0 $site_width]
}

# FIR in the northwest corner, its channel open to the sample pins on the west edge
north_pair FIR_D1 FIR_D23 $core_x0 $fir_channel

# Correlator in the northeast corner
north_pair COR_C1 COR_C0 [east_x COR_C1] $corr_channel

# Jones X in the southeast corner, Jones Y above it on the east edge
south_pair JONES_X1 JONES_X0 [east_x JONES_X1] $core_y0 $jones_x_channel
south_pair JONES_Y1 JONES_Y0 [east_x JONES_Y1] [expr {[lindex [macro_box JONES_X0] 3] + $back_gap}] $jones_y_channel

# FFT on the south edge west of the middle, leaving the centre to its later stages
south_pair FFT_D64 FFT_D32 [snap_down [expr {$core_x0 + 0.2 * ($core_x1 - $core_x0)}] $core_x0 $site_width] \
  $core_y0 $fft_channel

# The east column and the rows between pairs must fit the outline.
if {[lindex [macro_box JONES_Y0] 3] + $back_gap > [lindex [macro_box COR_C1] 1]} {
  error "the Jones Y pair reaches the correlator pair: the outline is too small for the channels"
}
if {[lindex [macro_box FFT_D64] 2] + $back_gap > [lindex [macro_box JONES_X1] 0]} {
  error "the FFT pair reaches the Jones X pair"
}
if {[lindex [macro_box FIR_D23] 2] + 200.0 > [lindex [macro_box COR_C0] 0]} {
  error "no room for the solver and the register file between the FIR and correlator pairs"
}

# Legal macros: inside the core, on the manufacturing grid, upright or
# mirrored, and clear of each other by the halos.
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { error "macro [$inst getName] is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MX}} { error "macro [$inst getName] is placed [$inst getOrient]" }
  if {[$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus FIRM }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
        [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Rows under the macros and their halos are removed, which keeps cells out.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# BACKSIDE GAPS
# Where two stacked macros turn their backs to each other, the rows between
# them are reached only round the macros' west ends. On run-6 the placer put
# half the correlator's products there and the rest in the Jones Y channel,
# and their nets went 1 mm round JONES_Y0. Such gaps are blocked.
set backside_gaps 0
foreach lower $macros {
  if {[$lower getOrient] ne "R0"} continue
  set lower_box [$lower getBBox]
  foreach upper $macros {
    if {[$upper getOrient] ne "MX"} continue
    set upper_box [$upper getBBox]
    set x0 [expr {max([$lower_box xMin], [$upper_box xMin])}]
    set x1 [expr {min([$lower_box xMax], [$upper_box xMax])}]
    if {$x1 <= $x0 || [$upper_box yMin] < [$lower_box yMax]} continue
    set between 0
    foreach other $macros {
      set box [$other getBBox]
      if {[$box yMin] >= [$lower_box yMax] && [$box yMax] <= [$upper_box yMin] && [$box xMax] > $x0 && [$box xMin] < $x1} { incr between }
    }
    if {$between} continue
    odb::dbBlockage_create $block $x0 [$lower_box yMax] $x1 [$upper_box yMin]
    puts [format "backside gap blocked between %s and %s: %.1f um" [$lower getName] [$upper getName] \
      [expr {([$upper_box yMin] - [$lower_box yMax]) / double($dbu)}]]
    incr backside_gaps
  }
}

# PINS
set fir_lower_bottom [lindex [macro_box FIR_D1] 1]
set fir_upper_bottom [lindex [macro_box FIR_D23] 1]
set fir_east [lindex [macro_box FIR_D23] 2]
set jones_y_channel_bottom [lindex [macro_box JONES_Y1] 3]
set jones_y_channel_top [lindex [macro_box JONES_Y0] 1]
set corr_west [lindex [macro_box COR_C0] 0]

proc pins {patterns} {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}

# Samples enter through the FIR channel mouth, the input stage just below it.
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$fir_lower_bottom - 100.0}] $fir_upper_bottom] \
  -pin_names [pins {in_*}]

# Output registers sit in the Jones Y channel at the east edge.
set_io_pin_constraint -region [format "right:%.2f-%.2f" $jones_y_channel_bottom $jones_y_channel_top] \
  -pin_names [pins {out_*}]

# The diode switch leaves just west of the correlator pair.
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$corr_west - 60.0}] [expr {$corr_west - 20.0}]] \
  -pin_names [pins {diode_on}]

# The register port stands above the register file, between the FIR and correlator pairs.
set register_middle [expr {($fir_east + $corr_west) / 2.0}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$register_middle - 250.0}] [expr {$register_middle + 250.0}]] \
  -pin_names [pins {csr_* reg_clk reg_rst_n}]

# The sample clock and its reset enter at the southwest corner.
set_io_pin_constraint -region [format "left:%.2f-%.2f" $core_y0 [expr {$core_y0 + 20.0}]] \
  -pin_names [pins {clk rst_n}]

# Scan pins at the west end of the south edge
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$core_x0 + 40.0}] [expr {$core_x0 + 300.0}]] \
  -pin_names [pins {scan_*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 0

# REPORT
set report [open $flow_out/reports/2_floorplan.txt w]
puts $report [format "synthesized cell area   %10.0f um2" $synth_cell_area]
puts $report [format "scan flops add          %10.0f um2" $scan_area]
puts $report [format "tree and repair (%2.0f%%)  %10.0f um2" [expr {100 * $tree_and_repair_allowance}] [expr {$planned_cell_area - $cell_area}]]
puts $report [format "macros                  %10.0f um2" $macro_area]
puts $report [format "core at %2.0f%%            %10.0f um2" [expr {100 * $core_utilization}] $core_area]
puts $report [format "die                     %10.2f x %.2f um" $die_width $die_height]
puts $report [format "core                    %10.2f x %.2f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
foreach name {fir fft jones_x jones_y corr} {
  puts $report [format "channel %-15s %10.1f um" $name [set ${name}_channel]]
}
foreach inst $macros {
  lassign [$inst getLocation] x y
  puts $report [format "%-28s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report

write_db $flow_out/2_floorplan.odb

# The recurrence before placement, with the cells' own delays only
read_constraints constraints/rangpur_pfb.func.sdc
record_loop_slack 2_floorplan $flow_out/reports/loop_slack.tsv $flow_out/hash/1_synth
