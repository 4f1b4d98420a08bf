# ============================================================================
# post_global_route.tcl
# Repair on global-route parasitics, delay cells for shift hold, antennas
# ============================================================================
#
# This is the last stage that edits the netlist. A second detailed route in
# the routing session left a layout that breaks the rules when read again
# (run r11: 2,016 met3 minimum-area violations at sign-off, design review
# DR-38), and a new session cannot route on the routed database (DR-33). So
# every fix that run r11 made after routing is made here, with margins for
# the step from global-route estimates to extracted wires, and the router
# then runs once.

source $::env(HARQ_FLOW_DIR)/clock_utils.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The flow's own repair after global routing legalizes with the default
# reach, which cannot place a buffer that the resizer drops into the notch
# or across a macro (DPL-0036). The same steps run here with the placement
# stage's reach.
proc legalize_incremental {} {
  global_route -start_incremental
  detailed_placement -max_displacement {1000 1000}
  global_route -end_incremental
}

# ----------------------------------------------------------------------------
# SRAM read data
# ----------------------------------------------------------------------------

# The read buffers sit at their dout pins since placement. In run r11 the
# repair here, free to buffer their input nets, put repeaters on nets
# whose global routes detoured round the pin edges of IR bank 5 and TTI bank
# 1, and those pins then drove up to 143 fF of wire to a far repeater. The
# buffers and their input nets stay untouched.
set read_buffers [get_cells -quiet *_macro_dout*_buf]
set read_nets    [get_nets -quiet *_macro_dout*_net]
set_dont_touch $read_buffers
set_dont_touch $read_nets
utl::info FLW 960 "[llength $read_buffers] SRAM read buffers and [llength $read_nets] read nets kept as placed"

# The nets from the address and mask buffers to their pins likewise
set pin_nets [get_nets -quiet {*_macro_addr*_net *_macro_wmask*_net}]
set_dont_touch $pin_nets
utl::info FLW 961 "[llength $pin_nets] SRAM address and mask pin nets kept as placed"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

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

proc insert_at {cell pin_name inst prefix number} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [inst_center $inst] x y
  insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin $pin_name]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${prefix}_$number -net_name ${prefix}_${number}_net
}

# insert_buffer -location asks the legalizer for a position, whose grid
# exists only after a placement call in the session (SIGFPE in
# dpl::Opendp::pointOffMacro otherwise). The cells are legal already.
detailed_placement -max_displacement {1000 1000}
global_route -start_incremental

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
set clock_sinks 0
foreach inst $hung {
  incr clock_sinks
  utl::info FLW 986 "[$inst getName] taken off [[[$inst findITerm CLK] getNet] getName] by a clkbuf_2"
  insert_at sky130_fd_sc_hd__clkbuf_2 "[$inst getName]/CLK" $inst grt_clock_sink $clock_sinks
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# In shift mode scan_clk clocks every domain, and the crossings into the
# first stage of each synchronizer become hold paths between trees of
# different depth: run r10 missed hold there by up to 0.303 ns at ss. These
# inputs get a delay cell each by construction. In func mode the same inputs
# are crossings bounded by one clk_core period, against which the cell's
# delay is small.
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
set delayed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)\.sync_q\\\[[0-9]+\\\]} $name all prefix]} {
    continue
  }
  if {[register_clock_pin $inst] eq "NULL"} {
    continue
  }
  set driver [true_driver [$inst findITerm D]]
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
  dict set delayed "$name/D" 1
  insert_at sky130_fd_sc_hd__dlygate4sd3_1 "$name/D" $inst grt_sync_delay $sync_delays
}
utl::info FLW 989 "$sync_delays synchronizer first stages given a delay cell"

# ----------------------------------------------------------------------------
# Shift-mode hold at the other register inputs
# ----------------------------------------------------------------------------

# Register data that crosses from one clock root to another (the hclk
# register window into clk_core registers, run r11: -0.023 ns at ff) is a
# hold path in shift mode only, where the func session sees none. The shift
# mode's clock and case values are applied here for a moment: every register
# input whose shift hold slack at either corner is under the margin gets a
# delay cell, if its func setup slack leaves room for one.
# Run r12: 0.1 ns at this stage's estimate left u_ctrl.table_base[75]/D
# without a cell and at -0.018 ns at ff in sign-off; extraction takes up to
# 0.19 ns from hold slack here, as in func
set shift_margin 0.25
set setup_room   2.0
create_clock -name grt_shift_clk -period 50.000 [get_ports scan_clk]
set_propagated_clock [get_clocks grt_shift_clk]
set_clock_uncertainty -hold 0.050 [get_clocks grt_shift_clk]
set shift_cases [get_ports {test_mode scan_en rst_core_n rst_dmd_n hresetn}]
set_case_analysis 1 $shift_cases
set shift_pins {}
foreach scene $::env(CORNERS) {
  foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max $shift_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set pin_name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $shift_pins $pin_name] || $slack < [dict get $shift_pins $pin_name]} {
      dict set shift_pins $pin_name $slack
    }
  }
}
unset_case_analysis $shift_cases
set_case_analysis 0 [get_ports {test_mode scan_en}]
delete_clock [get_clocks grt_shift_clk]

