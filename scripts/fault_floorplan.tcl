# ============================================================================
# fault_floorplan.tcl  Bad input for the floorplan check: an east pin
# ============================================================================

# openroad -exit scripts/fault_floorplan.tcl, with DMMU_ODB the database to
# copy and DMMU_FAULT_ODB the doctored copy to write.

read_db $::env(DMMU_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# The first signal pin on the west edge moves to the east edge, at the same
# height and on the same layer.
set moved ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    if {[$box xMin] > [$die xMin]} {
      continue
    }
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1
    set moved [$bterm getName]
    break
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  error "no pin on the west edge"
}
puts "fault: pin $moved moved to the east edge"

write_db $::env(DMMU_FAULT_ODB)
