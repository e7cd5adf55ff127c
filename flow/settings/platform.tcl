# ============================================================================
# platform.tcl : IHP SG13G2 kit files and library choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lef  $platform_dir/lef/sg13g2_stdcell.lef
set sram_name RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lef  $platform_dir/lef/$sram_name.lef
set site_name CoreSite

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------

set corners {slow typ fast}

set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ)  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

set sram_lib(slow) $platform_dir/lib/${sram_name}_slow_1p08V_125C.lib
set sram_lib(typ)  $platform_dir/lib/${sram_name}_typ_1p20V_25C.lib
set sram_lib(fast) $platform_dir/lib/${sram_name}_fast_1p32V_m55C.lib

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# Clock gates come only from the RTL wrapper, and probe and hold cells carry
# shapes on every layer.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell  {sg13g2_tielo L_LO}
set buffer_cell   {sg13g2_buf_1 A X}
set abc_driver    sg13g2_buf_4
set abc_load_ff   6.0

# Scan twin of every flip-flop that synthesis may use
set scan_twin(sg13g2_dfrbp_1)  sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2)  sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2

set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set filler_cells     {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
