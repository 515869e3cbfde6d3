# Hand-off views

VIEWS_DIR := build/views
VIEW_LEVELS ?= pmon pmon_eco2 pmon_eco3 pmon_fast
VIEW_THREADS ?= 2
VIEW_SDC := constraints/pmon.sdc
VIEW_COMMON := flow/views.tcl flow/settings.tcl $(VIEW_SDC)

# Final layout of each level, as a path without its extension
pmon_layout := build/pnr/12_final
pmon_eco2_layout := build/eco/pmon_eco2/final
pmon_eco3_layout := build/eco/pmon_eco3/final
pmon_fast_layout := build/fast/pnr/12_final

# Settings of a level's view sessions: the speed grade's are timed at its own period
pmon_fast_view_env := FLOW_SETTINGS=flow/fast/settings.tcl PMON_CORE_PERIOD=833

view_lowercase = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

.PHONY: views check-views-fails $(foreach level,$(VIEW_LEVELS),views-$(level) check-views-$(level))

views: $(foreach level,$(or $(LEVEL),$(VIEW_LEVELS)),views-$(level)) $(if $(LEVEL),,check-views-same-pins)

# The metal-only revision and the speed grade keep the pins of pmon_eco2, shape for shape
.PHONY: check-views-same-pins check-views-same-pins-pmon_eco3 check-views-same-pins-pmon_fast
check-views-same-pins: check-views-same-pins-pmon_eco3 check-views-same-pins-pmon_fast
check-views-same-pins-pmon_eco3 check-views-same-pins-pmon_fast: check-views-same-pins-%: $(VIEWS_DIR)/pmon_eco2/pmon.lef $(VIEWS_DIR)/%/pmon.lef
	@echo "check: LEF pins of $* against pmon_eco2"
	@python3 scripts/check_views.py --same-pins $^

# Run one view session in the router: $(call run_view,LEVEL,LOG_NAME,SCRIPT,SETTINGS)
define run_view
	@mkdir -p $(VIEWS_DIR)/$(1)/logs
	@echo "views: $(1) $(2), log in $(VIEWS_DIR)/$(1)/logs/$(2).log"
	@IN=$($(1)_layout) VIEW_THREADS=$(VIEW_THREADS) $($(1)_view_env) $(4) \
	    $(ROUTER_RUN) $(3) > $(VIEWS_DIR)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/$(1)/logs/$(2).log; echo "views: $(1) $(2) FAILED"; exit 1; }
endef

# Check that the LEF, every Liberty corner and the netlist agree on the pins
check_view_pins = python3 scripts/check_views.py --netlist $(VIEWS_DIR)/$(1)/pmon.v --lef $(VIEWS_DIR)/$(1)/pmon.lef \
    --liberty $(foreach corner,ss tt ff,$(corner)=$(VIEWS_DIR)/$(1)/pmon_$(corner).lib)

# Copies, abstract and parasitics of one level
define level_view_rules
$(VIEWS_DIR)/$(1)/pmon.gds: $($(1)_layout).gds
	@mkdir -p $$(@D)
	@cp $$< $$@
	@echo "views: $(1) GDS from $$<"

$(VIEWS_DIR)/$(1)/pmon.v: $($(1)_layout).v
	@mkdir -p $$(@D)
	@cp $$< $$@
	@echo "views: $(1) netlist from $$<"

$(VIEWS_DIR)/$(1)/pmon.lef $(VIEWS_DIR)/$(1)/pmon_ss.spef &: $($(1)_layout).odb flow/views_abstract.tcl flow/settings.tcl
	$$(call run_view,$(1),abstract,flow/views_abstract.tcl,LEF=$(VIEWS_DIR)/$(1)/pmon.lef SPEF=$(VIEWS_DIR)/$(1)/pmon_ss.spef)

# The kit has one set of extraction rules, so the typical and fast files are copies of the slow one.
$(VIEWS_DIR)/$(1)/pmon_tt.spef $(VIEWS_DIR)/$(1)/pmon_ff.spef: $(VIEWS_DIR)/$(1)/pmon_ss.spef
	@cp $$< $$@

VIEWS_$(1) := $(addprefix $(VIEWS_DIR)/$(1)/,pmon.gds pmon.v pmon.lef pmon_ss.spef pmon_tt.spef pmon_ff.spef \
    pmon_ss.lib pmon_tt.lib pmon_ff.lib pmon_func.sdc pmon_shift.sdc)

views-$(1): $$(VIEWS_$(1))
	@echo "check: pins of the $(1) views"
	@$$(call check_view_pins,$(1))

check-views-$(1):
	@echo "check: pins of the $(1) views"
	@$$(call check_view_pins,$(1))
endef

# Timing model of one corner, from the constraints without port drivers
define corner_view_rule
$(VIEWS_DIR)/$(1)/pmon_$(3).lib: $(VIEWS_DIR)/$(1)/pmon_$(3).spef $($(1)_layout).odb flow/views_liberty.tcl $(VIEW_COMMON)
	$$(call run_view,$(1),liberty_$(3),flow/views_liberty.tcl,CORNER=$(2) MODE=func PORT_DRIVERS=0 SDC=$(VIEW_SDC) SPEF=$(VIEWS_DIR)/$(1)/pmon_$(3).spef LIBERTY=$$@)
	@grep '^views: .* mean arrival' $(VIEWS_DIR)/$(1)/logs/liberty_$(3).log
