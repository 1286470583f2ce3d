set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set folder $::env(HANDOFF_DIR)
set modes $::env(MODES)
set corners {slow typ fast}
set keepout $::env(KEEPOUT_BOX)
set route_box $::env(KEEPOUT_ROUTE_BOX)
set route_layers $::env(KEEPOUT_ROUTE_LAYERS)

set complaint {^\s*(\[(ERROR|WARNING)|(Error|Warning):)}
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc fail_each {what items} {
  foreach item [lrange $items 0 9] { fail "$what $item" }
  if {[llength $items] > 10} { fail "$what [expr {[llength $items] - 10}] more" }
}

# Any error or warning while a file is read counts, except the two that the kit's corners and
# the modes, all loaded in one session, always give.
proc read_quietly {what command} {
  set log ""
  set status [catch {tee -quiet -variable log $command} message]
  set problems [lsearch -all -inline -regexp [split $log \n] $::complaint]
  set problems [lsearch -all -inline -not -regexp $problems {STA-(9719|1556)}]
  if {$status} { lappend problems $message }
  fail_each "$what:" [lmap problem $problems { string trim $problem }]
  expr {!$status && ![llength $problems]}
}

# views
set views {iguana_acf.gds iguana_acf.v iguana_acf.lef iguana_acf_pins.csv}
foreach corner $corners { lappend views iguana_acf_$corner.spef iguana_acf_$corner.lib }
foreach mode $modes { lappend views $mode.sdc }
set present [dict create]
foreach view $views {
  set path [file join $folder $view]
  if {[file isfile $path] && [file size $path] > 0} {
    dict set present $view $path
  } else {
    fail "missing view $view"
  }
}

# layout: nothing in the keep-out, nothing on the route layers in the route box, and nothing on the
# chip's layers
if {[dict exists $present iguana_acf.gds]} {
  set script [file join [file dirname [file normalize [info script]]] .. scripts keepout_gds.py]
  set status [catch {exec $::env(PYTHON_EXE) $script [dict get $present iguana_acf.gds] \
    --layers $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --keepout {*}$keepout \
    --route-box {*}$route_box --route-layers {*}$route_layers --chip-layers {*}$::env(CHIP_LAYERS) 2>@1} output]
  foreach line [split $output \n] {
    if {$line eq "child process exited abnormally"} { continue }
    if {[regsub {^FAIL:? } $line {} message]} {
      fail "iguana_acf.gds: $message"
    } elseif {[regexp {^read |: (met|missed)$} $line]} {
      puts $line
    } elseif {[string trim $line] ne ""} {
      fail "iguana_acf.gds: $line"
    }
  }
  if {$status ? ![regexp -line {^FAIL} $output] : [llength [regexp -all -inline -line {: met$} $output]] != 2} {
    fail "iguana_acf.gds: layout check stopped"
  }
}

# kit
set kit_libraries [dict create]
foreach {corner cells sram} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C} {
  foreach file [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib \
      $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib] {
    if {[read_quietly [file tail $file] [list read_liberty $file]]} {
      puts "read [file tail $file] (kit, $corner)"
    }
    dict lappend kit_libraries $corner $file
  }
}
foreach file [list $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef] {
  if {[read_quietly [file tail $file] [list read_lef $file]]} {
    puts "read [file tail $file] (kit)"
  }
}

# netlist and parasitics
if {![dict exists $present iguana_acf.v]
    || ![read_quietly iguana_acf.v [list read_verilog [dict get $present iguana_acf.v]]]
    || ![read_quietly iguana_acf.v {link_design iguana_acf}]} {
  puts "handoff check: stopped without a netlist, $failures failures"
  exit 1
}
set block [ord::get_db_block]
puts "read iguana_acf.v: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

set parasitics 1
foreach corner $corners {
  set file iguana_acf_$corner.spef
  if {![dict exists $present $file]} {
    set parasitics 0
    continue
  }
  set stream [open [dict get $present $file]]
  set unit ""
  for {set count 0} {$count < 100 && [gets $stream line] >= 0} {incr count} {
    if {[regexp {^\*C_UNIT\s+(.*\S)} $line -> unit]} { break }
  }
  close $stream
  if {$unit eq ""} {
    fail "$file has no capacitance unit in its header"
  } else {
    puts "read $file: capacitance unit $unit"
  }
  if {![read_quietly $file [list read_spef -name handoff_$corner [dict get $present $file]]]} {
    set parasitics 0
  }
}

