# ============================================================================
# clock_trunk.tcl
# clk_core trunk from the test mux to the regional gates
# ============================================================================

source $::env(HARQ_FLOW_DIR)/clock_utils.tcl
source $::env(HARQ_FLOW_DIR)/clock_regions.tcl

# conb_1 beside some cells breaks npc.2, so it keeps one site clear
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Branch ends
# ----------------------------------------------------------------------------

# Branch, instance, clock input and clock output. The free-running branch
# ends on the clock buffer wrapper in place of a gate.
set branches {
  intake  u_clocks.u_gate_intake.u_cell  CLK GCLK
  readout u_clocks.u_gate_readout.u_cell CLK GCLK
  combine u_clocks.u_gate_combine.u_cell CLK GCLK
  output  u_clocks.u_gate_output.u_cell  CLK GCLK
  free    u_clocks.u_buf_free.u_cell     A   X
}

set root      [$block findInst u_clocks.u_mux_core.u_cell]
set root_net  [[$root findITerm X] getNet]
set end_pins  {}
foreach {branch name input output} $branches {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "Clock branch $branch has no instance $name"
  }
  lappend end_pins [$inst findITerm $input]
}

# Anything else on the root net would sit ahead of the trunk unbalanced
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || $iterm in $end_pins} {
    continue
  }
  utl::error FLW 931 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] hangs on the clk_core root ahead of the gates"
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# HARQ_GATE_PLACE = centroid puts each gate at its sinks' centroid. With box
# it goes to the point of its sinks' bounding box nearest the clock pin, from
# which every sink is reached without a detour.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
foreach {branch name input output} $branches {
  set inst [$block findInst $name]
  set net  [[$inst findITerm $output] getNet]
  lassign [sink_centroid $net] x y
  if {$::env(HARQ_GATE_PLACE) eq "box"} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found sink_x sink_y
        lappend xs $sink_x
        lappend ys $sink_y
      }
    }
    set x [expr {min(max($port_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set y [expr {min(max($port_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  }
  place_near $inst $x $y
  utl::info FLW 932 [format "%-8s %-32s %5d sinks, gate at %7.1f %7.1f" $branch $name \
    [expr {[llength [$net getITerms]] - 1}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Test mux at the clock pin
# ----------------------------------------------------------------------------

# Placement pulls a mux toward its loads, and the port's driver then sees
# the whole way there, so each mux goes to its pin. In run r14 the clk_dmd
# mux stood 1.36 mm from its pin, and the port net, unbuffered as a clock
# net and with 52 antenna diodes on it, reached 1.072 ns of slew at ss.
# The tree builder moves the driver of a net that it is given to the root
# of its tree (run r15: the clk_dmd mux from its pin to 650, 1227 um), so
# the muxes are held with the gates below.
foreach {port mux} {
  clk_core u_clocks.u_mux_core.u_cell
  clk_dmd  u_clocks.u_mux_dmd.u_cell
  hclk     u_clocks.u_mux_hclk.u_cell
} {
  set inst     [$block findInst $mux]
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  place_near $inst [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  lassign [inst_center $inst] x y
  utl::info FLW 935 [format "%-8s mux placed at %.1f %.1f" $port \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

# Each branch is a chain of clkbuf_16 from beside the mux, along an L that
# keeps clear of the SRAMs. Every chain has as many stages as the longest
# needs at one per HARQ_TRUNK_SPACING um, spread evenly over its own length.
set spacing [expr {$::env(HARQ_TRUNK_SPACING) * $dbu}]
set start_x [[$root getBBox] xMax]
set start_y [[$root getBBox] yMin]
foreach iterm $end_pins {
  $iterm disconnect
}

set lengths {}
foreach {branch name input output} $branches {
  lassign [inst_center [$block findInst $name]] end_x end_y
  dict set lengths $branch [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
}
set count [expr {int(ceil(double([tcl::mathfunc::max {*}[dict values $lengths]]) / $spacing))}]

set trunk_nets    {}
set trunk_buffers {}
foreach {branch name input output} $branches {
  set inst [$block findInst $name]
  lassign [inst_center $inst] end_x end_y
  set path   [clear_path $start_x $start_y $end_x $end_y]
  set length [dict get $lengths $branch]
  set net    $root_net
  for {set stage 0} {$stage < $count} {incr stage} {
    lassign [point_on_path $path [expr {$stage * $length / $count}]] x y
    set buffer [new_buffer sky130_fd_sc_hd__clkbuf_16 clock_trunk_${branch}_$stage]
    place_near $buffer $x $y
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk_${branch}_${stage}_net]
    [$buffer findITerm X] connect $net
    lappend trunk_nets $net
    lappend trunk_buffers $buffer
  }
  [$inst findITerm $input] connect $net
  utl::info FLW 933 [format "%-8s trunk %7.1f um, %d buffers" $branch [expr {$length / double($dbu)}] $count]
}

# Gates, muxes and chains are legalised once and then held, so that the
# balance below and the tree builder see them where they stay.
connect_supplies
detailed_placement
foreach {branch name input output} $branches {
  [$block findInst $name] setPlacementStatus FIRM
}
foreach mux {u_mux_core u_mux_dmd u_mux_hclk} {
  [$block findInst u_clocks.$mux.u_cell] setPlacementStatus FIRM
}
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Trunk routing rule
# ----------------------------------------------------------------------------

# Double width and spacing on met3 and met4. The tree builder's own rules
# stay off, because they break timing repair after the tree (ODB-0445).
create_ndr -name clock_trunk \
  -width   {met3 0.60 met4 0.60} \
  -spacing {met3 0.60 met4 0.60}
foreach net $trunk_nets {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
}
connect_supplies
detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
}

# The gates are balanced by the trim in the balance hook, once the trees
# hang on them. In run r10 the branches padded here arrived 0.3 to 0.9 ns
# later once the trees were built, while the one without pads did not move.
set_propagated_clock [get_clocks clk_core]
estimate_parasitics -placement
foreach {branch name input output} $branches {
  utl::info FLW 934 [format "%-8s trunk arrival at %s/%s %.3f ns" $branch $name $input \
    [clock_arrival "$name/$input" slow max]]
}
unset_propagated_clock [get_clocks clk_core]

foreach buffer $trunk_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}

# ----------------------------------------------------------------------------
# Regional trees
# ----------------------------------------------------------------------------

# The tree builder works only on the nets listed, so the trunk above is left
# as built. clk_dmd and hclk get their trees from their mux outputs. With
# HARQ_CLOCK_TREE = own the clk_core regions get shallow trees of clkbuf_16
# from clock_regions.tcl, because the builder's trees for the large regions
# were five to seven levels deep.
set tree_nets {}
foreach {branch name input output} $branches {
  set net [[[$block findInst $name] findITerm $output] getNet]
  if {$::env(HARQ_CLOCK_TREE) eq "own"} {
    set nets [build_region_tree $net clock_tree_$branch $::env(HARQ_LEAF_SIZE) $::env(HARQ_TREE_FANOUT) \
      $::env(HARQ_LEAF_BUFFER) sky130_fd_sc_hd__clkbuf_16]
    # The levels above the leaves span the region and take the trunk's rule
    foreach tree_net $nets {
      if {![string match *_l0_* [$tree_net getName]]} {
        assign_ndr -ndr clock_trunk -net [$tree_net getName]
      }
    }
  } else {
    lappend tree_nets $net
  }
}
if {$::env(HARQ_CLOCK_TREE) eq "own"} {
  connect_supplies
  detailed_placement
}
foreach name {u_clocks.u_mux_dmd.u_cell u_clocks.u_mux_hclk.u_cell} {
  lappend tree_nets [[[$block findInst $name] findITerm X] getNet]
}

set ::env(CTS_ARGS) [list \
  -clk_nets [lmap net $tree_nets {$net getName}] \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
