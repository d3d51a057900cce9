# design and kit
set design ksp_slice
set kit build/kit
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set reports $build/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries
# lvt is listed first, so synthesis takes flops and the clock tree takes buffers from it
set flavours {L R}
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_32x46}

proc liberty_files {corner} {
    global kit flavours macro_masters
    set stamps {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123}
    set files {}
    foreach flavour $flavours {
        foreach {group stamp} $stamps {
            lappend files $kit/lib/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${stamp}.lib
        }
    }
    foreach master $macro_masters {
        lappend files $kit/lib/$master.lib
    }
    return $files
}

set lef_files [list $kit/lef/asap7_tech_1x_201209.lef \
    $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef]
foreach master $macro_masters {
    lappend lef_files $kit/lef/$master.lef
}

# synthesis
set synth_period 1176
set synth_keep_modules {ksp_fft_engine* ksp_corner_turn* ksp_ingress* ksp_egress* ksp_sequencer* ksp_ring_node* ksp_feedthrough*}
set synth_keep_min_cost 2000
set dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFHQNx3_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *_ASAP7_75t_SL}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# floorplan
# the outline frozen with the rtl: 1.6:1, sized for 52% at the frozen synthesis
set die_size {253.584 158.490}
set core_utilization 0.52
set die_aspect 1.6
set core_margin 1.08
set row_height 0.27
set site_width 0.054
set lane_height 24.0
set lane_gap 6.0
set crossbar_height 5.0
set macro_halo 1.0
# a routing keep-out on M2 and M3 in a strip round each macro, inside the placement halo: in run 021 the router left
# the M2 jog of a wire on the M3 track next to a bank's edge 15 nm from the bank's obstruction, where 18 nm are needed,
# through its last five iterations and again when the net was routed anew. The strip keeps those layers' wires and
# jogs off the first tracks beside a macro; the macros' pins are on M4.
set macro_route_keepout 0.1
set macro_route_keepout_layers {M2 M3}
set bank_channel 12.0
set work_buffer_channel 24.0
set fence_density 0.45
# the edge stages meet all 544 pins of their edge, so their fences are less dense
set edge_fence_density 0.30
set ring_node_density 0.55
# the ring node stands just east of the mid-span stage, out of the east stage's way
set ring_node_gap 4.0
# noc port registers in exclusive strips under their pins, one for each stream, reaching past the outer pin
set noc_strip_patterns {
    noc_in {u_ingress.port_* u_ingress.ready$*}
    noc_out {u_egress.noc_out_*}
}
set noc_strip_density 0.5
set noc_strip_overhang 4.0
# the noc handshake ports, which the rtl joins to their registers through gates
set noc_gated_ports {noc_in_valid noc_in_ready noc_out_valid noc_out_ready}
# a buffer that synthesis left on a noc net serves as the port's buffer within this distance of the pin, in um
set noc_port_reach 10.0
set tap_distance 25

# pins
set edge_layer_vertical M5
set edge_layer_horizontal {M4 M6}
set noc_pin_pitch 0.384

# power grid
set bump_pitch 40.0

# placement
set place_density 0.62
set place_max_phi_coef 1.01
set place_threads 4
set core_chain_count 12
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2}

# corners of each stage
set place_corners {SS}

# power grid straps: layer {width spacing pitch offset}
set straps {
    M5 {0.12 0.072 7.2 2.7}
    M6 {0.288 0.096 10.8 2.7}
    M7 {0.544 0.16 10.8 5.4}
    M8 {2.0 1.0 6.0 2.0}
    M9 {4.0 1.0 10.0 2.0}
}
set macro_strap_pitch 2.4
# the work-buffer register files draw about 20 times the logic's power density, so they get straps of their own
set register_file_straps {
    M6 {0.288 0.096 3.6 1.0}
    M7 {0.544 0.16 3.6 0.6}
}
set place_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFHQNx3_ASAP7_75t_*}
set place_pad 1
set place_repair_timing 1
# sign-off found 197 pins over the 320 ps slew limit where repair had left long wires just under it (run 011).
# In run 018 the extracted slew of the routed block stood up to 1.52 times the placement estimate on the lane's
# densely coupled nets (median 1.13), so placement and the clock-tree stage repair to 65% of the limit (208 ps).
set repair_slew_margin 35
set repair_cap_margin 10
# lane drivers: a feedthrough stage register whose output net spans more than this length, in um, is at least an x2
# scan flop. In run 021 two x1 flops of the west stage drove 74 um to a lane repeater, read 188 and 176 ps of slew
# after the clock tree, under the repair's target, and 338 and 325 ps at sign-off against 320, because their routes
# turned about 30 um round the crowded west edge; on the same extraction an x2 flop read 205 ps and an x3 146 ps.
# Of the west stage's 544 registers, 153 x1 flops drove more than 40 um there.
set lane_driver_length 40
set lane_driver_pattern {u_feedthrough.*_data*}

# routing, for the later stages
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}

# a run variant names a file of settings that replace the ones above
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source $::env(FLOW_VARIANT)
}
