# own sign-off scripts
# Each script prints one last line, PASS or FAIL with its figure, and exits non-zero on a
# miss. own-checks runs all of them and fails afterwards if any one failed.
OWN_CHECKS = four-state scan-shift clock-insertion liberty-check budgets path-report

.PHONY: own-checks four-state four-state-synth scan-shift clock-insertion liberty-check budgets path-report

RUN_CHECK = @mkdir -p $(LOGS) $(REPORTS); $(2) > $(LOGS)/$(1).log 2>&1; status=$$?; tail -1 $(LOGS)/$(1).log; exit $$status

four-state: $(BUILD)/6_final.v
	$(call RUN_CHECK,four_state_sim,FOUR_STATE_WORK=$(BUILD)/checks/four_state scripts/four_state_sim $(BUILD)/6_final.v)

four-state-synth: $(BUILD)/1_synth.v
	$(call RUN_CHECK,four_state_sim_synth,FOUR_STATE_WORK=$(BUILD)/checks/four_state_synth scripts/four_state_sim $(BUILD)/1_synth.v)

scan-shift: $(BUILD)/6_final.v $(REPORTS)/scan_chains.txt
	$(call RUN_CHECK,scan_shift,SCAN_SHIFT_WORK=$(BUILD)/checks/scan_shift scripts/scan_shift $(BUILD)/6_final.v $(REPORTS)/scan_chains.txt)

clock-insertion: $(BUILD)/6_final.def $(BUILD)/6_final.spef
	$(call RUN_CHECK,clock_insertion,BUILD_DIR=$(BUILD) $(LAYOUT) scripts/clock_insertion.tcl)

# The flat side is timed in OpenROAD, not in the tool that wrote the views, so that the
# views are not judged by their own timer.
liberty-check: $(VIEW_FILES) $(BUILD)/6_final.def $(CORNER_SPEFS)
	$(call RUN_CHECK,check_liberty,BUILD_DIR=$(BUILD) scripts/check_liberty)

# targets of the requirements that the sign-off run reports a figure for but does not judge
budgets:
	$(call RUN_CHECK,check_budgets,scripts/check_budgets.py $(SIGNOFF_OUT)/report.json)

# worst setup and hold slack of the read path and of each class of the memory test's paths,
# on sign-off's slow extraction; a report, which fails only when it cannot run
path-report: $(BUILD)/6_final.def $(CORNER_SPEFS)
	$(call RUN_CHECK,path_report,BUILD_DIR=$(BUILD) $(LAYOUT) scripts/path_report.tcl)

own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status
