# ============================================================================
# check_vt_mix.tcl  Share of SLVT cells among standard cells
# ============================================================================

# openroad -exit scripts/check_vt_mix.tcl, from the project root, with
#   DMMU_ODB  the database to count
# Prints one line per item and CHECK PASS or CHECK FAIL; exits 1 on a miss.

# ----------------------------------------------------------------------------
# Target: the specification's Vt mix
# ----------------------------------------------------------------------------
set slvt_share_max 35.0

# The kit names each cell's Vt in its suffix: _ASAP7_75t_SL, _L or _R.
set vt_of_suffix {SL SLVT L LVT R RVT}

# Taps, end caps, fill, decaps and antenna diodes carry no logic, and their
# number follows the floorplan rather than the design, so they are left out
# of the count. Every other standard cell counts: logic, flops, clock gates,
# ties, and the buffers of repair and of the clock tree.
set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT \
                    ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT CORE_ANTENNACELL}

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

proc share {count total} {
  return [expr {$total ? 100.0 * $count / $total : 0.0}]
}

if {[catch {

# ----------------------------------------------------------------------------
# Cells by Vt
# ----------------------------------------------------------------------------
read_db [required_file DMMU_ODB]
set block [ord::get_db_block]

set counts [dict create SLVT 0 LVT 0 RVT 0]
set left_out [dict create]
set unparsed {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set type [$master getType]
  if {$type in $physical_types} {
    dict incr left_out $type
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix] || ![dict exists $vt_of_suffix $suffix]} {
    lappend unparsed "[$inst getName] ([$master getName])"
    continue
  }
  dict incr counts [dict get $vt_of_suffix $suffix]
}
set total 0
dict for {vt count} $counts {
  incr total $count
}
set left_out_text [join [lmap {type count} $left_out {format "%d %s" $count $type}] {, }]

check "cells counted" [expr {$total > 0}] \
  "$total standard cells; left out: [expr {$left_out_text eq {} ? {none} : $left_out_text}], $macros macros"
check "cell names" [expr {[llength $unparsed] == 0}] \
  "[llength $unparsed] cells of no known Vt [lrange $unparsed 0 4]"

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------
set slvt [dict get $counts SLVT]
check "SLVT share" [expr {$total > 0 && [share $slvt $total] <= $slvt_share_max}] \
  [format "%.1f%% (%d cells, at most %.0f%%)" [share $slvt $total] $slvt $slvt_share_max]
foreach vt {LVT RVT} {
  set count [dict get $counts $vt]
  record "$vt share" [format "%.1f%% (%d cells)" [share $count $total] $count]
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
