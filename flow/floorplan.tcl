source flow/load.tcl

foreach file $lef_files {
    read_lef $file
}
read_libraries SS
read_verilog $build/1_synth.v
link_design $design
read_sdc constraints/ksp_slice.func.sdc

set block [ord::get_db_block]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# the outline frozen with the rtl, the core inside it by core_margin on every side
lassign $die_size die_width die_height
set m $core_margin
set core_width [expr {$die_width - 2*$m}]
set core_height [expr {$die_height - 2*$m}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $kit/tracks/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# bands, south to north
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set centre_x [expr {($core_left + $core_right) / 2}]

proc macros_of {master_name {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

set banks [macros_of fakeram_256x64 *u_corner_turn*]
set bank_height [lindex [size_of [lindex $banks 0]] 1]
set lane_bottom [expr {$core_top - $lane_height}]
set bank_top [expr {floor(($lane_bottom - $lane_gap) / $row_height) * $row_height}]
set bank_bottom [expr {$bank_top - $bank_height}]
set crossbar_bottom [expr {$bank_bottom - $crossbar_height}]
set engine_top $crossbar_bottom
puts [format "floorplan: engine %.1f-%.1f, crossbar %.1f-%.1f, banks %.1f-%.1f, lane %.1f-%.1f um" \
    $core_bottom $engine_top $crossbar_bottom $bank_bottom $bank_bottom $bank_top $lane_bottom $core_top]

# the band edges stay in the database for placement reports and checks
foreach {name value} [list engine_bottom $core_bottom crossbar_bottom $crossbar_bottom bank_bottom $bank_bottom \
        bank_top $bank_top lane_bottom $lane_bottom lane_top $core_top] {
    odb::dbDoubleProperty_create $block band_$name $value
}

# corner-turn banks, four facing pairs across the core
require {[llength $banks] == 8} "expected 8 corner-turn banks, found [llength $banks]"
set bank_width [lindex [size_of [lindex $banks 0]] 0]
set channel [expr {($core_width - 8 * $bank_width) / 4}]
require {$channel >= 14} [format "bank channels of %.1f um are too narrow" $channel]
foreach inst $banks {
    require {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} "no bank index in [$inst getName]"
    set pair [expr {$index / 2}]
    set pair_left [expr {$core_left + $pair * (2 * $bank_width + $channel)}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $pair_left $bank_bottom] -orientation MY
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$pair_left + $bank_width + $channel}] $bank_bottom] -orientation R0
    }
}

# twiddle table in the south-west corner, pins east; coefficient table in the south-east corner, pins west
set twiddle [macros_of fakeram7_64x256 *u_twiddle*]
set coefficient [macros_of fakeram7_64x256 *u_coefficient*]
require {[llength $twiddle] == 1 && [llength $coefficient] == 1} "expected one twiddle and one coefficient table"
lassign [size_of $coefficient] table_width table_height
require {$engine_top - $core_bottom >= $table_height + 2} "the engine band is lower than the tables"
place_macro -macro_name [$twiddle getName] -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name [$coefficient getName] -location [list [expr {$core_right - $table_width}] $core_bottom] -orientation R0

# work buffer, two facing pairs stacked at the centre of the engine band
set buffers [macros_of fakeregfile_32x46 *g_work_buffer*]
require {[llength $buffers] == 4} "expected 4 work-buffer macros, found [llength $buffers]"
lassign [size_of [lindex $buffers 0]] buffer_width buffer_height
set buffer_bottom [expr {round(($core_bottom + $engine_top) / 2 / $row_height) * $row_height - $buffer_height}]
foreach inst $buffers {
    require {[regexp {g_work_buffer\\?\[(\d+)\\?\]} [$inst getName] -> index]} "no buffer index in [$inst getName]"
    set y [expr {$buffer_bottom + ($index / 2) * $buffer_height}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list [expr {$centre_x - $work_buffer_channel / 2 - $buffer_width}] $y] -orientation MY
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$centre_x + $work_buffer_channel / 2}] $y] -orientation R0
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# feedthrough lane fences and the ring node
proc area_of {pattern} {
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set master [$inst getMaster]
            set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $total
}

proc fence {name left right bottom top patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts [format "floorplan: fence %-14s %7.1f-%7.1f um, %5d cells" $name $left $right $count]
    return $count
}

# scan flops are larger than the synthesized ones, so fences are sized for them
set scan_growth [expr {0.3645 / 0.2916}]
proc fence_width {pattern density} {
    global lane_height scan_growth site_width
    set width [expr {[area_of $pattern] * $scan_growth / ($density * $lane_height)}]
    return [expr {ceil($width / $site_width) * $site_width}]
}
set west_width [fence_width {u_feedthrough.west_*} $edge_fence_density]
set mid_width [fence_width {u_feedthrough.mid_*} $fence_density]
set east_width [fence_width {u_feedthrough.east_*} $edge_fence_density]
set ring_width [expr {ceil(([area_of {u_ring_node.*}] + [area_of {u_reset_sync_ring.*}]) * $scan_growth / ($ring_node_density * $lane_height))}]
set mid_left [expr {round(($centre_x - $mid_width / 2) / $site_width) * $site_width}]
set mid_right [expr {$mid_left + $mid_width}]
set east_left [expr {$core_right - $east_width}]

