# ============================================================================
# clock_balance.tcl
# Regional tree balance and timing repair after the tree
# ============================================================================

source $::env(HARQ_FLOW_DIR)/clock_utils.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set branches {
  intake  u_clocks.u_gate_intake.u_cell  CLK GCLK
  readout u_clocks.u_gate_readout.u_cell CLK GCLK
  combine u_clocks.u_gate_combine.u_cell CLK GCLK
  output  u_clocks.u_gate_output.u_cell  CLK GCLK
  free    u_clocks.u_buf_free.u_cell     A   X
}

# ----------------------------------------------------------------------------
# Port legs of clk_dmd and hclk
# ----------------------------------------------------------------------------

# The muxes stand at their pins, and the tree builder puts its root buffer
# among the sinks, up to 1.4 mm away. The mux alone gave 1.36 ns of slew at
# ss at the clk_dmd root buffer in a trial on run r15's placement. A chain
# of clkbuf_16 repeaters, the first beside the mux and one per 800 um after
# it, drives that wire.
set leg_repeater 0
foreach mux {u_clocks.u_mux_dmd.u_cell u_clocks.u_mux_hclk.u_cell} {
  set inst [$block findInst $mux]
  set feed [[$inst findITerm X] getNet]
  lassign [inst_center $inst] start_x start_y
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [inst_center [$iterm getInst]] end_x end_y
    set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    if {$length <= 300 * $dbu} {
      continue
    }
    set stages [expr {int(ceil($length / (800.0 * $dbu)))}]
    set path   [clear_path $start_x $start_y $end_x $end_y]
    set net    $feed
    $iterm disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
      lassign [point_on_path $path [expr {$stage * $length / $stages}]] x y
      set repeater [new_buffer sky130_fd_sc_hd__clkbuf_16 clock_port_leg_$leg_repeater]
      place_near $repeater $x $y
      [$repeater findITerm A] connect $net
      set net [odb::dbNet_create $block clock_port_leg_${leg_repeater}_net]
      $net setSigType CLOCK
      [$repeater findITerm X] connect $net
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr leg_repeater
    }
    $iterm connect $net
    utl::info FLW 964 [format "%s drives %s over %.0f um through %d repeaters" \
      $mux [iterm_name $iterm] [expr {$length / double($dbu)}] $stages]
  }
}
connect_supplies
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins on the register trees
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a leaf buffer of its own beside the pin. The leaf
# hangs on the level above the flop leaves where a driver of that level lies
# within 300 um; otherwise a spine of clkbuf_16 repeaters, the first beside
# the region's root and one per 800 um after it, runs to the leaf, so that
# neither the root net nor a level net of a flop subtree
# is stretched to a macro (pins that shared a flop leaf were driven over up
# to 1 mm of leaf wire in run r09).
set sram_leaves 0
set spine_count 0
foreach {branch name input output} $branches {
  set feeds  {}
  set macros {}
  foreach iterm [branch_sinks [[[$block findInst $name] findITerm $output] getNet]] {
    if {[[$iterm getInst] isBlock]} {
      lappend macros $iterm
    }
  }
  foreach inst [$block getInsts] {
    if {![regexp "^clock_tree_${branch}_l0_\\d+\$" [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![dict exists $feeds [$net getName]]} {
        dict set feeds [$net getName] [list $net {*}[inst_center [$driver getInst]]]
      }
    }
  }
  set root [$block findInst clock_tree_${branch}_root]
  foreach iterm $macros {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    dict for {feed entry} $feeds {
      lassign $entry net x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    if {$best eq "" && $root eq "NULL"} {
      utl::error FLW 949 "No leaf feed in region $branch for [iterm_name $iterm]"
    }
    set feed [lindex $best 1]
    set how  [format "fed from %s %.0f um away" [expr {$best eq "" ? "-" : [$feed getName]}] \
      [expr {$best eq "" ? 0 : [lindex $best 0] / double($dbu)}]]
    if {$best eq "" || [lindex $best 0] > 300 * $dbu} {
      lassign [inst_center $root] root_x root_y
      set feed   [[$root findITerm X] getNet]
      set length [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
      set stages [expr {max(1, int(ceil($length / (800.0 * $dbu))))}]
      set path   [clear_path $root_x $root_y $pin_x $pin_y]
      for {set stage 0} {$stage < $stages} {incr stage} {
        lassign [point_on_path $path [expr {$stage * $length / $stages}]] x y
        set repeater [new_buffer sky130_fd_sc_hd__clkbuf_16 clock_spine_${branch}_$spine_count]
        place_near $repeater $x $y
        [$repeater findITerm A] connect $feed
        set feed [odb::dbNet_create $block clock_spine_${branch}_${spine_count}_net]
        $feed setSigType CLOCK
        [$repeater findITerm X] connect $feed
        assign_ndr -ndr clock_trunk -net [$feed getName]
        incr spine_count
      }
      set how [format "on a spine of %d repeaters over %.0f um from the root" $stages [expr {$length / double($dbu)}]]
    }
    set leaf [new_buffer sky130_fd_sc_hd__clkbuf_8 clock_tree_${branch}_l0_sram$sram_leaves]
    place_near $leaf $pin_x $pin_y
    set net [odb::dbNet_create $block clock_tree_${branch}_l0_sram${sram_leaves}_net]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$leaf findITerm X] connect $net
    [$leaf findITerm A] connect $feed
    incr sram_leaves
    utl::info FLW 951 [format "%-8s %s on its own leaf, %s" $branch [iterm_name $iterm] $how]
  }
}
connect_supplies
detailed_placement

# ----------------------------------------------------------------------------
# Trunk trim
# ----------------------------------------------------------------------------

# The trunk hook balances the gates before the tree and the legalization
# that follow, which left them 0.36 ns apart at ss after routing (run r09).
# Each gate more than 0.08 ns early gets one more delay cell at its clock
# input, the slowest that keeps it within 0.03 ns past the latest.
proc gate_pad {inst pin master name} {
  set block [ord::get_db_block]
  set input [$inst findITerm $pin]
  set net   [$input getNet]
  set pad   [new_buffer $master $name]
  place_near $pad {*}[inst_center $inst]
  $input disconnect
  [$pad findITerm A] connect $net
  set feed [odb::dbNet_create $block ${name}_net]
  $feed setSigType CLOCK
  [$pad findITerm X] connect $feed
  $input connect $feed
  return $pad
}

proc remove_pad {pad} {
  set feed [[$pad findITerm X] getNet]
  set net  [[$pad findITerm A] getNet]
  set loads [lmap iterm [$feed getITerms] {
    if {[$iterm getInst] eq $pad} continue
    set iterm
  }]
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $feed
  foreach iterm $loads {
    $iterm connect $net
  }
}

set trim_masters {
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
}
set_propagated_clock [all_clocks]
set trims 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach {branch name input output} $branches {
    dict set arrivals $branch [clock_arrival "$name/$input" slow max]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  utl::info FLW 955 [format "trunk trim round %d: gate arrivals at ss %s" $round \
    [join [lmap {branch time} $arrivals {format "%s %.3f" $branch $time}] ", "]]
  set added 0
  foreach {branch name input output} $branches {
    if {$latest - [dict get $arrivals $branch] <= 0.08} {
      continue
    }
    set inst [$block findInst $name]
    set pad  [gate_pad $inst $input [lindex $trim_masters 0] clock_trunk_${branch}_trim$trims]
    set fitted 0
    foreach master $trim_masters {
      $pad swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      if {[clock_arrival "$name/$input" slow max] <= $latest + 0.03} {
        set fitted 1
        break
      }
    }
    if {!$fitted} {
      remove_pad $pad
      continue
    }
    set_dont_touch [get_cells [$pad getName]]
    incr trims
    incr added
  }
  if {!$added} {
    break
  }
  connect_supplies
  detailed_placement
}
utl::info FLW 956 "trunk trim added $trims delay cells"

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# Leaves near their region's root arrive up to 1 ns before the far ones. Each
# early leaf buffer gets delay cells at its input until its latest sink lies
# within 0.1 ns of the region's latest leaf. The delay of each cell is
# measured once, on the first early leaf, and the cells for all leaves are
# then chosen from that table in one pass a round.
proc leaf_latest {buffer} {
  set latest 0.0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set latest [expr {max($latest, [clock_arrival [iterm_name $iterm] slow max])}]
    }
  }
  return $latest
}

