# ============================================================================
# port_clocks.tcl  Clock arrivals at the port registers, by family
# ============================================================================

# A report, not a check. Run through ORFS's 'run' target with CORNERS set to
# one corner, as the clock check is. DMMU_ODB names the database, DMMU_SPEF
# its extracted parasitics, DMMU_SDC the functional constraints and
# DMMU_REPORT the report. Without a SPEF the parasitics are estimated from
# placement, or from global routing when DMMU_PARASITICS is global_routing.
#
# Port registers are those that capture from an input port and those that
# launch to an output port. Each register's arrival is its late rising
# clock arrival, and its offset is taken from the mean over every register
# clock pin but the macros', as the sign-off's clock rule reads them
# ('signoff help timing': within 5% of the period of the mean). A family is
# the registers behind one clock gate, or behind no gate.

set clock_name clk
set offset_limit_ps 62.5
set family_rows 25

proc required_file {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    error "$variable does not name a file"
  }
  return $::env($variable)
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no late clock arrival at [get_full_name $pin] ('$arrival')"
  }
  return $arrival
}

proc is_macro {cell} {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  return [$master isBlock]
}

# The clock gate nearest the register on its clock path, or "ungated"
proc clock_gate_of {pin} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
      return "ungated"
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  }
  error "clock path of [get_full_name $pin] deeper than 40 stages"
}

# Instances at the ends of port paths, by the timer's own traversal; the
# registers among them are those with a clock arrival
proc port_register_cells {} {
  set cells [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    lappend inputs $port
  }
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell]} {
      dict set cells [get_full_name $cell] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell]} {
      dict set cells [get_full_name $cell] 1
    }
  }
  return $cells
}

if {[catch {

set timing_corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
if {[llength $timing_corner] != 1} {
  error "CORNERS must name one corner, not '$timing_corner'"
}
source [file join $::env(SCRIPTS_DIR) util.tcl]
source [file join $::env(SCRIPTS_DIR) read_liberty.tcl]
read_db [required_file DMMU_ODB]
set ::clock_tree_built 1
read_sdc [required_file DMMU_SDC]
set_propagated_clock [all_clocks]
source [required_file LAYER_PARASITICS_FILE]
if {[info exists ::env(DMMU_SPEF)] && $::env(DMMU_SPEF) ne ""} {
  read_spef [required_file DMMU_SPEF]
  set parasitics "extracted, [file tail $::env(DMMU_SPEF)]"
} else {
  set estimate [expr {[info exists ::env(DMMU_PARASITICS)] ? $::env(DMMU_PARASITICS) : "placement"}]
  if {$estimate ni {placement global_routing}} {
    error "DMMU_PARASITICS is '$estimate', not placement or global_routing"
  }
  estimate_parasitics -$estimate
  set parasitics "estimated from $estimate"
}

# ----------------------------------------------------------------------------
# Arrivals and the mean
# ----------------------------------------------------------------------------
set arrivals [dict create]
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[is_macro $cell]} {
    continue
  }
  dict set arrivals [get_full_name $cell] [list [late_arrival $pin] $pin]
}
if {[dict size $arrivals] < 2} {
  error "only [dict size $arrivals] register clock pins"
}
set total 0.0
dict for {name row} $arrivals {
  set total [expr {$total + [lindex $row 0]}]
}
set mean [expr {$total / [dict size $arrivals]}]

# ----------------------------------------------------------------------------
# Port registers by family
# ----------------------------------------------------------------------------
set ports {}
foreach name [dict keys [port_register_cells]] {
  if {[dict exists $arrivals $name]} {
    lappend ports $name
  }
}
set families [dict create]
set over 0
set worst_late 0.0
set worst_early 0.0
foreach name $ports {
  lassign [dict get $arrivals $name] arrival pin
  set offset [expr {$arrival - $mean}]
  if {abs($offset) > $offset_limit_ps} {
    incr over
  }
  set worst_late [expr {max($worst_late, $offset)}]
  set worst_early [expr {min($worst_early, $offset)}]
  dict lappend families [clock_gate_of $pin] [list $offset $name]
}

set report [open $::env(DMMU_REPORT) w]
puts $report "corner $timing_corner, parasitics: $parasitics"
puts $report [format "register clock pins %d, mean late arrival %.1f ps" [dict size $arrivals] $mean]
puts $report [format "port registers %d, offsets from %.1f to %.1f ps, %d beyond %.1f ps" \
                [llength $ports] $worst_early $worst_late $over $offset_limit_ps]

# Families by their largest offset either way
set rows {}
dict for {gate members} $families {
  set offsets [lmap member $members {lindex $member 0}]
  set late [tcl::mathfunc::max {*}$offsets]
  set early [tcl::mathfunc::min {*}$offsets]
  set beyond 0
  foreach offset $offsets {
    if {abs($offset) > $offset_limit_ps} {
      incr beyond
    }
  }
  set worst [expr {max(abs($late), abs($early))}]
  set latest [lindex [lsort -real -index 0 -decreasing $members] 0 1]
  lappend rows [list $worst $gate [llength $members] $beyond $early $late $latest]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts $report "\nFamilies by their largest offset (gate, port registers, beyond the limit, earliest and latest offset, latest register)"
foreach row [lrange $rows 0 [expr {$family_rows - 1}]] {
  lassign $row worst gate count beyond early late latest
  puts $report [format "  %-44s %5d %5d  %7.1f %7.1f ps  %s" $gate $count $beyond $early $late $latest]
}
close $report

} message]} {
  puts "port_clocks: could not run: $message"
  exit 1
}
