# ============================================================================
# flow.mk  Implementation flow stages, rerun by content
# ============================================================================

ifneq ($(filter %/scripts/variables.mk,$(MAKEFILE_LIST)),)

# Read by ORFS's make beside its own Makefile: the environment of a stage
.PHONY: flow-environment
flow-environment:
	@env -0

else

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8

# Threads by stage. The detailed router's result depends on its thread count
# and its memory grows with it (35 GB on 11 threads), so each stage has a
# fixed count. NUM_CORES on the command line overrides all of them.
PLACE_CORES ?= 8
ROUTE_CORES ?= 11
ECO_CORES   ?= 14
FLOW_DIR    := $(abspath flow)
FLOW_WORK   := $(abspath build/flow)
FLOW_KEYS   := $(FLOW_WORK)/keys
FLOW_OUT    := $(FLOW_WORK)/results/asap7/dmmu/base
FLOW_REPORT := $(FLOW_WORK)/reports/asap7/dmmu/base

# The platform sets DONT_USE_CELLS itself, so only the command line can add
# to it. DFFHQx4 has no scan twin, and scan flops are swapped in later.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
         WORK_HOME=$(FLOW_WORK) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

OPENROAD_RUN = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

FLOW_LIBRARY     := $(FLOW_DIR)/setup.tcl
FLOW_PLAN        := $(FLOW_DIR)/plan.tcl
FLOW_CONSTRAINTS := $(wildcard constraints/dmmu_*.sdc constraints/dmmu_common.tcl)

# Steps that the clock-tree hooks source
FLOW_CTS_STEPS   := $(FLOW_DIR)/cts_gates.tcl $(FLOW_DIR)/cts_branches.tcl $(FLOW_DIR)/cts_scan.tcl $(FLOW_DIR)/scan.tcl

.PHONY: synth floorplan place cts grt route eco final pin-order check-floorplan place-timing
.PHONY: FORCE
FORCE:

synth:     $(FLOW_KEYS)/synth.done
floorplan: $(FLOW_KEYS)/floorplan.done
place:     $(FLOW_KEYS)/place.done
cts:       $(FLOW_KEYS)/cts.done
grt:       $(FLOW_KEYS)/grt.done
route:     $(FLOW_KEYS)/route.done
eco:       $(FLOW_KEYS)/eco.done
final:     $(FLOW_KEYS)/final.done

# ----------------------------------------------------------------------------
# Stage keys: each is rewritten only when the content of its inputs changes
# ----------------------------------------------------------------------------
$(FLOW_KEYS)/environment: FORCE
	@mkdir -p $(FLOW_KEYS)
	@$(ORFS) -f $(FLOW_DIR)/flow.mk flow-environment > $@

flow_key = tclsh $(FLOW_DIR)/stamp.tcl $(1) $(FLOW_KEYS)/environment $@ $(2)

$(FLOW_KEYS)/synth.key: $(FLOW_KEYS)/environment FORCE
	@$(call flow_key,synth,$(FLOW_CONSTRAINTS) $(FLOW_LIBRARY))

$(FLOW_KEYS)/floorplan.key: $(FLOW_KEYS)/synth.done FORCE
	@$(call flow_key,floorplan,$(FLOW_OUT)/1_2_yosys.v $(FLOW_OUT)/1_synth.sdc $(FLOW_LIBRARY) $(FLOW_PLAN) $(FLOW_DIR)/scan.tcl)

$(FLOW_KEYS)/place.key: $(FLOW_KEYS)/floorplan.done FORCE
	@$(call flow_key,place,$(FLOW_OUT)/2_floorplan.odb $(FLOW_OUT)/2_floorplan.sdc $(FLOW_LIBRARY) $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/scan_ports.tcl $(FLOW_DIR)/report_timing.tcl)

$(FLOW_KEYS)/cts.key: $(FLOW_KEYS)/place.done FORCE
	@$(call flow_key,cts,$(FLOW_OUT)/3_place.odb $(FLOW_OUT)/3_place.sdc $(FLOW_LIBRARY) $(FLOW_PLAN) $(FLOW_CONSTRAINTS) $(FLOW_CTS_STEPS))

