# ECO 3, release 5.3: the count chain drops its kept and held counts at a swath's start, and ID
# reads revision 5, metal-only on release 5.2's spare cells
# The patches go into a copy of the sources, the copy is synthesized as release 5.2 was, the
# gate-level patch is derived from the two syntheses and mapped onto the spare cells, and the
# ECO stage applies it to release 5.2's final routed database. The later stages, views and
# checks are release 5.2's rules, run by a second make in the ECO's build folder.
ECO_NAME := eco3
ECO_BUILD ?= build/$(DESIGN)_$(ECO_NAME)
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
ECO_CONFIG := signoff/$(DESIGN)_$(ECO_NAME).toml
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
    SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=build/signoff/$(DESIGN)_$(ECO_NAME) \
    FUNCTION_OUT=build/signoff/function_$(ECO_NAME) MBIST_CONFIG=signoff/$(DESIGN)_$(ECO_NAME)_mbist.toml \
    MBIST_POWER_OUT=build/signoff/mbist_power_$(ECO_NAME) ROW_DESIGN=$(ECO_SOURCES)/design.json

# The second make runs release 5.2's rules in the ECO's folder, without these.
ifeq ($(BUILD),build/$(DESIGN))

.PHONY: eco-sources eco-synth eco-patch eco-plan eco-layout eco-handoff eco-function eco-model-tests eco-signoff eco-own-checks eco-gds-layers

