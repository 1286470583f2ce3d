set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib
read_db $::env(ODB)

# behind a tree, port budgets count from the registers' mean arrival
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}

# wires extracted after routing, else estimated from the placement
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

puts "corner $corner"
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 4 -format end
report_checks -path_delay max -digits 3
report_design_area
