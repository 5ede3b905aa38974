# Voussoir-KFIT build: model, bench, flow, sign-off and hand-off views.
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
.DEFAULT_GOAL := all

include flow/flow.mk

.PHONY: all ci model-test vectors bench-check early floorplan-check four-state signoff signoff-run signoff-eco-run eco-checks \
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
early: $(if $(FLOW_ONLY),,gplace)
	signoff run signoff/kfit.toml --early $(FLOW_OUT)/placed.odb -j $(SIGNOFF_CORES) --out build/signoff/kfit.early

floorplan-check: flow-check

# CI: model, bench and mutants, flow through global placement, early sign-off, floorplan targets
# The bench part runs beside the flow, on the cores that the flow leaves.
# The early sign-off and the placed-design checks both read the placed
# database for about two minutes, so they run side by side once it is
# written. A make -j here would reach the flow's own make, whose synthesis
# steps must run in order.
CI_FUNCTION_TARGETS ?= bench-check four-state
CI_PLACED_TARGET ?= gplace
CI_CHECK_TARGET ?= flow-check
CI_EARLY_TARGET ?= early
CI_FUNCTION_CPUS ?= 0-6
CI_FUNCTION_LOG = build/ci_function.log
CI_CHECK_LOG = build/ci_flow_check.log

ci: model-test
	mkdir -p build
	taskset -c $(CI_FUNCTION_CPUS) $(MAKE) --no-print-directory SIGNOFF_CORES=7 $(CI_FUNCTION_TARGETS) \
	  > $(CI_FUNCTION_LOG) 2>&1 & function=$$!; \
	status=0; \
	if $(MAKE) --no-print-directory $(CI_PLACED_TARGET); then \
	  $(MAKE) --no-print-directory FLOW_ONLY=1 $(CI_CHECK_TARGET) > $(CI_CHECK_LOG) 2>&1 & check=$$!; \
	  $(MAKE) --no-print-directory FLOW_ONLY=1 $(CI_EARLY_TARGET) || status=1; \
	  wait $$check || { status=1; echo "CI FAIL: $(CI_CHECK_TARGET) (log below)"; }; \
	  echo "=== $(CI_CHECK_LOG)"; cat $(CI_CHECK_LOG); \
	else \
	  status=1; \
	fi; \
	wait $$function || { status=1; echo "CI FAIL: $(CI_FUNCTION_TARGETS) (log below)"; }; \
	echo "=== $(CI_FUNCTION_LOG)"; cat $(CI_FUNCTION_LOG); \
	exit $$status

# SIGN-OFF
# Every check runs, whatever the verdict of the others (make -k).
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
OWN_CHECKS = four-state scan-shift clock-tree slvt-share final-floorplan

# The ECO's stages and its reference come first. Whatever they end with,
# the two sign-off runs then go side by side (25 minutes each in r10) with
# our own checks, so that a failed ECO stage still leaves the frozen
# database signed off; make signoff fails if anything failed.
signoff: final
	status=0; \
	$(MAKE) -k eco eco-ref || status=1; \
	$(MAKE) -k -j2 signoff-run signoff-eco-run $(OWN_CHECKS) eco-checks || status=1; \
	exit $$status

signoff-run:
	signoff run signoff/kfit.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# THE KIT-UPDATE ECO
ECO_ODB = $(ECO_RESULTS)/6_final.odb
ECO_CHECKS = scan-shift clock-tree slvt-share final-floorplan

signoff-eco-run:
	signoff run signoff/kfit_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# Every check runs, whatever the verdict of the others.
eco-checks:
	status=0; \
	$(MAKE) -k $(ECO_CHECKS) FINAL_ODB=$(ECO_ODB) KFIT_SCAN_BUILD=build/scan_shift/eco || status=1; \
	$(MAKE) banned-count BANNED_ODB=$(ECO_ODB) || status=1; \
	$(MAKE) frozen-check FROZEN_ODB=$(ECO_ODB) || status=1; \
	$(MAKE) eco-kit-checks || status=1; \
	exit $$status

# Sign-off's frozen check reads its start, the frozen database, with the
# corners' Liberty. The ECO's corners read the update's copies, which lack
# the banned masters that the start holds, so its logic and clock tree
# items stay open there (signoff/pending). The same check on the kit's own
# Liberty, which describes both databases, stands in. Equivalence and size
# read the RTL synthesized on the updated kit (make eco-ref) and pass on
# the copies.
ECO_KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

eco-kit-checks:
	signoff run signoff/kfit_eco.toml --only frozen -D libs=$(ECO_KIT_LIBS) \
	  --out build/signoff/kfit_eco.kit_libs -j $(SIGNOFF_CORES)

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
	KFIT_ODB=$(FINAL_ODB) KFIT_SPEF=$(FINAL_ODB:.odb=.spef) \
	  openroad -exit -no_splash scripts/clock_tree.tcl

