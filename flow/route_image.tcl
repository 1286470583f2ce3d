set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

# signal and clock wires over the cells, supply straps left out
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
save_image -resolution [expr {$height / 1600.0}] $::env(PNG)
