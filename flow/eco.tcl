# ============================================================================
# eco.tcl  Timing and slew repair on the routed block
# ============================================================================

# Run through ORFS's 'run' target, once for each round of the stage.
# DMMU_ECO_FROM names the routed database in the results folder (the first
# round reads 5_3_fillcell.odb, later rounds the previous round's
# 5_route.odb) and DMMU_ECO_ROUND the round. The script repairs what misses
# against parasitics extracted from the route (slew and capacitance, setup,
# hold), legalizes the new and resized cells alone and removes the wires of
# every net they touch. It writes the touched nets' names to
# 5_4_eco_nets.txt and the repaired design to 5_4_eco_repaired.odb and .def,
# for the scratch route. With nothing to repair it writes 5_route.odb, which
# the final stage reads, and the nets file is empty.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DMMU_ECO_FROM) 5_1_grt.sdc
source $::env(DMMU_FLOW)/setup.tcl
source $::env(DMMU_FLOW)/eco_common.tcl

set_propagated_clock [all_clocks]

# ORFS's stage scripts each set the flow's cells aside; a 'run' session does
# not. Without this, the repairs of runs E5 and E6 took HB1xp67 hold cells as
# repeaters, and one such repeater on a 16 fF net cost E6 120 ps of setup.
set_dont_use $::env(DONT_USE_CELLS)

set round $::env(DMMU_ECO_ROUND)
set eco_report [open [flow_report_file eco.txt] [expr {$round == 1 ? "w" : "a"}]]
puts $eco_report "round $round, from $::env(DMMU_ECO_FROM)"

# Rebuffering asks the global router for the pins' grid positions. With no
# global route loaded, the first setup repair on route R8 crashed there
# (run E12). The incremental global route loads the database's guides, with
# the flow's layers and adjustments, and ends after the legalization below.
# The fillers go first, and the parasitics are set up after both: an edit of
# the database between the estimate and the repair stopped round 2 of E12
# with EST-0104 (inconsistent parasitics state).
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(DMMU_FLOW)/grt_layers.tcl
global_route -start_incremental -allow_congestion

# The resizer estimates the nets that its repairs change from the placement
# source. Without a source it took wire load models (EST-0027 in every round
# of run S6), so a new net looked free of wire until it was routed, and
# setup fell from +12.6 to -82.1 ps over round 1. The extracted parasitics,
# read after the estimate, stand on every net that the repair leaves alone.
estimate_parasitics -placement
time_routed_design
log_figures "routed"