# patched copy of the sources
ECO_COPIED := $(RTL_FILES) $(wildcard tb/* model/*.py tests/*.py tests/cases/*) doc/interface.rst

$(ECO_BUILD)/sources.sha256: $(ECO_PATCHES) eco/design_json.py design.json $(ECO_COPIED) FORCE
	@$(STAMP)

$(ECO_SOURCES)/design.json: $(ECO_BUILD)/sources.sha256
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp --parents $(ECO_COPIED) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch --quiet --batch -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	$(PYTHON) eco/design_json.py design.json $(ECO_SOURCES) $@

eco-sources: $(ECO_SOURCES)/design.json

eco-model-tests: $(ECO_SOURCES)/design.json
	cd $(ECO_SOURCES) && $(PYTHON) -m pytest -q -p no:cacheprovider tests

eco-function: $(ECO_SOURCES)/design.json
	$(ECO_MAKE) function

# synthesis of the patched RTL, with release 5.2's script and constraints
$(ECO_BUILD)/1_synth.v: $(ECO_SOURCES)/design.json FORCE
	@$(ECO_MAKE) $@

include eco/bench.mk

eco-synth: $(ECO_BUILD)/1_synth.v

# the gate-level patch, mapped onto release 5.2's spare cells
# The drop joins the cascade's terms where each acts last, through the gates that
# eco/drop_gates.txt writes for timing. The derivation joins them to the release netlist, proves
# every compare point in their fan-out equal to the patched RTL's synthesis, and derives the rest
# of the patch (ID) from the two syntheses. ECO_INTERCEPT can name registers whose output loads
# the derivation searches instead; this ECO needs none.
ECO_LIBERTY = $(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_INTERCEPT =
ECO_GATES = eco/drop_gates.txt

$(ECO_BUILD)/patch.sha256: $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v $(BUILD)/6_final.v $(BUILD)/6_final.def \
    eco/derive_patch.py $(ECO_GATES) FORCE
	@$(STAMP)

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/patch.sha256
	mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	$(PYTHON) eco/derive_patch.py --liberty $(ECO_LIBERTY) --release-synth $(BUILD)/1_synth.v \
	    --patched-synth $(ECO_BUILD)/1_synth.v --release-netlist $(BUILD)/6_final.v --release-def $(BUILD)/6_final.def \
	    --gates $(ECO_GATES) $(foreach register,$(ECO_INTERCEPT),--intercept '$(register)') \
	    --out $@ --report $(ECO_BUILD)/reports/patch.txt > $(ECO_BUILD)/logs/patch.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/patch.log; exit 1; }

eco-patch: $(ECO_BUILD)/patch.tcl

# the ECO stage on release 5.2's final database; it writes the database that the finishing
# stage takes, under the name that release 5.2's rules give it
$(ECO_BUILD)/5_2_eco.sha256: $(BUILD)/6_final.odb $(REPORTS)/scan_chains.txt $(ECO_BUILD)/patch.tcl eco/apply.tcl \
    $(FLOW_COMMON) FORCE
	@$(STAMP)

$(ECO_BUILD)/5_2_eco.odb: $(ECO_BUILD)/5_2_eco.sha256
	BUILD_DIR=$(ECO_BUILD) RELEASE_DIR=$(BUILD) ECO_PATCH=$(ECO_BUILD)/patch.tcl FLOW_SDC=$(FUNC_SDC) \
	THREADS=$(THREADS) $(LAYOUT) eco/apply.tcl > $(ECO_BUILD)/logs/5_2_eco.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/5_2_eco.log; exit 1; }

$(ECO_BUILD)/reports/scan_chains.txt: $(ECO_BUILD)/5_2_eco.odb

# the plan's figures: the stage up to its list of nets to be routed again, with the layers of
# their release 5.2 wires, without routing (build/colusa_c2c_eco3/plan/reports/eco_plan.txt)
eco-plan: $(BUILD)/6_final.odb $(REPORTS)/scan_chains.txt $(ECO_BUILD)/patch.tcl eco/apply.tcl $(FLOW_COMMON)
	mkdir -p $(ECO_BUILD)/plan/reports
	BUILD_DIR=$(ECO_BUILD)/plan RELEASE_DIR=$(BUILD) ECO_PATCH=$(ECO_BUILD)/patch.tcl FLOW_SDC=$(FUNC_SDC) \
	THREADS=$(THREADS) ECO_PLAN_ONLY=1 $(LAYOUT) eco/apply.tcl > $(ECO_BUILD)/plan/eco_plan.log 2>&1 || { tail -20 $(ECO_BUILD)/plan/eco_plan.log; exit 1; }
	tail -1 $(ECO_BUILD)/plan/reports/eco_plan.txt

eco-layout: $(ECO_BUILD)/5_2_eco.odb
	$(ECO_MAKE) gds

# views beside release 5.2's, which make handoff builds too
eco-handoff: eco-layout
	$(ECO_MAKE) handoff

handoff: eco-handoff

# the own scripts on the ECO's layout
eco-own-checks: eco-handoff
	$(ECO_MAKE) own-checks

# the ECO's GDS against release 5.2's, layer by layer: only the routing layers below TopVia1 may
# change
ECO_LAYERS = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

eco-gds-layers: eco-layout
	$(call RUN_CHECK,gds_layers_eco3,$(PYTHON) scripts/gds_layers.py $(BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds \
	    $(KIT_VIEWS)/sg13g2.map --may-change $(ECO_LAYERS))

# sign-off of the ECO with its own configuration, its memory test power case and the own
# scripts on its layout, and the layer comparison
eco-signoff: eco-handoff
	@status=0; $(ECO_MAKE) signoff-run || status=1; \
	    $(MAKE) --no-print-directory eco-gds-layers || status=1; exit $$status

# the row of eight on the ECO's hand-off views
eco-row: eco-handoff
	$(ECO_MAKE) row

.PHONY: eco-row

endif

# the ECO's final netlist proved equal to the patched RTL
ifeq ($(BUILD),build/$(DESIGN))
eco-equivalence: eco-layout
	EQUIVALENCE_DESIGN=$(ECO_SOURCES)/design.json THREADS=$(THREADS) $(EQUIVALENCE) $(ECO_BUILD)/6_final.v $(ECO_BUILD)/equivalence/final \
	    > $(ECO_BUILD)/logs/equivalence_final.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/equivalence_final.log; exit 1; }
	tail -2 $(ECO_BUILD)/logs/equivalence_final.log

.PHONY: eco-equivalence
endif

# the row simulation's release 5.3 runs on eight copies of the ECO's final netlist, zero-delay
ifeq ($(BUILD),build/$(DESIGN))
eco-row-sim-netlist: eco-layout
	$(ECO_MAKE) row-sim-eco-netlist

.PHONY: eco-row-sim-netlist
endif

# every net that the ECO routed again, with its worst setup slack at the slow corner and hold
# slack at the fast corner on sign-off's extraction, each corner in a session of its own
ifeq ($(BUILD),build/$(DESIGN))
eco-net-slack: eco-handoff
	grep '^rerouted ' $(ECO_BUILD)/reports/eco_patch.txt | cut -d' ' -f2 > $(ECO_BUILD)/reports/eco_nets.txt
	for corner in slow fast; do \
	    BUILD_DIR=$(ECO_BUILD) SLACK_CORNER=$$corner SLACK_NETS=$(ECO_BUILD)/reports/eco_nets.txt \
	    SLACK_OUT=$(ECO_BUILD)/reports/eco_net_slack_$$corner.txt SLACK_SDC=$(FUNC_SDC) \
	    $(LAYOUT) eco/net_slack.tcl > $(ECO_BUILD)/logs/eco_net_slack_$$corner.log 2>&1 || { tail -3 $(ECO_BUILD)/logs/eco_net_slack_$$corner.log; exit 1; }; \
	done
	@for corner in slow fast; do sort -k3 -g $(ECO_BUILD)/reports/eco_net_slack_$$corner.txt | grep '^net' | head -1; done

.PHONY: eco-net-slack
endif
