# ============================================================================
# fault_clock_tree.tcl  Bad input for the clock check: a late DTLB clock
# ============================================================================

# openroad -exit scripts/fault_clock_tree.tcl, with DMMU_ODB the database to
# copy and DMMU_FAULT_ODB the doctored copy to write.

read_db $::env(DMMU_ODB)

proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Pipe 0's DTLB macros, meant to be clocked about 50 ps early, move to the
# clock net of a bitmap macro, which is clocked with the registers.
set bitmap [lindex [macros_of u_ret*] 0]
set dtlbs [macros_of u_pipe0.*]
if {$bitmap eq "" || ![llength $dtlbs]} {
  error "no bitmap or no DTLB macro"
}
set late_net [[$bitmap findITerm clk] getNet]
foreach inst $dtlbs {
  set pin [$inst findITerm clk]
  $pin disconnect
  $pin connect $late_net
  puts "fault: [$inst getName] clocked from [$late_net getName]"
}

write_db $::env(DMMU_FAULT_ODB)
