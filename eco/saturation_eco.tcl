# ============================================================================
# saturation_eco.tcl
# Symmetric saturation patch on the routed database
# ============================================================================

# Release 1.2 clamps every combined soft value to -15 where release 1.1 gave
# -16. In the netlist that is one change per value at the cmb_value
# registers of harq_combine, whose next state D[4:0] feeds both the IR
# write-back and the tdec link:
#
#   D0' = D0 | (D4 & ~D3 & ~D2 & ~D1 & ~erased)
#
# A received position saturates to 10000 exactly when its total is -16 or
# less. An erased position on a retransmission passes the old value
# through, so the erased flag must block the patch there.
#
# The erased flag's register (u_combine.taken_sum, an sdfxtp_1 or _2) lies
# 200 um or more from the value's bit-0 register, and run r22 took the flag
# straight to the patch: the flag of stream 2, lane 2 then broke the ss
# capacitance and slew limits (107.8 fF against 102.5, 1.573 ns against 1).
# Each patch therefore reads the flag through a buf_2 beside the flag's
# register, which adds one buffer input to the register's net. For the same
# reason a data tap (D1 to D4) whose driver is a logic gate, not a buffer,
# and lies more than 50 um from the bit-0 register is read through a buf_2
# beside that driver: run r23 took D3 of stream 0, lane 0 straight from an
# a21oi_1 185 um away and broke its ss limits (46.22 fF against 44.87,
# 1.522 ns against 1). Buffers that repair placed on the data nets drive
# such branches within the limits in run r23.

source $::env(HARQ_FLOW_DIR)/clock_utils.tcl

set reports $::env(ECO_REPORTS)
file mkdir $reports

read_db $::env(ECO_IN)
set block [ord::get_db_block]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "no master $name"
  }
  return $master
}

# Registers by bus and bit, from names such as u_combine.cmb_value\[7\]$_SDFF_PP0_
proc register_bits {block buses} {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_combine\.[a-z_]+)\[([0-9]+)\]} $name -> bus bit] && $bus in $buses} {
      dict lappend found $bus,$bit $inst
    }
  }
  return $found
}

proc register {registers bus bit} {
  if {![dict exists $registers $bus,$bit] || [llength [dict get $registers $bus,$bit]] != 1} {
    utl::error FLW 941 "no single register for $bus bit $bit"
  }
  return [lindex [dict get $registers $bus,$bit] 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 942 "[$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

# ----------------------------------------------------------------------------
# Registers of each combined value
# ----------------------------------------------------------------------------

set lanes     3
set soft_bits 5
set sum_bits  11

set detect_master [find_master sky130_fd_sc_hd__nor4_1]
set clamp_master  [find_master sky130_fd_sc_hd__a21o_1]
set flag_master   [find_master sky130_fd_sc_hd__buf_2]

set registers [register_bits $block {u_combine.cmb_value u_combine.taken_sum}]
set values {}
for {set stream 0} {$stream < 3} {incr stream} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set base [expr {($stream * $lanes + $lane) * $soft_bits}]
    set bits {}
    for {set bit 0} {$bit < $soft_bits} {incr bit} {
      lappend bits [register $registers u_combine.cmb_value [expr {$base + $bit}]]
    }
    set erased_index [expr {($stream * $lanes + $lane) * $sum_bits + $sum_bits - 1}]
    set erased [register $registers u_combine.taken_sum $erased_index]
    lappend values [list $stream $lane $bits $erased]
  }
}

# Data taps read through a buffer beside their driver: value index and bit
# to the driver instance
set tap_distance 50000
set taps {}
foreach value $values {
  lassign $value stream lane bits erased
  set anchor [lindex $bits 0]
  for {set bit 1} {$bit < $soft_bits} {incr bit} {
    set driver "NULL"
    foreach iterm [[pin_net [lindex $bits $bit] D] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [string match *buf_* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [inst_center $driver] dx dy
    lassign [inst_center $anchor] ax ay
    if {abs($dx - $ax) + abs($dy - $ay) > $tap_distance} {
      dict set taps $stream,$lane,$bit $driver
    }
  }
}
utl::report "eco: [dict size $taps] data taps buffered beside their drivers"

# ----------------------------------------------------------------------------
# Room beside the registers
# ----------------------------------------------------------------------------

# Only the fillers near each value's bit-0 register and its erased-flag
# register make way, so that the rest of the filler pattern stays as
# released
set window 20000
set removed_fillers 0
set anchors {}
foreach value $values {
  lappend anchors [[lindex [lindex $value 2] 0] getBBox] [[lindex $value 3] getBBox]
}
dict for {key driver} $taps {
  lappend anchors [$driver getBBox]
}
foreach anchor $anchors {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < [$anchor xMin] - $window || [$box xMin] > [$anchor xMax] + $window
        || [$box yMax] < [$anchor yMin] - $window || [$box yMin] > [$anchor yMax] + $window} {
      continue
    }
    odb::dbInst_destroy $inst
    incr removed_fillers
  }
}

