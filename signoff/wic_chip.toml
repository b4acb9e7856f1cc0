# Roscoff-WIC chip level
include = "signoff/wic_chip.limits.toml"
design = "design.json"

# The 3.43 mm die takes the decks well past their default time-outs
patience = 3

[vars]
results = "build/wic_chip/orfs/results/ihp-sg13g2/wic_chip/base"
stage = "6_final"
lane = "build/wic_lane/abstract"
lane_gds = "build/wic_lane/wic_lane.gds"
io_lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib"
sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"

[files]
synth = "build/wic_chip/synth/wic_chip.v"
def = "build/wic_chip/wic_chip_$stage.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wic_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wic_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wic_chip_capture.sdc"]

# Pad cells' timing at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Strip buffer and output memory, by the kit's own views as the layout reads them
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
lef = "$sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"
gds = "$sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds"
lib = { slow = "$sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "$sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds = "$sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib = { slow = "$sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# The lane's tile store

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The hardened coder lane, by its abstract
[[macro]]
name = "wic_lane"
lef = "$lane/wic_lane.lef"
gds = "$lane_gds"
lib = { slow = "$lane/wic_lane_slow.lib", typical = "$lane/wic_lane_typ.lib", fast = "$lane/wic_lane_fast.lib" }

# Pad cells and bond pads beside the kit's cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Board drivers, and the tester's budgets in shift mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# The tester changes its inputs between 5 and 10 ns after each rising edge of
# sys_clk, in shift and capture alike (interface document, "Test timing")
[[timing.port]]
name = ["scan_in", "sys_rst_n", "pix_d", "pix_lval", "pix_fval", "lnk_ready", "spi_cs_n", "spi_mosi"]
modes = ["shift", "capture"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["scan_out", "lnk_d", "lnk_valid", "lnk_fclk", "spi_miso"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

# Output pads against the 10 pF board load
[[timing.macro_pin]]
name = ["u_pad_lnk_valid/pad", "u_pad_lnk_d0/pad", "u_pad_lnk_d1/pad", "u_pad_lnk_fclk/pad", "u_pad_lnk_d2/pad", "u_pad_lnk_d3/pad"]
reason = "The 30 mA pad's Liberty allows 2.6 pF at the slow corner and 9.7 pF at the fast one, below the board's 10 pF; its tables reach 30 pF, and the link's output budgets are timed with that load."

[[timing.macro_pin]]
name = ["u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad", "u_pad_scan_out3/pad"]
reason = "The 16 mA pad's Liberty allows 2.1 pF at the slow corner and 6.5 pF at the fast one, below the board's 10 pF; its tables reach 15 pF, and the tester strobes the scan outputs at 25 MHz."

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_spi_irq/pad", "u_pad_sys_frame_done/pad", "u_pad_sys_error/pad"]
reason = "The 4 mA pad's Liberty allows 0.66 pF at the slow corner and 1.7 pF at the fast one, below the board's 10 pF; its tables reach exactly 10 pF, and these pins change at 10 MHz at most (SPI) or as status levels."

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pix_fifo.wr_gray", "u_core.u_pix_fifo.rd_gray", "u_core.u_packer.published_gray", "u_core.u_lnk_tx.sent_gray"]
reason = "Gray-coded FIFO pointers and tile counts, each through a two-stage synchroniser (specification sections 3 and 7)."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pix_fifo.overflow_toggle", "u_core.u_pix_fifo.overflow_seen", "u_core.u_spi_slave.write_toggle", "u_core.u_spi_slave.read_toggle", "u_core.u_spi_slave.read_ack"]
reason = "Toggle handshakes: the FIFO overflow event and the SPI register write and read, one toggle per event through a two-stage synchroniser."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pix_fifo.slots"]
reason = "FIFO entries, read only where the synchronised write pointer shows them written, and held until the read pointer passes them."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.reg_write_data", "u_core.u_spi_slave.reg_write_addr", "u_core.u_spi_slave.command", "u_core.u_spi_slave.read_hold"]
reason = "SPI register address and data, held from their toggle until the next transfer and taken on the synchronised toggle; the read value is held by the sys_clk side before it acknowledges."

[[crossing]]
scheme = "other"
from = ["sys_rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func"]
reason = "The SPI side is reset straight from the pin, without a synchroniser: spi_sclk runs only inside a transfer, which the host starts after the reset is released (specification section 2)."

[[crossing]]
scheme = "reset"
from = ["sys_rst_n", "u_core.u_cfg.pix_clear"]
modes = ["func"]
reason = "The reset pin and the pixel domain reset of CTRL, asserted asynchronously and released through the domain's two-stage reset synchroniser."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg.lnk_clear"]
modes = ["func"]
reason = "The link domain reset of CTRL is a level that the link's soft reset synchroniser samples on lnk_clk through two stages, so that the link's flops are reset and released on one lnk_clk edge (specification section 2)."

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_core.g_lane[*].u_lane.scan_in"]
modes = ["func"]
reason = "The scan inputs feed the first lane's segments, whose flops take them only while scan_en is high; in functional mode scan_en is held low, and in the shift mode the chain runs on sys_clk with the tester's timing (interface document, Test timing)."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "The top's flops become scan flops after the floorplan and are stitched into the four chains after global placement; the RTL passes the chains through the lanes only and ties nothing else."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock branch to another (specification section 12)."

# Power on the sustained workload at the typical corner, every lane copy counted
# with the lane run's power (specification, section 11)
[[goal]]
figure = "power_mw"
max = 43.0
