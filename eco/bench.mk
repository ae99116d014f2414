# mutants of ECO 3's drop
# Each fault patch is planted in a scratch copy of the patched sources, and the bench's
# swath-start run must fail on it. The copy without a fault must pass the same run, so that a
# bench that fails on everything catches nothing.
ECO_FAULTS := $(sort $(basename $(notdir $(wildcard eco/faults/*.patch))))
# The newest count's gate with release 5.2's term cannot be seen at the ports: the newest count
# is read only while two counts are kept, and it is always written again before that. The
# equivalence check proved the mutant's cascade equal to the design's from a core reset (run
# record "Function checks of ECO 3"). It is listed as a survivor, and the check fails if it is
# caught, since the listing would then be wrong.
ECO_FAULTS_SURVIVING = newest_gate_undropped
ECO_FAULT_WORK = $(patsubst %/src,%/faults,$(ECO_SOURCES))
ECO_FAULT_RUN = +test=swath_drop
ECO_FAULT_READ = import json, os, sys; design = json.load(open(sys.argv[1])); \
    print(design["clocks"][0]["period_ns"], " ".join(os.path.relpath(path, sys.argv[2]) for path in design["files"]))

.PHONY: eco-faults

eco-faults: $(ECO_SOURCES)/design.json
	@mkdir -p $(LOGS); status=0; \
	set -- $$($(PYTHON) -c '$(ECO_FAULT_READ)' $(ECO_SOURCES)/design.json $(ECO_SOURCES)); \
	[ $$# -gt 1 ] || { echo "FAIL eco-faults no clock or RTL in $(ECO_SOURCES)/design.json"; exit 1; }; \
	period=$$1; shift; rtl="$$*"; \
	for fault in none $(ECO_FAULTS); do \
	    work=$(ECO_FAULT_WORK)/$$fault; log=$(LOGS)/eco_fault_$$fault.log; \
	    rm -rf $$work; mkdir -p $$work; cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $$work/; : > $$log; \
	    if [ $$fault != none ] && ! patch -p1 -s -d $$work < eco/faults/$$fault.patch >> $$log 2>&1; then \
	        echo "FAIL eco-faults $$fault does not apply to $(ECO_SOURCES)"; status=1; continue; \
	    fi; \
	    THREADS=$(THREADS) $(RTL_SIMULATION) $$work/sim colusa_c2c_tb $$work/tb/sram_model.sv \
	        $$(for file in $$rtl; do printf '%s ' $$work/$$file; done) $$work/tb/colusa_c2c_tb.sv \
	        $(ECO_FAULT_RUN) +period_ns=$$period >> $$log 2>&1; \
	    result=$$?; \
	    if [ $$fault = none ]; then \
	        if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$log; then echo "eco-faults: no fault, $(ECO_FAULT_RUN) passed"; \
	        else echo "FAIL eco-faults the copy without a fault failed $(ECO_FAULT_RUN), see $$log"; status=1; fi; \
	    elif grep -q '^BENCH FAIL' $$log; then \
	        case " $(ECO_FAULTS_SURVIVING) " in *" $$fault "*) echo "FAIL eco-faults $$fault, listed as a survivor, was caught"; status=1 ;; \
	        *) echo "eco-faults: $$fault caught, $$(grep -m1 '^ERROR' $$log)" ;; esac; \
	    elif [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	        case " $(ECO_FAULTS_SURVIVING) " in *" $$fault "*) echo "eco-faults: $$fault survived $(ECO_FAULT_RUN), as listed" ;; \
	        *) echo "FAIL eco-faults $$fault survived $(ECO_FAULT_RUN)"; status=1 ;; esac; \
	    else \
	        echo "FAIL eco-faults $$fault: the run ended without a verdict (exit $$result), see $$log"; status=1; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS eco-faults $(words $(filter-out $(ECO_FAULTS_SURVIVING),$(ECO_FAULTS))) of $(words $(ECO_FAULTS)) faults caught by $(ECO_FAULT_RUN), $(words $(ECO_FAULTS_SURVIVING)) surviving as listed"; exit $$status
