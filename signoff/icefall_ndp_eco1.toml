# ECO 1 on release 1.0: command pairs (eco/eco1)
include = "signoff/icefall_ndp.limits.toml"
name = "icefall_ndp_eco1"
design = "build/icefall_ndp_eco1/design.json"

[files]
synth = "build/icefall_ndp_eco1/synth/icefall_ndp.v"
def = "build/icefall_ndp_eco1/route/final.def"
gds = "build/icefall_ndp_eco1/final/icefall_ndp.gds"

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
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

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
from = ["*u_lane_buffer.entry*", "*u_descriptor_fifo.entry*", "*u_result_read_fifo.entry*", "*return_entry*"]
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

# Goals of the ECO on the frozen check's figures, from the synthesized size of
# the changed cones: 350 cells copied, 151 released gates left dead, 100
# boundary nets (derivation in the ECO's run record). Cells added: the cones
# grown as release 1.0 grew from synthesis to its routed database (85,708 of
# 67,699 cells). Cells removed: the dead gates grown alike. No released cell
# may be resized or moved. Nets routed again: twice the nets of the copied
# and removed cells and the boundary, for the neighbours that detailed
# routing moves.
[[goal]]
figure = "cells_added"
max = 444

[[goal]]
figure = "cells_removed"
max = 192

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1202

# Release 1.0's routed database is the start. Only the cells of the ECO may
# differ: the copied cones and their repair buffers are new, and the
# released gates that the cones left without a load are removed. The list of
# exceptions is written by scripts/eco_frozen.py from the stage's list of
# removed cells (make eco1_frozen), and the stage fails when the two differ.
[frozen]
start = "build/icefall_ndp/route/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_082905_",
    "_082906_",
    "_082907_",
    "_082908_",
    "_082909_",
    "_083738_",
    "_083858_",
    "_083897_",
    "_084430_",
    "_084474_",
    "_084498_",
    "_084573_",
    "_084574_",
    "_084575_",
    "_084610_",
    "_084611_",
    "_086390_",
    "_086391_",
    "_091566_",
    "_098780_",
    "_098785_",
    "_098786_",
    "_098787_",
    "_098788_",
    "_098789_",
    "_098790_",
    "_098791_",
    "_098792_",
    "_098793_",
    "_098794_",
    "_098795_",
    "_098796_",
    "_107847_",
    "_117600_",
    "_117601_",
    "_117603_",
    "_117605_",
    "_117607_",
    "_117608_",
    "_117609_",
    "_117610_",
    "_117611_",
    "_117612_",
    "_117613_",
    "_117615_",
    "_117616_",
    "_117617_",
    "_117618_",
    "_117619_",
    "_117620_",
    "_117621_",
    "_117622_",
    "_117623_",
    "_117624_",
    "_117625_",
    "_117626_",
    "_117627_",
    "_117647_",
    "_119956_",
    "_120274_",
    "_120275_",
    "_120276_",
    "_120277_",
    "_120278_",
    "_120279_",
    "_120280_",
    "_120281_",
    "_120431_",
    "_120432_",
    "_120433_",
    "_120434_",
    "_120435_",
    "_120436_",
    "_120437_",
    "_120438_",
    "_120652_",
    "_120653_",
    "_120654_",
    "_120655_",
    "_120656_",
    "_120661_",
    "_120662_",
    "_120663_",
    "_120664_",
    "_120665_",
    "_120666_",
    "_120667_",
    "_120668_",
    "_120669_",
    "_120670_",
    "_120671_",
    "_120672_",
    "_120673_",
    "_120674_",
    "_120675_",
    "_120676_",
    "_120677_",
    "_120685_",
    "_120686_",
    "_120687_",
    "_120688_",
    "_120689_",
    "_120694_",
    "_120695_",
    "_120696_",
    "_120697_",
    "_120698_",
    "_120699_",
    "_120700_",
    "_120701_",
    "_120702_",
    "_120703_",
    "_120704_",
    "_120705_",
    "_120706_",
    "_120707_",
    "_120708_",
    "_120709_",
    "_120710_",
    "_120711_",
    "_120712_",
    "_121826_",
    "_121827_",
    "_121828_",
    "_121829_",
    "_121830_",
    "_121831_",
    "_121832_",
    "_121835_",
    "_121836_",
    "_121837_",
    "_121838_",
    "_121839_",
    "_121840_",
    "_121913_",
    "_121914_",
    "_121915_",
    "_121916_",
    "_121917_",
    "_121918_",
    "_121919_",
    "_121920_",
    "_121921_",
    "_121922_",
    "_121923_",
    "_121924_",
    "_121925_",
    "_121926_",
    "_121927_",
    "_122086_",
    "rebuffer11363",
    "rebuffer12644",
    "rebuffer12645",
    "rebuffer15332",
    "rebuffer15786",
    "rebuffer15838",
    "rebuffer15892",
    "rebuffer15893",
    "rebuffer15902",
    "rebuffer5422",
]
reason = "functional ECO 1: the released gates in this list drove only the old cones of the 52 changed register inputs and were removed with them"
