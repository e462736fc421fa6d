source flow/kit.tcl
source flow/settings.tcl

# Keep the thread count of the command line, which read_kit_timing would
# raise to the flow's.
set threads [thread_count]
set handoff_dir $flow_out/handoff
file mkdir $handoff_dir
set step $::env(HANDOFF_STEP)

# DATABASE VIEWS
if {$step eq "views"} {
  read_kit_timing
  read_db $flow_out/8_final.odb

  # The typical view takes the extraction rules' nominal capacitance, between
  # the slow corner's +12% and the fast corner's -12%. An adjustment scales
  # the extracted values, not the one before it.
  extract_corners $handoff_dir/$design
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
  write_spef $handoff_dir/${design}_typ.spef

  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

  # Fill has no function and no Liberty view. The kit's cell models have no
  # supply ports, so the netlist has none either.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} { lappend physical_only [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_only $handoff_dir/$design.v
}

# CONSTRAINTS
# Each mode is read in a session of its own, since constraints cannot be
# removed once read. The written file resolves the port budgets against the
# routed clock tree at both corners.
if {$step eq "constraints"} {
  set mode $::env(HANDOFF_MODE)
  read_kit_timing
  read_db $flow_out/8_final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $handoff_dir/${design}_$corner.spef
  }
  set ::clock_tree_built 1
  read_constraints constraints/$design.$mode.sdc
  write_sdc -no_timestamp $handoff_dir/$design.$mode.sdc
}

# TIMING MODELS
# Each corner is modelled in a session with only its own libraries and
# parasitics. With both corners loaded, the fast model took the slow
# clock-to-output delays and would hide hold misses at the chip.
if {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  set_thread_count $threads
  define_corners $corner
  if {$corner eq "typ"} {
    set libs [lmap lib [timing_libs slow] { string map {slow_1p08V_125C typ_1p20V_25C} $lib }]
  } else {
    set libs [timing_libs $corner]
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  read_db $flow_out/8_final.odb
  read_spef -corner $corner $handoff_dir/${design}_$corner.spef

  # write_timing_model adds the delay of a clock port's driving cell to
  # every arc, where the chip's own tree drives the port. The model reads the
  # written functional constraints without the driving cells of the clock
  # ports.
  set file [open $handoff_dir/$design.func.sdc]
  set constraints [read $file]
  close $file
  regsub -all -line {^set_driving_cell .* \[get_ports \{(clk|reg_clk)\}\]\n} $constraints {} constraints
  if {[regexp -line {^set_driving_cell .*\m(clk|reg_clk)\M} $constraints]} {
    error "a driving cell on a clock port is left in the constraints of the model"
  }
  set model_constraints $flow_out/reports/handoff_model_$corner.sdc
  set file [open $model_constraints w]
  puts -nonewline $file $constraints
  close $file
  read_constraints $model_constraints

  write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
}
