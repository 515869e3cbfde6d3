# Manitou-PMON build

.DEFAULT_GOAL := final

LAYOUT_DIR := build/pnr
PLACED_NETLIST ?= $(LAYOUT_DIR)/7_place.v

include tools/tools.mk
include tools/checks.mk
include views.mk

SDC := constraints/pmon.sdc
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl

# Layout stages, each with the files whose content decides a rerun
STAGES := 1_floorplan 1_pins 2_taps 3_grid 4_scan 5_global_place 6_stitch 7_place
1_floorplan_script := floorplan
1_floorplan_inputs := flow/constraints.tcl $(SYNTH_NETLIST) $(SYNTH_FIGURES) $(SDC)
1_pins_script := pins
1_pins_inputs := flow/pins.txt $(LAYOUT_DIR)/1_floorplan.odb
2_taps_script := taps
2_taps_inputs := $(LAYOUT_DIR)/1_pins.odb
3_grid_script := pdn
3_grid_inputs := flow/check_supply.tcl flow/check_grid.tcl $(LAYOUT_DIR)/2_taps.odb
4_scan_script := scan_swap
4_scan_inputs := flow/check_supply.tcl $(LAYOUT_DIR)/3_grid.odb
5_global_place_script := global_place
5_global_place_inputs := flow/constraints.tcl $(SDC) $(LAYOUT_DIR)/4_scan.odb
6_stitch_script := scan_stitch
6_stitch_inputs := flow/check_supply.tcl flow/constraints.tcl flow/check_timing.tcl $(SDC) $(LAYOUT_DIR)/5_global_place.odb
7_place_script := place
7_place_inputs := flow/constraints.tcl flow/check_timing.tcl flow/check_supply.tcl $(SDC) $(LAYOUT_DIR)/6_stitch.odb

.PHONY: floorplan global_place place check-pins check-floorplan check-floorplan-fails check-grid-fails check-gate-fails check-tree-fails picture clean-layout FORCE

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
$(foreach index,1 2 3 4 5 6 7 8,$(eval $(call stage_rule,$(word $(index),$(STAGES)),$(word $(index),_ $(STAGES)))))

# Hold the placed base's signal pins to the released slot's record
check-pins: $(LAYOUT_DIR)/7_place.odb
	@python3 scripts/pin_record.py --check --def $(LAYOUT_DIR)/7_place.def --record flow/pins.txt

# Check the placed design against the floorplan and scan targets, or
# another layout of the same floorplan
FLOORPLAN_CHECK_DEF ?= $(LAYOUT_DIR)/7_place.def
FLOORPLAN_FIGURES ?= $(SYNTH_FIGURES)
check-floorplan: SHELL := /bin/bash
check-floorplan: $(LAYOUT_DIR)/7_place.odb
	@echo "check: floorplan and scan of $(FLOORPLAN_CHECK_DEF)"
	@DEF=$(FLOORPLAN_CHECK_DEF) SYNTH_FIGURES=$(FLOORPLAN_FIGURES) \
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

