yosys -import
source flow/kit.tcl
package require json

set slow_lib [lindex [dict get $corner_libs slow] 0]
set macro_libs [lrange [dict get $corner_libs slow] 1 end]
set dont_use [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]

# Names of the selected cells, by way of a file
proc select_cells {selection file} {
  tee -q -o $file select -list {*}$selection
  set channel [open $file]
  set cells [lsearch -all -inline -not [split [read $channel] "\n"] {}]
  close $channel
  return $cells
}
set tie_loads {t:sg13g2_tie* %co2 t:sg13g2_inv_* t:sg13g2_buf_* %u %i}

# TIE CELL CHECK
# Every constant must reach its loads from a tie cell, which the placement
# copies beside each load. The written netlist is read back, and the stage
# fails on an inverter or buffer that a tie cell drives. With CHECK_NETLIST
# set, only this check runs, on that netlist.
proc check_tie_loads {netlist} {
  global slow_lib macro_libs flow_out tie_loads
  design -reset
  read_liberty -lib -overwrite $slow_lib {*}$macro_libs
  read_verilog $netlist
  hierarchy -auto-top
  file mkdir $flow_out/reports
  set ties [select_cells t:sg13g2_tie* $flow_out/selection.txt]
  set loads [select_cells $tie_loads $flow_out/selection.txt]
  set report [open $flow_out/reports/synth_ties.txt w]
  puts $report "netlist: $netlist"
  puts $report "tie cells: [llength $ties]"
  puts $report "inverters and buffers driven by a tie cell: [llength $loads]"
  foreach cell $loads { puts $report "  $cell" }
  close $report
  if {[llength $loads]} {
    error "[llength $loads] inverters or buffers in $netlist are driven by a tie cell, listed in $flow_out/reports/synth_ties.txt"
  }
}

if {[info exists ::env(CHECK_NETLIST)]} {
  check_tie_loads $::env(CHECK_NETLIST)
  exit
}

# READ
read_liberty -lib -overwrite $slow_lib {*}$macro_libs
read_slang --keep-hierarchy --ignore-assertions --threads $threads --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# REGISTER ARRAYS
# The frontend reads every unpacked array as a memory. Arrays are mapped to
# flops one word at a time before synthesis, because the memory pass would
# otherwise join the words of a delay line or a pipeline stage into a few wide
# ones, and their flops would lose the RTL's names.
yosys proc
memory -nowiden

# COARSE
# Optimization stays within each module. Across the boundaries it cuts the
# output bits that the parent leaves unread, such as the low bits of the FFT
# position counters, and the flops behind them lose their names.
synth -top $design -booth -run :fine

# FINE
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# Registers are named after the nets they drive, so the netlist and the
# layout keep the RTL's register names.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_DLATCH*}

# MAPPING
dfflibmap -liberty $slow_lib {*}$dont_use
opt

set constraints $flow_out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file

# The default ABC script gives slow logic on this kit. This one maps for delay.
abc -script flow/abc.script -liberty $slow_lib {*}$dont_use -constr $constraints \
  -D [expr {round($clock_period_ns * 1000)}]

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# ABC's buffers are mapped back to wires. The placer's repair buffers the
# long nets again from their real lengths.
set unbuffer $flow_out/unbuffer.v
set file [open $unbuffer w]
foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  puts $file "module $cell (input A, output X); assign X = A; endmodule"
}
close $file
techmap -map $unbuffer t:sg13g2_buf_*
opt_clean -purge

# CELLS PER UNIT
set stat_file $flow_out/synth_stat.json
tee -q -o $stat_file stat -json -liberty $slow_lib
set file [open $stat_file]
set stat [json::json2dict [read $file]]
close $file

set units {}
dict for {module figures} [dict get $stat modules] {
  set unit top
  regexp "\\\$$design\\.(\[^.\]+)" $module -> unit
  foreach key {flops gates buffers ties area} {
    if {![dict exists $units $unit.$key]} { dict set units $unit.$key 0 }
  }
  dict for {cell count} [dict get $figures num_cells_by_type] {
    if {[regexp {^sg13g2_(s?df|dl[hl])} $cell]} {
      dict incr units $unit.flops $count
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
      dict incr units $unit.buffers $count
    } elseif {[regexp {^sg13g2_tie} $cell]} {
      dict incr units $unit.ties $count
    } elseif {[regexp {^sg13g2_} $cell]} {
      dict incr units $unit.gates $count
    }
  }
  # A module's area includes its submodules' areas, which are taken off here.
  if {[dict exists $figures area]} {
    set area [dict get $figures area]
    dict for {cell count} [dict get $figures num_cells_by_type] {
      set child "\\$cell"
      if {[dict exists $stat modules $child area]} {
        set area [expr {$area - $count * [dict get $stat modules $child area]}]
      }
    }
    dict set units $unit.area [expr {[dict get $units $unit.area] + $area}]
  }
}

set report [open $flow_out/reports/synth_cells.txt w]
puts $report [format "%-10s %8s %8s %8s %8s %6s %12s" unit cells flops gates buffers ties area_um2]
set totals {cells 0 flops 0 gates 0 buffers 0 ties 0 area 0.0}
foreach unit [lsort -unique [lmap key [dict keys $units] { lindex [split $key .] 0 }]] {
  set flops [dict get $units $unit.flops]
  set gates [dict get $units $unit.gates]
  set cells [expr {$flops + $gates}]
  set line [list $unit $cells $flops $gates [dict get $units $unit.buffers] [dict get $units $unit.ties] [dict get $units $unit.area]]
  puts $report [format "%-10s %8d %8d %8d %8d %6d %12.1f" {*}$line]
  foreach key {cells flops gates buffers ties area} value [lrange $line 1 end] {
    dict set totals $key [expr {[dict get $totals $key] + $value}]
  }
}
puts $report [format "%-10s %8d %8d %8d %8d %6d %12.1f" total {*}[dict values $totals]]
close $report

# FLATTEN AND WRITE
# Cells get public names inside their modules first, so the flat names
# start with the unit's instance path.
yosys rename -enumerate t:*
flatten
opt_clean -purge

# CONSTANTS ACROSS UNITS
# Each unit is optimized alone, so an input that its parent ties off is
# still logic inside it. On release 1.1 one tie cell in the FFT drove three
# inv_16 cells, whose 27 loads each were constant but not on a tie net, so
# the placement gave them no tie cells and the post-route fanout split
# buffered them. Such a tie cell is turned back into a constant, each
# inverter or buffer on it is folded into the constant, and hilomap gives
# the new constants tie cells again, until no tie cell drives either.
set constants $flow_out/constants.v
set file [open $constants w]
puts $file "module sg13g2_tielo (output L_LO); assign L_LO = 1'b0; endmodule"
puts $file "module sg13g2_tiehi (output L_HI); assign L_HI = 1'b1; endmodule"
close $file

# A cell whose input is not constant fails its template and stays.
set fold $flow_out/fold.v
set file [open $fold w]
foreach {cell output function} {inv Y ! buf X {}} {
  set types [lmap size {1 2 4 8 16} { string cat sg13g2_${cell}_ $size }]
  puts $file "(* techmap_celltype = \"$types\" *)"
  puts $file "module fold_$cell (input A, output $output);"
  puts $file "  parameter _TECHMAP_CONSTMSK_A_ = 0;"
  puts $file "  parameter _TECHMAP_CONSTVAL_A_ = 0;"
  puts $file "  wire _TECHMAP_FAIL_ = !_TECHMAP_CONSTMSK_A_;"
  puts $file "  assign $output = ${function}_TECHMAP_CONSTVAL_A_;"
  puts $file "endmodule"
}
close $file

set folded 0
for {set round 1} {[llength [set loads [select_cells $tie_loads $flow_out/selection.txt]]]} {incr round} {
  if {$round > 8} { error "tie cells still drive [llength $loads] inverters or buffers after $folded were folded" }
  techmap -map $constants t:sg13g2_inv_* t:sg13g2_buf_* %u %ci2 t:sg13g2_tie* %i
  techmap -map $fold t:sg13g2_inv_* t:sg13g2_buf_*
  opt_clean -purge
  hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
  incr folded [llength $loads]
}
puts "inverters and buffers folded into constants: $folded"
yosys rename -enumerate t:sg13g2_tie*

tee -o $flow_out/reports/synth_check.txt check -assert -mapped
tee -q -o $flow_out/reports/synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $flow_out/1_synth.v

check_tie_loads $flow_out/1_synth.v
