# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ============================================================================

# Usage: CHECK_ODB=placed.odb CHECK_CONFIG=flow/config.mk openroad -exit check_floorplan.tcl

set failures 0
proc verdict {ok what} {
  global failures
  if {[uplevel 1 [list expr $ok]]} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set box_width        3190.0
set box_height       3077.0
set notch_width      1276.0
set notch_height     1384.0
set die_area_range   {9.72 9.91}
set notch_width_pct  40
set notch_height_pct 45
set utilization      45.0
set utilization_band 0.5
set min_channel      60.0
set halo             20.0
set strap_pitch      6.9
set strap_lift       0.7
set chains_expected  8
set max_chain        1300
set tti_orient       MY
set ir_orients       {R0 MX MY R180}
set sram             sky130_sram_2kbyte_1rw1r_32x512_8

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL  no placed database given in CHECK_ODB"
  exit 1
}
if {![info exists ::env(CHECK_CONFIG)] || ![file exists $::env(CHECK_CONFIG)]} {
  puts "FAIL  no flow configuration given in CHECK_CONFIG"
  exit 1
}

set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

proc setting {key} {
  upvar settings settings
  return [expr {[dict exists $settings $key] ? [dict get $settings $key] : "(unset)"}]
}

verdict {[setting MIN_ROUTING_LAYER] eq "met1"}           "signal routing starts on met1 ([setting MIN_ROUTING_LAYER])"
verdict {[setting MAX_ROUTING_LAYER] eq "met4"}           "signal routing ends on met4 ([setting MAX_ROUTING_LAYER])"
verdict {[setting DIE_WIDTH] == $box_width}              "box width is $box_width um ([setting DIE_WIDTH])"
verdict {[setting DIE_HEIGHT] == $box_height}            "box height is $box_height um ([setting DIE_HEIGHT])"
verdict {[setting NOTCH_WIDTH_PCT] == $notch_width_pct}   "notch width is $notch_width_pct% of the box ([setting NOTCH_WIDTH_PCT])"
verdict {[setting NOTCH_HEIGHT_PCT] == $notch_height_pct} "notch height is $notch_height_pct% of the box ([setting NOTCH_HEIGHT_PCT])"
verdict {[setting CORNERS] eq "slow fast"}                "flow repairs at the slow and fast corners ([setting CORNERS])"
verdict {[setting POST_FLOORPLAN_TCL] ne "(unset)"}       "scan flops are swapped before placement"
verdict {[setting POST_GLOBAL_PLACE_TCL] ne "(unset)"}    "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]

set die_width  [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set die_area   [expr {$die_width * $die_height / 1e6}]
verdict {abs($die_width - $box_width) <= $site_width && abs($die_height - $box_height) <= $row_height} \
  [format "box %.2f x %.2f um is %.0f x %.0f within one site and one row" $die_width $die_height $box_width $box_height]
verdict {$die_area >= [lindex $die_area_range 0] && $die_area <= [lindex $die_area_range 1]} \
  [format "die area %.3f mm2 within %.2f to %.2f" $die_area {*}$die_area_range]

# Notch as the obstructions give it: the largest one at the north-east corner
# of the die sets the corner, and every routing layer must cover it
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]
      && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y} {
    set notch_x [$box xMin]
    set notch_y [$box yMin]
  }
}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {abs([$box xMin] - $notch_x) < 3 * $dbu && abs([$box yMin] - $notch_y) < 3 * $dbu
      && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend covered [[$box getTechLayer] getName]
  }
}

# The corner is snapped to the site and row grid
set cut_width  [expr {([$die xMax] - $notch_x) / $dbu}]
set cut_height [expr {([$die yMax] - $notch_y) / $dbu}]
verdict {abs($cut_width - $notch_width) <= $site_width && abs($cut_height - $notch_height) <= $row_height} \
  [format "notch %.2f x %.2f um at the north-east corner is %.0f x %.0f within one site and one row" \
     $cut_width $cut_height $notch_width $notch_height]
foreach layer {met1 met2 met3 met4 met5} {
  verdict {$layer in $covered} "notch obstructs $layer"
}

