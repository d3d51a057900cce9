FLOW_HOME ?= /opt/orfs/flow
BACK_END_TCL := flow/load.tcl flow/settings.tcl flow/settings_back_end.tcl constraints/ksp_slice.func.sdc
KIT_GDS = $(wildcard build/kit/gds/*.gds)

# the SRAMs have no layout in the kit, so their cells stay empty in the stream
GDS_ALLOW_EMPTY := fake.*

.PHONY: cts route finish gds

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/cts.tcl $(BACK_END_TCL)
	$(call run,$(OPENROAD) flow/cts.tcl,4_cts)
	@grep "^cts:" $(LOGS)/4_cts.log

route: $(BUILD)/5_route.odb

$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb flow/route.tcl $(BACK_END_TCL)
	$(call run,$(OPENROAD) flow/route.tcl,5_route)
	@grep "^route:" $(LOGS)/5_route.log

finish: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb: $(BUILD)/5_route.odb flow/finish.tcl $(BACK_END_TCL) scripts/check_vt.py
	$(call run,$(OPENROAD) flow/finish.tcl,6_finish)
	@grep "^finish:" $(LOGS)/6_finish.log
	$(PYTHON) scripts/check_vt.py $(BUILD)/6_final.v $(BUILD)/6_final.def

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(call run,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=ksp_slice \
	    -rd in_def=$(BUILD)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=build/kit/klayout/asap7.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,6_gds)
	@grep -E "^\[(ERROR|WARNING)\]" $(LOGS)/6_gds.log || true
