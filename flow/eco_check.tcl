# ============================================================================
# eco_check.tcl  Corner spacing of the merged ECO route
# ============================================================================

# The scratch route holds every untouched net as special wiring, and the
# detailed router does not judge the corner-to-corner rule between its new
# wires and such metal. Run S7 ended with 327 corner-spacing markers in
# sign-off, every one between a net that the ECO routed and a held net. In
# one 20 x 20 um box of S7's database the router's check found 21 of them
# with every net a routed net, and none with the held nets turned into
# special wiring (run D1).
#
# This session reads the merged design, where every net is a routed net
# again, and runs the router's own check over the block. The corner-spacing
# markers that name a net of the route list go to the check's files and to
# the stage's report. Routing the nets that they name again, on the
# repaired design or on the merged one, did not converge (run E15), so the
# stage reports the markers and goes on.
# The check also reports rules that the router left in the full route
# (645 end-of-line keep-out markers on route R8, which sign-off does not
# report), so only corner spacing is taken.
#
# Environment:
#   DMMU_ECO_CHECK_DB     the merged design (.odb)
#   DMMU_ECO_ROUTE        the nets that the scratch route routed
#   DMMU_ECO_CHECK_REPORT the router's check report, written here
#   DMMU_ECO_CHECK_NETS   nets that the taken markers name, written here
#   DMMU_ECO_CHECK_BOXES  the taken markers' boxes, written here

source [file join [file dirname [info script]] eco_common.tcl]

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_check: $name is not set"
  }
  return $::env($name)
}

# Net names as the report and the route list give them, without escapes
proc plain_name {name} {
  return [string map {"\\" ""} $name]
}

# Each marker of a report as a dictionary of its rule, nets and box
proc read_markers {report} {
  set markers {}
  set marker {}
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> rule]} {
      if {[dict size $marker]} {
        lappend markers $marker
      }
      set marker [dict create rule $rule nets {} box {}]
    } elseif {[string match "srcs:*" $line]} {
      foreach item [split [string range $line 5 end] " "] {
        if {[string match "net:*" $item]} {
          dict lappend marker nets [string range $item 4 end]
        }
      }
    } elseif {[string match "*bbox*" $line]} {
      set pattern {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
      if {![regexp $pattern $line -> x1 y1 x2 y2 layer]} {
        error "eco_check: marker box not understood: $line"
      }
      dict set marker box "$layer $x1 $y1 $x2 $y2"
    }
  }
  close $channel
  if {[dict size $marker]} {
    lappend markers $marker
  }
  return $markers
}

# ----------------------------------------------------------------------------
# Route list and merged design
# ----------------------------------------------------------------------------
set routed [dict create]
set channel [open [required_env DMMU_ECO_ROUTE] r]
while {[gets $channel line] >= 0} {
  if {[string trim $line] ne ""} {
    dict set routed [plain_name [string trim $line]] 1
  }
}
close $channel
if {![dict size $routed]} {
  error "eco_check: the route list is empty"
}

read_db [required_env DMMU_ECO_CHECK_DB]
set block [ord::get_db_block]

# A design read from DEF has no gcell grid, and the check needs one.
if {[$block getGCellGrid] eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
  set die [$block getDieArea]
  set step [expr {[$block getDbUnitsPerMicron] * 2}]
  $grid addGridPatternX [$die xMin] [expr {max(1, [$die dx] / $step)}] $step
  $grid addGridPatternY [$die yMin] [expr {max(1, [$die dy] / $step)}] $step
}

# ----------------------------------------------------------------------------
# Router check over the block
# ----------------------------------------------------------------------------
set report [required_env DMMU_ECO_CHECK_REPORT]
file delete -force $report
drt::check_drc -output_file $report -marker_name eco_check
if {![file exists $report]} {
  error "eco_check: the check wrote no report"
}

set markers [read_markers $report]
set expected [count_markers $report]
if {[llength $markers] != $expected} {
  error "eco_check: $expected markers in $report but [llength $markers] read"
}

set names [dict create]
set boxes {}
set rules [dict create]
foreach marker $markers {
  dict incr rules [dict get $marker rule]
  if {[dict get $marker rule] ne "Corner Spacing"} {
    continue
  }
  set touched 0
  foreach net [dict get $marker nets] {
    if {[dict exists $routed [plain_name $net]]} {
      set touched 1
    }
  }
  if {!$touched} {
    continue
  }
  if {[dict get $marker box] eq ""} {
    error "eco_check: a corner-spacing marker without a box in $report"
  }
  foreach net [dict get $marker nets] {
    dict set names $net 1
  }
  lappend boxes [dict get $marker box]
}

foreach rule [lsort [dict keys $rules]] {
  puts "eco_check: [dict get $rules $rule] markers of rule '$rule' in the block"
}
puts "eco_check: [llength $boxes] corner-spacing markers name a routed net"
write_lines [required_env DMMU_ECO_CHECK_NETS] [dict keys $names]
write_lines [required_env DMMU_ECO_CHECK_BOXES] $boxes
