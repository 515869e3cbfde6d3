# ECO levels

ECO_DIR := build/eco
ECO_LEVELS := pmon_eco1 pmon_eco2 pmon_eco2_alone pmon_eco3
ECO_LAYOUT_LEVELS := pmon_eco1 pmon_eco2 pmon_eco2_alone
ECO_BASE_LAYOUT_NETLIST := build/pnr/12_final.v
ECO1_FINAL_NETLIST ?= $(ECO_DIR)/pmon_eco1/final.v

# Netlists that each level is compared with
# A level's patched synthesis is compared with the reference netlist of the
# level that it starts from: the base's synthesis, or for the second ECO,
# which starts from the first one's routed database, the first one's
# reference. Its cone is taken against that level's final netlist.
pmon_eco1_base_netlist := $(SYNTH_NETLIST)
pmon_eco1_layout_netlist := $(ECO_BASE_LAYOUT_NETLIST)
pmon_eco2_base_netlist := $(ECO_DIR)/pmon_eco1/reference.v
pmon_eco2_layout_netlist := $(ECO1_FINAL_NETLIST)
pmon_eco2_alone_base_netlist := $(SYNTH_NETLIST)
pmon_eco2_alone_layout_netlist := $(ECO_BASE_LAYOUT_NETLIST)
pmon_eco3_base_netlist := $(ECO_DIR)/pmon_eco2/reference.v
pmon_eco3_layout_netlist := $(ECO_DIR)/pmon_eco2/final.v

# Synthesis that a level's operators are built like
# The patched synthesis is only the source of the changed registers' cones.
# The second ECO's is built like the first one's, as in release 1.0, so that
# the cones and the layout stay those of that release.
pmon_eco2_synth_like := $(ECO_DIR)/pmon_eco1/synth
pmon_eco3_synth_like := $(ECO_DIR)/pmon_eco1/synth

.PHONY: eco-synth eco-cone eco-reference eco-cone-fails eco-cone-check-fails $(foreach level,$(ECO_LEVELS),eco-synth-$(level) eco-cone-$(level) eco-reference-$(level))

eco-synth: $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/$(level)/synth/pmon.v)
eco-cone: $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/$(level)/cone.json)
eco-reference: $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/$(level)/reference.v)

define eco_level_rules

