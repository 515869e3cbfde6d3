# Tool commands and rules

tools_default_goal := $(.DEFAULT_GOAL)

# Commands for the root Makefile
ROUTER ?= laypnr
ROUTER_EXE ?= $(shell command -v $(ROUTER))
ROUTER_RUN ?= $(ROUTER) -exit
SIMULATOR ?= poppy sim

# Run a unit bench: $(call simulate,FILE_LIST,TOP,SEED), or with one
# parameter set: $(call simulate_with,FILE_LIST,TOP,SEED,NAME=VALUE)
simulate = $(SIMULATOR) -f $(1) --top $(2) --seed $(3)
simulate_with = $(SIMULATOR) -f $(1) --top $(2) --seed $(3) -G $(4)

# Design inputs
MULTIPLIER_COUNT ?= 6
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET_S ?= 3600

# Synthesis results
SYNTH_DIR := build/pmon/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pmon.v
SYNTH_SDC := $(SYNTH_DIR)/pmon.sdc
SYNTH_FIGURES := $(SYNTH_DIR)/figures.txt
SYNTH_LIBRARIES := $(SYNTH_DIR)/libraries.txt

# Hash the inputs and touch the hash only when it changes, so synthesis
# reruns on a change of content, count or file list, never of a date
SYNTH_HASH := $(SYNTH_DIR)/inputs.hash

$(SYNTH_HASH): FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ echo 'MULTIPLIER_COUNT=$(MULTIPLIER_COUNT)'; sha256sum $(RTL_FILES) tools/synth.tcl constraints/pmon.sdc; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Placed netlist with its scan chains, from the layout
PLACED_NETLIST ?= build/pmon/place/pmon.v

# Synthesize into a folder: $(call run_synth,DIR,MULTIPLIER_COUNT)
define run_synth
	@mkdir -p $(1)
	@echo "synth: MULTIPLIER_COUNT=$(2), log in $(1)/synth.log"
	@SYNTH_THREADS=$(SYNTH_THREADS) gatesyn --run-record $(1)/run.json \
	    tools/synth.tcl $(1) $(2) $(RTL_FILES) > $(1)/synth.log 2>&1 \
	    || { tail -40 $(1)/synth.log; echo "synth: FAILED"; exit 1; }
	@grep -E '^synth:|FLOW-04[0-2]|FLOW-063|^Warning' $(1)/synth.log || true
endef

# Source files of an RTL folder, packages first as in RTL_FILES
rtl_files_in = $(sort $(wildcard $(1)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))

# Synthesize a patched copy of the RTL with the base's settings, optionally
# with the operators built like an earlier synthesis folder's:
# $(call run_eco_synth,DIR,RTL_DIR[,LIKE_DIR])
synth_choices = $(if $(1),$(1)/choices.txt)

define run_eco_synth
	@test -n "$(strip $(call rtl_files_in,$(2)))" || { echo "synth: no sources in $(2)"; exit 1; }
	@mkdir -p $(1)
	@echo "synth: patched sources in $(2), MULTIPLIER_COUNT=$(MULTIPLIER_COUNT)$(if $(3), like $(3)), log in $(1)/synth.log"
	@SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIKE=$(call synth_choices,$(3)) gatesyn --run-record $(1)/run.json \
	    tools/synth.tcl $(1) $(MULTIPLIER_COUNT) $(call rtl_files_in,$(2)) > $(1)/synth.log 2>&1 \
	    || { tail -40 $(1)/synth.log; echo "synth: FAILED"; exit 1; }
	@grep -E '^synth:|FLOW-04[0-2]|FLOW-063|^Warning' $(1)/synth.log || true
endef

# Command that maps a small netlist on the spare cells' functions; the output,
# input, top module and the functions to bar follow it
SPARE_MAPPER := gatesyn tools/spare_map.tcl

.PHONY: synth synth-sweep equivalence-synth equivalence-placed tools-present FORCE

# Check that the four tools are installed
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: synthesis, router, simulator and equivalence checker found"


synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST) $(SYNTH_FIGURES) $(SYNTH_LIBRARIES) &: $(SYNTH_HASH)
	$(call run_synth,$(SYNTH_DIR),$(MULTIPLIER_COUNT))

# Sizing rule: logic cells at each accepted multiplier count
SWEEP_COUNTS := 6 7 8 10 12
SWEEP_DIR := build/syn/sweep

