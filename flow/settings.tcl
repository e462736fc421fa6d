# FLOORPLAN
set core_utilization 0.52       ;# standard cells and macros over the core
set aspect_ratio 2.0            ;# die width over height
set tree_and_repair_allowance 0.18
set core_margin 10.0
set frozen_die {2574.72 1287.36}  ;# um, frozen with the RTL
set macro_halo 10.0
set channel_density 0.60
set min_channel 50.0

# Share of each unit's cell area that sits in the channel of its pair
set channel_share {fir 1.0 fft 0.12 jones_x 0.5 jones_y 0.5 corr 0.5}

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# POWER GRID
set rail_width 0.44
set top_stripe_width 3.0        ;# TopMetal1, the block's supply pins
set top_stripe_pitch 50.0       ;# between stripes of one net
set coarse_stripe_width 1.0     ;# Metal5 over the standard cells
set coarse_stripe_rows 52       ;# their pitch, in rows
set macro_stripe_width 2.0      ;# Metal5 over the macros
set macro_stripe_pitch 12.0

# PLACEMENT
set place_density 0.60          ;# the channels' local density
set place_timing_driven 1

# ROUTING
set signal_layers Metal2-Metal5

# Metal2 carries most pin access and the macros' pin edges, so it gets the
# largest reduction. This halves the detailed router's time on this kit
# against one flat adjustment. Metal5 is the only horizontal layer over the
# macros and the least used, and at 0.15 the mouth of the Jones Y channel
# overflowed on it.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.10}
set top_signal_layer Metal5

# Share of the paths with setup slack whose cells the second post-route
# round may downsize (0 leaves the step out), and the slack they keep. On
# release 1.1's routed design 100% saved about 0.14 mW at typ, and the
# rerouted nets then cost 0.44 ns of setup, which no later round repairs.
set recover_power_percent 0
set recover_power_margin 0.1

# ECO RESERVE
# Where the flag ECO adds flops, clock leaves keep room for new sinks and the
# placement keeps room for about 50 cells.
set eco_sites {
  input      {u_input.*_reg}
  accumulate {u_corr.accum_enable*_reg}
  status     {u_csr.u_clk_side.status_*_reg}
}
set eco_leaf_sinks 6
set eco_cells 50
set eco_cell_area 20.0          ;# a mean ECO cell, gates and a few scan flops, in um2
set eco_window 50.0             ;# side of the square that must hold them

# Centre of an ECO site: its register nearest the registers' centroid
proc eco_site_centre {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {![llength $centres]} { error "no register matches the ECO site $pattern" }
  set mean_x [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]] / [llength $centres]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]] / [llength $centres]}]
  set nearest [lindex [lsort -real -index 0 [lmap centre $centres {
    list [expr {hypot([lindex $centre 0] - $mean_x, [lindex $centre 1] - $mean_y)}] {*}$centre
  }]] 0]
  return [lrange $nearest 1 2]
}

# SPARE CELLS
# A group of spare gates sits within reach of every register, and some
# groups carry a scan flop. Priority units get more groups beside the
# registers that late changes touch.
set spare_logic {sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_inv_1 1 sg13g2_o21ai_1 1 sg13g2_nand3_1 1 sg13g2_mux2_1 1}
set spare_flop sg13g2_sdfrbpq_1
set spare_buffer sg13g2_buf_2
set spare_flop_every 4           ;# lattice groups per group with a flop
set spare_reach 145.0            ;# um, Manhattan, register to a group
set spare_pitch 135.0            ;# um, lattice step, below the reach for displacement
set spare_bin 30.0               ;# um, side of the free-space bins
set spare_fill 0.85              ;# most of a bin's area that cells may take with a group
set spare_tie_loads 8            ;# the kit's fanout limit
set spare_units {input fir fft jones output corr solver csr reset}

# Unit of a cell by its name, the reset synchronizers as one
proc spare_unit {name} {
  if {![regexp {^u_([a-z_]+?)\.} $name -> unit]} { return "" }
  return [string map {clk_reset reset reg_reset reset} $unit]
}
set spare_extra {
  csr    {reg_clk {u_csr.u_reg_side.*} 4 clk {u_csr.u_clk_side.*} 2}
  corr   {clk {u_corr.u_sequencer.*} 2 clk {u_corr.accum_enable*} 1}
  input  {clk {u_input.*} 2}
  output {clk {u_output.*} 2}
}
set spare_clock_band 10.0        ;# um each side of a channel's clock row
