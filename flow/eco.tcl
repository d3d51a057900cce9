source flow/load.tcl
source flow/settings_back_end.tcl

# repair on the routed block, on extracted parasitics at both corners
# repair_timing stops here with RSZ-0074, because it estimates changed nets from global routes that a routed
# database lacks. Cells are swapped by hand instead, between the rvt and lvt twins of one footprint: lvt on failing
# setup paths, rvt on failing hold paths. No wire changes.
# The constraints are read after the parasitics, so that each port budget's reference register is chosen on the
# extracted block, as at sign-off. Read before them, on estimates, the choice differed in run 020, and a port's hold
# read +4.2 ps here against -1.2 ps at sign-off.
set ::clock_tree_built 1
read_db $build/5_route.odb
read_libraries $back_end_corners
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

if {!$eco_repair} {
    write_db $build/5_eco_swapped.odb
    close [open $build/5_eco_hold_pins.txt w]
    close [open $build/5_eco_resize.txt w]
    puts "eco: repair switched off, the routed block is passed on"
    exit 0
}

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rc/rcx_patterns.rules
write_spef $build/5_eco_before.spef
foreach corner $back_end_corners {
    read_spef -corner $corner $build/5_eco_before.spef
}
read_sdc $func_sdc
source $kit/rc/setRC.tcl
puts "eco: routed, setup [worst_slack -max] ps (tns [total_negative_slack -max]), hold [worst_slack -min] ps (tns [total_negative_slack -min])"
sta::redirect_file_begin $reports/5_eco_before.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
sta::redirect_file_end

# setup: lvt twins on the paths under the margin
# the cells of a round are listed before any is replaced, since a change frees the timer's paths
set swapped 0
for {set round 0} {$round < $eco_swap_rounds} {incr round} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $eco_path_count -endpoint_path_count 1 \
                          -slack_max $eco_setup_margin] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                set cell [get_cells -of_objects $pin]
                dict set cells [get_full_name $cell] [get_property $cell ref_name]
            }
        }
    }
    set changed 0
    dict for {cell master} $cells {
        if {[regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L twin] && [get_lib_cells -quiet */$twin] ne ""} {
            replace_cell [sta::find_instance $cell] $twin
            incr changed
        }
    }
    incr swapped $changed
    puts "eco: round $round, $changed cells to lvt, setup [worst_slack -max] ps (tns [total_negative_slack -max])"
    if {$changed == 0} break
}

# hold: rvt twins on the failing paths, where setup has room
# the paths are read from the timer's report before any cell is replaced, since a change frees the timer's paths
set slowed 0
for {set round 0} {$round < $eco_swap_rounds} {incr round} {
    sta::redirect_file_begin $reports/5_eco_hold.txt
    report_checks -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin -digits 2
    sta::redirect_file_end
    set cells {}
    set report [open $reports/5_eco_hold.txt]
    foreach line [split [read $report] \n] {
        if {[regexp {\s[\^v] (\S+) \((\S+_ASAP7_75t_L)\)$} $line -> name master]} {
            set pin [sta::find_pin $name]
            if {$pin ne "NULL" && [get_property $pin direction] eq "output" &&
                [get_property $pin slack_max] > $eco_hold_setup_room} {
                dict set cells [get_full_name [get_cells -of_objects $pin]] $master
            }
        }
    }
    close $report
    set changed 0
    dict for {cell master} $cells {
        regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R twin
        if {[get_lib_cells -quiet */$twin] ne ""} {
            replace_cell [sta::find_instance $cell] $twin
            incr changed
        }
    }
    incr slowed $changed
    puts "eco: round $round, $changed cells to rvt, hold [worst_slack -min] ps (tns [total_negative_slack -min])"
    if {$changed == 0} break
}
puts "eco: $swapped cells to lvt, $slowed to rvt, setup [worst_slack -max] ps, hold [worst_slack -min] ps"

