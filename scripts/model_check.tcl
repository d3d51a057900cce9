# openroad runs this file for flat timing, and runs it again in sta for the block as its liberty cell in a wrapper
# both sessions read the same port budgets, so each port's figure differs between them only by the model
source flow/settings.tcl
source flow/settings_back_end.tcl
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
# each corner is compared on both sides: max (setup at the inputs, latest clock to output) and min (hold, earliest)
set side [expr {[info exists ::env(CHECK_SIDE)] ? $::env(CHECK_SIDE) : [dict get {SS max FF min} $corner]}]
if {$side ni {max min}} {
    puts "model_check: $corner FAIL side $side is neither max nor min"
    exit 1
}
set model_lib [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$build/views/${design}_$corner.lib"}]
# the min library carries the earliest clock-to-output arcs, and the wrapper reads it for min analysis as a top does
set min_lib [expr {[info exists ::env(MODEL_MIN_LIB)] ? $::env(MODEL_MIN_LIB) : "$build/views/${design}_${corner}_min.lib"}]
set work $build/model_check
set wrapper_sdc $work/top_${corner}_$side.sdc
set model_slacks $work/model_slacks_${corner}_$side.txt

# wrapper around the liberty cell
if {[info commands ord::get_db] eq ""} {
    read_liberty -max $model_lib
    read_liberty -min $min_lib
    set buses {}
    foreach pin [get_lib_pins */$design/*] {
        set name [get_name $pin]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            dict set buses $base [expr {[dict exists $buses $base] ? max([dict get $buses $base], $bit) : $bit}]
        } elseif {![dict exists $buses $name]} {
            dict set buses $name -1
        }
        dict set direction $name [get_property $pin direction]
    }
    set out [open $work/top.v w]
    puts $out "module model_check_top ([join [dict keys $buses] {, }]);"
    dict for {base high} $buses {
        puts $out "  [dict get $direction $base] [expr {$high < 0 ? "" : "\[$high:0\] "}]$base;"
    }
    puts $out "  $design u_block ([join [lmap base [dict keys $buses] {string cat .$base ($base)}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $work/top.v
    link_design model_check_top
    read_sdc $wrapper_sdc

    set out [open $model_slacks w]
    foreach port [get_ports {noc_* ft_* ring_*}] {
        puts $out "[get_name $port] [get_property $port slack_$side]"
    }
    close $out
    exit 0
}

source flow/load.tcl

proc fail {message} {
    puts "model_check: $::corner $::side FAIL $message"
    exit 1
}

set spef $build/6_final_$corner.spef
set report_file $build/views/${design}.model_check_${corner}_$side.txt
foreach file [list $build/6_final.odb $spef $model_lib $min_lib] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}
file mkdir $work [file dirname $report_file]
file delete -force $wrapper_sdc $model_slacks

# flat timing at the outputs' load, without the inputs' driver as the view was written
set ::clock_tree_built 1
set ::timing_views 1
read_db $build/6_final.odb
read_libraries $corner
read_spef $spef
read_sdc $func_sdc

# the wrapper gives the resets and scan ports no budget, so their paths are cut here too. Otherwise the reset's
# path to the outputs it forces low (noc_in_ready, noc_out_valid, ring_out_valid) is read as their clock to output.
set_false_path -from [get_ports {rst_* scan_en scan_mode scan_in*}]

# the budgets of the wrapper
# every reference-pin budget becomes a plain delay against the clock port, moved by the reference register's clock
# arrival of the same side, which is the arrival that flat timing adds to the budget.
write_sdc $work/flat_${corner}_$side.sdc
set source [open $work/flat_${corner}_$side.sdc]
set lines [split [read $source] \n]
close $source
set out [open $wrapper_sdc w]
foreach line $lines {
    if {[regexp {^create_clock -name (\w+) -period (\S+)} $line -> clock period]} {
        set periods($clock) $period
        puts $out $line
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\w+)$} $line -> kind value clock]} {
        set uncertainty($clock,$kind) $value
        puts $out $line
    } elseif {[regexp {^(set_propagated_clock|set_load) } $line] || [regexp {^set_timing_derate [^\[]*$} $line]} {
        puts $out $line
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{((?:noc|ft|ring)_.+)\}\]$} \
            $line -> direction value clock bound reference port]} {
        set latency [get_property [get_pins $reference] arrival_${bound}_rise]
        set delay [expr {$direction eq "input" ? $value + $latency : $value - $latency}]
        set budget($port,$bound) [list $clock $delay]
        puts $out [format "set_%s_delay %.3f -clock %s -%s -add_delay \[get_ports {%s}\]" $direction $delay $clock $bound $port]
    }
}
close $out

set flat {}
foreach port [get_ports {noc_* ft_* ring_*}] {
    dict set flat [get_name $port] [get_property $port slack_$side]
}

# the same budgets around the liberty cell
set status [catch {exec sta -no_init -exit [info script] > $work/sta_${corner}_$side.log 2>@1} error]
if {$status != 0 || ![file exists $model_slacks]} {
    fail "the wrapper session stopped, see $work/sta_${corner}_$side.log"
}
set model {}
set source [open $model_slacks]
foreach line [split [string trim [read $source]] \n] {
    dict set model {*}$line
}
close $source

# the figure behind a slack: the setup or hold arc at an input, clock to output at an output
proc figure {direction clock delay slack} {
    global side periods uncertainty
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return ""
    }
    if {$side eq "max"} {
        return [expr {$periods($clock) - $uncertainty($clock,setup) - $delay - $slack}]
    }
    set hold [expr {$delay - $uncertainty($clock,hold) - $slack}]
    return [expr {$direction eq "input" ? $hold : -$hold}]
}

set rows {}
set untimed {}
set compared {}
foreach port [get_ports {noc_* ft_* ring_*}] {
    set name [get_name $port]
    set direction [get_property $port direction]
    regexp {^[a-z]+} $name interface
    set group "$interface ${direction}s"
    dict set compared $name 1
    if {![info exists budget($name,$side)]} {
        lappend untimed "$name (no reference-pin budget)"
        continue
    }
    lassign $budget($name,$side) clock delay
    set flat_figure [figure $direction $clock $delay [dict get $flat $name]]
    set model_figure [expr {[dict exists $model $name] ? [figure $direction $clock $delay [dict get $model $name]] : ""}]
    if {$flat_figure eq "" || $model_figure eq ""} {
        lappend untimed "$name ([expr {$flat_figure eq "" ? "flat" : "model"}] untimed)"
        continue
    }
    set difference [expr {$model_figure - $flat_figure}]
    lappend rows [format "%-14s %-20s %9.1f %9.1f %9.1f" $group $name $flat_figure $model_figure $difference]
    incr count($group)
    if {![info exists largest($group)] || abs($difference) > abs([lindex $largest($group) 1])} {
        set largest($group) [list $name $difference]
    }
}

# ports outside the comparison, a bus on one line
set left_out {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[dict exists $compared $name]} continue
    switch -glob $name {
        clk_* { set reason "clock" }
        rst_* { set reason "asynchronous reset, bounded by set_max_delay" }
        scan_en - scan_mode { set reason "held at 0 by case analysis" }
        scan_* { set reason "scan chain, idle in the functional mode" }
        default { set reason "not in the NoC, feedthrough or ring interfaces" }
    }
    regsub {\[\d+\]$} $name {[*]} name
    dict set left_out $name $reason
}

set check [expr {$side eq "max" ? "setup at the inputs, latest clock to output" : "hold at the inputs, earliest clock to output"}]
set failures {}
set out [open $report_file w]
puts $out "# generated by scripts/model_check.tcl from 6_final.odb, [file tail $spef], [file tail $func_sdc], [file tail $model_lib] and [file tail $min_lib]"
puts $out ""
puts $out "Flat timing of the routed block against the block as its Liberty cell at $corner, in ps: $check at 4 fF."
puts $out "Each figure is taken from the port's slack under the same budgets. The summary gives each interface's largest"
puts $out "difference, model minus flat, which must stay within 10 ps."
puts $out ""
puts $out [format "%-14s %6s %9s  %s" interface ports largest "at port"]
foreach group {"noc inputs" "noc outputs" "ft inputs" "ft outputs" "ring inputs" "ring outputs"} {
    if {![info exists largest($group)]} {
        lappend failures "$group not timed"
        puts $out [format "%-14s %6d %9s" $group 0 -]
        continue
    }
    lassign $largest($group) name difference
    puts $out [format "%-14s %6d %9.1f  %s" $group $count($group) $difference $name]
    if {abs($difference) > 10} {
        lappend failures [format "%s %.1f ps at %s" $group $difference $name]
    }
}
if {[llength $untimed]} {
    lappend failures "[llength $untimed] ports untimed"
    puts $out "\nUntimed ports:\n  [join $untimed "\n  "]"
}
puts $out "\nLeft out of the comparison:"
dict for {name reason} $left_out {
    puts $out [format "  %-14s %s" $name $reason]
}
puts $out ""
puts $out [format "%-14s %-20s %9s %9s %9s" interface port flat model model-flat]
puts $out [join [lsort -dictionary $rows] \n]
close $out

set source [open $report_file]
puts [join [lrange [split [read $source] \n] 0 20] \n]
close $source
if {[llength $failures]} {
    foreach failure $failures {
        puts "model_check: $corner $side FAIL $failure"
    }
    exit 1
}
puts "model_check: $corner $side PASS, $report_file"
