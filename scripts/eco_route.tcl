# ============================================================================
# eco_route.tcl
# Timing and electrical repair on the routed block
# ============================================================================

source $::env(HARQ_FLOW_DIR)/clock_utils.tcl

set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set project $::env(HARQ_PROJECT_DIR)

proc required_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    utl::error FLW 980 "$what '$path' does not exist"
  }
  return $path
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set input        [required_file [env_or ECO_INPUT ""] "routed database (ECO_INPUT)"]
set mode         [env_or ECO_MODE func]
set setup_margin [env_or ECO_SETUP_MARGIN 0.0]
set hold_margin  [env_or ECO_HOLD_MARGIN 0.05]
set corners      {slow fast}

required_file $project/constraints/$mode.sdc "constraints of mode $mode"

# Only the func pass writes constraints. A pass in another mode keeps those
# of its input, which lie beside the database.
if {$mode ne "func"} {
  set input_sdc [required_file [file rootname $input].sdc "constraints of the input"]
}

# Both parasitics files or neither, so that the two corners compare alike
set spef [dict create slow [env_or SPEF_SLOW ""] fast [env_or SPEF_FAST ""]]
set given [llength [lsearch -all -not [dict values $spef] ""]]
if {$given == 1} {
  utl::error FLW 981 "SPEF_SLOW and SPEF_FAST must be given together"
}
if {$given == 2} {
  dict for {corner path} $spef {
    required_file $path "$corner parasitics"
  }
  set parasitics "extracted (SPEF_SLOW, SPEF_FAST)"
} else {
  set parasitics "estimated from global routes"
}

set rcx_rules [dict create \
  slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
dict for {corner path} $rcx_rules {
  required_file $path "$corner extraction rules"
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# One mode a session. With func and shift loaded as two modes, the first
# timing update after the second SDC crashed OpenSTA in
# ArrivalVisitor::enqueueRefPinInputDelays (ORD-2018 on one thread), even
# with the shift port delays set without a -reference_pin. Replacing the
# func constraints in place would delete such delays, which the sign-off
# helper refuses because OpenSTA crashes after it.
set_mode $mode
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

read_db $input
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routing state and parasitics
# ----------------------------------------------------------------------------

remove_fillers

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Nets that the resizer changes are estimated from Steiner trees. Without
# an estimate in the session it falls back to wire load models (EST-0027),
# and estimates from the global router stopped repair_design on a new
# buffer's pin (GRT-0029). Extracted parasitics replace the placement
# estimate on every net.
if {$given == 2} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner [dict get $spef $corner]
  }
} else {
  estimate_parasitics -global_routing
  est::set_parasitics_src placement
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set here [pwd]
cd $project
source constraints/$mode.sdc
cd $here
set_propagated_clock [all_clocks]

# As in the flow after the tree, func frees scan_en so that the shift paths
# get hold repair. test_mode is freed too, because its constant fan-out
# (a 16.7 ns slew on one inverter in run r09) is otherwise never buffered.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc eco_figures {mode corners} {
  set figures {}
  foreach corner $corners {
    foreach delay {max min} check {setup hold} {
      set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
      set slack "none"
      if {[llength $paths]} {
        set slack [format %.3f [get_property [lindex $paths 0] slack]]
      }
      dict set figures "$check slack $mode $corner (ns)" $slack
    }
  }
  dict set figures "setup endpoints failing"   [sta::endpoint_violation_count max]
  dict set figures "hold endpoints failing"    [sta::endpoint_violation_count min]
  dict set figures "slew violations"           [sta::max_slew_violation_count]
  dict set figures "capacitance violations"    [sta::max_capacitance_violation_count]
  return $figures
}

set before [eco_figures $mode $corners]
utl::report "ECO figures before repair, parasitics $parasitics"
dict for {name value} $before {
  utl::report [format "  %-36s %10s" $name $value]
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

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

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# Cells and net pins before repair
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
# Repair
# ----------------------------------------------------------------------------

# A pass in the shift mode repairs hold only. Its setup had 18.2 ns of
# slack in run r09, and design repair there would skip the nets that its
# case analysis holds constant.
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells may move. The others are locked for the
# legalizer and get their own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} {
    continue
  }
  if {[lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement {*}[env_or DETAIL_PLACEMENT_ARGS ""]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# Nets of new, resized and moved cells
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
    set net [$iterm getNet]
    if {[signal_net $net]} {
      dict set touched [$net getName] 1
    }
  }
}
# Nets whose pins changed
foreach net [$block getNets] {
  set name [$net getName]
  if {[signal_net $net] && (![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net])} {
    dict set touched $name 1
  }
}

