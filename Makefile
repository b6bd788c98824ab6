# fec_decoder build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 8
BUILD_DIR ?= build
DESIGN_JSON ?= design.json
SDC_FILE ?= constraints/func.sdc
DESIGN := fec_decoder

RTL_FILES := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export BUILD_DIR THREADS SDC_FILE
export RTL_FILES

TIME = /usr/bin/time -f "%e s elapsed, %M kB peak" -o $(BUILD_DIR)/$(1)/time.txt
FLOW_COMMON = flow/config.tcl flow/views.tcl

SYNTH_NETLIST = $(BUILD_DIR)/synth/$(DESIGN).v
FLOORPLAN_DB = $(BUILD_DIR)/floorplan/$(DESIGN).odb
SCAN_DB = $(BUILD_DIR)/scan/$(DESIGN).odb
PLACE_DB = $(BUILD_DIR)/place/$(DESIGN).odb
GLOBAL_DB = $(BUILD_DIR)/place_global/$(DESIGN).odb

.PHONY: synth floorplan scan place global-place ci-flow check-floorplan clean ci cases

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
place: $(PLACE_DB)
global-place: $(GLOBAL_DB)

ci-flow: global-place check-floorplan

$(SYNTH_NETLIST): $(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl flow/config.tcl
	mkdir -p $(BUILD_DIR)/synth
	$(call TIME,synth) $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(BUILD_DIR)/synth/synth.log
	cat $(BUILD_DIR)/synth/time.txt

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl flow/pdn.tcl $(FLOW_COMMON)
	mkdir -p $(BUILD_DIR)/floorplan
	$(call TIME,floorplan) $(OPENROAD) -no_init -no_splash -exit flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan/floorplan.log
	cat $(BUILD_DIR)/floorplan/time.txt

$(SCAN_DB): $(FLOORPLAN_DB) flow/scan.tcl $(FLOW_COMMON)
	mkdir -p $(BUILD_DIR)/scan
	$(call TIME,scan) $(OPENROAD) -no_init -no_splash -exit flow/scan.tcl 2>&1 | tee $(BUILD_DIR)/scan/scan.log
	cat $(BUILD_DIR)/scan/time.txt

$(PLACE_DB): $(SCAN_DB) $(SDC_FILE) flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
	mkdir -p $(BUILD_DIR)/place
	$(call TIME,place) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/place.tcl 2>&1 | tee $(BUILD_DIR)/place/place.log
	cat $(BUILD_DIR)/place/time.txt

# Stop placement after global placement and the scan stitch, for CI
# The stitch writes build/scan/chains.txt again, as make place does.
$(GLOBAL_DB): $(SCAN_DB) $(SDC_FILE) flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
	mkdir -p $(BUILD_DIR)/place_global
	PLACE_STOP=global $(call TIME,place_global) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/place.tcl 2>&1 | tee $(BUILD_DIR)/place_global/place.log
	cat $(BUILD_DIR)/place_global/time.txt

check-floorplan: $(GLOBAL_DB)
	CHECK_DB=$(GLOBAL_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/place_global/check_floorplan.log

clean:
	find $(BUILD_DIR)/ -mindepth 1 -delete

# Regenerate the testbench cases from the reference model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# Run every landing check
ci:
	bash scripts/ci_checks

# Back end: clock trees, routing and final views
CTS_DB = $(BUILD_DIR)/cts/$(DESIGN).odb
ROUTE_DB = $(BUILD_DIR)/route/$(DESIGN).odb
ROUTE_STAGE_DB = $(BUILD_DIR)/route/$(DESIGN).route_stage.odb
ECO_STAMP = $(BUILD_DIR)/route/eco.stamp
FINAL_DB = $(BUILD_DIR)/final/$(DESIGN).odb
BACKEND_COMMON = flow/config.tcl flow/corners.tcl

.PHONY: cts route eco final layout clock-report

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_STAMP)
final: $(FINAL_DB)
layout: cts route final

$(CTS_DB): $(PLACE_DB) $(SDC_FILE) constraints/common.sdc constraints/shift.sdc flow/cts.tcl flow/clock_tree.tcl flow/shift_hold.tcl $(BACKEND_COMMON)
	mkdir -p $(BUILD_DIR)/cts
	$(call TIME,cts) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts/cts.log
	cat $(BUILD_DIR)/cts/time.txt
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/shift_hold.tcl 2>&1 | tee $(BUILD_DIR)/cts/shift_hold.log

# Antenna rounds run in sessions of their own, which exit with 3 while work remains
$(ROUTE_DB): $(CTS_DB) flow/route.tcl flow/antenna_eco.tcl $(BACKEND_COMMON)
	mkdir -p $(BUILD_DIR)/route/reports
	rm -f $(BUILD_DIR)/route/reports/antenna_round.txt $(BUILD_DIR)/route/reports/no_access_pins.txt $(BUILD_DIR)/route/antenna_eco.log
	$(call TIME,route) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/route.tcl 2>&1 | tee $(BUILD_DIR)/route/route.log
	cat $(BUILD_DIR)/route/time.txt
	for session in 1 2 3 4 5 6 7 8 9 10; do \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/antenna_eco.tcl 2>&1 | tee -a $(BUILD_DIR)/route/antenna_eco.log \
	    && { cp $(ROUTE_DB) $(ROUTE_STAGE_DB); exit 0; }; \
	  [ $$? -eq 3 ] || exit 1; \
	done; \
	echo "antenna rounds did not finish in 10 sessions"; exit 1

# Repair on the extracted routes, then antenna rounds again for the rerouted nets
# Two rounds: the second extracts the first's rerouted nets and new buffers.
# With one round, run final-3 ended 0.011 ns short of setup at ss and with 27
# slew pins on buffers sized before their nets had wires; a second round on
# that database (trial eco-2) left +0.217 ns and 3 pins at 0.77 ns.
# Three rounds: on run final-6 the second round's repair_design put two new
# buffers on nets that no later round extracted, and 25 pins ended at up to
# 0.89 ns at ss; a third round on that database (trial round-3) upsized the
# two buffers, added no buffer, and left no pin over the limits.
# The rounds change the routed database in place, so each run of this stage
# starts again from the routing stage's copy.
ECO_ROUNDS ?= 3
$(ECO_STAMP): $(ROUTE_DB) flow/eco.tcl flow/extract.tcl flow/antenna_eco.tcl $(BACKEND_COMMON)
	rm -f $(BUILD_DIR)/route/eco.log
	cp $(ROUTE_STAGE_DB) $(ROUTE_DB)
	for round in $$(seq $(ECO_ROUNDS)); do \
	  echo "repair round $$round" | tee -a $(BUILD_DIR)/route/eco.log; \
	  rm -f $(BUILD_DIR)/route/reports/eco_no_access_pins.txt $(BUILD_DIR)/route/reports/antenna_round.txt \
	    $(BUILD_DIR)/route/reports/no_access_pins.txt; \
	  done_repair=0; \
	  for session in 1 2 3 4 5 6; do \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/eco.tcl 2>&1 | tee -a $(BUILD_DIR)/route/eco.log && { done_repair=1; break; }; \
	    [ $$? -eq 3 ] || exit 1; \
	  done; \
	  [ $$done_repair = 1 ] || { echo "the repair did not finish in 6 sessions"; exit 1; }; \
	  done_antenna=0; \
	  for session in 1 2 3 4 5 6 7 8 9 10; do \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/antenna_eco.tcl 2>&1 | tee -a $(BUILD_DIR)/route/eco.log && { done_antenna=1; break; }; \
	    [ $$? -eq 3 ] || exit 1; \
	  done; \
	  [ $$done_antenna = 1 ] || { echo "antenna rounds did not finish in 10 sessions"; exit 1; }; \
	done
	touch $@

$(FINAL_DB): $(ECO_STAMP) flow/finish.tcl flow/gds.py flow/routed_image.py $(BACKEND_COMMON)
	mkdir -p $(BUILD_DIR)/final
	$(call TIME,final) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/final/finish.log
	cat $(BUILD_DIR)/final/time.txt

# Antenna check on the final database with the flow's cell views
# Sign-off's antenna check reads the kit's cell LEF, whose diode carries a gate
# area; this one reads the database's views from the flow's copy.
.PHONY: antenna-check antenna-cases
antenna-check: $(FINAL_DB)
	openroad -python -no_splash scripts/antenna_check.py $(FINAL_DB) $(BUILD_DIR)/final/antenna.rpt 2>&1 | tee $(BUILD_DIR)/final/antenna_check.log

# The antenna check's one-net cases, on the cell LEF copy that the floorplan stage writes
antenna-cases: $(FLOORPLAN_DB)
	bash scripts/antenna_cases $(BUILD_DIR)/kit/sky130_fd_sc_hd.lef $(BUILD_DIR)/antenna_cases

# Measure clock skew and insertion delay on the extracted final database
clock-report: $(FINAL_DB)
	CLOCK_DB=$(FINAL_DB) CLOCK_SPEF_DIR=$(BUILD_DIR)/final $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/clock_report.tcl 2>&1 | tee $(BUILD_DIR)/final/clock_report.log

# Full sign-off: every check of the installed command, then the project's own scripts
# Each step runs even when an earlier one fails, and the target fails if any did.
.PHONY: signoff
signoff: $(FINAL_DB)
	bash scripts/signoff_all

# Hand-off views: abstract, timing models, netlists, parasitics and constraints
VIEW_DIR = $(BUILD_DIR)/views
VIEW_STAMP = $(VIEW_DIR)/views.stamp
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
TYPICAL_SPEF = $(BUILD_DIR)/final/tt_025C_1v80.spef
HANDOFF_SCRIPTS = flow/handoff_layout.tcl flow/handoff_sdc.tcl flow/handoff_lib.tcl flow/config.tcl
STA ?= sta

.PHONY: views views-check views-commit

views: $(VIEW_STAMP)

# Extract the typical corner, which only the timing model at tt needs
$(TYPICAL_SPEF): $(FINAL_DB) flow/extract.tcl
	EXTRACT_CORNER=tt_025C_1v80 EXTRACT_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/final/extract_tt.log

# Each timing model is written in a session of its own, after the constraints it reads,
# then padded to the derated layout in a short session on the written model
$(VIEW_STAMP): $(FINAL_DB) $(TYPICAL_SPEF) constraints/func.sdc constraints/shift.sdc constraints/common.sdc $(HANDOFF_SCRIPTS)
	mkdir -p $(VIEW_DIR)/work $(VIEW_DIR)/gds $(VIEW_DIR)/spef
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_layout.tcl 2>&1 | tee $(VIEW_DIR)/work/layout.log
	for mode in $(VIEW_MODES); do \
	  HANDOFF_MODE=$$mode $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl 2>&1 | tee $(VIEW_DIR)/work/sdc_$$mode.log || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_lib.tcl 2>&1 | tee $(VIEW_DIR)/work/lib_$$corner.log || exit 1; \
	  HANDOFF_PART=pad HANDOFF_CORNER=$$corner $(STA) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_lib.tcl 2>&1 | tee -a $(VIEW_DIR)/work/lib_$$corner.log || exit 1; \
	  cp $(BUILD_DIR)/final/$$corner.spef $(VIEW_DIR)/spef/ || exit 1; \
	done
	cp $(BUILD_DIR)/final/$(DESIGN).gds $(VIEW_DIR)/gds/
	$(MAKE) views-check
	touch $@

# Read each mode's constraints alone at every corner, then each model against the layout's port paths
views-check:
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(STA) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_check.tcl 2>&1 \
	    | tee $(VIEW_DIR)/work/check_$${mode}_$$corner.log || exit 1; \
	done; done
	for corner in $(VIEW_CORNERS); do \
	  HANDOFF_PART=model HANDOFF_MODE=func HANDOFF_CORNER=$$corner $(STA) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_check.tcl 2>&1 \
	    | tee $(VIEW_DIR)/work/check_model_$$corner.log || exit 1; \
	done

# Copy the built abstract, timing models and constraints over the committed ones
views-commit: $(VIEW_STAMP)
	mkdir -p views/lef views/lib views/sdc
	cp $(VIEW_DIR)/lef/$(DESIGN).lef views/lef/
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/lib/$(DESIGN)_$(corner).lib) views/lib/
	cp $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/sdc/$(DESIGN)_$(mode).sdc) views/sdc/

