# ============================================================================
# cts_branches.tcl  Far and off-mean clock branches moved to better taps
# ============================================================================

# The tree builder puts the west half's last branch buffers in the DTLB
# column, up to 124 um from the leaf buffers that they drive, and balances
# the clock-gate subtrees with whole delay buffers. On run C3 this put the
# north-west leaves of pipe 0 63 ps after the registers' mean and the
# tag-cache decision gate's registers 49 ps before it, at the slow corner.
# A branch is a clock gate, or a buffer of the ungated tree that drives only
# leaf buffers. A late branch buffer whose loads lie beyond the reach moves
# to their centroid. Each branch whose registers arrive more than the
# trigger from the mean is then hung on the tree net within the reach, with
# up to three delay buffers, that brings its registers nearest the mean.
# Sourced from cts_post.tcl before the SRAM taps, which count from the new
# mean.

set branch_trigger_ps  15.0
set branch_gain_ps     5.0
set branch_reach_um    40.0
set branch_delay_cell  BUFx12f_ASAP7_75t_L
set branch_step_ps     20.0
set branch_most_delays 3
set branch_load_ps     2.0
set branch_rounds      4
set leaf_span_um       40.0
set leaf_most_loads    16
set ::leaf_split_serial 0

# cts_post.tcl is sourced inside a procedure, so the leaf procedures read
# the settings that they share from the global scope.
# A tap takes at most four moved leaves in one round.
set leaf_most_moves    4

# A move may not stretch a tap's net beyond this half-perimeter. Each move
# needs only one pin of the net within the reach, so moves chained one
# after another: on route R8 a branch net reached 15 inputs over 88 x 65 um
# and on R9 one reached 9 over 69 x 75 um, with about 200 ps of slew at
# their far inputs and the latest registers of the block behind them (runs
# W2 and W5).
set tap_span_um        100.0

# A branch may not hang on a tap net that already has this many loads. On
# run S16 the rounds hung 21 clock gates and 9 delay buffers on one tree
# delay buffer's net (delaynet_0_clk). Its far loads saw 197 ps of routed
# slew at SS, against 135 ps on the placement estimate that the rounds
# judge by, and the 119 port registers that lay more than 62.5 ps from the
# mean all hung behind it (make port-clocks). Ten keeps a tap within the
# fanout of the tree builder's own branch nets on the paths traced on S16
# (7 to 11 loads).
set branch_tap_most_loads 10
foreach setting {branch_trigger_ps branch_gain_ps branch_reach_um branch_delay_cell
                 branch_step_ps branch_most_delays branch_load_ps leaf_most_moves tap_span_um
                 branch_tap_most_loads} {
  set ::$setting [set $setting]
}

# ----------------------------------------------------------------------------
# Tree queries
# ----------------------------------------------------------------------------
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net on a cell's output, or NULL
proc output_net {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    return NULL
  }
  return [$output getNet]
}

# The tree builder's dummy loads (inverters on ASAP7) drive no net
proc is_dummy_load {inst} {
  return [expr {[output_net $inst] eq "NULL"}]
}

# A leaf buffer drives registers and no further tree cell
proc is_leaf_buffer {inst} {
  if {![is_tree_buffer [$inst getMaster]]} {
    return 0
  }
  set output [output_net $inst]
  if {$output eq "NULL"} {
    return 0
  }
  foreach iterm [input_loads $output] {
    set load [$iterm getInst]
    if {[is_dummy_load $load]} {
      continue
    }
    if {[is_tree_buffer [$load getMaster]] || [is_clock_gate [$load getMaster]]} {
      return 0
    }
  }
  return 1
}

# A branch buffer drives leaf buffers, and flops or dummy loads at most
# besides them
proc is_branch_buffer {inst flops} {
  if {![is_tree_buffer [$inst getMaster]]} {
    return 0
  }
  set output [output_net $inst]
  if {$output eq "NULL"} {
    return 0
  }
  set leaves 0
  foreach iterm [input_loads $output] {
    if {[dict exists $flops $iterm] || [is_dummy_load [$iterm getInst]]} {
      continue
    }
    if {![is_leaf_buffer [$iterm getInst]]} {
      return 0
    }
    incr leaves
  }
  return [expr {$leaves > 0}]
}

