THREADS ?= 8
DESIGN_JSON ?= design.json
PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad -no_init -exit
BUILD := build/ksp_slice
LOGS := $(BUILD)/logs
KIT := build/kit/manifest.json

export THREADS
export PYTHON_EXE := $(PYTHON)
export TMPDIR := /tmp

design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1))
DESIGN_FILES = $(call design_field,files)
DESIGN_TOP = $(call design_field,top)

# run a stage into its log, and show the end of the log when it fails
run = mkdir -p $(LOGS) $(BUILD)/reports && ($(1)) > $(LOGS)/$(2).log 2>&1 || (tail -n 30 $(LOGS)/$(2).log; exit 1)

.PHONY: kit synth floorplan pdn place image ci-place check-floorplan check-vt check-logs early clean-build

kit: $(KIT)

$(KIT): FORCE
	$(PYTHON) flow/make_kit.py

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl $(KIT)
	@test -f $(DESIGN_JSON) || (echo "no $(DESIGN_JSON)"; exit 1)
	@test "$(DESIGN_TOP)" = ksp_slice || (echo "top in $(DESIGN_JSON) is '$(DESIGN_TOP)', not ksp_slice"; exit 1)
	$(call run,DESIGN_FILES="$(DESIGN_FILES)" yosys -c flow/synth.tcl,1_synth)
	@grep -A2 "Chip area for module '\\\\ksp_slice'" $(BUILD)/reports/synth_stat.txt

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/load.tcl flow/settings.tcl constraints/ksp_slice.func.sdc
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_floorplan)
	@grep "^floorplan:" $(LOGS)/2_floorplan.log

pdn: $(BUILD)/2_pdn.odb

$(BUILD)/2_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/load.tcl flow/settings.tcl
	$(call run,$(OPENROAD) flow/pdn.tcl,2_pdn)
	@grep "^pdn:" $(LOGS)/2_pdn.log

place: $(BUILD)/3_place.odb image

$(BUILD)/3_place.odb: $(BUILD)/2_pdn.odb flow/place.tcl flow/scan.tcl flow/load.tcl flow/settings.tcl constraints/ksp_slice.func.sdc scripts/check_vt.py
	$(call run,$(OPENROAD) flow/place.tcl,3_place)
	@grep "^place:" $(LOGS)/3_place.log
	@cat $(BUILD)/reports/3_place_timing.txt $(BUILD)/reports/3_place_bands.txt

image: $(BUILD)/3_place.png

$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/image.py
	$(call run,$(PYTHON) flow/image.py $(BUILD)/3_place.def $@,3_place_image)

check-vt: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_vt.py $(BUILD)/1_synth.v
	$(PYTHON) scripts/check_vt.py $(BUILD)/3_place.v $(BUILD)/3_place.def

check-floorplan: $(BUILD)/3_place.odb
	$(call run,$(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)
	@grep "^check_floorplan:" $(LOGS)/check_floorplan.log

# a constraint that matches nothing shows as a warning in the stage logs
check-logs: $(BUILD)/3_place.odb
	@if grep -HE '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing)' $(LOGS)/2_floorplan.log $(LOGS)/3_place.log; then \
	    echo "constraints name objects that do not exist"; exit 1; fi
	@echo "check-logs: every constraint matched"

ci-place: kit synth floorplan pdn place check-logs check-vt check-floorplan

early: $(BUILD)/3_place.odb
	signoff run signoff/ksp_slice.toml --early $(BUILD)/3_place.odb

clean-build:
	rm -rf $(BUILD)

FORCE:
