# ============================================================================
# clock_eco.tcl
# Faster regional delay stages on the routed database
# ============================================================================

# The regional delay stages of the intake and readout regions were sized
# from placement estimates (flow/clock_balance.tcl). On the extracted
# layout of release 1.3 these two regions arrive last, at 4.931 and
# 4.925 ns at ss, while the combine region, which the others were padded
# to, reaches 4.793 ns. A buf_8 in place of each clkbuf_4 stage, on the
# same nets, takes about 0.11 ns off the intake region (two stages) and
# 0.06 ns off the readout region at ss. A whole stage taken out instead
# would move the mean register arrival, to which the shift-mode port
# budgets are tied, by 0.07 ns at ff and leave 0.025 ns of port hold.

source $::env(HARQ_FLOW_DIR)/clock_utils.tcl

read_db $::env(ECO_IN)
set block [ord::get_db_block]

set stages {
  clock_delay_intake_1  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__buf_8
  clock_delay_intake_2  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__buf_8
  clock_delay_readout_1 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__buf_8
}

# ----------------------------------------------------------------------------
# Room beside the stages
# ----------------------------------------------------------------------------

# Only fillers near the stages make way, so that the rest of the filler
# pattern stays as released
set window 20000
set removed_fillers 0
foreach {name old new} $stages {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 943 "no stage $name"
  }
  set anchor [$inst getBBox]
  foreach filler [$block getInsts] {
    if {[[$filler getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$filler getBBox]
    if {[$box xMax] < [$anchor xMin] - $window || [$box xMin] > [$anchor xMax] + $window
        || [$box yMax] < [$anchor yMin] - $window || [$box yMin] > [$anchor yMax] + $window} {
      continue
    }
    odb::dbInst_destroy $filler
    incr removed_fillers
  }
}

# Every other cell is locked while the resized stages are legalized
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend released $inst
    $inst setPlacementStatus LOCKED
  }
}

# ----------------------------------------------------------------------------
# Resize
# ----------------------------------------------------------------------------

set resized {}
set touched_nets {}
foreach {name old new} $stages {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $old} {
    utl::error FLW 944 "$name is [[$inst getMaster] getName], not $old"
  }
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $new]
  $inst setDoNotTouch 1
  $inst setPlacementStatus PLACED
  lappend resized $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] $net
    }
  }
}
connect_supplies

set_placement_padding -instances [lmap inst $resized {$inst getName}] -left 1 -right 1
detailed_placement -max_displacement {40 20}
check_placement -verbose

foreach inst $released {
  $inst setPlacementStatus PLACED
}

foreach inst $resized {
  lassign [inst_center $inst] x y
  utl::report [format "eco: %-24s %-26s at %8.2f %8.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
utl::report "eco: [llength $resized] stages resized, $removed_fillers fillers taken out, [dict size $touched_nets] nets to route"

# ----------------------------------------------------------------------------
# Changed nets, and the scratch session's inputs
# ----------------------------------------------------------------------------

# The nets on the resized stages lose their wires and are routed in a
# scratch session that holds every other net (eco/hold_route.py). The
# stages count as new cells there, so held wires over them on li1 or met1
# are routed again too.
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
foreach inst $resized {
  puts $cells [$inst getName]
}
close $cells

set lefs [open $work/lefs.txt w]
puts $lefs [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] "\n"]
close $lefs

set settings [open $work/route_settings.txt w]
puts $settings "fastroute $::env(HARQ_FLOW_DIR)/fastroute.tcl"
puts $settings "adjustment $::env(HARQ_GRT_ADJUSTMENT)"
close $settings

write_def $work/placed.def
write_db $::env(ECO_OUT)