# Measure every tree in both modes at ss, tt and ff, and make the integration notes' table
# The table is made even when a domain misses its targets, and the target fails afterwards.
.PHONY: clock-figures
clock-figures: $(FINAL_DB) $(TYPICAL_SPEF)
	failed=0; \
	CLOCK_DB=$(FINAL_DB) CLOCK_SPEF_DIR=$(BUILD_DIR)/final CLOCK_TYPICAL=1 \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/clock_report.tcl \
	  > $(BUILD_DIR)/final/clock_func.log 2>&1 || failed=1; \
	cat $(BUILD_DIR)/final/clock_func.log; \
	CLOCK_DB=$(FINAL_DB) CLOCK_SPEF_DIR=$(BUILD_DIR)/final CLOCK_TYPICAL=1 CLOCK_MODE=shift \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/clock_report.tcl \
	  > $(BUILD_DIR)/final/clock_shift.log 2>&1 || failed=1; \
	cat $(BUILD_DIR)/final/clock_shift.log; \
	$(PYTHON) scripts/clock_table.py $(BUILD_DIR)/final/clock_func.log $(BUILD_DIR)/final/clock_shift.log \
	  > $(BUILD_DIR)/final/clock_table.rst || failed=1; \
	cat $(BUILD_DIR)/final/clock_table.rst; \
	exit $$failed

