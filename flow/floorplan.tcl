set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_verilog $::env(NETLIST)
link_design iguana_acf

set utilization 0.53
set aspect 1.3
set keepout 250.0
set sram_area 900614.0
set site_width 0.48
set row_height 3.78
# power ring: offset 4.5, two 5 um rings 2 um apart, and room to the die edge
set ring 20.0

set db [ord::get_db]
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# cell area, and the growth when every flop takes its scan twin
set cell_area 0.0
set scan_increase 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^sg13g2_dfrbpq?_[12]$} $name]} {
    set twin [$db findMaster [string map {sg13g2_dfrbp sg13g2_sdfrbp} $name]]
    set scan_increase [expr {$scan_increase + [master_area $twin] - $area}]
    incr flops
  }
}
set scan_area [expr {$cell_area + $scan_increase}]

# core rectangle on the site grid
set core_area [expr {($scan_area + $sram_area) / $utilization + $keepout * $keepout}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set margin_x [expr {ceil($ring / $site_width) * $site_width}]
set margin_y [expr {ceil($ring / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set start_utilization [expr {($scan_area + $sram_area) / \
  ($core_width * $core_height - $keepout * $keepout)}]

set out [open $::env(OUTLINE) w]
puts $out [format "# flops %d, netlist cells %.1f um2, scan increase %.1f um2" \
  $flops $cell_area $scan_increase]
puts $out [format "# core %.2f x %.2f um (%.0f um2), starting utilization %.4f" \
  $core_width $core_height [expr {$core_width * $core_height}] $start_utilization]
puts $out [format "export SCAN_CELL_AREA = %.1f" $scan_area]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" \
  $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
close $out
puts [exec cat $::env(OUTLINE)]
