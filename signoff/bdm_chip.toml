# ---------------------------------------------------------------
#  bdm_chip.toml    beacon demodulator chip sign-off configuration
# ---------------------------------------------------------------

include = "signoff/bdm_chip.limits.toml"
design  = "design.json"

# A flat chip of about 64,000 placed cells with ten SRAMs and a pad ring:
# every tool gets four times its default time.
patience = 4

# The final database is the ECO stage's (variant eco, scripts/eco.sh) on
# the routed database of the variant base. Variant and stage can be moved
# for trial runs on an earlier database (-D variant=base -D stage=3_place).
[vars]
variant = "eco"
stage   = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/bdm_chip/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/bdm_chip/$variant/$stage.odb"
gds   = "build/flow/results/ihp-sg13g2/bdm_chip/$variant/6_final.gds"

# ---------------------------------------------------------------
#  Corners: the pads' Liberty beside the kit's cells
# ---------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------
#  Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bdm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bdm_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/bdm_mbist.sdc"]

# ---------------------------------------------------------------
#  Macros
# ---------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ---------------------------------------------------------------
#  Pads
# ---------------------------------------------------------------

# The board drives every input as a four-times buffer would.
[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"

# The board's 10 pF lies above the output pads' Liberty limit but inside
# their delay tables, which reach 15 pF.
[[timing.macro_pin]]
name   = ["u_pad_msg_data*/pad", "u_pad_msg_valid/pad", "u_pad_msg_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "10 pF board load specified for every output, inside the pad's delay tables"

# ---------------------------------------------------------------
#  Test insertion
# ---------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "scan flops and chain stitching are added after synthesis"

# ---------------------------------------------------------------
#  Power
# ---------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# ---------------------------------------------------------------
#  Clock-domain crossings
# ---------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["pps"]
reason = "1PPS is an asynchronous input from the receiver's time source"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_core.u_clock_reset.u_sync_cs.stage1"]
modes  = ["func", "mbist"]
reason = "the core watches spi_cs_n to arm the SPI logic after a chip reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_frontend.u_fifo.write_gray", "u_core.u_frontend.u_fifo.write_binary[2]",
          "u_core.u_frontend.u_fifo.read_gray", "u_core.u_frontend.u_fifo.read_binary[2]"]
reason = "Gray-coded pointers of the sample FIFO; the top bit of each binary count is merged with its Gray bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_frontend.overrun_toggle"]
reason = "one toggle for each sample lost in the FIFO"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.write_toggle", "u_core.u_spi.read_toggle", "u_core.u_spi.read_ack"]
reason = "SPI write and read requests and the read acknowledge, one toggle each"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_frontend.u_fifo.entries"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.write_hold_data", "u_core.u_spi.write_hold_addr", "u_core.u_spi.read_hold_addr"]
reason = "held SPI words, taken by the core only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.read_hold_data"]
reason = "read word held by the core before it returns the synchronized acknowledge"

# In shift mode rst_n bypasses the synchronizers and resets every register
# directly, timed against clk_core like any other tester input.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "reset bypass in test mode, timed against clk_core"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "the chip reset asserts asynchronously and is released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_clock_reset.fe_request"]
modes  = ["func", "mbist"]
reason = "the front-end soft reset asserts the sample domain's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_core.u_clock_reset.spi_armed", "u_core.u_clock_reset.u_reset_core.stage2"]
modes  = ["func", "mbist"]
reason = "the SPI reset is released by spi_cs_n falling while spi_sclk is idle; spi_armed changes only while spi_cs_n is high"

# ---------------------------------------------------------------
#  Structure
# ---------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain steps from one clock tree to another"

# ---------------------------------------------------------------
#  Decks
# ---------------------------------------------------------------

# The GDS carries the project's own fill, so the kit's density rules
# are run as well. The kit's extra rules are left out, as sign-off's
# release run leaves them out for a design of over 10,000 cells: with
# them, drc alone took 10,787 s of the base whole run (3 h).
# signoff/bdm_chip_extra.toml (make drc-extra) runs them on their own.
[decks]
density     = true
