# ============================================================================
# cts_post.tcl  After the clock tree: SRAM clocks, budgets, then repair
# ============================================================================

source $::env(DMMU_FLOW)/setup.tcl

# ----------------------------------------------------------------------------
# Constraints from the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(DMMU_SDC)
free_test_pins
log_cmd estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock-gate branch
# ----------------------------------------------------------------------------
source $::env(DMMU_FLOW)/cts_gates.tcl
log_cmd estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Wide leaves, and branches far from their loads or off the mean
# ----------------------------------------------------------------------------
source $::env(DMMU_FLOW)/cts_branches.tcl

# ----------------------------------------------------------------------------
# Scan links by leaf
# ----------------------------------------------------------------------------
# The chains are restitched once every register has its final leaf. With the
# restitch ahead of the leaf regrouping, 1,440 scan links on placement D2
# needed a hold buffer, against 687 on run C3, which had no regrouping.
source $::env(DMMU_FLOW)/cts_scan.tcl
restitch_by_clock
log_cmd estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# tree net near it whose arrival puts the pin nearest its target at the slow
# corner.
# The DTLB, L2 TLB and tag-cache macros are clocked about 50 ps early: their
# inputs have about 1 ns of setup slack, and the early clock covers most of
# the 50 ps of hold that each input needs. The bitmaps, whose read word feeds
# a 256:1 select, are clocked with the registers.
set early_units     {u_pipe0 u_pipe1 u_l2tlb u_tag_cache}
set early_ps        50.0
set sram_buffer     BUFx8_ASAP7_75t_L
set buffer_delay_ps 25.0
set tap_reach_um    80.0

# Nets of the ungated tree from the clock port: net -> driver instance
proc tree_nets {root} {
  set drivers [dict create]
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_tree_buffer [$inst getMaster]]} {
          continue
        }
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && ![dict exists $drivers $output]} {
          dict set drivers $output $inst
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $drivers
}

# The latest rising arrival at a timer pin, in ps, after bringing the
# timing up to date
proc rise_arrival {pin} {
  sta::worst_slack_cmd max
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set arrival [[$paths next] arrival]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui $latest]
}

# The database escapes the brackets in a name, which makes it a pattern that
# matches the timer's plain name.
proc timer_pin {inst pin} {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {[llength $found] != 1} {
    error "the timer has no pin [$inst getName]/$pin"
  }
  return $found
}

# Targets count from the registers' mean late arrival at the slow corner, the
# same measure as each SRAM pin's arrival below.
set block [flow_block]
set mean [mean_arrival [dict keys $flops]]
set taps [dict create]
dict for {net driver} [tree_nets [[$block findBTerm clk] getNet]] {
  set output [[$driver getFirstOutput] getMTerm]
  dict set taps $net [list $driver [rise_arrival [timer_pin $driver [$output getName]]]]
}

# The tree nets near a pin: within the reach, or half the reach beyond the
# nearest tree buffer
proc near_taps {taps pin reach} {
  set box [$pin getBBox]
  set gaps [dict create]
  dict for {net tap} $taps {
    lassign [[lindex $tap 0] getLocation] x y
    dict set gaps $net [to_um [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]]
  }
  set limit [expr {max($reach, [tcl::mathfunc::min {*}[dict values $gaps]] + $reach / 2)}]
  return [dict filter $gaps script {net gap} {expr {$gap <= $limit}}]
}

# The near tap whose arrival, plus the pin's offset from its tap, is nearest
# the target
proc best_tap {taps near offset target} {
  set best ""
  foreach net [dict keys $near] {
    set miss [expr {abs([lindex [dict get $taps $net] 1] + $offset - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  return $best
}

# A first tap from a buffer-delay estimate, then up to three rounds that move
# each tap by the measured miss. The buffer stands in the pin's channel, and
# detailed placement legalizes it.
set buffer_master [[ord::get_db] findMaster $sram_buffer]
set clocked {}
foreach entry $::sram_clocks {
  lassign $entry inst original
  set pin [$inst findITerm clk]
  set unit [lindex [split [$inst getName] .] 0]
  set target [expr {$unit in $early_units ? $mean - $early_ps : $mean}]
  set near [near_taps $taps $pin $tap_reach_um]
  set tap [best_tap $taps $near $buffer_delay_ps $target]

  set name "clkbuf_sram_[llength $clocked]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$pin getBBox]
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {[$box xCenter] + $side * [to_dbu 3.0]}] [expr {[$box yCenter] - [$buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  lappend clocked [list $inst $buffer $near $target]
}
global_connect

for {set round 0} {$round < 3} {incr round} {
  log_cmd estimate_parasitics -placement
  set moved 0
  foreach entry $clocked {
    lassign $entry inst buffer near target
    set input [$buffer findITerm A]
    set tap [$input getNet]
    set offset [expr {[rise_arrival [timer_pin $inst clk]] - [lindex [dict get $taps $tap] 1]}]
    set better [best_tap $taps $near $offset $target]
    if {$better ne $tap} {
      $input disconnect
      $input connect $better
      incr moved
    }
  }
  puts "clock: round $round moved $moved SRAM taps"
  if {!$moved} {
    break
  }
}

# A macro still early by more than the trigger gets delay buffers in front
# of its own buffer, since no near tap arrives late enough. On run S12 the
# rounds left u_l2tlb.g_way[2] 55 ps ahead of its target (run W7).
log_cmd estimate_parasitics -placement
set delays {}
foreach entry $clocked {
  lassign $entry inst buffer near target
  set short [expr {$target - [rise_arrival [timer_pin $inst clk]]}]
  if {$short <= $::branch_trigger_ps} {
    continue
  }
  set count [expr {min($::branch_most_delays, int(round($short / $::branch_step_ps)))}]
  lappend delays [list [$buffer findITerm A] $count]
}
set delay_master [[ord::get_db] findMaster $::branch_delay_cell]
foreach delay $delays {
  lassign $delay input count
  delay_branch $input $count $delay_master
}
puts "clock: [llength $delays] early SRAM clocks delayed"
log_cmd estimate_parasitics -placement

set report [open [flow_report_file clock_srams.txt] w]
puts $report [format "registers' mean late clock arrival at the slow corner: %.1f ps" $mean]
foreach entry $clocked {
  lassign $entry inst buffer near target
  set tap [[$buffer findITerm A] getNet]
  set arrival [rise_arrival [timer_pin $inst clk]]
  puts $report [format "%-44s tap %-30s target %6.1f  arrival %6.1f ps (%+.1f from the mean)" \
                  [$inst getName] [$tap getName] $target $arrival [expr {$arrival - $mean}]]
}
close $report

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The kit's hold cells (HB) fall under the platform's bar on weak cells.
# Freed for this repair alone, they give about twice a buffer's delay per
# cell. Hold repair also needs more than the resizer's default cap of
# buffers, a fifth of the instances: the SRAM inputs, the port inputs and
# the scan links.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]

# The steps above move the registers' mean arrival, from which the port
# budgets count, so the constraints are read again before the repair.
read_sdc $::env(DMMU_SDC)
free_test_pins
log_cmd estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 35
detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement
