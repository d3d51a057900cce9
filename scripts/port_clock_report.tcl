source flow/load.tcl
source flow/settings_back_end.tcl

# clock insertion delay and skew at the port registers of the final block, one corner a session
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set timing_sdc $build/7_views_func.sdc
set spef $build/6_final_$corner.spef
set report_file $build/views/${design}.port_clocks_$corner.txt
foreach file [list $build/6_final.odb $spef $timing_sdc] {
    require {[file exists $file]} "$file does not exist"
}

# the constraints of the liberty views, so the clock ports have no driving cell, read after the parasitics as at sign-off
set ::clock_tree_built 1
read_db $build/6_final.odb
read_libraries $corner
read_spef $spef
read_sdc $timing_sdc

# every register clock pin but the macros', with its arrival midway between early and late
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_masters} continue
    dict set clock_pin_of [get_full_name $cell] $pin
}

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    require {[string is double -strict $early] && [string is double -strict $late] && $late < 1e6} \
        "[get_full_name $pin] has no clock arrival"
    return [expr {($early + $late) / 2.0}]
}

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    require {[llength $clocks] == 1} "[get_full_name $pin] is clocked by [llength $clocks] clocks"
    return [get_name [lindex $clocks 0]]
}

# port groups and the registers that they meet
# scan ports are traced through every arc, because in this mode their gates and multiplexers are held by case analysis
set groups {
    "noc inputs"      in  timing {noc_in_valid noc_in_data[*] noc_in_first noc_in_last noc_out_ready}
    "noc outputs"     out timing {noc_in_ready noc_out_valid noc_out_data[*] noc_out_first noc_out_last}
    "ft inputs"       in  timing {ft_in_data[*] ft_in_ctrl[*]}
    "ft outputs"      out timing {ft_out_data[*] ft_out_ctrl[*]}
    "ring inputs"     in  timing {ring_in_valid ring_in_data[*] ring_in_first}
    "ring outputs"    out timing {ring_out_valid ring_out_data[*] ring_out_first}
    "reset inputs"    in  timing {rst_core_n rst_fab_n rst_ring_n}
    "scan inputs"     in  all    {scan_in[*]}
    "scan outputs"    out all    {scan_out[*]}
}

set rows {}
set failures 0
foreach {label direction trace patterns} $groups {
    set ports [get_ports $patterns]
    set registers {}
    if {$direction eq "in"} {
        set reached [get_fanout -from $ports -endpoints_only -flat -trace_arcs $trace]
    } else {
        set reached [get_fanin -to $ports -startpoints_only -flat -trace_arcs $trace]
    }
    foreach pin $reached {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $clock_pin_of $name]} {
            dict set registers $name [dict get $clock_pin_of $name]
        }
    }
    if {![dict size $registers]} {
        puts "port_clock_report: FAIL $label reach no register"
        incr failures
        continue
    }
    set by_clock {}
    dict for {name pin} $registers {
        dict lappend by_clock [clock_of $pin] [arrival $pin]
    }
    dict for {clock times} $by_clock {
        lappend rows [list $label $clock [llength $times] {*}[lsort -real $times]]
    }
}

# every register of each clock
set everything {}
dict for {name pin} $clock_pin_of {
    if {[llength [get_property $pin clocks]] != 1} continue
    dict lappend everything [clock_of $pin] [arrival $pin]
}

# every clk_core sink, macro clock pins included
# the register files' write clocks launch nothing, so they are found by name rather than as register clock pins
require {[dict exists $everything clk_core]} "clk_core reaches no register"
set core_times [dict get $everything clk_core]
set macro_count 0
foreach master $macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] ni $macro_clock_pins} continue
            if {[clock_of $pin] ne "clk_core"} continue
            lappend core_times [arrival $pin]
            incr macro_count
        }
    }
}
set core_times [lsort -real $core_times]
set core_low [lindex $core_times 0]
set core_high [lindex $core_times end]
set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]

# ingress entries against the port_data registers that load them, midway and as timed for hold
set entry_arrival {}
set port_arrival {}
dict for {name pin} $clock_pin_of {
    if {[regexp {^u_ingress\.g_entry\[\d+\]\.entry\[\d+\]} $name]} {
        dict set entry_arrival $name [list [arrival $pin] [get_property $pin arrival_max_rise]]
    } elseif {[regexp {^u_ingress\.port_data\[\d+\]} $name]} {
        dict set port_arrival $name [list [arrival $pin] [get_property $pin arrival_min_rise]]
    }
}
require {[dict size $entry_arrival] && [dict size $port_arrival]} "no ingress entry or port_data registers found"
set entry_latest [tcl::mathfunc::max {*}[lmap times [dict values $entry_arrival] {lindex $times 0}]]
set port_earliest [tcl::mathfunc::min {*}[lmap times [dict values $port_arrival] {lindex $times 0}]]

