# Sign-off configuration of the flat chip
include = ["signoff/yeppoon_chip.limits.toml", "$power_goal"]
design = "design.json"
patience = 4

[vars]
# The power goal needs the final layout, so runs on the placed database
# (make ci) name signoff/placed_goals.toml instead
power_goal = "signoff/power_goal.toml"
final_dir = "build/flow"
final_odb = "6_final.odb"

[files]
synth = "build/flow/1_synth.v"
odb = "$final_dir/$final_odb"
gds = "$final_dir/6_final.gds"

# The kit's extra rules, TopMetal2's wide-line space (TM2.bR) among them, run
# on every sign-off run of the final chip; a release run leaves them out on a
# design of this size
[decks]
extra_rules = true

# Pad views beside the kit's corners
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
sdc = ["constraints/yeppoon_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yeppoon_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/yeppoon_bist.sdc"]

# Macros, with bench models that can carry an injected fault
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_model.v", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/sram_model.v", "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/sram_model.v", "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/sram_model.v", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

# The board load of every output pad
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "the board drives 10 pF, above the pad's Liberty limit of 2.63 pF at the slow corner but inside its delay tables (2 to 30 pF)"

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis, and the chain ends reach out_data[3:0] only in test mode; in func scan_en and test_mode are low"

# Lockup latches between clock domains on the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches that the flow places where a scan chain changes clock domain or edge"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["frame_tick", "out_ready", "pps"]
to = ["u_core.u_clocks.u_tick_sync.stage1_reg", "u_core.u_clocks.u_ready_sync.stage1_reg", "u_core.u_clocks.u_pps_sync.stage1_reg"]
reason = "asynchronous pins of the specification, synchronised on entry by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx*.u_fifo.rd_gray_reg", "u_core.u_rx*.u_fifo.wr_gray_reg"]
reason = "Gray-coded pointers of the stream FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle"]
reason = "SPI request toggle into the core"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx*.u_fifo.entry_reg"]
reason = "FIFO words, read only behind the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_we", "u_core.u_spi.req_addr", "u_core.u_spi.req_wdata"]
reason = "SPI request held from its toggle until the next transfer and loaded behind the synchronised toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.read_hold"]
to = ["u_core.u_spi.tx_shift"]
reason = "read data is captured by the core during the turnaround byte and loaded into the shift register at the 24th rising edge of spi_sck, at least 36 core cycles later; the testbench's SPI reads check every bit"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset, released through one synchroniser per domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "bist"]
reason = "in test modes every domain runs on clk_core; the synchronisers are bypassed only while scan_en is high, and the release is timed as recovery and removal"

[[crossing]]
scheme = "other"
from = ["u_core.u_queue*.hold_reg"]
to = ["u_core.u_clocks.u_ts*_rst_sync.stage*_reg"]
reason = "a pipe's soft reset clears its stream-domain reset synchroniser asynchronously; the release is synchronised to the stream clock like the chip reset"

[[crossing]]
scheme = "other"
from = ["u_core.u_clocks.u_core_rst_sync.stage2_reg"]
reason = "the core reset also holds the SPI front end's clear, which is released only by spi_cs_n falling while spi_sck idles; that release is timed as recovery against spi_sck"

[[crossing]]
scheme = "static"
from = ["spi_mosi", "spi_cs_n", "ts*_valid", "ts*_sync", "ts*_data"]
modes = ["bist"]
reason = "in bist every pin other than clk_core and rst_n is held static by the tester"
