# ============================================================================
# clock_ends.tcl  Registers at the ends of the clock arrivals
# ============================================================================

# Run through ORFS's 'run' target with CORNERS set to one corner, as the
# clock check is. DMMU_ODB names the database, DMMU_SPEF its extracted
# parasitics, DMMU_SDC the functional constraints and DMMU_REPORT the
# report. Arrivals are taken as the clock check takes them.

set clock_name clk
set end_count 20

proc mean {values} {
  return [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc clock_arrival {pin} {
  set arrivals {}
  foreach side {min max} {
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no $side clock arrival at [get_full_name $pin] ('$arrival')"
    }
    lappend arrivals $arrival
  }
  return [mean $arrivals]
}

proc required_file {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    error "$variable does not name a file"
  }
  return $::env($variable)
}

# Location of an instance in um. The database objects are taken from the
# timing objects, since hierarchical names hold escaped brackets.
proc location {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [format "%.1f, %.1f" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# Spread of a net's pins in um, x by y
proc net_spread {net} {
  set xs {}
  set ys {}
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [format "%.1f x %.1f" \
            [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}] \
            [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]]
}

# The clock path of a register from the port down: each driver with its
# arrival, its net's fanout and spread, and the slowest rising slew
# (late) at the net's loads.
proc clock_path {pin} {
  set stages {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
      break
    }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set worst_slew 0.0
    foreach load $loads {
      set worst_slew [expr {max($worst_slew, [get_property $load slew_max_rise])}]
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    lappend stages [format "  %-48s %-22s at %-13s %6.1f ps  fanout %3d  spread %-13s  load slew %5.1f ps" \
                      $name [get_property $cell ref_name] [location $cell] [clock_arrival $driver] \
                      [llength $loads] [net_spread $net] $worst_slew]
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    set pin [lindex $inputs 0]
    foreach input $inputs {
      if {[get_property $input is_clock]} {
        set pin $input
        break
      }
    }
  }
  return [lreverse $stages]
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
read_spef [required_file DMMU_SPEF]

# ----------------------------------------------------------------------------
# Register clock pins by arrival
# ----------------------------------------------------------------------------
set rows {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {[$master isBlock]} {
    continue
  }
  lappend rows [list [clock_arrival $pin] [get_full_name $pin]]
}
if {[llength $rows] < 2 * $end_count} {
  error "only [llength $rows] register clock pins"
}
set rows [lsort -real -index 0 $rows]

set report [open $::env(DMMU_REPORT) w]
puts $report "corner $timing_corner, [llength $rows] register clock pins, rising arrivals midway between early and late"

puts $report "\nArrivals in 5 ps bins"
set bins [dict create]
foreach row $rows {
  dict incr bins [expr {int([lindex $row 0] / 5.0) * 5}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts $report [format "  %5d ps  %6d" $bin [dict get $bins $bin]]
}

puts $report "\nLatest $end_count"
foreach row [lreverse [lrange $rows end-[expr {$end_count - 1}] end]] {
  puts $report [format "  %6.1f ps  %s" {*}$row]
}
puts $report "\nEarliest $end_count"
foreach row [lrange $rows 0 [expr {$end_count - 1}]] {
  puts $report [format "  %6.1f ps  %s" {*}$row]
}

# ----------------------------------------------------------------------------
# Clock paths of the two ends
# ----------------------------------------------------------------------------
foreach {label row} [list latest [lindex $rows end] earliest [lindex $rows 0]] {
  lassign $row arrival name
  puts $report [format "\nClock path of the %s register, %s (%.1f ps)" $label $name $arrival]
  foreach stage [clock_path [get_pins $name]] {
    puts $report $stage
  }
}
close $report

} message]} {
  puts "clock_ends: could not run: $message"
  exit 1
}
