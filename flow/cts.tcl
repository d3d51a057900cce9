source flow/load.tcl
source flow/settings_back_end.tcl
source flow/scan.tcl

read_checkpoint $build/3_place.odb $back_end_corners $func_sdc
set block [ord::get_db_block]
set_dont_use $place_dont_use
set_wire_rc -clock -layer $cts_wire_layer

remember_placed

# macro clock pins
# the tree builder puts the SRAMs on a macro tree of their own that arrives well ahead of the registers,
# so their clock pins are taken off before the tree and hung on register leaves after it
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks $iterm [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# fabric clock trunk
# the tree builder put registers of two stages under one leaf, up to 120 um apart, so clk_fab gets a root at its pin,
# a repeater and a tap for each stage, and trees are built only below the taps. The mid-span repeater stands as far
# along the lane as the edge ones, so that the three branches carry the same wire at every corner. The root and the
# repeaters are marked as timing buffers, which the tree builder does not buffer again.
proc group_at {x y} {
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $group
            }
        }
    }
    return NULL
}

proc add_clock_buffer {name input x y timing} {
    global fab_clock_buffer
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $fab_clock_buffer]
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    if {$timing} {
        $buffer setSourceType TIMING
    }
    set group [group_at $x $y]
    if {$group ne "NULL"} {
        $group addInst $buffer
    }
    return $output
}

set fab_net [[$block findBTerm clk_fab] getNet]
set fab_sinks {}
foreach iterm [$fab_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set stage other
    regexp "^u_feedthrough\\.([join $fab_stages |])_" [[$iterm getInst] getName] -> stage
    dict lappend fab_sinks $stage $iterm
}
set total_y 0.0
foreach stage $fab_stages {
    require {[dict exists $fab_sinks $stage]} "no clk_fab registers in the $stage stage"
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [dict get $fab_sinks $stage] {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength [dict get $fab_sinks $stage]]
    dict set tap_x $stage [expr {$sum_x / $count}]
    dict set tap_y $stage [expr {$sum_y / $count}]
    set total_y [expr {$total_y + $sum_y / $count}]
}

set pin_box [lindex [[lindex [[$block findBTerm clk_fab] getBPins] 0] getBoxes] 0]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set root_y [expr {$total_y / [llength $fab_stages]}]
set root_net [add_clock_buffer clk_fab_root $fab_net $root_x $root_y 1]

set edge_stages [lmap stage $fab_stages {expr {$stage eq "mid" ? [continue] : $stage}}]
set branch 0.0
foreach stage $edge_stages {
    set branch [expr {$branch + abs([dict get $tap_x $stage] - $root_x) + abs([dict get $tap_y $stage] - $root_y)}]
}
set branch [expr {$branch / [llength $edge_stages]}]
dict set repeater_x mid [expr {$root_x - $branch / 2.0}]
foreach stage $edge_stages {
    dict set repeater_x $stage [expr {($root_x + [dict get $tap_x $stage]) / 2.0}]
}

foreach stage $fab_stages {
    set trunk [add_clock_buffer clk_fab_trunk_$stage $root_net [dict get $repeater_x $stage] $root_y 1]
    set tap [add_clock_buffer clk_fab_tap_$stage $trunk [dict get $tap_x $stage] [dict get $tap_y $stage] 0]
    foreach iterm [dict get $fab_sinks $stage] {
        $iterm disconnect
        $iterm connect $tap
    }
    puts [format "cts: clk_fab %s tap at %.1f %.1f um, repeater at %.1f um, %d registers" $stage \
        [microns [dict get $tap_x $stage]] [microns [dict get $tap_y $stage]] [microns [dict get $repeater_x $stage]] \
        [llength [dict get $fab_sinks $stage]]]
}

