Power and hold cells of release 1.1
===================================

These figures describe release 1.1 as it is, so that a power and area recovery
has a baseline to compare against. They come from release 1.1 (commit 1250857):
the layout run ``eco1-first`` (its tree stage, its routed stage and its routed
ECO stage of the base layout, and the routed database of ECO 1) and the
sign-off run ``signoff-eco1-first`` (per-instance power of the workload at TT,
the workload's activity, and the timing of both modes). Nothing was rebuilt.
Every figure below names the file it was read from and the script that read
it. Power is at TT with the workload's activity. Hold is in ps.

Power by class
--------------

Source: ``power/instances.tsv`` and ``report.json`` of ``signoff-eco1-first``,
with the cells classed on the netlist of ECO 1's routed database
(``scripts/power_breakdown.py``). Clock tree buffers are the buffers and
inverters between a clock mux and the sinks, the ``scan_clk`` tree included.
Hold buffers are the cells named ``hold<N>`` or ``eco_hold<N>``.

==================  ======  =============  ==============  ============  ==========  =====
class               cells   internal (mW)  switching (mW)  leakage (mW)  total (mW)  %
==================  ======  =============  ==============  ============  ==========  =====
SRAM macros         16      43.07          0.44            2.062         45.57       58.9
registers           18257   17.35          0.68            0.049         18.08       23.4
clock tree buffers  797     2.37           4.92            0.023         7.31        9.4
clock muxes         40      0.01           0.01            0.000         0.02        0.0
clock gates         4       0.00           0.00            0.000         0.00        0.0
hold buffers        9218    0.44           0.12            0.001         0.56        0.7
other logic         57672   1.83           3.92            0.060         5.81        7.5
fillers and taps    822386  0.00           0.00            0.000         0.00        0.0
total               908390  65.06          10.09           2.195         77.34       100.0
==================  ======  =============  ==============  ============  ==========  =====

The file totals 77.342 mW and ``report.json`` gives ``power_mw`` 141.342 mW,
so the file does not hold the specification's fixed 4 mW for each of the 16
macros (64.000 mW). ``macro_power_mw`` (109.57 mW) is the macros' 45.57 mW
plus the same 64 mW.

Every macro takes 2.69 mW of internal power whether or not it is enabled,
because the macro views charge 1.345 pJ on each edge of ``clk`` and nothing
on ``ce_in``. The macros differ only in switching power.

===================================  ===============  =============  ==============  ============  ==========
macro                                master           internal (mW)  switching (mW)  leakage (mW)  total (mW)
===================================  ===============  =============  ==============  ============  ==========
u_instruction_buffer.g_half[0]       fakeram_256x64   2.690          0.0001          0.1289        2.819
u_instruction_buffer.g_half[1]       fakeram_256x64   2.690          0.0000          0.1289        2.818
u_operand_buffer.g_part[0]           fakeram_256x128  2.690          0.0245          0.1289        2.844
u_operand_buffer.g_part[1]           fakeram_256x128  2.690          0.0301          0.1289        2.849
u_result_buffer.g_macro[0]           fakeram7_64x256  2.690          0.0043          0.1289        2.823
u_result_buffer.g_macro[1]           fakeram7_64x256  2.690          0.0044          0.1289        2.823
u_result_buffer.g_macro[2]           fakeram7_64x256  2.690          0.0022          0.1289        2.821
u_result_buffer.g_macro[3]           fakeram7_64x256  2.690          0.0024          0.1289        2.821
u_weight_buffer.g_bank[0].g_part[0]  fakeram_256x128  2.694          0.0533          0.1289        2.876
u_weight_buffer.g_bank[0].g_part[1]  fakeram_256x128  2.694          0.0493          0.1289        2.872
u_weight_buffer.g_bank[1].g_part[0]  fakeram_256x128  2.694          0.0351          0.1289        2.858
u_weight_buffer.g_bank[1].g_part[1]  fakeram_256x128  2.694          0.0551          0.1289        2.878
u_weight_buffer.g_bank[2].g_part[0]  fakeram_256x128  2.694          0.0433          0.1289        2.866
u_weight_buffer.g_bank[2].g_part[1]  fakeram_256x128  2.694          0.0155          0.1289        2.838
u_weight_buffer.g_bank[3].g_part[0]  fakeram_256x128  2.694          0.0708          0.1289        2.893
u_weight_buffer.g_bank[3].g_part[1]  fakeram_256x128  2.694          0.0463          0.1289        2.869
===================================  ===============  =============  ==============  ============  ==========

Registers are split by their D input. An enable register is one whose D comes
from an AND-OR or OR-AND cell (behind buffers and hold cells) that holds the
register's own output in one term and new data in another. Gated registers
are clocked through one of the four clock gates and have no such choice. Of
the 12,064 enable registers found this way, 12,012 are named ``$_DFFE_PP_``
by synthesis. A further 176 ``$_DFFE_PP_`` registers were folded into other
logic and are counted as other registers. ``scan`` is the 16 lockup latches.

==========  ===========  ====  ==========  ====  ==========  ====  ========
domain      enable regs  mW    other regs  mW    gated regs  mW    total mW
==========  ===========  ====  ==========  ====  ==========  ====  ========
core_clk    7843         8.98  3541        5.40  2054        0.50  14.88
phy_clk     1758         1.75  417         0.49  0           0.00  2.24
host lanes  1232         0.12  82          0.01  0           0.00  0.13
dram lanes  1231         0.77  83          0.06  0           0.00  0.83
scan        0            0.00  16          0.00  0           0.00  0.00
==========  ===========  ====  ==========  ====  ==========  ====  ========

Of the core enable registers, 792 (``u_instruction_buffer.burst``,
``u_config_registers.packet``) are also on a gated clock and take 0.005 mW.

Power by unit
-------------

A unit is the first level of an instance name. Synthesis left most logic
cells without a hierarchical name, so such a cell is charged to the units of
the cells it feeds, shared evenly among its loads. A clock buffer is charged
to the units of the sinks below it, in proportion to their number.

====================  ======  =========  =====  =====  =====  ==========
unit                  macros  registers  clock  hold   logic  total (mW)
====================  ======  =========  =====  =====  =====  ==========
u_weight_buffer       22.950  0.000      0.174  0.006  0.576  23.706
u_result_buffer       11.287  0.039      0.089  0.019  0.137  11.572
u_dram_front          0.000   4.119      1.390  0.322  1.420  7.251
u_mac_array           0.000   2.637      0.850  0.003  2.534  6.025
u_operand_buffer      5.693   0.000      0.042  0.002  0.025  5.761
u_instruction_buffer  5.637   0.025      0.059  0.000  0.011  5.732
u_return_path         0.000   3.537      1.536  0.000  0.112  5.185
u_host_front          0.000   3.025      1.054  0.041  0.177  4.297
u_command_decoder     0.000   0.840      0.476  0.166  0.215  1.697
u_status_mirror       0.000   0.977      0.497  0.000  0.148  1.622
u_burst_router        0.000   1.067      0.376  0.001  0.147  1.591
u_sequencer           0.000   0.705      0.250  0.000  0.024  0.978
u_status_counters     0.000   0.397      0.143  0.000  0.008  0.548
u_config_mirror       0.000   0.287      0.132  0.001  0.040  0.459
u_descriptor_fifo     0.000   0.138      0.081  0.001  0.143  0.363
u_config_registers    0.000   0.172      0.064  0.000  0.010  0.247
u_result_read_fifo    0.000   0.092      0.054  0.000  0.020  0.167
rest                  0.000   0.018      0.059  0.000  0.063  0.139
====================  ======  =========  =====  =====  =====  ==========

``rest`` holds the reset synchronizers, clock muxes, lockup latches, the
``scan_clk`` tree and 0.063 mW of logic that drives only output ports.

SRAM enable rates
-----------------

The activity run of ``signoff-eco1-first`` writes ``activity/activity.tcl``,
one entry a net with its transition density (per second) and its duty (the
share of time high), taken over the whole workload of 5,205 ns. The run's own
counts file, named in ``run.log.cmd``, is not kept in the run folder, so the
figures were read from the annotation (``scripts/macro_enables.py``).
``ce_in`` changes only on ``core_clk`` at 1 ns, so its duty is the share of
``core_clk`` cycles with ``ce`` asserted, reset and configuration included.

==================================  ========  =========  ===========  ====================
macro                               ce share  ce cycles  ce asserted  cycles per assertion
==================================  ========  =========  ===========  ====================
u_instruction_buffer.g_half[0]      0.0121    63         15           4.2
u_instruction_buffer.g_half[1]      0.0090    47         11           4.3
u_operand_buffer.g_part[0] and [1]  0.2459    1280       65           19.7
u_result_buffer.g_macro[0] to [3]   0.0027    14         14           1.0
u_weight_buffer.g_bank[0], [1]      0.1114    580        579          1.0
u_weight_buffer.g_bank[2], [3]      0.1110    578        578          1.0
==================================  ========  =========  ===========  ====================

Both parts of a bank have the same rate. Since the macro views charge every
clock edge, the internal power of the macros times the share of cycles
without ``ce`` is 39.3 mW of the 43.07 mW. This is what a macro clock held off
while ``ce`` is low would save under the typical-only SRAM model, so it is an
estimate.

Enable banks
------------

Enable registers are grouped by their enable, named by the cell that drives
the select of their choice (``scripts/enable_banks.py`` on the register table
of ``scripts/power_breakdown.py``). Synthesis copied some enables, and each
copy counts as a bank of its own.

========  ================  =======  ====================  ==================
domain    enable registers  enables  >= 8 / >= 32 / >= 64  registers in them
========  ================  =======  ====================  ==================
core_clk  7843 (8.98 mW)    459      135 / 91 / 12         7359 / 6831 / 4072
phy_clk   1758 (1.75 mW)    106      65 / 4 / 4            1683 / 828 / 828
host      1232 (0.12 mW)    38       36 / 36 / 0           1230 / 1230 / 0
DRAM      1231 (0.77 mW)    38       36 / 36 / 0           1229 / 1229 / 0
========  ================  =======  ====================  ==================

The banks of 64 or more registers take 4.14 mW in ``core_clk`` and 0.83 mW
in ``phy_clk``.

========  ==========  =========  =====================================================================
domain    registers   mW         enable driver and register paths
========  ==========  =========  =====================================================================
core_clk  4 x 576     4 x 0.70   ``u_return_path.return_entry_data``, one bank for each entry
core_clk  341 + 47    0.50       ``u_status_mirror.hold_data``
core_clk  257 + 256   0.005      ``u_instruction_buffer.burst`` (also gated)
core_clk  256         0.380      ``u_burst_router.stream_word_data``
core_clk  256         0.340      ``u_burst_router.write_word_data``
core_clk  2 x 140     0.002      ``u_config_registers.packet`` (also gated)
core_clk  122         0.155      ``u_config_mirror.hold_data``
core_clk  4 x 60      4 x 0.077  ``u_sequencer.queue_instruction`` and ``queue_address``
core_clk  48          0.060      ``u_sequencer.last_cycles`` and ``last_bursts``
core_clk  36 x 33-34  0.044      ``u_lane_aligner.queue_word`` of each front, 36 banks a front
phy_clk   426         0.428      ``u_status_mirror.destination_data``
phy_clk   144         0.142      ``u_return_path.carry_pair``
phy_clk   135         0.135      ``u_command_decoder.window_map``, ``launch_offset``, ``read_latency``
phy_clk   123         0.123      ``u_config_mirror.destination_data``
phy_clk   15 x 18     0.018      ``u_command_decoder.bank_row``, one bank for each bank
lanes     36 x 34-35  0.021      ``g_lane[i].u_lane_buffer.entry`` of each front, one bank an entry
========  ==========  =========  =====================================================================

The full list is in the output of ``enable_banks.py``.

Hold cells
----------

Source: the netlist of ECO 1's routed database (``scripts/hold_cells.py``).
A cell is classed by the input port behind it (lane data, ``cmd_``) or
else by the loads it feeds, through buffers. A segment is a chain of hold
cells in which each cell drives only the next. Every hold cell is BUFx2 or
BUFx4 (RVT), because the flow's dont-use list (``*xp*``) excludes the HB
delay cells.

=================================  =====  ========  ====  ===  ===  ===  ===  =====  =====
class                              cells  segments  1     2    3    4    5+   BUFx2  BUFx4
=================================  =====  ========  ====  ===  ===  ===  ===  =====  =====
SRAM result 64x256 ``wd_in``       3334   1051      30    151  514  320  36   1549   1785
lane data inputs                   3023   612       0     0    1    193  418  1604   1419
other functional                   1934   1450      1058  327  33   29   3    1455   479
``cmd_`` inputs                    404    48        0     0    0    0    48   60     344
scan links                         403    255       222   15   4    0    14   291    112
SRAM weight 256x128 ``wd_in``      34     23        14    7    2    0    0    27     7
SRAM operand 256x128 ``wd_in``     34     34        34    0    0    0    0    34     0
ECO ``eco_hold`` cells             19     11        11    0    0    0    0    19     0
SRAM result 64x256 ``addr_in``     13     12        11    1    0    0    0    10     3
SRAM weight 256x128 ``addr_in``    11     8         5     3    0    0    0    10     1
SRAM instruction 256x64 ``wd_in``  7      7         7     0    0    0    0    7      0
two classes                        2      2         2     0    0    0    0    2      0
total                              9218   3513      1394  504  554  542  519  5068   4150
=================================  =====  ========  ====  ===  ===  ===  ===  =====  =====

Hold slack by stage
-------------------

Each stage was timed as the flow timed it (``scripts/hold_endpoints.tcl``):
the tree stage with placement parasitics, the routed stage and the routed ECO
stage with their extracted SPEF read once for both corners, and ECO 1's
database as sign-off times it. The worst slack of each stage agrees with the
stage's own ``timing.txt`` within 0.1 ps (tree 15.0, routed 11.1 and 2.1 in
shift, ECO stage 8.1 in shift). Sign-off's ``hold.rpt`` shows only the 100
worst paths, but its ``sta.tsv`` holds the hold slack of every endpoint, and
the sign-off columns come from there.