$(FLOW_KEYS)/grt.key: $(FLOW_KEYS)/cts.done FORCE
	@$(call flow_key,grt,$(FLOW_OUT)/4_cts.odb $(FLOW_OUT)/4_cts.sdc $(FLOW_LIBRARY) $(FLOW_CONSTRAINTS) $(FLOW_DIR)/grt_layers.tcl)

$(FLOW_KEYS)/route.key: $(FLOW_KEYS)/grt.done FORCE
	@$(call flow_key,route,$(FLOW_OUT)/5_1_grt.odb $(FLOW_OUT)/5_1_grt.sdc $(FLOW_LIBRARY))

FLOW_ECO_STEPS := $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_scratch.py \
                  $(FLOW_DIR)/eco_check.tcl \
                  $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_merge.py $(FLOW_DIR)/eco_read.tcl

# The ECO's own settings enter its key, so that a change of them reruns it
$(FLOW_KEYS)/eco.settings: FORCE
	@mkdir -p $(FLOW_KEYS)
	@echo "ECO_ROUNDS=$(ECO_ROUNDS) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) ECO_AREA_MARGIN=$(ECO_AREA_MARGIN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_KEYS)/eco.key: $(FLOW_KEYS)/route.done $(FLOW_KEYS)/eco.settings FORCE
	@$(call flow_key,eco,$(FLOW_OUT)/5_3_fillcell.odb $(FLOW_OUT)/5_1_grt.sdc $(FLOW_LIBRARY) $(FLOW_CONSTRAINTS) $(FLOW_ECO_STEPS) $(FLOW_KEYS)/eco.settings)

$(FLOW_KEYS)/final.key: $(FLOW_KEYS)/eco.done FORCE
	@$(call flow_key,final,$(FLOW_OUT)/5_route.odb $(FLOW_OUT)/5_route.sdc $(FLOW_LIBRARY))

# ----------------------------------------------------------------------------
# Stages: each saves its database, and a failed stage leaves no done mark
# ----------------------------------------------------------------------------
$(FLOW_KEYS)/synth.done $(FLOW_KEYS)/floorplan.done $(FLOW_KEYS)/place.done: NUM_CORES = $(PLACE_CORES)
$(FLOW_KEYS)/cts.done $(FLOW_KEYS)/grt.done $(FLOW_KEYS)/route.done: NUM_CORES = $(ROUTE_CORES)
$(FLOW_KEYS)/eco.done $(FLOW_KEYS)/final.done: NUM_CORES = $(ECO_CORES)

$(FLOW_KEYS)/synth.done: $(FLOW_KEYS)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(FLOW_KEYS)/floorplan.done: $(FLOW_KEYS)/floorplan.key
	$(ORFS) do-floorplan
	touch $@

$(FLOW_KEYS)/place.done: $(FLOW_KEYS)/place.key
	$(ORFS) do-place
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk place-timing NUM_CORES=$(NUM_CORES)
	touch $@

$(FLOW_KEYS)/cts.done: $(FLOW_KEYS)/cts.key
	$(ORFS) do-cts
	touch $@

# Global route is judged on its own before the long detailed route
$(FLOW_KEYS)/grt.done: $(FLOW_KEYS)/grt.key
	$(ORFS) do-5_1_grt
	touch $@

$(FLOW_KEYS)/route.done: $(FLOW_KEYS)/route.key
	$(ORFS) do-5_2_route do-5_3_fillcell
	touch $@

# The last slew, setup and hold misses are repaired on the routed database,
# with parasitics extracted from its wires (eco_extract.tcl, eco.tcl). The nets that the
# repair touched are routed on a scratch copy that holds every other net as
# fixed metal (eco_scratch.py, eco_route.tcl), and their wires are merged back
# (eco_merge.py, eco_read.tcl). A round that repairs something is followed by
# another on its result, up to ECO_ROUNDS; the last round's database stands
# and sign-off judges it. The stage writes 5_route.odb.
ECO_NETS   := $(FLOW_OUT)/5_4_eco_nets.txt
ECO_ROUNDS ?= 3

