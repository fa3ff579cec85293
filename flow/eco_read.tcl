# ============================================================================
# eco_read.tcl  The merged ECO design back into a database
# ============================================================================

# Run through ORFS's 'run' target. Reads 5_4_eco_merged.def, which
# eco_merge.py writes (the repaired design with the touched nets' wires from
# the scratch route), checks placement and antennas, times the routed block
# with parasitics extracted from its wires and writes 5_route.odb, which the
# final stage reads.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DMMU_FLOW)/setup.tcl
source $::env(DMMU_FLOW)/eco_common.tcl

# The merged DEF over the libraries, constraints and settings that ORFS's
# load_design would read with a database.
proc load_merged_design {def_file sdc_file} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_physical_design $def_file
  read_sdc $::env(RESULTS_DIR)/$sdc_file
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(LAYER_PARASITICS_FILE)
}

load_merged_design 5_4_eco_merged.def 5_1_grt.sdc
set_propagated_clock [all_clocks]
puts "eco_read: [copy_global_connections 5_4_eco_repaired.odb] global connection rules copied"

set eco_report [open [flow_report_file eco.txt] a]

check_placement
check_antennas -report_file [flow_report_file eco_antennas.log]
if {![design_is_routed]} {
  error "eco_read: the merged design has unrouted nets"
}

time_routed_design
log_figures "after repair"
close $eco_report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