# Every released cell is locked while the new cells are legalized
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend released $inst
    $inst setPlacementStatus LOCKED
  }
}

# ----------------------------------------------------------------------------
# Patch cells
# ----------------------------------------------------------------------------

set new_insts {}
set touched_nets {}
foreach value $values {
  lassign $value stream lane bits erased
  set name  "eco_sat_s${stream}_l${lane}"

  set data {}
  foreach register $bits {
    lappend data [pin_net $register D]
  }
  set erased_net [pin_net $erased Q]

  # Taps of D1 to D4 through a buffer beside a distant gate driver
  for {set bit 1} {$bit < $soft_bits} {incr bit} {
    if {![dict exists $taps $stream,$lane,$bit]} {
      continue
    }
    set driver  [dict get $taps $stream,$lane,$bit]
    set tap_net [odb::dbNet_create $block ${name}_d${bit}]
    set tap     [odb::dbInst_create $block $flag_master ${name}_tap${bit}]
    [$tap findITerm A] connect [lindex $data $bit]
    [$tap findITerm X] connect $tap_net
    lassign [inst_center $driver] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    lappend new_insts $tap
    dict set touched_nets [[lindex $data $bit] getName] [lindex $data $bit]
    lset data $bit $tap_net
  }

  set low_net   [odb::dbNet_create $block ${name}_low]
  set bit_net   [odb::dbNet_create $block ${name}_bit0]
  set flag_net  [odb::dbNet_create $block ${name}_erased]
  set flag      [odb::dbInst_create $block $flag_master ${name}_flag]
  set detect    [odb::dbInst_create $block $detect_master ${name}_detect]
  set clamp     [odb::dbInst_create $block $clamp_master ${name}_clamp]

  # The erased flag, buffered beside its register
  [$flag findITerm A] connect $erased_net
  [$flag findITerm X] connect $flag_net

  # low = ~D1 & ~D2 & ~D3 & ~erased
  [$detect findITerm A] connect [lindex $data 1]
  [$detect findITerm B] connect [lindex $data 2]
  [$detect findITerm C] connect [lindex $data 3]
  [$detect findITerm D] connect $flag_net
  [$detect findITerm Y] connect $low_net

  # D0' = (low & D4) | D0
  [$clamp findITerm A1] connect $low_net
  [$clamp findITerm A2] connect [lindex $data 4]
  [$clamp findITerm B1] connect [lindex $data 0]
  [$clamp findITerm X]  connect $bit_net

  set register [lindex $bits 0]
  [$register findITerm D] disconnect
  [$register findITerm D] connect $bit_net

  foreach {inst anchor} [list $flag $erased $detect $register $clamp $register] {
    lassign [inst_center $anchor] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
  }
  foreach net [concat $data [list $erased_net $flag_net $low_net $bit_net]] {
    dict set touched_nets [$net getName] $net
  }
}
connect_supplies

# One clear site on each side, so that no released cell's pin access changes
set_placement_padding -instances [lmap inst $new_insts {$inst getName}] -left 1 -right 1
detailed_placement -max_displacement {200 40}
check_placement -verbose

foreach inst $released {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst $new_insts {
  lassign [inst_center $inst] x y
  utl::report [format "eco: %-28s %-26s at %8.2f %8.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
utl::report "eco: [llength $new_insts] cells added, $removed_fillers fillers taken out, [dict size $touched_nets] nets to route"

# ----------------------------------------------------------------------------
# Changed nets, and the scratch session's inputs
# ----------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. A router started on
# this database re-reads every released wire and rips up nets beside the
# violations that it reads there, so that reset pins far from the patch
# lose their wires and then find no access point (runs r18 and r21). The
# changed nets are therefore routed in a scratch session that holds every
# other net as fixed special wiring (eco/hold_route.py), and their wires are
# spliced back into this database (eco/splice_eco.tcl).
set work $::env(ECO_WORK)
file mkdir $work
set names [open $work/changed_nets.txt w]
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $names $name
}
close $names

set cells [open $work/new_cells.txt w]
foreach inst $new_insts {
  puts $cells [$inst getName]
}
close $cells

set lefs [open $work/lefs.txt w]
puts $lefs [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] "\n"]
close $lefs

# The flow's routing settings, for the scratch session outside the flow
set settings [open $work/route_settings.txt w]
puts $settings "fastroute $::env(HARQ_FLOW_DIR)/fastroute.tcl"
puts $settings "adjustment $::env(HARQ_GRT_ADJUSTMENT)"
close $settings

write_def $work/placed.def
write_db $::env(ECO_OUT)
