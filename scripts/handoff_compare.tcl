# ============================================================================
# handoff_compare.tcl
# Timing model against the flat block at the ports
# ============================================================================

set design    hsdsch_harq
set views     $::env(COMPARE_VIEWS)
set models    $::env(COMPARE_MODELS)
set work      $::env(COMPARE_WORK)
set corners   $::env(COMPARE_CORNERS)
set threshold $::env(COMPARE_THRESHOLD_NS)
set kit_lib   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set kit_corner [dict create \
  slow sky130_fd_sc_hd__ss_100C_1v60.lib \
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib \
  typ  sky130_fd_sc_hd__tt_025C_1v80.lib]

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

# port, clock and figure: setup and hold of an input, or the late and early
# arrival of an output from its clock edge
set arcs {
  dmd_valid         clk_dmd  setup
  dmd_valid         clk_dmd  hold
  dmd_tti_start     clk_dmd  setup
  dmd_tti_start     clk_dmd  hold
  dmd_llr[0]        clk_dmd  setup
  dmd_llr[0]        clk_dmd  hold
  dmd_code[2]       clk_dmd  setup
  dmd_code[2]       clk_dmd  hold
  tdec_valid        clk_core late
  tdec_valid        clk_core early
  tdec_block_start  clk_core late
  tdec_block_end    clk_core late
  tdec_data[0]      clk_core late
  tdec_data[0]      clk_core early
  tdec_data[47]     clk_core late
  tdec_ready        clk_core setup
  tdec_ready        clk_core hold
  hsel              hclk     setup
  hsel              hclk     hold
  haddr[2]          hclk     setup
  haddr[2]          hclk     hold
  hwdata[0]         hclk     setup
  hwdata[0]         hclk     hold
  hready            hclk     setup
  hready            hclk     hold
  hreadyout         hclk     late
  hreadyout         hclk     early
  hrdata[0]         hclk     late
  hrdata[0]         hclk     early
  irq               hclk     late
}

# ----------------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------------

# The model holds no derate, uncertainty or port delay, so neither side
# does. Both get sign-off's port environment (buf_4 drivers on every input,
# clocks included, and 20 fF loads) and the clocks of the hand-off
# constraints, propagated from the pins.
proc port_context {arcs} {
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
  set_load 0.020 [all_outputs]
  foreach {port clock figure} $arcs {
    if {$figure in {setup hold}} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# Setup and hold as write_timing_model forms them: data delay against the
# capture clock's latency, plus the register's own check
proc arc_figure {port figure edge} {
  switch $figure {
    setup { set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay max] }
    hold  { set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay min] }
    late  { set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] }
    early { set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay min] }
  }
  if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} {
    return ""
  }
  set end [lindex $ends 0]
  set arrival [$end data_arrival_time]
  switch $figure {
    setup { set value [expr {$arrival - [$end target_clk_delay] + [$end margin]}] }
    hold  { set value [expr {[$end target_clk_delay] - $arrival + [$end margin]}] }
    default { set value $arrival }
  }
  return [format %.4f [expr {$value * 1e9}]]
}

