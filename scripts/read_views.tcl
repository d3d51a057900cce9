# openroad runs this file, and runs it again in sta for the netlists, parasitics and constraints
source flow/settings.tcl
source flow/settings_back_end.tcl
set views $build/views

proc note {text} {
    lappend ::notes $text
    puts "read_views: $text"
}

proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        note "FAIL $message"
    }
}

proc attempt {label script} {
    if {[catch {uplevel 1 $script} error]} {
        note "FAIL $label: [lindex [split $error \n] 0]"
        return 0
    }
    return 1
}

# netlists, parasitics and constraints in sta
if {[info commands ord::get_db] eq ""} {
    set ::notes {}
    define_corners {*}$back_end_corners
    foreach corner $back_end_corners {
        foreach file [liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
    note "kit libraries: [llength [liberty_files [lindex $back_end_corners 0]]] files at each of $back_end_corners"

    # the shift constraints are read against the netlist with supply ports
    if {[attempt "power netlist" {read_verilog $views/${design}_power.v; link_design $design}]} {
        set supplies [llength [get_ports -quiet {VDD VSS}]]
        note "power netlist: [llength [get_cells *]] instances, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs, $supplies supply ports"
        expect {$supplies == 2} "the power netlist has $supplies of the ports VDD and VSS"
        if {[attempt "shift sdc" {read_sdc $views/$design.shift.sdc}]} {
            note "shift sdc: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
        }
    }

    if {![attempt "netlist" {read_verilog $views/$design.v; link_design $design}]} {
        exit 0
    }
    set instances [llength [get_cells *]]
    set ports [lsort [lmap port [get_ports *] {get_name $port}]]
    note "netlist: $instances instances, [llength $ports] ports"
    note "netlist ports: [join $ports { }]"
    expect {$instances > 0} "the netlist has no instance"

    foreach corner $back_end_corners {
        if {![attempt "$corner spef" {read_spef -corner $corner $views/${design}_$corner.spef}]} continue
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
            note "FAIL $corner spef: no annotation count"
            continue
        }

        # an unannotated driver is only acceptable on a pin that drives nothing, such as an unused macro output
        set loaded 0
        foreach line [lrange [split [string trim $annotation] \n] 1 end] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} continue
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                incr loaded
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                incr loaded
            }
        }
        note "$corner spef: $unannotated drivers without parasitics, all of them unloaded but $loaded, $partial partly annotated"
        expect {$loaded == 0 && $partial == 0} "$corner spef leaves $loaded loaded drivers and $partial partly annotated"
    }

    if {[attempt "func sdc" {read_sdc $views/$design.func.sdc}]} {
        set setup_corner [lindex $back_end_corners 0]
        set hold_corner [lindex $back_end_corners end]
        foreach {side corner} [list max $setup_corner min $hold_corner] {
            sta::redirect_string_begin
            report_checks -path_delay $side -scenes $corner -format slack_only
            set text [sta::redirect_string_end]
            set slacks [regexp -all -inline -line {^\S+\s+(-?[\d.]+)\s*$} $text]
            set worst ""
            foreach {line slack} $slacks {
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            expect {$worst ne ""} "no $side slack at $corner"
            note "func sdc: worst [expr {$side eq "max" ? "setup" : "hold"}] slack at $corner $worst ps"
        }
    }
    exit 0
}

source flow/load.tcl
set ::notes {}
set report_file $views/$design.read_views.txt
foreach file [list $design.lef ${design}_SS.lib ${design}_FF.lib ${design}_SS_min.lib ${design}_FF_min.lib $design.v ${design}_power.v $design.gds \
        ${design}_SS.spef ${design}_FF.spef $design.func.sdc $design.shift.sdc] {
    if {![file exists $views/$file]} {
        note "FAIL $file is missing"
    } elseif {[file size $views/$file] == 0} {
        note "FAIL $file is empty"
    }
}

