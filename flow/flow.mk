# SETTINGS
export FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_VARIANT ?= base
FLOW_CORES ?= 8
FLOW_CPUS ?= 7-14
FLOW_DESIGN_JSON ?= design.json
FLOW_OVERRIDES ?=
# FLOW_ONLY=1 runs the named stage on the results at hand, without its
# upstream stages, while the RTL moves under a floorplan study.
FLOW_ONLY ?=

FLOW_DIR := $(abspath flow)
FLOW_WORK := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/kfit/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/kfit/$(FLOW_VARIANT)
FLOW_OUT := $(FLOW_WORK)/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so only make's command line wins.
# Besides its xp and x1p bans: HB delay cells free for hold repair, plain
# flops without Q (DFFHQx4 has no scan twin), and ICGx1 kept for the RTL.
FLOW_DONT_USE := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* \
  SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4_ASAP7*

FLOW_MAKE_WITH = taskset -c $(1) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  KFIT_DESIGN_JSON=$(abspath $(FLOW_DESIGN_JSON)) WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(2) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_OVERRIDES)
FLOW_MAKE = $(call FLOW_MAKE_WITH,$(FLOW_CPUS),$(FLOW_CORES))

# Detailed routing is the longest stage and runs alone, so it gets all but
# one core. The router works each pass in groups of tiles and keeps every
# worker of a group until the group ends (its memory falls at 30, 60, 80
# and 100% of a pass), so its memory follows the routed area more than the
# threads. Under the C library's allocator the
# freed workers' memory stayed with the process: the route of r13 peaked at
# 49.0 GB, and in a trial on r13's global-route database at 14 threads,
# at 20% of the first pass, malloc_stats counted 5.8 GB in use of the
# 31.1 GB that its arenas held, and malloc_trim took the process from 33.0
# to 9.8 GB (run r14 record). The
# stage therefore runs on jemalloc, which hands freed pages back within a
# second (dirty_decay_ms). The route of r14 on it, with no swap, peaked at
# 42.4 GB (40.4 GiB), inside a tile group of its second pass, and fell to
# about 5 GB at the end of each pass, against 43 to 45 GB before; its
# routed database is r13's byte for byte. FLOW_ROUTE_MEMORY_GB, in GiB of
# memory and swap, is that peak and about a tenth. Threads change the memory
# little, so the route keeps 14. scripts/route_memory.sh fails before the
# router when jemalloc is missing or rejects the settings, or when memory
# and swap together hold less than FLOW_ROUTE_MEMORY_GB.
FLOW_ROUTE_CORES ?= 14
FLOW_ROUTE_CPUS ?= 1-14
FLOW_ROUTE_MEMORY_GB ?= 44
FLOW_ROUTE_JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
FLOW_ROUTE_MALLOC_CONF ?= background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0

# Setup repair at global route works on the worst tenth of the endpoints, which
# sets the WNS, and leaves the rest to the repair on the routed database.
# The global-route estimate reads the slew of long nets low against the
# extracted wires: the split clock gates' enable nets met the 0.32 ns limit
# at global route in r07 and reached 0.353 ns extracted, and with a margin of
# 15% r10's net6871 (a BUFx8 on 89 loads) read 237 ps at global route
# against 320 ps on the extracted wires of the flow (329 ps in sign-off at
# FF), 35% more. The design-rule repair at global route keeps 30% off the
# limit: on r10's global-route database that adds 37 buffers on 25 nets and
# takes the worst pin of net6871 to 77 ps. Hold is repaired to the 15 ps
# margin: a margin of 23 ps (r07 read FF hold +14.8 ps at global route and
# +7.3 ps extracted) found 11,419 endpoints to repair at global route in
# r09, against 562 under 15 ps on r07's extracted wires, and was dropped.
FLOW_GRT_OVERRIDES ?= TNS_END_PERCENT=10 SLEW_MARGIN=30

FLOW_STAGE = $(FLOW_DIR)/stage.sh

FLOW_RTL = $(abspath $(FLOW_DESIGN_JSON)) \
  $(shell python3 $(FLOW_DIR)/design_files.py $(FLOW_DESIGN_JSON) files 2>/dev/null)

FLOW_SCRIPTS_FLOORPLAN = $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/scan_insert.tcl
FLOW_SCRIPTS_PLACE = $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_insert.tcl $(FLOW_DIR)/set_rc.tcl
FLOW_SCRIPTS_CTS = $(FLOW_DIR)/pre_cts.tcl $(FLOW_DIR)/clock_gates.tcl $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/kfit_func.sdc $(FLOW_DIR)/set_rc.tcl

