# ============================================================================
# handoff.tcl  Hand-off views of the routed block, one corner
# ============================================================================

# Run through ORFS's 'run' target with CORNERS set to one corner, since with
# several corners loaded a timing model takes the slow clock-to-output at the
# fast corner too. DMMU_ODB, DMMU_SPEF, DMMU_SDC and DMMU_HANDOFF name the
# database, its parasitics, the constraints and the output folder.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "handoff.tcl writes one corner per session, not '$corner'"
}
set out $::env(DMMU_HANDOFF)
file mkdir $out

read_db $::env(DMMU_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(DMMU_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DMMU_SDC)
set_propagated_clock [all_clocks]

# The model would count the SDC's input driving cell into every arc, which
# the chip's own driver then adds again.
set_drive 0 [all_inputs]

write_timing_model -library_name dmmu_$corner $out/dmmu_$corner.lib

# ----------------------------------------------------------------------------
# Views that do not depend on the corner
# ----------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/dmmu.lef
  write_verilog $out/dmmu.v
}