proc in_notch {box} {
  upvar notch_x notch_x notch_y notch_y
  return [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
}

set rows_in_notch 0
foreach row [$block getRows] {
  incr rows_in_notch [in_notch [$row getBBox]]
}
verdict {$rows_in_notch == 0} "no row reaches into the notch ($rows_in_notch)"

set straps_in_notch 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        incr straps_in_notch [in_notch $shape]
      }
    }
  }
}
verdict {$straps_in_notch == 0} "no supply shape inside the notch ($straps_in_notch)"

# ----------------------------------------------------------------------------
# Utilization over the L
# ----------------------------------------------------------------------------

set core_area [expr {double([$core dx]) * [$core dy]}]
set cut_area  [expr {double([$core xMax] - min($notch_x, [$core xMax])) * ([$core yMax] - min($notch_y, [$core yMax]))}]
set l_area    [expr {($core_area - $cut_area) / $dbu / $dbu}]

# Planted fault, in this session only: buffers worth two points of
# utilization stacked at the south-west corner of the core
if {[info exists ::env(UTILIZATION_FAULT)] && $::env(UTILIZATION_FAULT) eq "1"} {
  set extra      [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
  set extra_area [expr {double([$extra getWidth]) * [$extra getHeight] / $dbu / $dbu}]
  set count      [expr {int(ceil(0.02 * $l_area / $extra_area))}]
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $extra utilization_fault_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  puts [format "INFO  fault planted, %d cells of %s added (%.0f um2)" $count [$extra getName] [expr {$count * $extra_area}]]
}

set cell_area  0.0
set macro_area 0.0
set cells      0
set unplaced   0
set in_cutout  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    # Filler cells only close the rows after routing
    incr in_cutout [in_notch [$inst getBBox]]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    incr in_cutout [in_notch [$inst getBBox]]
  }
}
set measured [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "INFO  L core %.0f um2, cells %d (%.0f um2), macros %.0f um2, utilization %.3f%%" \
  $l_area $cells $cell_area $macro_area $measured]

# The starting utilization is held on the placed database before the tree.
# Every other stage gets the figure without a verdict (report), and make
# utilization-report stops here (only).
set utilization_mode [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : "hold"}]
switch -- $utilization_mode {
  hold {
    verdict {abs($measured - $utilization) <= $utilization_band} \
      [format "starting utilization over the L %.3f%% is %.1f%% within %.1f points" \
         $measured $utilization $utilization_band]
  }
  report {
    puts [format "INFO  utilization over the L %.3f%%, not held on this database" $measured]
  }
  only {
    exit 0
  }
  default {
    verdict 0 "CHECK_UTILIZATION is hold, report or only ($utilization_mode)"
  }
}
verdict {$unplaced == 0}  "every instance is placed ($unplaced unplaced)"
verdict {$in_cutout == 0} "no cell inside the notch ($in_cutout)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend macros $inst
  }
}
verdict {[llength $macros] == 10} "ten SRAM macros ([llength $macros])"

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set kind [expr {[string match *tti_buffer* $name] ? "tti" : [string match *ir_buffer* $name] ? "ir" : "other"}]
  set allowed [expr {$kind eq "tti" ? [list $tti_orient] : $ir_orients}]
  verdict {[$inst getOrient] in $allowed} "$name orientation [$inst getOrient] in {$allowed}"
  verdict {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed ([$inst getPlacementStatus])"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] && ![in_notch $box]}]
  verdict $inside "$name inside the L core"
  set top  [expr {[$box yMax] / $dbu}]
  set lift [expr {$top - floor(($top - $strap_lift + 0.001) / $strap_pitch) * $strap_pitch}]
  verdict {abs($lift - $strap_lift) < 0.01} [format "%s top edge %.2f um is %.2f above a multiple of %.1f um" $name $top $lift $strap_pitch]
}

# Channels between macros, and the halo kept clear of cells
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]) / $dbu}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]) / $dbu}]
    set gap   [expr {max($gap_x, $gap_y)}]
    if {$gap < $min_channel} {
      verdict 0 [format "channel %.1f um between %s and %s" $gap [$first getName] [$second getName]]
    }
  }
}
verdict 1 "channels between macros checked against $min_channel um"

