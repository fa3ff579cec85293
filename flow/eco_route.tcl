# ============================================================================
# eco_route.tcl  Detailed route of the ECO's touched nets
# ============================================================================

# Run through ORFS's 'run' target on 5_4_eco_scratch.def, which
# eco_scratch.py writes: the touched nets have no wires, and every other net
# is special wiring that the routers take as fixed metal. A global route of
# the touched nets gives the guides, with the flow's layers and capacity
# adjustments, which a design read from DEF does not hold. Writes the
# routed scratch design as 5_4_eco_routed.def for eco_merge.py. The routers
# need no timing, so no Liberty or constraints are read.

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
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  # DETAILED_ROUTE_ARGS, ORFS's debugging setting, can cap the passes in a trial.
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set arguments $::env(DETAILED_ROUTE_ARGS)
  }
  return [concat $arguments -verbose 1]
}

# Markers that the router leaves, from its report: each violation there
# starts with a line that names the rule.
proc count_markers {report} {
  set count 0
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

set report [flow_report_file 5_eco_drc.rpt]
detailed_route -output_drc $report {*}[route_arguments]
puts "eco_route: [count_markers $report] router markers left"

if {![design_is_routed]} {
  error "eco_route: the touched nets are not all routed"
}
write_def $::env(RESULTS_DIR)/5_4_eco_routed.def