# the ring node abuts the east stage, or stands ring_node_gap east of the mid-span stage
if {$ring_node_gap < 0} {
    set ring_left [expr {$east_left - $ring_width}]
} else {
    set ring_left [expr {round(($mid_right + $ring_node_gap) / $site_width) * $site_width}]
}
set ring_right [expr {$ring_left + $ring_width}]
require {$ring_left > $mid_right && $ring_right <= $east_left} "the ring node does not fit in the lane"

fence ft_west $core_left [expr {$core_left + $west_width}] $lane_bottom $core_top {u_feedthrough.west_*}
fence ft_mid $mid_left $mid_right $lane_bottom $core_top {u_feedthrough.mid_*}
fence ft_east $east_left $core_right $lane_bottom $core_top {u_feedthrough.east_*}
fence ring_node $ring_left $ring_right $lane_bottom $core_top {u_ring_node.* u_reset_sync_ring.*}
set rest [odb::dbRegion_create $block lane]
$rest setRegionType EXCLUSIVE
odb::dbBox_create $rest [dbu [expr {$core_left + $west_width}]] [dbu $lane_bottom] [dbu $mid_left] [dbu $core_top]
odb::dbBox_create $rest [dbu $mid_right] [dbu $lane_bottom] [dbu $ring_left] [dbu $core_top]
if {$ring_right < $east_left} {
    odb::dbBox_create $rest [dbu $ring_right] [dbu $lane_bottom] [dbu $east_left] [dbu $core_top]
}
set rest_group [odb::dbGroup_create $rest lane]

# the inverters behind the stages' QN outputs join the stage at their port's edge, so that they drive a short wire
proc port_fence {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match ft_in* [$bterm getName]]} {
                return ft_west
            }
            if {[string match ft_out* [$bterm getName]]} {
                return ft_east
            }
        }
    }
    return lane
}

set rest_count 0
set port_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match u_feedthrough.* $name] && ![regexp {^u_feedthrough\.(west|mid|east)_} $name])
        || [string match u_reset_sync_fab.* $name]} {
        set group [port_fence $inst]
        [$block findGroup $group] addInst $inst
        if {$group eq "lane"} {
            incr rest_count
        } else {
            incr port_count
        }
    }
}
puts "floorplan: lane holds $rest_count other feedthrough and fabric reset cells, the edge stages $port_count port cells"

# noc port strips
# each stream's port registers stand in an exclusive strip along the south edge under its pins, with the cells between
# them and their pins, the gates that drive its outputs and the single-load cells that feed them. The strip is sized for the scan flops and a port
# buffer a pin. The strips stop at the clock gap, which the tree's root buffer needs.
set noc_span [expr {128 * $noc_pin_pitch}]
set clock_gap 4.0
set noc_extent [dict create \
    noc_in [list [expr {$centre_x - $clock_gap - $noc_span}] [expr {$centre_x - $clock_gap}]] \
    noc_out [list [expr {$centre_x + $clock_gap}] [expr {$centre_x + $clock_gap + $noc_span}]]]
set port_buffer_area [expr {[microns [[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth]] * $row_height}]

proc strip_members {patterns} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]] && [is_flop $inst]} {
                dict set members $inst 1
                break
            }
        }
    }
    foreach inst [dict keys $members] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal] && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
                set driver [[$net getFirstOutput] getInst]
                if {![is_flop $driver]} {
                    dict set members $driver 1
                }
            }
            if {[$iterm isOutputSignal]} {
                set pending [list [list $net {}]]
                while {[llength $pending]} {
                    lassign [lindex $pending 0] current path
                    set pending [lrange $pending 1 end]
                    if {[llength [$current getBTerms]]} {
                        foreach cell $path {
                            dict set members $cell 1
                        }
                    }
                    if {[llength $path] >= 3} continue
                    foreach load [$current getITerms] {
                        set next [$load getInst]
                        if {![$load isInputSignal] || ![is_buffer $next]} continue
                        set output [$next findITerm Y]
                        if {[$output getNet] ne "NULL"} {
                            lappend pending [list [$output getNet] [concat $path [list $next]]]
                        }
                    }
                }
            }
        }
    }
    return [dict keys $members]
}


