# ============================================================================
# synth.tcl -- Yosys synthesis of one hardened level
# ============================================================================

yosys -import

set top       $::env(TOP)
set out_dir   $::env(OUT_DIR)
set rtl_files $::env(RTL_FILES)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set period_ps 8333

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -lib $cell_lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top]
foreach module [split [expr {[info exists ::env(BLACKBOX)] ? $::env(BLACKBOX) : ""}]] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files

hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Registers, one flip-flop per RTL bit
# ----------------------------------------------------------------------------

# Arrays are mapped here without widening. Inside synth, opt_mem_widen folds
# the words of a small array into word 0, which renames x[1][b] to x[0][b+w]
# and leaves sign-off's RTL comparison without partners.
yosys proc
memory -nowiden
opt_expr -undriven

# Single-bit registers marked keep pass wreduce and opt_merge untouched, so
# sign-extension bits and equal registers (s_axil_awready and s_axil_wready)
# keep their own flops. A register that only ever loads a constant is still
# folded by opt_dff.
simplemap {t:$dff} {t:$adff} {t:$dffe} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$aldff} {t:$dffsr} {t:$dlatch}
setattr -set keep 1 {t:$_*DFF*} {t:$_DLATCH*}

# ----------------------------------------------------------------------------
# Generic synthesis, hierarchy kept
# ----------------------------------------------------------------------------

synth -top $top
opt -purge

# Registers keep their RTL names for equivalence and scan reports
yosys rename -wire {t:$_*DFF*} {t:$_*SDFF*} {t:$_DLATCH*}

# ----------------------------------------------------------------------------
# Clock gates for register groups with a common enable
# ----------------------------------------------------------------------------

# The test enable is tied low here and joined to scan_en in the floorplan
# stage, so that every inferred gate passes the clock while a chain shifts.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_sdf*
opt

setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle

abc -liberty $cell_lib -D $period_ps -constr $constraints -script $::env(FLOW_DIR)/synth/abc.script \
    -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2

splitnets
opt_clean -purge

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat -liberty $cell_lib
check -assert

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