The endpoints of a class are those with a hold cell on their worst path in
ECO 1's database. Slack is the worst of ``func`` and ``shift``.

============================  ====  =======  ====  =======  =========  ====  =====  ======  ====  =====  ===========  ====  =====
endpoint class                ends  tree FF  p10   tree SS  routed FF  p10   SS     ECO FF  p10   SS     sign-off FF  p10   SS
============================  ====  =======  ====  =======  =========  ====  =====  ======  ====  =====  ===========  ====  =====
lane data inputs              1802  35.4     36.5  82.3     35.4       36.6  82.2   35.4    36.6  82.2   36.9         40.1  86.5
other functional              1145  15.0     18.1  41.3     2.1        14.8  36.3   8.2     16.4  53.6   4.6          14.3  45.8
SRAM result ``wd_in``         1023  18.2     19.8  106.1    22.2       25.7  114.2  22.2    25.7  114.2  19.5         23.5  109.8
scan links                    246   15.1     16.1  35.3     20.1       24.0  54.6   20.1    24.0  54.6   19.3         23.5  53.4
``cmd_`` inputs               48    22.8     23.4  96.2     38.4       39.2  131.6  38.4    39.2  131.6  36.9         37.7  129.2
SRAM operand ``wd_in``        34    18.5     20.8  79.5     22.8       26.4  106.0  22.8    26.4  106.0  21.6         24.8  103.2
SRAM weight ``wd_in``         25    26.3     28.8  83.7     23.6       33.7  105.4  23.6    33.7  105.4  21.3         31.8  100.7
SRAM result ``addr_in``       20    32.2     34.8  110.3    32.3       32.8  146.1  32.3    32.8  146.1  35.7         36.7  152.9
ECO ``eco_hold`` cells        19    19.4     19.7  65.6     2.1        3.2   36.3   13.3    14.8  60.6   11.0         11.1  58.0
SRAM weight ``addr_in``       14    29.6     29.6  158.2    37.4       38.2  156.8  37.4    38.2  156.8  34.9         35.7  151.9
SRAM instruction ``wd_in``    12    32.0     33.6  105.4    27.7       27.9  114.6  27.7    27.9  114.6  24.7         25.8  110.1
SRAM weight ``we_in``         2     24.0     24.0  111.5    26.4       26.4  110.4  26.4    26.4  110.4  25.3         25.3  107.7
SRAM instruction ``addr_in``  1     32.7     32.7  143.6    35.7       35.7  137.3  35.7    35.7  137.3  33.9         33.9  133.6
============================  ====  =======  ====  =======  =========  ====  =====  ======  ====  =====  ===========  ====  =====

