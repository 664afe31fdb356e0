# Liberty of one corner for the cells, pads, SRAMs and the matcher

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
if {$corner eq "fast"} {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  read_liberty ${sram_lib}_fast_1p32V_m55C.lib
} else {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty ${sram_lib}_slow_1p08V_125C.lib
}
read_liberty $::env(MATCH_RESULTS)/katun_match_$corner.lib
