# ============================================================================
# grt_layers.tcl  Global-route capacity by layer (PRE_GLOBAL_ROUTE_TCL)
# ============================================================================

# Detailed route R1 (global route G1, with the platform's 0.25 on every layer)
# left most of its markers on M2 and M3, where the pins and the cells' own
# wires crowd the tracks. Less capacity there, and more on M4 to M7, moves the
# long connections up before the detailed router sees them. In the trial
# global route of run R1 these values cut M2 demand by 23% and M3 demand by
# 16%, with no overflow.
#
# They are set here, not in FASTROUTE_TCL, because the placer reads that file
# and would inflate cells to match.

set dmmu_layer_adjustments {
  M2 0.45
  M3 0.35
  M4 0.15
  M5 0.15
  M6 0.10
  M7 0.10
}

proc dmmu_set_layer_adjustments {adjustments} {
  dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

dmmu_set_layer_adjustments $dmmu_layer_adjustments
