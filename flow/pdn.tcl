source flow/kit.tcl
source flow/settings.tcl

read_kit_timing
read_db $flow_out/2_floorplan.odb
set_kit_rules

# SUPPLIES
# The macros' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 stripes carry the block's supply pins. TopMetal2 stays empty for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Metal5 runs parallel to the rails and would block the stacked vias of any
# rail under it, so each coarse stripe runs midway between two rails.
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set coarse_pitch [expr {$coarse_stripe_rows * $row_height}]
set coarse_offset [expr {13.5 * $row_height - $coarse_stripe_width / 2.0}]
set coarse_spacing [expr {$coarse_stripe_rows / 2 * $row_height - $coarse_stripe_width}]
add_pdn_stripe -grid core -layer Metal5 -width $coarse_stripe_width -pitch $coarse_pitch \
  -spacing $coarse_spacing -offset $coarse_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_stripe_width -pitch $top_stripe_pitch \
  -spacing [expr {$top_stripe_pitch / 2.0 - $top_stripe_width}] -offset [expr {$top_stripe_pitch / 4.0}] \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The macros' supply pins run upright on Metal4, so Metal5 stripes cross them.
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch \
  -spacing [expr {$macro_stripe_pitch / 2.0 - $macro_stripe_width}] -offset [expr {$macro_stripe_pitch / 4.0}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Every supply pin must sit on a supply net, and each net must reach its pins.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} { error "$unconnected supply pins are on no net" }
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_out/reports/3_pdn_$net.rpt
}

write_db $flow_out/3_pdn.odb