# Copy the sources and apply the level's patches
$(ECO_DIR)/$(1)/src/.eco_sources: scripts/eco_sources.py $(wildcard eco/*.patch) $(RTL_FILES)
	@python3 scripts/eco_sources.py --level $(1) --out $(ECO_DIR)/$(1)/src

$(ECO_DIR)/$(1)/sources.hash: $(ECO_DIR)/$(1)/src/.eco_sources
	@cd $(ECO_DIR)/$(1)/src && sha256sum rtl/*.sv > ../sources.hash.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

# Synthesize the patched RTL with the base's settings
$(ECO_DIR)/$(1)/synth/pmon.v: $(ECO_DIR)/$(1)/sources.hash tools/synth.tcl constraints/pmon.sdc $(if $($(1)_synth_like),$($(1)_synth_like)/pmon.v)
	$$(call run_eco_synth,$(ECO_DIR)/$(1)/synth,$(ECO_DIR)/$(1)/src/rtl,$($(1)_synth_like))

eco-synth-$(1): $(ECO_DIR)/$(1)/synth/pmon.v

# Take the cones of the changed registers
$(ECO_DIR)/$(1)/cone.json: scripts/eco_cone.py $(ECO_DIR)/$(1)/synth/pmon.v $($(1)_base_netlist) $($(1)_layout_netlist)
	@python3 scripts/eco_cone.py --level $(1) \
	    --base $($(1)_base_netlist) --patched $(ECO_DIR)/$(1)/synth/pmon.v \
	    --layout $($(1)_layout_netlist) --out $$@ > $(ECO_DIR)/$(1)/cone.log 2>&1; \
	    status=$$$$?; cat $(ECO_DIR)/$(1)/cone.log; exit $$$$status

eco-cone-$(1): $(ECO_DIR)/$(1)/cone.json

# Build the reference netlist: the start level's reference with the cones of
# the cone record's registers from the patched synthesis, dead gates swept;
# the undecided registers go to listed.txt
$(ECO_DIR)/$(1)/reference.v $(ECO_DIR)/$(1)/listed.txt &: scripts/eco_reference.py scripts/eco_cone.py $(ECO_DIR)/$(1)/cone.json $($(1)_base_netlist) $(ECO_DIR)/$(1)/synth/pmon.v
	@python3 scripts/eco_reference.py --level $(1) --start $($(1)_base_netlist) \
	    --patched $(ECO_DIR)/$(1)/synth/pmon.v --cone $(ECO_DIR)/$(1)/cone.json \
	    --out $(ECO_DIR)/$(1)/reference.v --listed $(ECO_DIR)/$(1)/listed.txt > $(ECO_DIR)/$(1)/reference.log 2>&1; \
	    status=$$$$?; grep -v '^eco_reference:   ' $(ECO_DIR)/$(1)/reference.log; exit $$$$status

eco-reference-$(1): $(ECO_DIR)/$(1)/reference.v
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level_rules,$(level))))

# The cone script must stop when nothing changed, so it is run once with the
# base netlist in place of a patched one
eco-cone-fails: $(SYNTH_NETLIST) $(ECO_BASE_LAYOUT_NETLIST)
	@echo "eco: cone of the unpatched netlist, which must stop"
	@mkdir -p $(ECO_DIR)/unchanged
	@python3 scripts/eco_cone.py --level unchanged \
	    --base $(SYNTH_NETLIST) --patched $(SYNTH_NETLIST) \
	    --layout $(ECO_BASE_LAYOUT_NETLIST) --out $(ECO_DIR)/unchanged/cone.json > $(ECO_DIR)/unchanged/cone.log 2>&1; \
	    status=$$?; tail -3 $(ECO_DIR)/unchanged/cone.log; \
	    if [ $$status -eq 0 ]; then echo "eco: the unpatched netlist gave a cone"; exit 1; fi; \
	    grep -q 'no register changed its next state' $(ECO_DIR)/unchanged/cone.log || { echo "eco: stopped for another reason"; exit 1; }; \
	    echo "eco: the unpatched netlist stopped the script, as it must"

# The cone check must fail on a copy of the first cone in which one NAND2
# became a NOR2
eco-cone-check-fails: $(ECO_DIR)/pmon_eco1/cone.json
	@echo "eco: check of a cone with one gate's function changed, which must fail"
	@sed '0,/"NAND2x1_ASAP7_75t_R"/s//"NOR2x1_ASAP7_75t_R"/' $< > $(ECO_DIR)/pmon_eco1/cone_broken.json
	@grep -q '"NOR2x1_ASAP7_75t_R"' $(ECO_DIR)/pmon_eco1/cone_broken.json || { echo "eco: the damage was not made"; exit 1; }
	@python3 scripts/eco_cone.py --level pmon_eco1 \
	    --base $(pmon_eco1_base_netlist) --patched $(ECO_DIR)/pmon_eco1/synth/pmon.v \
	    --layout $(pmon_eco1_layout_netlist) --check $(ECO_DIR)/pmon_eco1/cone_broken.json > $(ECO_DIR)/pmon_eco1/cone_broken.log 2>&1; \
	    status=$$?; grep -E 'check:|FAIL' $(ECO_DIR)/pmon_eco1/cone_broken.log | tail -4; \
	    if [ $$status -eq 0 ]; then echo "eco: the broken cone passed"; exit 1; fi; \
	    grep -q 'differs from the patched netlist' $(ECO_DIR)/pmon_eco1/cone_broken.log || { echo "eco: failed for another reason"; exit 1; }; \
	    echo "eco: the broken cone failed its check, as it must"

# The reference builder must stop on a start netlist without a register of
# the cone record, and on one in which a cone input has no net: each is made
# from the base's synthesis for the first ECO, and only that stop passes
ECO_REFERENCE_DAMAGED := $(ECO_DIR)/reference_damaged
.PHONY: eco-reference-fails eco-reference-missing-register-fails eco-reference-no-net-fails
eco-reference-fails: eco-reference-missing-register-fails eco-reference-no-net-fails

# $(call reference_must_stop,NAME,EXPECTED MESSAGE)
define reference_must_stop
	@status=0; python3 scripts/eco_reference.py --level pmon_eco1 --start $(ECO_REFERENCE_DAMAGED)/$(1).v \
	    --patched $(ECO_DIR)/pmon_eco1/synth/pmon.v --cone $(ECO_DIR)/pmon_eco1/cone.json \
	    --out $(ECO_REFERENCE_DAMAGED)/$(1)_reference.v --listed $(ECO_REFERENCE_DAMAGED)/$(1)_listed.txt \
	    > $(ECO_REFERENCE_DAMAGED)/$(1).log 2>&1 || status=$$?; \
	grep 'FAIL' $(ECO_REFERENCE_DAMAGED)/$(1).log | tail -1; \
	if [ $$status -eq 0 ]; then echo "eco: the reference was built from the damaged netlist"; exit 1; fi; \
	grep -q '$(2)' $(ECO_REFERENCE_DAMAGED)/$(1).log || { echo "eco: stopped for another reason"; exit 1; }; \
	echo "eco: the reference builder stopped on the damaged netlist, as it must"
endef

eco-reference-missing-register-fails: $(ECO_DIR)/pmon_eco1/reference.v
	@echo "eco: reference from a start netlist without the first changed register, which must stop"
	@mkdir -p $(ECO_REFERENCE_DAMAGED)
	@register=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["changed_registers"][0])' $(ECO_DIR)/pmon_eco1/cone.json) \
	    && python3 scripts/damage_netlist.py $(SYNTH_NETLIST) $(ECO_REFERENCE_DAMAGED)/missing_register.v "$$register" --remove
	$(call reference_must_stop,missing_register,of the cone record is missing from the start netlist)

eco-reference-no-net-fails: $(ECO_DIR)/pmon_eco1/reference.v
	@echo "eco: reference from a start netlist in which a cone input register's output is open, which must stop"
	@mkdir -p $(ECO_REFERENCE_DAMAGED)
	@input=$$(sed -n 's|^eco_reference:   input \(.*/QN\)$$|\1|p' $(ECO_DIR)/pmon_eco1/reference.log | head -1); \
	    test -n "$$input" || { echo "eco: no register input in $(ECO_DIR)/pmon_eco1/reference.log"; exit 1; }; \
	    python3 scripts/damage_netlist.py $(SYNTH_NETLIST) $(ECO_REFERENCE_DAMAGED)/no_net.v "$${input%/QN}" --disconnect QN
	$(call reference_must_stop,no_net,has no net to attach to in the start netlist)

