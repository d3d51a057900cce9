Repair stage fixed, checked on the block of run 011
===================================================

The repair stage of run 011 wrote the routed block from its own session after
``extract_parasitics``, which had dropped the router's patch shapes. The
fixed ``flow/eco.tcl`` (read the routed block a second time, apply the swaps
there, write that copy) ran on the routed block of run 011, followed by
``flow/finish.tcl`` and the GDS stream with the same arguments as ``make
gds``, in a build folder of its own. The stage gave the same figures as in
run 011::

    eco: routed, setup 1.9376722526208419 ps (tns 0.0), hold -6.035033608099077 ps (tns -21.266460899549536)
    eco: 0 cells to lvt, 382 to rvt, setup 1.9376722526208419 ps, hold 2.366745697777342 ps
    eco: 382 cells swapped in the routed block

``signoff run`` then checked only routing, DRC and LVS, on a copy of the
sign-off configuration whose ``[files]`` named that build (not committed).

============================== ============================ ============================
Check                          Run 011                      Run 012
============================== ============================ ============================
DRC, new marker classes        23,582                       none (pass)
DRC and LVS, wires missing     18                           none
LVS shorts                     3                            3
routing markers                41,318                       6 (3 spacing, 3 shorts)
============================== ============================ ============================

The three shorts and the router's own markers are the six that the detailed
route left at the west end of the lane. The DRC deck ran, as in run 011, on
84 of the die's 416 windows, which the command draws, so DRC is judged on a
sample. Setup, hold, slew, power, IR drop and the other checks were not run
on this block. They do not depend on the patch shapes, so run 011's figures
stand for them, but that was reasoned and not run. The whole ``make signoff``
has not been run with the fixed stage.