synth-sweep: $(SWEEP_DIR)/cells.txt

$(SWEEP_DIR)/cells.txt: $(foreach count,$(SWEEP_COUNTS),$(SWEEP_DIR)/m$(count)/figures.txt)
	@printf "%-17s %11s %6s %13s %13s %10s\n" multiplier_count logic_cells flops cell_area_um2 scan_area_um2 slack_ps > $@
	@for count in $(SWEEP_COUNTS); do \
	    awk -v count=$$count '{ value[$$1] = $$2 } END { printf "%-17s %11s %6s %13s %13s %10s\n", count, value["logic_cells"], value["flops"], value["cell_area_um2"], value["scan_area_um2"], value["estimate_slack_ps"] }' \
	        $(SWEEP_DIR)/m$$count/figures.txt >> $@; \
	done
	@cat $@

$(SWEEP_DIR)/m%/figures.txt: $(RTL_FILES) tools/synth.tcl constraints/pmon.sdc
	$(call run_synth,$(SWEEP_DIR)/m$*,$*)

# Equivalence with the RTL: $(call run_eqcheck,WORK_DIR,NETLIST)
define run_eqcheck
	@EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) \
	    tools/eqcheck/run.sh $(1) $(2) $(SYNTH_LIBRARIES) $(SYNTH_DIR)/stages \
	    $(MULTIPLIER_COUNT) $(RTL_FILES)
endef

equivalence-synth: $(SYNTH_NETLIST)
	$(call run_eqcheck,build/syn/eqcheck-synth,$(SYNTH_NETLIST))

# Equivalence of an ECO level's final netlist with its patched RTL, guided by
# the stages of the level's own synthesis
ECO_EQUIVALENCE_LEVELS := pmon_eco1 pmon_eco2 pmon_eco2_alone pmon_eco3
# The checker's search depends on the thread count: the ECO 2 proof ended in
# 30 minutes at 3 threads and stopped without an answer after an hour at 4,
# so these targets pin 3
ECO_EQCHECK_THREADS := 3
.PHONY: $(foreach level,$(ECO_EQUIVALENCE_LEVELS),equivalence-eco-$(level))
$(foreach level,$(ECO_EQUIVALENCE_LEVELS),equivalence-eco-$(level)): equivalence-eco-%:
	@test -f build/eco/$*/final.v || { echo "eqcheck: no final netlist at build/eco/$*/final.v"; exit 1; }
	@EQCHECK_THREADS=$(ECO_EQCHECK_THREADS) EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) \
	    tools/eqcheck/run.sh build/eco/$*/eqcheck build/eco/$*/final.v build/eco/$*/synth/libraries.txt \
	    build/eco/$*/synth/stages $(MULTIPLIER_COUNT) $(call rtl_files_in,build/eco/$*/src/rtl)

# The same check must fail on a wrong netlist: ECO 1's final netlist, which
# lacks ECO 2, against the ECO 2 sources and synthesis stages. Only a found
# difference (exit 1) counts; no answer or a check that could not run fails.
.PHONY: equivalence-eco-fails
equivalence-eco-fails:
	@test -f build/eco/pmon_eco1/final.v || { echo "eqcheck: no final netlist at build/eco/pmon_eco1/final.v"; exit 1; }
	@echo "eqcheck: ECO 1's final netlist against the ECO 2 sources, which must fail"
	@status=0; EQCHECK_THREADS=$(ECO_EQCHECK_THREADS) EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) \
	    tools/eqcheck/run.sh build/eco/wrong_netlist/eqcheck build/eco/pmon_eco1/final.v build/eco/pmon_eco2/synth/libraries.txt \
	    build/eco/pmon_eco2/synth/stages $(MULTIPLIER_COUNT) $(call rtl_files_in,build/eco/pmon_eco2/src/rtl) || status=$$?; \
	case $$status in \
	    1) echo "eqcheck: the wrong netlist failed with a difference, as it must" ;; \
	    0) echo "eqcheck: the wrong netlist passed"; exit 1 ;; \
	    *) echo "eqcheck: the wrong netlist gave no verdict (exit $$status)"; exit 1 ;; \
	esac