proc leaf_pad {buffer master name} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set net   [$input getNet]
  set pad   [new_buffer $master $name]
  place_near $pad {*}[inst_center $buffer]
  $input disconnect
  [$pad findITerm A] connect $net
  set feed [odb::dbNet_create $block ${name}_net]
  $feed setSigType CLOCK
  [$pad findITerm X] connect $feed
  $input connect $feed
  return $pad
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_tree_([a-z]+)_l0_(sram)?\d+$} [$inst getName] -> branch]} {
    dict lappend leaf_buffers $branch $inst
  }
}
set pad_masters {
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2
}
set_propagated_clock [all_clocks]
set pad_delays {}
set leaf_pads  0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set early {}
  dict for {branch buffers} $leaf_buffers {
    set latest {}
    foreach buffer $buffers {
      dict set latest $buffer [leaf_latest $buffer]
    }
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    dict for {buffer time} $latest {
      if {$target - $time > 0.1} {
        lappend early [list $buffer [expr {$target - $time}]]
      }
    }
  }
  utl::info FLW 952 [format "leaf balance round %d: %d leaves more than 0.1 ns early" $round [llength $early]]
  if {![llength $early]} {
    break
  }

  if {![llength $pad_delays]} {
    set buffer [lindex $early 0 0]
    set before [leaf_latest $buffer]
    set pad [leaf_pad $buffer [lindex $pad_masters 0] clock_leaf_pad_probe]
    foreach master $pad_masters {
      $pad swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      lappend pad_delays $master [expr {[leaf_latest $buffer] - $before}]
    }
    set input [$buffer findITerm A]
    set feed  [$input getNet]
    set net   [[$pad findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $feed
    $input connect $net
    utl::info FLW 953 "leaf pad delays at ss: $pad_delays"
  }

  foreach entry $early {
    lassign $entry buffer short
    while {$short > 0.1} {
      set chosen ""
      foreach {master delay} $pad_delays {
        if {$delay <= $short + 0.05} {
          set chosen $master
          break
        }
      }
      if {$chosen eq ""} {
        break
      }
      set pad [leaf_pad $buffer $chosen clock_leaf_pad_$leaf_pads]
      set_dont_touch [get_cells [$pad getName]]
      incr leaf_pads
      set short [expr {$short - [dict get $pad_delays $chosen]}]
    }
  }
  connect_supplies
  detailed_placement
}
utl::info FLW 954 "leaf balance added $leaf_pads delay cells"

# ----------------------------------------------------------------------------
# Regional delay
# ----------------------------------------------------------------------------

# The tree builder balances each listed net on its own, so a small region
# arrives early. Its gate output gets delay cells of about 1.5 ns and clkbuf_4
# stages until the midpoints of all regions lie within 0.1 ns of the latest
# one, which is held as the target from the start. A clkbuf_4 stage measured
# 0.21 to 0.25 ns at ss in run r10, so each round adds the nearest whole
# number of 0.25 ns stages and the next round adds the rest. Sized at 0.2 ns
# a stage, eight stages overshot the target by about 0.3 ns there. Run r14's
# tree gave the intake a whole stage for 0.10 ns and made it the latest
# region by 0.11 ns (0.3 ns on r12's extracted wires), so a shortfall under
# half a stage now gets none.
set_propagated_clock [all_clocks]
set delay_stages {}
set target       ""
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set ::clock_branch_range {}
  clock_core_report $branches

  set middles {}
  dict for {branch range} $::clock_branch_range {
    dict set middles $branch [expr {([lindex $range 0] + [lindex $range 1]) / 2}]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $middles]]
  }

  set added 0
  foreach {branch name input output} $branches {
    set short [expr {$target - [dict get $middles $branch]}]
    if {$short <= 0.1} {
      continue
    }
    set inst [$block findInst $name]
    set pin  [$inst findITerm $output]
    lassign [inst_center $inst] x y
    set slow  [expr {max(0, int(floor(($short - 0.2) / 1.5)))}]
    set fast  [expr {$slow > 0 ? 0 : int(round($short / 0.25))}]
    set cells [concat [lrepeat $slow sky130_fd_sc_hd__clkdlybuf4s50_2] [lrepeat $fast sky130_fd_sc_hd__clkbuf_4]]
    foreach master $cells {
      set net    [$pin getNet]
      dict incr delay_stages $branch
      set index  [dict get $delay_stages $branch]
      set buffer [new_buffer $master clock_delay_${branch}_$index]
      place_near $buffer $x $y
      $pin disconnect
      set feed [odb::dbNet_create $block clock_delay_${branch}_${index}_net]
      $feed setSigType CLOCK
      $pin connect $feed
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $net
      set_dont_touch [get_cells [$buffer getName]]
      incr added
    }
    utl::info FLW 950 [format "%-8s %.3f ns early, %d delay cells and %d buffers added" $branch $short $slow $fast]
  }
  if {!$added} {
    break
  }
  connect_supplies
  detailed_placement
}


