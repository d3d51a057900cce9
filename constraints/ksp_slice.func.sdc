source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -setup 35 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# scan is off in functional mode, which also returns the clock gates and reset synchronizers to normal use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
# the timing views are written without the driver, which their reader adds in its own context
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have one typical view for every corner, so they carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_32x46}]

# noc streams
set core_outside [at_mean_arrival clk_core]
set noc_inputs [get_ports {noc_in_valid noc_in_data[*] noc_in_first noc_in_last noc_out_ready}]
set noc_outputs [get_ports {noc_in_ready noc_out_valid noc_out_data[*] noc_out_first noc_out_last}]
set_input_delay {*}$core_outside -max 470 $noc_inputs
set_input_delay {*}$core_outside -min 0 $noc_inputs
set_output_delay {*}$core_outside -max 470 $noc_outputs
set_output_delay {*}$core_outside -min 0 $noc_outputs

# feedthrough
set fab_outside [at_mean_arrival clk_fab]
set_input_delay {*}$fab_outside -max 500 [get_ports {ft_in_data[*] ft_in_ctrl[*]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {ft_in_data[*] ft_in_ctrl[*]}]
set_output_delay {*}$fab_outside -max 500 [get_ports {ft_out_data[*] ft_out_ctrl[*]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {ft_out_data[*] ft_out_ctrl[*]}]

# register ring
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*] ring_in_first}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_in_first}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*] ring_out_first}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*] ring_out_first}]

# scan ports, idle in this mode, each on its chain's clock with the shift mode's share of the period
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11}
set_input_delay {*}$core_outside 0 [get_ports {scan_en scan_mode}]
set core_scan_in [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$core_outside -max 471 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 471 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fab_outside -max 400 [get_ports {scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$fab_outside -max 400 [get_ports {scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# resets
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$fab_outside 0 [get_ports rst_fab_n]
set_input_delay {*}$ring_outside 0 [get_ports rst_ring_n]
# each reset input is asynchronous and meets only its synchronizer and the handshake gates it forces low (the outputs noc_in_ready, noc_out_valid and ring_out_valid, and noc_in_valid, noc_out_ready and ring_in_valid on their way in), so it is bounded by one period of its own clock
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_fab_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
# no hold relation exists from an asynchronous reset to the registers, while the forced outputs keep their port hold check
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n rst_ring_n}] -to [all_registers -data_pins]

# clock crossings
# clk_fab meets no other clock, so it has no exception here and any path that appears is timed as synchronous
# clk_core and clk_ring meet only in the ring node's two-flop synchronizers and held data, so each crossing is bounded by one destination period; set_clock_groups would drop that bound too and is not used
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# the crossings have no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
