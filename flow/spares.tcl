source [file dirname [info script]]/spare_plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
global spare_rows spare_resets spare_tie_low spare_tie_high spare_tie_fanout spare_centres spare_clocks
spare_layout $block
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::search_limit [ord::microns_to_dbu 40]

# fixed shapes a cluster must not overlap
# The soft blockages over the SRAM stack keep only the global placer out of the pin channels,
# where the readout's clusters stand.
set ::obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [ord::microns_to_dbu 4]
    lappend ::obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst isFixed]} {
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [$blockage getBBox]
  lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_span {row x width} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} { return 0 }
  foreach obstacle $::obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return 0 }
  }
  return 1
}

# rows by height, each height holding the rows that macros split
set ::rows_at [dict create]
foreach row [$block getRows] {
  dict lappend ::rows_at [[$row getBBox] yMin] $row
}
set ::heights [lsort -integer [dict keys $::rows_at]]

proc row_at {height x width} {
  foreach row [dict get $::rows_at $height] {
    if {[free_span $row $x $width]} { return $row }
  }
  return ""
}

# two abutting rows and the left edge of the free slot nearest a centre
proc find_slot {x y widths} {
  set start [lsearch -bisect -integer $::heights $y]
  set best ""
  foreach row_step {0 -1 1 -2 2 -3 3 -4 4 -5 5} {
    set index [expr {max(0, $start) + $row_step}]
    if {$index < 0 || $index + 1 >= [llength $::heights]} { continue }
    set lower [lindex $::heights $index]
    set upper [lindex $::heights [expr {$index + 1}]]
    set left [expr {$x - [tcl::mathfunc::max {*}$widths] / 2}]
    set left [expr {$left - $left % $::site_width}]
    for {set shift 0} {$shift <= $::search_limit} {incr shift $::site_width} {
      foreach candidate [list [expr {$left + $shift}] [expr {$left - $shift}]] {
        set lower_row [row_at $lower $candidate [lindex $widths 0]]
        set upper_row [row_at $upper $candidate [lindex $widths 1]]
        if {$lower_row ne "" && $upper_row ne ""} {
          set cost [expr {$shift + abs($lower - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $lower_row $upper_row $candidate] }
          break
        }
      }
      if {$best ne "" && $shift > [lindex $best 0]} { break }
    }
  }
  if {$best eq ""} { error "no free slot for a spare cluster near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]" }
  lrange $best 1 end
}

proc place_row {cells row left} {
  set x $left
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# reset net of each clock's registers, behind its synchronizer's bypass mux
# The spare flip-flops join it ahead of the reset tree, so a patch finds their reset in place.
source [file dirname [info script]]/reset_root.tcl
set reset_nets [dict create]
dict for {clock sync} $spare_resets {
  dict set reset_nets $clock [reset_root_net $block $sync]
}

# clusters
set clusters 0
set spares 0
dict for {region centres} $spare_centres {
  set clock [dict get $spare_clocks $region]
  set index 0
  foreach centre $centres {
    set prefix spare_${region}_$index
    incr index
    incr clusters

    # spare cells and their inputs to tie
    set placed_rows {}
    set inputs {}
    set counts [dict create]
    foreach row $spare_rows {
      set cells {}
      foreach cell $row {
        lassign $cell kind master
        set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$number + 1}]
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$number]
        incr spares
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} { continue }
          switch [$mterm getName] {
            CLK { $iterm connect [[$block findBTerm $clock] getNet] }
            RESET_B { $iterm connect [dict get $reset_nets $clock] }
            default { lappend inputs $iterm }
          }
        }
        lappend cells $inst
      }
      lappend placed_rows $cells
    }

    # low ties within the fanout limit, and a high tie left open for a later patch
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
      set number [llength $ties]
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${prefix}_tielo_$number]
      set net [odb::dbNet_create $block ${prefix}_low_$number]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend ties $tie
    }
    lappend ties [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${prefix}_tiehi_0]
    lset placed_rows 0 [concat [lindex $placed_rows 0] $ties]

    # flip-flops stay free until the clock tree is built, which refuses dont_touch sinks
    foreach inst [concat {*}$placed_rows] {
      if {![string match *_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }

    # two abutting rows at the nearest free slot
    set widths {}
    foreach cells $placed_rows {
      set width 0
      foreach inst $cells { incr width [[$inst getMaster] getWidth] }
      lappend widths $width
    }
    lassign $centre x y
    lassign [find_slot [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $widths] lower upper left
    place_row [lindex $placed_rows 0] $lower $left
    place_row [lindex $placed_rows 1] $upper $left
    lappend ::obstacles [list $left [[$lower getBBox] yMin] [expr {$left + [tcl::mathfunc::max {*}$widths]}] \
      [[$upper getBBox] yMax]]
  }
}
puts "spare cells: $spares in $clusters clusters"

# revision field: the two tie cells of each bit side by side, four bits a row, by the read logic
set revision_rows {{} {}}
set loads {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach polarity {high low} {
    set inst [$block findInst "u_registers.u_revision.g_bit\[$bit\].u_$polarity"]
    if {$inst eq "NULL"} { error "revision bit $bit has no $polarity tie cell" }
    lset revision_rows [expr {$bit / 4}] end+1 $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst} { lappend loads [$load getInst] }
      }
    }
  }
}
set x 0
set y 0
foreach load $loads {
  lassign [$load getLocation] load_x load_y
  incr x $load_x
  incr y $load_y
}
set widths {}
foreach cells $revision_rows {
  set width 0
  foreach inst $cells { incr width [[$inst getMaster] getWidth] }
  lappend widths $width
}
lassign [find_slot [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}] $widths] lower upper left
place_row [lindex $revision_rows 0] $lower $left
place_row [lindex $revision_rows 1] $upper $left
puts "revision field: 16 tie cells at [ord::dbu_to_microns $left] [ord::dbu_to_microns [[$lower getBBox] yMin]]"
global_connect
