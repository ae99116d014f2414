DESIGN := colusa_c2c
BUILD := build/$(DESIGN)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
THREADS ?= 8
# The block is built in the compact outline at the 133 MHz grade and signed off under
# signoff/colusa_c2c_low_power.toml, which adds the workload power goal. The compact outline's
# configuration, the grade's (signoff/colusa_c2c_133.toml) and the specification's
# (signoff/colusa_c2c.toml) read the same layout.
GRADE := 133
OUTLINE := compact
RELEASE_CONFIG := low_power
SIGNOFF_CONFIG ?= signoff/$(DESIGN)_$(RELEASE_CONFIG).toml
FUNC_SDC := constraints/func_$(GRADE).sdc
SHIFT_SDC := constraints/shift_$(GRADE).sdc
SIGNOFF_OUT ?= build/signoff/$(DESIGN)_$(RELEASE_CONFIG)
FUNCTION_OUT ?= build/signoff/function
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk

.PHONY: ci ci-flow synth floorplan place checks equivalence early picture FORCE
.DELETE_ON_ERROR:

# The lockstep comparison reads release 5.2's RTL from the history, which a shallow checkout
# lacks, so it runs in make signoff and not here.
ci: model-tests function sram-model-compare workload-kit-sram wait-states row-sim ci-flow drop-faults correction-fault request-line request-line-fault sync-inputs
	@echo "ci: model tests, function checks with the drop's runs, the bench's SRAM model against the kit's and the workload on the kit's model, the wait states of quiet register accesses at 7.50 ns, the row of eight copies of the RTL, flow checks, floorplan check, equivalence and early sign-off at 7.50 ns, mutants of the drop, the correction's schedule of release 6.0 against the twelve-cycle assertions, the request line at every clk phase with a late request register and on its faulty copy, and the synchronizers' inputs in the synthesized netlist"
	@echo "14 passed, 0 failed"

# reference model and the bench's sign-off checks
PYTHON ?= /usr/bin/python3
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: model-tests function bench
model-tests:
	$(PYTHON) -m pytest -q tests

# The testbench in tb/ is the frozen one, kept as it is. The bench of this release is a copy of
# tb/ with sim/bench.patch applied, in build/bench, which design.json names.
BENCH_COPY = build/bench
BENCH = $(BENCH_COPY)/tb/colusa_c2c_tb.sv