$(FLOW_KEYS)/eco.done: $(FLOW_KEYS)/eco.key
	rm -f $(ECO_NETS) $(FLOW_OUT)/5_4_eco_*.odb $(FLOW_OUT)/5_4_eco_*.def $(FLOW_OUT)/5_route.odb
	from=5_3_fillcell.odb; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(ORFS) DMMU_ECO_FROM=$$from RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_extract_$$round run || exit 1; \
	  $(ORFS) DMMU_ECO_FROM=$$from DMMU_ECO_ROUND=$$round RUN_SCRIPT=$(FLOW_DIR)/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_$$round run || exit 1; \
	  if [ ! -s $(ECO_NETS) ]; then break; fi; \
	  $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk eco-route ECO_ROUND=$$round NUM_CORES=$(NUM_CORES) || exit 1; \
	  cp $(FLOW_OUT)/5_route.odb $(FLOW_OUT)/5_4_eco_round$$round.odb; \
	  from=5_4_eco_round$$round.odb; \
	done
	test -s $(FLOW_OUT)/5_route.odb
	$(ORFS) do-5_route.sdc
	touch $@

# One round's route of the touched nets and its merge into 5_route.odb.
# Each attempt's wires are merged into the attempt's base, markers and all,
# and the merged design is the next attempt's base. An attempt that leaves
# markers is followed by one that routes again only the nets that they name
# and the nets with metal near them, and holds every other wire, so the
# clean routes of earlier attempts stay. "Near" is within a margin that
# starts at ECO_AREA_MARGIN um in the second attempt and doubles in each
# later one, so a marker that stays frees more of its neighbours. Until
# run E19 every attempt routed all touched nets again, cleared the places
# of the earlier markers and left new ones elsewhere (5, 7 and 3 markers
# on route R9, run S9). An attempt that would route the same nets as the
# one before ends the attempts, since the router would give the same
# result. Markers left after the last attempt stay in the merged design,
# with their count in the stage's report, so that sign-off's routing and
# DRC checks judge them and the other checks still run.
#
# The merged design is then checked for corner spacing (eco_check.tcl),
# which the router does not judge between its wires and the held metal.
# The check reports the markers that name a routed net in the stage's
# report and does not stop the stage. Routing the nets that they name
# again did not converge (run E15), so these markers stand as an open item.
ECO_ROUND            ?= 1
ECO_ROUTE_ATTEMPTS   ?= 5
ECO_ROUTE_PASSES     ?= 12
ECO_AREA_MARGIN      ?= 0.5
ECO_BASE             := $(FLOW_OUT)/5_4_eco_base.odb
ECO_ATTEMPT_NETS     := $(FLOW_OUT)/5_4_eco_attempt_nets.txt
ECO_ATTEMPT_CELLS    := $(FLOW_OUT)/5_4_eco_attempt_cells.txt
ECO_AREAS            := $(FLOW_OUT)/5_4_eco_areas.txt
ECO_ROUTE_LIST       := $(FLOW_OUT)/5_4_eco_route_nets.txt
ECO_ROUTED_LIST      := $(FLOW_OUT)/5_4_eco_routed_nets.txt
ECO_MARKER_NETS      := $(FLOW_OUT)/5_4_eco_marker_nets.txt
ECO_MARKER_BOXES     := $(FLOW_OUT)/5_4_eco_marker_boxes.txt
ECO_CHECK_NETS       := $(FLOW_OUT)/5_4_eco_check_nets.txt
ECO_CHECK_BOXES      := $(FLOW_OUT)/5_4_eco_check_boxes.txt
ECO_LOGS             := $(FLOW_WORK)/logs/asap7/dmmu/base
ECO_CHECK_LOG        := $(ECO_LOGS)/5_5_eco_check_$(ECO_ROUND).log

