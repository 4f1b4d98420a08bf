# ============================================================================
# hsdsch_harq.common.toml
# Sign-off settings shared by the block's databases
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The run-time LEF carries a gate area on every input pin, so that antenna
# repair covers the nets into the SRAM. Timing keeps the kit Liberty.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The kit's limit on these pins is 0.04 ns in the SRAM Liberty's 10% to 90%
# measure, 0.030 ns in the cells' 20% to 80%. Each pin is driven by a buf_4
# placed at the pin. At ss the limit needs a chain of two size-16 inverters
# at each pin, which gives 0.035 ns at a pin with no wire and 0.038 to
# 0.042 ns with the 2.2 to 6.6 fF of wire that these nets carry
# (scripts/sram_pin_drive.tcl). It meets the limit only below about 4 fF of
# wire and was not built, so the limit is listed as missed.
[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "each pin is driven by a buf_4 placed at the pin (0.115 ns at worst at ss); the kit's 0.04 ns (10% to 90%) needs at ss a chain of two size-16 inverters at each pin (0.035 ns at a bare pin, 0.038 to 0.042 ns with the 2.2 to 6.6 fF of routed wire), which meets it only where the wire stays below about 4 fF and was not built, so the miss is listed; the flow's SRAM view holds the pins to 0.15 ns and make sram-slew checks on the routed block with the sign-off SPEF; the SDC cannot name a pin limit and holds them to the design-wide 1.0 ns, and their setup and hold come from the edge of the kit's tables"

# ----------------------------------------------------------------------------
# Project's own port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan ports in func mode: the inputs reach only disabled scan muxes and the
# outputs repeat each chain's last flop
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 6.5]
output_ns = [0.0, 6.5]

# Functional ports in shift mode, driven and strobed by the tester on scan_clk
[[timing.port]]
name      = ["dmd_*", "tdec_*", "hsel", "haddr*", "htrans*", "hsize*", "hwrite", "hready", "hwdata*", "hrdata*", "hreadyout", "hresp", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Power and static drop
# ----------------------------------------------------------------------------

# The supplies are fed at the block pins that pdngen puts on the strap ends at
# the outer edges of the L, one point at the centre of each pin, listed in
# hsdsch_harq.power.toml (make power-sources writes it from the floorplan).
# Sign-off would otherwise feed only the met5 pins, and the met4 ends on the
# south and north edges would go unused.
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Structure and scan
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["tdec_data[48]", "tdec_data[49]", "tdec_data[50]", "tdec_data[51]", "tdec_data[52]", "tdec_data[53]",
          "tdec_data[54]", "tdec_data[55]", "tdec_data[56]", "tdec_data[57]", "tdec_data[58]", "tdec_data[59]",
          "tdec_data[60]", "tdec_data[61]", "tdec_data[62]", "tdec_data[63]", "tdec_data[64]", "tdec_data[65]",
          "tdec_data[66]", "tdec_data[67]", "tdec_data[68]", "tdec_data[69]", "tdec_data[70]", "tdec_data[71]",
          "tdec_data[72]", "tdec_data[73]", "tdec_data[74]", "tdec_data[75]", "tdec_data[76]", "tdec_data[77]",
          "tdec_data[78]", "tdec_data[79]", "tdec_data[80]", "tdec_data[81]", "tdec_data[82]", "tdec_data[83]",
          "tdec_data[84]", "tdec_data[85]", "tdec_data[86]", "tdec_data[87]", "tdec_data[88]", "tdec_data[89]",
          "tdec_data[90]", "tdec_data[91]", "tdec_data[92]", "tdec_data[93]", "tdec_data[94]", "tdec_data[95]"]
reason = "slots 3 to 5 of the 96-bit link are driven low at three lanes, as the interface specifies"

[[allow]]
what   = "constant_output"
names  = ["hrdata[28]", "hrdata[29]"]
reason = "no register of the map has bits 29 and 28"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave treats both alike"

[[allow]]
what   = "unread_input"
names  = ["hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register or descriptor field has bits 31 to 29"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.creg_req", "u_ctrl.creg_ack",
          "u_beat_fifo.read_gray", "u_beat_fifo.write_gray",
          "u_cmpl_fifo.read_gray", "u_cmpl_fifo.write_gray",
          "u_desc_fifo.read_gray", "u_desc_fifo.write_gray"]
reason = "Gray-coded FIFO pointers and the two levels of the core register handshake"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_core_reset.sync_q", "u_dmd_sees_core_reset.sync_q", "u_hclk_sees_core_reset.sync_q"]
reason = "the core reset pin, released through the core's own synchroniser and seen by the other domains through theirs"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_dmd_n"]
to     = ["u_dmd_reset.sync_q", "u_core_sees_resets.sync_q"]
reason = "the demodulator reset pin, released through its own synchroniser and seen by the core through its own"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["hresetn"]
to     = ["u_core_sees_resets.sync_q"]
reason = "the AHB reset as the core sees it, through the core's synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_beat_fifo.storage", "u_desc_fifo.storage", "u_cmpl_fifo.storage"]
reason = "FIFO words, read only when the synchronised write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.creg_addr", "u_ahb.creg_write", "u_ahb.creg_wdata"]
reason = "loaded on hclk only as the request rises, after the previous acknowledge has fallen, and not reset, so they hold through hresetn until the core's synchronised request has fallen; the core samples them on that synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.creg_rdata", "u_ctrl.creg_error"]
reason = "loaded by the core one cycle before it raises the acknowledge and not reset, so they hold through rst_core_n until the synchronised acknowledge on hclk has fallen; the AHB side takes them on that synchronised acknowledge"
