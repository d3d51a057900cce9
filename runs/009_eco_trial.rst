Repair trial on the routed block
================================

The repair stage (``flow/eco.tcl``) stopped in run 007 with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place8375/Y' and net 'net8375' at grid (98895, 36765): found route to 1 pins, expected 14

because ``global_route -start_incremental`` makes the resizer estimate the
nets that it measures from global routes, and the routed database carries
none. A trial copy of the script (not committed) in build/eco_try set
``estimate_parasitics -placement`` after the start of the incremental route.
The repair then ran, but on placement estimates it saw none of the setup
misses that extraction shows (-103.8 ps), and it closed hold with 5 buffers
where extraction has 162 failing endpoints at FF::

    eco: routed, setup -103.78881129374376 ps (tns -1703.5104506247824), hold -24.285684671506257 ps (tns -1561.3581601175795)
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 2006 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco: 5760 cells new, resized or moved, 11021 nets rerouted

Legalization then moved 5,760 cells, and 11,021 nets would have been routed
again. The trial was stopped there, since the repair did not act on the
extracted misses. The repair must see the extracted parasitics for the nets
that it does not change and global routes for those it does. 
A second trial routed the whole design globally in the repair session,
estimated every net from those routes and then read the extraction over them,
so that the resizer would measure extracted nets and estimate the ones that it
changes from global routes. It stopped in the setup repair on a net whose
global route missed one of its 37 pins::

    eco: global-route estimate, setup -64.85212393038034 ps, hold -69.83155748244785 ps
    eco: routed, setup -103.78881129374376 ps (tns -1703.5104506247824), hold -24.285684671506257 ps (tns -1561.3581601175795)
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7254/Y' and net 'net7254' at grid (120555, 28785): found route to 36 pins, expected 37

The repair stage therefore stays switched off. The next attempt leaves
``repair_timing`` out: the feedthrough port inverters are fenced with their
stage and sized by hand, and hold is mended with delay cells inserted on the
failing scan inputs (``insert_buffer -load_pins`` with a buffer and net name),
both on the extracted block.
