# ============================================================================
# clock_balance.tcl
# Regional tree balance and timing repair after the tree
# ============================================================================

source $::env(HARQ_FLOW_DIR)/clock_utils.tcl

set block [ord::get_db_block]

set branches {
  intake  u_clocks.u_gate_intake.u_cell  CLK GCLK
  readout u_clocks.u_gate_readout.u_cell CLK GCLK
  combine u_clocks.u_gate_combine.u_cell CLK GCLK
  output  u_clocks.u_gate_output.u_cell  CLK GCLK
  free    u_clocks.u_buf_free.u_cell     A   X
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the register trees
# ----------------------------------------------------------------------------

# The tree builder gives the SRAM pins a shallow tree of their own, which
# arrives up to 2 ns before the registers. Each pin moves to the nearest leaf
# net of its region's register tree. The macro tree is left without loads.
foreach {branch name input output} $branches {
  set leaves {}
  set macros {}
  foreach iterm [branch_sinks [[[$block findInst $name] findITerm $output] getNet]] {
    if {[[$iterm getInst] isBlock]} {
      lappend macros $iterm
      continue
    }
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] [list $net {*}[inst_center [$driver getInst]]]
      }
    }
  }
  foreach iterm $macros {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    dict for {leaf entry} $leaves {
      lassign $entry net x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    if {$best eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    utl::info FLW 951 [format "%-8s %s on %s, %.0f um from its driver" $branch [iterm_name $iterm] \
      [[lindex $best 1] getName] [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
  }
}

# ----------------------------------------------------------------------------
# Regional delay
# ----------------------------------------------------------------------------

# The tree builder balances each listed net on its own, so a small region
# arrives early. Its gate output gets delay cells of about 1.5 ns and clkbuf_4
# stages of about 0.2 ns at ss until the midpoints of all regions lie within
# 0.1 ns of the latest one, which is held as the target from the start.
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
    set fast  [expr {$slow > 0 ? 0 : max(1, int(round($short / 0.2)))}]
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
  global_connect
  detailed_placement
}

foreach {branch name input output} $branches {
  set_dont_touch [get_cells $name]
}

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
set_propagated_clock [all_clocks]
estimate_parasitics -placement

utl::report "Slack before repair"
clock_slack_report

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

utl::report "Clock and slack after repair"
clock_core_report $branches
clock_slack_report
