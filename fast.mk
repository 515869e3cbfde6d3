# Speed grade 1.2 GHz: level pmon_fast
#
# The shipping function (the base with ECO 1, ECO 2 and ECO 3) synthesized
# afresh from the patched RTL and laid out in the released footprint at a
# core period of 833 ps. Every setting that the speed grade changes lives in
# this file, in flow/fast/ and in signoff/pmon_fast.toml; the released levels
# read none of them.

FAST_PERIOD_PS := 833
FAST_PERIOD_NS := 0.833
FAST_SETTINGS := flow/fast/settings.tcl

# The patch list is one setting. ECO 1 still waits for its approval, so a
# build without it (pmon_fast_no_eco1) is carried through placement with the
# same settings; eco3_alone is ECO 3 on the sources without ECO 1.
FAST_PATCHES ?= bench_cases eco1 eco2 eco3
FAST_NO_ECO1_PATCHES ?= bench_cases eco2 eco3_alone

pmon_fast_dir := build/fast
pmon_fast_patches := $(FAST_PATCHES)
pmon_fast_no_eco1_dir := build/fast_no_eco1
pmon_fast_no_eco1_patches := $(FAST_NO_ECO1_PATCHES)
FAST_LEVELS := pmon_fast pmon_fast_no_eco1

# Flow files that every stage reads, besides its own script
FAST_FLOW_INPUTS := $(FLOW_COMMON) $(FAST_SETTINGS) flow/pins.txt flow/constraints.tcl flow/check_timing.tcl flow/check_supply.tcl \
    flow/check_grid.tcl flow/scenes.tcl flow/macro_clocks.tcl tools/pnr_cts.tcl $(SDC)

# Environment of a speed-grade flow session
fast_flow_env = FLOW_SETTINGS=$(FAST_SETTINGS) PMON_CORE_PERIOD=$(FAST_PERIOD_PS)

define fast_level_rules

# Patch list, written only when it changes
$($(1)_dir)/patches.txt: FORCE
	@mkdir -p $($(1)_dir)
	@echo '$($(1)_patches)' > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