# Layout of each level: the ECO script edits the routed database below it
pmon_eco1_start := $(LAYOUT_DIR)/12_final
pmon_eco1_start_chains := $(LAYOUT_DIR)/8_cts.chains
pmon_eco2_start := $(ECO_DIR)/pmon_eco1/final
pmon_eco2_start_chains := $(ECO_DIR)/pmon_eco1/final.chains
pmon_eco2_alone_start := $(LAYOUT_DIR)/12_final
pmon_eco2_alone_start_chains := $(LAYOUT_DIR)/8_cts.chains
ECO_LAYOUT_INPUTS := flow/eco_apply.tcl flow/eco_place.tcl flow/scenes.tcl flow/constraints.tcl $(FLOW_COMMON) $(SDC)

.PHONY: eco eco-layout $(foreach level,$(ECO_LAYOUT_LEVELS),eco-layout-$(level))

eco: $(ECO_DIR)/pmon_eco1/final.gds $(ECO_DIR)/pmon_eco2/final.gds
eco-layout: $(foreach level,$(ECO_LAYOUT_LEVELS),$(ECO_DIR)/$(level)/final.gds)

define eco_layout_rules

# Rerun the edit only when an input's content changes
$(ECO_DIR)/$(1)/final.hash: FORCE $(ECO_DIR)/$(1)/cone.json $($(1)_start).odb
	@sha256sum $(ECO_LAYOUT_INPUTS) $(ECO_DIR)/$(1)/cone.json $($(1)_start).odb $($(1)_start_chains) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(ECO_DIR)/$(1)/final.odb: $(ECO_DIR)/$(1)/final.hash
	@echo "eco: $(1) on $($(1)_start).odb, log in $(ECO_DIR)/$(1)/final.log"
	@IN=$($(1)_start) OUT=$(ECO_DIR)/$(1)/final SDC=$(SDC) ECO_CONE=$(ECO_DIR)/$(1)/cone.json \
	    ECO_CHAINS_IN=$($(1)_start_chains) ECO_CHAINS_OUT=$(ECO_DIR)/$(1)/final.chains \
	    $(ROUTER_RUN) flow/eco_apply.tcl > $(ECO_DIR)/$(1)/final.log 2>&1 \
	    || { rm -f $$@; tail -30 $(ECO_DIR)/$(1)/final.log; echo "eco: $(1) FAILED"; exit 1; }
	@grep -E '^ECO figure: (cells_|nets_rerouted|setup_wns_ps_func_ss_after|hold_wns_ps_func_ff_after)' $(ECO_DIR)/$(1)/final.log

