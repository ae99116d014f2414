# the line into the core's request synchronizer through a CTRL write whose data phase meets a
# core reset of 3 ns, at every clk phase against hclk with the request register 0.2 ns late;
# request-line-fault passes only when the check fails on a copy with REQUEST_LINE_FAULT
REQUEST_LINE_FAULT ?= request_line_gate
REQUEST_LINE_ENV = RTL_SIMULATOR=$(RTL_SIMULATION) THREADS=$(THREADS)

request-line:
	$(call RUN_CHECK,request_line,$(REQUEST_LINE_ENV) REQUEST_LINE_WORK=$(BUILD)/request_line/rtl sim/request_line)

request-line-fault:
	$(call RUN_CHECK,request_line_$(REQUEST_LINE_FAULT),$(REQUEST_LINE_ENV) \
	    REQUEST_LINE_WORK=$(BUILD)/request_line/$(REQUEST_LINE_FAULT) sim/request_line --expect-failure $(REQUEST_LINE_FAULT))

# data inputs of the synchronizers' first stages in the synthesized and the final netlist,
# in functional operation as its constraints set it
SYNC_INPUTS = $(PYTHON) scripts/sync_inputs.py --design design.json --sdc $(FUNC_SDC)

sync-inputs: $(BUILD)/1_synth.v
	$(call RUN_CHECK,sync_inputs_synth,$(SYNC_INPUTS) $(BUILD)/1_synth.v)

sync-inputs-final: $(BUILD)/6_final.v
	$(call RUN_CHECK,sync_inputs_final,$(SYNC_INPUTS) $(BUILD)/6_final.v)

.PHONY: request-line request-line-fault sync-inputs sync-inputs-final
