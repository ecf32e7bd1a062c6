# ============================================================================
# floorplan_fault.tcl -- placed database with one seeded floorplan fault
# ============================================================================

# Run as: FAULT=turn_macro FAULT_IN=in.odb FAULT_OUT=out.odb \
#         openroad -no_init -exit tests/cases/floorplan_fault.tcl
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set fault $::env(FAULT)

switch $fault {
  turn_macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
      }
    }
  }
  pin_off_edge {
    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        break
      }
    }
    set bpin [lindex [$bterm getBPins] 0]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 400}] [expr {$x + 200}] [$die yMax]
    $bpin setPlacementStatus PLACED
  }
  plain_flop {
    set master [[$block getDataBase] findMaster sg13g2_dfrbpq_1]
    set inst [odb::dbInst_create $block $master fault_plain_flop]
    set core [$block getCoreArea]
    $inst setLocation [expr {[$core xMax] - 20000}] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(FAULT_OUT)