$(ECO_DIR)/$(1)/final.gds: $(ECO_DIR)/$(1)/final.odb flow/stream.py
	$$(call stream_gds,$(ECO_DIR)/$(1)/final.def,$$@,$(ECO_DIR)/$(1)/final_gds.log)

eco-layout-$(1): $(ECO_DIR)/$(1)/final.gds
endef
$(foreach level,$(ECO_LAYOUT_LEVELS),$(eval $(call eco_layout_rules,$(level))))

# Metal-only ECO 3 on the taped-out pmon_eco2
# The routed start is rebuilt by make, so its placement must equal the
# committed fingerprint of the released layout before any metal is changed.
ECO3_DIR := $(ECO_DIR)/pmon_eco3
ECO3_START := $(ECO_DIR)/pmon_eco2/final
ECO3_FINGERPRINT := eco/pmon_eco2.fingerprint
ECO3_METAL_INPUTS := flow/eco_metal.tcl flow/eco_place.tcl flow/scenes.tcl flow/constraints.tcl $(FLOW_COMMON) $(SDC)

.PHONY: eco-metal eco-fingerprint eco-fingerprint-fails eco-metal-no-spare-fails eco-metal-check-fails eco-bench-start-fails

eco-metal: $(ECO3_DIR)/final.gds

eco-fingerprint: $(ECO3_START).def scripts/eco_fingerprint.py $(ECO3_FINGERPRINT)
	@python3 scripts/eco_fingerprint.py --def $(ECO3_START).def --check $(ECO3_FINGERPRINT)

# The metal-only layout itself must keep every instance of the taped-out start
.PHONY: eco-fingerprint-final
eco-fingerprint-final:
	@test -f $(ECO3_DIR)/final.def || { echo "fingerprint: FAIL, no layout at $(ECO3_DIR)/final.def"; exit 1; }
	@python3 scripts/eco_fingerprint.py --def $(ECO3_DIR)/final.def --check $(ECO3_FINGERPRINT)

# Form the difference logic on the start's nets, map it on the spares'
# functions and check it against the patched synthesis
$(ECO3_DIR)/metal.json: scripts/eco_metal.py scripts/eco_cone.py scripts/eco_fingerprint.py tools/spare_map.tcl \
        $(ECO3_FINGERPRINT) $(ECO3_DIR)/cone.json $(ECO3_DIR)/synth/pmon.v $(ECO3_START).def $(ECO3_START).v
	@python3 scripts/eco_fingerprint.py --def $(ECO3_START).def --check $(ECO3_FINGERPRINT)
	@echo "eco: difference logic of pmon_eco3, log in $(ECO3_DIR)/metal.log"
	@rm -rf $(ECO3_DIR)/metal
	@python3 scripts/eco_metal.py --layout $(ECO3_START).v --start-def $(ECO3_START).def \
	    --patched $(ECO3_DIR)/synth/pmon.v --cone $(ECO3_DIR)/cone.json --libraries $(ECO3_DIR)/synth/libraries.txt \
	    --out $(ECO3_DIR)/metal --mapper "$(SPARE_MAPPER)" > $(ECO3_DIR)/metal.log 2>&1 \
	    || { tail -20 $(ECO3_DIR)/metal.log; exit 1; }
	@grep -E '^eco_metal: (role|free|mapping|check|mapped|PASS)' $(ECO3_DIR)/metal.log
	@cp $(ECO3_DIR)/metal/metal.json $@