slvt-share:
	KFIT_ODB=$(FINAL_ODB) openroad -exit -no_splash scripts/slvt_share.tcl

final-floorplan:
	KFIT_ODB=$(FINAL_ODB) openroad -exit -no_splash scripts/utilization.tcl
	python3 scripts/check_floorplan.py --final $(FINAL_ODB) $(FLOW_OUT)/scan_chains.txt

# HAND-OFF VIEWS
# GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, and the SDC of each
# mode, each read back in the tool that uses it. With VIEWS_ODB or
# VIEWS_ECO_ODB the views come from that database and the flow is left alone.
VIEWS_ODB ?=
VIEWS_ECO_ODB ?=
VIEWS_FAULT = build/views_fault

.PHONY: views-eco views-fault
views: $(if $(VIEWS_ODB),,final)
	KFIT_ODB=$(or $(VIEWS_ODB),$(FINAL_ODB)) KFIT_VIEWS=build/views/frozen scripts/views.sh

# The ECO's views are extracted and timed on the updated kit, its Liberty
# copies without the banned masters among it.
views-eco: kit-update $(if $(VIEWS_ECO_ODB),,eco)
	KFIT_ODB=$(or $(VIEWS_ECO_ODB),$(ECO_ODB)) KFIT_VIEWS=build/views/eco \
	  KFIT_RCX_RULES=$(KIT_BUILD)/rcx_patterns.rules KFIT_SET_RC=$(KIT_BUILD)/set_rc.tcl \
	  KFIT_LIB_DIR=$(abspath $(KIT_BUILD))/lib scripts/views.sh

# Each read-back must pass on the frozen views and fail on every case of tests/cases/views_*.
views-fault:
	$(PYTHON) scripts/views_fault.py build/views/frozen $(VIEWS_FAULT)

# Port tables of the integration notes. PORT_RUN names the run that made the database.
PORT_ODB ?= $(FINAL_ODB)
PORT_RUN ?=

.PHONY: port-table
port-table:
	KFIT_ODB=$(PORT_ODB) KFIT_RUN=$(PORT_RUN) KFIT_PORTS=doc/ports_by_edge.rst \
	  openroad -exit -no_splash scripts/port_table.tcl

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

# KIT UPDATE
# Generated from the installed kit on every run, never committed.
KIT_BUILD ?= build/kit
KIT_FAULT ?= build/kit_fault
BANNED_ODB ?= build/flow/results/asap7/kfit/eco/6_final.odb
BANNED_FAULT ?= build/banned_cell
BANNED_CPUS ?= 0-3
BANNED_COUNT = KFIT_BANNED=$(KIT_BUILD)/banned_cells.txt taskset -c $(BANNED_CPUS) openroad -exit -no_splash scripts/banned_cells.tcl

.PHONY: kit-update kit-check kit-check-fault banned-count banned-count-fault

kit-update:
	$(PYTHON) scripts/kit_update.py $(KIT_BUILD)

kit-check: kit-update
	$(PYTHON) scripts/check_kit_update.py $(KIT_BUILD)

# The check must fail on rules with M5 raised by 12%, on a list without the SLVT clock gate,
# on a list and patterns that allow AOI211, and on a Liberty copy that keeps AOI211x1.
kit-check-fault: kit-update
	$(PYTHON) tests/cases/kit_update_bad/mutate.py $(KIT_BUILD) $(KIT_FAULT)
	set -o pipefail; ! $(PYTHON) scripts/check_kit_update.py $(KIT_FAULT)/rules | tee $(KIT_FAULT)/rules.log
	grep -q "^FAIL rcx_patterns.rules line [0-9]* (M5 OVER)" $(KIT_FAULT)/rules.log
	set -o pipefail; ! $(PYTHON) scripts/check_kit_update.py $(KIT_FAULT)/banned | tee $(KIT_FAULT)/banned.log
	grep -qx "FAIL banned_cells.txt: ICGx1_ASAP7_75t_SL (slvt_sequential) is banned but not listed" $(KIT_FAULT)/banned.log
	set -o pipefail; ! $(PYTHON) scripts/check_kit_update.py $(KIT_FAULT)/narrow | tee $(KIT_FAULT)/narrow.log
	grep -qx "FAIL banned_cells.txt: AOI211x1_ASAP7_75t_R (aoi_oai_3stack) is banned but not listed" $(KIT_FAULT)/narrow.log
	grep -qx "FAIL dont_use.txt: no pattern bans AOI211xp5_ASAP7_75t_SL" $(KIT_FAULT)/narrow.log
	set -o pipefail; ! $(PYTHON) scripts/check_kit_update.py $(KIT_FAULT)/liberty | tee $(KIT_FAULT)/liberty.log
	grep -qx "FAIL lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz: AOI211x1_ASAP7_75t_R is banned but kept" $(KIT_FAULT)/liberty.log