The lane data inputs are repaired in the flow's strobe-timed mode
(``lane_hold``), which sign-off does not time. There the same 1802 endpoints
read 15.1 ps worst and 16.0 ps at p10 at FF on the tree stage, 24.8 and 28.9
after routing and at the ECO stage, and 24.6 and 29.0 on ECO 1's database.

Hold needed without the cells
-----------------------------

For every endpoint of a class, the delay of the hold cells on its worst path
(cell by cell, with the wires inside a chain) was taken off its slack on ECO
1's database at FF, in ``func``, ``shift`` and ``lane_hold``. The need is the
largest of delay less slack over the three modes, that is the delay that a
replacement must give to reach 0 ps. The stage margins (+15, +10, +8 ps)
come on top.

============================  ====  =============  ========  =====  =====  ====  ====  =====  ====
endpoint class                ends  cells on path  need p50  p90    max    <= 0  0-20  20-40  > 40
============================  ====  =============  ========  =====  =====  ====  ====  =====  ====
lane data inputs              1802  4.9            32.5      36.4   43.6   0     0     1776   26
other functional              1145  1.4            -15.1     10.6   35.0   926   181   38     0
SRAM result ``wd_in``         1023  3.3            16.2      23.8   33.4   15    732   276    0
scan links                    246   1.6            -12.0     -2.9   146.0  226   5     1      14
``cmd_`` inputs               48    8.4            94.7      96.6   97.1   0     0     0      48
SRAM operand ``wd_in``        34    1.0            -4.2      0.9    3.8    28    6     0      0
SRAM weight ``wd_in``         25    1.5            -11.1     -2.0   7.0    23    2     0      0
SRAM result ``addr_in``       20    1.1            -9.6      -1.1   0.3    19    1     0      0
ECO ``eco_hold`` cells        19    1.9            0.3       20.5   20.9   8     9     2      0
SRAM weight ``addr_in``       14    1.4            -18.9     -10.7  -10.0  14    0     0      0
SRAM instruction ``wd_in``    12    1.0            -14.0     -3.0   -0.4   12    0     0      0
SRAM weight ``we_in``         2     1.0            -14.1     -14.1  -14.1  2     0     0      0
SRAM instruction ``addr_in``  1     1.0            -15.8     -15.8  -15.8  1     0     0      0
============================  ====  =============  ========  =====  =====  ====  ====  =====  ====

A negative need means the path meets hold at FF without its cells, and the
cells only hold the stage margin. The removal is conceptual: it leaves the
driver's load and the wire unchanged.

Margins and hold cell goals
---------------------------

The stage margins of release 1.2 come from the slack columns above. From the
tree stage to sign-off, the 10th-percentile hold slack at FF rose by 13.0 ps
for the lane data inputs (in ``lane_hold``), 3.7 ps for the result macros'
write data, 7.4 ps for the scan links and 14.3 ps for the ``cmd_`` inputs, so
the 15 ps that the tree stage padded these classes with was partly spent
twice. The other functional paths fell from 15.0 to 2.1 ps worst by the
routed stage and the ECO's cells from 19.4 to 2.1 ps, and the route stage's
own repair on global routes is there for them. Release 1.2 therefore repairs
to 5 ps at the tree stage, 10 ps on global routes and 5 ps in the routed ECO,
which times with sign-off's extraction.

The hold cell goal counts one delay cell for each segment of release 1.1
where the need with a 5 ps margin is within the weak edge of one cell, and
more where it is not. HB4xp67 gives 39.5 ps on its weak edge at FF, HB3xp67
30.9 ps.

==========================  ========  ==============  ===============  =====
class                       segments  need + 5 ps     cells a segment  cells
==========================  ========  ==============  ===============  =====
lane data inputs            612       37.5 to 48.6    1 or 2 (HB4)     920
result macro ``wd_in``      1051      up to 38.4      1 (HB3 or HB4)   1051
``cmd_`` inputs             48        about 102       3 (HB4)          144
scan links                  255       margin only     1 (HB1)          255
other functional            1450      margin only     1                1450
other macro inputs, ECO     95        up to 26        1                95
total                                                                  3915
==========================  ========  ==============  ===============  =====

