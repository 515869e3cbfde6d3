# Scan shift, reset and cell checks

CHECKS_DIR := build/checks
CHECK_THREADS ?= 2
CHECK_SIMULATOR ?= poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 -nospecify --timescale 1ns/1ps
CHECK_MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv

# Inputs, from the layout unless given on the command line
CHECK_LAYOUT_DIR ?= build/pnr
SCAN_NETLIST ?= $(or $(PLACED_NETLIST),$(CHECK_LAYOUT_DIR)/7_place.v)
SCAN_CHAINS ?= $(CHECK_LAYOUT_DIR)/6_stitch.chains
RESET_NETLIST ?= $(or $(PLACED_NETLIST),$(CHECK_LAYOUT_DIR)/7_place.v)
CELLS_PLACED_DEF ?= $(CHECK_LAYOUT_DIR)/7_place.def
CELLS_FLOORPLAN_DEF ?= $(CHECK_LAYOUT_DIR)/1_floorplan.def

# Damage for the seen-to-fail runs: two chains and the position whose scan
# inputs trade places, and the register whose reset is cut
SCAN_BREAK ?= 2 5 300
RESET_CUT ?= u_apb.pready

# One bench test on an ECO netlist, with the bench and cases of that level's
# patched sources
ECO_BENCH_NETLIST ?=
ECO_BENCH_SOURCES ?=
ECO_BENCH_TEST ?= saturation_irq

.PHONY: check-scan check-scan-fails check-reset check-reset-fails check-cells check-cells-fails check-eco-bench

# Fail unless a file is there: $(call need_file,PATH,CHECK)
need_file = test -f $(1) || { echo "$(2): FAIL, $(1) is missing"; exit 1; }

# Model the netlist's cells: $(call cell_models,NETLIST,DIR)
cell_models = tclsh tests/scan/cell_models.tcl $(1) $(2)/cells

# Simulate a netlist: $(call simulate_netlist,NETLIST,DIR,BENCH,TOP,LOG,PLUSARGS)
simulate_netlist = $(CHECK_SIMULATOR) +incdir+$(2) $(2)/cells/kit_cells.v $(2)/cells/netlist_cells.v \
    $(CHECK_MACRO_MODELS) $(1) $(3) --top $(4) $(6) > $(5) 2>&1

# Shift a pattern through every chain
check-scan: SHELL := /bin/bash
check-scan:
	@$(call need_file,$(SCAN_NETLIST),scan)
	@$(call need_file,$(SCAN_CHAINS),scan)
	@mkdir -p $(CHECKS_DIR)/scan
	@$(call cell_models,$(SCAN_NETLIST),$(CHECKS_DIR)/scan)
	@tclsh tests/scan/chains.tcl $(SCAN_CHAINS) $(CHECKS_DIR)/scan
	@echo "scan: simulating $(SCAN_NETLIST), log in $(CHECKS_DIR)/scan/scan.log"
	@status=0; $(call simulate_netlist,$(SCAN_NETLIST),$(CHECKS_DIR)/scan,tests/scan/scan_tb.sv,scan_tb,$(CHECKS_DIR)/scan/scan.log) || status=$$?; \
	    grep -E '^scan:|^ERROR|error:' $(CHECKS_DIR)/scan/scan.log; \
	    [ $$status -eq 0 ] && grep -q '^scan: all [0-9]* chains PASS' $(CHECKS_DIR)/scan/scan.log \
	    || { echo "scan: FAIL"; exit 1; }

# The shift must fail on a copy whose chains trade scan inputs at one position
check-scan-fails: SHELL := /bin/bash
check-scan-fails:
	@$(call need_file,$(SCAN_NETLIST),scan)
	@$(call need_file,$(SCAN_CHAINS),scan)
	@mkdir -p $(CHECKS_DIR)/scan-broken
	@echo "scan: chains $(word 1,$(SCAN_BREAK)) and $(word 2,$(SCAN_BREAK)) trade scan inputs at position $(word 3,$(SCAN_BREAK)) in a copy, which must fail"
	@tclsh tests/scan/break_chain.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan-broken/broken.v $(SCAN_BREAK)
	@$(call cell_models,$(CHECKS_DIR)/scan-broken/broken.v,$(CHECKS_DIR)/scan-broken)
	@tclsh tests/scan/chains.tcl $(SCAN_CHAINS) $(CHECKS_DIR)/scan-broken
	@status=0; $(call simulate_netlist,$(CHECKS_DIR)/scan-broken/broken.v,$(CHECKS_DIR)/scan-broken,tests/scan/scan_tb.sv,scan_tb,$(CHECKS_DIR)/scan-broken/scan.log) || status=$$?; \
	    grep -E '^scan: +[0-9]+ |^scan: chain [0-9]+ first|^[0-9]+ passed' $(CHECKS_DIR)/scan-broken/scan.log; \
	    if [ $$status -eq 0 ]; then echo "scan: the broken copy passed"; exit 1; fi; \
	    for chain in $(word 1,$(SCAN_BREAK)) $(word 2,$(SCAN_BREAK)); do \
	        grep -qE "^scan: +$$chain .* FAIL$$" $(CHECKS_DIR)/scan-broken/scan.log || { echo "scan: chain $$chain did not fail"; exit 1; }; \
	    done; \
	    grep -q '^14 passed, 2 failed' $(CHECKS_DIR)/scan-broken/scan.log || { echo "scan: failed for another reason"; exit 1; }; \
	    echo "scan: the broken copy failed on chains $(word 1,$(SCAN_BREAK)) and $(word 2,$(SCAN_BREAK)), as it must"

