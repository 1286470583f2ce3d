# revision field: both tie cells of every bit, and the nets between them and the read logic,
# stay as synthesis left them, so that dead-logic removal and tie repair leave the open ones
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {![string match *u_revision.g_bit* [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
  }
  $inst setDoNotTouch 1
  incr held
}
puts "revision field: $held tie cells held"