$(BENCH_COPY)/bench.sha256: sim/bench.patch $(wildcard tb/*) FORCE
	@mkdir -p $(@D) && sha256sum $(filter-out FORCE,$^) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(BENCH): $(BENCH_COPY)/bench.sha256
	rm -rf $(BENCH_COPY)/tb
	mkdir -p $(BENCH_COPY)/tb
	cp tb/* $(BENCH_COPY)/tb/
	patch --quiet --batch -p1 -d $(BENCH_COPY) < sim/bench.patch

bench: $(BENCH)

function: $(BENCH)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(FUNCTION_OUT)

# A stage runs again only when the content of one of its inputs has changed. Its stamp
# lists their sums and is rewritten only when that list differs.
STAMP = mkdir -p $(@D) $(REPORTS) $(LOGS) && sha256sum $(filter-out FORCE,$^) > $@.new && \
    { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

FLOW_ENV = BUILD_DIR=$(BUILD) FLOW_SDC=$(FUNC_SDC) THREADS=$(THREADS)
FLOW_COMMON = flow/settings.tcl $(FUNC_SDC) $(LAYOUT_STEPS)

# synthesis
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(BUILD)/1_synth.sha256: design.json $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) FORCE
	@$(STAMP)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sha256
	DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(BUILD) SYNTH_REPORTS=$(REPORTS) SYNTH_SDC=$(FUNC_SDC) \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="" THREADS=$(THREADS) \
	$(SYNTHESIZE) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

synth: $(BUILD)/1_synth.v

.PHONY: cts route final gds extraction views layout-picture


# floorplan: outline, scan flip-flops, macros, pins and power grid
$(BUILD)/2_1_floorplan.sha256: $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON) FORCE
	@$(STAMP)
$(BUILD)/2_2_macros.sha256: $(BUILD)/2_1_floorplan.odb flow/macros.tcl $(FLOW_COMMON) FORCE
	@$(STAMP)
$(BUILD)/2_3_pins.sha256: $(BUILD)/2_2_macros.odb flow/pins.tcl $(FLOW_COMMON) FORCE
	@$(STAMP)
$(BUILD)/2_4_pdn.sha256: $(BUILD)/2_3_pins.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	@$(STAMP)

$(BUILD)/2_%.odb: $(BUILD)/2_%.sha256
	$(FLOW_ENV) $(LAYOUT) flow/$(word 2,$(subst _, ,$*)).tcl > $(LOGS)/2_$*.log 2>&1 || { tail -20 $(LOGS)/2_$*.log; exit 1; }

floorplan: $(BUILD)/2_4_pdn.odb

# placement
$(BUILD)/3_place.sha256: $(BUILD)/2_4_pdn.odb flow/place.tcl $(FLOW_COMMON) FORCE
	@$(STAMP)

$(BUILD)/3_place.odb: $(BUILD)/3_place.sha256
	$(FLOW_ENV) $(LAYOUT) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -20 $(LOGS)/3_place.log; exit 1; }

$(BUILD)/3_place.def $(BUILD)/3_place.v: $(BUILD)/3_place.odb

place: $(BUILD)/3_place.odb

# spare cells
$(BUILD)/3_1_spares.sha256: $(BUILD)/3_place.odb flow/spares.tcl $(FLOW_COMMON) FORCE
	@$(STAMP)

$(BUILD)/3_1_spares.odb: $(BUILD)/3_1_spares.sha256
	$(FLOW_ENV) $(LAYOUT) flow/spares.tcl > $(LOGS)/3_1_spares.log 2>&1 || { tail -20 $(LOGS)/3_1_spares.log; exit 1; }

spares: $(BUILD)/3_1_spares.odb

.PHONY: spares

# checks of the placed design with its spare cells
checks: $(BUILD)/3_1_spares.odb
	$(FLOW_ENV) $(LAYOUT) flow/checks.tcl > $(LOGS)/3_checks.log 2>&1 || { grep FAIL $(LOGS)/3_checks.log | head -40; exit 1; }
	$(FLOW_ENV) $(LAYOUT) scripts/check_floorplan.tcl > $(LOGS)/3_check_floorplan.log 2>&1 || { grep -E 'FAIL|rror' $(LOGS)/3_check_floorplan.log | head -40; exit 1; }

equivalence: $(BUILD)/1_synth.v $(BUILD)/3_place.v
	THREADS=$(THREADS) $(EQUIVALENCE) $(BUILD)/1_synth.v $(BUILD)/equivalence/synth > $(LOGS)/equivalence_synth.log 2>&1 || { tail -5 $(LOGS)/equivalence_synth.log; exit 1; }
	THREADS=$(THREADS) $(EQUIVALENCE) $(BUILD)/3_place.v $(BUILD)/equivalence/place > $(LOGS)/equivalence_place.log 2>&1 || { tail -5 $(LOGS)/equivalence_place.log; exit 1; }

# constraints and taps of the placed design, as sign-off judges them before routing
early: $(BUILD)/3_place.def $(BENCH)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def > $(LOGS)/early.log 2>&1 || { grep -E '^(FAIL|ERROR)|fail ' $(LOGS)/early.log; exit 1; }

ci-flow: checks equivalence early

# pictures
doc/figures/placement.png: $(BUILD)/3_place.def scripts/placement_picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init scripts/placement_picture.tcl > $(LOGS)/placement_picture.log 2>&1

picture: doc/figures/placement.png

# scan chains and clock tree

$(BUILD)/4_1_scan.sha256: $(BUILD)/3_1_spares.odb flow/scan_chains.tcl $(FLOW_COMMON) FORCE
	@$(STAMP)

$(BUILD)/4_1_scan.odb: $(BUILD)/4_1_scan.sha256
	$(FLOW_ENV) $(LAYOUT) flow/scan_chains.tcl > $(LOGS)/4_1_scan.log 2>&1 || { tail -20 $(LOGS)/4_1_scan.log; exit 1; }

$(REPORTS)/scan_chains.txt: $(BUILD)/4_1_scan.odb

$(BUILD)/4_cts.sha256: $(BUILD)/4_1_scan.odb flow/cts.tcl $(FLOW_COMMON) FORCE
	@$(STAMP)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.sha256
	$(FLOW_ENV) $(LAYOUT) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || { tail -20 $(LOGS)/4_cts.log; exit 1; }

cts: $(BUILD)/4_cts.odb

# routing: global route and its repairs, then detailed route
$(BUILD)/5_1_global_route.sha256: $(BUILD)/4_cts.odb flow/global_route.tcl $(FLOW_COMMON) FORCE
	@$(STAMP)

$(BUILD)/5_1_global_route.odb: $(BUILD)/5_1_global_route.sha256
	$(FLOW_ENV) $(LAYOUT) flow/global_route.tcl > $(LOGS)/5_1_global_route.log 2>&1 || { tail -20 $(LOGS)/5_1_global_route.log; exit 1; }

global-route: $(BUILD)/5_1_global_route.odb

# congestion map of the global route, with its figures at the central gap's edges and over
# the macro channels
$(REPORTS)/congestion_map.tsv: $(BUILD)/5_1_global_route.odb scripts/congestion_map.tcl
	BUILD_DIR=$(BUILD) $(LAYOUT) scripts/congestion_map.tcl > $(LOGS)/congestion_map.log 2>&1 || { tail -5 $(LOGS)/congestion_map.log; exit 1; }

doc/figures/congestion.png: $(REPORTS)/congestion_map.tsv scripts/congestion_picture.py
	mkdir -p $(@D)
	$(PYTHON) scripts/congestion_picture.py $(REPORTS)/congestion_map.tsv $@ > $(REPORTS)/congestion_figures.txt
	cat $(REPORTS)/congestion_figures.txt

congestion-map: doc/figures/congestion.png

.PHONY: global-route congestion-map

$(BUILD)/5_route.sha256: $(BUILD)/5_1_global_route.odb flow/route.tcl $(FLOW_COMMON) FORCE
	@$(STAMP)

$(BUILD)/5_route.odb: $(BUILD)/5_route.sha256
	$(FLOW_ENV) $(LAYOUT) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || { tail -20 $(LOGS)/5_route.log; exit 1; }

route: $(BUILD)/5_route.odb

# timing repair on the routed database; with nothing to repair it passes the database on as it is
$(BUILD)/5_2_eco.sha256: $(BUILD)/5_route.odb flow/eco.tcl $(FLOW_COMMON) FORCE
	@$(STAMP)

$(BUILD)/5_2_eco.odb: $(BUILD)/5_2_eco.sha256
	$(FLOW_ENV) $(LAYOUT) flow/eco.tcl > $(LOGS)/5_2_eco.log 2>&1 || { tail -20 $(LOGS)/5_2_eco.log; exit 1; }

eco: $(BUILD)/5_2_eco.odb

.PHONY: eco


# fill, final database, DEF, netlist and parasitics
$(BUILD)/6_final.sha256: $(BUILD)/5_2_eco.odb flow/finish.tcl $(FLOW_COMMON) FORCE
	@$(STAMP)

$(BUILD)/6_final.odb: $(BUILD)/6_final.sha256
	$(FLOW_ENV) $(LAYOUT) flow/finish.tcl > $(LOGS)/6_final.log 2>&1 || { tail -20 $(LOGS)/6_final.log; exit 1; }

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

final: $(BUILD)/6_final.odb

# gds of the final layout with the cells' own layouts
KIT_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist

$(BUILD)/6_gds.sha256: $(BUILD)/6_final.def scripts/gds_merge.py FORCE
	@$(STAMP)

$(BUILD)/6_final.gds: $(BUILD)/6_gds.sha256
	python3 scripts/gds_merge.py --def $(BUILD)/6_final.def --top $(DESIGN) --out $@ \
	    --map $(KIT_VIEWS)/sg13g2.map \
	    --lef $(KIT_VIEWS)/lef/sg13g2_tech.lef --lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef \
	    --lef $(KIT_VIEWS)/lef/$(SRAM_MASTER).lef \
	    --gds $(KIT_VIEWS)/gds/sg13g2_stdcell.gds --gds $(KIT_VIEWS)/gds/$(SRAM_MASTER).gds \
	    > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }

gds: $(BUILD)/6_final.gds

# parasitics of the final layout at each corner, extracted by the sign-off command's own rules
# The timing models are written from these, so that they agree with the flat sign-off timing.
EXTRACTION = $(BUILD)/extraction/parasitics
CORNER_NAME_slow = slow_1p08V_125C
CORNER_NAME_typical = typ_1p20V_25C
CORNER_NAME_fast = fast_1p32V_m40C
CORNER_SPEFS = $(foreach corner,slow typical fast,$(EXTRACTION)/$(CORNER_NAME_$(corner)).spef)

$(BUILD)/extraction.sha256: $(BUILD)/6_final.def $(SIGNOFF_CONFIG) FORCE
	@$(STAMP)

$(CORNER_SPEFS) &: $(BUILD)/extraction.sha256
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(THREADS) --out $(BUILD)/extraction > $(LOGS)/extraction.log 2>&1 || { tail -5 $(LOGS)/extraction.log; exit 1; }

extraction: $(CORNER_SPEFS)

# hand-off views: Liberty of each mode at each corner in a session of its own, abstract,
# netlist, SPEF and the constraints of both modes
VIEWS = $(BUILD)/views
FUNC_CORNERS = slow typical fast
SHIFT_CORNERS = slow fast
FUNC_MODELS = $(foreach corner,$(FUNC_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
SHIFT_MODELS = $(foreach corner,$(SHIFT_CORNERS),$(VIEWS)/$(DESIGN)_shift_$(corner).lib)
VIEW_FILES = $(FUNC_MODELS) $(SHIFT_MODELS)
VIEW_ENV = BUILD_DIR=$(BUILD) THREADS=$(THREADS)

# The models are written from each mode's constraints less the inputs' driving cells.
$(BUILD)/timing_model_func.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(BUILD)/timing_model_shift.sdc: $(SHIFT_SDC)
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(BUILD)/views_func.sha256: $(BUILD)/6_final.odb $(CORNER_SPEFS) flow/views.tcl $(FLOW_COMMON) \
    $(BUILD)/timing_model_func.sdc FORCE
	@$(STAMP)

$(BUILD)/views_shift.sha256: $(BUILD)/6_final.odb $(EXTRACTION)/$(CORNER_NAME_slow).spef \
    $(EXTRACTION)/$(CORNER_NAME_fast).spef flow/views.tcl flow/settings.tcl $(SHIFT_SDC) \
    $(BUILD)/timing_model_shift.sdc FORCE
	@$(STAMP)

$(FUNC_MODELS): $(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/views_func.sha256
	VIEW_MODE=func VIEW_CORNER=$* VIEW_SPEF=$(EXTRACTION)/$(CORNER_NAME_$*).spef \
	FLOW_SDC=$(FUNC_SDC) VIEW_MODEL_SDC=$(BUILD)/timing_model_func.sdc \
	$(VIEW_ENV) $(LAYOUT) flow/views.tcl > $(LOGS)/views_func_$*.log 2>&1 || { tail -20 $(LOGS)/views_func_$*.log; exit 1; }

$(SHIFT_MODELS): $(VIEWS)/$(DESIGN)_shift_%.lib: $(BUILD)/views_shift.sha256
	VIEW_MODE=shift VIEW_CORNER=$* VIEW_SPEF=$(EXTRACTION)/$(CORNER_NAME_$*).spef \
	FLOW_SDC=$(SHIFT_SDC) VIEW_MODEL_SDC=$(BUILD)/timing_model_shift.sdc \
	$(VIEW_ENV) $(LAYOUT) flow/views.tcl > $(LOGS)/views_shift_$*.log 2>&1 || { tail -20 $(LOGS)/views_shift_$*.log; exit 1; }

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_func.sdc: $(VIEWS)/$(DESIGN)_slow.lib
$(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_shift_slow.lib
$(foreach corner,$(FUNC_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef): $(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/$(DESIGN)_%.lib

views: $(VIEW_FILES)

# picture of the routed layout
$(BUILD)/layout_picture.sha256: $(BUILD)/6_final.def scripts/layout_picture.tcl FORCE
	@$(STAMP)

doc/figures/layout.png: $(BUILD)/layout_picture.sha256
	mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init scripts/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1

layout-picture: doc/figures/layout.png

include scripts/checks.mk
include scripts/sram_compare.mk
include scripts/row.mk
include sim/drop_faults.mk
include sim/correction_schedule.mk
include sim/request_line.mk

# wait states of quiet core-register accesses over AHB-Lite, clk against hclk at many offsets
# and drifts; WAIT_STATES_PERIOD=8.51 runs the specification's clock, and WAIT_STATES_FAULT
# names a patch in sim/faults for a faulty copy of the RTL, on which the check must fail
WAIT_STATES_PERIOD ?= $(CLOCK_PERIOD_NS)
WAIT_STATES_FAULT ?=
WAIT_STATES_TAG = $(WAIT_STATES_PERIOD)$(if $(WAIT_STATES_FAULT),_$(WAIT_STATES_FAULT))

wait-states:
	$(call RUN_CHECK,wait_states_$(WAIT_STATES_TAG),WAIT_STATES_WORK=$(BUILD)/wait_states/$(WAIT_STATES_TAG) \
	    RTL_SIMULATOR=$(RTL_SIMULATION) THREADS=$(THREADS) sim/wait_states $(WAIT_STATES_PERIOD) $(WAIT_STATES_FAULT))

.PHONY: wait-states

# the RTL in lockstep with release 5.2's RTL from its commit, every output port compared at each
# edge of clk and hclk in every run of the testbench and of the stimulus bench in tests/lockstep.
# A run may differ only by the ID read and by a swath start that finds a kept or held count, and
# such a run is named. lockstep-fault passes only when the comparison finds each faulty copy of
# tests/lockstep/faults, in a run that reaches the fault.
LOCKSTEP_REFERENCE = 070f386
LOCKSTEP_ENV = LOCKSTEP_REFERENCE=$(LOCKSTEP_REFERENCE) RTL_SIMULATOR=$(RTL_SIMULATION) THREADS=$(THREADS)
LOCKSTEP_CHAIN_RUN = test=chain,clamped,swath_drop

lockstep: $(BENCH)
	$(call RUN_CHECK,lockstep,$(LOCKSTEP_ENV) LOCKSTEP_WORK=$(BUILD)/lockstep/rtl scripts/lockstep)

lockstep-fault: $(BENCH)
	$(call RUN_CHECK,lockstep_west_port_head_clear,$(LOCKSTEP_ENV) LOCKSTEP_WORK=$(BUILD)/lockstep/west_port_head_clear \
	    scripts/lockstep --fault tests/lockstep/faults/west_port_head_clear.patch "stimulus seed=1")
	$(call RUN_CHECK,lockstep_drop_before_first_beat,$(LOCKSTEP_ENV) LOCKSTEP_WORK=$(BUILD)/lockstep/drop_before_first_beat \
	    scripts/lockstep --fault tests/lockstep/faults/drop_before_first_beat.patch "$(LOCKSTEP_CHAIN_RUN)")

.PHONY: lockstep lockstep-fault

# supply feed points for the drop analysis, from the final grid
power-sources: $(BUILD)/6_final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $(BUILD)/6_final.def signoff/power_sources.toml

.PHONY: power-sources

# second power case: power and static IR drop with the memory test's activity, judged at the
# same 3% per rail (on the placed database, power-mbist-placed in scripts/checks.mk)
MBIST_POWER_OUT ?= build/signoff/mbist_power
MBIST_CONFIG ?= signoff/$(DESIGN)_$(OUTLINE)_mbist.toml

mbist-power: $(BUILD)/6_final.def $(BENCH)
	signoff run $(MBIST_CONFIG) --only power,ir -j $(THREADS) --out $(MBIST_POWER_OUT) > $(LOGS)/mbist_power.log 2>&1; \
	    status=$$?; tail -3 $(LOGS)/mbist_power.log; exit $$status

.PHONY: mbist-power

# idle power, with no limit: the power check over a window of the workload run after its drain
# (enabled, waiting for a swath) and of the memory test run before its start (CTRL.enable 0)
IDLE_POWER_CASES = idle_enabled idle_disabled

power-idle: $(BUILD)/6_final.def $(BENCH)
	@status=0; for case in $(IDLE_POWER_CASES); do \
	    signoff run signoff/$(DESIGN)_$$case.toml --only power -j $(THREADS) --out build/signoff/$$case \
	        > $(LOGS)/power_$$case.log 2>&1 || status=1; \
	    tail -3 $(LOGS)/power_$$case.log; \
	done; exit $$status

# power at the sustained row rate, with no limit: the power check over 20 output rows of the
# workload run, and the figure with the SRAM pins as driven from the same output
SUSTAINED_POWER_OUT = build/signoff/sustained

power-sustained: $(BUILD)/6_final.def $(BUILD)/6_final.v $(BENCH)
	@mkdir -p $(LOGS) $(REPORTS)
	signoff run signoff/$(DESIGN)_sustained.toml --only power -j $(THREADS) --out $(SUSTAINED_POWER_OUT) \
	    > $(LOGS)/power_sustained.log 2>&1; status=$$?; tail -3 $(LOGS)/power_sustained.log; exit $$status
	$(PYTHON) scripts/power_breakdown.py --sram-liberty $(SRAM_TYPICAL_LIBERTY) --tsv $(REPORTS)/power_breakdown_sustained.tsv \
	    $(SUSTAINED_POWER_OUT) $(BUILD)/6_final.v > $(LOGS)/power_as_driven_sustained.log 2>&1; \
	    status=$$?; grep -E '^(power check|power with the SRAMs as driven) +[0-9.]+$$|FAIL' $(LOGS)/power_as_driven_sustained.log; exit $$status

.PHONY: power-idle power-sustained

# pin map for abutment, and the whole hand-off set
$(BUILD)/pin_map.sha256: $(BUILD)/6_final.def scripts/pin_map.py FORCE
	@$(STAMP)

$(VIEWS)/$(DESIGN)_pins.csv: $(BUILD)/pin_map.sha256
	mkdir -p $(@D)
	$(PYTHON) scripts/pin_map.py $(BUILD)/6_final.def $@

HANDOFF_FILES = $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).lef $(VIEW_FILES) $(VIEWS)/$(DESIGN).v \
    $(foreach corner,$(FUNC_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) \
    $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN)_pins.csv

handoff: $(HANDOFF_FILES)

.PHONY: handoff

# the kit's whole DRC deck with its extra and density rules, which take over an hour, so it
# stays out of the sign-off below
FULL_DRC_OUT = build/signoff/decks

full-drc: $(BUILD)/6_final.gds
	signoff run signoff/$(DESIGN)_decks.toml --only drc -j $(THREADS) --out $(FULL_DRC_OUT) > $(LOGS)/full_drc.log 2>&1; \
	    status=$$?; tail -3 $(LOGS)/full_drc.log; exit $$status

.PHONY: full-drc

# the whole sign-off: the block rebuilt from the RTL to GDS and views, the sign-off command under
# its configuration, the memory test's power cases and the own scripts
SIGNOFF_FLAGS ?=
POWER_CASES = mbist-power power-mbist-placed

signoff: handoff power-sources $(BENCH)
	$(MAKE) --no-print-directory signoff-run

signoff-run: $(BENCH)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1; \
	    status=$$?; tail -3 $(LOGS)/signoff.log; \
	    $(MAKE) --no-print-directory --keep-going $(POWER_CASES) || status=1; \
	    $(MAKE) --no-print-directory own-checks || status=1; exit $$status

# The compact outline's configuration, the 133 MHz grade's and the specification's at
# 117.5 MHz, on the same layout. Each of their bars is equal to or looser than the release
# configuration's, so they run only where that configuration is missed.
COMPACT_SIGNOFF_OUT = build/signoff/$(DESIGN)_$(OUTLINE)
GRADE_SIGNOFF_OUT = build/signoff/$(DESIGN)_$(GRADE)
SPEC_SIGNOFF_OUT = build/signoff/$(DESIGN)

signoff-compact: handoff power-sources $(BENCH)
	signoff run signoff/$(DESIGN)_$(OUTLINE).toml -j $(THREADS) --out $(COMPACT_SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(LOGS)/signoff_compact.log 2>&1; \
	    status=$$?; tail -3 $(LOGS)/signoff_compact.log; exit $$status


signoff-133: handoff power-sources $(BENCH)
	signoff run signoff/$(DESIGN)_$(GRADE).toml -j $(THREADS) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(LOGS)/signoff_133.log 2>&1; \
	    status=$$?; tail -3 $(LOGS)/signoff_133.log; exit $$status

signoff-117: handoff power-sources $(BENCH)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(SPEC_SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(LOGS)/signoff_117.log 2>&1; \
	    status=$$?; tail -3 $(LOGS)/signoff_117.log; exit $$status

.PHONY: signoff signoff-run signoff-compact signoff-133 signoff-117