.PHONY: eco-route
eco-route:
	rm -f $(ECO_AREAS) $(ECO_ROUTE_LIST) $(ECO_ROUTE_LIST).previous $(ECO_ROUTED_LIST) $(ECO_MARKER_NETS) $(ECO_MARKER_BOXES)
	cp $(FLOW_OUT)/5_4_eco_repaired.odb $(ECO_BASE)
	cp $(ECO_NETS) $(ECO_ATTEMPT_NETS)
	cp $(FLOW_OUT)/5_4_eco_cells.txt $(ECO_ATTEMPT_CELLS)
	touch $(ECO_AREAS) $(ECO_ROUTED_LIST)
	for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	  margin=$$(awk -v attempt=$$attempt 'BEGIN { print $(ECO_AREA_MARGIN) * 2 ^ (attempt - 2) }'); \
	  DMMU_ECO_IN=$(ECO_BASE) DMMU_ECO_NETS=$(ECO_ATTEMPT_NETS) \
	    DMMU_ECO_CELLS=$(ECO_ATTEMPT_CELLS) DMMU_ECO_AREAS=$(ECO_AREAS) DMMU_ECO_AREA_MARGIN=$$margin \
	    DMMU_ECO_ROUTE=$(ECO_ROUTE_LIST) DMMU_ECO_OUT=$(FLOW_OUT)/5_4_eco_scratch.def \
	    openroad -python -no_init -no_splash $(FLOW_DIR)/eco_scratch.py || exit 1; \
	  if [ -e $(ECO_ROUTE_LIST).previous ] && cmp -s $(ECO_ROUTE_LIST) $(ECO_ROUTE_LIST).previous; then \
	    echo "eco-route: attempt $$attempt would route the nets of attempt $$(( attempt - 1 )) again"; break; \
	  fi; \
	  cp $(ECO_ROUTE_LIST) $(ECO_ROUTE_LIST).previous; \
	  rm -f $(ECO_MARKER_NETS) $(ECO_MARKER_BOXES); \
	  $(ORFS) DMMU_ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_route_$(ECO_ROUND)_$$attempt run || exit 1; \
	  test -e $(ECO_MARKER_BOXES) || { echo "eco-route: attempt $$attempt wrote no marker list"; exit 1; }; \
	  openroad -python -no_init -no_splash -exit $(FLOW_DIR)/eco_merge.py $(ECO_BASE) \
	    $(FLOW_OUT)/5_4_eco_routed.def $(ECO_ROUTE_LIST) $(ECO_BASE).new || exit 1; \
	  mv $(ECO_BASE).new $(ECO_BASE); \
	  sort -u $(ECO_ROUTED_LIST) $(ECO_ROUTE_LIST) -o $(ECO_ROUTED_LIST); \
	  echo "eco-route: round $(ECO_ROUND) attempt $$attempt routed $$(wc -l < $(ECO_ROUTE_LIST)) nets and left $$(wc -l < $(ECO_MARKER_BOXES)) markers" \
	    | tee -a $(FLOW_REPORT)/eco.txt; \
	  if [ ! -s $(ECO_MARKER_BOXES) ]; then break; fi; \
	  cp $(ECO_MARKER_NETS) $(ECO_ATTEMPT_NETS); \
	  : > $(ECO_ATTEMPT_CELLS); \
	  cp $(ECO_MARKER_BOXES) $(ECO_AREAS); \
	done
	if [ -s $(ECO_MARKER_BOXES) ]; then \
	  echo "eco-route: round $(ECO_ROUND) keeps $$(wc -l < $(ECO_MARKER_BOXES)) router markers after $(ECO_ROUTE_ATTEMPTS) attempts" \
	    | tee -a $(FLOW_REPORT)/eco.txt; \
	fi
	mv $(ECO_BASE) $(FLOW_OUT)/5_4_eco_merged.odb
	DMMU_ECO_CHECK_DB=$(FLOW_OUT)/5_4_eco_merged.odb DMMU_ECO_ROUTE=$(ECO_ROUTED_LIST) \
	  DMMU_ECO_CHECK_REPORT=$(FLOW_REPORT)/5_eco_check_$(ECO_ROUND).rpt \
	  DMMU_ECO_CHECK_NETS=$(ECO_CHECK_NETS) DMMU_ECO_CHECK_BOXES=$(ECO_CHECK_BOXES) \
	  $(OPENROAD_RUN) $(FLOW_DIR)/eco_check.tcl > $(ECO_CHECK_LOG) 2>&1 || { tail -5 $(ECO_CHECK_LOG); exit 1; }
	grep "^eco_check:" $(ECO_CHECK_LOG)
	echo "corner-spacing markers that name a routed net: $$(wc -l < $(ECO_CHECK_BOXES))" >> $(FLOW_REPORT)/eco.txt
	$(ORFS) RUN_SCRIPT=$(FLOW_DIR)/eco_read.tcl RUN_LOG_NAME_STEM=5_6_eco_read_$(ECO_ROUND) run

