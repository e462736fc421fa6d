# CLOCKS
create_clock -name clk -period 7.1428 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.2 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk reg_clk}]
}

# DERATES
# Every macro has a view at each corner, so no instance needs the wider
# derate of a typical-only view.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# The functional mode holds both scan controls low, so shift paths and the
# reset bypass of the synchronizers are not timed here.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {out_valid out_data[*] out_chan[*] out_frame}]
set_load 0.050 [get_ports diode_on]
set_load 0.010 [get_ports {csr_ack csr_rdata[*]}]
set_load 0.010 [get_ports {scan_out[*]}]

# DATA SLEW
# The specification's slew limit for data, set on the whole design. The
# clock pins stay far below it.
set_max_transition 0.70 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# Sample input from the down-converter
set sample_inputs [get_ports {in_valid in_data[*] in_frame in_flag}]
set_input_delay {*}$clk_outside -max 2.9 $sample_inputs
set_input_delay {*}$clk_outside -min 0.0 $sample_inputs

# Beamformer output
set beam_outputs [get_ports {out_valid out_data[*] out_chan[*] out_frame}]
set_output_delay {*}$clk_outside -max 3.6 $beam_outputs
set_output_delay {*}$clk_outside -min 0.0 $beam_outputs

# Diode switch, to a pad
set_output_delay {*}$clk_outside -max 3.9 [get_ports diode_on]
set_output_delay {*}$clk_outside -min 0.0 [get_ports diode_on]

# Register port
set register_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$reg_clk_outside -max 18.0 $register_inputs
set_input_delay {*}$reg_clk_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_clk_outside -max 18.0 $register_outputs
set_output_delay {*}$reg_clk_outside -min 0.0 $register_outputs

# Scan data, idle in this mode; chain 7 belongs to reg_clk
# A chain's first and last flops are functional registers that the ports
# still reach here, and the shift mode's 8 ns cannot fit a 7.14 ns period, so
# the clk chains take the sample ports' budgets in this mode.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 2.9 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 3.6 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$reg_clk_outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clk_outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clk_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asserted asynchronously and reach only their synchronizers
# in this mode. The bound keeps the release within one clk period, and the
# synchronizer makes the hold check meaningless.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Asynchronous reset inputs, released through the synchronizers.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CROSSINGS BETWEEN CLK AND REG_CLK
# Each handshake signal enters the other domain at a synchronizer's first
# stage. The bound keeps its delay under one clk period, and the two flops
# make hold irrelevant.
set_max_delay 7.0 -ignore_clock_latency -to [get_pins {*sync_stage1_reg/D}]
# Synchronizer first stages, whose sources are in the other clock domain.
set_false_path -hold -to [get_pins {*sync_stage1_reg/D}]

# Held data from reg_clk is stable from before the synchronized request until
# after the acknowledge. The bound keeps every bit of a word within one clk
# period of the others, so the word is never captured mixed.
set held_from_reg_clk [get_cells {u_csr.u_reg_side.config_word* u_csr.u_reg_side.access_we* u_csr.u_reg_side.access_reg* u_csr.u_reg_side.access_addr* u_csr.u_reg_side.access_wdata*}]
set_max_delay 7.0 -ignore_clock_latency -from $held_from_reg_clk -to [get_clocks clk]
# Held data captured under a synchronized request.
set_false_path -hold -from $held_from_reg_clk -to [get_clocks clk]

# Read data from clk is held until the acknowledge has crossed to reg_clk.
set held_from_clk [get_cells {u_csr.u_clk_side.access_rdata*}]
set_max_delay 7.0 -ignore_clock_latency -from $held_from_clk -to [get_clocks reg_clk]
# Held read data captured after the synchronized acknowledge.
set_false_path -hold -from $held_from_clk -to [get_clocks reg_clk]