# Rerun the edit only when an input's content changes
$(ECO3_DIR)/final.hash: FORCE $(ECO3_DIR)/metal.json $(ECO3_START).odb
	@sha256sum $(ECO3_METAL_INPUTS) $(ECO3_DIR)/metal.json $(ECO3_START).odb $(ECO3_START).chains > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO3_DIR)/final.odb: $(ECO3_DIR)/final.hash
	@echo "eco: pmon_eco3 on $(ECO3_START).odb, metal layers only, log in $(ECO3_DIR)/final.log"
	@IN=$(ECO3_START) OUT=$(ECO3_DIR)/final SDC=$(SDC) ECO_METAL=$(ECO3_DIR)/metal.json \
	    ECO_CHAINS_IN=$(ECO3_START).chains ECO_CHAINS_OUT=$(ECO3_DIR)/final.chains \
	    $(ROUTER_RUN) flow/eco_metal.tcl > $(ECO3_DIR)/final.log 2>&1 \
	    || { rm -f $@; tail -30 $(ECO3_DIR)/final.log; echo "eco: pmon_eco3 FAILED"; exit 1; }
	@grep -E '^ECO figure: (spares|tie|nets_rerouted|chain_1[234]_|setup_wns_ps_func_ss_after|hold_wns_ps_func_ff_after)' $(ECO3_DIR)/final.log
	@python3 scripts/eco_fingerprint.py --def $(ECO3_DIR)/final.def --check $(ECO3_FINGERPRINT)

$(ECO3_DIR)/final.gds: $(ECO3_DIR)/final.odb flow/stream.py
	$(call stream_gds,$(ECO3_DIR)/final.def,$@,$(ECO3_DIR)/final_gds.log)

# The fingerprint check must stop on a copy of the start with one cell moved
eco-fingerprint-fails: $(ECO3_START).def
	@echo "eco: fingerprint of a start copy with one cell moved by one site, which must stop"
	@mkdir -p $(ECO_DIR)/fingerprint_damaged
	@awk 'BEGIN { done = 0 } /^COMPONENTS/ { inside = 1 } \
	    inside && !done && $$2 ~ /^u_regs\./ && match($$0, /\( [0-9]+ /) { \
	        x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( [0-9]+ /, "( " (x + 54) " "); done = 1; \
	        print "moved " $$2 > "/dev/stderr" } { print }' \
	    $(ECO3_START).def > $(ECO_DIR)/fingerprint_damaged/final.def
	@status=0; python3 scripts/eco_fingerprint.py --def $(ECO_DIR)/fingerprint_damaged/final.def --check $(ECO3_FINGERPRINT) \
	    > $(ECO_DIR)/fingerprint_damaged/check.log 2>&1 || status=$$?; \
	    cat $(ECO_DIR)/fingerprint_damaged/check.log; \
	    if [ $$status -eq 0 ]; then echo "eco: the moved cell passed the fingerprint"; exit 1; fi; \
	    grep -q 'differs from' $(ECO_DIR)/fingerprint_damaged/check.log || { echo "eco: stopped for another reason"; exit 1; }; \
	    echo "eco: the fingerprint stopped the moved start, as it must"

# The metal script must stop when a function has no spare left: a copy of
# the difference logic asks for nine AO22, where the two clusters hold four
eco-metal-no-spare-fails: $(ECO3_DIR)/metal.json $(ECO3_START).odb
	@echo "eco: pmon_eco3 with more AO22 than the spares hold, which must stop"
	@mkdir -p $(ECO_DIR)/metal_short
	@python3 -c 'import json, sys; record = json.load(open(sys.argv[1])); \
	    extra = [{"name": f"extra_{i}", "function": "AO22", "master": "AO22x1_ASAP7_75t_R", \
	              "pins": {"A1": "enable_qn", "A2": "enable_qn", "B1": "enable_qn", "B2": "enable_qn", "Y": f"extra_{i}"}} for i in range(9)]; \
	    record["cells"] += extra; json.dump(record, open(sys.argv[2], "w"), indent=1)' $(ECO3_DIR)/metal.json $(ECO_DIR)/metal_short/metal.json
	@status=0; IN=$(ECO3_START) OUT=$(ECO_DIR)/metal_short/final SDC=$(SDC) ECO_METAL=$(ECO_DIR)/metal_short/metal.json \
	    ECO_CHAINS_IN=$(ECO3_START).chains ECO_CHAINS_OUT=$(ECO_DIR)/metal_short/final.chains \
	    $(ROUTER_RUN) flow/eco_metal.tcl > $(ECO_DIR)/metal_short/final.log 2>&1 || status=$$?; \
	    grep -E 'FLW-009[0-9]|ERROR' $(ECO_DIR)/metal_short/final.log | tail -2; \
	    if [ $$status -eq 0 ]; then echo "eco: the short spares passed"; exit 1; fi; \
	    grep -q 'no free spare left for extra_' $(ECO_DIR)/metal_short/final.log || { echo "eco: stopped for another reason"; exit 1; }; \
	    echo "eco: the metal script stopped on a function without a spare, as it must"