foreach {name patterns} $noc_strip_patterns {
    lassign [dict get $noc_extent $name] pins_left pins_right
    if {$name eq "noc_in"} {
        set pins_left [expr {$pins_left - $noc_strip_overhang}]
    } else {
        set pins_right [expr {$pins_right + $noc_strip_overhang}]
    }
    set left [expr {floor($pins_left / $site_width) * $site_width}]
    set right [expr {ceil($pins_right / $site_width) * $site_width}]
    set members [strip_members $patterns]
    foreach bterm [$block getBTerms] {
        if {[string match ${name}_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
            foreach inst [pin_drivers $bterm] {
                if {$inst ni $members} {
                    lappend members $inst
                }
            }
        }
    }
    set area 0.0
    foreach inst $members {
        lassign [size_of $inst] width height
        set area [expr {$area + $width * $height * ([is_flop $inst] ? $scan_growth : 1.0)}]
    }
    set area [expr {$area + 132 * $port_buffer_area}]
    set rows [expr {int(ceil($area / ($noc_strip_density * ($right - $left) * $row_height)))}]
    set top [expr {$core_bottom + $rows * $row_height}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $left] [dbu $core_bottom] [dbu $right] [dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: strip %-7s %7.1f-%7.1f um, %d rows, %d cells, %.1f um2" $name $left $right $rows [llength $members] $area]
}

# rows, keep-outs and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc snap {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc pin_row {names edge left right layer} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($right - $left) / $count}]
    set y [expr {$edge eq "south" ? 0 : $die_height}]
    set index 0
    foreach name $names {
        set x [snap [expr {$left + ($index + 0.5) * $step}] 0.012 0.048]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
        incr index
    }
}

proc bus {name high {low 0}} {
    set bits {}
    for {set i $high} {$i >= $low} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# south: noc streams either side of the core clock
pin_row [concat [bus noc_in_data 127] noc_in_first noc_in_last noc_in_valid noc_in_ready] south \
    [expr {$centre_x - $clock_gap - $noc_span}] [expr {$centre_x - $clock_gap}] $edge_layer_vertical
pin_row {clk_core rst_core_n} south [expr {$centre_x - 1}] [expr {$centre_x + 1}] $edge_layer_vertical
pin_row [concat noc_out_ready noc_out_valid noc_out_last noc_out_first [lreverse [bus noc_out_data 127]]] south \
    [expr {$centre_x + $clock_gap}] [expr {$centre_x + $clock_gap + $noc_span}] $edge_layer_vertical

# north: scan at the west end, fabric clock at the middle, ring at the east end
set scan_pins [concat scan_en scan_mode [lreverse [bus scan_in 15]] [lreverse [bus scan_out 15]]]
pin_row $scan_pins north [expr {$core_left + $west_width + 2}] [expr {$core_left + $west_width + 2 + [llength $scan_pins] * $noc_pin_pitch}] $edge_layer_vertical
pin_row {clk_fab rst_fab_n} north [expr {$centre_x - 1}] [expr {$centre_x + 1}] $edge_layer_vertical
set ring_pins [concat clk_ring rst_ring_n ring_in_valid ring_in_first [lreverse [bus ring_in_data 31]] ring_out_valid ring_out_first [lreverse [bus ring_out_data 31]]]
pin_row $ring_pins north $ring_left $ring_right $edge_layer_vertical

# west and east: bit k of ft_in faces bit k of ft_out, alternating M4 and M6 within the lane
set ft_in [concat [lreverse [bus ft_in_data 511]] [lreverse [bus ft_in_ctrl 31]]]
set ft_out [concat [lreverse [bus ft_out_data 511]] [lreverse [bus ft_out_ctrl 31]]]
set per_layer [expr {[llength $ft_in] / 2}]
set lane_margin 1.0
set step [expr {($lane_height - 2 * $lane_margin) / $per_layer}]
set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
for {set bit 0} {$bit < [llength $ft_in]} {incr bit} {
    set layer [lindex $edge_layer_horizontal [expr {$bit % 2}]]
    lassign [dict get $tracks $layer] offset pitch width
    set y [snap [expr {$lane_bottom + $lane_margin + ($bit / 2 + 0.5) * $step}] $offset $pitch]
    place_pin -pin_name [lindex $ft_in $bit] -layer $layer -location [list 0 $y] -pin_size [list 0.4 $width] -force_to_die_boundary
    place_pin -pin_name [lindex $ft_out $bit] -layer $layer -location [list $die_width $y] -pin_size [list 0.4 $width] -force_to_die_boundary
}

proc pin_box {name} {
    set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    return [list [[$box getTechLayer] getName] [$box yMin] [$box yMax]]
}
set misaligned 0
foreach in_pin $ft_in out_pin $ft_out {
    if {[pin_box $in_pin] ne [pin_box $out_pin]} {
        incr misaligned
    }
}
require {$misaligned == 0} "$misaligned feedthrough bits are not opposite each other"

set unplaced 0
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        incr unplaced
    }
}
require {$unplaced == 0} "$unplaced pins were left unplaced"

# checks and checkpoint
report_design_area
write_db $build/2_floorplan.odb
