# ============================================================================
# clock_utils.tcl
# Placement and arrival helpers for the clock hooks
# ============================================================================

proc sink_centroid {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    utl::error FLW 940 "Net [$net getName] has no sinks"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# global_connect skips dont_touch cells, which left the hooks' delay cells
# off VDD and VSS, so open supply pins are tied here directly
proc connect_supplies {} {
  set block  [ord::get_db_block]
  set power  [$block findNet VDD]
  set ground [$block findNet VSS]
  foreach inst [$block getInsts] {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        continue
      }
      switch [[$iterm getMTerm] getSigType] {
        POWER  { $iterm connect $power }
        GROUND { $iterm connect $ground }
      }
    }
    $inst setDoNotTouch $kept
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {master name} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "Cannot create $name"
  }
  $inst setSourceType TIMING
  return $inst
}

# Centre of the cell as near to (x, y) as a row allows, on the site grid
proc place_near {inst x y} {
  set block  [ord::get_db_block]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set want_x [expr {$x - $width / 2}]
  set want_y [expr {$y - $height / 2}]
  set best {}
  foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set left [expr {min(max($want_x, [$box xMin]), [$box xMax] - $width)}]
    set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
    set cost [expr {abs($left - $want_x) + abs([$box yMin] - $want_y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $left [$box yMin] [$row getOrient]]
    }
  }
  lassign $best cost left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

proc inside_macro {x y} {
  if {![info exists ::clock_macro_boxes]} {
    set ::clock_macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $::clock_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The L from start to end whose corner and samples avoid the macros best
proc clear_path {start_x start_y end_x end_y} {
  set best {}
  foreach corner [list [list $end_x $start_y] [list $start_x $end_y]] {
    set path [list [list $start_x $start_y] $corner [list $end_x $end_y]]
    set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set blocked 0
    for {set step 0} {$step <= 40} {incr step} {
      if {[inside_macro {*}[point_on_path $path [expr {$length * $step / 40}]]]} {
        incr blocked
      }
    }
    if {$best eq "" || $blocked < [lindex $best 0]} {
      set best [list $blocked $path]
    }
  }
  return [lindex $best 1]
}

proc point_on_path {path distance} {
  set left $distance
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $length && $length > 0} {
      set share [expr {double($left) / $length}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set left [expr {$left - $length}]
  }
  return [lindex $path end]
}

# Latest (max) or earliest (min) rising clock arrival at a pin in one scene, in ns
proc clock_arrival {pin_name scene side} {
  # Brings arrivals up to date after netlist edits
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found  ""
  set paths  [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 1] ne $scene || ![string match "*(clock prop)*" $tag]} {
      continue
    }
    # A falling source edge reaches inverted registers; count from that edge
    set edge [expr {[lindex $tag 4] eq "v" ? "fall" : "rise"}]
    set time [expr {([$path arrival] - [[sta::find_clock [lindex $tag 3]] time $edge]) * 1e9}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    utl::error FLW 942 "No propagated clock arrival at $pin_name in $scene"
  }
  return $found
}

# Sink pins below a branch root, through the tree's buffers and inverters
proc branch_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkload* [$inst getName]]} {
        continue
      }
      if {[regexp {__(clk)?(buf|inv|dlybuf4s\d+)_\d+$} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Insertion, skew and trunk arrivals of clk_core at ss, by branch
proc clock_core_report {branches} {
  set block [ord::get_db_block]
  set all {}
  utl::report [format "%-8s %6s %8s %8s %8s %8s" branch sinks trunk min max spread]
  foreach {branch name input output} $branches {
    set inst  [$block findInst $name]
    set trunk [clock_arrival "$name/$input" slow max]
    set times {}
    foreach iterm [branch_sinks [[$inst findITerm $output] getNet]] {
      lappend times [clock_arrival [iterm_name $iterm] slow max]
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend all {*}$times
    dict set ::clock_branch_range $branch [list $low $high]
    utl::report [format "%-8s %6d %8.3f %8.3f %8.3f %8.3f" $branch [llength $times] $trunk $low $high [expr {$high - $low}]]
  }
  set low  [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  utl::report [format "clk_core insertion at ss over %d sinks: min %.3f max %.3f skew %.3f ns" \
    [llength $all] $low $high [expr {$high - $low}]]
}

# Worst setup and hold slack of each clock at each corner
proc clock_slack_report {} {
  foreach clock {clk_core clk_dmd hclk} {
    foreach scene {slow fast} {
      set line [format "%-9s %-5s" $clock $scene]
      foreach delay {max min} {
        set paths [find_timing_paths -path_group $clock -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        append line [format "  %s %8s" [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
      }
      utl::report $line
    }
  }
}
