# sign-off's slow and fast corners, with the kit's SRAM views, and a routed design timed as
# after the clock tree
proc open_routed {cell_dir database sdc} {
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  define_corners slow fast
  foreach {corner cells sram} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $cell_dir/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Each repair round on a routed database starts from a record of every cell. Cells that the round
# leaves as they were are locked while it legalizes, and only nets on changed cells lose their
# wires. The scripts that source this set ::block and ::start.

proc record {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc unchanged {inst places} {
  set name [$inst getName]
  expr {[dict exists $places $name] &&
    [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}
}

proc legalize {} {
  set locked {}
  set spares {}
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend spares $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst $::start]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $spares {
    $inst setPlacementStatus FIRM
  }
  check_placement
}

proc changed_nets {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {[unchanged $inst $::start]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  return [dict values $nets]
}

# extraction as sign-off does it
# The rules hold no via resistance and the database holds the wire estimate's, so the cuts take
# the technology LEF's values while the wires are extracted. Sign-off spreads the nominal rules
# by 12% of capacitance to its slow and fast corners.
set ::extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set ::cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::corner_spread {slow 1.12 fast 0.88}

proc extract {folder name} {
  set tech [ord::get_db_tech]
  set held {}
  dict for {layer ohms} $::cut_ohms {
    set cut [$tech findLayer $layer]
    lappend held $cut [$cut getResistance]
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  foreach {cut ohms} $held {
    $cut setResistance $ohms
  }
  set spef $folder/$name.spef
  write_spef $spef
  set stream [open $spef]
  set text [read $stream]
  close $stream
  set at [string first "*C_UNIT 1 PF" $text]
  if {$at < 0} {
    error "$spef holds no *C_UNIT 1 PF line to scale"
  }
  dict for {corner scale} $::corner_spread {
    set scaled $folder/${name}_$corner.spef
    set stream [open $scaled w]
    puts -nonewline $stream [string replace $text $at [expr {$at + 11}] "*C_UNIT $scale PF"]
    close $stream
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}