proc microns_of {dbu} {
    return [expr {$dbu / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

# abstract
set db [ord::get_db]
read_lef [lindex $lef_files 0]
set master NULL
if {[attempt "lef" {read_lef $views/$design.lef}]} {
    set master [$db findMaster $design]
}
expect {$master ne "NULL"} "the lef has no macro $design"

set edge_pins {}
set bus_pins {}
set lef_pins {}
set supply_pins {}
set pin_boxes {}
if {$master ne "NULL"} {
    set width [$master getWidth]
    set height [$master getHeight]
    note [format "lef: %s %s, %.3f x %.3f um" $design [$master getType] [microns_of $width] [microns_of $height]]
    foreach term [$master getMTerms] {
        set name [$term getName]
        set boxes {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[$term getSigType] in {POWER GROUND}} {
            set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
            lappend supply_pins $name
            note "lef: supply pin $name, [llength $boxes] shapes on [join $layers { }]"
            expect {$layers eq "M9"} "supply pin $name is on [join $layers { }], not M9 alone"
            continue
        }
        lappend lef_pins $name
        expect {[llength $boxes] == 1} "pin $name has [llength $boxes] shapes"
        lassign [lindex $boxes 0] layer x0 y0 x1 y1
        dict set pin_boxes $name [list $layer $x0 $y0 $x1 $y1]
        if {$x0 == 0} {
            set edge west
            set along $y0
        } elseif {$x1 == $width} {
            set edge east
            set along $y0
        } elseif {$y0 == 0} {
            set edge south
            set along $x0
        } elseif {$y1 == $height} {
            set edge north
            set along $x0
        } else {
            note "FAIL pin $name does not reach an edge"
            continue
        }
        set centre [expr {$along + (($edge in {west east}) ? ($y1 - $y0) : ($x1 - $x0)) / 2}]
        dict lappend edge_pins "$edge $layer" $centre
        regsub {\[\d+\]$} $name {} bus
        dict lappend bus_pins "$bus $layer" [list $edge $centre]
    }
    note "lef: [llength $lef_pins] signal pins"

    # pin map, with the step between neighbours on the same edge and layer
    note [format "lef pin map: %-6s %-5s %5s %19s %10s %10s" edge layer pins "span um" "min step" "mode step"]
    foreach key [lsort [dict keys $edge_pins]] {
        set places [lsort -integer [dict get $edge_pins $key]]
        set steps {}
        foreach low [lrange $places 0 end-1] high [lrange $places 1 end] {
            dict incr steps [expr {$high - $low}]
        }
        set smallest ""
        set common ""
        dict for {step count} $steps {
            if {$smallest eq "" || $step < $smallest} { set smallest $step }
            if {$common eq "" || $count > [dict get $steps $common]} { set common $step }
        }
        note [format "lef pin map: %-6s %-5s %5d %8.3f to %8.3f %10s %10s" {*}$key [llength $places] \
            [microns_of [lindex $places 0]] [microns_of [lindex $places end]] \
            [expr {$smallest eq "" ? "-" : [format %.3f [microns_of $smallest]]}] \
            [expr {$common eq "" ? "-" : [format %.3f [microns_of $common]]}]]
    }

    note [format "lef pins by bus: %-15s %-6s %-5s %5s %19s %10s" bus edge layer pins "span um" "mode step"]
    foreach key [lsort [dict keys $bus_pins]] {
        lassign $key bus layer
        set places [lsort -integer [lmap pin [dict get $bus_pins $key] {lindex $pin 1}]]
        set edges [lsort -unique [lmap pin [dict get $bus_pins $key] {lindex $pin 0}]]
        set steps {}
        foreach low [lrange $places 0 end-1] high [lrange $places 1 end] {
            dict incr steps [expr {$high - $low}]
        }
        set common "-"
        if {[dict size $steps]} {
            set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
            set common [format %.3f [microns_of $common]]
        }
        note [format "lef pins by bus: %-15s %-6s %-5s %5d %8.3f to %8.3f %10s" $bus [join $edges /] $layer \
            [llength $places] [microns_of [lindex $places 0]] [microns_of [lindex $places end]] $common]
    }

    # feedthrough bit k of the west edge faces bit k of the east edge
    set facing 0
    set feedthrough 0
    foreach name $lef_pins {
        if {![regexp {^ft_in_(data|ctrl)(\[\d+\])$} $name -> bus bit]} continue
        incr feedthrough
        set out ft_out_$bus$bit
        if {![dict exists $pin_boxes $out]} continue
        lassign [dict get $pin_boxes $name] layer_in - in_y0 - in_y1
        lassign [dict get $pin_boxes $out] layer_out - out_y0 - out_y1
        if {$layer_in eq $layer_out && $in_y0 == $out_y0 && $in_y1 == $out_y1} {
            incr facing
        }
    }
    note "lef: $facing of $feedthrough feedthrough inputs face their output"
    expect {$feedthrough > 0 && $facing == $feedthrough} "[expr {$feedthrough - $facing}] feedthrough bits do not face each other"

    # obstructions cover each signal layer but at the pins
    set covered {}
    set clashes 0
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
        dict set covered $layer [expr {[dict get $covered $layer] + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        dict for {name pin} $pin_boxes {
            lassign $pin pin_layer x0 y0 x1 y1
            if {$pin_layer eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                incr clashes
            }
        }
    }
    set area [expr {double($width) * $height}]
    note "lef obstructions: [join [lmap layer [lsort [dict keys $covered]] {format "%s %.2f%%" $layer [expr {100.0 * [dict get $covered $layer] / $area}]}] {, }]"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        expect {[dict exists $covered $layer] && [dict get $covered $layer] > 0.99 * $area} "the obstructions leave more than 1% of $layer open"
    }
    expect {$clashes == 0} "$clashes obstructions overlap a signal pin"
}

# liberty, a library for max and one for min analysis at each corner
define_corners {*}$back_end_corners
set liberty_pins {}
foreach corner $back_end_corners {
  foreach {library side} [list ${design}_$corner max ${design}_${corner}_min min] {
    set label [expr {$side eq "max" ? "$corner liberty" : "$corner min liberty"}]
    if {![attempt $label {read_liberty -corner $corner -$side $views/$library.lib}]} continue
    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
        note "FAIL $label has no cell $design"
        continue
    }
    set roles {}
    set clocks {}
    foreach arcs [$cell timing_arc_sets] {
        dict incr roles [$arcs role]
        if {[$arcs role] in {setup hold} && [$arcs from] ne "NULL"} {
            dict set clocks [[$arcs from] name] 1
        }
    }
    set names {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend names [[$members next] name]
            }
            $members finish
        } else {
            lappend names [$port name]
        }
    }
    $iterator finish
    if {$side eq "max"} {
        dict set liberty_pins $corner [lsort $names]
        set max_roles $roles
    } else {
        expect {$roles eq $max_roles} "$corner min liberty has other arcs than the max one"
    }
    note "$label: [llength $names] pins, clock pins [lsort [dict keys $clocks]], arcs [join [lmap role [lsort [dict keys $roles]] {format "%s %d" $role [dict get $roles $role]}] {, }]"
    expect {[lsort [dict keys $clocks]] eq {clk_core clk_fab clk_ring}} "$label checks against [lsort [dict keys $clocks]]"
    foreach role {setup hold {Reg Clk to Q} {max clock tree path} {min clock tree path}} {
        expect {[dict exists $roles $role]} "$label has no $role arc"
    }
    if {[llength $lef_pins]} {
        expect {[lsort $lef_pins] eq [lsort $names]} "$label and lef pins differ"
    }
  }
}