# The same check on ECO 2's final netlist with the new STATUS flag's D pin
# moved onto its own output (scripts/damage_netlist.py): only a found
# difference (exit 1) passes
ECO_DAMAGED_REGISTER := u_regs.status_saturation$$_SDFFE_PP0P_
.PHONY: equivalence-eco-damaged-fails
equivalence-eco-damaged-fails:
	@test -f build/eco/pmon_eco2/final.v || { echo "eqcheck: no final netlist at build/eco/pmon_eco2/final.v"; exit 1; }
	@mkdir -p build/eco/damaged_netlist
	@python3 scripts/damage_netlist.py build/eco/pmon_eco2/final.v build/eco/damaged_netlist/final.v '$(ECO_DAMAGED_REGISTER)'
	@status=0; EQCHECK_THREADS=$(ECO_EQCHECK_THREADS) EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) \
	    tools/eqcheck/run.sh build/eco/damaged_netlist/eqcheck build/eco/damaged_netlist/final.v build/eco/pmon_eco2/synth/libraries.txt \
	    build/eco/pmon_eco2/synth/stages $(MULTIPLIER_COUNT) $(call rtl_files_in,build/eco/pmon_eco2/src/rtl) || status=$$?; \
	case $$status in \
	    1) echo "eqcheck: the damaged netlist failed with a difference, as it must" ;; \
	    0) echo "eqcheck: the damaged netlist passed"; exit 1 ;; \
	    *) echo "eqcheck: the damaged netlist gave no verdict (exit $$status)"; exit 1 ;; \
	esac

# Equivalence of an ECO level's reference netlist with its patched RTL, at
# the pinned thread count. The registers that the reference build lists as
# undecided must then be in the proved netlist (tools/eqcheck/listed.py).
.PHONY: $(foreach level,$(ECO_EQUIVALENCE_LEVELS),equivalence-reference-$(level))
$(foreach level,$(ECO_EQUIVALENCE_LEVELS),equivalence-reference-$(level)): equivalence-reference-%: build/eco/%/reference.v
	@EQCHECK_THREADS=$(ECO_EQCHECK_THREADS) EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) \
	    tools/eqcheck/run.sh build/eco/$*/eqcheck-reference build/eco/$*/reference.v build/eco/$*/synth/libraries.txt \
	    build/eco/$*/synth/stages $(MULTIPLIER_COUNT) $(call rtl_files_in,build/eco/$*/src/rtl)
	@python3 tools/eqcheck/listed.py build/eco/$*/eqcheck-reference build/eco/$*/listed.txt

# The same check on ECO 2's reference with the gate that drives the new
# STATUS flag's D pin made an OAI21 in place of an AOI21: only a found
# difference (exit 1) passes, and the listed registers must then not count
# as proved
.PHONY: equivalence-reference-damaged-fails
equivalence-reference-damaged-fails: build/eco/pmon_eco2/reference.v
	@mkdir -p build/eco/damaged_reference
	@python3 scripts/damage_netlist.py build/eco/pmon_eco2/reference.v build/eco/damaged_reference/reference.v \
	    '$(ECO_DAMAGED_REGISTER)' --swap-driver AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
	@status=0; EQCHECK_THREADS=$(ECO_EQCHECK_THREADS) EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) \
	    tools/eqcheck/run.sh build/eco/damaged_reference/eqcheck build/eco/damaged_reference/reference.v build/eco/pmon_eco2/synth/libraries.txt \
	    build/eco/pmon_eco2/synth/stages $(MULTIPLIER_COUNT) $(call rtl_files_in,build/eco/pmon_eco2/src/rtl) || status=$$?; \
	case $$status in \
	    1) echo "eqcheck: the damaged reference failed with a difference, as it must" ;; \
	    0) echo "eqcheck: the damaged reference passed"; exit 1 ;; \
	    *) echo "eqcheck: the damaged reference gave no verdict (exit $$status)"; exit 1 ;; \
	esac
	@if python3 tools/eqcheck/listed.py build/eco/damaged_reference/eqcheck build/eco/pmon_eco2/listed.txt; then \
	    echo "eqcheck: the listed registers counted as proved on a failed job"; exit 1; \
	fi; echo "eqcheck: the listed registers are not counted as proved on the failed job, as they must not be"

equivalence-placed: $(SYNTH_LIBRARIES)
	@test -f $(PLACED_NETLIST) || { echo "eqcheck: no placed netlist at $(PLACED_NETLIST)"; exit 1; }
	$(call run_eqcheck,build/syn/eqcheck-placed,$(PLACED_NETLIST))

.DEFAULT_GOAL := $(tools_default_goal)
