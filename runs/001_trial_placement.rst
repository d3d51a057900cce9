==========================
001 Trial placement
==========================

The first run of the full-size RTL through ``make ci-place`` (synthesis,
floorplan, power grid, scan swap and stitching, timing-driven global and
detailed placement) at ``THREADS=8``. It took 19.5 minutes.

Synthesis gave 77,494 cells with 10,067 um2 of cell area, against 42,000
cells and 7,000 um2 in the architecture's estimate. The engine alone is 46,548
cells. Each 20 x 16 product tree maps to 1,100 to 2,300 gates, because the
carry-save rows are built from XOR and majority gates and no full-adder cell
is used, and the QN-only flip-flops of the kit add an inverter to most
registers. ``LANES`` stays at 4, the only implemented value. The outline was
recomputed from this area:

.. code-block:: text

   floorplan: cells 10067.0 um2, macros 9138.7 um2, core target 36934.0 um2
   floorplan: die 245.808 x 153.630 um (1.600:1), core 243.648 x 151.470 um, utilization 52.0%
   floorplan: engine 1.1-75.3, crossbar 75.3-80.3, banks 80.3-122.3, lane 128.6-152.6 um
   check_floorplan: 16 chains traced, 11183 flops
   check_floorplan: PASS

Placement met setup at SS with estimated parasitics, scan flip-flops, clock
gates, 5% derates and the uncertainties in. The worst core path is the egress
port path from ``noc_out_ready`` (470 ps outside) to the enables of the output
register, with 83 ps to spare.

.. code-block:: text

   group          wns (ps)     tns (ps)  endpoints  hold (ps)
   clk_core                         0.0          0      -1.58
   clk_fab                          0.0          0      -9.30
   worst slack max 83.03
   Design area 20138 um^2 55% utilization.

   band                     rows  cells um2   free um2     used
   engine         1.1-   75.3 um     6624.0    14565.2    45.5%
   crossbar      75.3-   80.3 um      483.6     1218.2    39.7%
   banks         80.3-  122.3 um     2049.5     4620.9    44.4%
   gap          122.3-  128.6 um      636.3     1514.7    42.0%
   lane         128.6-  152.6 um     1205.8     5847.6    20.6%

=========== ===================== ==================
Figure      Architecture estimate Run 001
=========== ===================== ==================
cells       42,000 (synthesis)    77,494 (synthesis)
placed      about 50,000          76,270 + 4,429 taps
cell area   7,000 um2             10,067 um2
die         222 x 139 um          245.8 x 153.6 um
RVT / LVT   not planned           68.5% / 31.5%
SLVT        0                     0
=========== ===================== ==================

Hold is shown with ideal clocks and is repaired after the clock tree. Nothing
was routed in this run, so overflow and DRC were not measured. The cell count
is above the planned 50,000 placed instances, and the engine's product trees
are the first place to recover area (full-adder cells in the mapping).
