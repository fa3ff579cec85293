# ============================================================================
# eco_route.tcl  Detailed route of the ECO's touched nets
# ============================================================================

# Run through ORFS's 'run' target on 5_4_eco_scratch.def, which
# eco_scratch.py writes: the touched nets have no wires, and every other net
# is special wiring that the routers take as fixed metal. A global route of
# the touched nets gives the guides, with the flow's layers and capacity
# adjustments, which a design read from DEF does not hold. Writes the
# routed scratch design as 5_4_eco_routed.def for eco_merge.py, the nets
# that the markers name to 5_4_eco_marker_nets.txt and their boxes to
# 5_4_eco_marker_boxes.txt (both empty when no marker is left). The make
# recipe merges the wires and, where markers are left, routes again the nets
# around them. The routers need no timing, so no Liberty or constraints
# are read.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DMMU_FLOW)/setup.tcl
source $::env(DMMU_FLOW)/eco_common.tcl

read_physical_design 5_4_eco_scratch.def
source $::env(FASTROUTE_TCL)
source $::env(DMMU_FLOW)/grt_layers.tcl
# Congestion that the held metal leaves is the detailed router's to settle.
global_route -allow_congestion -verbose

# The detailed router takes the settings of the flow's own route.
proc route_arguments {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  # A marker that outlives the first passes stays: in the first ECO round
  # on route R6 (run E10) one marker stood from pass 5 to pass 24. The passes
  # are capped so that the nets it names can be freed in a new attempt.
  lappend arguments -droute_end_iter $::env(DMMU_ECO_ROUTE_PASSES)
  # DETAILED_ROUTE_ARGS, ORFS's debugging setting, can cap the passes in a trial.
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set arguments $::env(DETAILED_ROUTE_ARGS)
  }
  return [concat $arguments -verbose 1]
}

set report [flow_report_file 5_eco_drc.rpt]
file delete -force $::env(RESULTS_DIR)/5_4_eco_routed.def
detailed_route -output_drc $report {*}[route_arguments]
set markers [count_markers $report]
puts "eco_route: $markers router markers left"

if {![design_is_routed]} {
  error "eco_route: the nets to route are not all routed"
}

# An attempt's wires are kept even with markers: the next attempt holds
# them and routes again only the nets at its markers.
set names [marker_nets $report]
set boxes [marker_boxes $report]
if {[llength $boxes] != $markers} {
  error "eco_route: $markers markers but [llength $boxes] boxes in $report"
}
write_lines $::env(RESULTS_DIR)/5_4_eco_marker_nets.txt $names
write_lines $::env(RESULTS_DIR)/5_4_eco_marker_boxes.txt $boxes
puts "eco_route: the markers name [llength $names] nets"
write_def $::env(RESULTS_DIR)/5_4_eco_routed.def
