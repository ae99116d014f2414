# ECO 2, release 2.1: STATUS.clamped and ID revision 4, metal-only on release 2.0's spare cells
# The patches go into a copy of the sources, the copy is synthesized as release 2.0 was, the
# gate-level patch is derived from the two syntheses and mapped onto the spare cells, and the
# ECO stage applies it to release 2.0's final routed database. The later stages, views and
# checks are release 2.0's rules, run by a second make in the ECO's build folder.
ECO_BUILD := build/$(DESIGN)_eco2
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch eco/model.patch)
ECO_CONFIG := signoff/$(DESIGN)_eco2.toml
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
    SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=build/signoff/$(DESIGN)_eco2 FUNCTION_OUT=build/signoff/function_eco2

# The second make runs release 2.0's rules in the ECO's folder, without these.
ifeq ($(BUILD),build/$(DESIGN))

.PHONY: eco-sources eco-synth eco-patch eco-plan eco-layout eco-handoff eco-function eco-model-tests eco-signoff eco-own-checks eco-full-drc eco-picture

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

# synthesis of the patched RTL, with release 2.0's script and constraints
$(ECO_BUILD)/1_synth.v: $(ECO_SOURCES)/design.json FORCE
	@$(ECO_MAKE) $@

eco-synth: $(ECO_BUILD)/1_synth.v

# the gate-level patch, mapped onto release 2.0's spare cells
ECO_LIBERTY = $(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_BUILD)/patch.sha256: $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v $(BUILD)/6_final.v $(BUILD)/6_final.def \
    eco/derive_patch.py FORCE
	@$(STAMP)

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/patch.sha256
	mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	$(PYTHON) eco/derive_patch.py --liberty $(ECO_LIBERTY) --release-synth $(BUILD)/1_synth.v \
	    --patched-synth $(ECO_BUILD)/1_synth.v --release-netlist $(BUILD)/6_final.v --release-def $(BUILD)/6_final.def \
	    --out $@ --report $(ECO_BUILD)/reports/patch.txt > $(ECO_BUILD)/logs/patch.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/patch.log; exit 1; }

eco-patch: $(ECO_BUILD)/patch.tcl

# the ECO stage on release 2.0's final database; it writes the database that the finishing
# stage takes, under the name that release 2.0's rules give it, and the scan chains with the
# new flip-flop
$(ECO_BUILD)/5_2_eco.sha256: $(BUILD)/6_final.odb $(REPORTS)/scan_chains.txt $(ECO_BUILD)/patch.tcl eco/apply.tcl \
    $(FLOW_COMMON) FORCE
	@$(STAMP)

$(ECO_BUILD)/5_2_eco.odb: $(ECO_BUILD)/5_2_eco.sha256
	BUILD_DIR=$(ECO_BUILD) RELEASE_DIR=$(BUILD) ECO_PATCH=$(ECO_BUILD)/patch.tcl FLOW_SDC=constraints/func.sdc \
	THREADS=$(THREADS) $(LAYOUT) eco/apply.tcl > $(ECO_BUILD)/logs/5_2_eco.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/5_2_eco.log; exit 1; }

$(ECO_BUILD)/reports/scan_chains.txt: $(ECO_BUILD)/5_2_eco.odb

# the plan's figures: the stage up to its list of nets to be routed again, with the layers of
# their release 2.0 wires, without routing (build/colusa_c2c_eco2/plan/reports/eco_plan.txt)
eco-plan: $(BUILD)/6_final.odb $(REPORTS)/scan_chains.txt $(ECO_BUILD)/patch.tcl eco/apply.tcl $(FLOW_COMMON)
	mkdir -p $(ECO_BUILD)/plan/reports
	BUILD_DIR=$(ECO_BUILD)/plan RELEASE_DIR=$(BUILD) ECO_PATCH=$(ECO_BUILD)/patch.tcl FLOW_SDC=constraints/func.sdc \
	THREADS=$(THREADS) ECO_PLAN_ONLY=1 $(LAYOUT) eco/apply.tcl > $(ECO_BUILD)/plan/eco_plan.log 2>&1 || { tail -20 $(ECO_BUILD)/plan/eco_plan.log; exit 1; }
	tail -1 $(ECO_BUILD)/plan/reports/eco_plan.txt

eco-layout: $(ECO_BUILD)/5_2_eco.odb
	$(ECO_MAKE) gds

# views beside release 2.0's, which make handoff builds too
eco-handoff: eco-layout
	$(ECO_MAKE) handoff

handoff: eco-handoff

# the own scripts on the ECO's layout, the pin comparison with the released pin map among them
eco-own-checks: eco-handoff
	$(ECO_MAKE) own-checks

# picture of the ECO's area with the nets that it routed again, from the final DEF and the
# stage's record (generated, committed as doc/figures/eco2_nets.png)
doc/figures/eco2_nets.png: eco-layout scripts/eco_picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(ECO_BUILD)/6_final.def PICTURE_PATCH=$(ECO_BUILD)/reports/eco_patch.txt PICTURE_PNG=$@ \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init scripts/eco_picture.tcl > $(ECO_BUILD)/logs/eco_picture.log 2>&1

eco-picture: doc/figures/eco2_nets.png

# the kit's whole DRC deck on the ECO's GDS, as make full-drc runs it on release 2.0's
eco-full-drc: eco-layout
	signoff run signoff/$(DESIGN)_eco2_decks.toml --only drc -j $(THREADS) --out build/signoff/decks_eco2 > $(ECO_BUILD)/logs/full_drc.log 2>&1; \
	    status=$$?; tail -3 $(ECO_BUILD)/logs/full_drc.log; exit $$status

# sign-off of the ECO with its own configuration, then the own scripts on its layout
eco-signoff: eco-handoff
	$(ECO_MAKE) signoff-run

endif
