# every flop becomes its scan twin, with the enable on scan_en
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0

# the twin has two more pins, so the flop is made again under its own name
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_dfrbp(q?)_([12])$} [$master getName] -> q drive]} { continue }
  set twin [$db findMaster sg13g2_sdfrbp${q}_${drive}]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_en
  incr swapped
}
puts "scan swap: $swapped flops"

foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
    error "flop [$inst getName] kept its plain master"
  }
}

# The flops were made again, so exceptions that named them are read back.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
