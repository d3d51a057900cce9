source flow/load.tcl

# every supply pin on the grid
# the grid has no block pins, because the chip feeds it at the points that the power grid stage writes; the check
# runs beside placement, since it takes over a minute on one thread
read_db $build/2_pdn.odb
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}
puts "check_pdn: every VDD and VSS pin is on the grid"