# The check of the mapped logic must fail on a copy in which one AOI21 became an OAI21
eco-metal-check-fails: $(ECO3_DIR)/metal.json
	@echo "eco: check of the difference logic with one gate's function changed, which must fail"
	@mkdir -p $(ECO_DIR)/metal_broken
	@sed '0,/AOI21x1_ASAP7_75t_R/s//OAI21x1_ASAP7_75t_R/' $(ECO3_DIR)/metal/difference_mapped.v > $(ECO_DIR)/metal_broken/difference_mapped.v
	@grep -q OAI21 $(ECO_DIR)/metal_broken/difference_mapped.v && ! cmp -s $(ECO_DIR)/metal_broken/difference_mapped.v $(ECO3_DIR)/metal/difference_mapped.v \
	    || { echo "eco: the damage was not made"; exit 1; }
	@status=0; python3 scripts/eco_metal.py --layout $(ECO3_START).v --start-def $(ECO3_START).def \
	    --patched $(ECO3_DIR)/synth/pmon.v --cone $(ECO3_DIR)/cone.json --libraries $(ECO3_DIR)/synth/libraries.txt \
	    --out $(ECO_DIR)/metal_broken --mapped $(ECO_DIR)/metal_broken/difference_mapped.v > $(ECO_DIR)/metal_broken/check.log 2>&1 \
	    || status=$$?; grep -E 'check:|FAIL' $(ECO_DIR)/metal_broken/check.log; \
	    if [ $$status -eq 0 ]; then echo "eco: the broken difference logic passed"; exit 1; fi; \
	    grep -q 'differs from the patched synthesis' $(ECO_DIR)/metal_broken/check.log || { echo "eco: failed for another reason"; exit 1; }; \
	    echo "eco: the broken difference logic failed its check, as it must"

# The ECO 3 bench run must fail on pmon_eco2's netlist, which lacks ECO 3
.PHONY: eco-bench-start-fails
eco-bench-start-fails: $(ECO3_START).v $(ECO3_DIR)/src/.eco_sources
	@echo "eco: the ECO 3 bench run on $(ECO3_START).v, which must fail"
	@status=0; $(MAKE) --no-print-directory check-eco-bench ECO_BENCH_NETLIST=$(ECO3_START).v \
	    ECO_BENCH_SOURCES=$(ECO3_DIR)/src CHECKS_DIR=build/checks/eco-bench-start > $(ECO_DIR)/eco_bench_start.log 2>&1 || status=$$?; \
	    grep -E 'errors|^eco bench:' $(ECO_DIR)/eco_bench_start.log | tail -3; \
	    if [ $$status -eq 0 ]; then echo "eco: the ECO 3 run passed on pmon_eco2's netlist"; exit 1; fi; \
	    grep -q '^test saturation_irq: [0-9]* errors' $(ECO_DIR)/eco_bench_start.log || { echo "eco: failed for another reason"; exit 1; }; \
	    echo "eco: the ECO 3 run failed on pmon_eco2's netlist, as it must"

# Worst paths through the spares that ECO 3 used, for the run record
.PHONY: eco-metal-paths
eco-metal-paths:
	@test -f $(ECO3_DIR)/final.odb || { echo "eco: no layout at $(ECO3_DIR)/final.odb"; exit 1; }
	@spares="$$(sed -n 's/^Spare \(spare_[^ ]*\) is .*/\1/p' $(ECO3_DIR)/final.log) $$(sed -n 's/^Enable flop: \(spare_[^ ]*\) .*/\1/p' $(ECO3_DIR)/final.log)"; \
	    test -n "$$spares" || { echo "eco: no spare named in $(ECO3_DIR)/final.log"; exit 1; }; \
	    IN=$(ECO3_DIR)/final OUT=$(ECO3_DIR)/paths SDC=$(SDC) ECO_SPARES="$$spares" \
	    $(ROUTER_RUN) flow/eco_paths.tcl > $(ECO3_DIR)/paths.log 2>&1 || { tail -20 $(ECO3_DIR)/paths.log; exit 1; }
	@grep -h -E '^Paths' $(ECO3_DIR)/paths.log
	@for report in $(ECO3_DIR)/paths_*.txt; do \
	    echo "$$report:"; \
	    awk '/^Startpoint:/ { start = $$2 } /^Endpoint:/ { end = $$2 } /slack \((MET|VIOLATED)\)/ { printf "  %8s ps  %s -> %s\n", $$1, start, end }' $$report; \
	done
