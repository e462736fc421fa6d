# KIT
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set macro_cells {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Corner names follow the standard-cell Liberty files. The SRAM views of the
# fast corner are characterized at -55 C, the nearest the kit ships.
set corner_libs [dict create \
  slow [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           {*}[lmap cell $macro_cells { string cat $kit_dir/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib }]] \
  fast [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
           {*}[lmap cell $macro_cells { string cat $kit_dir/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib }]]]

set macro_lefs [lmap cell $macro_cells { string cat $kit_dir/sg13g2_sram/lef/$cell.lef }]

# Cells the tools must not pick: the clock gates, which the RTL instantiates
# through its wrapper, the bus holder, and the flop that the kit's own flow
# leaves out too.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set threads 8

# DESIGN
set design rangpur_pfb
set clock_period_ns 7.1428
set flow_out $::env(FLOW_OUT)

# OPENROAD SESSIONS
proc read_kit_views {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
}

# Timing reads the platform's standard-cell views, which sign-off reads too.
# The kit's own views give every input pin a capacitance range, whose upper
# end the timer takes on late paths and lower end on early ones. On release
# 1.1's final database that read 0.03 to 0.33 ns less setup slack than
# sign-off on the paths under 1 ns (runs/correlation.rst). Synthesis keeps
# the kit's views.
set timing_cell_libs [dict create \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

proc timing_libs {corner} {
  global corner_libs timing_cell_libs
  return [lreplace [dict get $corner_libs $corner] 0 0 [dict get $timing_cell_libs $corner]]
}

proc read_kit_timing {} {
  global corner_libs threads
  set_thread_count $threads
  define_corners {*}[dict keys $corner_libs]
  foreach corner [dict keys $corner_libs] {
    foreach lib [timing_libs $corner] { read_liberty -corner $corner $lib }
  }
}

# After the design is linked
# The clock tree is built on placement estimates. Against the extraction of
# route-1 at the fast corner, the trunk and the macro branches, which are
# long wires on the upper layers, read 0.34 to 0.40 of the platform's clock
# wire resistance and 0.65 to 0.79 of its capacitance, and the macro clock
# lead came out 0.1 ns short on the longest branches. Clock wires are
# estimated at 0.4 of that resistance and 0.75 of that capacitance. The
# short leaf nets read 1.18 and 0.88, but their delay is mostly the buffers'.
#
# Signal wires are estimated from a fit of run-5's extraction at the slow
# corner: 57,350 routed nets, each net's capacitance and resistance against
# its routed length on each layer. The platform's values give Metal5 0.086
# fF/um where the kit's rules give 0.217, so the long nets, half of whose
# length runs on Metal5, read up to twice their global-route estimate. Its
# resistances are 1.5 to 6 times the 0.44 ohm/um that Metal2 to Metal5 all
# extract at. The fast corner takes the same fit at 0.88 / 1.12 of the
# capacitance, as the extraction does.
set wire_fit {
  Metal2 0.440 0.147
  Metal3 0.441 0.170
  Metal4 0.434 0.156
  Metal5 0.441 0.217
}
set wire_fit_signal {0.440 0.180}  ;# ohm/um, fF/um: length-weighted mean of nets over 50 um
set via_resistance 20.0            ;# ohm a cut, as the technology LEF gives

proc set_kit_rules {} {
  global dont_use_cells platform_dir wire_fit wire_fit_signal via_resistance
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -resistance [expr {2.48603E-03 * 0.4}] -capacitance [expr {1.44812E-04 * 0.75}]
  foreach {corner scale} {slow 1.0 fast 0.7857} {
    foreach {layer ohms farads} $wire_fit {
      set_layer_rc -layer $layer -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$farads * 1e-3 * $scale}] -corner $corner
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -via $via -resistance [expr {$via_resistance * 1e-3}] -corner $corner
    }
    lassign $wire_fit_signal ohms farads
    set_wire_rc -signal -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$farads * 1e-3 * $scale}] -corner $corner
  }
}

# EXTRACTION
# The kit's extraction rules with the technology LEF's cut resistances, which
# the platform's RC script overrides. The slow corner takes the maximum-RC
# capacitance (+12%) and the fast corner the minimum (-12%), as sign-off
# does. Both SPEF files are read back for their corners.
proc extract_corners {prefix} {
  global kit_dir
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file dirname $kit_dir]/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${prefix}_slow.spef
  # Each adjustment scales the extracted values, not the previous adjustment.
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${prefix}_fast.spef
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}

# A constraint whose pattern matches nothing stops the flow.
proc read_constraints {file} {
  set ::unmatched_patterns {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id msg} {
    if {[regexp {not found|no valid objects} $msg]} { lappend ::unmatched_patterns $msg }
    ::sta::sta_warn_unchecked $id $msg
  }
  set code [catch {read_sdc $file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {$code} { error $result }
  if {[llength $::unmatched_patterns]} {
    error "$file: [llength $::unmatched_patterns] constraints match nothing"
  }
}

# Every endpoint must be constrained in the mode that is read. Until the
# chains are stitched, the scan data and enable pins of the scan flops float
# and are the only endpoints left out.
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set section ""
  set unconstrained {}
  set other {}
  foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
    set item [string trim $line]
    if {$item eq ""} continue
    if {[string match "unconstrained endpoint*" $section]} {
      if {![regexp {/SC[DE]$} $item]} { lappend unconstrained $item }
    } else {
      lappend other "$section: $item"
    }
  }
  if {[llength $unconstrained] || [llength $other]} {
    error "[llength $unconstrained] unconstrained endpoints and [llength $other] other timing problems, listed in $report"
  }
}
