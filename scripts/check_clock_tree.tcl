# ============================================================================
# check_clock_tree.tcl  Clock skew and macro clock offsets, one corner
# ============================================================================

# Run through ORFS's 'run' target from the project root, with CORNERS set to
# one corner, which gives that corner's Liberty. DMMU_ODB names a database
# with a built clock tree, and DMMU_SDC the functional constraints. With
# DMMU_SPEF the parasitics are read from it; else they are estimated from
# placement, or from global routing when DMMU_PARASITICS is global_routing.
# Prints one line per item and CHECK PASS or CHECK FAIL; exits 1 on a miss.

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set clock_name clk

# No target of the specification bounds the spread over all registers. On
# ASAP7 the sign-off clocks check gives the registers on port paths a band
# about the mean of 5% of the period or 30 ps, at every corner. This check
# takes the tighter 30 ps for every register: a spread of at most 60 ps.
set register_skew_max 60.0

# The DTLB, L2 TLB and tag-cache macros are clocked early, between 80 and
# 10 ps before the registers' mean, and the bitmap macros within 40 ps of
# it, at every corner (specification, Floorplan and clocking, Clock). Each
# row: unit pattern, lowest and highest offset from the mean in ps.
set macro_windows {
  u_pipe*     -80.0 -10.0
  u_l2tlb     -80.0 -10.0
  u_tag_cache -80.0 -10.0
  u_ret*      -40.0  40.0
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set failures 0

proc check {item ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc record {item detail} {
  puts [format "%-4s %-22s %s" "" $item $detail]
}

proc required_file {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    error "$variable does not name a file"
  }
  return $::env($variable)
}

proc mean {values} {
  return [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Minimum, mean and maximum arrival, and their spread, in ps
proc spread {arrivals} {
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [format "%d pins, arrival %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
            [llength $arrivals] $low [mean $arrivals] $high [expr {$high - $low}]]
}

# The rising arrival at a clock pin in ps, midway between early and late,
# so that the derates cancel. Port budgets count from the same midpoint.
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

if {[catch {

# ----------------------------------------------------------------------------
# Corner, database, constraints, parasitics
# ----------------------------------------------------------------------------
set timing_corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
if {[llength $timing_corner] != 1} {
  error "CORNERS must name one corner, not '$timing_corner'"
}
source [file join $::env(SCRIPTS_DIR) util.tcl]
source [file join $::env(SCRIPTS_DIR) read_liberty.tcl]

read_db [required_file DMMU_ODB]
set block [ord::get_db_block]

# The constraints as read after the tree: port budgets from the built
# tree's mean, and every arrival through the tree.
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
record corner "$timing_corner, parasitics $parasitics, rising arrivals midway between early and late"

# ----------------------------------------------------------------------------
# Clock pins of registers and macros
# ----------------------------------------------------------------------------
if {![llength [get_clocks -quiet $clock_name]]} {
  error "the constraints define no clock $clock_name"
}
set clock_port [$block findBTerm $clock_name]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "no port or net $clock_name"
}
set root_net [[$clock_port getNet] getName]

set register_arrivals {}
set macro_arrivals [dict create]
set unclocked {}
set on_root 0
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  if {$master eq "NULL"} {
    error "no master for [get_full_name $cell]"
  }
  if {[get_full_name [get_nets -of_objects $pin]] eq $root_net} {
    incr on_root
  }
  if {[catch {clock_arrival $pin} arrival]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[$master isBlock]} {
    dict set macro_arrivals [get_full_name $cell] $arrival
  } else {
    lappend register_arrivals $arrival
  }
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}

check "clock tree" [expr {$on_root == 0}] "$on_root register or macro clock pins on the port's net $root_net"
check "clock arrivals" [expr {[llength $unclocked] == 0}] \
  "[llength $unclocked] clock pins without an arrival [lrange $unclocked 0 3]"
check "macro clock pins" [expr {$macro_count > 0 && [dict size $macro_arrivals] == $macro_count}] \
  "[dict size $macro_arrivals] of $macro_count macros clocked by $clock_name"
if {![llength $register_arrivals] || ![dict size $macro_arrivals]} {
  error "no register or no macro clock pin was found"
}

# ----------------------------------------------------------------------------
# Skew and insertion delay
# ----------------------------------------------------------------------------
set register_mean [mean $register_arrivals]
set register_skew [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]
check "register skew" [expr {$register_skew <= $register_skew_max}] \
  "[spread $register_arrivals] (at most $register_skew_max)"
record "macro skew" [spread [dict values $macro_arrivals]]

# ----------------------------------------------------------------------------
# Each macro against the registers' mean
# ----------------------------------------------------------------------------
foreach name [lsort -dictionary [dict keys $macro_arrivals]] {
  set offset [expr {[dict get $macro_arrivals $name] - $register_mean}]
  regexp {^([^./]+)} $name -> unit
  set window {}
  foreach {pattern low high} $macro_windows {
    if {[string match $pattern $unit]} {
      set window [list $low $high]
      break
    }
  }
  if {![llength $window]} {
    check "macro clock" 0 [format "%s: %+.1f ps from the mean, no window for %s" $name $offset $unit]
    continue
  }
  lassign $window low high
  check "macro clock" [expr {$offset >= $low && $offset <= $high}] \
    [format "%s: %+.1f ps from the mean (window %+.0f to %+.0f)" $name $offset $low $high]
}

} message]} {
  puts "FAIL check could not run: $message"
  puts "CHECK FAIL"
  exit 1
}

if {$failures} {
  puts "CHECK FAIL: $failures items"
  exit 1
}
puts "CHECK PASS"
