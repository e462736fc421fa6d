# Power of a stage's database on the workload's activity, at the typical corner
source flow/kit.tcl

set database $::env(POWER_DB)
set activity $::env(POWER_ACTIVITY)
set table $::env(POWER_TABLE)

set_thread_count 4
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach cell $macro_cells { read_liberty $kit_dir/sg13g2_sram/lib/${cell}_typ_1p20V_25C.lib }
read_db $database
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance [expr {2.48603E-03 * 0.4}] -capacitance [expr {1.44812E-04 * 0.75}]
foreach {layer ohms farads} $wire_fit {
  set_layer_rc -layer $layer -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$farads * 1e-3}]
}
lassign $wire_fit_signal ohms farads
set_wire_rc -signal -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$farads * 1e-3}]

set ::clock_tree_built 1
read_sdc constraints/rangpur_pfb.func.sdc
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# WORKLOAD ACTIVITY
# Each line gives a pin or port, its toggles a second and its duty. Flat
# instance names hold dots, so the pin is the part after the last one.
set period [expr {$clock_period_ns * 1e-9}]
set annotated 0
set missing 0
set file [open $activity]
while {[gets $file line] >= 0} {
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} continue
  set name [string map {\\ {}} $name]
  set dot [string last . $name]
  if {$dot < 0} {
    set objects [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    set option -input_ports
  } else {
    set objects [get_pins -quiet [string map {[ \\[ ] \\]} "[string range $name 0 $dot-1]/[string range $name $dot+1 end]"]]
    set option -pins
  }
  if {![llength $objects]} { incr missing; continue }
  if {$option eq "-input_ports" && [get_property $objects direction] ne "input"} continue
  set_power_activity $option $objects -activity [expr {$rate * $period}] -duty $duty
  incr annotated
}
close $file
puts "activity: $annotated pins and ports annotated, $missing names not in the database"

# TABLE
set out [open $table w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts $out "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$total"
}
close $out
report_power
