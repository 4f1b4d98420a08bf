# ============================================================================
# clock_check.tcl
# clk_core tree, trunk, gating, enable and slew checks
# ============================================================================

set odb    $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set kit    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram   sky130_sram_2kbyte_1rw1r_32x512_8

set max_insertion  3.5
set max_skew       0.6
set max_trunk      0.3
set min_coverage   90.0
set sram_pins      20
set max_slew       0.150

set corner_libs [dict create \
  ss $kit/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt $kit/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib]

set failures 0

proc verdict {name pass figure} {
  global corner failures
  if {!$pass} {
    incr failures
  }
  puts [format "CLOCK %-9s %s %s: %s" $name $corner [expr {$pass ? "PASS" : "FAIL"}] $figure]
}

# ----------------------------------------------------------------------------
# Design, one corner, propagated clocks
# ----------------------------------------------------------------------------

# One corner a session, because clock latencies from several loaded corners
# mix in one arrival.
read_liberty [dict get $corner_libs $corner]
read_liberty build/sram/${sram}_TT_1p8V_25C.lib
read_db $odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Planted faults, in this session only: one SRAM clock pin moved to the
# ungated clk_core pin, a false path on the intake gate's enable, and the
# leaf buffer of that SRAM's other clock pin cut to the smallest size
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) eq "1"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
      set victim $inst
      break
    }
  }
  set clock [$victim findITerm clk1]
  $clock disconnect
  $clock connect [[$block findBTerm clk_core] getNet]
  set_false_path -to [get_pins u_clocks.u_gate_intake.u_cell/GATE]
  set leaf [[driver_of [[$victim findITerm clk0] getNet]] getInst]
  $leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
  puts "clock: faults planted, [$victim getName]/clk1 on the clk_core pin, intake enable false path,\
    [$leaf getName] cut to clkbuf_1"
}

set spef_variable CLOCK_SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
  read_spef $::env($spef_variable)
  set parasitics "extracted ([file tail $::env($spef_variable)])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock: $corner corner, $parasitics parasitics, [file tail $odb]"

# ----------------------------------------------------------------------------
# Sinks of clk_core
# ----------------------------------------------------------------------------

set flop_pins {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set cell [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
  if {[string match *$sram* $cell] || [string match *lclkp* $cell]} {
    continue
  }
  lappend flop_pins $pin
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    foreach name {clk0 clk1} {
      lappend macro_pins [get_pins "[$inst getName]/$name"]
    }
  }
}
puts "clock: [llength $flop_pins] clk_core flops, [llength $macro_pins] SRAM clock pins"

# ----------------------------------------------------------------------------
# Clock path and branch of each sink
# ----------------------------------------------------------------------------

# A path is the list of cell inputs from the clk_core pin to the sink. In
# functional mode the test mux passes A0, and a gate or buffer passes its
# clock input.
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {lclkp_[0-9]+$} $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {__mux2_[0-9]+$} $master]} {
    return [$inst findITerm A0]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

array set paths {}
proc clock_path {net depth} {
  global paths
  if {[info exists paths($net)]} {
    return $paths($net)
  }
  if {"clk_core" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
    return [set paths($net) {}]
  }
  set driver [driver_of $net]
  set input  [expr {$driver eq "NULL" ? "NULL" : [clock_input [$driver getInst]]}]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || $depth > 64} {
    return [set paths($net) broken]
  }
  set above [clock_path [$input getNet] [expr {$depth + 1}]]
  if {$above eq "broken"} {
    return [set paths($net) broken]
  }
  return [set paths($net) [concat $above [list $input]]]
}

set branches {intake readout combine output free}
set branch_of {}
set path_of   {}
foreach pin [concat $flop_pins $macro_pins] {
  set iterm  [sta::sta_to_db_pin $pin]
  set path   [expr {[$iterm getNet] eq "NULL" ? "broken" : [clock_path [$iterm getNet] 0]}]
  set branch none
  if {$path ne "broken"} {
    foreach input $path {
      if {[regexp {^u_clocks\.u_(gate|buf)_([a-z]+)\.u_cell$} [[$input getInst] getName] -> kind name]} {
        set branch $name
      }
    }
  }
  dict set branch_of $pin $branch
  dict set path_of   $pin $path
}

