# ============================================================================
# ci.mk  CI's flow through global placement and its checks
# ============================================================================

# CI places globally only. ORFS's global placement (3_3_place_gp) ends with
# POST_GLOBAL_PLACE_TCL, so its database holds the stitched scan chains and
# the scan port buffers.
GLOBAL_PLACED_ODB := $(FLOW_OUT)/3_3_place_gp.odb

# Scripts that place.tcl sources. place.tcl itself enters the key through
# its setting.
FLOW_GLOBAL_PLACE_STEPS := $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/scan_ports.tcl

.PHONY: global-place ci-flow early floorcheck ci

global-place: $(FLOW_KEYS)/global_place.done

# ----------------------------------------------------------------------------
# Global placement, rerun by content like the stages of flow.mk
# ----------------------------------------------------------------------------
$(FLOW_KEYS)/global_place.key: $(FLOW_KEYS)/floorplan.done FORCE
	@$(call flow_key,place,$(FLOW_OUT)/2_floorplan.odb $(FLOW_OUT)/2_floorplan.sdc $(FLOW_LIBRARY) $(FLOW_GLOBAL_PLACE_STEPS))

$(FLOW_KEYS)/global_place.done: $(FLOW_KEYS)/global_place.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# ----------------------------------------------------------------------------
# Checks on the globally placed database
# ----------------------------------------------------------------------------
CI_EARLY      = $(SIGNOFF) --early $(GLOBAL_PLACED_ODB) --out $(BUILD)/signoff/early
CI_FLOORCHECK = $(FLOW_CHECK) check-floorplan PLACED_ODB=$(GLOBAL_PLACED_ODB)

early: global-place
	$(CI_EARLY)

floorcheck: global-place
	$(CI_FLOORCHECK)

# The checks run, and any one fails the branch. The ECO merge cases build
# their own small database from the platform's LEFs and take seconds.
ci-flow: global-place
	status=0; \
	$(FLOW_CHECK) eco-faults || status=1; \
	$(CI_FLOORCHECK) || status=1; \
	$(CI_EARLY) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Everything that CI runs, one after the other
# ----------------------------------------------------------------------------
# .ci/run starts the test and ci-flow side by side instead.
ci: test ci-flow
