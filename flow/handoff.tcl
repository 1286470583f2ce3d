set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(HANDOFF_DIR)

# layout views: netlist and abstract
# The netlist keeps the antenna diodes, whose pins the parasitics list. Only cells without signal
# pins are left out.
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
  write_abstract_lef -bloat_occupied_layers $out/logs/abstract.lef
  exit
}

# parasitics, one SPEF per extraction corner
# They are extracted from the layout's DEF as sign-off extracts them, with the cuts at the
# technology LEF's resistance. The rules hold one model, so the corners differ only in the
# capacitance unit of the header.
if {$::env(VIEW) eq "parasitics"} {
  source [file dirname [info script]]/round.tcl
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  dict for {layer ohms} $::cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RULES)
  write_spef $out/logs/extracted.spef
  foreach {corner scale} [string map {= " "} $::env(CAP_SCALE)] {
    set source [open $out/logs/extracted.spef rb]
    set target [open $out/iguana_acf_$corner.spef wb]
    set scaled 0
    while {!$scaled && [gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
        set line "*C_UNIT [format %g [expr {$value * $scale}]] $unit"
        set scaled 1
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} { error "$out/logs/extracted.spef has no *C_UNIT line" }
    puts "iguana_acf_$corner.spef: capacitance scaled by $scale"
  }
  file delete $out/logs/extracted.spef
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

# The parasitics come before the constraints, because the port budgets pick their reference
# register by its clock arrival when the constraints are read, as sign-off does.
read_spef $out/iguana_acf_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name iguana_acf_$corner -cell_name iguana_acf $out/iguana_acf_$corner.lib

# clock-to-output of every output and the mean register arrival of each clock, without derates as
# in the model, for the model check
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set arrivals [open $out/logs/$corner.arrivals.tsv w]
foreach clock [all_clocks] {
  puts $arrivals "mean\t[get_name $clock]\t[format %.4f [mean_clock_arrival $clock]]"
}
foreach port [all_outputs] {
  foreach side {min max} {
    set path [find_timing_paths -path_delay $side -to $port]
    if {![llength $path]} { continue }
    puts $arrivals [join [list $side [get_full_name $port] [get_name [get_property $path startpoint_clock]] \
      [format %.4f [get_property $path arrival]]] \t]
  }
}
close $arrivals
