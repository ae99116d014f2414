# mutants of the count chain's drop
# Each fault patch is planted in a scratch copy of rtl/ and of the release's bench, and the
# bench's swath-start run must fail on it. The copy without a fault must pass the same run, so
# that a bench that fails on everything catches nothing.
DROP_FAULTS := $(sort $(basename $(notdir $(wildcard sim/drop_faults/*.patch))))
# The newest count's gate without the drop cannot be seen at the ports. The newest count is read
# only while two counts are kept, a drop leaves one at most, and the store that makes the second
# loads the newest count again. It is listed as a survivor, and the check fails if it is caught,
# since the listing would then be wrong.
DROP_FAULTS_SURVIVING = newest_gate_undropped
DROP_FAULT_WORK = build/drop_faults
DROP_FAULT_RUN = +test=swath_drop
DROP_FAULT_READ = import json, sys; design = json.load(open(sys.argv[1])); \
    print(design["clocks"][0]["period_ns"], " ".join(design["files"]))

.PHONY: drop-faults

drop-faults: $(BENCH)
	@status=0; \
	set -- $$($(PYTHON) -c '$(DROP_FAULT_READ)' design.json); \
	[ $$# -gt 1 ] || { echo "FAIL drop-faults no clock or RTL in design.json"; exit 1; }; \
	period=$$1; shift; rtl="$$*"; \
	[ -n "$(DROP_FAULTS)" ] || { echo "FAIL drop-faults no fault patch in sim/drop_faults"; exit 1; }; \
	for fault in $(DROP_FAULTS_SURVIVING); do \
	    case " $(DROP_FAULTS) " in *" $$fault "*) ;; \
	    *) echo "FAIL drop-faults $$fault is listed as a survivor but has no patch"; status=1 ;; esac; \
	done; \
	for fault in none $(DROP_FAULTS); do \
	    work=$(DROP_FAULT_WORK)/$$fault; log=$$work/run.log; \
	    rm -rf $$work; mkdir -p $$work; cp -r rtl $(BENCH_COPY)/tb $$work/; : > $$log; \
	    if [ $$fault != none ]; then \
	        if ! head -1 sim/drop_faults/$$fault.patch | grep -q 'deliberate test bug'; then \
	            echo "FAIL drop-faults $$fault.patch does not begin with a deliberate test bug line"; status=1; continue; \
	        fi; \
	        if ! patch -p1 -s -d $$work < sim/drop_faults/$$fault.patch >> $$log 2>&1; then \
	            echo "FAIL drop-faults $$fault does not apply to rtl/"; status=1; continue; \
	        fi; \
	    fi; \
	    THREADS=$(THREADS) $(RTL_SIMULATION) $$work/sim colusa_c2c_tb $$work/tb/sram_model.sv \
	        $$(for file in $$rtl; do printf '%s ' $$work/$$file; done) $$work/tb/colusa_c2c_tb.sv \
	        $(DROP_FAULT_RUN) +period_ns=$$period >> $$log 2>&1; \
	    result=$$?; \
	    if [ $$fault = none ]; then \
	        if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$log; then echo "drop-faults: no fault, $(DROP_FAULT_RUN) passed"; \
	        else echo "FAIL drop-faults the copy without a fault failed $(DROP_FAULT_RUN), see $$log"; status=1; fi; \
	    elif grep -q '^BENCH FAIL' $$log; then \
	        case " $(DROP_FAULTS_SURVIVING) " in *" $$fault "*) echo "FAIL drop-faults $$fault, listed as a survivor, was caught"; status=1 ;; \
	        *) echo "drop-faults: $$fault caught with errors: $$(grep -c '^ERROR' $$log), the first: $$(grep -m1 '^ERROR' $$log)" ;; esac; \
	    elif [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	        case " $(DROP_FAULTS_SURVIVING) " in *" $$fault "*) echo "drop-faults: $$fault survived $(DROP_FAULT_RUN), as listed" ;; \
	        *) echo "FAIL drop-faults $$fault survived $(DROP_FAULT_RUN)"; status=1 ;; esac; \
	    else \
	        echo "FAIL drop-faults $$fault: the run ended without a verdict (exit $$result), see $$log"; status=1; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS drop-faults $(words $(filter-out $(DROP_FAULTS_SURVIVING),$(DROP_FAULTS))) of $(words $(DROP_FAULTS)) faults caught by $(DROP_FAULT_RUN), $(words $(DROP_FAULTS_SURVIVING)) surviving as listed"; exit $$status