# constraints
# Each file is first run where only constraint commands exist, so that a procedure, a sourced
# file or a variable fails here and not in the session of the chip.
set plain {create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_clock_sense set_sense set_case_analysis set_logic_zero
  set_logic_one set_logic_dc set_disable_timing set_timing_derate set_driving_cell set_drive
  set_input_transition set_load set_fanout_load set_port_fanout_number set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path group_path set_max_transition
  set_max_capacitance set_max_fanout set_max_time_borrow set_min_pulse_width set_clock_gating_check
  set_data_check set_ideal_network set_ideal_latency set_operating_conditions set_wire_load_model
  set_wire_load_mode set_units current_design get_ports get_pins get_cells get_nets get_clocks
  get_lib_cells get_lib_pins all_inputs all_outputs all_clocks all_registers list}
proc count_command {args} { incr ::commands }
proc answer_query {args} { return "" }

set constrained {}
foreach mode $modes {
  if {![dict exists $present $mode.sdc]} { continue }
  set path [dict get $present $mode.sdc]
  set stream [open $path]
  set text [read $stream]
  close $stream
  set sandbox [interp create]
  foreach command [$sandbox eval info commands] {
    if {$command ni {rename list}} { $sandbox eval [list rename $command {}] }
  }
  foreach command $plain {
    if {[string match get_* $command] || [string match all_* $command]} {
      interp alias $sandbox $command {} answer_query
    } elseif {$command ne "list"} {
      interp alias $sandbox $command {} count_command
    }
  }
  $sandbox eval {rename rename {}}
  set commands 0
  if {[catch {$sandbox eval $text} message]} {
    fail "$mode.sdc is no plain SDC: $message"
    interp delete $sandbox
    continue
  }
  interp delete $sandbox

  set log ""
  set status [catch {tee -quiet -variable log [list read_sdc -echo -mode $mode $path]} message]
  set command ""
  set problems {}
  foreach line [split $log \n] {
    if {[regexp {STA-1556} $line]} { continue }
    if {[regexp $complaint $line]} {
      lappend problems "[string trim $line] at: [string range $command 0 120]"
    } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
      set command [string trim $line]
    }
  }
  if {$status} { lappend problems $message }
  fail_each "$mode.sdc:" $problems
  if {!$status && ![llength $problems]} {
    puts "read $mode.sdc: $commands commands"
    lappend constrained $mode
  }
}

# block views
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
proc compare {ports names view} {
  fail_each "$view lacks port" [lmap port $ports { expr {$port in $names ? [continue] : $port} }]
  fail_each "$view has a pin that the netlist lacks:" \
    [lmap name $names { expr {$name in $ports ? [continue] : $name} }]
}