set shift_delays 0
set shift_skipped {}
dict for {pin_name slack} $shift_pins {
  if {[dict exists $delayed $pin_name]} {
    continue
  }
  set pin  [get_pins $pin_name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || [register_clock_pin $inst] eq "NULL"} {
    lappend shift_skipped "$pin_name (not a register input)"
    continue
  }
  set setup [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {[llength $setup] && [get_property [lindex $setup 0] slack] < $setup_room} {
    lappend shift_skipped "$pin_name (func setup [format %.3f [get_property [lindex $setup 0] slack]] ns)"
    continue
  }
  incr shift_delays
  utl::info FLW 961 "$pin_name: shift hold [format %.3f $slack] ns, given a delay cell"
  insert_at sky130_fd_sc_hd__dlygate4sd3_1 $pin_name $inst grt_shift_delay $shift_delays
}
foreach item $shift_skipped {
  utl::warn FLW 962 "shift hold under $shift_margin ns left: $item"
}

connect_supplies
detailed_placement -max_displacement {1000 1000}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every failing endpoint is repaired here (the stages before work on the
# worst fifth): run r11 repaired a fifth at this stage and came out of
# detailed routing with 52 hold misses.
set ::env(TNS_END_PERCENT) 100
# Extracted hold slack came out below this stage's estimate by up to 0.2 ns
# at ss on run r11 and 0.19 ns at ff on run r12 (a core-reset removal check
# and a scan-data input, whose capture clock read 0.3 ns later extracted),
# where 0.1 ns of margin had been repaired
set ::env(HOLD_SLACK_MARGIN) 0.25
# Run r12's global route counted 52 pins over the slew limit after this
# repair, its extracted route 556 (flow's timer, ss). Slew and load are
# repaired here with margins of 50% and 20%; antenna diodes had broken the
# slew limit on another sky130hd block at a SLEW_MARGIN of 30, and 50
# passed there
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN)  20
estimate_parasitics -global_routing
repair_design_helper
legalize_incremental

estimate_parasitics -global_routing
repair_timing_helper
legalize_incremental
check_placement -verbose

# Antenna diodes may join the read nets (ODB-0373 on a dont_touch net
# stopped the repair in a trial of this hook); the nets are free for them
unset_dont_touch $read_nets
unset_dont_touch $pin_nets
source $::env(HARQ_FLOW_DIR)/antennas.tcl
set_dont_touch $read_nets
set_dont_touch $pin_nets

# Diodes load the nets that they protect; a net that then misses its slew
# limit is buffered, and the antennas are checked again
estimate_parasitics -global_routing
set slew_after_diodes [sta::max_slew_violation_count]
if {$slew_after_diodes} {
  repair_design_helper
  legalize_incremental
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log

# Read nets whose guides reach far from the pin (design review DR-40)
set read_total   0
set read_detours 0
set read_longest 0.0
foreach net [$block getNets] {
  if {![string match *_macro_dout*_net [$net getName]]} {
    continue
  }
  incr read_total
  set boxes [$net getGuides]
  if {![llength $boxes]} {
    continue
  }
  set first [[lindex $boxes 0] getBox]
  lassign [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] x0 y0 x1 y1
  foreach guide $boxes {
    set box [$guide getBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set span [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
  set read_longest [expr {max($read_longest, $span)}]
  if {$span > 100.0} {
    incr read_detours
    utl::warn FLW 963 "[$net getName]: guides span [format %.1f $span] um"
  }
}

estimate_parasitics -global_routing
set summary [open $::env(REPORTS_DIR)/grt_repair.txt w]
puts $summary "# Written by flow/post_global_route.tcl"
puts $summary "clock sinks      $clock_sinks registers taken off nets between tree levels"
puts $summary "synchronizers    $sync_delays first stages given a delay cell"
puts $summary "shift hold       $shift_delays register inputs given a delay cell, [llength $shift_skipped] left (margin $shift_margin ns)"
puts $summary "slew after diodes $slew_after_diodes pins before the last design repair"
puts $summary [format "read nets        %d of %d with guides over 100 um, longest %.1f um" $read_detours $read_total $read_longest]
foreach scene $::env(CORNERS) {
  foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1]
    set slack none
    if {[llength $paths]} {
      set slack [format %.3f [get_property [lindex $paths 0] slack]]
    }
    puts $summary [format "%-6s slack %-5s %8s ns" $check $scene $slack]
  }
}
puts $summary "slew violations  [sta::max_slew_violation_count]"
puts $summary "cap violations   [sta::max_capacitance_violation_count]"
close $summary
utl::report [read [open $::env(REPORTS_DIR)/grt_repair.txt]]
