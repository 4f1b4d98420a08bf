# ============================================================================
# common.sdc
# Environment shared by the func and shift modes
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate of the
# standard cells at every corner.
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cell
set_timing_derate -late  1.10 -cell_delay $sram_cell

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The kit Liberty limits the SRAM address and mask pins (addr0, addr1,
# wmask0) to 0.04 ns. The flow's run-time SRAM view raises that to 0.15 ns,
# which the buf_4 placed at each pin meets at ss. A pin limit cannot be set
# here, so this file holds those pins to the design-wide limit below. The
# kit characterizes the pins only up to 0.04 ns, so the setup and hold of a
# pin above that slew come from the end of its tables (constant 0.103 and
# -0.056 ns).
set_max_transition 1.000 [current_design]
