Closure trials after the first sign-off run
==========================================

Each miss of run 008 was traced to a cause, and each fix was tried on its own
stage before the whole flow ran again (run 011). The trials ran from the
flow of commit 8486d45 or a copy of one stage script, in build folders of
their own, on the RTL with the packed rings.

RTL
---

The ``rtl`` check could not pair 112 registers of the row exponent store.
Synthesis mapped ``logic [7:0] entry [16]`` of each ring through a memory and
named the bits ``entry[0][0..63]`` and ``entry[1][0..63]``, by 64-bit halves.
With ``logic [15:0][7:0] entry`` the synthesized netlist names them
``entry[0]`` to ``entry[127]``, like every other packed register. The
``bench`` check passed on the changed RTL (17 of 17 items, 99.2 cycles per
pencil) and so did the sequencer unit test. Synthesis gave 102 um2 more cell
area (11,409.7 um2), so the floorplan stage now takes the frozen die size
instead of deriving it, and starts at 52.3%.

Placement
---------

With the QN inverters of the edge stages in their stage's fence, global
placement stopped twice::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The small fences settle early (the west fence at an overflow of 0.13, the
mid-span fence at 0.20) while the core is still near 0.9, and a rise of 0.02
in one of them after the total wire length has grown by a quarter counts as
divergence. The default step coefficient stopped at iteration 230, 1.03 at
iteration 400. At 1.01 the fences finished at iterations 969 to 1,221 and
the core followed. Adding the port cells to the
fences only after global placement also converged at the default
coefficient, but left the inverters at the fence's inner edge, so it was not
taken. The placement at 1.01 repeated exactly in run 011 (741 port buffers,
571 repair cells adopted), so the stage is pinned to 4 threads.

Clock tree and global route
---------------------------

On that placement (with the old grid) the tree stage moved 1,132 leaf
buffers to the median of their registers.

========================= =================== ===================
Figure                    Run 007             Trial
========================= =================== ===================
CTS, before repair        -3.9 / -101.9 ps    9.0 / -102.6 ps
CTS, after repair         11.8 / -20.8 ps     7.7 / 6.8 ps
hold cells at CTS         8,202               7,398
global route, setup       -60.1 ps            -51.1 ps
global route, hold        -24.8 ps            -1.5 ps
global route overflow     0                   0 (M2 at 47%)
========================= =================== ===================

Setup and hold are in ps at the global-route estimate, both corners loaded.
The hold misses at the pair buffer's scan hops came from the far leaf
buffers. With a hold margin of 25 ps at global route the repair found 10,698
endpoints below it and had not ended after 12 minutes. It was stopped, and
the margin went back to 10 ps.

Static IR drop
--------------

A static analysis of 3_place.odb (the block before the clock tree) with the
sign-off command's layer and via resistances, the sign-off run's instance
powers scaled to 103.5 mW and the same 2 x 2 um feed boxes reads about 0.45
points above the routed block's sign-off figure. Setting one layer group's
resistance near zero in turn showed that M8, M9 and the crowding at the feed
points carry about 2.6 of the 3.0 points of mean drop. The worst point, work
buffer macro 3, adds a sideways run in one or two M6 straps.

===================================================== ========= =========
Grid                                                  VDD (%)   VSS (%)
===================================================== ========= =========
run 008 grid (sign-off figure 8.54 / 7.57)            9.00      8.02
M5 at 5.4 um, own M6/M7 on the register files         4.99      3.23
M5 at 5.4 um, wide M8/M9, register-file straps        2.35      1.95
M5 at 7.2 um, M8 at 6 um, M9 4 um, register-file      2.37      2.29
straps at 3.6 um (taken)
===================================================== ========= =========

M8 stays at its largest legal width (2.0 um). The M5 straps take 6.7% of
the layer's tracks (4.4% before). The grid's DRC, LVS and routing were left
to run 011.

Repair on the routed block
--------------------------

Three versions of ``flow/eco.tcl`` ran on the routed block of run 007, with
its extraction read back.

* Reading paths with ``find_timing_paths`` after cells had been replaced
  crashed the session (signal 11 in ``sta::Properties::getProperty``). Every
  round now lists its paths before it replaces a cell, and the hold paths are
  read from the timer's report.
* Delay cells at the 523 hold endpoints under 10 ps (522 inserted) stopped
  the detailed route after 6 minutes on pins that the ECO did not touch::

      [ERROR DRT-1231] Pin u_feedthrough.east_data\[172\]$_DFF_P_/SI does not have access point

  The delay cells were dropped from the stage.
* Swaps between RVT and LVT twins change no wire. 207 cells to LVT took
  setup from -103.8 to -44.9 ps, the rest being the ``ft_out_ctrl[19]``
  port path that the fence change removes. 528 cells to RVT, each with
  100 ps of setup room, took hold from -24.3 to -12.0 ps.

Not checked here: the new grid's DRC and LVS, detailed routing of the new
placement, and sign-off on any of it. Run 011 covers them.
