set out $::env(FILL_EFFECT_DIR)
file mkdir $out
set_thread_count $::env(FILL_EFFECT_THREADS)
source [file dirname [info script]]/round.tcl
if {[info exists ::env(RULES)]} {
  set ::extraction_rules $::env(RULES)
}

# the layout's DEF, read as sign-off reads it, at sign-off's slow and fast corners
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
foreach {corner cell_view sram_view} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $cells/sg13g2_stdcell_$cell_view.lib
  read_liberty -corner $corner $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_view.lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc measure {name} {
  extract $::out $name
  set stream [open $::out/$name.spef]
  set total 0.0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*D_NET \S+ (\S+)} $line -> capacitance]} {
      set total [expr {$total + $capacitance}]
    }
  }
  close $stream
  file delete $::out/$name.spef
  puts [format "%s: wire and pin capacitance %.2f pF, worst setup slow %.3f ns, worst hold fast %.3f ns, setup tns slow %.3f ns" \
    $name $total [worst_slack -corner slow -max] [worst_slack -corner fast -min] [total_negative_slack -corner slow -max]]
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
  return $total
}

# The extraction reads the fill as the database holds it, then without it, and then with every
# fill shape joined to VSS as a supply wire, which bounds what floating fill could add.
set drawn [measure as_drawn]
set shapes {}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  lappend shapes [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  odb::dbFill_destroy $fill
}
if {![llength $shapes]} {
  error "the database holds no fill"
}
set bare [measure without_fill]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
foreach {layer x0 y0 x1 y1} $shapes {
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 FILLWIRE
}
set grounded [measure grounded_fill]
puts [format "fill effect: %d shapes; as drawn %+.2f pF against no fill, grounded %+.2f pF" \
  [expr {[llength $shapes] / 5}] [expr {$drawn - $bare}] [expr {$grounded - $bare}]]