# the block as the only instance of a top
if {$master ne "NULL" && [dict size $liberty_pins] == [llength $back_end_corners]} {
    set buses {}
    foreach name $lef_pins {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            dict set buses $base [expr {[dict exists $buses $base] ? max([dict get $buses $base], $bit) : $bit}]
        } else {
            dict set buses $name ""
        }
    }
    set declarations {}
    set connections {}
    dict for {base high} $buses {
        set term [$master findMTerm [expr {$high eq "" ? $base : "$base\[0\]"}]]
        set direction [string tolower [$term getIoType]]
        lappend declarations "  $direction [expr {$high eq "" ? "" : "\[$high:0\] "}]$base;"
        lappend connections ".$base\($base\)"
    }
    set wrapper $build/read_views_top.v
    set out [open $wrapper w]
    puts $out "module read_views_top ([join [dict keys $buses] {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $design u_block ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    if {[attempt "wrapper" {read_verilog $wrapper; link_design read_views_top}]} {
        set block_pins [get_pins -quiet u_block/*]
        note "wrapper: u_block linked with [llength $block_pins] pins"
        expect {[llength $block_pins] == [llength $lef_pins] + [llength $supply_pins]} "the wrapper's block has [llength $block_pins] pins"

        # zero-delay context, so that every arc of the model is timed once
        set source [open $views/$design.func.sdc]
        foreach line [split [read $source] \n] {
            if {[string match "create_clock *" $line]} {
                eval $line
            }
        }
        close $source
        set core_scan [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11} {string cat scan_*\[$chain\]}]
        foreach {clock patterns} [list clk_core [list noc_* scan_en scan_mode {*}$core_scan] \
                clk_fab {ft_* scan_*[12] scan_*[13] scan_*[14]} clk_ring {ring_* scan_*[15]}] {
            set_input_delay 0 -clock $clock [get_ports -quiet $patterns -filter "direction == input"]
            set_output_delay 0 -clock $clock [get_ports -quiet $patterns -filter "direction == output"]
        }
        foreach {side corner} [list max [lindex $back_end_corners 0] min [lindex $back_end_corners end]] {
            sta::redirect_string_begin
            report_checks -path_delay $side -scenes $corner -format slack_only
            set text [sta::redirect_string_end]
            set slacks {}
            foreach {line group slack} [regexp -all -inline -line {^(\S+)\s+(-?[\d.]+)\s*$} $text] {
                lappend slacks $slack
            }
            expect {[llength $slacks] == 3} "the wrapper times [llength $slacks] clocks for $side at $corner"
            note "wrapper: zero-delay ports around u_block, worst $side slack at $corner of clk_core, clk_fab and clk_ring [join $slacks { }] ps (not judged)"
        }
    }
}

# netlists, parasitics and constraints, in a session of their own
set sta_log $build/logs/read_views_sta.log
file mkdir [file dirname $sta_log]
set status [catch {exec sta -no_init -exit [info script] > $sta_log 2>@1} error]
set source [open $sta_log]
set sta_output [read $source]
close $source
expect {$status == 0} "sta stopped: [lindex [split $error \n] 0]"
set netlist_ports {}
set supply_warnings 0
set scanning 0
foreach line [split $sta_output \n] {
    if {[string match "read_views: kit libraries*" $line]} {
        set scanning 1
    }
    if {[regexp {^read_views: netlist ports: (.*)$} $line -> names]} {
        set netlist_ports [lsort $names]
    } elseif {[regexp {^read_views: (.*)$} $line -> text]} {
        lappend ::notes $text
        puts $line
    } elseif {[regexp {Warning 201: .* instance .* port (VDD|VSS) not found} $line]} {
        incr supply_warnings
    } elseif {$scanning && [regexp -nocase {(^error|not found|unknown|syntax)} $line]} {
        note "FAIL sta: $line"
    }
}
if {$supply_warnings} {
    note "power netlist: $supply_warnings macro supply pins have no pg_pin in the macros' liberty"
}
expect {[llength $netlist_ports] > 0} "sta listed no netlist port"
expect {$netlist_ports eq [lsort $lef_pins]} "netlist ports and lef pins differ"
expect {[string match "*worst setup slack*" $sta_output] && [string match "*worst hold slack*" $sta_output]} "sta did not time the func constraints"

# layout in klayout
set code {
import sys
from collections import Counter
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
print("cells", " ".join(cell.name for cell in tops))
top = tops[0]
box = top.bbox()
print("bbox", box.left, box.bottom, box.right, box.top, layout.dbu)
children = Counter()
for instance in top.each_inst():
    children[layout.cell(instance.cell_index).name] += instance.size()
print("instances", sum(children.values()), len(children))
for index in layout.layer_indexes():
    count = top.shapes(index).size()
    if count:
        print("shapes", layout.get_info(index).layer, layout.get_info(index).datatype, count)
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[attempt "gds" {set gds_output [exec $python -c $code $views/$design.gds]}]} {
    set shapes {}
    foreach line [split $gds_output \n] {
        switch [lindex $line 0] {
            cells { set top_cells [lrange $line 1 end] }
            bbox { lassign [lrange $line 1 end] x0 y0 x1 y1 unit }
            instances { lassign [lrange $line 1 end] instance_count structure_count }
            shapes { lappend shapes "[lindex $line 1]/[lindex $line 2] [lindex $line 3]" }
            default { note "FAIL gds: unread line $line" }
        }
    }
    expect {[info exists top_cells] && $top_cells eq $design} "the gds has the top cells [expr {[info exists top_cells] ? $top_cells : {}}]"
    expect {[info exists instance_count] && $instance_count > 0} "the gds top cell places nothing"
    if {[info exists x1] && $master ne "NULL"} {
        note [format "gds: top %s, %.3f x %.3f um, %d instances of %d structures, shapes by layer %s" $design \
            [expr {($x1 - $x0) * $unit}] [expr {($y1 - $y0) * $unit}] $instance_count $structure_count [join $shapes {, }]]
        expect {abs(($x1 - $x0) * $unit - [microns_of $width]) < 0.001 && abs(($y1 - $y0) * $unit - [microns_of $height]) < 0.001} \
            "the gds outline differs from the lef"
    }
}

set failures [llength [lsearch -all $::notes "FAIL *"]]
set out [open $report_file w]
puts $out "# generated by scripts/read_views.tcl from the views in $views"
puts $out [join $::notes \n]
puts $out [expr {$failures ? "read_views: FAIL ($failures)" : "read_views: PASS"}]
close $out
if {$failures} {
    puts "read_views: FAIL ($failures), see $report_file"
    exit 1
}
puts "read_views: PASS, $report_file"
