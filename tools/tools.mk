# synthesis
SYNTHESIZE = gatesyn --run-record $(BUILD)/logs/1_synth.run.json tools/synth.tcl

# layout; a stage script runs to its end or stops the tool with an error
# The stages call the steps and options of laypnr's own that LAYOUT_STEPS holds.
LAYOUT_STEPS = tools/layout_steps.tcl
LAYOUT = LAYOUT_STEPS=$(LAYOUT_STEPS) laypnr -exit

# equivalence of a netlist with the rtl
EQUIVALENCE = tools/equivalence.sh

# switching activity of a bench run on a netlist
ACTIVITY_SIMULATION = tools/activity_sim.sh

# benches of the SRAM models, and testbench runs with the kit's SRAM model
SRAM_COMPARE_SIMULATION = tools/sram_compare.sh

# testbenches of the RTL beside the locked one, and the lockstep runs of the RTL with release
# 5.2's, with the bench's SRAM model
RTL_SIMULATION = tools/rtl_sim.sh