set table [dict create]
if {[dict exists $present iguana_acf_pins.csv]} {
  set stream [open [dict get $present iguana_acf_pins.csv]]
  set rows [lsearch -all -inline -not -regexp [split [string trim [read $stream]] \n] {^#}]
  close $stream
  set columns [split [lindex $rows 0] ,]
  set missing [lmap column {pin direction edge layer x y width height} {
    expr {$column in $columns ? [continue] : $column}
  }]
  if {[llength $missing]} {
    fail "iguana_acf_pins.csv has no column [join $missing {, }]"
  } else {
    foreach row [lrange $rows 1 end] {
      set entry [dict create]
      foreach column $columns value [split $row ,] { dict set entry $column $value }
      dict set table [dict get $entry pin] $entry
    }
    puts "read iguana_acf_pins.csv: [dict size $table] pins"
    compare $ports [dict keys $table] iguana_acf_pins.csv
  }
}

if {[dict exists $present iguana_acf.lef]
    && [read_quietly iguana_acf.lef [list read_lef [dict get $present iguana_acf.lef]]]} {
  set master [[ord::get_db] findMaster iguana_acf]
  if {$master eq "NULL"} {
    fail "iguana_acf.lef has no macro iguana_acf"
  } else {
    set width [$master getWidth]
    set height [$master getHeight]
    set pins [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} { continue }
      set layers {}
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
          lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
      if {![llength $boxes]} {
        fail "iguana_acf.lef has no shape for [$mterm getName]"
        continue
      }
      set x [expr {([tcl::mathfunc::min {*}[lmap {a b c d} $boxes {set a}]] \
        + [tcl::mathfunc::max {*}[lmap {a b c d} $boxes {set c}]]) / 2.0}]
      set y [expr {([tcl::mathfunc::min {*}[lmap {a b c d} $boxes {set b}]] \
        + [tcl::mathfunc::max {*}[lmap {a b c d} $boxes {set d}]]) / 2.0}]
      set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
      set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      dict set pins [$mterm getName] [list $edge [lsort -unique $layers]]
    }
    puts "read iguana_acf.lef: [dict size $pins] signal pins,\
      [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um"

    # the keep-out open on every layer, and the route box on the route layers
    lassign [lmap value $keepout { ord::microns_to_dbu $value }] x0 y0 x1 y1
    lassign [lmap value $route_box { ord::microns_to_dbu $value }] route_x0 route_y0 route_x1 route_y1
    set inside {}
    set count 0
    foreach box [$master getObstructions] {
      incr count
      set layer [expr {[$box getTechLayer] eq "NULL" ? "a via" : [[$box getTechLayer] getName]}]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set area keep-out
      } elseif {$layer in $route_layers && [$box xMin] < $route_x1 && [$box xMax] > $route_x0
          && [$box yMin] < $route_y1 && [$box yMax] > $route_y0} {
        set area "route box"
      } else {
        continue
      }
      set points [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %g [ord::dbu_to_microns $value]
      }]
      lappend inside "$layer in the $area: [join $points]"
    }
    if {!$count} { fail "iguana_acf.lef has no obstruction" }
    fail_each "iguana_acf.lef: obstruction on" $inside
    if {$count && ![llength $inside]} {
      puts "read iguana_acf.lef: $count obstructions, none in the keep-out or on [join $route_layers /] in the route box"
    }
    compare $ports [dict keys $pins] iguana_acf.lef
    set moved {}
    dict for {name place} $pins {
      if {![dict exists $table $name]} { continue }
      lassign $place edge layers
      set row [dict get $table $name]
      if {$edge ne [dict get $row edge] || $layers ne [list [dict get $row layer]]} {
        lappend moved "$name: [join $layers /] on the $edge edge, the pin table gives\
          [dict get $row layer] on the [dict get $row edge] edge"
      }
    }
    fail_each "iguana_acf.lef has" $moved
  }
}

# timing
# The slacks are for the record only. Sign-off judges timing.
proc owner {pin} {
  set name [get_full_name $pin]
  string range $name 0 [expr {[string last / $name] - 1}]
}

