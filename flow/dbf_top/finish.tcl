# ============================================================================
# finish.tcl -- top final database, netlist and GDS
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_views $corners $sram_masters $block_views

# PD_FINISH_FROM=5_route writes the GDS of the routed database before the
# ECO rounds, for an early sign-off look
read_db $out_dir/[env_or PD_FINISH_FROM 5_ant].odb

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------

write_db  $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out_dir/final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The platform's .lyt lists no LEF, and relative paths would count from the
# DEF's folder. A run-time copy names every LEF by its full path, the
# partition abstract too, whose cell is then filled from the partition's GDS.
set lefs [concat $::tech_lef $::cell_lef [lmap master $sram_masters {file join $::sram_dir lef $master.lef}] \
  $pair_dir/$partition_master.lef]
set kit_gds [concat $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  [lmap master $sram_masters {file join $::sram_dir gds $master.gds}] $pair_dir/final.gds]

# Via cells of the DEF carry the design's name, so that they never merge with
# the partition's vias of the same name but another size.
set tech [read [set file [open $::platform_dir/sg13g2.lyt]]][close $file]
set tech [string map [list <lef-files></lef-files> \
  [join [lmap lef $lefs {string cat <lef-files> $lef </lef-files>}] ""] \
  <via-cellname-prefix>VIA_</via-cellname-prefix> \
  <via-cellname-prefix>VIA_${design}_</via-cellname-prefix>] $tech]
set file [open $out_dir/klayout.lyt w]
puts -nonewline $file $tech
close $file

# The kit's SRAM layouts hold a few bit-kit cells that are empty by design
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

exec [env_or KLAYOUT klayout] -zz -rd design_name=$design -rd in_def=$out_dir/final.def \
  -rd in_files=[join $kit_gds " "] -rd seal_file= -rd out_file=$out_dir/final.gds \
  -rd tech_file=$out_dir/klayout.lyt -rd layer_map=$::platform_dir/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