set in_halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo * $dbu && [$box xMin] < [$keep xMax] + $halo * $dbu
        && [$box yMax] > [$keep yMin] - $halo * $dbu && [$box yMin] < [$keep yMax] + $halo * $dbu} {
      incr in_halo
      break
    }
  }
}
verdict {$in_halo == 0} "no cell within the $halo um halo of a macro ($in_halo)"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  upvar die die notch_x notch_x notch_y notch_y
  set box [lindex [$bterm getBPins] 0]
  if {$box eq ""} {
    return unplaced
  }
  set box [$box getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { return notch }
  if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} { return notch }
  return inside
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  set want [expr {[string match dmd_* $name] ? "west" : [string match tdec_* $name] ? "notch" : "south"}]
  if {$side ne $want} {
    lappend misplaced "$name:$side"
  }
}
verdict {[llength $misplaced] == 0} "signal pins on their edges [lrange $misplaced 0 9]"

set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
verdict {[$clock_pin xMin] < 0.3 * [$die xMax]} \
  [format "clk_core at %.0f um from the south-west corner" [expr {[$clock_pin xMin] / $dbu}]]

# ----------------------------------------------------------------------------
# Clock regions
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow clock_utils.tcl]

set regions {
  intake  u_clocks.u_gate_intake.u_cell  GCLK
  readout u_clocks.u_gate_readout.u_cell GCLK
  combine u_clocks.u_gate_combine.u_cell GCLK
  output  u_clocks.u_gate_output.u_cell  GCLK
  free    u_clocks.u_buf_free.u_cell     X
}

# Sinks and flop box of each region are reported without a verdict. The box
# was the plan's way toward the insertion target, not a target, and SRAM
# clock pins are left out of it.
# Before the tree each output net holds its sinks, after it the sinks hang
# below the tree's buffers, which branch_sinks walks through
puts [format "INFO  %-8s %6s %6s %5s %6s %30s %8s %8s" region sinks flops srams other "flop box (um)" width height]
foreach {region name pin} $regions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict 0 "clock region $region has no instance $name"
    continue
  }
  set flops    0
  set srams    0
  set other    0
  set unplaced 0
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [branch_sinks [[$inst findITerm $pin] getNet]] {
    set sink [$iterm getInst]
    if {[[$sink getMaster] isBlock]} {
      incr srams
      continue
    }
    if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$sink getMaster] getName]]} {
      incr other
      continue
    }
    incr flops
    if {![$sink isPlaced]} {
      incr unplaced
      continue
    }
    set box [$sink getBBox]
    set x0 [expr {min($x0, [$box xMin] / $dbu)}]
    set y0 [expr {min($y0, [$box yMin] / $dbu)}]
    set x1 [expr {max($x1, [$box xMax] / $dbu)}]
    set y1 [expr {max($y1, [$box yMax] / $dbu)}]
  }
  set placed [expr {$flops > 0 && $unplaced == 0}]
  set span_x [expr {$placed ? $x1 - $x0 : 0.0}]
  set span_y [expr {$placed ? $y1 - $y0 : 0.0}]
  set corners [expr {$placed ? [format "%.0f %.0f %.0f %.0f" $x0 $y0 $x1 $y1] : "$unplaced unplaced"}]
  puts [format "INFO  %-8s %6d %6d %5d %6d %30s %8.0f %8.0f" \
    $region [expr {$flops + $srams + $other}] $flops $srams $other $corners $span_x $span_y]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
    incr scan_flops
  } elseif {[regexp {^sky130_fd_sc_hd__e?df} $master]
            && ![string match {*sync_q\[0\]*} [string map {\\ {}} [$inst getName]]]} {
    lappend plain_flops [$inst getName]
  }
}
verdict {[llength $plain_flops] == 0} "every flop but synchronizer first stages is a scan flop ([llength $plain_flops] not)"

# Repair may put buffers on the chain, so a chain net is followed through them
proc chain_fanout {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|dlygate)} $master]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set chains 0
set on_chains 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net     [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length  0
  set ends_out 0
  set visited {}
  while {1} {
    set fanout [chain_fanout $net]
    set next [lsearch -inline -not -glob $fanout {scan_*}]
    if {"scan_out\[$index\]" in $fanout} {
      set ends_out 1
    }
    if {$next eq "" || $next in $visited} {
      break
    }
    lappend visited $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$length > 0 && $ends_out} {
    incr chains
    incr on_chains $length
  }
  verdict {$length <= $max_chain} "chain $index holds $length flops (at most $max_chain)"
}
verdict {$chains == $chains_expected} "stitched chains $chains of $chains_expected"
verdict {$on_chains == $scan_flops} "every scan flop is on a chain ($on_chains of $scan_flops)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
