# ============================================================================
# macros.tcl
# SRAM placement around the data flow of the L
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

set tti_banks {}
set ir_banks  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    continue
  }
  if {[string match "*tti_buffer*" [$inst getName]]} {
    lappend tti_banks $inst
  } elseif {[string match "*ir_buffer*" [$inst getName]]} {
    lappend ir_banks $inst
  }
}

# Bank order by name, so bank k of each buffer always takes slot k
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}
set tti_banks [by_name $tti_banks]
set ir_banks  [by_name $ir_banks]
if {[llength $tti_banks] != 3 || [llength $ir_banks] != 7} {
  utl::error FLW 910 "Expected 3 TTI and 7 IR banks, found [llength $tti_banks] and [llength $ir_banks]"
}

# ----------------------------------------------------------------------------
# Grid of the plan
# ----------------------------------------------------------------------------

set master  [[lindex $ir_banks 0] getMaster]
set width   [$master getWidth]
set height  [$master getHeight]
# Channels of 60 um at least once the top edges are snapped down
set channel [expr {67 * $dbu}]

# Macros stand 40 um off the core edges. With the 20 um halo a strip of
# rows stays behind each, where repair buffers and antenna diodes for the
# pins on that side can be legalized; a soft blockage keeps global
# placement out of it.
set edge    [expr {40 * $dbu}]

set notch_x [expr {[$die xMax] * (100 - $::env(NOTCH_WIDTH_PCT)) / 100}]
set notch_y [expr {[$die yMax] * (100 - $::env(NOTCH_HEIGHT_PCT)) / 100}]

# Every macro stands at an outer edge of the L, so that the logic fills one
# connected area between them and no region surrounds a block of macros.
# The TTI column takes the south half of the west edge, port 0 facing the
# intake. The IR banks form two groups around the combine logic at the
# inner corner: four along the south and east edges of the band under the
# notch, three along the north edge of the arm and below its middle bank.
# The arm's corridor to the notch (about 420 um) holds the output unit and
# the tdec pins; the band's strip under the notch (about 250 um) holds the
# pins of the notch's south edge.
set west_x  [expr {[$core xMin] + $edge}]
set south_y [expr {[$core yMin] + $edge}]
set east_x  [expr {[$core xMax] - $edge - $width}]
set north_y [expr {[$core yMax] - $edge - $height}]
set step_x  [expr {$width + $channel}]
set step_y  [expr {$height + $channel}]

set tti_slots [list \
  [list $west_x $south_y] \
  [list $west_x [expr {$south_y + $step_y}]] \
  [list $west_x [expr {$south_y + 2 * $step_y}]]]

set ir_slots [list \
  [list $west_x                        $north_y] \
  [list [expr {$west_x + $step_x}]     $north_y] \
  [list [expr {$west_x + $step_x}]     [expr {$north_y - $step_y}]] \
  [list [expr {$east_x - $step_x}]     $south_y] \
  [list $east_x                        $south_y] \
  [list $east_x                        [expr {$south_y + $step_y}]] \
  [list $east_x                        [expr {$south_y + 2 * $step_y}]]]

# HARQ_IR_PLAN = inward keeps every IR clock pin within about 3 mm of the
# clk_core pin: five banks as two columns in the band's south-east, two in
# a row across the arm's south half, and the arm north of them left empty
if {$::env(HARQ_IR_PLAN) eq "inward"} {
  set inner_x [expr {$east_x - $step_x}]
  set ir_slots [list \
    [list $inner_x                       [expr {$south_y + 2 * $step_y}]] \
    [list $west_x                        [expr {$north_y - $step_y}]] \
    [list [expr {$west_x + $step_x}]     [expr {$north_y - $step_y}]] \
    [list $inner_x                       $south_y] \
    [list $east_x                        $south_y] \
    [list $east_x                        [expr {$south_y + $step_y}]] \
    [list $inner_x                       [expr {$south_y + $step_y}]]]
}

# ----------------------------------------------------------------------------
# Snapping
# ----------------------------------------------------------------------------

