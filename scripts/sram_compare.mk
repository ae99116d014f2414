# the bench's SRAM model against the kit's: both side by side under random traffic on both
# ports, and a run of the testbench with the kit's model in place of the bench's. Each target
# prints one last line, PASS or FAIL with its figure, and exits non-zero on a miss.
SRAM_COPIES = $(BUILD)/sram_compare/models
KIT_SRAM_MODEL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(SRAM_MASTER).v
SRAM_COMPARE_SEED ?= 1
SRAM_COMPARE_CYCLES ?= 200000
# a fault in the copy of the bench's model, to see the comparison fail: mask, read or through
SRAM_COMPARE_BREAK ?=
# the testbench's run, as its plusargs
KIT_SRAM_RUN ?= test=workload
CLOCK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: sram-model-compare workload-kit-sram

# Both models declare the macro's module, so each is compiled from a copy with its module renamed.
$(SRAM_COPIES)/kit_model.sv: $(KIT_SRAM_MODEL) scripts/sram_model_copy.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sram_model_copy.py $< $@ --rename $(SRAM_MASTER)_kit

$(SRAM_COPIES)/bench_model.sv: tb/sram_model.sv scripts/sram_model_copy.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sram_model_copy.py $< $@ --rename $(SRAM_MASTER)_bench

$(SRAM_COPIES)/bench_model_%.sv: tb/sram_model.sv scripts/sram_model_copy.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sram_model_copy.py $< $@ --rename $(SRAM_MASTER)_bench --break $*

SRAM_BENCH_COPY = $(SRAM_COPIES)/bench_model$(if $(SRAM_COMPARE_BREAK),_$(SRAM_COMPARE_BREAK)).sv
SRAM_BREAK_TAG = $(if $(SRAM_COMPARE_BREAK),_$(SRAM_COMPARE_BREAK))
SRAM_COMPARE_ENV = SRAM_SIMULATOR=$(SRAM_COMPARE_SIMULATION) THREADS=$(THREADS)

sram-model-compare: $(SRAM_COPIES)/kit_model.sv $(SRAM_BENCH_COPY)
	$(call RUN_CHECK,sram_model_compare$(SRAM_BREAK_TAG),$(SRAM_COMPARE_ENV) SRAM_COMPARE_WORK=$(BUILD)/sram_compare/random$(SRAM_BREAK_TAG) \
	    scripts/sram_model_compare $(SRAM_COPIES)/kit_model.sv $(SRAM_BENCH_COPY) \
	    +seed=$(SRAM_COMPARE_SEED) +cycles=$(SRAM_COMPARE_CYCLES) +period_ns=$(CLOCK_PERIOD_NS))

# The bench's model also runs beside the kit's in the second run, for the package that the
# testbench reads, and the fault goes into that copy.
KIT_SRAM_TAG = $(subst $(eval) ,_,$(subst =,_,$(subst +,,$(KIT_SRAM_RUN))))$(SRAM_BREAK_TAG)

workload-kit-sram: $(SRAM_COPIES)/kit_model.sv $(SRAM_BENCH_COPY) $(BENCH)
	$(call RUN_CHECK,kit_sram_$(KIT_SRAM_TAG),$(SRAM_COMPARE_ENV) KIT_SRAM_WORK=$(BUILD)/sram_compare/$(KIT_SRAM_TAG) \
	    scripts/workload_kit_sram $(SRAM_COPIES)/kit_model.sv $(SRAM_BENCH_COPY) "$(KIT_SRAM_RUN)")