# other clk_fab registers on the nearest tap
if {[dict exists $fab_sinks other]} {
    foreach iterm [dict get $fab_sinks other] {
        lassign [$iterm getAvgXY] found x y
        set nearest ""
        foreach stage $fab_stages {
            set distance [expr {abs($x - [dict get $tap_x $stage]) + abs($y - [dict get $tap_y $stage])}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $stage
                set nearest_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect [$block findNet clk_fab_tap_$nearest]
        puts "cts: [[$iterm getInst] getName] on the clk_fab $nearest tap"
    }
}

# clock trees
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_sink_cluster_size \
    -sink_clustering_max_diameter $cts_sink_cluster_diameter \
    -balance_levels -repair_clock_nets -dont_use_dummy_load

# fabric tree cells into the fence of their stage
# the tree cells join no fence of their own, so legalizing would push them out of the lane below the stage
foreach stage $fab_stages {
    set tap [$block findInst clkbuf_clk_fab_tap_$stage]
    set group [$tap getGroup]
    if {$group eq "NULL"} continue
    set pending [list [[$tap findITerm Y] getNet]]
    set adopted 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr adopted
            }
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    puts "cts: $adopted clk_fab tree cells placed in the [$group getName] fence"
}

# leaf buffers beside their registers
# the tree builder leaves some leaf buffers up to 50 um from their registers where the channels between the SRAMs
# are full, and the long leaf wire then breaks the clock slew limit. Each leaf buffer is put at the median of its sinks.
set moved_leaves 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set xs {}
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set middle [expr {[llength $xs] / 2}]
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    $buffer setLocation [expr {[lindex [lsort -integer $xs] $middle] - [$master getWidth] / 2}] \
        [expr {[lindex [lsort -integer $ys] $middle] - [$master getHeight] / 2}]
    incr moved_leaves
}
puts "cts: $moved_leaves leaf buffers moved to their registers"

# register leaves of a tree, up to its clock gates
proc register_leaves {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set has_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
                set has_register 1
            }
        }
        if {$has_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getAvgXY]
        }
    }
    return {}
}

# macro clock pins on the nearest register leaf
# an SRAM clock pin is 25 fF, so each macro gets a buffer of its own fed from the net above the nearest leaf buffer.
# That keeps it at the depth of the registers without loading the leaf.
set macro_buffer_master [[ord::get_db] findMaster $cts_macro_buffer]
set macro_buffers {}
foreach {iterm root} $macro_clocks {
    set inst [$iterm getInst]
    if {[dict exists $macro_buffers [$inst getName]]} {
        $iterm connect [dict get $macro_buffers [$inst getName]]
        continue
    }
    set best ""
    set best_distance 0
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach leaf [register_leaves [$block findNet $root]] {
        lassign [driver_location $leaf] found x y
        if {!$found} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    require {$best ne ""} "no register leaf of $root for [$inst getName]"
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set index [dict size $macro_buffers]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$index]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    dict set macro_buffers [$inst getName] $net
    puts [format "cts: %s clocked from %s, its leaf buffer %.1f um away" [$inst getName] [$parent getName] [microns $best_distance]]
}

# tree buffers over their loads
# the tree builder places each buffer for where its loads stood before the leaf moves above, and legalizing pushes
# a buffer that it placed over an SRAM to the SRAM's edge. In run 025 a BUFx12 at the west end of the bank band
# drove ten leaf buffers 30 to 114 um east of it, whose inputs read up to 132 ps of slew at TT at sign-off. From the
# leaves up, each tree buffer goes to the point whose farthest distance
# to its loads and to the cell that drives it is least, outside the SRAMs, where that shortens the farthest by more
# than cts_relocate_gain. The leaf buffers stay at their registers' median, and the fabric trunk and the macro
# buffers where they were put. SRAMs that abut count as one.
proc tree_buffers_in_order {root_nets} {
    set order {}
    set pending $root_nets
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                set output [[$inst findITerm Y] getNet]
                lappend order $inst
            } else {
                continue
            }
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    return $order
}

proc outside_macros {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set step [dbu 1.0]
        set moves [list [list [expr {$x0 - $step}] $y] [list [expr {$x1 + $step}] $y] \
            [list $x [expr {$y0 - $step}]] [list $x [expr {$y1 + $step}]]]
        set best ""
        foreach move $moves {
            lassign $move mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $move
                set best_distance $distance
            }
        }
        return $best
    }
    return [list $x $y]
}

proc farthest {x y points} {
    set far 0
    foreach point $points {
        lassign $point px py
        set far [expr {max($far, abs($px - $x) + abs($py - $y))}]
    }
    return $far
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set merged 1
while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $macro_boxes] && !$merged} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes]} {incr j} {
            lassign [lindex $macro_boxes $i] ax0 ay0 ax1 ay1
            lassign [lindex $macro_boxes $j] bx0 by0 bx1 by1
            if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} continue
            set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
            set macro_boxes [lreplace [lreplace $macro_boxes $j $j] $i $i $union]
            set merged 1
            break
        }
    }
}
set root_nets [lmap port {clk_core clk_fab clk_ring} {[$block findBTerm $port] getNet}]
set relocated 0
set relocated_gain 0.0
foreach buffer [lreverse [tree_buffers_in_order $root_nets]] {
    if {[regexp {^clkbuf_(clk_fab_|macro_)} [$buffer getName]]} continue
    set input [[$buffer findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} continue
    set output [[$buffer findITerm Y] getNet]
    set points [list [lrange [$driver getAvgXY] 1 2]]
    set loads 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set loads 0
            break
        }
        lappend points [lrange [$iterm getAvgXY] 1 2]
        incr loads
    }
    if {!$loads} continue
    set us [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
    set vs [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
    set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
    set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2.0}]
    lassign [outside_macros [expr {round(($u + $v) / 2.0)}] [expr {round(($u - $v) / 2.0)}] $macro_boxes] x y
    lassign [[$buffer findITerm Y] getAvgXY] found now_x now_y
    set gain [expr {[farthest $now_x $now_y $points] - [farthest $x $y $points]}]
    if {$gain <= [dbu $cts_relocate_gain]} continue
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    incr relocated
    set relocated_gain [expr {$relocated_gain + $gain}]
}
puts [format "cts: %d tree buffers moved over their loads, farthest load or driver %.0f um nearer in all" $relocated \
    [microns [expr {round($relocated_gain)}]]]