# STAGES
.PHONY: synth floorplan gplace place cts grt route repair final eco-swap eco-remap eco-route eco-route-fix eco-route-fix-fault eco-overflow-fault eco-repair eco eco-ref flow-check flow-check-faults route-memory-faults

synth:
	$(FLOW_STAGE) synth $(FLOW_RESULTS) $(FLOW_RESULTS)/1_synth.odb "DESIGN SYNTHESIS" \
	  "$(FLOW_RTL) $(FLOW_DIR)/kfit_func.sdc" -- \
	  $(FLOW_MAKE) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(FLOW_OUT)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_OUT)/synth.v

# Floorplan and global placement, the stages that CI runs, leave out the
# flow's metrics report (SKIP_REPORT_METRICS), which writes no database:
# on r13's synthesized netlist both stages wrote r13's databases byte for
# byte without it (SHA-1 of 2_floorplan.odb and 3_3_place_gp.odb), the
# floorplan's first step in 26 s against 83 s in CI. Timing after placement
# comes from the early sign-off and the detailed placement's report.
floorplan: $(if $(FLOW_ONLY),,synth)
	$(FLOW_STAGE) floorplan $(FLOW_RESULTS) $(FLOW_RESULTS)/2_floorplan.odb "DESIGN FLOORPLAN" \
	  "$(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOW_SCRIPTS_FLOORPLAN)" -- \
	  $(FLOW_MAKE) SKIP_REPORT_METRICS=1 do-floorplan

gplace: $(if $(FLOW_ONLY),,floorplan)
	$(FLOW_STAGE) gplace $(FLOW_RESULTS) $(FLOW_RESULTS)/3_3_place_gp.odb "DESIGN PLACEMENT" \
	  "$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_SCRIPTS_PLACE)" -- \
	  $(FLOW_MAKE) SKIP_REPORT_METRICS=1 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_OUT)/placed.odb
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_OUT)/scan_chains.txt
	KFIT_ODB=$(FLOW_OUT)/placed.odb openroad -exit -no_splash scripts/utilization.tcl \
	  | tee $(FLOW_OUT)/utilization.txt

place: $(if $(FLOW_ONLY),,gplace)
	$(FLOW_STAGE) place $(FLOW_RESULTS) $(FLOW_RESULTS)/3_place.odb "DESIGN PLACEMENT TIMING" \
	  "$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_DIR)/post_place.tcl" -- \
	  $(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(if $(FLOW_ONLY),,place)
	$(FLOW_STAGE) cts $(FLOW_RESULTS) $(FLOW_RESULTS)/4_cts.odb "DESIGN TIMING CLOCK_TREE" \
	  "$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_SCRIPTS_CTS)" -- \
	  $(FLOW_MAKE) do-cts

grt: $(if $(FLOW_ONLY),,cts)
	$(FLOW_STAGE) grt $(FLOW_RESULTS) $(FLOW_RESULTS)/5_1_grt.odb "DESIGN TIMING ROUTING" \
	  "$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_DIR)/set_rc.tcl" -- \
	  $(FLOW_MAKE) $(FLOW_GRT_OVERRIDES) do-5_1_grt

route: $(if $(FLOW_ONLY),,grt)
	scripts/route_memory.sh $(if $(wildcard $(FLOW_RESULTS)/.route.sha256),0,$(FLOW_ROUTE_MEMORY_GB)) \
	  $(FLOW_ROUTE_JEMALLOC) $(FLOW_ROUTE_MALLOC_CONF)
	$(FLOW_STAGE) route $(FLOW_RESULTS) $(FLOW_RESULTS)/5_route.odb "DESIGN ROUTING" \
	  "$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc" -- \
	  env LD_PRELOAD=$(FLOW_ROUTE_JEMALLOC) MALLOC_CONF=$(FLOW_ROUTE_MALLOC_CONF) \
	  $(call FLOW_MAKE_WITH,$(FLOW_ROUTE_CPUS),$(FLOW_ROUTE_CORES)) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The repair on the routed database writes 6_1_fill.odb, where the flow's
# finishing steps take over (the kit has no metal fill).
# FLOW_ECO=0 hands the routed database on unchanged, as the stock flow does.
FLOW_ECO ?= 1
FLOW_ECO_STEPS = $(if $(filter 1,$(FLOW_ECO)),run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco,do-6_1_fill do-6_1_fill.sdc)

repair: $(if $(FLOW_ONLY),,route)
	$(FLOW_STAGE) eco $(FLOW_RESULTS) $(FLOW_RESULTS)/6_1_fill.odb "DESIGN TIMING ROUTING ECO" \
	  "$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_swaps.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/kfit_func.sdc" -- \
	  $(call FLOW_MAKE_WITH,$(FLOW_ROUTE_CPUS),$(FLOW_ROUTE_CORES)) $(FLOW_ECO_STEPS)

final: $(if $(FLOW_ONLY),,repair)
	$(FLOW_STAGE) final $(FLOW_RESULTS) $(FLOW_RESULTS)/6_final.gds "DESIGN FINISHING" \
	  "$(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_DIR)/set_rc.tcl" -- \
	  $(FLOW_MAKE) do-6_final.sdc do-6_report do-gds
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_OUT)/
	KFIT_ODB=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_splash scripts/utilization.tcl \
	  | tee $(FLOW_OUT)/utilization_final.txt