# The floorplan check and the grid check must both fail on a copy with one supply strap on M7
# across the core, as the grid of release 1.1 had
check-grid-fails: SHELL := /bin/bash
check-grid-fails: $(LAYOUT_DIR)/7_place.odb
	@echo "check: grid and floorplan checks on a copy with a VDD strap on M7, which must fail"
	@IN=$(LAYOUT_DIR)/7_place.def OUT=$(LAYOUT_DIR)/grid_damaged.def \
	    openroad -no_splash -exit scripts/damage_grid.tcl > $(LAYOUT_DIR)/grid_damaged.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/grid_damaged.log; exit 1; }
	@grep '^damaged:' $(LAYOUT_DIR)/grid_damaged.log
	@GRID_DEF=$(LAYOUT_DIR)/grid_damaged.def openroad -no_splash -exit scripts/check_grid.tcl > $(LAYOUT_DIR)/grid_damaged_grid.log 2>&1; \
	    status=$$?; grep 'FAIL' $(LAYOUT_DIR)/grid_damaged_grid.log; \
	    if [ $$status -eq 0 ]; then echo "check: the grid check passed the damaged copy"; exit 1; fi; \
	    grep -q '^grid: VDD M7 longest shape .* FAIL$$' $(LAYOUT_DIR)/grid_damaged_grid.log || { echo "check: the grid check failed for another reason"; exit 1; }
	@DEF=$(LAYOUT_DIR)/grid_damaged.def SYNTH_FIGURES=$(SYNTH_FIGURES) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/grid_damaged_floorplan.log 2>&1; \
	    status=$$?; grep -E 'FAIL' $(LAYOUT_DIR)/grid_damaged_floorplan.log; \
	    if [ $$status -eq 0 ]; then echo "check: the floorplan check passed the damaged copy"; exit 1; fi; \
	    grep -q '^power_on_m7 .* FAIL$$' $(LAYOUT_DIR)/grid_damaged_floorplan.log || { echo "check: the floorplan check failed for another reason"; exit 1; }; \
	    echo "check: both checks failed on the damaged copy, as they must"

# The floorplan check must fail on a copy with one SRAM clock gate outside its channel
check-gate-fails: SHELL := /bin/bash
check-gate-fails: $(LAYOUT_DIR)/7_place.odb
	@echo "check: floorplan check on a copy with u_gate_sram_a_even_1 moved out of its channel, which must fail"
	@sed -E '/u_gate_sram_a_even_1.u_icg ICG/ s/\( -?[0-9]+ -?[0-9]+ \)/( 40000 40000 )/' $(LAYOUT_DIR)/7_place.def > $(LAYOUT_DIR)/gate_moved.def
	@grep -q 'u_gate_sram_a_even_1.u_icg ICG.*( 40000 40000 )' $(LAYOUT_DIR)/gate_moved.def
	@DEF=$(LAYOUT_DIR)/gate_moved.def SYNTH_FIGURES=$(SYNTH_FIGURES) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/gate_moved.log 2>&1; \
	    status=$$?; grep -E 'FAIL' $(LAYOUT_DIR)/gate_moved.log; \
	    if [ $$status -eq 0 ]; then echo "check: the moved copy passed"; exit 1; fi; \
	    grep -q '^sram_gate_channel_faults .* FAIL$$' $(LAYOUT_DIR)/gate_moved.log || { echo "check: failed for another reason"; exit 1; }; \
	    echo "check: the moved copy failed, as it must"

# The clock-tree stage's search for the macro clock pins must stop on a pin without its gate
check-tree-fails: SHELL := /bin/bash
check-tree-fails: $(LAYOUT_DIR)/7_place.odb
	@echo "check: macro clock search on a copy with one macro clock pin on clk_core, which must stop"
	@IN=$(LAYOUT_DIR)/7_place $(ROUTER_RUN) scripts/damage_tree.tcl > $(LAYOUT_DIR)/tree_damaged.log 2>&1; \
	    status=$$?; grep -E '^damaged:|FLW-0061' $(LAYOUT_DIR)/tree_damaged.log; \
	    if [ $$status -eq 0 ]; then echo "check: the search passed the damaged copy"; exit 1; fi; \
	    grep -q 'FLW-0061.* found 15 of the 16' $(LAYOUT_DIR)/tree_damaged.log || { echo "check: stopped for another reason"; exit 1; }; \
	    echo "check: the search stopped on the damaged copy, as it must"

# Picture of the placed layout
picture: doc/layout.png

# The viewer leaves out cells under a few pixels, so the picture is drawn large and then scaled down.
doc/layout.png: $(LAYOUT_DIR)/12_final.odb flow/picture.tcl
	@IN=$(LAYOUT_DIR)/12_final.def OUT=$(abspath $(LAYOUT_DIR))/layout.png PICTURE_LAYERS="M6 M7" PICTURE_HEIGHT=1000 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@convert $(LAYOUT_DIR)/layout.png -resize 900x -colors 32 $@
	@echo "picture: $@ from $(LAYOUT_DIR)/layout.png"

