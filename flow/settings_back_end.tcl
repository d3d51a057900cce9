# corners of the back end
# setup binds at SS and hold at FF, so both are loaded wherever timing is repaired
set back_end_corners {SS FF}
set func_sdc constraints/ksp_slice.func.sdc

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_wire_layer M5
set cts_sink_cluster_size 20
set cts_sink_cluster_diameter 40
set cts_macro_buffer BUFx12_ASAP7_75t_L
set macro_clock_pins {clk rclk wclk}
set fab_stages {west mid east}
set fab_clock_buffer BUFx12_ASAP7_75t_L
# the scan chains are reordered along the built tree, unless CTS_RESTITCH is 0
set cts_restitch [expr {[info exists ::env(CTS_RESTITCH)] ? $::env(CTS_RESTITCH) : 1}]
# a tree buffer moves over its loads where that shortens its farthest load or driver by more than this, in um
set cts_relocate_gain 10.0
# clock-pin slew at TT, in ps, as the specification limits it, and the factor that the tree stage's estimate is held
# under it by (checked after the tree stage by scripts/check_clock_slew.tcl): routing raised run 025's worst clock
# pin by 1.20, from 62.4 ps on the tree stage's estimate to 75.0 ps at sign-off
set clock_slew_limit 60.0
set clock_slew_route_factor 1.25
# a leaf whose registers read more than this at SS on the tree stage's estimate is split, and its registers beyond
# cts_leaf_reach um from its buffer get a buffer of their own: in run 026 the least ratio of SS to TT slew over the
# clock pins above 30 ps at TT was 1.12, so this holds the TT estimate under the check's limit
set cts_leaf_slew [expr {$clock_slew_limit / $clock_slew_route_factor * 1.12}]
set cts_leaf_reach 20.0
# a chain's first and last flop arrive within this percentage of their domain's mean clock arrival, taken at the
# earliest corner (sign-off allows 5% of the period, 58.8 ps for clk_core; 5% of the mean is about 14 ps at FF)
set cts_port_band_percent 5
# clk_core arrivals at every sink within this share of the period at SS, and the ingress entries clocked within this
# many ps of the port_data registers that load them at FF, so that their hold closes without delay cells
set cts_spread_percent 5.0
set entry_pair_limit 30.0
# clk_core's gated groups and its ungated registers are aligned after the tree, with pads of about 25 ps each at SS
set cts_align_groups [expr {[info exists ::env(CTS_ALIGN)] ? $::env(CTS_ALIGN) : 1}]
set cts_pad_buffer BUFx4_ASAP7_75t_L
set cts_pad_step 25.0
set cts_pad_passes 2

# repair after the tree, in ps
set setup_margin 0
set hold_margin 10
set repair_tns_percent 100
set hold_buffer_percent 15
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global route
# at 15% on M4 and M6 the router warned that the adjustment should fall to 9% (GRT-0704), and its first and third
# routes read -244.6 and -84.7 ps; at 9% they read -25.3 and -14.1 ps with no overflow (runs/037)
set layer_adjustment {M2 0.2 M3 0.15 M4 0.09 M5 0.15 M6 0.09 M7 0.15}
# in run 040 every detailed-route violation left after its 10th iteration (370) lay in x 133.6 to 140.7 um and
# y 135.5 to 151.1 um: the 4 um of lane between the mid feedthrough fence and the ring node, where 991 cells stood
# (64% of its area), 837 of them inverters and buffers that serve one mid-stage register alone. Keeping a further 7%
# of M4 and M6 there overflowed the first global route by 522 and read -1138.4 ps (runs/042); instead those cells
# join the mid-stage fence beside their registers before the global route (flow/route.tcl)
set join_mid_stage 1
set congestion_iterations 20
set route_repair_timing 1
set route_hold_margin 10
# the global-route estimate stood within 1.11 times the extracted slew for 90% of the pins in run 018 (up to 1.34
# on lane nets that the earlier margin already covers); a wider margin here would buffer a placed block
set route_slew_margin 20
set port_hold_margin 10

# detailed route
# in run 021 the router reached one violation at its 7th iteration and its later iterations took 2 to 11 s each, so
# a few more of them cost little against a violation left to the routed block
set droute_end_iteration 20

# repair on the routed block, in ps
set eco_repair 1
set eco_swap_rounds 8
set eco_path_count 300
set eco_hold_setup_room 100
# paths under this setup slack at SS take lvt twins on the routed block. Run 022 signed off at +2.3 ps, from the
# forward butterfly into twiddle multiplier 1; on its routed block a margin of 10 ps swapped 6 cells and read
# +13.2 ps, and 25 ps swapped 23 cells and read +31.6 ps, with hold and the delay-cell pins unchanged
set eco_setup_margin 25
# slew limit of the libraries at SS, in ps, and the margin that the swaps keep below it, in percent
set eco_slew_limit 320
set eco_slew_margin 5
set eco_slew_hold_room 15
# delay cells and resized drivers on the routed block. With four drivers resized the router stood at 44 shorts in
# three attempts on run 018's block (runs/018), and slew is repaired before routing (runs/020), but in run 027 one
# lvt OR3x1 drove a 79 um net at 335 ps. Resizing is on for such drivers, and when the patch with the delay cells is
# not kept, the resized drivers get a route of their own (runs/029).
set eco_delay_cells 1
set eco_resize 1
# delay cells go only where hold is still missed after the swaps: the stage reads the extraction and the
# reference registers as sign-off does, and each routing of the block's patch risks the router's violations
# (runs/020: 16 left after three attempts for 7 cells on run 020's block).
# The margin covers the block's hold as the top will time it: flat timing of a top that holds a block read hold
# inside the block 4 to 6 ps worse than the block alone (the sign-off command's closing notes, section asap7 at
# 20,000 cells and more), and run 022 signed off at +0.75 ps with 26 endpoints under 6 ps, all in the ingress pair
# buffer (port_data into the entries). 2 ps more cover the change that routing the delay cells brings.
# Run 025 signed off at +5.7 ps with that margin, because each pin took one cell whatever it lacked: the stage now
# puts cells in series by the least delay of one cell at FF (11.6 ps in the kit's table, at 5 ps of slew and
# 0.36 fF), and each cell after the first needs its most delay at SS (about 50 ps at 20 ps of slew and 1.44 fF with
# the wire) of setup room more. The margin is the specification's 8 ps at FF plus the 2 ps that routing the
# cells brings.
set eco_delay_margin 10
set eco_delay_setup_room 80
set eco_delay_cell HB1xp67_ASAP7_75t_R
set eco_delay_cell_least 11.6
set eco_delay_cell_most 50.0
set eco_route_attempts 6
# a delay cell that a router violation names moves this far along its row, in um, on alternate sides and further
# at each attempt
set eco_move_step 1.08

# finish
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set physical_cell_patterns {TAPCELL_* FILLER*}