# slew: lvt twins on the drivers of nets near the slew limit
# Detailed routing lengthens some nets beyond what repair saw at global route, and the rvt swaps above weaken
# drivers: run 015 signed off with 18 pins over the 320 ps limit at SS, all behind rvt drivers. The limit is
# tightened in this session only, by eco_slew_margin, and a driver is swapped only where its hold slack has room.
set slew_limit [expr {$eco_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
set_max_transition $slew_limit [current_design]
set faster 0
for {set round 0} {$round < $eco_swap_rounds} {incr round} {
    sta::redirect_file_begin $reports/5_eco_slew.txt
    report_check_types -max_slew -violators
    sta::redirect_file_end
    set cells {}
    set pins 0
    set report [open $reports/5_eco_slew.txt]
    foreach line [split [read $report] \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} continue
        incr pins
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {[regexp {_ASAP7_75t_R$} $master] && [get_property $driver slack_min] > $eco_slew_hold_room} {
                dict set cells [get_full_name $cell] $master
            }
        }
    }
    close $report
    set changed 0
    dict for {cell master} $cells {
        regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L twin
        if {[get_lib_cells -quiet */$twin] ne ""} {
            replace_cell [sta::find_instance $cell] $twin
            incr changed
        }
    }
    incr faster $changed
    puts "eco: round $round, $pins pins over $slew_limit ps, $changed drivers to lvt, hold [worst_slack -min] ps"
    if {$changed == 0} break
}
sta::redirect_file_begin $reports/5_eco_slew.txt
report_check_types -max_slew -violators
sta::redirect_file_end
# drivers that are lvt already take the next drive strength in the delay-cell stage, which routes their nets again;
# macro pins and ports are held to their own limits, not the tightened one, and are left out
# The next drive is the least larger one of the same function and flavour in the libraries, since the kit's sizes
# skip numbers and some carry a suffix: in run 030 two BUFx5 nets stood over the limit, and BUFx6 does not exist.
proc next_drive {master} {
    global place_dont_use
    if {![regexp {^(.*x)(\d+)([a-z]*)(_ASAP7_75t_[LR])$} $master -> stem size suffix flavour]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach lib_cell [get_lib_cells -quiet */${stem}*$flavour] {
        set name [get_name $lib_cell]
        if {![regexp "^${stem}(\\d+)(\[a-z\]*)${flavour}\$" $name -> other_size other_suffix] || $other_size <= $size} continue
        set usable 1
        foreach pattern $place_dont_use {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {$usable && ($best eq "" || $other_size < $best_size || ($other_size == $best_size && $other_suffix eq ""))} {
            set best $name
            set best_size $other_size
        }
    }
    return $best
}
set resize {}
set report [open $reports/5_eco_slew.txt]
foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin is_top_level_port]} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[$driver is_top_level_port]} continue
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set bigger [next_drive $master]
        if {$bigger ne "" && [get_property $driver slack_min] > $eco_slew_hold_room} {
            dict set resize [get_full_name $cell] $bigger
        }
    }
}
close $report
set stream [open $build/5_eco_resize.txt w]
dict for {cell master} $resize {
    puts $stream "$cell $master"
}
close $stream
set_max_transition $eco_slew_limit [current_design]
incr swapped $faster
puts "eco: $faster drivers to lvt for slew, [dict size $resize] drivers left for the next drive strength, setup [worst_slack -max] ps, hold [worst_slack -min] ps"

# hold endpoints left for delay cells
# A delay cell goes in front of the endpoint, or in front of the endpoint's driver where that driver is a buffer or
# inverter whose input net feeds it alone: one cell then delays all of the driver's sinks and the driver's net keeps
# its wires. With a cell at each endpoint on run 022's block, 40 endpoints on 20 nets of 32 ingress entry registers,
# rerouting those nets moved the arrival at their other sinks, and two of those then missed hold by up to 0.72 ps.
# A pin is listed only where its setup slack, at the driver's output for a driver's input, leaves room for the cell
# at SS.
proc delay_cell_pin {name} {
    set pin [sta::find_pin $name]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return $name
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        return $name
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
        return $name
    }
    set input [lindex $inputs 0]
    set input_net [get_nets -quiet -of_objects $input]
    if {$input_net eq "" || [llength [get_pins -quiet -of_objects $input_net -filter "direction == input"]] != 1 ||
        [llength [get_ports -quiet -of_objects $input_net]] != 0} {
        return $name
    }
    return [get_full_name $input]
}
sta::redirect_file_begin $reports/5_eco_hold_left.txt
report_checks -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_delay_margin -format end -digits 2
sta::redirect_file_end
# each pin gets as many delay cells in series as its worst endpoint lacks of the margin, counted at the least
# delay of one cell at FF: in run 025 one cell for each pin left a path 7.2 ps under hold at +5.7 ps at sign-off
set hold_pins {}
set endpoints 0
set report [open $reports/5_eco_hold_left.txt]
foreach line [split [read $report] \n] {
    if {[regexp {^(\S+/(D|SI))\s.*\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> name pin slack]} {
        incr endpoints
        set target [delay_cell_pin $name]
        if {$target ne $name} {
            set driver [get_pins -of_objects [get_cells -of_objects [sta::find_pin $target]] -filter "direction == output"]
            set room [get_property $driver slack_max]
        } else {
            set room [get_property [sta::find_pin $name] slack_max]
        }
        set count [expr {int(ceil(($eco_delay_margin - $slack) / $eco_delay_cell_least))}]
        if {$room > $eco_delay_setup_room + ($count - 1) * $eco_delay_cell_most} {
            dict set hold_pins $target [expr {[dict exists $hold_pins $target] ? max($count, [dict get $hold_pins $target]) : $count}]
        }
    } elseif {[regexp {^\S+/(D|SI)\s} $line]} {
        puts "eco: FAIL unparsed hold line: $line"
        exit 1
    }
}
close $report
set stream [open $build/5_eco_hold_pins.txt w]
dict for {target count} $hold_pins {
    puts $stream [list $target $count]
}
close $stream
puts "eco: $endpoints hold endpoints under $eco_delay_margin ps, [dict size $hold_pins] pins for\
    [tcl::mathop::+ 0 {*}[dict values $hold_pins]] delay cells"

sta::redirect_file_begin $reports/5_eco_after.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
sta::redirect_file_end

# the swaps onto a fresh copy of the routed block
# extract_parasitics drops the router's patch shapes from this session's database, so it is not the one written.
# The twins share footprint and pins, so the wires stand.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/5_route.odb
set routed_block [[$routed getChip] getBlock]
set changed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin [$routed_block findInst [$inst getName]]
    require {$twin ne "NULL"} "no [$inst getName] in the routed block"
    if {[[$twin getMaster] getName] ne $master} {
        $twin swapMaster [$routed findMaster $master]
        incr changed
    }
}
require {$changed <= $swapped + $slowed} "$changed cells differ from the routed block, more than the [expr {$swapped + $slowed}] swapped"
odb::write_db $routed $build/5_eco_swapped.odb
puts "eco: $changed cells swapped in the routed block"
