set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

# placed: cells and supply straps; routed: signal and clock wires over the cells
if {$::env(VIEW) eq "routed"} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
} else {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1600.0}] $::env(PNG)
