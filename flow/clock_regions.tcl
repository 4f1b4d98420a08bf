# ============================================================================
# clock_regions.tcl
# Shallow regional clock trees by recursive bisection
# ============================================================================

# Items are {key x y}. Each cut falls along the longer side of the group's
# box, at the share of groups that each half will hold, so that the leaves
# come out equal in size and no larger than the limit. With a load limit in
# pF, a group is also cut while its pins and estimated wire exceed it.
proc group_load {items} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set xs     [lmap item $items {lindex $item 1}]
  set ys     [lmap item $items {lindex $item 2}]
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set count  [llength $items]
  set wire   [expr {max($width + $height, 0.7 * sqrt($count * $width * $height))}]
  return [expr {$count * 0.0018 + $wire * 0.000215}]
}

proc bisect_items {items limit {max_load 0}} {
  set count [llength $items]
  if {$count <= $limit && ($max_load <= 0 || $count < 2 || [group_load $items] <= $max_load)} {
    return [list $items]
  }
  set groups [expr {max(2, int(ceil(double($count) / $limit)))}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set left_groups [expr {$groups / 2}]
  set cut [expr {int(round(double($count) * $left_groups / $groups))}]
  return [concat [bisect_items [lrange $sorted 0 [expr {$cut - 1}]] $limit $max_load] \
                 [bisect_items [lrange $sorted $cut end] $limit $max_load]]
}

proc items_centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {round($sum_x / [llength $items])}] [expr {round($sum_y / [llength $items])}]]
}

# Builds buffer levels under root_net: leaves of at most leaf_size sinks,
# then levels of at most fanout buffers, until the top level has no more
# than fanout buffers within the level load, which hang on root_net.
# Returns the new nets.
proc build_region_tree {root_net prefix leaf_size fanout leaf_master master} {
  set block [ord::get_db_block]
  set items {}
  foreach iterm [$root_net getITerms] {
    # SRAM clock pins stay on the gate; the balance hook gives each a leaf
    if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm $x $y]
  }
  foreach item $items {
    [lindex $item 0] disconnect
  }

  set nets  {}
  set level 0
  set limit $leaf_size
  set cell  $leaf_master
  while {1} {
    set groups [bisect_items $items $limit [expr {$level == 0 ? $::env(HARQ_LEAF_LOAD) : $::env(HARQ_LEVEL_LOAD)}]]
    # A level that would not halve the level below only adds delay
    if {$level > 0 && 2 * [llength $groups] > [llength $items]} {
      break
    }
    set next {}
    set index 0
    foreach group $groups {
      lassign [items_centroid $group] x y
      set name   ${prefix}_l${level}_$index
      set buffer [new_buffer $cell $name]
      place_near $buffer $x $y
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      foreach item $group {
        [lindex $item 0] connect $net
      }
      lassign [inst_center $buffer] bx by
      lappend next [list [$buffer findITerm A] $bx $by]
      lappend nets $net
      incr index
    }
    utl::info FLW 960 [format "%-24s level %d: %4d buffers over %5d loads" $prefix $level \
      [llength $next] [llength $items]]
    set items $next
    incr level
    set limit $fanout
    set cell  $master
    if {[llength $items] <= $fanout && [group_load $items] <= $::env(HARQ_LEVEL_LOAD)} {
      break
    }
  }

  # One root buffer beside the driver takes the top level, because a gate
  # cell driving the spread top level directly gave slews of over 4 ns
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [inst_center [$iterm getInst]] x y
    }
  }
  set name   ${prefix}_root
  set buffer [new_buffer $master $name]
  place_near $buffer $x $y
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach item $items {
    [lindex $item 0] connect $net
  }
  [$buffer findITerm A] connect $root_net
  lappend nets $net
  return $nets
}
