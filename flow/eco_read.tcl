# ============================================================================
# eco_read.tcl  The merged ECO design back into a database
# ============================================================================

# Run through ORFS's 'run' target. Reads 5_4_eco_merged.odb, which
# eco_merge.py writes (the repaired design with the touched nets' wires from
# the scratch route), checks placement and antennas, times the routed block
# with parasitics extracted from its wires and writes 5_route.odb, which the
# final stage reads.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DMMU_FLOW)/setup.tcl
source $::env(DMMU_FLOW)/eco_common.tcl

load_design 5_4_eco_merged.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set eco_report [open [flow_report_file eco.txt] a]

check_placement
check_antennas -report_file [flow_report_file eco_antennas.log]
if {![design_is_routed]} {
  error "eco_read: the merged design has unrouted nets"
}

# Written before the extraction, which strips the router's patches
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

extract_route
time_routed_design
log_figures "after repair"
close $eco_report
