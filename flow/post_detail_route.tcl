# ============================================================================
# post_detail_route.tcl
# Repair on extracted parasitics, in the detailed-routing session
# ============================================================================
#
# The router cannot read back some of its own wires: in a new session, a
# routed path whose point after a turn carries an extension came back as a
# non-orthogonal segment and stopped the route with DRT-1010 on untouched
# nets (run r10). Inside the session that routed them, a second route works
# on the router's own copy of the design. So the repair after routing runs
# here: parasitics extracted with the kit's rules, design, setup and hold
# repair in func, delay cells for shift hold at the synchronizers, one
# legalization that moves only new and resized cells, an incremental global
# route for their nets, a second detailed route, and antenna rounds.

source $::env(HARQ_FLOW_DIR)/clock_utils.tcl

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set ::results $::env(RESULTS_DIR)
set results $::results

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [iterm_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each corner of the session gets the kit's maximum (slow) or minimum (fast)
# extraction rules. Nets that the repair changes are estimated from Steiner
# trees, so the placement estimate stands beneath the extracted values.
set ::rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set ::route_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
proc corner_rules {name} {
  set rules_dir $::rules_dir
  if {[string match -nocase *fast* $name] || [string match -nocase *ff* $name]} {
    return $rules_dir/rules.openrcx.sky130A.min.calibre
  }
  return $rules_dir/rules.openrcx.sky130A.max.calibre
}

proc extract_all {tag} {
  set results $::results
  set files {}
  define_process_corner -ext_model_index 0 X
  foreach name $::route_corners {
    set rules [corner_rules $name]
    if {![file isfile $rules]} {
      utl::error FLW 990 "no extraction rules $rules"
    }
    extract_parasitics -ext_model_file $rules
    write_spef $results/5_2_${tag}_$name.spef
    dict set files $name $results/5_2_${tag}_$name.spef
  }
  estimate_parasitics -placement
  dict for {name file} $files {
    read_spef -corner $name $file
  }
}

proc route_figures {} {
  set figures {}
  foreach name $::route_corners {
    foreach delay {max min} check {setup hold} {
      set paths [find_timing_paths -scenes $name -path_delay $delay -group_path_count 1 -sort_by_slack]
      set slack none
      if {[llength $paths]} {
        set slack [format %.3f [get_property [lindex $paths 0] slack]]
      }
      dict set figures "$check slack $name (ns)" $slack
    }
  }
  dict set figures "setup endpoints failing" [sta::endpoint_violation_count max]
  dict set figures "hold endpoints failing"  [sta::endpoint_violation_count min]
  dict set figures "slew violations"         [sta::max_slew_violation_count]
  dict set figures "capacitance violations"  [sta::max_capacitance_violation_count]
  return $figures
}

# The first route as a checkpoint, for work on this hook without routing again
write_db $::results/5_2_route_first.odb

# The routing stage sets no dont-use list; every stage that repairs does
set_dont_use $::env(DONT_USE_CELLS)

# The global router gets the flow's layers and capacities in this session
# too, as in the global routing stage
remove_fillers
source $::env(HARQ_FLOW_DIR)/fastroute.tcl
source $::env(HARQ_FLOW_DIR)/global_route.tcl
global_route -start_incremental
extract_all routed

# As after the tree, scan_en and test_mode are free for the repair, so that
# the scan-data paths get hold repair and their constant fan-out is buffered
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set before [route_figures]
utl::report "Figures after the first detailed route (extracted)"
dict for {name value} $before {
  utl::report [format "  %-32s %10s" $name $value]
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connected {}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set connected [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Registers on a clock net between tree levels
# ----------------------------------------------------------------------------

# The stock tree builder hung one clk_dmd synchronizer flop of run r10 on an
# 800 um net that also feeds six leaf buffers; its clock pin read 234 ps of
# slew at tt against 150 ps. Each register on such a net gets a clkbuf_2
# beside it. The project's own clk_core trees end in leaves only.
proc tree_buffer_load {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![$iterm isInputSignal] || ![string match {*__clk*} $master] || [string match {*dlclkp*} $master]} {
    return 0
  }
  # The tree builder's dummy loads drive nothing
  foreach out [$inst getITerms] {
    set net [$out getNet]
    if {[$out isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

proc register_clock_pin {inst} {
  if {![string match {*__*df*} [[$inst getMaster] getName]]} {
    return NULL
  }
  return [$inst findITerm CLK]
}

set hung {}
foreach inst [$block getInsts] {
  set clk [register_clock_pin $inst]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$clk getNet] getITerms] {
    if {[tree_buffer_load $iterm]} {
      lappend hung $inst
      break
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set clock_sinks 0
foreach inst $hung {
  incr clock_sinks
  set net_name [[[$inst findITerm CLK] getNet] getName]
  lassign [inst_center $inst] x y
  # Through the timer's network edits, so that the parasitics follow
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
    -load_pins [list [sta::find_pin "[$inst getName]/CLK"]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name route_clock_sink_$clock_sinks -net_name route_clock_sink_${clock_sinks}_net
  utl::info FLW 986 "[$inst getName] taken off $net_name by a clkbuf_2"
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# In shift mode scan_clk clocks every domain, and the crossings into the
# first stage of each synchronizer become hold paths between trees of
# different depth: run r10 missed hold there by up to 0.303 ns at ss (into
# the descriptor and intake FIFO pointer synchronizers). One session holds
# one mode only, so these inputs get a delay cell each by construction. In
# func mode the same inputs are crossings bounded by one clk_core period,
# against which the cell's delay is small.
proc true_driver {iterm} {
  # The driving pin, looked up through buffers that repair added
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {__(buf|dlygate|clkdlybuf)} $master]} {
      return $driver
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return NULL
}

set sync_delays 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)\.sync_q\\\[[0-9]+\\\]} $name all prefix]} {
    continue
  }
  if {[register_clock_pin $inst] eq "NULL"} {
    continue
  }
  set d [$inst findITerm D]
  set driver [true_driver $d]
  if {$driver eq "NULL"} {
    continue
  }
  set source [[$driver getInst] getName]
  # Later stages take the previous stage of the same synchronizer; a tie
  # cell drives the first stage of a reset synchronizer
  if {[string first "$prefix.sync_q" $source] == 0 || [string match {*__conb*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  incr sync_delays
  lassign [inst_center $inst] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
    -load_pins [list [sta::find_pin "$name/D"]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name route_sync_delay_$sync_delays -net_name route_sync_delay_${sync_delays}_net
}
utl::info FLW 989 "$sync_delays synchronizer first stages given a delay cell"

if {$clock_sinks || $sync_delays} {
  connect_supplies
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set margin_setup 0.0
set margin_hold  0.05
repair_design
repair_timing -setup -setup_margin $margin_setup
repair_timing -hold -setup_margin $margin_setup -hold_margin $margin_hold

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells move; the rest are locked and get their status
# back afterwards. The moving cells keep one free site on each side: in run
# r10's routed-database repair, a moved cell that abutted a locked one left
# the locked cell's pin without an access point (DRT-1231).
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend moving [sta::find_instance $name]
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[llength $moving]} {
  set_placement_padding -instances $moving -left 1 -right 1
}
detailed_placement -max_displacement {1000 1000}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

set touched {}
set added   0
set resized 0
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $placed $name]} {
    incr added
  } elseif {[dict get $placed $name] eq $state} {
    continue
  } elseif {[lindex [dict get $placed $name] 0] ne [lindex $state 0]} {
    incr resized
  }
  foreach iterm [$inst getITerms] {
    if {[signal_net [$iterm getNet]]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[signal_net $net] && (![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net])} {
    dict set touched $name 1
  }
}
set unwired 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 983 "$added cells added, $resized resized, wires removed from $unwired of [dict size $touched] touched nets"

# ----------------------------------------------------------------------------
# Second route and antennas
# ----------------------------------------------------------------------------

# Run r11's first attempt stopped here with GRT-0029 on the output pin of a
# buffer that the placement stage had added (load_slew28447), a pin with
# shapes on li1. If the incremental route stops again, the pin's cell is
# reported and the global route is run whole, after pin access as in the
# global routing stage, so that every net has guides again.
utl::teeStringBegin
set failed [catch {global_route -end_incremental -congestion_iterations 30 -allow_congestion} message]
set text [utl::teeStringEnd]
if {$failed} {
  utl::warn FLW 991 "Incremental global route stopped: $message"
  if {[regexp {Pin (\S+)/(\S+) does not have} $text all inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      utl::warn FLW 992 "$inst_name is [[$inst getMaster] getName], [$inst getPlacementStatus] at [$inst getLocation], was [expr {[dict exists $placed $inst_name] ? [lindex [dict get $placed $inst_name] 0] : {not there}}]"
    }
  }
  pin_access
  global_route -congestion_iterations 30 -allow_congestion
}
detailed_route {*}$::all_args

# A round whose diodes cannot be legalized is taken back whole, because the
# routed cells around them must not move
set antenna_rounds 0
set antenna_note   ""
while {[check_antennas] && $antenna_rounds < 3} {
  incr antenna_rounds
  set present {}
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
  }
  if {[catch {repair_antennas} inserted]} {
    foreach inst [$block getInsts] {
      if {![dict exists $present [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    set antenna_note ", round $antenna_rounds taken back: $inserted"
    utl::warn FLW 985 "Antenna repair round $antenna_rounds failed ($inserted), its diodes removed"
    break
  }
  if {!$inserted} {
    break
  }
  detailed_route {*}$::all_args
}
set antenna_nets [check_antennas]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

extract_all repaired
set after [route_figures]

set summary [open $reports/route_repair.txt w]
puts $summary "# Written by flow/post_detail_route.tcl"
puts $summary ""
puts $summary "clock sinks      $clock_sinks registers taken off nets between tree levels"
puts $summary "synchronizers    $sync_delays first stages given a delay cell"
puts $summary "margins          setup $margin_setup ns, hold $margin_hold ns (func, scan_en and test_mode free)"
puts $summary "cells            $added added, $resized resized"
puts $summary "rerouted nets    $unwired"
puts $summary "antennas         $antenna_rounds repair rounds, $antenna_nets nets left$antenna_note"
puts $summary ""
puts $summary [format "%-32s %10s %10s" figure "first route" repaired]
dict for {name value} $before {
  puts $summary [format "%-32s %10s %10s" $name $value [dict get $after $name]]
}
close $summary
utl::report [read [open $reports/route_repair.txt]]

foreach file [glob -nocomplain $results/5_2_*.spef] {
  file delete $file
}