# KIT-UPDATE ECO
# It starts from the frozen, signed-off database as it is, never from the
# RTL, and runs the frozen flow's repair and finishing steps on the updated
# kit: its Liberty copies without the banned masters, its layer RC, its
# extraction rules and its banned cells as DONT_USE.
# The update spends the setup margin that the frozen design kept for it, so
# setup is repaired only below 10 ps, the guard band of the sign-off target.
# Hold keeps the specification's 15 ps at FF. On r12's ECO database three
# launching flops to RVT, with over 700 ps of setup on their paths, met it
# without new wires.
ECO_VARIANT = eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/kfit/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/kfit/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/kfit/$(ECO_VARIANT)
ECO_OUT := $(FLOW_WORK)/$(ECO_VARIANT)
ECO_KIT = $(abspath $(KIT_BUILD))
ECO_LIB_NAMES = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
ECO_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach name,$(ECO_LIB_NAMES),\
  $(ECO_KIT)/lib/asap7sc7p5t_$(subst %,$(vt)_$(1),$(name))))
ECO_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib
ECO_INPUTS = $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/dont_use.txt $(ECO_KIT)/set_rc.tcl $(ECO_KIT)/rcx_patterns.rules \
  $(call ECO_LIBS,SS) $(call ECO_LIBS,FF)
ECO_MAKE_WITH = taskset -c $(1) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  KFIT_DESIGN_JSON=$(abspath $(FLOW_DESIGN_JSON)) WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(2) \
  DONT_USE_CELLS="$(FLOW_DONT_USE) $$(grep -v '^\#' $(ECO_KIT)/dont_use.txt | tr '\n' ' ')" \
  SLOW_LIB_FILES="$(call ECO_LIBS,SS) $(ECO_MACRO_LIBS)" FAST_LIB_FILES="$(call ECO_LIBS,FF) $(ECO_MACRO_LIBS)" \
  LIB_FILES="$(call ECO_LIBS,SS) $(ECO_MACRO_LIBS)" \
  LAYER_PARASITICS_FILE=$(ECO_KIT)/set_rc.tcl PRE_FINAL_REPORT_TCL=$(ECO_KIT)/set_rc.tcl \
  RCX_RULES=$(ECO_KIT)/rcx_patterns.rules KFIT_BANNED=$(ECO_KIT)/banned_cells.txt \
  KFIT_FROZEN_DB=$(FLOW_RESULTS)/6_final.odb KFIT_FROZEN_SDC=$(FLOW_RESULTS)/6_final.sdc \
  KFIT_ECO_SETUP_MARGIN=10 KFIT_ECO_HOLD_MARGIN=15
ECO_MAKE = $(call ECO_MAKE_WITH,$(FLOW_CPUS),$(FLOW_CORES))

# The ECO's reference netlist for sign-off's equivalence, size and gate
# simulation ([files] synth in signoff/kfit_eco.toml): the RTL synthesized
# again as the frozen flow does, on the update's Liberty copies with its
# banned masters as DONT_USE. The frozen synthesized netlist holds 377
# AOI211 and AOI221 cells, which the copies do not describe, so sign-off
# could not read it on the ECO's corners (run r15).
ECO_REF_VARIANT = eco_ref
ECO_REF_RESULTS := $(FLOW_WORK)/results/asap7/kfit/$(ECO_REF_VARIANT)