endef

# Constraints of one mode, written as read at the slow corner
define mode_view_rule
$(VIEWS_DIR)/$(1)/pmon_$(2).sdc: $(VIEWS_DIR)/$(1)/pmon_ss.spef $($(1)_layout).odb flow/views_sdc.tcl $(VIEW_COMMON)
	$$(call run_view,$(1),sdc_$(2),flow/views_sdc.tcl,CORNER=SS MODE=$(2) PORT_DRIVERS=1 SDC=$(VIEW_SDC) SPEF=$(VIEWS_DIR)/$(1)/pmon_ss.spef SDC_OUT=$$@)
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call level_view_rules,$(level))))
$(foreach level,$(VIEW_LEVELS),$(foreach corner,SS TT FF,$(eval $(call corner_view_rule,$(level),$(corner),$(call view_lowercase,$(corner))))))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,func shift,$(eval $(call mode_view_rule,$(level),$(mode)))))

# The check must fail on a LEF copy without irq and on a slow Liberty copy with sum_valid turned input
check-views-fails: SHELL := /bin/bash
check-views-fails: $(VIEWS_pmon)
	@echo "check: pins of damaged copies of the pmon views, which must fail"
	@mkdir -p $(VIEWS_DIR)/broken
	@awk '/^  PIN irq$$/ { skip = 1 } !skip { print } /^  END irq$$/ { skip = 0 }' $(VIEWS_DIR)/pmon/pmon.lef > $(VIEWS_DIR)/broken/pmon.lef
	@! grep -q '^  PIN irq$$' $(VIEWS_DIR)/broken/pmon.lef
	@awk '/pin\("sum_valid"\)/ { found = 1 } found && /direction : output;/ { sub(/output/, "input"); found = 0 } { print }' \
	    $(VIEWS_DIR)/pmon/pmon_ss.lib > $(VIEWS_DIR)/broken/pmon_ss.lib
	@cmp -s $(VIEWS_DIR)/pmon/pmon_ss.lib $(VIEWS_DIR)/broken/pmon_ss.lib && { echo "check: the Liberty copy was not changed"; exit 1; } || true
	@python3 scripts/check_views.py --netlist $(VIEWS_DIR)/pmon/pmon.v --lef $(VIEWS_DIR)/broken/pmon.lef \
	    --liberty ss=$(VIEWS_DIR)/pmon/pmon_ss.lib > $(VIEWS_DIR)/broken/lef.log 2>&1; \
	    status=$$?; grep -E 'FAIL|^    ' $(VIEWS_DIR)/broken/lef.log; \
	    if [ $$status -eq 0 ]; then echo "check: the LEF without irq passed"; exit 1; fi; \
	    grep -q '^    irq missing from the second view$$' $(VIEWS_DIR)/broken/lef.log || { echo "check: the LEF copy failed for another reason"; exit 1; }
	@python3 scripts/check_views.py --netlist $(VIEWS_DIR)/pmon/pmon.v --lef $(VIEWS_DIR)/pmon/pmon.lef \
	    --liberty ss=$(VIEWS_DIR)/broken/pmon_ss.lib > $(VIEWS_DIR)/broken/liberty.log 2>&1; \
	    status=$$?; grep -E 'FAIL|^    ' $(VIEWS_DIR)/broken/liberty.log; \
	    if [ $$status -eq 0 ]; then echo "check: the Liberty with sum_valid as input passed"; exit 1; fi; \
	    grep -q '^    sum_valid is output in the first view and input in the second$$' $(VIEWS_DIR)/broken/liberty.log \
	        || { echo "check: the Liberty copy failed for another reason"; exit 1; }
	@echo "check: both damaged copies failed, as they must"

# The pin comparison must fail on a copy of the pmon_eco3 LEF with the first pin's shape moved
.PHONY: check-views-same-pins-fails
check-views-same-pins-fails: $(VIEWS_DIR)/pmon_eco2/pmon.lef $(VIEWS_DIR)/pmon_eco3/pmon.lef
	@echo "check: LEF pins against a copy with one pin shape moved, which must fail"
	@mkdir -p $(VIEWS_DIR)/pins_damaged
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    start = re.search(r"^\s*PIN ", text, re.M).start(); match = re.compile(r"RECT\s+([0-9.]+)").search(text, start); \
	    moved = f"RECT {float(match.group(1)) + 0.144:.3f}"; open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])' \
	    $(VIEWS_DIR)/pmon_eco3/pmon.lef $(VIEWS_DIR)/pins_damaged/pmon.lef
	@status=0; python3 scripts/check_views.py --same-pins $(VIEWS_DIR)/pmon_eco2/pmon.lef $(VIEWS_DIR)/pins_damaged/pmon.lef \
	    > $(VIEWS_DIR)/pins_damaged/check.log 2>&1 || status=$$?; cat $(VIEWS_DIR)/pins_damaged/check.log; \
	    if [ $$status -eq 0 ]; then echo "check: the moved pin passed"; exit 1; fi; \
	    grep -q 'PIN sections differ' $(VIEWS_DIR)/pins_damaged/check.log || { echo "check: failed for another reason"; exit 1; }; \
	    echo "check: the moved pin failed, as it must"
