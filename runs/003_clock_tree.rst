Clock trees and repair on the placed slice
==========================================

The clock trees were built on the placement of 76,270 cells (setup +83 ps at SS
with estimated parasitics), with SS and FF loaded, clock wires estimated on M5
and the SRAM clock pins taken off the tree before it was built. The stage is
``make cts`` (``flow/cts.tcl``). The first attempt was stopped because it read
an earlier placement that was replaced while it ran.

Macro clock pins
----------------

With each SRAM clock pin put straight onto the nearest register leaf, the work
buffers were clocked 143 ps after their address registers, and hold repair
needed 11,314 buffers, of which 604 could not be legalized::

    372.9  372.9   clock network delay (propagated)
     50.0  432.9   library hold time
           -138.2   slack (VIOLATED)
    [INFO RSZ-0032] Inserted 11314 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 604 instances:

The cause is the macros' clock pin capacitance of 25 fF each (two on a
register file), hung on a leaf buffer that also drives 20 flip-flops and up to
47 um away. Each macro now gets a BUFx12 of its own at its clock pin, fed from
the net that drives the nearest leaf buffer, so it sits at the registers' depth.
The worst hold then became a register-to-register miss of 70 ps.

Hold repair
-----------

Hold repair with buffers only reached its limit of 15% of the cells
(``RSZ-0060``) after 8,157 buffers. Most of the 3,984 failing endpoints are
scan inputs (``SI``) on short hops between leaves of different latency. The
HB delay cells were then allowed for hold repair alone, and 4,096 cells
closed hold to +7.9 ps.

Scan enable
-----------

Case analysis holds ``scan_en`` and ``scan_mode`` at 0 in the functional
SDC, so repair_design left ``scan_en`` unbuffered with 11,200 pins
(``GRT-0281`` at global route). The constants are now lifted while
repair_design runs, which inserted 535 buffers on the two nets.

Results
-------

==================== ============ ============ ============ ============
Run                  Setup (ps)   Hold (ps)    Hold cells   Area (um2)
==================== ============ ============ ============ ============
placement            +83.0        -9.3         0            ..
leaf pins            +45.3        -138.2       11,314       no legal
macro buffers        +45.9        -70.3        8,157        stopped
delay cells          +30.1        +7.9         4,096        20,724
scan enable buffered +24.7        +7.9         4,096        20,893
==================== ============ ============ ============ ============

Setup and hold in the first two columns are the worst of SS and FF, before
repair for the middle rows and after it for the last two.

Open points
-----------

The trees are deep and uneven. At SS the ``clk_core`` registers arrive between
about 190 ps (the engine clock gate) and 440 ps, and ``clk_fab`` registers
between 163 and 220 ps::

    Clock clk_core
     439.13 source latency u_sequencer.event_valid$_SDFF_PP0_/CLK ^
    -192.36 target latency u_fft_engine.u_clock_gate.u_icg/CLK ^

The port registers are therefore up to 80 ps from the mean arrival, against
the 30 ps that sign-off allows, and the spread is what drives the hold cell
count. ``-balance_levels`` changed the spread by less than 3 ps.