eco-ref: $(if $(FLOW_ONLY),,kit-check)
	$(FLOW_STAGE) eco-ref $(ECO_REF_RESULTS) $(ECO_REF_RESULTS)/1_2_yosys.v "DESIGN SYNTHESIS" \
	  "$(FLOW_RTL) $(FLOW_DIR)/kfit_func.sdc $(ECO_INPUTS)" -- \
	  $(ECO_MAKE) FLOW_VARIANT=$(ECO_REF_VARIANT) do-yosys-canonicalize do-yosys

eco-swap: $(if $(FLOW_ONLY),,final) kit-check
	$(FLOW_STAGE) eco-swap $(ECO_RESULTS) $(ECO_RESULTS)/5_0_swap.odb "DESIGN" \
	  "$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_DIR)/kit_swap.tcl $(ECO_INPUTS)" -- \
	  $(ECO_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/kit_swap.tcl RUN_LOG_NAME_STEM=5_0_kit_swap

# The banned AOI and OAI stacks have no allowed twin of their footprint, so
# each is replaced by two allowed cells (flow/eco_remap.tcl). The step lists
# the cells that it changed, and [frozen] in signoff/kfit_eco.toml excepts
# them by name (scripts/eco_frozen.py). Only the touched nets are routed
# again, every other wire held (flow/eco_route.tcl), and the router runs as
# in the route stage, on jemalloc and at a pinned thread count.
ECO_REMAP_SETTINGS = KFIT_REMAP_FAST_SLACK=100 KFIT_REMAP_SETUP_LOSS=5
ECO_ROUTE_MEMORY_GB ?= 44
ECO_FROZEN = signoff/kfit_eco_frozen.toml

eco-remap: $(if $(FLOW_ONLY),,eco-swap)
	$(FLOW_STAGE) eco-remap $(ECO_RESULTS) $(ECO_RESULTS)/5_1_remap.odb "DESIGN TIMING ROUTING ECO" \
	  "$(ECO_RESULTS)/5_0_swap.odb $(ECO_RESULTS)/5_0_swap.sdc $(FLOW_DIR)/eco_remap.tcl $(FLOW_DIR)/grt_overflow.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/kfit_func.sdc $(ECO_INPUTS)" -- \
	  $(call ECO_MAKE_WITH,$(FLOW_ROUTE_CPUS),$(FLOW_ROUTE_CORES)) $(ECO_REMAP_SETTINGS) \
	  run RUN_SCRIPT=$(FLOW_DIR)/eco_remap.tcl RUN_LOG_NAME_STEM=5_1_remap
	$(PYTHON) scripts/eco_frozen.py $(ECO_RESULTS)/5_1_remap_cells.txt $(ECO_FROZEN) --check

eco-route: $(if $(FLOW_ONLY),,eco-remap)
	scripts/route_memory.sh $(if $(wildcard $(ECO_RESULTS)/.eco-route.sha256),0,$(ECO_ROUTE_MEMORY_GB)) \
	  $(FLOW_ROUTE_JEMALLOC) $(FLOW_ROUTE_MALLOC_CONF)
	$(FLOW_STAGE) eco-route $(ECO_RESULTS) $(ECO_RESULTS)/5_2_eco_route.odb "DESIGN ROUTING ECO" \
	  "$(ECO_RESULTS)/5_1_remap.odb $(ECO_RESULTS)/5_1_remap_cells.txt $(ECO_RESULTS)/5_0_swap.sdc $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_hold.tcl $(ECO_INPUTS)" -- \
	  env LD_PRELOAD=$(FLOW_ROUTE_JEMALLOC) MALLOC_CONF=$(FLOW_ROUTE_MALLOC_CONF) \
	  $(call ECO_MAKE_WITH,$(FLOW_ROUTE_CPUS),$(FLOW_ROUTE_CORES)) \
	  run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route

# The router checks no corner spacing or end-of-line rule between its wires
# and the held ones: r15's ECO route, clean by the router's count, left 197
# such violations for sign-off. So the routed database is checked again
# with every net plain, by the router's own check over the whole die
# (flow/eco_drc.tcl), and the frozen database the same way. That check
# also marks shapes that the signed-off frozen database has (56 in the
# western 60 um of r15's), so only markers that the frozen database lacks
# count: in that strip of r15's ECO route they were 59, as many as sign-off
# found there, and 212 over the die against sign-off's 197. The nets that
# they name are routed again with every other wire held, and the check
# repeats, for ECO_FIX_ROUNDS rounds at most (flow/eco_route_fix.sh). In a
# trial on r15's ECO route the rounds left 212, 41, 11 and 10 new markers,
# each round about 10 minutes and the check 2 min 15 s at 14 threads and
# 15.4 GB. Most of what is left are corner-spacing markers at cell pins,
# between the access via of a routed net and that of a held one, which the
# router does not see and lays again the same way when routed again. So
# a marker that two checks have found becomes a routing blockage in the
# round's route, grown by KFIT_FIX_BLOCK (0.01 um); a net that the router
# then leaves on or too near a blockage is held in the round's next try,
# at most three (flow/eco_route_fix.tcl, flow/eco_hold.tcl).
ECO_FIX_ROUNDS ?= 8
ECO_DRC_THREADS ?= 14

eco-route-fix: $(if $(FLOW_ONLY),,eco-route)
	scripts/route_memory.sh $(if $(wildcard $(ECO_RESULTS)/.eco-route-fix.sha256),0,$(ECO_ROUTE_MEMORY_GB)) \
	  $(FLOW_ROUTE_JEMALLOC) $(FLOW_ROUTE_MALLOC_CONF)
	$(FLOW_STAGE) eco-route-fix $(ECO_RESULTS) $(ECO_RESULTS)/5_route.odb "DESIGN ROUTING ECO" \
	  "$(ECO_RESULTS)/5_2_eco_route.odb $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_swap.sdc $(FLOW_DIR)/eco_route_fix.sh $(FLOW_DIR)/eco_route_fix.tcl $(FLOW_DIR)/eco_drc.tcl $(FLOW_DIR)/eco_hold.tcl $(ECO_INPUTS)" -- \
	  taskset -c $(FLOW_ROUTE_CPUS) $(FLOW_DIR)/eco_route_fix.sh $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) \
	  $(FLOW_RESULTS)/6_final.odb $(ECO_FIX_ROUNDS) $(ECO_DRC_THREADS) -- \
	  env LD_PRELOAD=$(FLOW_ROUTE_JEMALLOC) MALLOC_CONF=$(FLOW_ROUTE_MALLOC_CONF) \
	  $(call ECO_MAKE_WITH,$(FLOW_ROUTE_CPUS),$(FLOW_ROUTE_CORES)) run