# Columns on the site grid. Top edges 0.7 um above a multiple of 6.9 um,
# which keeps the met5 straps and row ends clear of the macro pins. The
# SRAM abstract's met3 obstruction strip, 0.62 to 0.76 um below the top
# edge, then straddles a global-route gcell line; lying inside one gcell it
# closes the gcell edge above the read pins on met2 and met4, and with the
# tops at 0.8 um the read nets of TTI bank 1 and IR bank 5 ran along the
# macro edge for up to 400 um (design review DR-40).
proc snap_slot {slot} {
  upvar core core dbu dbu height height
  lassign $slot x y
  set site  [expr {round(0.46 * $dbu)}]
  set pitch [expr {round(6.9 * $dbu)}]
  set lift  [expr {round(0.7 * $dbu)}]
  set x     [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set top   [expr {(($y + $height - $lift) / $pitch) * $pitch + $lift}]
  return [list $x [expr {$top - $height}]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# TTI banks mirrored so that port 0 (clk0, csb0, web0, low address bits)
# faces the intake in the east and port 1 data faces the read-out above.
foreach inst $tti_banks slot $tti_slots {
  $inst setOrient MY
  $inst setLocation {*}[snap_slot $slot]
  $inst setPlacementStatus FIRM
}

# IR banks turned so that both clock pins lie nearest the middle of the
# cluster, where the combine gate is placed.
set gate_x 0
set gate_y 0
foreach slot $ir_slots {
  set gate_x [expr {$gate_x + [lindex $slot 0] + $width / 2}]
  set gate_y [expr {$gate_y + [lindex $slot 1] + $height / 2}]
}
set gate_x [expr {$gate_x / [llength $ir_slots]}]
set gate_y [expr {$gate_y / [llength $ir_slots]}]

# With the inward plan each bank takes the turn whose farther clock pin lies
# nearest the clk_core pin
set clock_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set clock_x   [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set clock_y   [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
foreach inst $ir_banks slot $ir_slots {
  set best {}
  foreach orient {R0 MX MY R180} {
    $inst setOrient $orient
    $inst setLocation {*}[snap_slot $slot]
    set reach 0
    foreach pin {clk0 clk1} {
      set box [[$inst findITerm $pin] getBBox]
      if {$::env(HARQ_IR_PLAN) eq "inward"} {
        set reach [expr {max($reach, abs(([$box xMin] + [$box xMax]) / 2 - $clock_x) \
                                   + abs(([$box yMin] + [$box yMax]) / 2 - $clock_y))}]
      } else {
        set reach [expr {$reach + abs(([$box xMin] + [$box xMax]) / 2 - $gate_x) \
                                + abs(([$box yMin] + [$box yMax]) / 2 - $gate_y)}]
      }
    }
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $orient $reach]
    }
  }
  $inst setOrient [lindex $best 0]
  $inst setLocation {*}[snap_slot $slot]
  $inst setPlacementStatus FIRM
}

# Halos as empty exclusive regions, which global placement respects
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [concat $tti_banks $ir_banks] {
  set box [$inst getBBox]
  set region [odb::dbRegion_create $block "halo_[$inst getId]"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
  utl::info FLW 911 [format "%-50s %-5s %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# Soft blockages keep global placement out of the channels between facing
# macros, whose mouths otherwise overflow in global routing.
set macros [concat $tti_banks $ir_banks]
set widest [expr {150 * $dbu}]
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set low_x  [expr {max([$a xMin], [$b xMin])}]
    set high_x [expr {min([$a xMax], [$b xMax])}]
    set low_y  [expr {max([$a yMin], [$b yMin])}]
    set high_y [expr {min([$a yMax], [$b yMax])}]
    if {$high_x > $low_x && $low_y - $high_y > 0 && $low_y - $high_y <= $widest} {
      set blockage [odb::dbBlockage_create $block $low_x $high_y $high_x $low_y]
      $blockage setSoft
    } elseif {$high_y > $low_y && $low_x - $high_x > 0 && $low_x - $high_x <= $widest} {
      set blockage [odb::dbBlockage_create $block $high_x $low_y $low_x $high_y]
      $blockage setSoft
    }
  }
}

# The strips between the macros and the core edges, for the same reason
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] <= $widest} {
    [odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]] setSoft
  }
  if {[$core xMax] - [$box xMax] <= $widest} {
    [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] [$box yMax]] setSoft
  }
  if {[$box yMin] - [$core yMin] <= $widest} {
    [odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [$box yMin]] setSoft
  }
  if {[$core yMax] - [$box yMax] <= $widest} {
    [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [$core yMax]] setSoft
  }
}