The scan links add the skew between gated and free branches that release
1.1 did not have, and the macro clocks move behind their gates, so the goal
of 5,500 leaves about 40% above the 3,915 for those two changes.

Delay cells
-----------

Source: the INVBUF NLDM Liberty of the kit at FF and SS (``scripts/delay_cells.py``).
Delay is the cell delay, the lowest and highest of rise and fall over 10 to
20 ps input slew and 1 to 2 fF load, by bilinear interpolation in the tables.

=======  ==========  =========  ==========  =========  =========
cell     area (um2)  RVT FF     RVT SS      LVT FF     SLVT FF
=======  ==========  =========  ==========  =========  =========
HB1xp67  0.0583      16.0-23.3  31.1-44.5   13.5-19.4  11.8-17.0
HB2xp67  0.0729      23.1-33.1  45.3-66.0   19.4-27.7  17.2-24.2
HB3xp67  0.0875      30.9-43.5  61.3-90.8   25.8-36.1  22.9-31.3
HB4xp67  0.1021      39.5-55.0  78.6-117.6  32.9-45.1  29.3-39.1
BUFx2    0.0729      13.7-19.0  24.7-34.8   11.5-15.8  10.2-13.8
BUFx4    0.1021      17.7-23.1  31.3-43.1   15.4-19.5  14.1-17.2
=======  ==========  =========  ==========  =========  =========

