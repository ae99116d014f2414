# the correction's twelve-cycle bound
# The row sequencer's assertions require the next row's bank rows, crossbar select and both
# copies' coefficients to be loaded within twelve cycles of a row's last read. correction-fault
# runs the release's bench run CORRECTION_RUN on a scratch copy of rtl/ with the schedule of
# release 6.0 planted (back coefficients in cycle 13), and on a copy without it. It passes only
# when the planted copy fails that run on the back coefficients' assertion and the clean copy
# passes it with no failed assertion.
CORRECTION_FAULT = back_coefficients_late
CORRECTION_FAULT_WORK = build/correction_fault
CORRECTION_RUN = +test=workload
CORRECTION_ASSERTION = back_coefficients_within_twelve

.PHONY: correction-fault

correction-fault: $(BENCH)
	@status=0; \
	set -- $$($(PYTHON) -c '$(DROP_FAULT_READ)' design.json); \
	[ $$# -gt 1 ] || { echo "FAIL correction-fault no clock or RTL in design.json"; exit 1; }; \
	period=$$1; shift; rtl="$$*"; \
	for fault in none $(CORRECTION_FAULT); do \
	    work=$(CORRECTION_FAULT_WORK)/$$fault; log=$$work/run.log; \
	    rm -rf $$work; mkdir -p $$work; cp -r rtl $(BENCH_COPY)/tb $$work/; : > $$log; \
	    if [ $$fault != none ]; then \
	        if ! head -1 sim/faults/$$fault.patch | grep -q 'deliberate test bug'; then \
	            echo "FAIL correction-fault $$fault.patch does not begin with a deliberate test bug line"; status=1; continue; \
	        fi; \
	        if ! tail -n +2 sim/faults/$$fault.patch | patch -p1 -s -d $$work >> $$log 2>&1; then \
	            echo "FAIL correction-fault $$fault does not apply to rtl/"; status=1; continue; \
	        fi; \
	    fi; \
	    THREADS=$(THREADS) $(RTL_SIMULATION) $$work/sim colusa_c2c_tb $$work/tb/sram_model.sv \
	        $$(for file in $$rtl; do printf '%s ' $$work/$$file; done) $$work/tb/colusa_c2c_tb.sv \
	        $(CORRECTION_RUN) +period_ns=$$period >> $$log 2>&1; \
	    result=$$?; \
	    failed=$$(grep -c 'concurrent assertion failed' $$log); \
	    late=$$(grep -c 'Scope: .*\.$(CORRECTION_ASSERTION)$$' $$log); \
	    if [ $$fault = none ]; then \
	        if [ $$result -eq 0 ] && [ $$failed -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	            echo "correction-fault: no fault, $(CORRECTION_RUN) passed with no failed assertion"; \
	        else echo "FAIL correction-fault the copy without a fault failed $(CORRECTION_RUN) (exit $$result, $$failed failed assertions), see $$log"; status=1; fi; \
	    elif [ $$result -ne 0 ] && [ $$late -gt 0 ]; then \
	        echo "correction-fault: $$fault caught, $(CORRECTION_ASSERTION) failed $$late times in $(CORRECTION_RUN)"; \
	    else \
	        echo "FAIL correction-fault $$fault not caught by $(CORRECTION_ASSERTION) (exit $$result, $$late failures), see $$log"; status=1; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS correction-fault $(CORRECTION_FAULT) caught by $(CORRECTION_ASSERTION)"; exit $$status