puts "cts: [adopt_new_cells] tree cells placed in their fence"
global_connect
detailed_placement
estimate_parasitics -placement

# tree reports, ideal constraints still in force
sta::redirect_file_begin $reports/4_cts_tree.txt
report_clock_skew -setup
report_clock_skew -hold
sta::redirect_file_end

# propagated clocks and the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# leaves split where their registers stand in two places
# the tree builder clusters registers up to cts_sink_cluster_diameter apart, and a cluster that spans SRAMs leaves
# its far registers behind a long leaf wire: in run 025 a BUFx8 at the median of 20 registers stood 38 um, across
# two SRAMs, from seven of them, which read 75 ps of clock slew at TT at sign-off against the specification's 60.
# A leaf whose registers read more than cts_leaf_slew at SS on this estimate gets a second buffer of its master, fed
# from the same net, for its registers beyond cts_leaf_reach, at their median; the first goes to the rest's median.
proc median_point {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

proc place_at {inst point} {
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set split 0
set split_registers 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set sinks {}
            break
        }
        lappend sinks $iterm
        set pin [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        require {$pin ne ""} "no timing pin for the clock pin of [[$iterm getInst] getName]"
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {![llength $sinks] || $worst <= $cts_leaf_slew} continue
    set leaf [$driver getInst]
    lassign [$driver getAvgXY] found x y
    set near {}
    set far {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        if {abs($sink_x - $x) + abs($sink_y - $y) > [dbu $cts_leaf_reach]} {
            lappend far $iterm
        } else {
            lappend near $iterm
        }
    }
    if {![llength $far] || ![llength $near]} continue
    set index $split
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_split_$index]
    set output [odb::dbNet_create $block clknet_split_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
    }
    place_at $buffer [median_point $far]
    place_at $leaf [median_point $near]
    puts [format "cts: leaf %s split, %.1f ps at SS, %d of %d registers beyond %.0f um on a buffer of their own" \
        [$net getName] $worst [llength $far] [llength $sinks] $cts_leaf_reach]
    incr split
    incr split_registers [llength $far]
}
puts "cts: $split leaves split, $split_registers registers on their new buffers, [adopt_new_cells] placed in their fence"
if {$split} {
    detailed_placement
    estimate_parasitics -placement
}

# clk_core groups aligned
# the tree builder balances the clock gates as macro sinks, without their subtrees, and the later moves of gates and
# leaf buffers shift each group again, so the mean arrival of the registers behind each gate and of the ungated
# registers spread over 90 ps at SS in run 023. Delay buffers above groups that are late anyway are taken out, and
# then pad buffers go in front of the topmost cells that serve only one early group, toward the latest group.
proc tree_input {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    return [expr {[string match ICG* $master] ? $pin eq "CLK" : [regexp {^(BUF|INV|CKINV)} $master] && $pin eq "A"}]
}

proc survey_groups {root_net} {
    global parent_of groups_below arrivals cell_input
    array unset parent_of
    array unset groups_below
    array unset arrivals
    array unset cell_input
    set pending [list [list $root_net "" ungated]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net above group
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[tree_input $iterm]} {
                set gate [string match ICG* [[$inst getMaster] getName]]
                set parent_of($name) $above
                set cell_input($name) $iterm
                set output [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output $name [expr {$gate ? $name : $group}]]
                }
                continue
            }
            set pin [sta::find_pin "[string map {\\ {}} $name]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set time [get_property $pin arrival_max_rise]
            if {![string is double -strict $time] || $time > 1e6} continue
            lappend arrivals($group) $time
            for {set cell $above} {$cell ne ""} {set cell $parent_of($cell)} {
                dict set groups_below($cell) $group 1
            }
        }
    }
    set means {}
    foreach group [array names arrivals] {
        dict set means $group [expr {[tcl::mathop::+ {*}$arrivals($group)] / [llength $arrivals($group)]}]
    }
    return $means
}

