# Release 1.5: release 1.4's routed database with review rows S3 and S9
# fixed in metal and vias on its spare cells (eco/release15.mk). The sources
# are release 1.4's with the patches of eco/s3 and eco/s9 applied, and
# synth is the patched RTL synthesized again.
include = "signoff/icefall_ndp.limits.toml"
name = "icefall_ndp_r15"
design = "build/icefall_ndp_r15/design.json"

[files]
synth = "build/icefall_ndp_r15/synth/icefall_ndp.v"
def = "build/icefall_ndp_r15/route/final.def"
gds = "build/icefall_ndp_r15/final/icefall_ndp.gds"

# Metal and vias only: the start is release 1.4's routed layout, rebuilt in
# the same run and held to the released one by its fingerprint
[frozen]
start = "build/icefall_ndp/route/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Tester budget of the chain ports in shift, 40% of the scan period outside
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# SRAM macros
[[macro]]
name = "fakeram_256x64"
model = ["build/icefall_ndp_r15/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/icefall_ndp_r15/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/icefall_ndp_r15/src/tb/models/fakeram7_64x256.v"]

# Scan is stitched after placement and held off in operation
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the 16 scan chains are stitched by location after global placement and again in clock tree leaf order after the trees are built"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "phy_rst_n", "host_rst_n", "dram_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through the reset_sync of every domain it covers"

[[crossing]]
scheme = "synchroniser"
from = ["*pointer_gray*"]
reason = "Gray pointers of the lane buffers, FIFOs and return FIFO, each into a two-flop sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["*release_stage*"]
reason = "in-reset indications: each reset_sync output that a partner domain watches, through a sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["*_mirror.request*", "*_mirror.acknowledge*"]
reason = "request and acknowledge toggles of the configuration and status mirrors"

[[crossing]]
scheme = "qualified"
from = ["*u_lane_buffer.entry*", "*u_descriptor_fifo.entry*", "*u_result_read_fifo.entry*", "*return_entry_tag*", "*g_return_entry*entry_data*"]
reason = "FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["*_mirror.hold_data*"]
reason = "mirror hold registers, copied only after the synchronized request toggles"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, held at 0 in operation and at 1 in shift"

# Result outputs in shift: the chains behind them toggle, and the SDC times
# them against scan_clk with a tenth of the scan period outside
[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 1.0]

# Lockup latches between the lane clocks of one chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a chain passes from one lane clock to the next; they are transparent while the clock is low and hold the bit for the next domain's edge"

# Core of the outline at RTL freeze (300.02 x 214.38 um); the die's own
# goal is in the locked limits.
[[goal]]
figure = "core_area_um2"
max = 64319.5

# Speed grade of release 1.3: core_clk at 1.2 GHz. The figure is the signed
# constraint's period, so this holds the constraint to the grade, and the
# slack checks at that period close it.
[[goal]]
figure = "period_core_clk_ns"
max = 0.833

# Power and area recovery of release 1.2, derived in the baseline record of
# release 1.1: the macro clock gates take about 39 mW of macro clock energy
# off the workload's 141.3 mW on the typical-only view, the core bank gates
# more, and delay cells in place of hold buffer chains with one multiplexer
# fewer for each gated register bring the 85,988 placed cells under 80,000.
# Both goals hold at the speed grade's period.
[[goal]]
figure = "power_mw"
max = 110.0

[[goal]]
figure = "placed_cells"
max = 80000
