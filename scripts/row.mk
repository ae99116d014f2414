# the row of eight copies abutted east to west, as the chip places them, built from the hand-off
# GDS, abstract and pin map; nothing of it is committed
ROW = $(BUILD)/row
ROW_INPUTS = $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.csv
ROW_BUILD = $(PYTHON) scripts/row_build.py --gds $(BUILD)/6_final.gds --lef $(VIEWS)/$(DESIGN).lef \
    --pins $(VIEWS)/$(DESIGN)_pins.csv

$(BUILD)/row.sha256: $(ROW_INPUTS) scripts/row_build.py FORCE
	@$(STAMP)

$(ROW)/row.gds $(ROW)/seam.gds $(ROW)/row.v &: $(BUILD)/row.sha256
	mkdir -p $(ROW) $(LOGS)
	$(ROW_BUILD) --out $(ROW) > $(LOGS)/row_build.log 2>&1 || { cat $(LOGS)/row_build.log; exit 1; }

# seams: pins meet and nothing else within spacing; one net per pair; the kit's main rules
row-geometry: $(ROW)/row.gds
	$(call RUN_CHECK,seam_geometry,$(PYTHON) scripts/seam_geometry.py $(ROW)/row.gds $(VIEWS)/$(DESIGN)_pins.csv)

row-connectivity: $(ROW)/seam.gds
	$(call RUN_CHECK,seam_connectivity,$(PYTHON) scripts/seam_connectivity.py $(ROW)/seam.gds $(VIEWS)/$(DESIGN)_pins.csv)

# The kit's macros are black boxes to the block's DRC, so markers that a macro shows alone are
# counted apart.
ROW_MACROS := $(shell python3 -c 'import tomllib; print(" ".join(macro["name"] for macro in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")).get("macro", [])))')

row-drc: $(ROW)/seam.gds
	$(call RUN_CHECK,seam_drc,$(PYTHON) scripts/seam_drc.py $(ROW)/seam.gds $(BUILD)/seam_drc --threads $(THREADS) \
	    $(foreach macro,$(ROW_MACROS),--macro $(macro)))

# seam paths with the Liberty models of eight copies and flat with two copies' netlists and
# sign-off's extraction, slow and fast
row-timing: $(ROW)/row.v $(VIEW_FILES) $(BUILD)/6_final.v $(CORNER_SPEFS)
	$(call RUN_CHECK,row_timing,BUILD_DIR=$(BUILD) ROW_DIR=$(ROW) scripts/row_timing)

# Eight copies of the RTL of design.json, or of a netlist, zero-delay, on swaths of the reference
# model. Every copy must read the ID ROW_ID.
ROW_ID ?= c2c00704
ROW_RUNS ?= lockstep swaths reset reset_no_rearm reset_last_row late_enable
ROW_NETLIST ?= $(BUILD)/6_final.v

row-sim:
	@mkdir -p $(LOGS); status=0; for run in $(ROW_RUNS); do \
	    ROW_ID=$(ROW_ID) ROW_WORK=$(BUILD)/row_sim/$$run RTL_SIMULATOR=$(RTL_SIMULATION) THREADS=$(THREADS) \
	        sim/row $$run > $(LOGS)/row_$$run.log 2>&1 || status=1; \
	    tail -1 $(LOGS)/row_$$run.log; done; exit $$status

row-sim-netlist: $(ROW_NETLIST)
	@mkdir -p $(LOGS); status=0; for run in $(ROW_RUNS); do \
	    ROW_ID=$(ROW_ID) ROW_WORK=$(BUILD)/row_sim_netlist/$$run THREADS=$(THREADS) \
	        sim/row $$run netlist $(ROW_NETLIST) > $(LOGS)/row_netlist_$$run.log 2>&1 || status=1; \
	    tail -1 $(LOGS)/row_netlist_$$run.log; done; exit $$status

# Faulty rows on which the seam checks must fail: one a manufacturing grid off its pitch, and
# copies with one west pin moved off its partner or onto its neighbour's place.
ROW_FAULTS = shift:--shift-dbu=5 moved:--move-pin=west_count[3]:0.42 short:--move-pin=west_count[3]:8.4

row-faults: $(ROW_INPUTS)
	@mkdir -p $(LOGS); status=0; for fault in $(ROW_FAULTS); do \
	    name=$${fault%%:*}; folder=$(BUILD)/row_fault_$$name; mkdir -p $$folder; \
	    $(ROW_BUILD) --copies 2 --out $$folder $${fault#*:} > $(LOGS)/row_fault_$$name.log 2>&1 || { echo "FAIL row-faults $$name could not be built"; status=1; continue; }; \
	    for check in geometry:seam_geometry.py:row.gds connectivity:seam_connectivity.py:seam.gds; do \
	        set -- $$(echo $$check | tr : ' '); \
	        if $(PYTHON) scripts/$$2 $$folder/$$3 $(VIEWS)/$(DESIGN)_pins.csv >> $(LOGS)/row_fault_$$name.log 2>&1; then \
	            echo "FAIL row-faults the seam $$1 check passed the row with the fault $$name"; status=1; \
	        else echo "row-faults: the seam $$1 check failed on the fault $$name: $$(grep '^FAIL' $(LOGS)/row_fault_$$name.log | tail -1)"; fi; \
	    done; \
	done; [ $$status -eq 0 ] && echo "PASS row-faults every seam check failed on every faulty row"; exit $$status

# picture of the seam between copies 0 and 1 in the kit's layer colours, committed as
# doc/figures/seam.png
KIT_LAYER_PROPERTIES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

doc/figures/seam.png: $(ROW)/seam.gds scripts/seam_picture.py
	@mkdir -p $(@D) $(LOGS)
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/seam_picture.py $(ROW)/seam.gds $(VIEWS)/$(DESIGN)_pins.csv \
	    $(KIT_LAYER_PROPERTIES) $@ > $(LOGS)/seam_picture.log 2>&1 || { cat $(LOGS)/seam_picture.log; exit 1; }
	@tail -1 $(LOGS)/seam_picture.log

row-picture: doc/figures/seam.png

row: row-geometry row-connectivity row-drc row-timing row-sim row-sim-netlist row-faults

.PHONY: row-picture row row-geometry row-connectivity row-drc row-timing row-sim row-sim-netlist row-faults
