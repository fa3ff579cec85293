# ============================================================================
# eco_common.tcl  Procedures of the ECO stage's scripts
# ============================================================================

# Sourced by eco_extract.tcl, eco.tcl, eco_route.tcl, eco_check.tcl and eco_read.tcl, after
# setup.tcl. The figures of each step go to the open channel ::eco_report as
# well as to the log.

# ----------------------------------------------------------------------------
# Parasitics from the route, for each corner
# ----------------------------------------------------------------------------
# extract_parasitics strips the router's patches from every wire of the
# session's database. Run S6 and the third start of E12 wrote their ECO
# databases after it, and sign-off found 20,909 M2 minimum-area and 22,099
# V1 enclosure faults and no patch left. A session that writes a database
# therefore never extracts before it writes: eco.tcl reads the SPEF that
# eco_extract.tcl wrote in a session of its own, and eco_read.tcl extracts
# only after it has written 5_route.odb.
proc extract_route {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [file join $::env(RESULTS_DIR) 5_eco.spef]
}

proc read_route_parasitics {} {
  set spef [file join $::env(RESULTS_DIR) 5_eco.spef]
  if {![file exists $spef]} {
    error "eco: no extracted parasitics in $spef"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc log_figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set cells 0
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr cells
    }
  }
  set line [format "%-16s setup %8.1f ps  hold %8.1f ps  slew violations %d  cells %d" \
              $label $setup $hold [sta::max_slew_violation_count] $cells]
  puts "eco: $line"
  puts $::eco_report $line
  flush $::eco_report
}


# The port budgets count from the register nearest the mean clock arrival,
# which read_sdc picks from the parasitics loaded at that moment. Read
# before the extraction, with no parasitics, it picked a register whose
# arrival put the routed block's hold at -67.6 ps (run E1), where sign-off
# read -16.4 ps (run S3). So the constraints are read after the parasitics.
proc time_routed_design {} {
  read_route_parasitics
  set ::clock_tree_built 1
  read_sdc $::env(DMMU_SDC)
  free_test_pins
  set_propagated_clock [all_clocks]
}

# The libraries' abstracts and a DEF from the results folder. ORFS's
# load_design reads a database or a netlist only.
proc read_physical_design {def_file} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(RESULTS_DIR)/$def_file
}

# ----------------------------------------------------------------------------
# Router marker reports
# ----------------------------------------------------------------------------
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

# Nets that the markers name: each marker's line of sources lists
# 'net:NAME' and 'inst:NAME' items, with the names as the database holds them.
proc marker_nets {report} {
  set names [dict create]
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {![string match "srcs:*" $line]} {
      continue
    }
    foreach item [split [string range $line 5 end] " "] {
      if {[string match "net:*" $item]} {
        dict set names [string range $item 4 end] 1
      }
    }
  }
  close $channel
  return [dict keys $names]
}

# Each marker's box and layer, one line each: layer x1 y1 x2 y2 in um
proc marker_boxes {report} {
  set boxes {}
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    set pattern {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    if {[regexp $pattern $line -> x1 y1 x2 y2 layer]} {
      lappend boxes "$layer $x1 $y1 $x2 $y2"
    } elseif {[string match "*bbox*" $line]} {
      error "eco_route: marker box not understood: $line"
    }
  }
  close $channel
  return $boxes
}

proc write_lines {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}