banned-count: kit-update
	KFIT_ODB=$(BANNED_ODB) $(BANNED_COUNT)

# Arguments are the case name, the master and its class. The count must fail on the copy with
# one more instance of the master, and list the master in its class as often as add.tcl found it.
BANNED_ADD = taskset -c $(BANNED_CPUS) openroad -exit -no_splash tests/cases/banned_cell/add.tcl
define banned_add_case
	set -o pipefail; KFIT_ODB=$(BANNED_ODB) KFIT_BAD_ODB=$(BANNED_FAULT)/$(1).odb KFIT_MASTER=$(2) \
	  $(BANNED_ADD) | tee $(BANNED_FAULT)/$(1)_add.log
	set -o pipefail; ! KFIT_ODB=$(BANNED_FAULT)/$(1).odb $(BANNED_COUNT) | tee $(BANNED_FAULT)/$(1).log
	after=$$(sed -n 's/^$(2) added at the core origin, [0-9]* in the database and \([0-9]*\) in the copy$$/\1/p' \
	  $(BANNED_FAULT)/$(1)_add.log); \
	grep -Eq "^ +$(2) +$${after:?not found in $(1)_add.log} +$(3)$$" $(BANNED_FAULT)/$(1).log
endef

# The count must fail on a copy with one clock gate swapped to its SLVT twin, and on copies
# with one more SLVT flop, SLVT latch, xp33 cell, AOI211 or OAI31.
banned-count-fault: kit-update
	mkdir -p $(BANNED_FAULT)
	KFIT_ODB=$(BANNED_ODB) KFIT_BAD_ODB=$(BANNED_FAULT)/banned.odb \
	  taskset -c $(BANNED_CPUS) openroad -exit -no_splash tests/cases/banned_cell/mutate.tcl
	set -o pipefail; ! KFIT_ODB=$(BANNED_FAULT)/banned.odb $(BANNED_COUNT) | tee $(BANNED_FAULT)/count.log
	grep -Eq "^ +ICGx1_ASAP7_75t_SL +1 +slvt_sequential$$" $(BANNED_FAULT)/count.log
	$(call banned_add_case,slvt_flop,DFFHQNx1_ASAP7_75t_SL,slvt_sequential)
	$(call banned_add_case,slvt_latch,DHLx1_ASAP7_75t_SL,slvt_sequential)
	$(call banned_add_case,xp33,INVxp33_ASAP7_75t_R,xp33)
	$(call banned_add_case,aoi211,AOI211x1_ASAP7_75t_R,aoi_oai_3stack)
	$(call banned_add_case,oai31,OAI31xp67_ASAP7_75t_R,aoi_oai_3stack)

# FROZEN MACROS AND GRID
# The ECO must keep every macro's place and every supply shape of its start.
FROZEN_START ?= $(ECO_RESULTS)/5_0_start.odb
FROZEN_ODB ?= $(ECO_RESULTS)/6_final.odb
FROZEN_FAULT = build/frozen_fault
FROZEN_CHECK = taskset -c $(BANNED_CPUS) openroad -exit -no_splash scripts/check_frozen.tcl

.PHONY: frozen-check frozen-check-fault

frozen-check:
	KFIT_START=$(FROZEN_START) KFIT_ODB=$(FROZEN_ODB) $(FROZEN_CHECK)

# The check must fail on a copy without one M6 strap piece, and on one with a table moved.
frozen-check-fault:
	mkdir -p $(FROZEN_FAULT)
	KFIT_ODB=$(FROZEN_ODB) KFIT_BAD_ODB=$(FROZEN_FAULT)/grid.odb \
	  taskset -c $(BANNED_CPUS) openroad -exit -no_splash tests/cases/frozen_grid_changed/mutate.tcl
	set -o pipefail; ! KFIT_START=$(FROZEN_START) KFIT_ODB=$(FROZEN_FAULT)/grid.odb $(FROZEN_CHECK) | tee $(FROZEN_FAULT)/grid.log
	grep -qx "supply shape: 1 of the start missing, 0 new" $(FROZEN_FAULT)/grid.log
	KFIT_ODB=$(FROZEN_ODB) KFIT_BAD_ODB=$(FROZEN_FAULT)/macro.odb \
	  taskset -c $(BANNED_CPUS) openroad -exit -no_splash tests/cases/frozen_macro_moved/mutate.tcl
	set -o pipefail; ! KFIT_START=$(FROZEN_START) KFIT_ODB=$(FROZEN_FAULT)/macro.odb $(FROZEN_CHECK) | tee $(FROZEN_FAULT)/macro.log
	grep -qx "macro: 1 of the start missing, 1 new" $(FROZEN_FAULT)/macro.log