HB4xp67 has the area of BUFx4 and about twice its delay at both corners. LVT
and SLVT at SS are in the script's output.

Commands
--------

``LAYOUT_RUN`` and ``SIGNOFF_RUN`` stand for the folders of ``eco1-first``
and ``signoff-eco1-first``, and ``LAYOUT`` for the flow's layout command
(see ``tools/``) with one thread, four for the tree stage. The timing script
takes the flow's views and constraints from ``scripts/timing_env.sh`` and
writes its tables under ``build/power_baseline``.

.. code-block:: sh

   . scripts/timing_env.sh
   python3 scripts/power_breakdown.py $LAYOUT_RUN/icefall_ndp_eco1/route/final.v $SIGNOFF_RUN build/power_baseline/power
   python3 scripts/macro_enables.py $SIGNOFF_RUN/activity/activity.tcl 5205
   python3 scripts/enable_banks.py build/power_baseline/power/registers.tsv 25
   INPUT_DB=$LAYOUT_RUN/icefall_ndp/cts/cts.odb STAGE=cts OUTPUT_DIR=build/power_baseline/cts \
       $LAYOUT scripts/hold_endpoints.tcl
   INPUT_DB=$LAYOUT_RUN/icefall_ndp/route/routed.odb SPEF_FILE=$LAYOUT_RUN/icefall_ndp/route/routed.spef \
       STAGE=routed OUTPUT_DIR=build/power_baseline/routed $LAYOUT scripts/hold_endpoints.tcl
   INPUT_DB=$LAYOUT_RUN/icefall_ndp/route/final.odb SPEF_FILE=$LAYOUT_RUN/icefall_ndp/route/final.spef \
       STAGE=routed OUTPUT_DIR=build/power_baseline/eco $LAYOUT scripts/hold_endpoints.tcl
   INPUT_DB=$LAYOUT_RUN/icefall_ndp_eco1/route/final.odb SPEF_FILE=$LAYOUT_RUN/icefall_ndp_eco1/route/final.spef \
       STAGE=eco OUTPUT_DIR=build/power_baseline/release $LAYOUT scripts/hold_endpoints.tcl
   python3 scripts/hold_cells.py $LAYOUT_RUN/icefall_ndp_eco1/route/final.v build/power_baseline $SIGNOFF_RUN/timing
   python3 scripts/delay_cells.py

What was not measured
---------------------

The ``ce_in`` rates come from the annotation that sign-off wrote, not from
the activity run's own counts, which are not kept. They cover the whole
workload, reset and configuration included, and no separate simulation was
run. The per-unit split of unnamed logic is an attribution by fan-out, not a
measurement. Flow timing of ECO 1's database read the worst ``shift`` hold at
FF as 5.1 ps against sign-off's 4.6 ps. The other endpoint figures agree
within that. The need figures use the flow's path delays with the flow's
slack.

