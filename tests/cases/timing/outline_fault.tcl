# ============================================================================
# outline_fault.tcl -- floorplan database with one seeded outline fault
# ============================================================================

# Run as: FAULT=wide_channel|narrow_core FAULT_IN=in.odb FAULT_OUT=out.odb \
#         openroad -no_init -exit tests/cases/timing/outline_fault.tcl
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
  wide_channel {
    # The upper partitions move 10 um north, so both channels exceed 25 um
    set die_center [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "dbf_pair" && [[$inst getBBox] yMin] > $die_center} {
        $inst setPlacementStatus PLACED
        $inst setLocation [[$inst getBBox] xMin] [expr {[[$inst getBBox] yMin] + 10 * $scale}]
      }
    }
  }
  narrow_core {
    # The core loses 100 um on its east side, which moves both utilization
    # and aspect ratio off the specification
    set core [$block getCoreArea]
    $block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [expr {[$core xMax] - 100 * $scale}] [$core yMax]]
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_OUT)
