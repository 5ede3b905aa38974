# Voussoir-KFIT build: model, bench, flow, sign-off and hand-off views.
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
.DEFAULT_GOAL := all

include flow/flow.mk

.PHONY: all ci model-test vectors bench-check early floorplan-check four-state signoff signoff-run \
  clock-tree slvt-share final-floorplan scan-shift scan-shift-fault views picture picture-routed clean

all: final

# MODEL
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

# FUNCTION
bench-check:
	signoff run signoff/kfit.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/kfit.function

four-state:
	bash scripts/four_state.sh

# PLACED DESIGN
early: gplace
	signoff run signoff/kfit.toml --early $(FLOW_OUT)/placed.odb -j $(SIGNOFF_CORES) --out build/signoff/kfit.early

floorplan-check: flow-check

# CI: model, bench and mutants, flow through global placement, early sign-off, floorplan targets
ci: model-test bench-check four-state flow-check early

# SIGN-OFF
# Every check runs, whatever the verdict of the others (make -k).
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
OWN_CHECKS = four-state scan-shift clock-tree slvt-share final-floorplan

signoff: final
	$(MAKE) -k signoff-run $(OWN_CHECKS)

signoff-run:
	signoff run signoff/kfit.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# SCAN SHIFT
SCAN_CPUS ?= 0-3
SCAN_ODB ?= $(FINAL_ODB)
SCAN_FAULT = build/scan_shift/broken_chain
SCAN_SHIFT = KFIT_CHAINS=$(FLOW_OUT)/scan_chains.txt taskset -c $(SCAN_CPUS) bash scripts/scan_shift.sh

scan-shift:
	KFIT_ODB=$(SCAN_ODB) $(SCAN_SHIFT)

# The shift must fail on a copy with one link of chain 3 moved, and on that chain alone.
scan-shift-fault:
	mkdir -p $(SCAN_FAULT)
	KFIT_ODB=$(SCAN_ODB) KFIT_CHAINS=$(FLOW_OUT)/scan_chains.txt KFIT_BAD_ODB=$(SCAN_FAULT)/broken.odb \
	  taskset -c $(SCAN_CPUS) openroad -exit -no_splash tests/cases/scan_broken_chain/mutate.tcl
	! KFIT_ODB=$(SCAN_FAULT)/broken.odb KFIT_SCAN_BUILD=$(SCAN_FAULT)/run $(SCAN_SHIFT)
	grep -qx "SCAN-SHIFT FAIL: chains 3" $(SCAN_FAULT)/run/result.txt

clock-tree:
	KFIT_ODB=$(FINAL_ODB) KFIT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  openroad -exit -no_splash scripts/clock_tree.tcl

slvt-share:
	KFIT_ODB=$(FINAL_ODB) openroad -exit -no_splash scripts/slvt_share.tcl

final-floorplan:
	KFIT_ODB=$(FINAL_ODB) openroad -exit -no_splash scripts/utilization.tcl
	python3 scripts/check_floorplan.py --final $(FINAL_ODB) $(FLOW_OUT)/scan_chains.txt

# HAND-OFF VIEWS
# GDS, LEF, netlist, SPEF and Liberty at SS and FF, and the SDC of each mode.
# With VIEWS_ODB the views come from that database and the flow is left alone.
VIEWS_ODB ?=
views: $(if $(VIEWS_ODB),,final)
	KFIT_ODB=$(or $(VIEWS_ODB),$(FINAL_ODB)) scripts/views.sh

clean:
	rm -rf build/flow build/signoff

# PICTURE OF THE PLACED DESIGN
picture: place
	KFIT_ODB=$(FLOW_RESULTS)/3_place.odb KFIT_BOXES=$(FLOW_OUT)/boxes.txt openroad -exit -no_splash scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_png.py -rd boxes=$(FLOW_OUT)/boxes.txt -rd png=runs/placed.png

# PICTURE OF THE ROUTED DESIGN
picture-routed: final
	klayout -zz -r scripts/layout_routed_png.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=runs/routed.png
