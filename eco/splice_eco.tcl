# ============================================================================
# splice_eco.tcl
# Wires of the changed nets into the patched database, fill, database
# ============================================================================

# ECO_IN is the patched, placed database of the ECO's placement script
# (eco/saturation_eco.tcl, eco/clock_eco.tcl), whose changed nets have no
# wires. ECO_WORK/routed_nets.txt lists the nets that
# eco/hold_route.py routed: the changed nets and the released nets that it
# rerouted because they blocked them. Their wires here are removed, and
# ECO_WORK/wires.tcl (made by eco/def_wires.py from the scratch session's
# routed DEF) draws them again with the same segments, vias and patches.
# Every other wire stays as released.

set work $::env(ECO_WORK)
set reports $::env(ECO_REPORTS)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc read_list {path} {
  set f [open $path]
  set names [split [string trim [read $f]] "\n"]
  close $f
  return $names
}
set changed [read_list $work/changed_nets.txt]
set routed [read_list $work/routed_nets.txt]
set rerouted 0
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 956 "splice: no net $name"
  }
  if {$name ni $changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::report "eco: [llength $changed] changed nets, $rerouted released nets rerouted"

# ----------------------------------------------------------------------------
# Antenna diodes of the scratch session
# ----------------------------------------------------------------------------

# Each diode goes to the site where the scratch session's repair put it.
# Only fillers can stand there, since that session held every other cell
# where it stands here; they make way and are placed again at the end.
source $::env(HARQ_FLOW_DIR)/clock_utils.tcl
set diodes {}
foreach line [read_list $work/diodes.txt] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name x y orient pin net_name
  set master [[ord::get_db] findMaster $master_name]
  set net [$block findNet $net_name]
  if {$master eq "NULL" || $net eq "NULL" || $net_name ni $routed} {
    utl::error FLW 957 "splice: diode line '$line' names no master or no routed net"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $pin] connect $net
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      if {[[$other getMaster] getType] ne "CORE_SPACER"} {
        utl::error FLW 958 "splice: diode $name overlaps [$other getName]"
      }
      odb::dbInst_destroy $other
    }
  }
  lappend diodes $inst
}
connect_supplies
utl::report "eco: [llength $diodes] antenna diodes placed"

namespace eval ::splice {}
set ::splice::block $block
set ::splice::tech $tech
set ::splice::enc [odb::dbWireEncoder]
set ::splice::count 0

proc ::splice::begin_wire {name} {
  variable block
  variable enc
  variable count
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 950 "splice: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 951 "splice: net $name already has a wire"
  }
  $enc begin [odb::dbWire_create $net]
  incr count
}

proc ::splice::add_via {enc name} {
  variable block
  variable tech
  set via [$tech findVia $name]
  if {$via ne "NULL"} {
    return [$enc addTechVia $via]
  }
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    utl::error FLW 952 "splice: no via $name"
  }
  return [$enc addVia $via]
}

namespace eval ::splice [list source $work/wires.tcl]
if {$::splice::count != [llength $routed]} {
  utl::error FLW 953 "splice: $::splice::count wires for [llength $routed] routed nets"
}
foreach name $routed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    utl::error FLW 954 "splice: $name has no wire"
  }
}
utl::report "eco: $::splice::count routed nets spliced"

# ----------------------------------------------------------------------------
# Antennas of the routed nets
# ----------------------------------------------------------------------------

# The routed nets are short and local to the patch; a diode would need
# another routing round, so a violation stops the stage instead
set antenna_nets 0
foreach name $routed {
  incr antenna_nets [check_antennas -net $name]
}
check_antennas -report_file $reports/eco_antennas.log
utl::report "eco: $antenna_nets routed nets break the antenna rule"
if {$antenna_nets > 0} {
  utl::error FLW 955 "eco: antenna violations on routed nets"
}

# ----------------------------------------------------------------------------
# Fill and database
# ----------------------------------------------------------------------------

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement -verbose

write_db $::env(ECO_OUT)
