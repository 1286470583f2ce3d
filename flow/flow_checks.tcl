set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc um {value} { ord::dbu_to_microns $value }

# constraints
# A pattern that matches nothing is only a warning of read_sdc, so its output is captured and
# every warning or error in it counts.
set sdc_log ""
if {[catch {tee -variable sdc_log -quiet [list read_sdc $::env(SDC)]} message]} {
  fail "read_sdc stopped: $message"
}
foreach line [split $sdc_log \n] {
  if {[regexp -nocase {warning|error|not found} $line]} {
    fail "[file tail $::env(SDC)]: [string trim $line]"
  }
}

# endpoints and clocks
set setup_log ""
if {[catch {tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks}} message]} {
  fail "check_setup stopped: $message"
}
set shown 0
foreach line [split $setup_log \n] {
  if {[regexp -nocase {^(?:\[warning[^]]*\]|warning:)\s*(.*)$} $line -> summary]} {
    fail "[file tail $::env(SDC)]: $summary"
    set shown 0
  } elseif {[string trim $line] ne "" && [incr shown] <= 10} {
    puts "  [string trim $line]"
  }
}

# legal placement
set placement_log ""
if {[catch {tee -variable placement_log -quiet {check_placement -verbose}} message]} {
  fail "check_placement: $message"
  foreach line [lrange [split $placement_log \n] 0 20] { puts "  $line" }
}

# macros: fixed, inside the core, on the manufacturing grid, apart from each other and from cells
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] == 0} { fail "no macros placed" }
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not FIRM or LOCKED"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    fail "$name reaches out of the core"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid} {
      fail "$name is off the [um $grid] um grid at [um $value]"
      break
    }
  }
}
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [lindex $macros $first]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [lindex $macros $second]
    if {[overlap [$a getBBox] [$b getBBox]]} {
      fail "[$a getName] overlaps [$b getName]"
    }
  }
}
set covered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
  foreach macro $macros {
    if {[overlap [$inst getBBox] [$macro getBBox]] && [incr covered] <= 10} {
      fail "[$inst getName] lies on [$macro getName]"
    }
  }
}
if {$covered > 10} { fail "[expr {$covered - 10}] more cells lie on macros" }

# supplies
# Every power and ground pin must already sit on a supply net of its own kind. The rules of
# global_connect are applied as cells are added, so a pin left open here was cut by hand or by a script.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr open] <= 10} {
        set on [expr {$net eq "NULL" ? "no net" : "[$net getName] ([$net getSigType])"}]
        fail "[$inst getName]/[[$iterm getMTerm] getName] ($kind) is on $on"
      }
    }
  }
}
if {$open > 10} { fail "[expr {$open - 10}] more supply pins off their nets" }

if {$failures} {
  puts "flow check: $failures failures"
  exit 1
}
puts "flow check: passed"