# The repair must fail when its rounds run out with new markers left: here
# with no round allowed, on the held-wire route as the ECO route left it,
# in a results folder of its own.
ECO_FIX_FAULT_VARIANT = eco_fix_fault
ECO_FIX_FAULT := $(FLOW_WORK)/results/asap7/kfit/$(ECO_FIX_FAULT_VARIANT)
ECO_FIX_FAULT_LOGS := $(FLOW_WORK)/logs/asap7/kfit/$(ECO_FIX_FAULT_VARIANT)

eco-route-fix-fault:
	rm -rf $(ECO_FIX_FAULT) $(ECO_FIX_FAULT_LOGS) && mkdir -p $(ECO_FIX_FAULT)
	cp $(ECO_RESULTS)/5_2_eco_route.odb $(ECO_RESULTS)/5_0_swap.sdc $(ECO_FIX_FAULT)/
	! taskset -c $(FLOW_ROUTE_CPUS) $(FLOW_DIR)/eco_route_fix.sh $(ECO_FIX_FAULT) \
	  $(FLOW_WORK)/reports/asap7/kfit/$(ECO_FIX_FAULT_VARIANT) $(ECO_FIX_FAULT_LOGS) \
	  $(FLOW_RESULTS)/6_final.odb 0 $(ECO_DRC_THREADS) -- \
	  $(call ECO_MAKE_WITH,$(FLOW_ROUTE_CPUS),$(FLOW_ROUTE_CORES)) FLOW_VARIANT=$(ECO_FIX_FAULT_VARIANT) run
	grep -q 'FLW-0980' $(ECO_FIX_FAULT_LOGS)/5_3_fix_1.log
	test ! -e $(ECO_FIX_FAULT)/5_route.odb

# The remap's overflow reading (flow/grt_overflow.tcl) must stop the step
# on an overflow: here on the remap's database with one M3 GCell's usage
# raised above its capacity.
eco-overflow-fault:
	! KFIT_OVERFLOW_ODB=$(ECO_RESULTS)/5_1_remap.odb openroad -exit -no_splash -threads 2 \
	  $(FLOW_DIR)/grt_overflow_fault.tcl > $(ECO_LOGS)/overflow_fault.log 2>&1
	grep -q 'FLW-0958' $(ECO_LOGS)/overflow_fault.log
	grep -q 'overflow 0 over' $(ECO_LOGS)/overflow_fault.log

