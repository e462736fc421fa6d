# Worst setup slack of the CORDIC recurrence at the slow corner, appended to
# the run table. Sourced in an OpenROAD session whose design and constraints
# are loaded.
proc record_loop_slack {stage table inputs_file} {
  set registers [get_cells -quiet {u_solver.*cordic_x*_reg u_solver.*cordic_y*_reg u_solver.*cordic_z*_reg}]
  if {![llength $registers]} { error "no CORDIC registers (u_solver.*cordic_x*, _y*, _z*) in the design" }

  set paths [find_timing_paths -from $registers -to $registers -path_delay max -scenes slow \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "no timed path between the CORDIC registers" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]

  set file [open $inputs_file]
  set inputs [string range [read $file] 0 11]
  close $file

  file mkdir [file dirname $table]
  set new [expr {![file exists $table]}]
  set file [open $table a]
  if {$new} { puts $file [join {time stage synthesis_inputs registers slack_ns startpoint endpoint} "\t"] }
  puts $file [join [list [clock format [clock seconds] -gmt 1 -format %Y-%m-%dT%H:%MZ] $stage $inputs \
    [llength $registers] [format %.3f $slack] $start $end] "\t"]
  close $file
  puts [format "CORDIC loop at %s: %.3f ns, %s to %s" $stage $slack $start $end]
  return $slack
}