set timed [expr {$parasitics && [llength $constrained]}]
if {!$timed} {
  fail "timing not run, without parasitics or constraints"
} elseif {[catch {
  foreach mode $constrained {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $kit_libraries $corner] -spef handoff_$corner
    }
  }
  foreach corner $corners {
    set_scene [lindex $constrained 0]_$corner
    # An input that nothing reads has no net in the parasitics.
    set log ""
    tee -quiet -variable log {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $log -> none listed partial]} {
      fail "iguana_acf_$corner.spef: annotation report not read: [string trim $log]"
      continue
    }
    # The outputs of the spare cells and of the revision field's open tie cells drive nothing.
    set unread {}
    set open 0
    foreach item [lsearch -all -inline -not [lmap line [split $listed \n] {string trim $line}] {}] {
      set bterm [$block findBTerm $item]
      set iterm [$block findITerm $item]
      if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $item]] }
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"
          && ![llength [[$bterm getNet] getITerms]]} {
        lappend unread $item
      } elseif {$iterm ne "NULL" && [$iterm isOutputSignal] && ([$iterm getNet] eq "NULL"
          || ([llength [[$iterm getNet] getITerms]] == 1 && ![llength [[$iterm getNet] getBTerms]]))} {
        incr open
      } else {
        fail "iguana_acf_$corner.spef: unannotated driver $item"
      }
    }
    if {[llength $unread] + $open != $none} {
      fail "iguana_acf_$corner.spef: $none unannotated drivers, [llength $unread] of them listed as unread inputs\
        and $open as open outputs"
    } elseif {$partial != 0} {
      fail "iguana_acf_$corner.spef: $partial partially unannotated drivers"
    } else {
      puts "read iguana_acf_$corner.spef: every driver annotated but $open open outputs[expr {[llength $unread] ? "\
        and the unread input [join $unread {, }]" : ""}]"
    }
  }
  foreach mode $constrained {
    foreach corner $corners {
      set scene ${mode}_$corner
      puts [format "timing %s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $corner \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
  }

  # hold at the scan outputs
  foreach mode $constrained {
    set_scene ${mode}_fast
    set slacks [lmap port [lsort -dictionary [lmap port [get_ports scan_out*] { get_full_name $port }]] {
      format "%s %.3f" $port [get_property [get_ports $port] slack_min]
    }]
    puts "hold at the scan outputs, $mode fast: [join $slacks {, }] ns"
  }

  # An input that nothing reads is no unconstrained endpoint of the block.
  foreach mode $constrained {
    set_mode $mode
    set log ""
    tee -quiet -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
      -loops -generated_clocks}
    set summary ""
    set items {}
    foreach line [concat [split $log \n] {{Warning: end}}] {
      if {[regexp {STA-1556} $line]} { continue }
      if {[regexp -nocase {^(?:\[warning[^]]*\]|warning:)\s*(.*)$} $line -> next]} {
        if {[string match -nocase "*unconstrained endpoint*" $summary]} {
          set items [lmap item $items {
            set bterm [$block findBTerm $item]
            if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"
                && ![llength [[$bterm getNet] getITerms]]} {
              puts "check_setup $mode: $item is an input that nothing reads"
              continue
            }
            set item
          }]
          if {[llength $items]} { fail_each "check_setup $mode: unconstrained endpoint" $items }
        } elseif {$summary ne ""} {
          fail "check_setup $mode: $summary [join [lrange $items 0 9]]"
        }
        set summary $next
        set items {}
      } elseif {[string trim $line] ne ""} {
        lappend items [string trim $line]
      }
    }
  }

  # clock insertion at the port registers
  # Port registers are those with a path from or to a port that has a budget. Each arrival is
  # taken midway between early and late, as for the reference pins.
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] { dict lappend clock_pins [owner $pin] $pin }
  set asynchronous [dict create]
  foreach pin [all_registers -async_pins] { dict set asynchronous [get_full_name $pin] 1 }
  set data [dict create]
  foreach pin [all_registers -data_pins] {
    if {![dict exists $asynchronous [get_full_name $pin]]} { dict set data [get_full_name $pin] 1 }
  }
  foreach mode $constrained {
    set_mode $mode
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
      if {[llength [get_property $port clocks]] || ![llength [get_property $port clock_domains]]} { continue }
      if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set registers [dict create]
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      if {[dict exists $data [get_full_name $pin]]} { dict set registers [owner $pin] 1 }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if {[dict exists $clock_pins [owner $pin]]} { dict set registers [owner $pin] 1 }
    }
    foreach corner {slow fast} {
      foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        set arrivals {}
        dict for {instance -} $registers {
          foreach pin [dict get $clock_pins $instance] {
            set text ""
            tee -quiet -variable text [list report_arrival -scene ${mode}_$corner -digits 6 $pin]
            if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
              lappend arrivals [expr {($early + $late) / 2}]
            }
          }
        }
        if {![llength $arrivals]} {
          fail "insertion $mode $corner $clock: no port register found"
          continue
        }
        puts [format "insertion %s %s %s: %d port registers, min %.3f mean %.3f max %.3f ns" \
          $mode $corner $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
          [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
      }
    }
  }
} message]} {
  fail "timing stopped: $message"
}

# block Liberty
# Each view is read into a scene of its own corner only once timing is done, so that no timing of
# the flat netlist can see it.
foreach corner $corners {
  set file iguana_acf_$corner.lib
  if {![dict exists $present $file]} { continue }
  set command [list read_liberty [dict get $present $file]]
  if {$timed} { set command [linsert $command 1 -corner [lindex $constrained 0]_$corner] }
  if {![read_quietly $file $command]} { continue }
  if {[catch {get_lib_pins iguana_acf_$corner/iguana_acf/*} found] || ![llength $found]} {
    fail "$file has no cell iguana_acf in a library iguana_acf_$corner"
    continue
  }
  set names [lmap pin $found { get_name $pin }]
  set names [lsearch -all -inline -not -exact $names VDD]
  set names [lsearch -all -inline -not -exact $names VSS]
  puts "read $file: [llength $names] pins"
  compare $ports $names $file
}

if {$failures} {
  puts "handoff check: $failures failures"
  exit 1
}
puts "handoff check: passed"
