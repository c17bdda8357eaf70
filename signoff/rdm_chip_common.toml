# Sign-off settings shared by the released design and its functional ECO

# The kit's main DRC rules with density; the extra rules are left out as at
# a release, since the chip has far more than 10,000 cells. The design's own
# deck checks the kit's recommended rule TM2.bR (TopMetal2 space beside a line
# wider than 5 um) on every wide pair, which the kit's deck misses where
# both lines are wide (make drc-own-cases).
[decks]
extra_rules = false
own = ["signoff/rules/tm2_wide_space.drc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Pad Liberty beside the kit's cells at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rdm_chip_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rdm_chip_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdm_chip_shift.sdc"]

# Port budgets that the specification leaves to the implementation: scan
# inputs at the tester, and the functional pins held during shift. Outside
# shift scan_out is timed like the static status outputs.
# The SPI data output drives the board's load. The 4 mA tristate pad's
# Liberty limits (1.2 ns of slew and 661 fF at the slow corner) lie below
# the 0.5 pF that the board constraints put on it, while its delay tables
# reach well beyond, so the pin is held to the tables' range.
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad"]
reason = "board load beyond the tristate pad's Liberty limits, inside its delay tables"

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [10.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 500

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["epoch_strobe", "frame_strobe", "slot_strobe"]
to = ["u_core.u_sequencer.u_strobe_sync.meta"]
reason = "slot, frame and epoch strobes are asynchronous pins"

[[crossing]]
scheme = "synchroniser"
from = ["slot_strobe"]
to = ["u_core.u_frontend.u_mark_sync.meta"]
reason = "the slot strobe also enters the adc_clk domain, where it marks window sample 0"

[[crossing]]
scheme = "synchroniser"
from = ["scan_in[0]"]
to = ["u_core.u_mbist.u_start_sync.meta"]
reason = "the BIST start pin is asynchronous while test_mode is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_frontend.u_fifo.wr_gray", "u_core.u_frontend.u_fifo.wr_bin[3]", "u_core.u_frontend.u_fifo.rd_gray", "u_core.u_frontend.u_fifo.rd_bin[3]"]
reason = "Gray-coded pointers of the ADC FIFO, each bit through two flops; synthesis merges each top bit with its binary pointer's"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_frontend.rise_gray", "u_core.u_frontend.rise_count[7]"]
reason = "Gray-coded count of slot strobe rises, each bit through two flops; synthesis merges the top bit with the binary count's"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_frontend.overflow_toggle"]
reason = "a toggle per dropped ADC sample, turned back into a pulse in the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req", "u_core.u_spi.ack"]
reason = "four-phase request and acknowledge between spi_sclk and clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clkrst.u_adc_reset.stages", "u_core.u_clkrst.u_core_reset.stages", "u_core.u_clkrst.u_dp_reset.stages", "u_core.u_clkrst.u_fe_reset.stages"]
reason = "the chip reset, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_spi.fe_reset"]
reason = "the front-end reset bit resets the adc_clk domain through its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_frontend.u_fifo.storage"]
to = ["u_core.u_frontend.pop_data"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.hold_addr", "u_core.u_spi.hold_we", "u_core.u_spi.hold_wdata"]
reason = "command, address and write data held on the SPI side, sampled on the synchronized request's rise"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.ack_data"]
to = ["u_core.u_spi.shift_out"]
reason = "read data held in the clk domain, loaded once the synchronized acknowledge is seen"

# Scan chains that the flow stitches after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching happen in the flow; scan_in[0] is also the BIST start pin"

