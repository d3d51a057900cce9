source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# scan shift holds the chains in shift, opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have one typical view for every corner, so they carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_32x46}]

# port budgets, 40% of the period outside
set outside_max 4000

# core ports and chains 0 to 11
set core_outside [at_mean_arrival clk_core]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11}
set core_inputs [get_ports [concat {noc_in_valid noc_in_data[*] noc_in_first noc_in_last noc_out_ready scan_en scan_mode rst_core_n} \
    [lmap chain $core_chains {string cat scan_in\[$chain\]}]]]
set core_outputs [get_ports [concat {noc_in_ready noc_out_valid noc_out_data[*] noc_out_first noc_out_last} \
    [lmap chain $core_chains {string cat scan_out\[$chain\]}]]]
set_input_delay {*}$core_outside -max $outside_max $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $outside_max $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# feedthrough ports and chains 12 to 14
set fab_outside [at_mean_arrival clk_fab]
set fab_inputs [get_ports {ft_in_data[*] ft_in_ctrl[*] rst_fab_n scan_in[12] scan_in[13] scan_in[14]}]
set fab_outputs [get_ports {ft_out_data[*] ft_out_ctrl[*] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$fab_outside -max $outside_max $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max $outside_max $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# ring ports and chain 15
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_in_first rst_ring_n scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ring_out_first scan_out[15]}]
set_input_delay {*}$ring_outside -max $outside_max $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $outside_max $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets
# each reset input is asynchronous and, with the synchronizers bypassed, drives its domain's reset logic directly, so it is bounded by one period of its own clock
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_fab_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
# no hold relation exists from an asynchronous reset to the registers, while the forced outputs keep their port hold check
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n rst_ring_n}] -to [all_registers -data_pins]

# clock crossings
# chains never mix clocks, so only the ring node's synchronized crossings join clk_core and clk_ring; each is bounded by one destination period, and set_clock_groups would drop that bound too
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# the crossings have no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
