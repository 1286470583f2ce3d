set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(HANDOFF_DIR)

# layout views: netlist, parasitics and abstract
# The netlist is written from the same database as the parasitics, so that the antenna diodes,
# whose pins the extraction lists, stay in it. Only cells without signal pins are left out.
if {$::env(VIEW) eq "layout"} {
  read_db $::env(ODB)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {!$signals} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out/iguana_acf.v
  extract_parasitics -ext_model_file $::env(RULES)
  write_spef $out/iguana_acf.spef
  write_abstract_lef -bloat_occupied_layers $out/iguana_acf.lef
  exit
}

# timing view of one corner
# Each corner is written in a session of its own, because with several corners loaded the fast
# view takes the slow clock-to-output and hides hold misses at the next level up.
set corner $::env(VIEW)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $out/iguana_acf.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name iguana_acf_$corner -cell_name iguana_acf $out/iguana_acf_$corner.lib