set pair_gaps {}
set pair_hold_gaps {}
dict for {name launch} $port_arrival {
    set outputs [get_pins -of_objects [get_cells -of_objects [dict get $clock_pin_of $name]] -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs timing] {
        if {[$pin is_top_level_port]} continue
        set capture [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $entry_arrival $capture]} continue
        lassign [dict get $entry_arrival $capture] capture_mid capture_late
        lappend pair_gaps [expr {$capture_mid - [lindex $launch 0]}]
        lappend pair_hold_gaps [expr {$capture_late - [lindex $launch 1]}]
    }
}
require {[llength $pair_gaps]} "no port_data register loads an ingress entry"
set pair_gaps [lsort -real $pair_gaps]
set pair_hold_gaps [lsort -real $pair_hold_gaps]

set out [open $report_file w]
puts $out "# generated by scripts/port_clock_report.tcl from 6_final.odb and 6_final_$corner.spef"
puts $out ""
puts $out "Clock arrival at register clock pins at $corner, in ps from the clock port, midway between early and late,"
puts $out "with no driving cell at the port (the constraints of the liberty views)."
puts $out ""
puts $out [format "%-14s %-9s %9s %8s %8s %8s %8s" group clock registers min mean max skew]
foreach clock {clk_core clk_fab clk_ring} {
    require {[dict exists $everything $clock]} "$clock reaches no register"
    set times [lsort -real [dict get $everything $clock]]
    lappend rows [list "all registers" $clock [llength $times] {*}$times]
}
foreach row [lsort -index 1 $rows] {
    set times [lrange $row 3 end]
    set low [lindex $times 0]
    set high [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-14s %-9s %9d %8.1f %8.1f %8.1f %8.1f" [lindex $row 0] [lindex $row 1] [lindex $row 2] \
        $low $mean $high [expr {$high - $low}]]
}

# the register that each clock's port budgets are measured from
puts $out ""
puts $out "Port budgets refer to these register clock pins (at_mean_arrival):"
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    puts $out [format "  %-9s %-60s %8.1f" $clock $label [arrival $::clock_arrival::chosen($key)]]
}

puts $out ""
puts $out "Clock arrival at every clk_core sink, register and macro clock pins alike:"
puts $out [format "%-14s %-9s %9s %8s %8s %8s %8s" group clock sinks min mean max spread]
puts $out [format "%-14s %-9s %9d %8.1f %8.1f %8.1f %8.1f" "all sinks" clk_core [llength $core_times] \
    $core_low $core_mean $core_high [expr {$core_high - $core_low}]]
puts $out "([llength $core_times] sinks, of which $macro_count are macro clock pins)"

puts $out ""
puts $out "Ingress entry registers against the port_data registers that load them, entry minus port_data. As timed"
puts $out "for hold, the entry arrives late and port_data early, and no reconvergence credit is given where the"
puts $out "gated and ungated branches part at the clock port."
puts $out [format "  latest entry minus earliest port_data, midway %8.1f" [expr {$entry_latest - $port_earliest}]]
puts $out [format "  %d pairs, midway: min %.1f, mean %.1f, max %.1f" [llength $pair_gaps] [lindex $pair_gaps 0] \
    [expr {[tcl::mathop::+ {*}$pair_gaps] / [llength $pair_gaps]}] [lindex $pair_gaps end]]
puts $out [format "  %d pairs, as timed for hold: min %.1f, max %.1f" [llength $pair_hold_gaps] \
    [lindex $pair_hold_gaps 0] [lindex $pair_hold_gaps end]]
close $out

set source [open $report_file]
puts [read $source]
close $source
puts [format "port_clock_report: %s clk_core sinks %d min %.1f mean %.1f max %.1f spread %.1f" $corner \
    [llength $core_times] $core_low $core_mean $core_high [expr {$core_high - $core_low}]]
puts [format "port_clock_report: %s entry after port_data latest %.1f worst pair %.1f worst pair for hold %.1f over %d pairs" \
    $corner [expr {$entry_latest - $port_earliest}] [lindex $pair_gaps end] [lindex $pair_hold_gaps end] [llength $pair_gaps]]
if {$failures} {
    puts "port_clock_report: $corner FAIL ($failures)"
    exit 1
}
puts "port_clock_report: $corner written to $report_file"