# Old wires of both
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
# Routing
# ----------------------------------------------------------------------------

# The incremental route can overflow in this block (GRT-0232), so any
# overflow left after its iterations goes to the detailed router
global_route -end_incremental -congestion_iterations 30 -allow_congestion

# Arguments of the flow's detailed route stage
set route_args [list \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $results/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 \
  -verbose 1]
foreach {variable flag} {
  dbProcessNode         -db_process_node
  OR_SEED               -or_seed
  OR_K                  -or_k
  VIA_IN_PIN_MIN_LAYER  -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER  -via_in_pin_top_layer
  REPAIR_PDN_VIA_LAYER  -repair_pdn_vias
} {
  if {[env_or $variable ""] ne ""} {
    lappend route_args $flag $::env($variable)
  }
}
if {[env_or DISABLE_VIA_GEN 0] == 1} {
  lappend route_args -disable_via_gen
}

detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again. A round whose
# diodes cannot all be legalized (DPL-0036 beside the SRAM pin edges in run
# r09) is taken back whole and ends the repair, because the routed cells
# around them must not move.
set antenna_rounds 0
set antenna_note   ""
while {[check_antennas] && $antenna_rounds < 3} {
  incr antenna_rounds
  set present {}
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
  }
  if {[catch {repair_antennas} inserted]} {
    set diodes {}
    foreach inst [$block getInsts] {
      if {![dict exists $present [$inst getName]]} {
        lappend diodes $inst
      }
    }
    foreach inst $diodes {
      odb::dbInst_destroy $inst
    }
    set antenna_note ", round $antenna_rounds taken back: $inserted"
    utl::warn FLW 985 "Antenna repair round $antenna_rounds failed ($inserted), its [llength $diodes] diodes removed"
    break
  }
  if {!$inserted} {
    break
  }
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]

if {![design_is_routed]} {
  utl::error FLW 984 "Nets are left unrouted after the ECO route"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose

global_connect
connect_supplies

# ----------------------------------------------------------------------------
# Figures after routing
# ----------------------------------------------------------------------------

# The new wiring is extracted with the kit's maximum and minimum rules, one
# corner at a time. The files can feed a further pass in another mode.
define_process_corner -ext_model_index 0 X
foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $rcx_rules $corner]
  write_spef $results/eco_$corner.spef
  read_spef -corner $corner $results/eco_$corner.spef
}

set after [eco_figures $mode $corners]

# Summary
set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $report]]
close $report

set summary [open $results/eco_route_summary.txt w]
puts $summary "# Written by scripts/eco_route.tcl"
puts $summary ""
puts $summary "input            $input"
puts $summary "output           $results/6_1_fill.odb"
puts $summary "mode             $mode"
puts $summary "margins          setup $setup_margin ns, hold $hold_margin ns"
puts $summary "parasitics       before repair $parasitics, after routing extracted"
puts $summary "cells            $added added, $resized resized"
puts $summary "rerouted nets    $unwired"
puts $summary "router DRC       $router_violations violations left"
puts $summary "antennas         $antenna_rounds repair rounds, $antenna_nets nets left$antenna_note"
puts $summary ""
puts $summary [format "%-36s %10s %10s" figure before after]
dict for {name value} $before {
  puts $summary [format "%-36s %10s %10s" $name $value [dict get $after $name]]
}
close $summary

utl::report "ECO figures before and after"
utl::report [format "  %-36s %10s %10s" figure before after]
dict for {name value} $before {
  utl::report [format "  %-36s %10s %10s" $name $value [dict get $after $name]]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $results/6_1_fill.odb

# The flow's written constraints hold test_mode at 0 and leave scan_en free
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  write_sdc -no_timestamp $results/6_1_fill.sdc
} else {
  file copy -force $input_sdc $results/6_1_fill.sdc
}
