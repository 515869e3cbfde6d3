# ECO levels

ECO_DIR := build/eco
ECO_LEVELS := pmon_eco1 pmon_eco2 pmon_eco2_alone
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

# Synthesis that a level's operators are built like
# The patched synthesis is only the source of the changed registers' cones.
# The second ECO's is built like the first one's, as in release 1.0, so that
# the cones and the layout stay those of that release.
pmon_eco2_synth_like := $(ECO_DIR)/pmon_eco1/synth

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

.PHONY: eco eco-layout $(foreach level,$(ECO_LEVELS),eco-layout-$(level))

eco: $(ECO_DIR)/pmon_eco1/final.gds $(ECO_DIR)/pmon_eco2/final.gds
eco-layout: $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/$(level)/final.gds)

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
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_layout_rules,$(level))))
