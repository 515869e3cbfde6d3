# Manitou-PMON build

.DEFAULT_GOAL := place

LAYOUT_DIR := build/pnr
PLACED_NETLIST ?= $(LAYOUT_DIR)/7_place.v

include tools/tools.mk

SDC := constraints/pmon.sdc
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl

# Layout stages, each with the files whose content decides a rerun
STAGES := 1_floorplan 2_taps 3_grid 4_scan 5_global_place 6_stitch 7_place
1_floorplan_script := floorplan
1_floorplan_inputs := flow/constraints.tcl $(SYNTH_NETLIST) $(SYNTH_FIGURES) $(SDC)
2_taps_script := taps
2_taps_inputs := $(LAYOUT_DIR)/1_floorplan.odb
3_grid_script := pdn
3_grid_inputs := flow/check_supply.tcl $(LAYOUT_DIR)/2_taps.odb
4_scan_script := scan_swap
4_scan_inputs := flow/check_supply.tcl $(LAYOUT_DIR)/3_grid.odb
5_global_place_script := global_place
5_global_place_inputs := flow/constraints.tcl $(SDC) $(LAYOUT_DIR)/4_scan.odb
6_stitch_script := scan_stitch
6_stitch_inputs := flow/check_supply.tcl flow/constraints.tcl flow/check_timing.tcl $(SDC) $(LAYOUT_DIR)/5_global_place.odb
7_place_script := place
7_place_inputs := flow/constraints.tcl flow/check_timing.tcl flow/check_supply.tcl $(SDC) $(LAYOUT_DIR)/6_stitch.odb

.PHONY: floorplan global_place place check-floorplan check-floorplan-fails picture clean-layout FORCE

floorplan: $(LAYOUT_DIR)/4_scan.odb
global_place: $(LAYOUT_DIR)/6_stitch.odb
place: $(LAYOUT_DIR)/7_place.odb

# Hash each stage's inputs, and touch the hash only when it changes
$(LAYOUT_DIR)/%.hash: FORCE
	@mkdir -p $(LAYOUT_DIR)
	@sha256sum flow/$($*_script).tcl $(FLOW_COMMON) $($*_inputs) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Run one stage in the router
define stage_rule
$(LAYOUT_DIR)/$(1).hash: $(filter $(LAYOUT_DIR)/%.odb $(SYNTH_NETLIST) $(SYNTH_FIGURES),$($(1)_inputs))
$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).hash
	@echo "layout: $(1) ($($(1)_script).tcl), log in $(LAYOUT_DIR)/$(1).log"
	@start=$$$$(date +%s); \
	IN=$(LAYOUT_DIR)/$(2) OUT=$(LAYOUT_DIR)/$(1) NETLIST=$(SYNTH_NETLIST) SDC=$(SDC) SYNTH_FIGURES=$(SYNTH_FIGURES) \
	    $(ROUTER_RUN) flow/$($(1)_script).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	    || { rm -f $(LAYOUT_DIR)/$(1).odb; tail -30 $(LAYOUT_DIR)/$(1).log; echo "layout: $(1) FAILED"; exit 1; }; \
	echo "layout: $(1) done in $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach index,1 2 3 4 5 6 7,$(eval $(call stage_rule,$(word $(index),$(STAGES)),$(word $(index),_ $(STAGES)))))

# Check the placed design against the floorplan and scan targets
check-floorplan: SHELL := /bin/bash
check-floorplan: $(LAYOUT_DIR)/7_place.odb
	@echo "check: floorplan and scan of $(LAYOUT_DIR)/7_place.def"
	@DEF=$(LAYOUT_DIR)/7_place.def SYNTH_FIGURES=$(SYNTH_FIGURES) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB-'; \
	    exit $${PIPESTATUS[0]}

# The check must fail on a copy with one macro turned R90
check-floorplan-fails: SHELL := /bin/bash
check-floorplan-fails: $(LAYOUT_DIR)/7_place.odb
	@echo "check: floorplan check on a copy with u_sram_a_odd_1 at R90, which must fail"
	@sed -E '/u_sram_a_odd_1.u_macro fakeram/ s/\) (N|FN|S|FS) ;/) W ;/' $(LAYOUT_DIR)/7_place.def > $(LAYOUT_DIR)/broken.def
	@grep -q 'u_sram_a_odd_1.u_macro fakeram.*) W ;' $(LAYOUT_DIR)/broken.def
	@DEF=$(LAYOUT_DIR)/broken.def SYNTH_FIGURES=$(SYNTH_FIGURES) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/broken.log 2>&1; \
	    status=$$?; grep -E 'FAIL' $(LAYOUT_DIR)/broken.log; \
	    if [ $$status -eq 0 ]; then echo "check: the broken copy passed"; exit 1; fi; \
	    grep -q '^macro_legal_faults .* FAIL$$' $(LAYOUT_DIR)/broken.log || { echo "check: failed for another reason"; exit 1; }; \
	    echo "check: the broken copy failed, as it must"

# Picture of the placed layout
picture: doc/layout.png

# The viewer leaves out cells under a few pixels, so the picture is drawn large and then scaled down.
doc/layout.png: $(LAYOUT_DIR)/7_place.odb flow/picture.tcl
	@IN=$(LAYOUT_DIR)/7_place.def OUT=$(abspath $(LAYOUT_DIR))/layout.png PICTURE_LAYERS="" PICTURE_HEIGHT=1000 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@convert $(LAYOUT_DIR)/layout.png -resize 900x -colors 32 $@
	@echo "picture: $@ from $(LAYOUT_DIR)/layout.png"

clean-layout:
	rm -rf $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/*.hash $(LAYOUT_DIR)/*.log
