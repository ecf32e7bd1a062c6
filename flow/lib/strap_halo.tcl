# ============================================================================
# strap_halo.tcl -- TopMetal1 capacity beside the supply straps, for the
# incremental global routes of the top's repair stages
# ============================================================================

# The global router takes a TopMetal1 track that no strap covers as free,
# but a wire on a track closer to a strap than the layer's spacing plus half
# its width breaks the spacing rule. The top's TopMetal1 tracks stand
# 3.36 um apart and its straps 8.8 um wide, so one such track lies beside
# each strap, and in a 7.2 um column of global-route cells it can be the
# only track. In run R23 the top's first antenna stage gave u_ifft1/_035_ a
# guide up such a column over u_ifft1's bank, beside a VSS strap; the
# detailed router could put the net only on the neighbouring gap's tracks,
# all of them taken, and after 64 iterations and a repair pass it left a
# 132 um TopMetal1 short to an engine clock net.
#
# strap_halos_create puts a routing obstruction over each TopMetal1 strap,
# wider by the layer's spacing plus half its width (less 1 nm) on each
# side, which covers exactly the tracks that a wire cannot use. It is made
# before 'global_route -start_incremental' and removed by strap_halos_destroy
# after '-end_incremental', so that the detailed router sees the straps
# alone: a wire at the closest legal place overlaps the halo. On R23's
# hold-stage database, the antenna stage's global route with the halos
# took u_ifft1/_035_ round the bank on Metal5 rather than up that column.
#
# Only a level that routes on TopMetal1 (the top) gets them; the partition
# routes up to Metal5 and its stages are unchanged.

proc tm1_obstruction_count {} {
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set count 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      incr count
    }
  }
  return $count
}

proc strap_halos_create {} {
  set ::strap_halos {}
  set ::strap_halo_base [tm1_obstruction_count]
  if {$::max_routing_layer ne "TopMetal1"} {
    return 0
  }
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2 - 1}]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        lappend ::strap_halos [odb::dbObstruction_create $block $layer \
          [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
      }
    }
  }
  if {[llength $::strap_halos] == 0} {
    utl::error FLW 180 "strap halos: no TopMetal1 strap found on a level that routes on TopMetal1"
  }
  puts "strap halos: [llength $::strap_halos] TopMetal1 straps, [expr {$reach / 1000.0}] um beside each"
  return [llength $::strap_halos]
}

proc strap_halos_destroy {} {
  foreach obstruction $::strap_halos {
    odb::dbObstruction_destroy $obstruction
  }
  set count [llength $::strap_halos]
  set ::strap_halos {}
  if {![info exists ::strap_halo_base]} {
    set ::strap_halo_base 0
  }
  set left [expr {[tm1_obstruction_count] - $::strap_halo_base}]
  if {$left != 0} {
    utl::error FLW 181 "strap halos: $left TopMetal1 obstructions left after removing $count"
  }
}
