# Design, kit views and synthesis settings for diveq

set design_top diveq
set design_parameters {LANES=2}
set thread_count 8

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib(slow) $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
set cell_lib(typical) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_lib(typical) $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib(fast) $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# synthesis
set synth_period_ps 7272
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