if {[info exists ::env(COMPARE_SIDE)]} {
  set side   $::env(COMPARE_SIDE)
  set corner $::env(COMPARE_CORNER)

  set file [open $views/${design}_func.sdc]
  set constraints [read $file]
  close $file
  regsub -all {\\\n} $constraints " " constraints

  read_liberty $kit_lib/[dict get $kit_corner $corner]
  if {$side eq "flat"} {
    read_liberty $::env(COMPARE_SRAM_LIB)
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$corner.spef

    # Clocks, mode settings and exceptions of the hand-off constraints,
    # without what the model leaves out
    set kept $work/${corner}_flat.sdc
    set file [open $kept w]
    foreach line [split $constraints "\n"] {
      if {![regexp {^(set_input_delay|set_output_delay|set_timing_derate|set_clock_uncertainty|set_driving_cell|set_load) } $line]} {
        puts $file $line
      }
    }
    close $file
    read_sdc $kept
  } else {
    read_liberty $models/${design}_$corner.lib

    # Top level with the block's own ports, taken from the netlist header
    set file [open $views/$design.v]
    set header [read $file 200000]
    close $file
    if {![regexp "module $design \\((\[^;\]*)\\);" $header whole ports]} {
      error "no module header in $views/$design.v"
    }
    set declarations [string range $header [expr {[string first $whole $header] + [string length $whole]}] end]
    set declarations [string range $declarations 0 [string first "\n\n" $declarations]]
    set connections {}
    foreach port [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $ports] {
      lappend connections ".$port\($port\)"
    }
    set wrapper $work/${corner}_top.v
    set file [open $wrapper w]
    puts $file "module ${design}_top ($ports);"
    puts $file [string trim $declarations]
    puts $file " $design u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${design}_top
    foreach line [split $constraints "\n"] {
      if {[regexp {^create_clock } $line]} {
        eval $line
      }
    }
  }

  port_context $arcs

  set file [open $work/${corner}_$side.txt w]
  foreach {port clock figure} $arcs {
    foreach edge {rise fall} {
      puts $file [list $port $figure $edge [arc_figure $port $figure $edge]]
    }
  }
  close $file
  exit
}

# ----------------------------------------------------------------------------
# Sessions and table
# ----------------------------------------------------------------------------

# Each side runs in an sta process of its own, this script with COMPARE_SIDE
file mkdir $work
set failures {}
foreach corner $corners {
  foreach side {flat model} {
    set ::env(COMPARE_SIDE)   $side
    set ::env(COMPARE_CORNER) $corner
    set log $work/${corner}_$side.log
    file delete $work/${corner}_$side.txt
    if {[catch {exec sta -no_init -no_splash -exit -threads 2 [info script] >& $log}]} {
      lappend failures "$corner $side session failed, see $log"
    }
    set figures($corner,$side) {}
    if {[file exists $work/${corner}_$side.txt]} {
      set file [open $work/${corner}_$side.txt]
      foreach line [split [string trim [read $file]] "\n"] {
        lassign $line port figure edge value
        dict set figures($corner,$side) [list $port $figure $edge] $value
      }
      close $file
    }
  }
}

# Rise and fall at the port are compared apart, because a session reports
# only the worse of the two
set columns "%-6s %-17s %-8s %-6s %9s %9s %9s %9s %9s %9s"
puts [format $columns corner port clock figure model_r flat_r diff_r model_f flat_f diff_f]
set compared 0
foreach corner $corners {
  foreach {port clock figure} $arcs {
    set row [list $corner $port $clock $figure]
    foreach edge {rise fall} {
      set key [list $port $figure $edge]
      set values {}
      foreach side {model flat} {
        set value ""
        if {[dict exists $figures($corner,$side) $key]} {
          set value [dict get $figures($corner,$side) $key]
        }
        lappend values $value
      }
      lassign $values model flat
      if {$model eq "" || $flat eq ""} {
        lappend row [expr {$model eq "" ? "none" : $model}] [expr {$flat eq "" ? "none" : $flat}] ""
        lappend failures "$corner $port $figure $edge has no path on both sides"
        continue
      }
      set difference [expr {$model - $flat}]
      set mark ""
      if {abs($difference) > $threshold} {
        set mark "*"
        lappend failures [format "%s %s %s %s differs by %.3f ns" $corner $port $figure $edge $difference]
      }
      lappend row [format %.3f $model] [format %.3f $flat] [format %.3f%s $difference $mark]
      incr compared
    }
    puts [format $columns {*}$row]
  }
}

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "HANDOFF COMPARE FAIL: [llength $failures] arcs beyond $threshold ns, without a figure or in a failed session"
  exit 1
}
puts "HANDOFF COMPARE PASS: $compared arcs within $threshold ns"
