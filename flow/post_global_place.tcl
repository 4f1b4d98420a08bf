# ============================================================================
# post_global_place.tcl
# Scan stitching, clock cells released, SRAM pin buffers
# ============================================================================

source $::env(HARQ_FLOW_DIR)/scan_stitch.tcl

# The resizer must buffer the gate-enable nets, so the wrapped clock cells
# are free again once buffer removal is behind them. The trunk script fixes
# them for good before the tree.
set clock_cells [get_cells {u_clocks.u_*}]
unset_dont_touch $clock_cells
puts "released [llength $clock_cells] clock wrapper cells"

# ----------------------------------------------------------------------------
# SRAM read data buffers
# ----------------------------------------------------------------------------

# Each dout pin may drive 27.56 fF. Placement pulls the capture registers
# toward the crossbar, which left up to 206 fF of wire on these pins (run
# r09), so every dout pin with a load drives one buffer placed at the pin.
source $::env(HARQ_FLOW_DIR)/clock_utils.tcl
set block  [ord::get_db_block]
set count  0
set unused 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match dout* [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr unused
      continue
    }
    set name   "[$inst getName]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]"
    set buffer [new_buffer sky130_fd_sc_hd__buf_4 ${name}_buf]
    lassign [$iterm getAvgXY] found x y
    place_near $buffer $x $y
    set feed [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    set_dont_touch [get_cells [$buffer getName]]
    incr count
  }
}
puts "buffered $count SRAM read data pins, $unused without a load left as they are"

# ----------------------------------------------------------------------------
# SRAM address and mask buffers
# ----------------------------------------------------------------------------

# The address and mask pins are held to 0.15 ns of slew at ss (constraints,
# SRAM slew), and repair judges slew at the driver, not at the far end of a
# long net: 77 of 220 pins stayed above the limit after repair_design in a
# placement trial. Each pin gets a buf_4 placed at the pin, and only that
# buffer's short output net reaches the macro. The buffer stays free, since
# repair must be able to buffer the net that feeds it.
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![regexp {^(addr0|addr1|wmask0)\[} $pin]} {
      continue
    }
    set name   "[$inst getName]_[string map {[ _ ] {}} $pin]"
    set buffer [new_buffer sky130_fd_sc_hd__buf_4 ${name}_buf]
    lassign [$iterm getAvgXY] found x y
    place_near $buffer $x $y
    set feed [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $feed
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $feed
    $feed setDoNotTouch 1
    incr count
  }
}
connect_supplies
puts "buffered $count SRAM address and mask pins"
