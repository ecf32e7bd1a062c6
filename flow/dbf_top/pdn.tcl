# ============================================================================
# pdn.tcl -- top ring, spine straps and supply taps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Ring and straps
# ----------------------------------------------------------------------------

# TopMetal1 straps only survive in the spine and channels, because the
# partition abstracts block that layer. TopMetal2 runs across everything.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_core_ring
# The rails reach the straps through via stacks on Metal2 to Metal5. Full
# stacks under 8.8 um straps closed 19% of the Metal2 and Metal4 tracks,
# and the global route of the clock then detoured to 1.5 ns a net (R12a).
# Five cuts a row keep the stacks as narrow as under the 2.2 um straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 5
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions and beam banks
# ----------------------------------------------------------------------------

define_pdn_grid -name partition -macro -cells $partition_master
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary \
  -halo [list $halo_x $halo_y]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# Three taps a rail on the north ring and three on the south ring, over the
# left column, the spine and the right column, so that drop is read from them.
set tap_layer [[[ord::get_db_block] getDataBase] getTech]
set tap_layer [$tap_layer findLayer $supply_pin_layer]
set tap_x [list [expr {$core_llx + $pair_width / 2}] [expr {$die_width / 2}] \
  [expr {$core_urx - $pair_width / 2}]]

foreach net_name {VDD VSS} sig_type {POWER GROUND} {
  set net [$block findNet $net_name]
  set segments {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $tap_layer} {
        continue
      }
      if {[microns [$shape getDX]] > $die_width / 2} {
        lappend segments $shape
      }
    }
  }
  set segments [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $segments]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $sig_type
  $bterm setIoType INOUT
  foreach segment [list [lindex $segments 0] [lindex $segments end]] {
    foreach x $tap_x {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $tap_layer \
        [dbu [expr {$x - $tap_length / 2}]] [$segment yMin] \
        [dbu [expr {$x + $tap_length / 2}]] [$segment yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}
