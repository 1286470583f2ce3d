set block [ord::get_db_block]
set ::reset_fanout_limit 8
set ::reset_wire_cap 0.173
set ::reset_buffers {}

proc member_point {member} {
  lassign [$member getLocation] x y
  list $x $y
}

# loads of a net, followed through the buffers already on it
proc tree_loads {net buffers_name} {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        set loads [concat $loads [tree_loads $output buffers]]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# groups of about equal size, cut across the longer side of their box
proc split_groups {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $items]) * $first / $count))}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc group_center {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Each buffer stands on the group member nearest the group's centroid rather than on the
# centroid itself, which can fall on an SRAM or in the keep-out.
proc nearest_point {items x y} {
  set best ""
  set distance Inf
  foreach item $items {
    set d [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best [lrange $item 1 2]
    }
  }
  return $best
}

proc pick_buffer {load_cap} {
  foreach {size limit} {2 40.0 4 80.0 8 160.0} {
    if {$load_cap < $limit} { return sg13g2_buf_$size }
  }
  return sg13g2_buf_16
}

proc new_buffer {prefix master x y} {
  set index [llength $::reset_buffers]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] ${prefix}_buffer_$index]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${prefix}_net_$index]
  [$inst findITerm X] connect $net
  lappend ::reset_buffers $inst
  list $inst $net
}

# Items are {iterm x y}. The net is split into as many groups as the remaining depth needs, and
# each group gets a buffer sized by its wire and pin load.
proc build_level {prefix net items level} {
  set fanout_limit $::reset_fanout_limit
  set wire_cap $::reset_wire_cap
  set count [llength $items]
  if {$count <= $fanout_limit} {
    foreach item $items {
      [lindex $item 0] connect $net
    }
    return [list [list $level $count]]
  }
  set below 1
  while {$below * $fanout_limit < $count} {
    set below [expr {$below * $fanout_limit}]
  }
  set groups [split_groups $items [expr {min($fanout_limit, int(ceil(double($count) / $below)))}]]
  set record {}
  foreach group $groups {
    lassign [group_center $group] x y
    lassign [nearest_point $group $x $y] x y
    set length 0.0
    foreach item $group {
      set length [expr {$length + abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    }
    set length [ord::dbu_to_microns [expr {int($length)}]]
    # a group of three or more routes in about 0.6 of its star length
    if {[llength $group] > 2} { set length [expr {$length * 0.6}] }
    set load_cap [expr {$length * $wire_cap + 5.0 * [llength $group]}]
    lassign [new_buffer $prefix [pick_buffer $load_cap] $x $y] inst child
    [$inst findITerm A] connect $net
    lappend record [list $level 1 [[$inst getMaster] getName]]
    set record [concat $record [build_level $prefix $child $group [expr {$level + 1}]]]
  }
  return $record
}

# reset trees
# The buffers that the floorplan's repair put behind each synchronizer's mux are replaced by a
# tree planned from the placed loads. Every level splits its loads into at most eight groups of equal size.
source [file dirname [info script]]/reset_root.tcl
foreach {domain sync} {core u_core_reset fabric u_fabric_reset} {
  set root_net [reset_root_net $block $sync]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} { set mux [$iterm getInst] }
  }

  set old_buffers {}
  set loads [tree_loads $root_net old_buffers]
  set reset_pins 0
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr reset_pins }
  }
  # capture registers are dont_touch by now, which would refuse the change of their reset net
  set held {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
    $iterm disconnect
  }
  foreach inst $old_buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
  }
  set items [lmap iterm $loads {
    concat [list $iterm] [member_point [$iterm getInst]]
  }]

  # The root buffer sits at the mux, which is too weak for the die-wide first level.
  set prefix reset_tree_$domain
  set first [llength $::reset_buffers]
  lassign [member_point $mux] x y
  lassign [new_buffer $prefix sg13g2_buf_16 $x $y] root child
  [$root findITerm A] connect $root_net
  set record [build_level $prefix $child $items 1]
  set built [lrange $::reset_buffers $first end]
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  set levels [dict create]
  set cells [dict create]
  foreach entry $record {
    lassign $entry level count master
    if {$master ne ""} {
      dict incr levels $level
      dict incr cells $master
    }
  }
  dict incr cells sg13g2_buf_16
  puts [format "reset tree %s: %d loads (%d reset pins), %d buffers removed, %d buffers in %d levels %s, cells %s" \
    $domain [llength $loads] $reset_pins [llength $old_buffers] [llength $built] \
    [expr {[dict size $levels] + 1}] [list $levels] [list $cells]]
}

global_connect

# Repair and hold fixing leave the trees as planned. Their nets are short enough for the cells'
# slew and capacitance limits, and a buffer added by repair would unbalance the levels.
foreach inst $::reset_buffers {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