# ----------------------------------------------------------------------------
# Cells as routed: name -> master and location
# ----------------------------------------------------------------------------
proc cell_states {} {
  set states [dict create]
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Nets as routed: name -> their pins. The repair can change a net without
# changing a cell on it (a removed buffer joins two nets), and in the second
# ECO round on R6 a net kept its pins but lost its wire (run E11).
proc net_pins {} {
  set pins [dict create]
  foreach net [[flow_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set before [cell_states]
set nets_before [net_pins]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only what misses, or meets by less than the margin, is repaired, so a
# round on a route with that margin changes nothing. Slew first, since its
# buffers change the loads that setup and hold see. The repairs keep
# margins for the new wires, whose routes are not known when the cells go
# in: on run E5, a repair to the limits left hold at -2.3 ps and two pins
# 6 to 8 ps over the slew limit once the new nets were routed. The setup
# margin also covers the gap between this stage's extraction and
# sign-off's: on run S10 the reset port's path to u_ret1.cld_ready met by
# 4.7 ps here and missed by 0.7 ps in sign-off, whose clock arrival at the
# port budget's reference register was 5.4 ps later. The hold cells are
# freed for the hold repair alone.
set setup_margin 10
set hold_margin 5
set design_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$design_misses > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$setup_slack < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
if {$hold_slack < $hold_margin} {
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
}

# repair_timing -hold can stop short of the margin on a few endpoints
# (RSZ-0064). On run S16 it left the input path from l2_fill_data[76] to
# u_l2_port.c_fill_data[76] at -0.1 ps in all three rounds, with 421 ps of
# setup slack at FF, and sign-off found it 0.16 ps short at FF. Each
# register data pin still under the margin gets one hold cell in front of
# it, where its setup slack is 200 ps or more: on that endpoint of S16 the
# cell added 78 ps at FF, and it is slower at SS. The next round adds
# another if one is not enough.
set hold_cell          HB1xp67_ASAP7_75t_R
set hold_cell_setup_ps 200

# Register data pins whose hold slack is under the margin, with their setup
# slack
proc short_hold_pins {margin} {
  set pins [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    dict set pins [get_full_name $pin] [get_property $pin slack_max]
  }
  return $pins
}

proc delay_short_hold_pins {margin cell setup_ps} {
  # Each corner's Liberty holds the cell, and insert_buffer takes one of them.
  unset_dont_use [get_lib_cells $cell]
  set master [lindex [get_lib_cells $cell] 0]
  set microns [[flow_block] getDbUnitsPerMicron]
  set serial 0
  dict for {name setup} [short_hold_pins $margin] {
    if {$setup < $setup_ps} {
      puts "eco: hold pin $name left short, setup slack [format %.1f $setup] ps"
      continue
    }
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell $master -load_pins $pin \
      -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
      -buffer_name eco_hold_$::env(DMMU_ECO_ROUND)_$serial -net_name eco_hold_net_$::env(DMMU_ECO_ROUND)_$serial
    puts "eco: hold cell $cell before $name"
    incr serial
  }
}

# A failure of this step is written to the stage's report, and the round
# goes on with what the repair left.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  if {[catch {delay_short_hold_pins $hold_margin $hold_cell $hold_cell_setup_ps} message]} {
    puts $eco_report "hold cells for the endpoints left short: failed: $message"
  }
}

# ----------------------------------------------------------------------------
# Legalize only what the repair added or changed
# ----------------------------------------------------------------------------
# Cells that kept their master and place are locked, so detailed placement
# moves only new and resized cells into the free sites near them.
set changed {}
foreach inst [[flow_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [[flow_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental -allow_congestion

# Every net on a new, resized or moved cell loses its wires and is routed
# again. Only standard cells can change: macros, taps and end caps, which
# the cell states leave out, keep their nets' wires (run E5 first touched
# the 4,327 nets of every macro pin).
set touched [dict create]
set nets_after [net_pins]
set moved_cells {}
foreach inst [[flow_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend moved_cells $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Every other net whose pins changed, or that has two pins or more and no
# wire, is routed again too.
set changed_nets 0
set lost_wires 0
foreach net [[flow_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $touched $name]} {
    continue
  }
  set pin_count [llength [dict get $nets_after $name]]
  set changed_pins [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {$changed_pins && $pin_count < 2} {
    # Nothing to route: a wire left on it would be dangling metal.
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: net $name keeps $pin_count pins and no wire"
  } elseif {$changed_pins} {
    incr changed_nets
    puts "eco: net $name changed its pins without a changed cell"
    dict set touched $name $net
  } elseif {[$net getWire] eq "NULL" && $pin_count > 1} {
    incr lost_wires
    puts "eco: net $name has lost its wire"
    dict set touched $name $net
  }
}
puts $eco_report "nets with changed pins and no changed cell: $changed_nets, nets without a wire: $lost_wires"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $eco_report "cells added or changed: [llength $changed], nets rerouted: [dict size $touched]"

# ----------------------------------------------------------------------------
# Hand the touched nets to the scratch route, or write the route as it stands
# ----------------------------------------------------------------------------
# The touched nets are routed on a scratch copy in which every other net is
# fixed metal (eco_scratch.py, eco_route.tcl), and eco_merge.py and
# eco_read.tcl bring their wires back into this design. Fillers go in first,
# so that the merged design needs no supply connection of its own: the DEF
# carries each filler's supply pins. The repaired design is written as a
# database, for the scratch copy, and as DEF, for the merge. The scratch
# route makes its own guides: after a first round the database comes from
# DEF and holds none, and an incremental global route here gave guides to
# only 347 of the 362 touched nets (trial on E4's merged design).
if {![llength [[flow_block] getGlobalConnects]]} {
  error "eco: the database holds no global connection rules, so the fillers would get no supply"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set nets_out [open [file join $::env(RESULTS_DIR) 5_4_eco_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
  puts $nets_out $name
}
close $nets_out

# The new, resized and moved cells, whose neighbours' wires the scratch copy
# also frees (eco_scratch.py)
set cells_out [open [file join $::env(RESULTS_DIR) 5_4_eco_cells.txt] w]
foreach name [lsort $moved_cells] {
  puts $cells_out $name
}
close $cells_out

if {[dict size $touched]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
} else {
  puts $eco_report "no cell changed: the route stands as it was"
  puts "eco: no cell changed, no routing"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
close $eco_report