$(FLOW_KEYS)/final.done: $(FLOW_KEYS)/final.key
	$(ORFS) do-finish do-gds
	touch $@

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------
PLACED_ODB := $(FLOW_OUT)/3_place.odb

# The placed design and the flow's settings against the floorplan and scan targets
FLOOR_CHECK = DMMU_ODB=$(PLACED_ODB) DMMU_FLOORPLAN_ODB=$(FLOW_OUT)/2_floorplan.odb \
                DMMU_CONFIG=$(FLOW_DIR)/config.mk DMMU_PIN_ORDER=$(FLOW_DIR)/pin_order.txt \
                $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Placed timing at the slow corner, from the committed functional constraints
place-timing:
	DMMU_ODB=$(PLACED_ODB) DMMU_REPORT=$(FLOW_REPORT)/3_place_timing.rpt \
	  $(ORFS) RUN_SCRIPT=$(FLOW_DIR)/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing run

check-floorplan:
	$(FLOOR_CHECK)

# Scan shift through every chain of a netlist written from a database, and
# control outputs known after reset in the synthesized netlist (four-state)
.PHONY: scan-flush scan-flush-final reset-x
SIM_WORK := $(FLOW_WORK)/sim

scan_flush = DMMU_ODB=$(1) DMMU_CHAINS=$(2) \
               DMMU_SIM_DIR=$(SIM_WORK)/scan_flush_$(basename $(notdir $(1))) scripts/scan_flush.sh

scan-flush: place
	$(call scan_flush,$(PLACED_ODB),$(FLOW_OUT)/scan_chains.txt)

# Chains restitched after the clock tree have a listing of their own
scan-flush-final: final
	$(call scan_flush,$(FLOW_OUT)/6_final.odb,$$(ls $(FLOW_OUT)/scan_chains_cts.txt 2>/dev/null || echo $(FLOW_OUT)/scan_chains.txt))

reset-x: synth
	DMMU_NETLIST=$(FLOW_OUT)/1_2_yosys.v DMMU_SIM_DIR=$(SIM_WORK)/reset_x scripts/reset_x.sh

# The Vt mix of the final database, or of VT_MIX_ODB
.PHONY: vt-mix clock-check check-faults
VT_MIX_ODB ?= $(FLOW_OUT)/6_final.odb

vt-mix:
	DMMU_ODB=$(VT_MIX_ODB) $(OPENROAD_RUN) scripts/check_vt_mix.tcl

# Clock skew and macro clock offsets, one corner per session: ORFS's run
# target loads only the corner that CORNERS names. The final database is
# read with its extracted SPEF; another CLOCK_ODB takes the placement
# estimate unless CLOCK_SPEF names one.
CHECK_WORK    := $(abspath build/checks)
CLOCK_ODB     ?= $(FLOW_OUT)/6_final.odb
CLOCK_SPEF    ?= $(if $(filter %/6_final.odb,$(CLOCK_ODB)),$(FLOW_OUT)/6_final.spef)
CLOCK_CORNERS ?= slow fast

clock-check:
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  DMMU_ODB=$(CLOCK_ODB) DMMU_SPEF=$(CLOCK_SPEF) \
	    $(ORFS) WORK_HOME=$(CHECK_WORK) CORNERS=$$corner RUN_SCRIPT=$(abspath scripts/check_clock_tree.tcl) \
	    RUN_LOG_NAME_STEM=clock_check_$$corner run || status=1; \
	done; \
	exit $$status