# ----------------------------------------------------------------------------
# Scan legs of the clk_dmd and hclk muxes
# ----------------------------------------------------------------------------

# In shift mode scan_clk drives every tree, and the clk_dmd and hclk trees
# are a few levels deep against the clk_core trunk, gates and regions. Delay
# cells on the scan input of their muxes make up the difference, measured at
# ss with a probe clock on scan_clk, so that hold between domains and the
# scan port timing hold in shift mode while the functional legs stay as
# built.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin slow max]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc tree_pins {root_name pin} {
  set block [ord::get_db_block]
  return [lmap iterm [branch_sinks [[[$block findInst $root_name] findITerm $pin] getNet]] {iterm_name $iterm}]
}

create_clock -name scan_probe -period 50.000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set core_pins {}
foreach {branch name input output} $branches {
  lappend core_pins {*}[tree_pins $name $output]
}
set core_mux   u_clocks.u_mux_core.u_cell
set core_depth [expr {[mean_arrival $core_pins] - [clock_arrival $core_mux/A0 slow max]}]
set core_shift [expr {[clock_arrival $core_mux/A1 slow max] + $core_depth}]
utl::info FLW 957 [format "clk_core under scan_clk at ss: %.3f ns mean" $core_shift]

set leg_pads 0
foreach mux {u_clocks.u_mux_dmd.u_cell u_clocks.u_mux_hclk.u_cell} {
  set inst  [$block findInst $mux]
  set depth [expr {[mean_arrival [tree_pins $mux X]] - [clock_arrival $mux/A0 slow max]}]
  for {set stage 0} {$stage < 12} {incr stage} {
    set short [expr {$core_shift - [clock_arrival $mux/A1 slow max] - $depth}]
    if {$short <= 0.1} {
      break
    }
    set pad [gate_pad $inst A1 [lindex $trim_masters 0] clock_scan_leg_$leg_pads]
    set fitted 0
    foreach master $trim_masters {
      $pad swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      if {$core_shift - [clock_arrival $mux/A1 slow max] - $depth >= -0.05} {
        set fitted 1
        break
      }
    }
    if {!$fitted} {
      remove_pad $pad
      break
    }
    # Left free: repair must be able to buffer scan_clk ahead of it (RSZ-3006)
    incr leg_pads
  }
  utl::info FLW 958 [format "%s under scan_clk at ss: %.3f ns mean, %.3f ns from clk_core" $mux \
    [expr {[clock_arrival $mux/A1 slow max] + $depth}] \
    [expr {[clock_arrival $mux/A1 slow max] + $depth - $core_shift}]]
}
connect_supplies
detailed_placement
delete_clock [get_clocks scan_probe]
utl::info FLW 959 "scan legs took $leg_pads delay cells"

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------

# The constraints measure the mean register arrival once the tree is built,
# so they are read again before repair.
set ::clock_tree_built 1
set here [pwd]
cd $::env(HARQ_PROJECT_DIR)
source $::env(HARQ_SDC_FILE)
cd $here

# The func constraints hold scan_en and test_mode at 0, which keeps the
# resizer off their nets and off the shift paths (a test_mode inverter
# drove 22 loads at a 16.7 ns slew in run r09). The flow frees both from
# here on, so that the nets are buffered and the scan paths get hold repair
# with the functional clocks, whose trees scan_clk shares.
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design_helper

utl::report "Slack before repair"
clock_slack_report

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

repair_timing_helper

# Repair buffers on wires across the arm's blocked end need the placement
# stage's reach to find a row
detailed_placement -max_displacement {1000 1000}
check_placement -verbose
estimate_parasitics -placement

utl::report "Clock and slack after repair"
clock_core_report $branches
clock_slack_report