# Flop clock pins below a net, through tree buffers
proc flops_below {net flops} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [input_loads $current] {
        set inst [$iterm getInst]
        if {[dict exists $flops $iterm]} {
          lappend found $iterm
        } elseif {[is_tree_buffer [$inst getMaster]]} {
          set output [output_net $inst]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Input pins of the branches on the tree below the clock port
proc clock_branches {tree flops} {
  set branches {}
  foreach net $tree {
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_clock_gate [$inst getMaster]] || [is_branch_buffer $inst $flops]} {
        lappend branches $iterm
      }
    }
  }
  return $branches
}

# Tree nets that drive no register or macro: the taps a branch can hang on
proc branch_taps {tree flops} {
  set taps {}
  foreach net $tree {
    set open [expr {[driver_iterm $net] ne ""}]
    foreach iterm [input_loads $net] {
      if {[dict exists $flops $iterm] || [[[$iterm getInst] getMaster] isBlock]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend taps $net
    }
  }
  return $taps
}

# The cell pin that drives a net; the clock port's net has none
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc manhattan_um {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [to_um [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Half-perimeter of a tap's net in um with one more pin at a point
proc span_with_um {net point} {
  set xs [list [lindex $point 0]]
  set ys [list [lindex $point 1]]
  foreach iterm [$net getITerms] {
    lassign [iterm_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# A move onto a tap may not stretch its net past the span limit
proc stretches_tap {net point} {
  return [expr {[span_with_um $net $point] > $::tap_span_um}]
}

# ----------------------------------------------------------------------------
# Flops on branch nets
# ----------------------------------------------------------------------------
# A few flops hang on a net beside leaf buffers, one buffer stage ahead of
# their neighbours (u_pipe0.mode[1] 47 ps before the mean on run C3). Each
# joins the nearest of those leaves' nets.
proc rehang_branch_flops {tree flops} {
  set moved 0
  foreach net $tree {
    set leaves {}
    set strays {}
    foreach iterm [input_loads $net] {
      if {[dict exists $flops $iterm]} {
        lappend strays $iterm
      } elseif {[is_leaf_buffer [$iterm getInst]]} {
        lappend leaves [$iterm getInst]
      }
    }
    if {![llength $leaves]} {
      continue
    }
    foreach pin $strays {
      set point [iterm_point $pin]
      set nearest ""
      foreach leaf $leaves {
        set gap [manhattan_um [$leaf getLocation] $point]
        if {$nearest eq "" || $gap < $nearest_gap} {
          set nearest $leaf
          set nearest_gap $gap
        }
      }
      $pin disconnect
      $pin connect [output_net $nearest]
      incr moved
    }
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Branch buffers beside their loads
# ----------------------------------------------------------------------------
# The macros' boxes are read once: the leaf steps ask for every leaf.
proc macro_boxes {} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [[flow_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $::macro_boxes
}

proc inside_macro {x y} {
  foreach box [macro_boxes] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Moves a branch buffer to the centroid of its loads when their mean distance
# exceeds the reach; detailed placement legalizes it after the repair.
proc move_to_loads {inst reach} {
  set loads [input_loads [output_net $inst]]
  set points {}
  foreach iterm $loads {
    lappend points [iterm_point $iterm]
  }
  set here [$inst getLocation]
  set distance 0.0
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set distance [expr {$distance + [manhattan_um $here $point]}]
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  if {$distance / [llength $points] <= $reach} {
    return 0
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  if {[inside_macro $x $y]} {
    return 0
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The near tap, and the count of delay buffers ahead of the branch, whose
# arrival plus the branch's own delay to its registers is nearest the
# target. Each delay buffer counts a step and a small penalty, so a tap
# alone wins a tie. A tap is near when any pin of its net lies within the
# reach, since the branch's wire can join the net there. The branch's own
# net also serves, with at least one delay buffer: on run C5 the fill bus's
# second stage (576 flops) hung on a leaf net 78 um from its driver and no
# other tap lay within the reach of that driver, so its registers stayed
# 54 ps before the mean.
proc nearest_tap {branch taps offset target reach step most} {
  set point [iterm_point $branch]
  set own [output_net [$branch getInst]]
  set best ""
  set candidates $taps
  dict set candidates [$branch getNet] [list own [clock_pin_arrival $branch]]
  dict for {net tap} $candidates {
    lassign $tap pins arrival
    set first 1
    if {$pins eq "own"} {
      set first 2
    } elseif {$net eq $own || [nearest_pin_um $pins $point] > $reach || [stretches_tap $net $point]} {
      continue
    } elseif {[llength [input_loads $net]] >= $::branch_tap_most_loads} {
      continue
    }
    for {set count [expr {$first - 1}]} {$count <= $most} {incr count} {
      set miss [expr {abs($arrival + $offset + $count * $step - $target)}]
      set score [expr {$miss + 2.0 * $count}]
      if {$best eq "" || $score < $best_score} {
        set best [list $net $count $miss]
        set best_score $score
      }
    }
  }
  return $best
}

proc nearest_pin_um {pins point} {
  set nearest ""
  foreach pin $pins {
    set gap [manhattan_um $pin $point]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  return $nearest
}

# Each tap's pin locations and the arrival at its driver
proc tap_arrivals {nets} {
  sta::worst_slack_cmd max
  set taps [dict create]
  foreach net $nets {
    set driver [driver_iterm $net]
    set pins [lmap iterm [$net getITerms] {iterm_point $iterm}]
    dict set taps $net [list $pins [clock_pin_arrival $driver]]
  }
  return $taps
}

# Tree buffers left without loads, removed from the leaves up
proc remove_unloaded_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[flow_block] getInsts] {
      if {![is_tree_buffer [$inst getMaster]]} {
        continue
      }
      set output [output_net $inst]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      if {![llength [input_loads $output]] && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Leaves with registers far apart
# ----------------------------------------------------------------------------
# Below a clock gate whose registers are spread over the die, the tree
# builder gave some leaves registers up to 144 um apart (the register port's
# read-data gate on run F1), and their clock pins reached 104 ps of slew at
# TT. Such a gate's registers are dealt out again, each to the nearest leaf
# of the same gate with room left, and each leaf buffer then stands at the
# centroid of its registers when they lie beyond the reach on average. A
# leaf still wider than the limit is then split (split_leaf).

# The net at the top of the buffers above a net: driven by a gate or the port
proc tree_root_net {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_tree_buffer [[$driver getInst] getMaster]]} {
      return $net
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
}

proc leaf_families {} {
  set families [dict create]
  foreach inst [[flow_block] getInsts] {
    if {[is_leaf_buffer $inst]} {
      dict lappend families [[tree_root_net [[$inst getFirstInput] getNet]] getName] $inst
    }
  }
  return $families
}

proc leaf_flops {leaf flops} {
  set found {}
  foreach iterm [input_loads [output_net $leaf]] {
    if {[dict exists $flops $iterm]} {
      lappend found $iterm
    }
  }
  return $found
}

# Half perimeter of the box around the pins, in um
proc span_um {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc place_at {inst point} {
  lassign $point x y
  if {![inside_macro $x $y]} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# A leaf still wider than the limit is cut in two at the median of its
# longer side. The second half gets a buffer of the leaf's own master, fed
# from the leaf's input net, so both halves keep the same stage count.
proc split_leaf {leaf flops limit depth} {
  set pins [leaf_flops $leaf $flops]
  if {$depth == 0 || [llength $pins] < 2 || [span_um $pins] <= $limit} {
    return 0
  }
  set xs [lmap pin $pins {lindex [iterm_point $pin] 0}]
  set ys [lmap pin $pins {lindex [iterm_point $pin] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [iterm_point $pin] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap pair [lrange $sorted 0 $half-1] {lindex $pair 0}]
  set second [lmap pair [lrange $sorted $half end] {lindex $pair 0}]

  set block [flow_block]
  set serial [incr ::leaf_split_serial]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_leaf_split_$serial"]
  set net [odb::dbNet_create $block "clknet_leaf_split_$serial"]
  $net setSigType CLOCK
  [$buffer getFirstInput] connect [[$leaf getFirstInput] getNet]
  [$buffer getFirstOutput] connect $net
  foreach pin $second {
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  place_at $buffer [centroid $second]
  place_at $leaf [centroid $first]
  incr depth -1
  return [expr {1 + [split_leaf $leaf $flops $limit $depth] + [split_leaf $buffer $flops $limit $depth]}]
}

proc regroup_wide_leaves {flops limit most reach} {
  set regrouped 0
  set widest_before 0.0
  set widest_after 0.0
  dict for {root leaves} [leaf_families] {
    set pins {}
    set widest 0.0
    foreach leaf $leaves {
      set own [leaf_flops $leaf $flops]
      set widest [expr {max($widest, [span_um $own])}]
      lappend pins {*}$own
    }
    set widest_before [expr {max($widest_before, $widest)}]
    if {$widest <= $limit} {
      continue
    }
    set room [expr {max($most, int(ceil(double([llength $pins]) / [llength $leaves])))}]
    set counts [dict create]
    foreach leaf $leaves {
      dict set counts $leaf 0
    }
    foreach pin $pins {
      set point [iterm_point $pin]
      set order [lsort -real -index 1 [lmap leaf $leaves {list $leaf [manhattan_um [$leaf getLocation] $point]}]]
      foreach pair $order {
        set leaf [lindex $pair 0]
        if {[dict get $counts $leaf] < $room} {
          break
        }
      }
      dict incr counts $leaf
      if {[$pin getNet] ne [output_net $leaf]} {
        $pin disconnect
        $pin connect [output_net $leaf]
      }
    }
    set added 0
    foreach leaf $leaves {
      if {[llength [leaf_flops $leaf $flops]]} {
        move_to_loads $leaf $reach
      }
      incr added [split_leaf $leaf $flops $limit 6]
    }
    foreach leaf [dict get [leaf_families] $root] {
      set widest_after [expr {max($widest_after, [span_um [leaf_flops $leaf $flops]])}]
    }
    incr regrouped
    puts [format "clock: %s leaves regrouped, widest %.1f um, %d leaves added" $root $widest $added]
  }
  global_connect
  puts [format "clock: %d gates' leaves regrouped; widest leaf %.1f um before, %.1f um after in those" \
          $regrouped $widest_before $widest_after]
  return $regrouped
}

# ----------------------------------------------------------------------------
# Leaf buffers beside their registers
# ----------------------------------------------------------------------------
# The tree builder leaves some leaf buffers at their branch point, away from
# their registers. On the routed database of run S3 the buffer of one leaf of
# u_ret1's queue entry 1 stood about 30 um from its 12 flops, with the tree
# builder's dummy load beside it, and those clock pins reached 71.6 ps of
# slew at TT. Every leaf buffer whose flops lie on average beyond the reach
# moves to their centroid, and its dummy loads with it.
proc center_leaves {flops reach} {
  set moved 0
  foreach inst [[flow_block] getInsts] {
    if {![is_leaf_buffer $inst]} {
      continue
    }
    set pins [leaf_flops $inst $flops]
    if {![llength $pins]} {
      continue
    }
    set here [$inst getLocation]
    set distance 0.0
    foreach pin $pins {
      set distance [expr {$distance + [manhattan_um $here [iterm_point $pin]]}]
    }
    if {$distance / [llength $pins] <= $reach} {
      continue
    }
    set point [centroid $pins]
    if {[inside_macro {*}$point]} {
      continue
    }
    place_at $inst $point
    foreach iterm [input_loads [output_net $inst]] {
      if {[is_dummy_load [$iterm getInst]]} {
        place_at [$iterm getInst] $point
      }
    }
    incr moved
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Leaves off the mean
# ----------------------------------------------------------------------------
# Inside one clock gate's family the leaves still spread after the branch
# rounds. On run S3 the leaves of u_ret1's result gate arrived from 387 to
# 475 ps at SS (registers' mean 425 ps): the regroup had moved leaf buffers
# and split leaves far from the branch buffers that feed them. The same
# rounds as for branches then run on each leaf buffer, with the taps of its
# own family: for a gated leaf the nets from its gate's output down that
# drive no register, for an ungated leaf those of the ungated tree. A leaf
# never leaves its clock gate.
# A clock gate is a weak driver. A first trial on the tree of run C6 that let
# leaves hang on gate outputs left leaves up to 153.7 ps after the mean
# (inferred cause, not traced leaf by leaf). Only nets that a tree buffer
# drives serve as a leaf's taps.
proc leaf_taps {leaf flops} {
  set root [tree_root_net [[$leaf getFirstInput] getNet]]
  set taps {}
  foreach net [branch_taps [buffered_nets $root] $flops] {
    if {[is_tree_buffer [[[driver_iterm $net] getInst] getMaster]]} {
      lappend taps $net
    }
  }
  return $taps
}

# Each tap's input pins with their locations and arrivals. A tap's driver can
# lie far from a leaf, so a leaf counts from the arrival at the tap's pin
# nearest to it, which includes the tap's wire up to there.
proc tap_pin_arrivals {nets} {
  sta::worst_slack_cmd max
  set taps [dict create]
  foreach net $nets {
    set pins {}
    foreach iterm [input_loads $net] {
      if {[is_dummy_load [$iterm getInst]]} {
        continue
      }
      lappend pins [list [iterm_point $iterm] [clock_pin_arrival $iterm]]
    }
    if {[llength $pins]} {
      dict set taps $net $pins
    }
  }
  return $taps
}

# The late leaf's best tap: the one whose nearest pin within the reach,
# plus the leaf's own delay and the loads already hung there this round,
# brings the leaf's flops nearest the target. Returns {net miss} or "".
proc earlier_tap {input taps added offset target reach} {
  set point [iterm_point $input]
  set own [$input getNet]
  set best ""
  dict for {net pins} $taps {
    if {$net eq $own} {
      continue
    }
    set nearest ""
    foreach pin $pins {
      lassign $pin place arrival
      set gap [manhattan_um $place $point]
      if {$gap <= $reach && ($nearest eq "" || $gap < $nearest)} {
        set nearest $gap
        set nearest_arrival $arrival
      }
    }
    if {$nearest eq "" || [stretches_tap $net $point]} {
      continue
    }
    set load [expr {[dict exists $added $net] ? [dict get $added $net] : 0}]
    if {$load >= $::leaf_most_moves} {
      continue
    }
    set miss [expr {abs($nearest_arrival + $load * $::branch_load_ps + $offset - $target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $net $miss]
    }
  }
  return $best
}

# A late leaf moves to an earlier tap of its family. Every leaf is measured
# before any change in a round.
proc leaf_rounds {flops target rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    log_cmd estimate_parasitics -placement
    set retaps {}
    set added [dict create]
    set family_taps [dict create]
    foreach leaf [[flow_block] getInsts] {
      if {![is_leaf_buffer $leaf]} {
        continue
      }
      set pins [leaf_flops $leaf $flops]
      if {![llength $pins]} {
        continue
      }
      set now [mean_arrival $pins]
      set miss [expr {$now - $target}]
      if {$miss <= $::branch_trigger_ps} {
        continue
      }
      set input [$leaf getFirstInput]
      set root [[tree_root_net [$input getNet]] getName]
      if {![dict exists $family_taps $root]} {
        dict set family_taps $root [tap_pin_arrivals [leaf_taps $leaf $flops]]
      }
      set offset [expr {$now - [clock_pin_arrival $input]}]
      set choice [earlier_tap $input [dict get $family_taps $root] $added $offset $target $::branch_reach_um]
      if {$choice eq "" || [lindex $choice 1] + $::branch_gain_ps >= $miss} {
        continue
      }
      dict incr added [lindex $choice 0]
      lappend retaps [list $input [lindex $choice 0]]
    }
    foreach move $retaps {
      lassign $move input better
      $input disconnect
      $input connect $better
    }
    puts "clock: leaf round $round moved [llength $retaps] late leaves to earlier taps"
    if {![llength $retaps]} {
      break
    }
  }
}

# Within each family, early leaves get delay buffers on their own input
# net, which loads no other net, up to the family's reference: the target
# for the ungated leaves, the family's latest leaf for a gated family. The
# branch rounds then move each gate, with its whole family, toward the mean.
# After the branch rounds, a leaf still early by more than the trigger gets
# delay buffers on its own input net, up to the mean.
proc delay_early_leaves {flops target} {
  set delay_master [[ord::get_db] findMaster $::branch_delay_cell]
  log_cmd estimate_parasitics -placement
  set delays {}
  foreach leaf [[flow_block] getInsts] {
    if {![is_leaf_buffer $leaf]} {
      continue
    }
    set pins [leaf_flops $leaf $flops]
    if {![llength $pins]} {
      continue
    }
    set short [expr {$target - [mean_arrival $pins]}]
    if {$short <= $::branch_trigger_ps} {
      continue
    }
    set count [expr {min($::branch_most_delays, int(round($short / $::branch_step_ps)))}]
    if {$count > 0} {
      lappend delays [list [$leaf getFirstInput] $count]
    }
  }
  foreach delay $delays {
    lassign $delay input count
    delay_branch $input $count $delay_master
  }
  puts "clock: [llength $delays] leaves still early delayed"
}

proc equalize_families {flops target} {
  set delay_master [[ord::get_db] findMaster $::branch_delay_cell]
  set port_net [[[flow_block] findBTerm clk] getNet]
  log_cmd estimate_parasitics -placement
  set delays {}
  dict for {root leaves} [leaf_families] {
    set means [dict create]
    foreach leaf $leaves {
      set pins [leaf_flops $leaf $flops]
      if {[llength $pins]} {
        dict set means $leaf [mean_arrival $pins]
      }
    }
    if {![dict size $means]} {
      continue
    }
    if {$root eq [$port_net getName]} {
      set reference $target
    } else {
      set reference [tcl::mathfunc::max {*}[dict values $means]]
    }
    dict for {leaf mean} $means {
      set short [expr {$reference - $mean}]
      if {$short <= $::branch_trigger_ps} {
        continue
      }
      set count [expr {min($::branch_most_delays, int(round($short / $::branch_step_ps)))}]
      if {$count > 0} {
        lappend delays [list [$leaf getFirstInput] $count]
      }
    }
  }
  set buffers 0
  foreach delay $delays {
    lassign $delay input count
    delay_branch $input $count $delay_master
    incr buffers $count
  }
  puts "clock: [llength $delays] early leaves delayed with $buffers buffers"
}

# The spread of the leaves' mean arrivals about the target, for the report
proc leaf_spread {flops target} {
  set early 0.0
  set late 0.0
  set off 0
  set count 0
  foreach leaf [[flow_block] getInsts] {
    if {![is_leaf_buffer $leaf]} {
      continue
    }
    set pins [leaf_flops $leaf $flops]
    if {![llength $pins]} {
      continue
    }
    set miss [expr {[mean_arrival $pins] - $target}]
    set early [expr {min($early, $miss)}]
    set late [expr {max($late, $miss)}]
    if {abs($miss) > $::branch_trigger_ps} {
      incr off
    }
    incr count
  }
  return [format "%d leaves, %+.1f to %+.1f ps from the mean, %d beyond %.0f ps" \
            $count $early $late $off $::branch_trigger_ps]
}

# ----------------------------------------------------------------------------
# Branches off the mean
# ----------------------------------------------------------------------------
set port_net [[[flow_block] findBTerm clk] getNet]
set flops [flop_clock_pins]
regroup_wide_leaves $flops $leaf_span_um $leaf_most_loads [expr {$leaf_span_um / 4}]
set rehung [rehang_branch_flops [buffered_nets $port_net] $flops]
puts "clock: $rehung flops moved from branch nets to leaf nets"
set centered [center_leaves $flops [expr {$leaf_span_um / 4}]]
global_connect
puts "clock: $centered leaf buffers moved beside their flops"
log_cmd estimate_parasitics -placement
set target [mean_arrival [dict keys $flops]]

set watched [dict create]
foreach branch [clock_branches [buffered_nets $port_net] $flops] {
  set inst [$branch getInst]
  set below [flops_below [output_net $inst] $flops]
  if {![llength $below]} {
    continue
  }
  set before [expr {[mean_arrival $below] - $target}]
  dict set watched $branch [list $below $before [[$branch getNet] getName]]
}

# All arrivals are taken before any buffer moves, since a moved cell's
# nets have no parasitics until the next estimate.
set moved_buffers 0
dict for {branch entry} $watched {
  set inst [$branch getInst]
  if {[lindex $entry 1] > $branch_trigger_ps && [is_tree_buffer [$inst getMaster]]} {
    if {[move_to_loads $inst $branch_reach_um]} {
      incr moved_buffers
      puts "clock: [$inst getName] moved to its loads"
    }
  }
}
puts "clock: [dict size $watched] branches, $moved_buffers late buffers moved to their loads"

# Leaves first, within their families; the branch rounds then move whole
# families.
set leaves_before [leaf_spread $flops $target]
leaf_rounds $flops $target $branch_rounds
equalize_families $flops $target

# A branch buffer whose leaves all moved to other taps has no registers
# left; it is removed after the rounds and leaves the watch now.
foreach branch [dict keys $watched] {
  set below [flops_below [output_net [$branch getInst]] $flops]
  if {![llength $below]} {
    dict unset watched $branch
  } else {
    dict set watched $branch [lreplace [dict get $watched $branch] 0 0 $below]
  }
}

# Each round measures every watched branch from its own input pin, so a
# move that missed is corrected in the next one. A branch within the
# trigger stays where it is. The target stays the mean before the moves,
# and each branch hung on a tap counts as a little later arrival there for
# the rest of the round, so that branches do not crowd onto one tap.
set delay_master [[ord::get_db] findMaster $branch_delay_cell]
for {set round 0} {$round < $branch_rounds} {incr round} {
  log_cmd estimate_parasitics -placement
  set taps [tap_arrivals [branch_taps [buffered_nets $port_net] $flops]]
  set retapped 0
  dict for {branch entry} $watched {
    set now [mean_arrival [lindex $entry 0]]
    if {abs($now - $target) <= $branch_trigger_ps} {
      continue
    }
    set offset [expr {$now - [clock_pin_arrival $branch]}]
    set choice [nearest_tap $branch $taps $offset $target $branch_reach_um $branch_step_ps $branch_most_delays]
    if {$choice eq ""} {
      continue
    }
    lassign $choice better count miss
    if {$miss + $branch_gain_ps >= abs($now - $target)} {
      continue
    }
    $branch disconnect
    $branch connect $better
    if {[dict exists $taps $better]} {
      lassign [dict get $taps $better] pins arrival
      dict set taps $better [list $pins [expr {$arrival + $branch_load_ps}]]
    }
    if {$count} {
      delay_branch $branch $count $delay_master
    }
    incr retapped
  }
  puts "clock: round $round moved $retapped branches to other taps"
  if {!$retapped} {
    break
  }
}
set removed [remove_unloaded_buffers]
global_connect
log_cmd estimate_parasitics -placement
puts "clock: $removed tree buffers left without loads removed"

set target [mean_arrival [dict keys $flops]]
delay_early_leaves $flops $target
log_cmd estimate_parasitics -placement
set target [mean_arrival [dict keys $flops]]
set leaves_after [leaf_spread $flops $target]
puts "clock: leaves before their rounds: $leaves_before"
puts "clock: leaves after their rounds: $leaves_after"
set report [open [flow_report_file clock_branches.txt] w]
puts $report [format "registers' mean late clock arrival at the slow corner: %.1f ps" $target]
puts $report "leaves before their rounds: $leaves_before"
puts $report "leaves after their rounds: $leaves_after"
dict for {branch entry} $watched {
  lassign $entry below before first_tap
  set after [expr {[mean_arrival $below] - $target}]
  if {abs($before) <= $branch_trigger_ps && [[$branch getNet] getName] eq $first_tap} {
    continue
  }
  puts $report [format "%-56s %4d flops  tap %-36s -> %-36s %+6.1f -> %+6.1f ps" \
                  [[$branch getInst] getName] [llength $below] $first_tap [[$branch getNet] getName] \
                  $before $after]
}
close $report