# The registers at both ends of the clock arrivals and their clock paths,
# one corner per session (scripts/clock_ends.tcl)
.PHONY: clock-ends
clock-ends:
	@mkdir -p $(CHECK_WORK)
	for corner in $(CLOCK_CORNERS); do \
	  DMMU_ODB=$(CLOCK_ODB) DMMU_SPEF=$(CLOCK_SPEF) DMMU_REPORT=$(CHECK_WORK)/clock_ends_$$corner.txt \
	    $(ORFS) WORK_HOME=$(CHECK_WORK) CORNERS=$$corner RUN_SCRIPT=$(abspath scripts/clock_ends.tcl) \
	    RUN_LOG_NAME_STEM=clock_ends_$$corner run || exit 1; \
	done

# Clock arrivals at the port registers by clock-gate family, one corner per
# session (scripts/port_clocks.tcl). A database other than the final one is
# read with the placement estimate, or with DMMU_PARASITICS=global_routing.
.PHONY: port-clocks
port-clocks:
	@mkdir -p $(CHECK_WORK)
	for corner in $(CLOCK_CORNERS); do \
	  DMMU_ODB=$(CLOCK_ODB) DMMU_SPEF=$(CLOCK_SPEF) DMMU_REPORT=$(CHECK_WORK)/port_clocks_$$corner.txt \
	    $(ORFS) WORK_HOME=$(CHECK_WORK) CORNERS=$$corner RUN_SCRIPT=$(abspath scripts/port_clocks.tcl) \
	    RUN_LOG_NAME_STEM=port_clocks_$$corner run || exit 1; \
	done

# Worst setup and hold paths in each mode at each corner, one session each.
# The final database is read with its extracted SPEF.
PATHS_ODB     ?= $(FLOW_OUT)/6_final.odb
PATHS_SPEF    ?= $(if $(filter %/6_final.odb,$(PATHS_ODB)),$(FLOW_OUT)/6_final.spef)
PATHS_WORK    := $(CHECK_WORK)/paths
PATHS_MODES   ?= func bist shift
PATHS_CORNERS ?= slow fast

.PHONY: timing-paths
timing-paths:
	@mkdir -p $(PATHS_WORK)
	for mode in $(PATHS_MODES); do \
	  for corner in $(PATHS_CORNERS); do \
	    DMMU_ODB=$(PATHS_ODB) DMMU_SPEF=$(PATHS_SPEF) DMMU_MODE_SDC=$(abspath constraints)/dmmu_$$mode.sdc \
	      DMMU_REPORT=$(PATHS_WORK)/$${mode}_$$corner.rpt \
	      $(ORFS) WORK_HOME=$(PATHS_WORK)/work CORNERS=$$corner RUN_SCRIPT=$(abspath scripts/report_paths.tcl) \
	      RUN_LOG_NAME_STEM=paths_$${mode}_$$corner run || exit 1; \
	  done; \
	done

# Clock offset, setup and hold slack and hold cells at each SRAM's inputs,
# one corner per session (scripts/macro_inputs.tcl)
MACRO_ODB  ?= $(FLOW_OUT)/6_final.odb
MACRO_SPEF ?= $(if $(filter %/6_final.odb,$(MACRO_ODB)),$(FLOW_OUT)/6_final.spef)

.PHONY: macro-inputs
macro-inputs:
	@mkdir -p $(CHECK_WORK)
	for corner in slow fast; do \
	  DMMU_ODB=$(MACRO_ODB) DMMU_SPEF=$(MACRO_SPEF) DMMU_SDC=$(abspath constraints)/dmmu_func.sdc \
	    DMMU_REPORT=$(CHECK_WORK)/macro_inputs_$$corner.txt \
	    $(ORFS) WORK_HOME=$(CHECK_WORK)/macro_inputs CORNERS=$$corner RUN_SCRIPT=$(abspath scripts/macro_inputs.tcl) \
	    RUN_LOG_NAME_STEM=macro_inputs_$$corner run || exit 1; \
	done

# Picture of the routed GDS, for the run records
.PHONY: picture
picture:
	@mkdir -p $(CHECK_WORK)
	klayout -zz -r scripts/gds_picture.py -rd gds=$(FLOW_OUT)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(CHECK_WORK)/layout_final.png -rd width=800

# ----------------------------------------------------------------------------
# Each project check on a doctored copy of a database
# ----------------------------------------------------------------------------
# Passes only when every check ends in CHECK FAIL with the item that its
# fault breaks among the failures. The clock fault needs the tree database.
FAULT_WORK := $(CHECK_WORK)/faults
FLOW_CHECK  = $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk

fault_seen = if grep -q '^CHECK FAIL' $(1) && grep -q '^FAIL $(2)' $(1); then \
               echo "fault seen: $(3)"; \
             else \
               echo "fault missed: $(3), see $(1)"; exit 1; \
             fi

check-faults:
	@mkdir -p $(FAULT_WORK)
	DMMU_ODB=$(PLACED_ODB) DMMU_FAULT_ODB=$(FAULT_WORK)/vt_mix.odb $(OPENROAD_RUN) scripts/fault_vt_mix.tcl
	$(FLOW_CHECK) vt-mix VT_MIX_ODB=$(FAULT_WORK)/vt_mix.odb > $(FAULT_WORK)/vt_mix.log 2>&1 || true
	@$(call fault_seen,$(FAULT_WORK)/vt_mix.log,SLVT share,RVT cells swapped to SLVT)

	DMMU_ODB=$(PLACED_ODB) DMMU_FAULT_ODB=$(FAULT_WORK)/floorplan.odb $(OPENROAD_RUN) scripts/fault_floorplan.tcl
	$(FLOW_CHECK) check-floorplan PLACED_ODB=$(FAULT_WORK)/floorplan.odb > $(FAULT_WORK)/floorplan.log 2>&1 || true
	@$(call fault_seen,$(FAULT_WORK)/floorplan.log,east edge,a west pin moved to the east edge)

	DMMU_ODB=$(PLACED_ODB) DMMU_FAULT_ODB=$(FAULT_WORK)/supply.odb $(OPENROAD_RUN) scripts/fault_supply.tcl
	$(FLOW_CHECK) check-floorplan PLACED_ODB=$(FAULT_WORK)/supply.odb > $(FAULT_WORK)/supply.log 2>&1 || true
	@$(call fault_seen,$(FAULT_WORK)/supply.log,cell supplies,a cell's VDD pin left without a net or a rule)

	DMMU_ODB=$(FLOW_OUT)/4_cts.odb DMMU_FAULT_ODB=$(FAULT_WORK)/clock_tree.odb $(OPENROAD_RUN) scripts/fault_clock_tree.tcl
	$(FLOW_CHECK) clock-check CLOCK_ODB=$(FAULT_WORK)/clock_tree.odb CLOCK_SPEF= CLOCK_CORNERS=slow \
	  > $(FAULT_WORK)/clock_tree.log 2>&1 || true
	@$(call fault_seen,$(FAULT_WORK)/clock_tree.log,macro clock *u_pipe0,DTLB macros of pipe 0 on a bitmap clock net)

# The ECO merge on small cases of ASAP7 cells: it takes the routed nets'
# wires, patches and generated vias from the scratch DEF, keeps the held
# net's wire, and stops on a net that a design lacks or that the scratch
# route left without wires. The repaired design is made a database first,
# as in the stage. The ECO check takes two M3 corners 14 nm apart (the
# rule asks for 20) when one of the nets is on the route list, and only then.
ECO_CASES    := tests/cases/eco
ECO_CASE_LEF := $(FLOW_HOME)/platforms/asap7/lef
ECO_CASE_ODB := $(FAULT_WORK)/eco_repaired.odb

eco_case_tcl = printf 'read_lef $(ECO_CASE_LEF)/asap7_tech_1x_201209.lef\nread_lef $(ECO_CASE_LEF)/asap7sc7p5t_28_R_1x_220121a.lef\n$(1)\n' \
                 > $(FAULT_WORK)/eco_case.tcl && $(OPENROAD_RUN) $(FAULT_WORK)/eco_case.tcl > $(FAULT_WORK)/eco_case.log 2>&1
eco_merge_case = openroad -python -no_init -no_splash -exit $(FLOW_DIR)/eco_merge.py $(ECO_CASE_ODB) $(ECO_CASES)/routed.def \
                   $(ECO_CASES)/$(1) $(FAULT_WORK)/eco_$(basename $(1)).odb > $(FAULT_WORK)/eco_$(basename $(1)).log 2>&1
eco_check_case = DMMU_ECO_CHECK_DB=$(FAULT_WORK)/eco_corner.odb DMMU_ECO_ROUTE=$(ECO_CASES)/corner_$(1).txt \
                   DMMU_ECO_CHECK_REPORT=$(FAULT_WORK)/eco_corner_$(1).rpt \
                   DMMU_ECO_CHECK_NETS=$(FAULT_WORK)/eco_corner_$(1)_nets.txt \
                   DMMU_ECO_CHECK_BOXES=$(FAULT_WORK)/eco_corner_$(1)_boxes.txt \
                   $(OPENROAD_RUN) $(FLOW_DIR)/eco_check.tcl > $(FAULT_WORK)/eco_corner_$(1).log 2>&1

.PHONY: eco-faults
eco-faults:
	@mkdir -p $(FAULT_WORK)
	$(call eco_case_tcl,read_def $(ECO_CASES)/repaired.def\nwrite_db $(ECO_CASE_ODB))
	$(call eco_merge_case,nets.txt)
	$(call eco_case_tcl,read_db $(FAULT_WORK)/eco_nets.odb\nwrite_def $(FAULT_WORK)/eco_nets.def)
	grep -q 'ROUTED M2 ( 7000 7000 ) ( 8000 \* )' $(FAULT_WORK)/eco_nets.def
	grep -q 'ROUTED M2 ( 5000 5000 ) ( 6000 \* ) via_b' $(FAULT_WORK)/eco_nets.def
	grep -q 'NEW M2 ( 5000 5000 ) RECT ( -40 -9 0 9 )' $(FAULT_WORK)/eco_nets.def
	grep -q 'via_b + RECT' $(FAULT_WORK)/eco_nets.def
	grep -q 'ROUTED M2 ( 1000 1000 ) ( 3000 \* )' $(FAULT_WORK)/eco_nets.def
	grep -q 'NEW M2 ( 1000 1000 ) RECT ( -40 -9 0 9 )' $(FAULT_WORK)/eco_nets.def
	@echo "eco merge case passed: routed nets, patch and via taken, held net kept"
	@if $(call eco_merge_case,nets_missing.txt); then echo "fault missed: a routed net missing"; exit 1; fi
	@grep -q 'net missing is missing from a design' $(FAULT_WORK)/eco_nets_missing.log
	@echo "fault seen: a net to merge missing from the designs"
	@if $(call eco_merge_case,nets_unrouted.txt); then echo "fault missed: a net left unrouted"; exit 1; fi
	@grep -q 'net unrouted has no routing in the scratch design' $(FAULT_WORK)/eco_nets_unrouted.log
	@echo "fault seen: a net left unrouted by the scratch route"
	$(call eco_case_tcl,read_def $(ECO_CASES)/corner.def\nwrite_db $(FAULT_WORK)/eco_corner.odb)
	$(call eco_check_case,routed)
	grep -qx 'M3 1.0180 2.0000 1.0280 2.0100' $(FAULT_WORK)/eco_corner_routed_boxes.txt
	grep -qx 'held' $(FAULT_WORK)/eco_corner_routed_nets.txt
	@echo "fault seen: corners 14 nm apart between a routed net and a held net"
	$(call eco_check_case,apart)
	test ! -s $(FAULT_WORK)/eco_corner_apart_boxes.txt
	@echo "eco check case passed: the same corners left alone when no routed net is there"

endif