# Copy the sources, apply the patches and set the period in the design file
$($(1)_dir)/src/.eco_sources: $($(1)_dir)/patches.txt scripts/eco_sources.py $(wildcard eco/*.patch) $(RTL_FILES) \
        tb/pmon_tb.sv design.json $(wildcard tests/cases/*/*) $(wildcard model/*.py)
	@python3 scripts/eco_sources.py --level pmon_fast --patches "$$$$(cat $($(1)_dir)/patches.txt)" \
	    --period-ns $(FAST_PERIOD_NS) --out $($(1)_dir)/src > $($(1)_dir)/sources.log 2>&1 \
	    || { tail -20 $($(1)_dir)/sources.log; exit 1; }
	@grep -E '^eco sources: (pmon_fast into|wrote)' $($(1)_dir)/sources.log

$($(1)_dir)/sources.hash: $($(1)_dir)/src/.eco_sources
	@cd $($(1)_dir)/src && sha256sum rtl/*.sv > ../sources.hash.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

# Synthesize the patched RTL afresh at the speed grade's period
$($(1)_dir)/synth/pmon.v $($(1)_dir)/synth/figures.txt $($(1)_dir)/synth/libraries.txt &: export PMON_CORE_PERIOD := $(FAST_PERIOD_PS)
$($(1)_dir)/synth/pmon.v $($(1)_dir)/synth/figures.txt $($(1)_dir)/synth/libraries.txt &: $($(1)_dir)/sources.hash tools/synth.tcl $(SDC)
	$$(call run_eco_synth,$($(1)_dir)/synth,$($(1)_dir)/src/rtl)

$(1)-synth: $($(1)_dir)/synth/pmon.v
.PHONY: $(1)-synth $(1)-place $(1)-cts $(1)-global-route $(1)-final
$(1)-place: $($(1)_dir)/pnr/7_place.odb
$(1)-cts: $($(1)_dir)/pnr/8_cts.odb
$(1)-global-route: $($(1)_dir)/pnr/9_global_route.odb
$(1)-final: $($(1)_dir)/pnr/12_final.gds
endef
$(foreach level,$(FAST_LEVELS),$(eval $(call fast_level_rules,$(level))))

# One layout stage of a level: $(call fast_stage_rule,LEVEL,STAGE,PREVIOUS)
# A stage reruns when its script, the flow files, the settings or the stage
# before it change in content.
define fast_stage_rule
$($(1)_dir)/pnr/$(2).hash: FORCE $(if $(3),$($(1)_dir)/pnr/$(3).odb,$($(1)_dir)/synth/pmon.v)
	@mkdir -p $($(1)_dir)/pnr
	@sha256sum flow/$($(2)_script).tcl $(FAST_FLOW_INPUTS) \
	    $(if $(3),$($(1)_dir)/pnr/$(3).odb,$($(1)_dir)/synth/pmon.v $($(1)_dir)/synth/figures.txt) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$($(1)_dir)/pnr/$(2).odb: $($(1)_dir)/pnr/$(2).hash
	@echo "layout: $(1) $(2) ($($(2)_script).tcl), log in $($(1)_dir)/pnr/$(2).log"
	@start=$$$$(date +%s); \
	IN=$($(1)_dir)/pnr/$(3) OUT=$($(1)_dir)/pnr/$(2) NETLIST=$($(1)_dir)/synth/pmon.v SDC=$(SDC) \
	    SYNTH_FIGURES=$($(1)_dir)/synth/figures.txt $(fast_flow_env) \
	    $(ROUTER_RUN) flow/$($(2)_script).tcl > $($(1)_dir)/pnr/$(2).log 2>&1 \
	    || { rm -f $($(1)_dir)/pnr/$(2).odb; tail -30 $($(1)_dir)/pnr/$(2).log; echo "layout: $(1) $(2) FAILED"; exit 1; }; \
	echo "layout: $(1) $(2) done in $$$$(( $$$$(date +%s) - start )) s"
endef
# The speed grade places its pins from the released slot's record after the floorplan
1_pins_script := pins
FAST_STAGES := 1_floorplan 1_pins 2_taps 3_grid 4_scan 5_global_place 6_stitch 7_place 8_cts 9_global_route 10_route 11_eco 12_final
$(foreach level,$(FAST_LEVELS),$(foreach index,1 2 3 4 5 6 7 8 9 10 11 12 13,\
    $(eval $(call fast_stage_rule,$(level),$(word $(index),$(FAST_STAGES)),$(filter-out _,$(word $(index),_ $(FAST_STAGES)))))))

# Merge the cell layouts into the routed layout
build/fast/pnr/12_final.gds: build/fast/pnr/12_final.odb flow/stream.py
	$(call stream_gds,build/fast/pnr/12_final.def,$@,build/fast/pnr/12_final_gds.log)
build/fast_no_eco1/pnr/12_final.gds: build/fast_no_eco1/pnr/12_final.odb flow/stream.py
	$(call stream_gds,build/fast_no_eco1/pnr/12_final.def,$@,build/fast_no_eco1/pnr/12_final_gds.log)

# Setup by class and clock arrivals by unit of one stage, at SS and FF, each
# corner in a session of its own: make fast-classes [FAST_CLASS_LEVEL=...]
# [FAST_CLASS_STAGE=...]. A routed stage is timed from its own SPEF, a placed
# one from the placement estimate; the stages before the tree are timed with
# ideal clocks.
FAST_CLASS_LEVEL ?= pmon_fast
FAST_CLASS_STAGE ?= 11_eco
fast_class_parasitics = $(if $(filter 10_route 11_eco,$(1)),$($(FAST_CLASS_LEVEL)_dir)/pnr/$(1).spef,placement)
fast_class_tree = $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_% 7_%,$(1)),0,1)
.PHONY: fast-classes released-classes
fast-classes:
	@for corner in SS FF; do \
	    IN=$($(FAST_CLASS_LEVEL)_dir)/pnr/$(FAST_CLASS_STAGE) OUT=$($(FAST_CLASS_LEVEL)_dir)/pnr/$(FAST_CLASS_STAGE) CORNER=$$corner \
	    PARASITICS=$(call fast_class_parasitics,$(FAST_CLASS_STAGE)) CLOCK_TREE_BUILT=$(call fast_class_tree,$(FAST_CLASS_STAGE)) \
	    SDC=$(SDC) FLOW_THREADS=4 $(fast_flow_env) $(ROUTER_RUN) flow/fast/path_classes.tcl \
	        > $($(FAST_CLASS_LEVEL)_dir)/pnr/$(FAST_CLASS_STAGE)_classes_$$corner.log 2>&1 \
	    || { tail -20 $($(FAST_CLASS_LEVEL)_dir)/pnr/$(FAST_CLASS_STAGE)_classes_$$corner.log; exit 1; }; \
	    cat $($(FAST_CLASS_LEVEL)_dir)/pnr/$(FAST_CLASS_STAGE)_$$corner.classes; \
	done

# The released pmon_eco3, routed at 909 ps, timed at the speed grade's period
# from its extracted parasitics: the plan's starting point
released-classes: build/eco/pmon_eco3/final.odb
	@test -f build/eco/pmon_eco3/final.spef || { echo "classes: no build/eco/pmon_eco3/final.spef"; exit 1; }
	@mkdir -p build/fast/released
	@for corner in SS FF; do \
	    IN=build/eco/pmon_eco3/final OUT=build/fast/released/pmon_eco3_833 CORNER=$$corner PARASITICS=build/eco/pmon_eco3/final.spef \
	    SDC=$(SDC) FLOW_THREADS=4 PMON_CORE_PERIOD=$(FAST_PERIOD_PS) $(ROUTER_RUN) flow/fast/path_classes.tcl \
	        > build/fast/released/classes_$$corner.log 2>&1 || { tail -20 build/fast/released/classes_$$corner.log; exit 1; }; \
	    cat build/fast/released/pmon_eco3_833_$$corner.classes; \
	done

# Picture of the speed grade's routed layout, drawn large and scaled down as
# the base's
.PHONY: picture-fast
picture-fast: doc/layout_fast.png
doc/layout_fast.png: build/fast/pnr/12_final.odb flow/picture.tcl
	@IN=build/fast/pnr/12_final.def OUT=$(abspath build/fast/pnr)/layout.png PICTURE_LAYERS="M6 M7" PICTURE_HEIGHT=1000 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > build/fast/pnr/picture.log 2>&1 \
	    || { tail -20 build/fast/pnr/picture.log; exit 1; }
	@convert build/fast/pnr/layout.png -resize 900x -colors 32 $@
	@echo "picture: $@ from build/fast/pnr/layout.png"

# The speed grade's signal pins must equal the released slot's record
FAST_PINS_DEF ?= build/fast/pnr/7_place.def
.PHONY: check-fast-pins check-fast-pins-fails
check-fast-pins: build/fast/pnr/7_place.odb
	@python3 scripts/pin_record.py --check --def $(FAST_PINS_DEF) --record flow/pins.txt

# The check must fail on a copy of the placed layout with irq moved by one track
check-fast-pins-fails: build/fast/pnr/7_place.odb
	@echo "pins: a copy of $(FAST_PINS_DEF) with irq moved by 0.144 um, which must fail"
	@mkdir -p build/fast/pins_damaged
	@awk '/^    - irq / { inside = 1 } inside && /PLACED \(/ { sub(/PLACED \( [0-9]+/, "PLACED ( " ($$4 + 144)); inside = 0 } { print }' \
	    $(FAST_PINS_DEF) > build/fast/pins_damaged/placed.def
	@status=0; python3 scripts/pin_record.py --check --def build/fast/pins_damaged/placed.def --record flow/pins.txt \
	    > build/fast/pins_damaged/check.log 2>&1 || status=$$?; cat build/fast/pins_damaged/check.log; \
	    if [ $$status -eq 0 ]; then echo "pins: the moved pin passed"; exit 1; fi; \
	    grep -q '^pins: irq is ' build/fast/pins_damaged/check.log && grep -q '^pins: FAIL, 1 of ' build/fast/pins_damaged/check.log \
	        || { echo "pins: failed for another reason"; exit 1; }; \
	    echo "pins: the moved pin failed, as it must"
