# ============================================================================
# func.sdc
# Functional mode constraints of hsdsch_harq
# ============================================================================

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: clock muxes pass the functional clocks, scan shift is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_dmd  -period 16.276 [get_ports clk_dmd]
create_clock -name hclk     -period 20.000 [get_ports hclk]

set_clock_uncertainty -setup 0.400 [get_clocks clk_core]
set_clock_uncertainty -setup 0.488 [get_clocks clk_dmd]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_dmd hclk}]

# ----------------------------------------------------------------------------
# Demodulator interface (clk_dmd, west edge)
# ----------------------------------------------------------------------------

set dmd_inputs [get_ports {dmd_valid dmd_tti_start dmd_llr[*] dmd_code[*]}]
set_input_delay {*}[at_mean_arrival clk_dmd] -max 6.500 $dmd_inputs
set_input_delay {*}[at_mean_arrival clk_dmd] -min 0.000 $dmd_inputs

# ----------------------------------------------------------------------------
# Turbo decoder interface (clk_core, notch edges)
# ----------------------------------------------------------------------------

set tdec_outputs [get_ports {tdec_valid tdec_data[*] tdec_block_start tdec_block_end tdec_tti_end}]
set_output_delay {*}[at_mean_arrival clk_core] -max 4.700 $tdec_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.000 $tdec_outputs
set_input_delay  {*}[at_mean_arrival clk_core] -max 6.000 [get_ports tdec_ready]
set_input_delay  {*}[at_mean_arrival clk_core] -min 0.000 [get_ports tdec_ready]

# ----------------------------------------------------------------------------
# AHB-Lite interface (hclk, south edge)
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hsize[*] hwrite hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay  {*}[at_mean_arrival hclk] -max 11.000 $ahb_inputs
set_input_delay  {*}[at_mean_arrival hclk] -min  0.000 $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 10.000 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min  0.000 $ahb_outputs

# hresetn is released by the fabric in step with hclk and is timed by
# recovery and removal, with the same budget as the other AHB inputs.
set_input_delay  {*}[at_mean_arrival hclk] -max 11.000 [get_ports hresetn]
set_input_delay  {*}[at_mean_arrival hclk] -min  0.000 [get_ports hresetn]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_core_n and rst_dmd_n are asynchronous to every clock. They reach only
# reset synchronizers and foreign-reset synchronizers, so their delay is
# bounded by the fastest clock period and hold is not checked.
set async_resets [get_ports {rst_core_n rst_dmd_n}]
set_max_delay 13.333 -ignore_clock_latency -from $async_resets
# Asynchronous inputs have no hold relation to any clock
set_false_path -hold -from $async_resets

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Intake FIFO words and write pointer (clk_dmd to clk_core) and the
# core-reset flag. The bound of one clk_core period keeps the Gray pointer
# bits and the FIFO word within one destination cycle of each other.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_dmd] -to [get_clocks clk_core]
# Crossing into clk_core from clk_dmd has no hold relation
set_false_path -hold -from [get_clocks clk_dmd] -to [get_clocks clk_core]

# Intake FIFO read pointer and the core-reset flag (clk_core to clk_dmd),
# bounded by one clk_core period so the Gray bits stay within one cycle.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dmd]
# Crossing into clk_dmd from clk_core has no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dmd]

# Descriptor FIFO, register request and hresetn flag (hclk to clk_core),
# bounded by one clk_core period so the Gray bits stay within one cycle.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# hresetn also reaches the core's foreign-reset synchronizer as a one-bit
# level that no other bit has to follow. Its arrival already holds the 11 ns
# port budget after the hclk edge at the registers, so its bound is that
# budget plus one clk_core period. Under the bound above alone the port left
# 0.26 ns for the wire to the synchronizer (run r10: -0.481 ns at ss).
set_max_delay 24.333 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
# Crossing into clk_core from hclk has no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Completion FIFO, register acknowledge and core-reset flag (clk_core to
# hclk), bounded by one clk_core period so the Gray bits stay within one cycle.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Crossing into hclk from clk_core has no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Scan ports (south edge)
# ----------------------------------------------------------------------------

# Chain 0 runs on clk_dmd, chain 1 on hclk and chains 2 to 7 on clk_core.
# In functional mode the scan inputs only reach disabled scan muxes, and the
# outputs repeat the last flop of each chain with half a period of budget.
set_input_delay  {*}[at_mean_arrival clk_dmd]  -max 8.000 [get_ports scan_in[0]]
set_input_delay  {*}[at_mean_arrival clk_dmd]  -min 0.000 [get_ports scan_in[0]]
set_output_delay {*}[at_mean_arrival clk_dmd]  -max 8.000 [get_ports scan_out[0]]
set_output_delay {*}[at_mean_arrival clk_dmd]  -min 0.000 [get_ports scan_out[0]]

set_input_delay  {*}[at_mean_arrival hclk]     -max 10.000 [get_ports scan_in[1]]
set_input_delay  {*}[at_mean_arrival hclk]     -min  0.000 [get_ports scan_in[1]]
set_output_delay {*}[at_mean_arrival hclk]     -max 10.000 [get_ports scan_out[1]]
set_output_delay {*}[at_mean_arrival hclk]     -min  0.000 [get_ports scan_out[1]]

set core_scan_in  [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}[at_mean_arrival clk_core] -max 6.500 $core_scan_in
set_input_delay  {*}[at_mean_arrival clk_core] -min 0.000 $core_scan_in
set_output_delay {*}[at_mean_arrival clk_core] -max 6.500 $core_scan_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0.000 $core_scan_out
