FLOW_HOME ?= /opt/orfs/flow
BACK_END_TCL := flow/load.tcl flow/settings.tcl flow/settings_back_end.tcl constraints/ksp_slice.func.sdc
KIT_GDS = $(wildcard build/kit/gds/*.gds)

# the SRAMs have no layout in the kit, so their cells stay empty in the stream
GDS_ALLOW_EMPTY := fake.*

.PHONY: cts route eco finish gds

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/cts.tcl flow/scan.tcl scripts/check_clock_slew.tcl $(BACK_END_TCL)
	$(call run,$(OPENROAD) flow/cts.tcl,4_cts)
	@grep "^cts:" $(LOGS)/4_cts.log
	@# the clock-pin slew at TT, which sign-off reads only on the routed block; a tree that misses it is not kept
	@if CLOCK_DB=$@ $(OPENROAD) scripts/check_clock_slew.tcl > $(LOGS)/4_cts_clock_slew.log 2>&1; then \
	    grep "^check_clock_slew:" $(LOGS)/4_cts_clock_slew.log; \
	else \
	    tail -n 5 $(LOGS)/4_cts_clock_slew.log; mv $@ $(BUILD)/4_cts_failed.odb; exit 1; \
	fi

route: $(BUILD)/5_route.odb

$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb flow/route.tcl $(BACK_END_TCL)
	$(call run,$(OPENROAD) flow/route.tcl,5_route)
	@grep "^route:" $(LOGS)/5_route.log

# the last setup and hold misses are repaired on the routed block, with extracted parasitics
eco: $(BUILD)/5_eco.odb

$(BUILD)/5_eco.odb: $(BUILD)/5_route.odb flow/eco.tcl flow/eco_hold.tcl $(BACK_END_TCL)
	@rm -f $(BUILD)/5_eco_hold_dropped.txt
	$(call run,$(OPENROAD) flow/eco.tcl,5_eco)
	@grep "^eco:" $(LOGS)/5_eco.log
	@# a patch session that stops is handled as a patch that is not kept: in run 032 the detailed router crashed
	@# (signal 11) in the patch's fourth attempt, and the flow stopped there
	$(call run,$(OPENROAD) flow/eco_hold.tcl,5_eco_hold) || { cp $(BUILD)/5_eco_swapped.odb $(BUILD)/5_eco.odb && \
	    echo "eco_hold: FALLBACK the patch's session stopped, the swapped block is passed on" | tee -a $(LOGS)/5_eco_hold.log; }
	@grep "^eco_hold:" $(LOGS)/5_eco_hold.log
	@# a patch that was not kept leaves the resized drivers to a route of their own; if that session stops too,
	@# the swapped block stands
	@if grep -q "^eco_hold: FALLBACK" $(LOGS)/5_eco_hold.log && [ -s $(BUILD)/5_eco_resize.txt ]; then \
	    { $(call run,ECO_HOLD_CELLS=0 $(OPENROAD) flow/eco_hold.tcl,5_eco_resize); } || { cp $(BUILD)/5_eco_swapped.odb $(BUILD)/5_eco.odb && \
	    echo "eco_hold: FALLBACK the resize session stopped, the swapped block is passed on" | tee -a $(LOGS)/5_eco_resize.log; }; \
	    grep "^eco_hold:" $(LOGS)/5_eco_resize.log; \
	fi

finish: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb: $(BUILD)/5_eco.odb flow/finish.tcl $(BACK_END_TCL) scripts/check_vt.py
	$(call run,$(OPENROAD) flow/finish.tcl,6_finish)
	@grep "^finish:" $(LOGS)/6_finish.log
	$(PYTHON) scripts/check_vt.py $(BUILD)/6_final.v $(BUILD)/6_final.def

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(call run,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=ksp_slice \
	    -rd in_def=$(BUILD)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=build/kit/klayout/asap7.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,6_gds)
	@grep -E "^\[(ERROR|WARNING)\]" $(LOGS)/6_gds.log || true

# hand-off views: LEF, netlists, SDC and GDS, Liberty and SPEF one corner a session, then the port clock, threshold mix
# and read-back reports, and the liberty against flat timing, which fails the target beyond 10 ps at any interface
.PHONY: views final-checks routed-image signoff

views: $(BUILD)/6_final.gds
	$(call run,$(OPENROAD) flow/views.tcl,7_views)
	$(call run,$(PYTHON) scripts/abstract_lef.py $(BUILD)/7_views_abstract.lef $(BUILD)/views/ksp_slice.lef \
	    --tech build/kit/lef/asap7_tech_1x_201209.lef,7_views_lef)
	$(call run,VIEW_CORNER=SS $(OPENROAD) flow/views.tcl,7_views_SS)
	$(call run,VIEW_CORNER=FF $(OPENROAD) flow/views.tcl,7_views_FF)
	$(call run,VIEW_MODE=func $(OPENROAD) flow/views.tcl,7_views_func)
	$(call run,VIEW_MODE=shift $(OPENROAD) flow/views.tcl,7_views_shift)
	$(call run,CHECK_CORNER=SS $(OPENROAD) scripts/port_clock_report.tcl,7_port_clocks_SS)
	$(call run,CHECK_CORNER=FF $(OPENROAD) scripts/port_clock_report.tcl,7_port_clocks_FF)
	$(call run,$(PYTHON) scripts/vt_mix.py $(BUILD)/6_final.v $(BUILD)/6_final.gds --lef build/kit/lef/*.lef \
	    --out $(BUILD)/views/ksp_slice.vt_mix.txt,7_vt_mix)
	$(call run,$(OPENROAD) scripts/read_views.tcl,7_read_views)
	@tail -n 1 $(BUILD)/views/ksp_slice.vt_mix.txt $(BUILD)/views/ksp_slice.read_views.txt
	@status=0; for corner in SS FF; do for side in max min; do \
	    log=$(LOGS)/7_model_check_$${corner}_$$side.log; \
	    CHECK_CORNER=$$corner CHECK_SIDE=$$side $(OPENROAD) scripts/model_check.tcl > $$log 2>&1 || status=1; \
	    grep "^model_check:" $$log || tail -n 30 $$log; \
	done; done; exit $$status

# the project's own checks of the routed block, beside the sign-off command
# a failed check does not stop the others, and the target fails at the end with the names of all that missed
final-checks: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS); missed=""; \
	for corner in SS FF; do \
	    log=$(LOGS)/final_checks_$$corner.log; \
	    if CHECK_CORNER=$$corner $(OPENROAD) scripts/final_checks.tcl > $$log 2>&1; then \
	        grep "^final_checks:" $$log; \
	    else \
	        tail -n 30 $$log; \
	        missed="$$missed final_checks_$$corner"; \
	    fi; \
	done; \
	if NOC_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_noc_boundary.tcl > $(LOGS)/final_noc_boundary.log 2>&1; then \
	    grep "^check_noc_boundary:" $(LOGS)/final_noc_boundary.log; \
	else \
	    tail -n 30 $(LOGS)/final_noc_boundary.log; \
	    missed="$$missed check_noc_boundary"; \
	fi; \
	echo "$(PYTHON) scripts/check_vt.py $(BUILD)/6_final.v $(BUILD)/6_final.def"; \
	$(PYTHON) scripts/check_vt.py $(BUILD)/6_final.v $(BUILD)/6_final.def || missed="$$missed check_vt"; \
	$(MAKE) scan-flush NETLIST=$(BUILD)/6_final.v SCAN_CHAINS=$(BUILD)/scan_chains.txt || missed="$$missed scan_flush"; \
	$(MAKE) reset-xcheck NETLIST=$(BUILD)/6_final.v || missed="$$missed reset_xcheck"; \
	if [ -n "$$missed" ]; then \
	    echo "final-checks: FAIL, missed:$$missed"; \
	    for corner in SS FF; do sed -n "s/^final_checks: FAIL /  final_checks_$$corner: /p" $(LOGS)/final_checks_$$corner.log; done; \
	    exit 1; \
	fi; \
	echo "final-checks: PASS"

routed-image: $(BUILD)/6_final.odb flow/image.py
	$(call run,$(PYTHON) flow/image.py $(BUILD)/6_final.def $(BUILD)/6_final.png,6_image)

# the whole level from a clean build to GDS, the sign-off command in both modes and every corner, and the own checks
# every step runs even when an earlier check fails, and the target fails if any did
# SIGNOFF_FLAGS=--record writes the run's main figures to runs/signoff.csv (not in CI)
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) clean-build
	$(MAKE) ci-place cts route eco finish gds
	status=0; \
	$(MAKE) views || status=1; \
	signoff run signoff/ksp_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(MAKE) final-checks || status=1; \
	exit $$status
