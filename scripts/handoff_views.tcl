# ============================================================================
# handoff_views.tcl
# Parasitics, netlist and clock trunk at one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HARQ_FLOW_DIR)/clock_utils.tcl

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set out    $::env(HANDOFF_DIR)

load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Verilog ends a name at white space and gives instances and nets one
# name space, which the database does not
set instances {}
set faults    {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regexp {\s} [$object getName]]} {
    lappend faults "'[$object getName]' holds white space"
  }
}
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    lappend faults "net '[$net getName]' has an instance's name"
  }
}
if {[llength $faults]} {
  utl::error FLW 964 "[llength $faults] names cannot be written to a netlist, such as:\
    [join [lrange $faults 0 2] {, }]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set spef $out/${design}_$corner.spef
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  write_spef $spef
  file delete $design.totCap
  read_spef $spef
} elseif {$::env(HANDOFF_ESTIMATE)} {
  utl::warn FLW 961 "The database has no routing, so the $corner parasitics are placement estimates"
  estimate_parasitics -placement -spef_file $spef
} else {
  utl::error FLW 960 "The database has no routing. HANDOFF_ESTIMATE=1 takes a placed one, with estimated parasitics."
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Netlist and notch
# ----------------------------------------------------------------------------

# The first corner's session writes both. The floorplan obstructs every
# routing layer over the notch, from its inner corner to the die corner.
# Antenna diodes stay in the netlist, because their pins load the nets of
# the SPEF.
set notch_file $out/work/notch
if {![file exists $notch_file]} {
  set removed {}
  foreach name [find_physical_only_masters] {
    if {[[[ord::get_db] findMaster $name] getType] ne "CORE_ANTENNACELL"} {
      lappend removed $name
    }
  }
  write_verilog -remove_cells $removed $out/$design.v

  set die     [$block getDieArea]
  set notch_x ""
  set notch_y ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch_x [expr {$notch_x eq "" ? [$box xMin] : min($notch_x, [$box xMin])}]
      set notch_y [expr {$notch_y eq "" ? [$box yMin] : min($notch_y, [$box yMin])}]
    }
  }
  if {$notch_x eq ""} {
    utl::error FLW 962 "No notch obstruction at the die corner"
  }
  set file [open $notch_file w]
  puts $file [format "%g %g %g %g" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] \
    [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}]]
  close $file
}

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

set branches {
  intake  u_clocks.u_gate_intake.u_cell  CLK GCLK
  readout u_clocks.u_gate_readout.u_cell CLK GCLK
  combine u_clocks.u_gate_combine.u_cell CLK GCLK
  output  u_clocks.u_gate_output.u_cell  CLK GCLK
  free    u_clocks.u_buf_free.u_cell     A   X
}

set library [file rootname [file tail [lindex $::env([string toupper $corner]_LIB_FILES) 0]]]
set rows    [list "Corner $corner ($library, [expr {$routed ? "extracted" : "estimated"}] parasitics)"]
lappend rows [format "%-8s %-31s %8s %8s %6s %8s %8s %8s" \
  region gate x_um y_um sinks trunk_ns min_ns max_ns]

set trunks {}
foreach {region gate input output} $branches {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "No clock gate $gate"
  }
  lassign [inst_center $inst] x y
  set trunk [clock_arrival "$gate/$input" $corner max]
  set times {}
  foreach iterm [branch_sinks [[$inst findITerm $output] getNet]] {
    lappend times [clock_arrival [iterm_name $iterm] $corner max]
  }
  if {$region ne "free"} {
    lappend trunks $trunk
  }
  lappend rows [format "%-8s %-31s %8.1f %8.1f %6d %8.3f %8.3f %8.3f" \
    $region $gate [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $times] \
    $trunk [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
lappend rows [format "Gate arrivals spread %.3f ns" \
  [expr {[tcl::mathfunc::max {*}$trunks] - [tcl::mathfunc::min {*}$trunks]}]]

set file [open $::env(RESULTS_DIR)/trunk.rpt w]
puts $file [join $rows "\n"]
close $file

# ----------------------------------------------------------------------------
# Port slews for the timing model
# ----------------------------------------------------------------------------

# write_timing_model would add the drivers' delay to every arc, so the model
# session gets only the slew that each driver of the constraints gives at
# its port. The model's scalar checks and the insertion of its clock pins
# then hold for that driver, not for an ideal edge.
read_sdc $::env(RESULTS_DIR)/drivers.sdc
set file [open $::env(RESULTS_DIR)/slews.sdc w]
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set slew [get_property $port slew_max_$edge]
    puts $file [format "set_input_transition -%s %.4f \[get_ports {%s}\]" $edge $slew $name]
  }
}
close $file