# Reset from an unknown start, with the clock gates idle and then held open
check-reset: SHELL := /bin/bash
check-reset:
	@$(call need_file,$(RESET_NETLIST),reset)
	@mkdir -p $(CHECKS_DIR)/reset
	@$(call cell_models,$(RESET_NETLIST),$(CHECKS_DIR)/reset)
	@tclsh tests/reset/clock_gates.tcl $(RESET_NETLIST) $(CHECKS_DIR)/reset
	@failed=0; for gates in idle open; do \
	    echo "reset: simulating $(RESET_NETLIST) with the clock gates $$gates, log in $(CHECKS_DIR)/reset/$$gates.log"; \
	    status=0; $(call simulate_netlist,$(RESET_NETLIST),$(CHECKS_DIR)/reset,tests/reset/reset_tb.sv,reset_tb,$(CHECKS_DIR)/reset/$$gates.log,+gates=$$gates) || status=$$?; \
	    grep -E '^reset:|^ERROR|error:' $(CHECKS_DIR)/reset/$$gates.log; \
	    [ $$status -eq 0 ] && grep -q "^reset: PASS with clock gates $$gates" $(CHECKS_DIR)/reset/$$gates.log || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "reset: FAIL"; exit 1; fi

# The reset check must fail on a copy in which one register never sees reset
check-reset-fails: SHELL := /bin/bash
check-reset-fails:
	@$(call need_file,$(RESET_NETLIST),reset)
	@mkdir -p $(CHECKS_DIR)/reset-broken
	@echo "reset: $(RESET_CUT) cut off from reset in a copy, which must fail"
	@tclsh tests/reset/cut_reset.tcl $(RESET_NETLIST) $(CHECKS_DIR)/reset-broken/broken.v $(RESET_CUT)
	@$(call cell_models,$(CHECKS_DIR)/reset-broken/broken.v,$(CHECKS_DIR)/reset-broken)
	@tclsh tests/reset/clock_gates.tcl $(CHECKS_DIR)/reset-broken/broken.v $(CHECKS_DIR)/reset-broken
	@status=0; $(call simulate_netlist,$(CHECKS_DIR)/reset-broken/broken.v,$(CHECKS_DIR)/reset-broken,tests/reset/reset_tb.sv,reset_tb,$(CHECKS_DIR)/reset-broken/idle.log,+gates=idle) || status=$$?; \
	    grep -E '^reset: (sum_valid|control|data|gate enables)' $(CHECKS_DIR)/reset-broken/idle.log; \
	    if [ $$status -eq 0 ]; then echo "reset: the broken copy passed"; exit 1; fi; \
	    grep -qE '^reset: control outputs, [1-9][0-9]* unknown' $(CHECKS_DIR)/reset-broken/idle.log || { echo "reset: failed for another reason"; exit 1; }; \
	    echo "reset: the broken copy failed, as it must"

# SLVT share of the placed cells and the starting utilization
check-cells:
	@$(call need_file,$(CELLS_PLACED_DEF),cells)
	@$(call need_file,$(CELLS_FLOORPLAN_DEF),cells)
	@PLACED_DEF=$(CELLS_PLACED_DEF) FLOORPLAN_DEF=$(CELLS_FLOORPLAN_DEF) tclsh scripts/check_cells.tcl