proc pin_kind {pin} {
  return [expr {[[[sta::sta_to_db_pin $pin] getInst] isBlock] ? "sram" : "flop"}]
}

# ============================================================================
# Clock-pin slew at tt
# ============================================================================

# The tt session checks only the transition at every sink, the larger of rise
# and fall. Insertion, skew, trunk, gating and enables belong to ss and ff.
if {$corner eq "tt"} {
  set worst     0.0
  set worst_pin none
  set over      0
  set missing   0
  set branch_worst {}
  foreach pin [concat $flop_pins $macro_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr missing
      puts "clock: no clk_core arrival at [get_full_name $pin]"
      continue
    }
    set key [dict get $branch_of $pin],[pin_kind $pin]
    if {![dict exists $branch_worst $key] || $slew > [dict get $branch_worst $key]} {
      dict set branch_worst $key $slew
    }
    if {$slew > $max_slew} {
      incr over
    }
    if {$slew > $worst} {
      set worst     $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock: %-8s %10s %10s" branch "flops ps" "srams ps"]
  foreach branch [concat $branches none] {
    set figures {}
    foreach kind {flop sram} {
      lappend figures [expr {[dict exists $branch_worst $branch,$kind] ? \
        [format %.0f [expr {1000 * [dict get $branch_worst $branch,$kind]}]] : "-"}]
    }
    if {$figures ne {- -}} {
      puts [format "clock: %-8s %10s %10s" $branch {*}$figures]
    }
  }
  puts [format "clock: worst slew %.0f ps at %s" [expr {1000 * $worst}] $worst_pin]
  set complete [expr {[llength $flop_pins] > 0 && [llength $macro_pins] == $sram_pins && $missing == 0}]
  verdict slew [expr {$complete && $worst <= $max_slew}] \
    [format "%.0f ps worst, %d of %d sinks over, %d without arrival (limit %.0f ps)" \
       [expr {1000 * $worst}] $over [expr {[llength $flop_pins] + [llength $macro_pins]}] $missing \
       [expr {1000 * $max_slew}]]
  exit [expr {$failures ? 1 : 0}]
}

# ============================================================================
# (a) Insertion delay and skew
# ============================================================================

# Late rise arrivals under the constraints' 5% derate, flops and SRAM pins
# together. A sink without a clk_core arrival fails both figures.
set sinks    [concat $flop_pins $macro_pins]
set latest   0.0
set earliest 1e9
set late_pin  none
set early_pin none
set missing  0
set arrival_of {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr missing
    puts "clock: no clk_core arrival at [get_full_name $pin]"
    continue
  }
  dict set arrival_of $pin $arrival
  if {$arrival > $latest} {
    set latest   $arrival
    set late_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest  $arrival
    set early_pin [get_full_name $pin]
  }
}
set skew [expr {$latest - $earliest}]
set complete [expr {[llength $flop_pins] > 0 && [llength $macro_pins] == $sram_pins && $missing == 0}]
puts [format "clock: latest   %.3f ns at %s" $latest $late_pin]
puts [format "clock: earliest %.3f ns at %s" $earliest $early_pin]
verdict insertion [expr {$complete && $latest <= $max_insertion}] \
  [format "%.3f ns over %d sinks, %d without arrival (limit %.1f)" $latest [llength $sinks] $missing $max_insertion]
verdict skew [expr {$complete && $skew <= $max_skew}] \
  [format "%.3f ns (limit %.1f)" $skew $max_skew]

