# the cells' and the SRAMs' views of one corner
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib
