source flow/load.tcl

read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# the M9 pairs are centred on the 40 um bump columns
set core_left [microns [[$block getCoreArea] xMin]]
foreach {layer shape} $straps {
    lassign $shape width spacing pitch offset
    if {$layer eq "M9"} {
        set offset [expr {fmod($bump_pitch / 2 - $core_left - $width - $spacing / 2 + 10 * $pitch, $pitch)}]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via array between M6 and M7 breaks V6 spacing, and the one between M8 and M9 breaks the layout rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros, joined on M5 over their M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_64x256} \
    -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# register files, also with M6 and M7 straps of their own up to the M8 straps
define_pdn_grid -name register_files -macro -cells {fakeregfile_32x46} \
    -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.6
foreach {layer shape} $register_file_straps {
    lassign $shape width spacing pitch offset
    add_pdn_stripe -grid register_files -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid register_files -layers {M7 M8}

pdngen

check_supplies

# feed points on the M9 straps, on a checkerboard alternating VDD and VSS
proc strap_centres {net_name layer_name} {
    set centres {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
                lappend centres [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [microns [$box yMin]] [microns [$box yMax]]]
            }
        }
    }
    return $centres
}

set core [$block getCoreArea]
set sources [open $build/power_sources.toml w]
set count {VDD 0 VSS 0}
for {set column 0} {20.0 + 40.0 * $column < [microns [$core xMax]]} {incr column} {
    for {set row 0} {20.0 + 40.0 * $row < [microns [$core yMax]]} {incr row} {
        set x [expr {20.0 + 40.0 * $column}]
        set y [expr {20.0 + 40.0 * $row}]
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set best {}
        foreach strap [strap_centres $net M9] {
            lassign $strap centre low high
            if {$y < $low || $y > $high} continue
            if {$best eq "" || abs($centre - $x) < abs([lindex $best 0] - $x)} {
                set best $strap
            }
        }
        require {$best ne ""} "no $net strap on M9 near ($x, $y)"
        set x [lindex $best 0]
        dict lappend points $net [list $x $y]
        dict incr count $net
    }
}
foreach net {VDD VSS} {
    set entries [lmap point [dict get $points $net] {format {["M9", %.3f, %.3f]} {*}$point}]
    puts $sources "sources.$net = \[[join $entries {, }]\]"
}
close $sources
puts "pdn: feed points VDD [dict get $count VDD], VSS [dict get $count VSS], written to $build/power_sources.toml"

write_db $build/2_pdn.odb