# Branches, with flops and SRAM clock pins apart
set ranges {}
dict for {pin arrival} $arrival_of {
  foreach key [list [dict get $branch_of $pin],[pin_kind $pin] all,[pin_kind $pin]] {
    if {[dict exists $ranges $key]} {
      lassign [dict get $ranges $key] count low high
      dict set ranges $key [list [incr count] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
      dict set ranges $key [list 1 $arrival $arrival]
    }
  }
}
puts [format "clock: %-8s %6s %8s %8s %6s %8s %8s" branch flops first last srams first last]
foreach branch [concat $branches none all] {
  if {$branch eq "none" && ![dict exists $ranges none,flop] && ![dict exists $ranges none,sram]} {
    continue
  }
  set line [format "clock: %-8s" $branch]
  foreach kind {flop sram} {
    if {[dict exists $ranges $branch,$kind]} {
      append line [format " %6d %8.3f %8.3f" {*}[dict get $ranges $branch,$kind]]
    } else {
      append line [format " %6d %8s %8s" 0 - -]
    }
  }
  puts $line
}
foreach pin $macro_pins {
  if {[dict exists $arrival_of $pin]} {
    puts [format "clock: sram %-8s %8.3f ns at %s" [dict get $branch_of $pin] [dict get $arrival_of $pin] [get_full_name $pin]]
  }
}
foreach kind {sram flop} label {"SRAM clock pins" "flops"} {
  if {[dict exists $ranges all,$kind]} {
    lassign [dict get $ranges all,$kind] count low high
    puts [format "clock: %s, %d: earliest %.3f latest %.3f skew %.3f ns" $label $count $low $high [expr {$high - $low}]]
  }
}

# ============================================================================
# (b) Trunk arrivals at the regional gates
# ============================================================================

set gates {intake readout combine output}
set trunk {}
foreach gate $gates {
  set pin [get_pins -quiet u_clocks.u_gate_$gate.u_cell/CLK]
  if {$pin eq ""} {
    puts "clock: no gate u_clocks.u_gate_$gate"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  dict set trunk $gate $arrival
  puts [format "clock: trunk at %-7s %.3f ns" $gate $arrival]
}
set arrivals [dict values $trunk]
set spread [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] : 1e9}]
verdict trunk [expr {[llength $arrivals] == 4 && $spread <= $max_trunk}] \
  [format "%.3f ns spread over %d gates (limit %.1f)" $spread [llength $arrivals] $max_trunk]

# ============================================================================
# (c) Gating coverage
# ============================================================================

# Each sink is traced net by net back to the clk_core pin
array set behind {}

proc gate_behind {net depth} {
  global behind
  if {[info exists behind($net)]} {
    return $behind($net)
  }
  if {"clk_core" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
    return [set behind($net) root]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || $depth > 64} {
    return [set behind($net) broken]
  }

  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  set input  [clock_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return [set behind($net) broken]
  }

  set result [gate_behind [$input getNet] [expr {$depth + 1}]]
  set name [string map {\\ {}} [$inst getName]]
  if {$result ne "broken" && [regexp {lclkp_[0-9]+$} $master]
      && [regexp {^u_clocks\.u_gate_([a-z]+)\.u_cell$} $name -> region]} {
    set result $region
  }
  return [set behind($net) $result]
}

array set counts {}
foreach kind {flop macro} pins [list $flop_pins $macro_pins] {
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set region [expr {$net eq "NULL" ? "broken" : [gate_behind $net 0]}]
    if {![info exists counts($kind,$region)]} {
      set counts($kind,$region) 0
    }
    incr counts($kind,$region)
  }
}
set gated_flops  0
set gated_macros 0
foreach key [lsort [array names counts]] {
  lassign [split $key ,] kind region
  puts [format "clock: %-5s behind %-8s %5d" $kind $region $counts($key)]
  if {$region in $gates} {
    if {$kind eq "flop"} {
      incr gated_flops $counts($key)
    } else {
      incr gated_macros $counts($key)
    }
  }
}
set broken [expr {([info exists counts(flop,broken)] ? $counts(flop,broken) : 0)
                  + ([info exists counts(macro,broken)] ? $counts(macro,broken) : 0)}]
set coverage [expr {[llength $flop_pins] ? 100.0 * $gated_flops / [llength $flop_pins] : 0.0}]
verdict gating [expr {$coverage >= $min_coverage && $gated_macros == $sram_pins && $broken == 0}] \
  [format "%.1f%% of %d flops (limit %.0f%%), %d of %d SRAM clock pins, %d untraced" \
     $coverage [llength $flop_pins] $min_coverage $gated_macros $sram_pins $broken]

# ============================================================================
# (d) Gate enable timing
# ============================================================================

