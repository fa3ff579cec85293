# ============================================================================
# eco_extract.tcl  Parasitics of an ECO round's routed database
# ============================================================================

# Run through ORFS's 'run' target before each round's eco.tcl, on the
# database that DMMU_ECO_FROM names. Writes 5_eco.spef, which eco.tcl reads.
# The extraction strips the router's patches from the session's wires, so it
# runs here, in a session that writes no database (eco_common.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DMMU_ECO_FROM) 5_1_grt.sdc
source $::env(DMMU_FLOW)/setup.tcl
source $::env(DMMU_FLOW)/eco_common.tcl

file delete -force [file join $::env(RESULTS_DIR) 5_eco.spef]
extract_route
