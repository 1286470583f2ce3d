source [file dirname [info script]]/corner_libs.tcl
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