# Print the integration notes' table of the committed timing models' offsets
.PHONY: offset-table
offset-table:
	$(PYTHON) scripts/offset_table.py views/lib

# Draw the clock trees of the final database (runs/clock_tree.png is a copy)
.PHONY: tree-picture
tree-picture: $(FINAL_DB)
	TREE_DB=$(FINAL_DB) TREE_OUT=$(BUILD_DIR)/final/clock_tree.txt \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/clock_tree_dump.tcl
	$${PYTHON_EXE:-python3} scripts/tree_image.py $(BUILD_DIR)/final/clock_tree.txt $(BUILD_DIR)/final/clock_tree.png

# Prove the equivalent mutant survivors by induction
.PHONY: prove-mutants
prove-mutants:
	$(PYTHON) scripts/prove_mutants.py

# Reset sweep and stop-restart regression on the RTL and the final netlist, outside the bench runs
REGRESS_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
REGRESS_THREADS ?= 3

.PHONY: regress regress-cases

regress:
	mkdir -p $(BUILD_DIR)/regress
	$(PYTHON) scripts/regress.py --netlist $(REGRESS_NETLIST) --work $(BUILD_DIR)/regress --threads $(REGRESS_THREADS) 2>&1 | tee $(BUILD_DIR)/regress/regress.log

# Regenerate the regression cases from the reference model
regress-cases:
	cd model && $(PYTHON) make_regress.py --out ../tests/cases
