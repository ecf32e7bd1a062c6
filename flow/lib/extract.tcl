# ============================================================================
# extract.tcl -- parasitics of a routed database, nominal, max and min
# ============================================================================

# Run as: PD_SETUP=flow/LEVEL/setup.tcl PD_STAGE=NAME openroad -no_init -exit extract.tcl
source $::env(PD_SETUP)
set stage $::env(PD_STAGE)

read_views {slow} $sram_masters [expr {[info exists block_views] ? $block_views : {}}]
read_db $out_dir/$stage.odb

# The kit ships nominal rules only. Sign-off takes their capacitance times
# 1.12 for maximum RC and 0.88 for minimum RC, and so does the flow. Each
# adjust_rc scales the extraction as made, not the one before it: the ratio
# 0.88 / 1.12 used here before gave 0.786 of nominal at the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out_dir/${stage}_max.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $out_dir/${stage}_min.spef
