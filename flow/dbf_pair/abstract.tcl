# ============================================================================
# abstract.tcl -- partition LEF and timing model, one corner
# ============================================================================

source [file dirname [info script]]/setup.tcl

set stage [env_or PD_ABSTRACT_STAGE final]

# One corner a session, because a view written with several corners loaded
# takes the slow clock-to-output into the fast model and hides hold.
if {[llength $corners] != 1} {
  utl::error FLW 110 "abstract needs exactly one corner in PD_CORNERS, got '$corners'"
}
set corner [lindex $corners 0]

read_views $corners $sram_masters
read_db $out_dir/$stage.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Once the tree is built it is propagated, so the view's arcs carry the
# partition's insertion delay. A routed database takes the extraction that
# sign-off uses at this corner (maximum RC at slow, minimum at fast).
set routed [expr {$stage ni {3_place 4_cts}}]
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
source $::repo_dir/flow/lib/timing_view.tcl
timing_setup [view_sdc $sdc $out_dir/abstract_$corner.sdc]

set spef [env_or PD_VIEW_SPEF ""]
if {$routed && ($spef eq "" || ![file readable $spef])} {
  utl::error FLW 111 "abstract of a routed stage needs PD_VIEW_SPEF, got '$spef'"
}
proc refresh_parasitics {} {
  if {$::routed} {
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
}
refresh_parasitics

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The top's SDC derates the view's arcs as cells, by the same factors
proc sdc_derate {sdc side} {
  set handle [open $sdc r]
  set text [read $handle]
  close $handle
  if {![regexp "set_timing_derate\\s+-$side\\s+(\[0-9.\]+)\\s+-cell_delay" $text -> value]} {
    utl::error FLW 112 "no $side cell derate in $sdc"
  }
  return $value
}
set late_derate  [sdc_derate $sdc late]
set early_derate [sdc_derate $sdc early]

# Clock slews span the top's tree at the partition pins; loads the top's
# port nets and the SDC's 0.020 pF
set clock_slews [env_or PD_VIEW_CLOCK_SLEWS {0.02 0.06 0.10 0.14 0.18 0.24 0.32 0.45}]
set loads       {0.0 0.005 0.020 0.050 0.100 0.200 0.400}
# Data slews span the top's drivers at the partition inputs: up to 1.66 ns
# at the slow corner (run R25b), under the kit's 2.5 ns limit
set data_slews  [env_or PD_VIEW_DATA_SLEWS {0.0 0.1 0.2 0.35 0.5 0.65 0.8 1.0 1.25 1.6 2.0}]

# One property of the view undone at a time, for the run record's table
set ::view_port_wires [env_or PD_VIEW_PORT_WIRES 1]
set ::view_arcs       [env_or PD_VIEW_ARCS split]
if {![env_or PD_VIEW_DERATE 1]} {
  foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
  }
}

set view [view_characterise $clock_slews $data_slews $loads $sram_masters refresh_parasitics]
set area [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]] * \
                [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]}]
view_write $out_dir/${design}_$corner.lib ${design}_$corner $design $area $view $clock_slews $data_slews $loads \
  $late_derate $early_derate
puts "views: $design $corner written, [dict size [dict get $view inputs]] input figures,\
  [dict size [dict get $view outputs]] output tables"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
