run,date,commit,stage,clk_core_wns_ps,clk_core_tns_ps,hold_ps,overflow,drc,cells,design_area_um2,record
001,2026-12-23,ee2b766,place,83.0,0.0,-9.3 (ideal clocks),n/a,n/a,76270,20138,runs/001_trial_placement.rst
002,2026-12-23,94329a7,place (make ci in a clean clone THREADS=6),25.9,0.0,-9.3 (ideal clocks),n/a,n/a,76497,see log,runs/002_ci_clean_clone.rst