eco-repair: $(if $(FLOW_ONLY),,eco-route-fix)
	$(FLOW_STAGE) eco $(ECO_RESULTS) $(ECO_RESULTS)/6_1_fill.odb "DESIGN TIMING ROUTING ECO" \
	  "$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_swaps.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/kfit_func.sdc $(ECO_INPUTS)" -- \
	  $(call ECO_MAKE_WITH,$(FLOW_ROUTE_CPUS),$(FLOW_ROUTE_CORES)) \
	  run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

eco: $(if $(FLOW_ONLY),,eco-repair)
	$(FLOW_STAGE) final $(ECO_RESULTS) $(ECO_RESULTS)/6_final.gds "DESIGN FINISHING" \
	  "$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_INPUTS)" -- \
	  $(ECO_MAKE) do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO_OUT)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(ECO_OUT)/
	KFIT_ODB=$(ECO_RESULTS)/6_final.odb openroad -exit -no_splash scripts/utilization.tcl \
	  | tee $(ECO_OUT)/utilization_final.txt
	set -o pipefail; KFIT_ODB=$(ECO_RESULTS)/6_final.odb $(BANNED_COUNT) | tee $(ECO_OUT)/banned_cells.txt

# CHECKS
FLOW_PLACED_CHECK = openroad -exit -no_splash -threads $(FLOW_CORES) scripts/check_placed.tcl
FLOW_FAULTS = tests/cases

flow-check: $(if $(FLOW_ONLY),,gplace)
	KFIT_ODB=$(FLOW_OUT)/placed.odb KFIT_SDC=flow/kfit_func.sdc $(FLOW_PLACED_CHECK)
	KFIT_ODB=$(FLOW_OUT)/placed.odb KFIT_SDC=flow/kfit_shift.sdc $(FLOW_PLACED_CHECK)
	python3 scripts/check_floorplan.py $(FLOW_OUT)/placed.odb $(FLOW_OUT)/scan_chains.txt

# The route stage's own check passes on this machine's allocator and fails
# on a missing one, on a library that leaves malloc to the C library, on a
# setting that jemalloc rejects and on more memory than any machine holds.
route-memory-faults:
	scripts/route_memory.sh 1 $(FLOW_ROUTE_JEMALLOC) $(FLOW_ROUTE_MALLOC_CONF)
	! scripts/route_memory.sh 0 $(dir $(FLOW_ROUTE_JEMALLOC))missing/libjemalloc.so.2 $(FLOW_ROUTE_MALLOC_CONF)
	! scripts/route_memory.sh 0 $(dir $(FLOW_ROUTE_JEMALLOC))libm.so.6 $(FLOW_ROUTE_MALLOC_CONF)
	! scripts/route_memory.sh 0 $(FLOW_ROUTE_JEMALLOC) $(FLOW_ROUTE_MALLOC_CONF),background_thread:maybe
	! scripts/route_memory.sh 1000000 $(FLOW_ROUTE_JEMALLOC) $(FLOW_ROUTE_MALLOC_CONF)

# Each check must fail on its fault case.
flow-check-faults: $(if $(FLOW_ONLY),,gplace)
	! KFIT_ODB=$(FLOW_OUT)/placed.odb KFIT_SDC=$(FLOW_FAULTS)/placed_unmatched_port/kfit_func.sdc $(FLOW_PLACED_CHECK)
	KFIT_ODB=$(FLOW_OUT)/placed.odb KFIT_BAD_ODB=$(FLOW_OUT)/turned_table.odb \
	  openroad -exit -no_splash $(FLOW_FAULTS)/floorplan_turned_table/mutate.tcl
	! python3 scripts/check_floorplan.py $(FLOW_OUT)/turned_table.odb $(FLOW_OUT)/scan_chains.txt
	KFIT_ODB=$(FLOW_OUT)/placed.odb KFIT_BAD_ODB=$(FLOW_OUT)/tail_north.odb \
	  openroad -exit -no_splash $(FLOW_FAULTS)/scan_tail_north/mutate.tcl
	! python3 scripts/check_floorplan.py $(FLOW_OUT)/tail_north.odb $(FLOW_OUT)/scan_chains.txt
