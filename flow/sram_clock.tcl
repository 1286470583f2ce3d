# The SRAM clock pins leave the tree while it is built, so that the tree does not balance them
# with the registers. The clock tree hook gives them a branch of their own.
set ::sram_clock_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} { continue }
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] eq "NULL"} { error "[$inst getName]/A_CLK is not connected" }
  lappend ::sram_clock_insts [$inst getName]
  $pin disconnect
}
if {[llength $::sram_clock_insts] != 6} { error "found [llength $::sram_clock_insts] SRAM clock pins, not 6" }
set ::sram_clock_insts [lsort -dictionary $::sram_clock_insts]
puts "sram clock: [llength $::sram_clock_insts] pins held out of the tree"