proc bypass_buffer {name} {
    set inst [[ord::get_db_block] findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc add_pads {name count} {
    global cell_input cts_pad_buffer
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cts_pad_buffer]
    set iterm $cell_input($name)
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set pad clkbuf_pad_[incr ::pad_count]
        set buffer [odb::dbInst_create $block $master $pad]
        set output [odb::dbNet_create $block ${pad}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $iterm connect $net
}

if {$cts_align_groups} {
    set ::pad_count 0
    set root [[$block findBTerm clk_core] getNet]
    set bypassed 0
    for {set round 0} {$round < 4} {incr round} {
        set means [survey_groups $root]
        set ungated [dict get $means ungated]
        set late {}
        foreach name [lsort [array names groups_below]] {
            if {![string match delaybuf_* $name]} continue
            set total 0.0
            set count 0
            foreach group [dict keys $groups_below($name)] {
                set total [expr {$total + [dict get $means $group] * [llength $arrivals($group)]}]
                incr count [llength $arrivals($group)]
            }
            if {$total / $count < $ungated + $cts_pad_step / 2} continue
            if {[llength [lmap other $late {expr {[dict keys $groups_below($other)] eq [dict keys $groups_below($name)] ? 1 : [continue]}}]]} continue
            lappend late $name
        }
        if {![llength $late]} break
        foreach name $late {
            bypass_buffer $name
        }
        incr bypassed [llength $late]
        detailed_placement
        estimate_parasitics -placement
    }
    for {set pass 1} {$pass <= $cts_pad_passes} {incr pass} {
        set means [survey_groups $root]
        set target [tcl::mathfunc::max {*}[dict values $means]]
        set added 0
        dict for {group mean} $means {
            set count [expr {int(round(($target - $mean) / $cts_pad_step))}]
            if {$count <= 0} continue
            foreach name [array names groups_below] {
                if {[dict keys $groups_below($name)] ne [list $group]} continue
                set parent $parent_of($name)
                if {$parent ne "" && [dict keys $groups_below($parent)] eq [list $group]} continue
                add_pads $name $count
                incr added $count
            }
        }
        puts [format "cts: clk_core group means %.1f to %.1f ps, %d pad buffers toward %.1f ps" \
            [tcl::mathfunc::min {*}[dict values $means]] $target $added $target]
        adopt_new_cells
        detailed_placement
        estimate_parasitics -placement
    }
    set means [survey_groups $root]
    puts [format "cts: clk_core groups aligned, %d delay buffers bypassed, %d pads, group means %.1f to %.1f ps" $bypassed \
        $::pad_count [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}

# scan chains along the clock leaves
if {$cts_restitch} {
    lassign [restitch_chains $build/scan_chains.txt] leaf_hops later length new_leaf_hops new_later new_length
    estimate_parasitics -placement
    puts [format "cts: scan chains restitched, %d leaf hops to %d, %d onto a later leaf to %d, scan wire %.0f to %.0f um" \
        $leaf_hops $new_leaf_hops $later $new_later [microns $length] [microns $new_length]]
}
puts "cts: before repair, setup [worst_slack -max] ps (tns [total_negative_slack -max]), hold [worst_slack -min] ps"
sta::redirect_file_begin $reports/4_cts_before_repair.txt
report_checks -path_delay min -group_path_count 3 -digits 1
report_checks -path_delay max -group_path_count 1 -digits 1
sta::redirect_file_end

# repair
# case analysis holds the scan enable and scan mode constant here, so repair_design would leave their
# fanout of over 10,000 pins unbuffered. The constants are lifted while it runs.
# The restitched scan hops are repaired with the placement's slew margin.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent

# hold
# the delay cells are freed for hold only, since one of them replaces several buffers on a scan hop
unset_dont_use $hold_delay_cells
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
    puts "cts: hold repair stopped, $message"
}
set_dont_use $hold_delay_cells
puts "cts: [adopt_new_cells] repair cells placed in their fence"
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/4_cts_check.txt
estimate_parasitics -placement
check_supplies

write_db $build/4_cts.odb

# reports
sta::redirect_file_begin $reports/4_cts_skew.txt
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
sta::redirect_file_end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $reports/4_cts_paths.txt
sta::redirect_file_begin $reports/4_cts_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_design_area
puts "cts: setup [worst_slack -max] ps (tns [total_negative_slack -max]), hold [worst_slack -min] ps (tns [total_negative_slack -min])"
