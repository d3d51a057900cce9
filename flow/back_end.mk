FLOW_HOME ?= /opt/orfs/flow
BACK_END_TCL := flow/load.tcl flow/settings.tcl flow/settings_back_end.tcl constraints/ksp_slice.func.sdc
KIT_GDS = $(wildcard build/kit/gds/*.gds)

# the SRAMs have no layout in the kit, so their cells stay empty in the stream
GDS_ALLOW_EMPTY := fake.*

.PHONY: cts route eco finish gds

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/cts.tcl $(BACK_END_TCL)
	$(call run,$(OPENROAD) flow/cts.tcl,4_cts)
	@grep "^cts:" $(LOGS)/4_cts.log

route: $(BUILD)/5_route.odb

$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb flow/route.tcl $(BACK_END_TCL)
	$(call run,$(OPENROAD) flow/route.tcl,5_route)
	@grep "^route:" $(LOGS)/5_route.log

# the last setup and hold misses are repaired on the routed block, with extracted parasitics
eco: $(BUILD)/5_eco.odb

$(BUILD)/5_eco.odb: $(BUILD)/5_route.odb flow/eco.tcl $(BACK_END_TCL)
	$(call run,$(OPENROAD) flow/eco.tcl,5_eco)
	@grep "^eco:" $(LOGS)/5_eco.log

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

# hand-off views: LEF, netlist, SDC and GDS, then Liberty and SPEF one corner a session
.PHONY: views final-checks routed-image signoff

views: $(BUILD)/6_final.gds
	$(call run,$(OPENROAD) flow/views.tcl,7_views)
	$(call run,VIEW_CORNER=SS $(OPENROAD) flow/views.tcl,7_views_SS)
	$(call run,VIEW_CORNER=FF $(OPENROAD) flow/views.tcl,7_views_FF)
	@ls $(BUILD)/views

# the project's own checks of the routed block, beside the sign-off command
final-checks: $(BUILD)/6_final.odb
	$(call run,CHECK_CORNER=SS $(OPENROAD) scripts/final_checks.tcl,final_checks_SS)
	@grep "^final_checks:" $(LOGS)/final_checks_SS.log
	$(call run,CHECK_CORNER=FF $(OPENROAD) scripts/final_checks.tcl,final_checks_FF)
	@grep "^final_checks:" $(LOGS)/final_checks_FF.log
	$(PYTHON) scripts/check_vt.py $(BUILD)/6_final.v $(BUILD)/6_final.def
	$(MAKE) scan-flush NETLIST=$(BUILD)/6_final.v SCAN_CHAINS=$(BUILD)/scan_chains.txt
	$(MAKE) reset-xcheck NETLIST=$(BUILD)/6_final.v

routed-image: $(BUILD)/6_final.odb flow/image.py
	$(call run,$(PYTHON) flow/image.py $(BUILD)/6_final.def $(BUILD)/6_final.png,6_image)

# the whole level from a clean build to GDS, the sign-off command in both modes and every corner, and the own checks
# every step runs even when an earlier check fails, and the target fails if any did
signoff:
	$(MAKE) clean-build
	$(MAKE) ci-place cts route eco finish gds views
	status=0; \
	signoff run signoff/ksp_slice.toml -j $(THREADS) --out build/signoff/full || status=1; \
	$(MAKE) final-checks || status=1; \
	exit $$status