# Each enable must be timed by the gate's own setup and hold check within one
# clk_core cycle. A false path leaves no check, and a multicycle path or a
# path delay moves or replaces the capture edge, so either fails here.
set period     [get_property [get_clocks clk_core] period]
set worst_setup 1e9
set worst_hold  1e9
set enable_faults 0
foreach gate $gates {
  set pin [get_pins -quiet u_clocks.u_gate_$gate.u_cell/GATE]
  if {$pin eq ""} {
    incr enable_faults
    continue
  }
  foreach side {max min} {
    set ends [find_timing_paths -to $pin -path_delay $side]
    if {[llength $ends] == 0} {
      puts "clock: $gate enable has no $side check"
      incr enable_faults
      continue
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e9}]
    set edge  [expr {([$end data_required_time] - [$end target_clk_delay]) * 1e9}]
    set timed [expr {[$end is_check] && ![$end is_path_delay] && ![$end is_unconstrained]}]
    if {$side eq "max"} {
      set single [expr {$edge > 0.5 * $period && $edge < 1.5 * $period}]
      set worst_setup [expr {min($worst_setup, $slack)}]
    } else {
      set single [expr {$edge > -0.5 * $period && $edge < 0.5 * $period}]
      set worst_hold [expr {min($worst_hold, $slack)}]
    }
    if {!$timed || !$single} {
      puts "clock: $gate enable $side path is not a plain one-cycle check"
      incr enable_faults
    }
    puts [format "clock: %-7s enable %s slack %.3f ns" $gate [expr {$side eq "max" ? "setup" : "hold "}] $slack]
  }
}
verdict enable [expr {$enable_faults == 0 && $worst_setup >= 0.0 && $worst_hold >= 0.0}] \
  [format "worst setup %.3f ns, worst hold %.3f ns, %d untimed" $worst_setup $worst_hold $enable_faults]

# ============================================================================
# (e) Insertion by stage
# ============================================================================

# The latest sink of each branch, from the clk_core pin: the test mux, the
# trunk up to the gate's clock pin, the gate, then one stage from each tree
# cell's input to the next, so that the stages add up to the sink's arrival.
proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin  [get_pins -quiet $name]
  if {$pin eq ""} {
    error "no pin $name on the clock path"
  }
  return [get_property $pin arrival_max_rise]
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

foreach branch $branches {
  set worst ""
  dict for {pin arrival} $arrival_of {
    if {[dict get $branch_of $pin] eq $branch && ($worst eq "" || $arrival > [dict get $arrival_of $worst])} {
      set worst $pin
    }
  }
  if {$worst eq ""} {
    puts "clock: $branch has no sink with a clk_core arrival"
    continue
  }
  set path [dict get $path_of $worst]
  set gate -1
  foreach input $path {
    if {[regexp {^u_clocks\.u_(gate|buf)_} [[$input getInst] getName]]} {
      set gate [lsearch -exact $path $input]
    }
  }
  set total [dict get $arrival_of $worst]
  puts [format "clock: %-8s stages to %s, %.3f ns" $branch [get_full_name $worst] $total]
  if {$gate < 1} {
    puts "clock:   path not traced through a gate"
    continue
  }

  set mux_out   [pin_arrival [cell_output [[lindex $path 0] getInst]]]
  set gate_in   [pin_arrival [lindex $path $gate]]
  set gate_out  [pin_arrival [cell_output [[lindex $path $gate] getInst]]]
  set cell_name [expr {$branch eq "free" ? "free buffer" : "gate"}]
  puts [format "clock:   %-36s %7.3f" "port to mux output" $mux_out]
  puts [format "clock:   %-36s %7.3f" "trunk, [expr {$gate - 1}] cells" [expr {$gate_in - $mux_out}]]
  puts [format "clock:   %-36s %7.3f" $cell_name [expr {$gate_out - $gate_in}]]

  set inputs [lrange $path [expr {$gate + 1}] end]
  set next   [expr {[llength $inputs] ? [pin_arrival [lindex $inputs 0]] : $total}]
  puts [format "clock:   %-36s %7.3f" "$cell_name output to the tree" [expr {$next - $gate_out}]]
  foreach input $inputs following [concat [lrange $inputs 1 end] [list ""]] {
    set from [pin_arrival $input]
    set to   [expr {$following eq "" ? $total : [pin_arrival $following]}]
    set inst [$input getInst]
    puts [format "clock:   %-36s %7.3f  %s" [$inst getName] [expr {$to - $from}] \
      [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]]
  }
}

if {$failures} {
  exit 1
}