clean-layout:
	rm -rf $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/*.hash $(LAYOUT_DIR)/*.log

# Model, generated files and unit benches
UNIT_DIR := build/units
SOLVER_COUNTS := 6 7 8 10 12

.PHONY: check model-test generated-check unit-test bench-signoff early-check early-check-levels

model-test:
	@echo "test: reference model"
	@cd model && python3 -m pytest -q -p no:cacheprovider

generated-check:
	@echo "test: generated files against their generators"
	@python3 scripts/gen_cases.py --check
	@python3 scripts/gen_slot_table.py --check
	@python3 scripts/gen_slot_table.py --self-test
	@python3 scripts/gen_math_tables.py --check
	@python3 scripts/gen_bench_constants.py --check

unit-test:
	@mkdir -p $(UNIT_DIR)
	@python3 tests/unit/solver/gen_vectors.py --out build/solver/vectors > $(UNIT_DIR)/solver_vectors.log
	@for count in $(SOLVER_COUNTS); do \
	    echo "test: solver unit bench at $$count multipliers"; \
	    $(call simulate_with,tests/unit/solver/solver.f,tb_solver,1,MULTIPLIER_COUNT=$$count) > $(UNIT_DIR)/solver_$$count.log 2>&1 \
	        || { tail -20 $(UNIT_DIR)/solver_$$count.log; exit 1; }; \
	    tail -2 $(UNIT_DIR)/solver_$$count.log | head -1; \
	done
	@python3 tests/unit/backend/gen_backend_vectors.py --out build/backend/backend_vectors.hex > $(UNIT_DIR)/backend_vectors.log
	@python3 tests/unit/fit/gen_fit_vectors.py --out build/fit/fit_vectors.hex > $(UNIT_DIR)/fit_vectors.log
	@for bench in backend/backend.f:tb_pmon_backend fit/fit.f:tb_pmon_fit fit/divider.f:tb_pmon_divider fit/summary.f:tb_pmon_summary front/ingress.f:ingress_tb front/accum.f:accum_tb front/apb.f:apb_tb front/bank_gates.f:bank_gates_tb fit/results_gates.f:results_gates_tb; do \
	    list=tests/unit/$${bench%%:*}; top=$${bench##*:}; \
	    echo "test: unit bench $$top"; \
	    $(call simulate,$$list,$$top,1) > $(UNIT_DIR)/$$top.log 2>&1 \
	        || { tail -20 $(UNIT_DIR)/$$top.log; exit 1; }; \
	    grep -E '^(PASS|[0-9]+ passed)' $(UNIT_DIR)/$$top.log | tail -1; \
	done

# Sign-off checks that need only the sources
bench-signoff:
	@echo "test: sign-off lock, design, bench, coverage and mutants"
	@signoff run signoff/pmon.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci

# Constraints and taps of the placed design, before routing
early-check: $(LAYOUT_DIR)/7_place.odb
	@echo "test: sign-off early checks on $(LAYOUT_DIR)/7_place.def"
	@signoff run signoff/pmon.toml --early $(LAYOUT_DIR)/7_place.def -j 6

# The same checks on every other level, each with its own configuration:
# pmon_fast on its placed DEF, and the ECO levels, which CI does not lay out,
# on their synthesized netlists. The runs go side by side.
EARLY_ECO_LEVELS := pmon_eco1 pmon_eco2 pmon_eco3
EARLY_LOG_DIR := build/signoff/early

early-check-levels: SHELL := /bin/bash
early-check-levels: pmon_fast-place
	@mkdir -p $(EARLY_LOG_DIR) && rm -f $(EARLY_LOG_DIR)/*.status; \
	    echo "test: sign-off early checks of pmon_fast on build/fast/pnr/7_place.def, log in $(EARLY_LOG_DIR)/pmon_fast.log"; \
	    { signoff run signoff/pmon_fast.toml --early build/fast/pnr/7_place.def -j 4 > $(EARLY_LOG_DIR)/pmon_fast.log 2>&1; \
	      echo $$? > $(EARLY_LOG_DIR)/pmon_fast.status; } & \
	    failed=0; \
	    $(MAKE) --no-print-directory eco-synth-pmon_eco1 && $(MAKE) --no-print-directory -j 2 eco-synth-pmon_eco2 eco-synth-pmon_eco3 \
	        || { echo "test: synthesis of the ECO levels failed"; failed=1; }; \
	    for level in $(EARLY_ECO_LEVELS); do \
	        [ $$failed -eq 0 ] || break; \
	        echo "test: sign-off early checks of $$level on $(ECO_DIR)/$$level/synth/pmon.v, log in $(EARLY_LOG_DIR)/$$level.log"; \
	        { signoff run signoff/$$level.toml --early $(ECO_DIR)/$$level/synth/pmon.v -j 3 > $(EARLY_LOG_DIR)/$$level.log 2>&1; \
	          echo $$? > $(EARLY_LOG_DIR)/$$level.status; } & \
	    done; \
	    wait; \
	    for level in pmon_fast $(EARLY_ECO_LEVELS); do \
	        [ -f $(EARLY_LOG_DIR)/$$level.log ] && grep -E '^(SIGNOFF|PASS|FAIL|OPEN|N/A) ' $(EARLY_LOG_DIR)/$$level.log | sed "s/^/  $$level: /"; \
	        [ "$$(cat $(EARLY_LOG_DIR)/$$level.status 2> /dev/null)" = 0 ] || { echo "test: the early checks of $$level failed or did not run"; failed=1; }; \
	    done; \
	    [ $$failed -eq 0 ]

# Everything that CI runs
check: tools-present model-test generated-check unit-test bench-signoff place equivalence-placed early-check check-pins check-floorplan check-floorplan-fails check-grid-fails check-gate-fails check-tree-fails \
        pmon_fast-place check-fast-pins check-fast-pins-fails early-check-levels
	@echo "check: all passed"

# Clock tree, routing and the final layout
8_cts_script := cts
8_cts_inputs := flow/scenes.tcl flow/constraints.tcl flow/check_supply.tcl $(SDC) $(LAYOUT_DIR)/7_place.odb
9_global_route_script := global_route
9_global_route_inputs := flow/scenes.tcl flow/constraints.tcl flow/check_supply.tcl $(SDC) $(LAYOUT_DIR)/8_cts.odb
10_route_script := route
10_route_inputs := flow/scenes.tcl flow/constraints.tcl flow/check_supply.tcl $(SDC) $(LAYOUT_DIR)/9_global_route.odb
11_eco_script := eco
11_eco_inputs := flow/scenes.tcl flow/constraints.tcl flow/check_supply.tcl $(SDC) $(LAYOUT_DIR)/10_route.odb
12_final_script := final
12_final_inputs := flow/check_supply.tcl $(LAYOUT_DIR)/11_eco.odb
$(eval $(call stage_rule,8_cts,7_place))
$(eval $(call stage_rule,9_global_route,8_cts))
$(eval $(call stage_rule,10_route,9_global_route))
$(eval $(call stage_rule,11_eco,10_route))
$(eval $(call stage_rule,12_final,11_eco))

.PHONY: cts global_route route final check-clock-tree check-clock-tree-fails

cts: $(LAYOUT_DIR)/8_cts.odb
global_route: $(LAYOUT_DIR)/9_global_route.odb
route: $(LAYOUT_DIR)/11_eco.odb
final: $(LAYOUT_DIR)/12_final.gds

# Merge the kit's cell layouts into the routed DEF
KIT_DIR = $(FLOW_HOME)/platforms/asap7
# Merge the cell layouts into a routed DEF: $(call stream_gds,DEF,GDS,LOG)
define stream_gds
	@echo "layout: GDS merge of $(1) (stream.py), log in $(3)"
	@klayout -b -r flow/stream.py -rd design=pmon -rd def_file=$(1) -rd out_file=$(2) \
	    -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram7_256x32.lef" \
	    -rd cell_gds_files="$(foreach tag,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)" \
	    -rd empty_cells="fakeram.*" > $(3) 2>&1 \
	    || { rm -f $(2); tail -20 $(3); echo "layout: GDS merge FAILED"; exit 1; }
	@grep '^stream:' $(3)
endef

$(LAYOUT_DIR)/12_final.gds: $(LAYOUT_DIR)/12_final.odb flow/stream.py
	$(call stream_gds,$(LAYOUT_DIR)/12_final.def,$@,$(LAYOUT_DIR)/12_final_gds.log)

# Measure the clock tree on the routed layout
CLOCK_TREE_DEF ?= $(LAYOUT_DIR)/12_final.def
check-clock-tree: SHELL := /bin/bash
check-clock-tree: $(LAYOUT_DIR)/12_final.odb
	@echo "check: clock tree of $(CLOCK_TREE_DEF)"
	@DEF=$(CLOCK_TREE_DEF) openroad -no_splash -exit scripts/check_clock_tree.tcl > $(LAYOUT_DIR)/clock_tree.log 2>&1; \
	    status=$$?; grep -v -E '^\[(INFO|WARNING)' $(LAYOUT_DIR)/clock_tree.log | grep -v '^$$'; exit $$status

# The check must fail on the same layout against limits of 100 ps and 10 ps
check-clock-tree-fails: SHELL := /bin/bash
check-clock-tree-fails: $(LAYOUT_DIR)/12_final.odb
	@echo "check: clock tree against 100 ps insertion and 10 ps skew, which must fail"
	@DEF=$(LAYOUT_DIR)/12_final.def CLOCK_INSERTION_LIMIT=100 CLOCK_SKEW_LIMIT=10 \
	    openroad -no_splash -exit scripts/check_clock_tree.tcl > $(LAYOUT_DIR)/clock_tree_tight.log 2>&1; \
	    status=$$?; grep -E 'FAIL' $(LAYOUT_DIR)/clock_tree_tight.log; \
	    if [ $$status -eq 0 ]; then echo "check: the tight limits passed"; exit 1; fi; \
	    grep -q '^insertion_delay_ps .* FAIL$$' $(LAYOUT_DIR)/clock_tree_tight.log && grep -q '^skew_ps .* FAIL$$' $(LAYOUT_DIR)/clock_tree_tight.log \
	        || { echo "check: failed for another reason"; exit 1; }; \
	    echo "check: the tight limits failed, as they must"

# ECO levels, each built from the patched sources and the routed base
include eco/eco.mk

# The 1.2 GHz speed grade
include fast.mk

# Reference model and testbench of each ECO level's patched copy
.PHONY: eco-test signoff
eco-test: $(ECO_DIR)/pmon_eco1/src/.eco_sources $(ECO_DIR)/pmon_eco2/src/.eco_sources $(ECO_DIR)/pmon_eco3/src/.eco_sources
	@for level in pmon_eco1 pmon_eco2 pmon_eco3; do \
	    echo "test: reference model of $$level"; \
	    (cd $(ECO_DIR)/$$level/src/model && python3 -m pytest -q -p no:cacheprovider) || exit 1; \
	    echo "test: sign-off bench of $$level"; \
	    signoff run signoff/$$level.toml --only design,bench,coverage -j 2 --out build/signoff/$${level}_bench || exit 1; \
	done

# Sign-off: every level rebuilt from the sources to GDS with its views, the
# sign-off command on each level, the own checks on each final layout, and
# the own proofs of the ECO levels' reference netlists
SIGNOFF_LEVELS ?= pmon pmon_eco1 pmon_eco2 pmon_eco3 pmon_fast
SIGNOFF_JOBS ?= 8
# The speed grade is built only when it is signed off
SIGNOFF_FAST := $(filter pmon_fast,$(SIGNOFF_LEVELS))
signoff: final eco eco-metal views-pmon views-pmon_eco2 views-pmon_eco3 check-views-same-pins-pmon_eco3 \
        $(if $(SIGNOFF_FAST),pmon_fast-final views-pmon_fast) \
        $(ECO_DIR)/pmon_eco1/reference.v $(ECO_DIR)/pmon_eco2/reference.v $(ECO_DIR)/pmon_eco3/reference.v
	@for level in pmon_eco1 pmon_eco2; do \
	    python3 scripts/eco_frozen.py --check --start $(LAYOUT_DIR)/12_final.def --final $(ECO_DIR)/$$level/final.def \
	        --level $$level --out signoff/$${level}_frozen.toml || exit 1; \
	done
	@python3 scripts/release_digests.py --check --record $(RELEASE_DIGESTS)
	@SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff_levels.sh $(SIGNOFF_LEVELS)

# The released levels rebuild bit for bit: their final layouts and netlists
# must equal the digests of release 1.6's build (scripts/release_digests.py)
RELEASE_DIGESTS := release/1.6.digests
.PHONY: release-digests release-digests-fails
release-digests: final eco eco-metal
	@python3 scripts/release_digests.py --check --record $(RELEASE_DIGESTS)

# The check must fail on a build in which pmon_eco1's final layout has one
# cell moved by one site, naming that level and file
DIGESTS_DAMAGED := build/digests_damaged
release-digests-fails: final eco eco-metal
	@echo "digests: a build copy with one cell of pmon_eco1 moved, which must fail"
	@rm -rf $(DIGESTS_DAMAGED) && mkdir -p $(DIGESTS_DAMAGED)/pnr $(DIGESTS_DAMAGED)/eco/pmon_eco1 $(DIGESTS_DAMAGED)/eco/pmon_eco2 $(DIGESTS_DAMAGED)/eco/pmon_eco3
	@for file in pnr/12_final.def pnr/12_final.v eco/pmon_eco1/final.v eco/pmon_eco2/final.def eco/pmon_eco2/final.v \
	        eco/pmon_eco3/final.def eco/pmon_eco3/final.v; do \
	    ln -s $(abspath build)/$$file $(DIGESTS_DAMAGED)/$$file; \
	done
	@awk '/^COMPONENTS/ { inside = 1 } inside && !done && / PLACED \( [0-9]+ / { \
	        match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( [0-9]+ /, "( " (x + 54) " "); done = 1 } { print }' \
	    build/eco/pmon_eco1/final.def > $(DIGESTS_DAMAGED)/eco/pmon_eco1/final.def
	@status=0; python3 scripts/release_digests.py --check --build $(DIGESTS_DAMAGED) --record $(RELEASE_DIGESTS) \
	    > $(DIGESTS_DAMAGED)/check.log 2>&1 || status=$$?; grep FAIL $(DIGESTS_DAMAGED)/check.log; \
	    if [ $$status -eq 0 ]; then echo "digests: the changed copy passed"; exit 1; fi; \
	    grep -q '^digests: pmon_eco1 eco/pmon_eco1/final.def: FAIL' $(DIGESTS_DAMAGED)/check.log \
	        && [ "$$(grep -cE '^digests: pmon[a-z0-9_]* .*: FAIL' $(DIGESTS_DAMAGED)/check.log)" = 1 ] || { echo "digests: failed for another reason"; exit 1; }; \
	    echo "digests: the changed copy failed on pmon_eco1's layout alone, as it must"
