# ============================================================================
# sram_pin_drive.tcl
# Slew at an SRAM address pin from chains of sky130hd drivers
# ============================================================================

# Each driver chain feeds one addr0 pin of the kit's SRAM at ss, with the
# pin's net carrying the wire capacitance that the routed block shows on
# these nets (2.2 to 6.6 fF over the 220 nets in the sign-off SPEF of
# release 1.3). The SRAM
# Liberty measures slew between 10% and 90%, the cell Liberty between 20%
# and 80%, so the pin reads 4/3 of the driver's slew. The first stage gets
# a 0.3 ns input slew. Wire resistance is left out, which favours every
# chain alike.

set kit  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set work $::env(DRIVE_WORK)
file mkdir $work

# Chains from the input to the pin. Polarity does not matter for the
# slew, so a buffer ahead of the last inverter stands for whatever stage
# would restore it.
set chains {
  buf_4               {buf_4}
  buf_16              {buf_16}
  clkinv_8-clkinv_16  {clkinv_8 clkinv_16}
  bufinv_16           {bufinv_16}
  buf_16-inv_16       {buf_16 inv_16}
  buf_16-clkinv_16    {buf_16 clkinv_16}
  clkbuf_16-clkinv_16 {clkbuf_16 clkinv_16}
  clkinv_16-clkinv_16 {clkinv_16 clkinv_16}
  clkbuf_16-clkinv_16-clkinv_16 {clkbuf_16 clkinv_16 clkinv_16}
  clkinv_16-clkinv_16-clkinv_16 {clkinv_16 clkinv_16 clkinv_16}
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set verilog [open $work/drive.v w]
puts $verilog "module drive (input clk, input \[[expr {[dict size $chains] - 1}]:0\] a);"
set index 0
set pins {}
dict for {label masters} $chains {
  set stages $masters
  set net "a\[$index\]"
  set stage 0
  foreach master $stages {
    set out "n${index}_$stage"
    puts $verilog "  wire $out;"
    set output [expr {[string match *inv* $master] ? "Y" : "X"}]
    puts $verilog "  sky130_fd_sc_hd__$master u${index}_$stage (.A($net), .$output\($out\));"
    set net $out
    incr stage
  }
  puts $verilog "  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram$index (.clk0(clk), .csb0(1'b1), .web0(1'b1), .wmask0(4'b0), .addr0({8'b0, $net}), .din0(32'b0), .clk1(clk), .csb1(1'b1), .addr1(9'b0));"
  lappend pins [list $label u_sram$index/addr0\[0\] $net]
  incr index
}
puts $verilog "endmodule"
close $verilog

read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram
read_verilog $work/drive.v
link_design drive
create_clock -name clk -period 13.333 [get_ports clk]
set_input_transition 0.300 [get_ports a*]

# ----------------------------------------------------------------------------
# Slew at the pin
# ----------------------------------------------------------------------------

puts [format "%-30s %8s %8s %8s" chain "wire fF" "driver" "pin"]
foreach wire {0.0 2.2 4.0 6.6} {
  foreach entry $pins {
    lassign $entry label pin net
    set_load [expr {$wire / 1000.0}] [get_nets $net]
    set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
    set driver_slew [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]
    set pin_slew [expr {max([get_property [get_pins $pin] slew_max_rise], [get_property [get_pins $pin] slew_max_fall])}]
    puts [format "%-30s %8.1f %8.4f %8.4f" $label $wire $driver_slew $pin_slew]
  }
}