# Each figure must fail on a damaged copy: RVT cells renamed to SLVT, and
# the top tenth of the rows taken off the floorplan
check-cells-fails: SHELL := /bin/bash
check-cells-fails:
	@$(call need_file,$(CELLS_PLACED_DEF),cells)
	@$(call need_file,$(CELLS_FLOORPLAN_DEF),cells)
	@mkdir -p $(CHECKS_DIR)/cells-broken
	@echo "cells: placed copy with every RVT cell renamed to SLVT, which must fail"
	@sed -E '/^ *- .*_ASAP7_75t_R /s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CELLS_PLACED_DEF) > $(CHECKS_DIR)/cells-broken/placed.def
	@status=0; PLACED_DEF=$(CHECKS_DIR)/cells-broken/placed.def FLOORPLAN_DEF=$(CELLS_FLOORPLAN_DEF) \
	    tclsh scripts/check_cells.tcl > $(CHECKS_DIR)/cells-broken/slvt.log 2>&1 || status=$$?; \
	    grep -E 'pct' $(CHECKS_DIR)/cells-broken/slvt.log; \
	    if [ $$status -eq 0 ]; then echo "cells: the broken copy passed"; exit 1; fi; \
	    grep -qE '^cells: slvt_share_pct .* FAIL$$' $(CHECKS_DIR)/cells-broken/slvt.log || { echo "cells: failed for another reason"; exit 1; }
	@echo "cells: floorplan copy without its top tenth of rows, which must fail"
	@awk 'NR == FNR { if ($$1 == "ROW" && $$5 > top) top = $$5; next } !($$1 == "ROW" && $$5 > 0.9 * top)' \
	    $(CELLS_FLOORPLAN_DEF) $(CELLS_FLOORPLAN_DEF) > $(CHECKS_DIR)/cells-broken/floorplan.def
	@status=0; PLACED_DEF=$(CELLS_PLACED_DEF) FLOORPLAN_DEF=$(CHECKS_DIR)/cells-broken/floorplan.def \
	    tclsh scripts/check_cells.tcl > $(CHECKS_DIR)/cells-broken/utilization.log 2>&1 || status=$$?; \
	    grep -E 'pct' $(CHECKS_DIR)/cells-broken/utilization.log; \
	    if [ $$status -eq 0 ]; then echo "cells: the broken copy passed"; exit 1; fi; \
	    grep -qE '^cells: start_utilization_pct .* FAIL$$' $(CHECKS_DIR)/cells-broken/utilization.log || { echo "cells: failed for another reason"; exit 1; }
	@echo "cells: both broken copies failed, as they must"

# Run one bench test on a netlist, showing the bench's lines as they come.
# Only the bench's pass line with a clean exit passes.
ECO_BENCH_DIR := $(CHECKS_DIR)/eco-bench
ECO_BENCH_LOG := $(ECO_BENCH_DIR)/$(ECO_BENCH_TEST).log

check-eco-bench: SHELL := /bin/bash
check-eco-bench:
	@test -n "$(ECO_BENCH_NETLIST)" || { echo "eco bench: FAIL, ECO_BENCH_NETLIST is not set"; exit 1; }
	@test -n "$(ECO_BENCH_SOURCES)" || { echo "eco bench: FAIL, ECO_BENCH_SOURCES is not set"; exit 1; }
	@$(call need_file,$(ECO_BENCH_NETLIST),eco bench)
	@$(call need_file,$(ECO_BENCH_SOURCES)/tb/pmon_tb.sv,eco bench)
	@test -d $(ECO_BENCH_SOURCES)/tests/cases || { echo "eco bench: FAIL, $(ECO_BENCH_SOURCES)/tests/cases is missing"; exit 1; }
	@mkdir -p $(ECO_BENCH_DIR)
	@$(call cell_models,$(ECO_BENCH_NETLIST),$(ECO_BENCH_DIR))
	@echo "eco bench: test $(ECO_BENCH_TEST) on $(ECO_BENCH_NETLIST), log in $(ECO_BENCH_LOG)"
	@rm -f $(ECO_BENCH_LOG); touch $(ECO_BENCH_LOG); start=$$SECONDS; \
	    ( $(call simulate_netlist,$(ECO_BENCH_NETLIST),$(ECO_BENCH_DIR),$(ECO_BENCH_SOURCES)/tb/pmon_tb.sv,pmon_tb,$(ECO_BENCH_LOG),+test=$(ECO_BENCH_TEST) +cases=$(ECO_BENCH_SOURCES)/tests/cases) ) & \
	    simulation=$$!; \
	    tail -n +1 -f --pid=$$simulation $(ECO_BENCH_LOG) | grep --line-buffered -vE '^record [0-9]+ at'; \
	    status=0; wait $$simulation || status=$$?; \
	    echo "eco bench: simulator exit $$status after $$((SECONDS - start)) s"; \
	    [ $$status -eq 0 ] && grep -q '^test $(ECO_BENCH_TEST) passed' $(ECO_BENCH_LOG) && grep -q '^BENCH PASS$$' $(ECO_BENCH_LOG) \
	    || { echo "eco bench: FAIL"; exit 1; }; \
	    echo "eco bench: PASS"
