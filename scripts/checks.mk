# own sign-off scripts
# Each script prints one last line, PASS or FAIL with its figure, and exits non-zero on a
# miss. own-checks runs all of them and fails afterwards if any one failed.
OWN_CHECKS = four-state scan-shift clock-insertion liberty-check budgets power-as-driven pin-compare port-access floorplan-routed path-report sync-inputs-final lockstep lockstep-fault row-geometry row-connectivity row-timing

.PHONY: own-checks four-state four-state-synth scan-shift clock-insertion liberty-check budgets power-as-driven pin-compare port-access floorplan-routed path-report

RUN_CHECK = @mkdir -p $(LOGS) $(REPORTS); $(2) > $(LOGS)/$(1).log 2>&1; status=$$?; tail -1 $(LOGS)/$(1).log; exit $$status

four-state: $(BUILD)/6_final.v
	$(call RUN_CHECK,four_state_sim,FOUR_STATE_WORK=$(BUILD)/checks/four_state scripts/four_state_sim $(BUILD)/6_final.v)

four-state-synth: $(BUILD)/1_synth.v
	$(call RUN_CHECK,four_state_sim_synth,FOUR_STATE_WORK=$(BUILD)/checks/four_state_synth scripts/four_state_sim $(BUILD)/1_synth.v)

scan-shift: $(BUILD)/6_final.v $(REPORTS)/scan_chains.txt
	$(call RUN_CHECK,scan_shift,SCAN_SHIFT_WORK=$(BUILD)/checks/scan_shift scripts/scan_shift $(BUILD)/6_final.v $(REPORTS)/scan_chains.txt)

# The slow corner is read from sign-off's own extraction of the final layout, the one that
# the hand-off's slow SPEF and Liberty carry, not from the flow's.
clock-insertion: $(BUILD)/6_final.def $(EXTRACTION)/$(CORNER_NAME_slow).spef
	$(call RUN_CHECK,clock_insertion,BUILD_DIR=$(BUILD) INSERTION_SPEF=$(EXTRACTION)/$(CORNER_NAME_slow).spef \
	    $(LAYOUT) scripts/clock_insertion.tcl)

# The flat side is timed in OpenROAD, not in the tool that wrote the views, so that the
# views are not judged by their own timer.
liberty-check: $(VIEW_FILES) $(BUILD)/6_final.def $(CORNER_SPEFS)
	$(call RUN_CHECK,check_liberty,BUILD_DIR=$(BUILD) scripts/check_liberty)

# targets of the requirements that the sign-off run reports a figure for but does not judge
budgets:
	$(call RUN_CHECK,check_budgets,scripts/check_budgets.py $(SIGNOFF_OUT)/report.json)

# The workload power goal with the SRAM macros' pins as the RTL drives them, in place of the
# power check's weighting of their clock states, which takes the enables as independent
# (run record "Trial of release 5.0"). The goal is read from the release's locked limits.
SRAM_TYPICAL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
POWER_GOAL_MW = $(shell python3 -c 'import tomllib; print(next(goal["max"] for goal in tomllib.load(open("signoff/$(DESIGN)_$(RELEASE_CONFIG).limits.toml", "rb"))["goal"] if goal["figure"] == "power_mw"))')

power-as-driven: $(BUILD)/6_final.v
	$(call RUN_CHECK,power_as_driven,$(PYTHON) scripts/power_breakdown.py --sram-liberty $(SRAM_TYPICAL_LIBERTY) \
	    --goal-mw $(POWER_GOAL_MW) --tsv $(REPORTS)/power_breakdown.tsv $(SIGNOFF_OUT) $(BUILD)/6_final.v)

# the build's abstract and pin map against the released pin map, which the chip abuts
# The compact outline has a map of its own; its names, edges, layers and order are those of
# the map of releases 1.0 to 3.0.
RELEASED_PINS = doc/$(DESIGN)_$(OUTLINE)_pins.csv
EARLIER_PINS = doc/$(DESIGN)_pins.csv

pin-compare: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.csv $(RELEASED_PINS) $(EARLIER_PINS)
	$(call RUN_CHECK,compare_pins,scripts/compare_pins.py $(RELEASED_PINS) $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.csv $(EARLIER_PINS))

# every port reached by its net's routed wire on the pin's layer, the 177 north pins at every
# second Metal4 track among them
port-access: $(BUILD)/6_final.def
	$(call RUN_CHECK,port_access,$(PYTHON) scripts/port_access.py $(BUILD)/6_final.def)

# worst setup and hold slack of the read path and of each class of the memory test's paths,
# on sign-off's slow extraction; a report, which fails only when it cannot run
path-report: $(BUILD)/6_final.def $(CORNER_SPEFS)
	$(call RUN_CHECK,path_report,BUILD_DIR=$(BUILD) $(LAYOUT) scripts/path_report.tcl)

# the floorplan and spare-grid check on the routed database before fill, whose cells would
# count as placed area, as CI runs it on the placed one
floorplan-routed: $(BUILD)/5_2_eco.odb
	$(call RUN_CHECK,check_floorplan_routed,$(FLOW_ENV) CHECK_DATABASE=$(BUILD)/5_2_eco.odb $(LAYOUT) scripts/check_floorplan.tcl)

own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status

# power and static drop with a bench run's activity on the netlist of the placed or the final
# database, held to the specification's 3% per rail; the memory test's run gives its window
# as two figures
POWER_RUN_mbist = test=mbist mbist_start_ns mbist_end_ns
POWER_RUN_workload = test=workload
POWER_STAGE_placed = 3_place
POWER_STAGE_final = 6_final
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
# the bench's own model of the SRAM, where sign-off names one, in place of the kit's
MACRO_MODELS := $(shell python3 -c 'import tomllib; print(" ".join(file for macro in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")).get("macro", []) for file in macro.get("model", [])))')

define POWER_CASE
$(BUILD)/power/$(1)_$(2)/activity.saif: $(BUILD)/$(POWER_STAGE_$(2)).v $(BENCH_FILES) $(MACRO_MODELS) design.json tools/activity_sim.sh
	@mkdir -p $(LOGS)
	ACTIVITY_MODELS="$(MACRO_MODELS)" $(ACTIVITY_SIMULATION) $$(@D) $$< $(POWER_RUN_$(1)) > $(LOGS)/activity_$(1)_$(2).log 2>&1 || { tail -3 $(LOGS)/activity_$(1)_$(2).log; exit 1; }

power-$(1)-$(2): $(BUILD)/power/$(1)_$(2)/activity.saif $(BUILD)/$(POWER_STAGE_$(2)).odb signoff/power_sources.toml
	@$(FLOW_ENV) POWER_DATABASE=$(BUILD)/$(POWER_STAGE_$(2)).odb POWER_ACTIVITY=$$< POWER_WORK=$(BUILD)/power/$(1)_$(2) \
	    $(LAYOUT) scripts/power_drop.tcl > $(LOGS)/power_drop_$(1)_$(2).log 2>&1; status=$$$$?; \
	    grep '^power_drop:' $(LOGS)/power_drop_$(1)_$(2).log; tail -1 $(LOGS)/power_drop_$(1)_$(2).log; exit $$$$status

.PHONY: power-$(1)-$(2)
endef
$(foreach run,mbist workload,$(foreach stage,placed final,$(eval $(call POWER_CASE,$(run),$(stage)))))
