Release 1.3, the speed grade: trials, grade-final and signoff-grade-final
=========================================================================

Release 1.3 runs ``core_clk`` at 833 ps. The baseline record ("Speed grade
baseline") found 1,382 failing endpoints on release 1.2's layout at that
period, all of them logic that synthesis had built for 1000 ps. Every fix
came from synthesis at the new period, with no pipeline stage and no change
of outline, die, pins, pin order, macro places, clock gating or hold repair.
The RTL changes only the reset path of the result macros (review rows G3,
S4 and S5).

Trials
------

``synth-833`` synthesized release 1.2's RTL with ``core_clk`` at 833 ps and
carried it through the tree stage (``make cts`` in its own build folder).
Its estimate met (+2.8 ps), the accumulate adder came out with a carry
network in place of the ripple chain, and the tree stage met +8.8 ps at SS
with placement parasitics. That decided the plan: no RTL change for timing.

``grade-trial`` added the first G3 fix and ran to the routed ECO stage:
+18.9 ps at the tree stage and +44.5 ps routed at SS, hold +3.7 ps at FF
(+5.0 ps after the ECO), 4,186 hold cells, every project check passed.

``grade-first`` is ``make signoff`` on a clean checkout of commit 8c1a024
(the first G3 fix). Its layout equals ``grade-trial``. The reviewer then
found that the first fix let the return path take a result read at the first
edge in reset (row S4), and that the check covered the result macros only
(row S5), so the RTL changed again before the release run. Its sign-off run
``signoff-grade-first`` is left out of the figures below.

``grade-final`` is ``make signoff RUN=grade-final
SIGNOFF_RUN=signoff-grade-final RECORD=--record`` on a clean checkout of
commit bc1abfb with an empty build folder. Routed, it read +31.8 ps at SS
and -3.1 ps of shift hold at FF on 41 endpoints, which the routed ECO stage
repaired with 132 delay cells to +5.1 ps:

.. code-block:: text

   eco: worst hold slack before -3.1 ps, margin 5 ps
   eco: round 1, 132 endpoints under the margin, 132 buffers
   eco: worst hold slack after 5.1 ps

Timing at the grade
-------------------

``scripts/grade_timing.tcl`` on ``grade-final``'s routed database with the
sign-off run's own SS and FF parasitics, as in the baseline record. The
release 1.2 column is the same script on ``gates-final`` with release 1.2's
constraints (``core_clk`` at 1000 ps); it reads sign-off's +42.9 ps as
+42.97 ps.

==========================================  ==================  ==================
item                                        release 1.2         release 1.3
==========================================  ==================  ==================
core_clk period                             1000 ps             833 ps
worst setup, core_clk, SS                   +42.97 ps           +31.81 ps
worst setup, phy_clk, SS                    +52.88 ps           +75.46 ps
worst setup, lane clocks, SS                +271.45 ps          +107.41 ps
endpoints under 50 ps, SS                   8                   21
endpoints under 50 ps, FF                   0                   0
MAC accumulate path, data delay, SS         815.0 ps, 33 cells  649.7 ps, 21 cells
reset pins to the reset_syncs, bound        1000 ps (+611.3)    833 ps (+467.1)
entries into the core, 1000 ps bound        +335.3 ps           +422.5 ps
return FIFO entries, 1000 ps bound          +241.5 ps           +330.3 ps
==========================================  ==================  ==================

The 21 endpoints under 50 ps at SS are the weight read to multiply (9), the
accumulate adder (3) and the partial products from the bank select of the
weight word (9); the worst is ``u_mac_array.product_high[22][7]``. The worst
lane clock endpoint moved from 271 to 107 ps because a lane path into the
core is now timed against a shorter core cycle.

Hold cells
----------

The goal of 5,500 hold cells was derived again at ``grade-final``'s tree
stage, before routing, by taking each class's growth from the tree stage to
the routed ECO stage in release 1.2 (``scripts/hold_growth.py`` on the
netlists that ``scripts/hold_endpoints.tcl`` writes). The one new register,
``core_running``, feeds the return path's ready and is counted in the tree
stage's netlist.

=====================================================  ==============  ================  ======  ========  ================
class                                                  reference tree  reference routed  growth  new tree  predicted routed
=====================================================  ==============  ================  ======  ========  ================
other functional                                       1368            2344              1.71    1215      2082
lane data inputs                                       646             1301              2.01    655       1319
SRAM result 64x256 wd_in                               1176            1178              1.00    1056      1058
``cmd_`` inputs                                        145             277               1.91    152       290
scan links                                             81              275               3.40    107       363
SRAM operand 256x128 wd_in                             36              56                1.56    0         0
SRAM result 64x256 addr_in                             8               27                3.38    0         0
SRAM weight 256x128 wd_in                              0               3                 n/a     0         3
ECO eco_hold cells                                     0               3                 n/a     0         3
shared: SRAM operand 256x128 wd_in + other functional  0               3                 n/a     0         3
shared: other functional + scan links                  0               2                 n/a     0         2
SRAM result 64x256 we_in                               1               1                 1.00    1         1
SRAM result 64x256 ce_in                               1               1                 1.00    0         0
SRAM instruction 256x64 addr_in                        1               1                 1.00    0         0
total                                                  3463            5472                      3186      5124
=====================================================  ==============  ================  ======  ========  ================

The prediction is 5,124 cells, 376 under the goal. ``grade-final`` routed
with 5,056 (``make check_hold_cells``), and ``grade-trial``, on nearly the same
netlist, with 4,186: the count moves by hundreds between placements, as it
did in release 1.2.

Release 1.2's "other functional" class
--------------------------------------

Release 1.2's other functional class had 2,344 cells against 1,934 in
release 1.1's routed database. ``scripts/hold_gated.py`` splits the class by
the gating of the launch and the capture register of each endpoint's worst
path, and counts its cells by the registers they feed. At ``grade-final``'s
tree stage:

======  =======  =========  =========================
launch  capture  endpoints  hold cells on worst paths
======  =======  =========  =========================
free    free     8470       364
free    gated    5938       1768
free    port     290        0
gated   free     1363       1
gated   gated    2411       20
total            18472      2153
======  =======  =========  =========================

=======================================================================  ==========
registers fed                                                            hold cells
=======================================================================  ==========
``u_*_front.u_lane_aligner.g_lane[].g_entry[].entry_word[]``             424
``u_burst_router.write_word_data[]``                                     245
``u_return_path.carry_pair[]``                                           133
``u_config_mirror.destination_data[]``                                   117
``u_*_front.g_lane[].u_lane_buffer.u_write_pointer_sync.first_stage[]``  87
``u_return_path.launch_beat[][]``                                        46
others                                                                   163
total                                                                    1215
=======================================================================  ==========

The same split of release 1.2's routed class:

======  =======  =========  =========================
launch  capture  endpoints  hold cells on worst paths
======  =======  =========  =========================
free    free     8547       114
free    gated    6200       3493
free    port     290        290
gated   free     1291       31
gated   gated    2149       23
total            18477      3951
======  =======  =========  =========================

=======================================================================  ==========
registers fed                                                            hold cells
=======================================================================  ==========
``u_*_front.u_lane_aligner.g_lane[].g_entry[].entry_word[]``             828
``u_burst_router.write_word_data[]``                                     490
``u_burst_router.stream_word_data[]``                                    300
``res_data[]``                                                           288
``u_*_front.g_lane[].u_lane_buffer.u_write_pointer_sync.first_stage[]``  119
``u_result_buffer.store_register[]``                                     104
others                                                                   215
total                                                                    2344
=======================================================================  ==========

And of release 1.1's routed class, where only the store register and the
accumulators were gated:

=======================================================================  ==========
registers fed                                                            hold cells
=======================================================================  ==========
``u_*_front.u_lane_aligner.queue_word[][]``                              396
``u_config_mirror.destination_data[]``                                   263
``u_result_buffer.store_register[]``                                     257
``u_return_path.carry_pair[]``                                           234
``several``                                                              146
``u_*_front.g_lane[].u_lane_buffer.u_write_pointer_sync.first_stage[]``  138
others                                                                   500
total                                                                    1934
=======================================================================  ==========

Most of the class lies on paths from a free-running register into a gated
one: 2,184 of 2,884 cells on worst paths in ``grade-final`` and 3,493 of
3,951 in release 1.2, against none in release 1.1. The suspected cause, the
gate's extra clock cell, is not it. ``scripts/gated_arrivals.tcl`` on the
tree stage gives the gated and the free ``core_clk`` registers the same
clock arrival within 4 ps, and the aligner entry words within 5 ps of the
lane buffers' read pointers that feed them:

.. code-block:: text

   group     registers  scene    early mean  early min  late mean  late max (ps)
   gated          8335  func_ss       281.7      272.1      330.1     339.3
   free           5104  func_ss       282.0      275.8      326.3     334.2
   pointers         54  func_ss       283.3      280.3      327.4     331.5
   entries        2376  func_ss       277.4      272.1      327.6     339.3
   gated          8335  func_ff       186.0      179.9      216.6     227.4
   free           5104  func_ff       188.8      183.5      217.4     229.8
   pointers         54  func_ff       190.2      187.1      218.8     222.1
   entries        2376  func_ff       185.1      180.1      217.2     227.4

What gating changed is the data path. A gated register loads its data
straight, where release 1.1's enable register took it through a multiplexer
that fed back its own output, and that multiplexer was the minimum delay
that kept these short paths out of hold. The aligner entry words (1.1's
``queue_word``, 396 cells) took 828 cells in release 1.2 and 470 in
``grade-final``, and the router's word registers, gated by synthesis, took
790 and 600. The count of such a class moves with placement: the entry words
took 54 cells at ``grade-trial``'s tree stage and 424 at ``grade-final``'s.
No trial tested the multiplexer as the cause.

Sign-off
--------

``signoff-grade-final`` (14 cores, 44 minutes) gave SIGNOFF PASS with 28
passed; frozen, antenna, rebuilt, levels, faults and record had nothing to
judge, and the record check wrote the 14 figures to ``runs/signoff.csv``.
The lines of its report:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 314 s
   PASS  slack        39 of 39 items passed, 968 s
   PASS  ir           2 of 2 items passed, 1348 s
   PASS  clocks       64 of 64 items passed, 2609 s
   PASS  sdc          40 of 40 items passed, 2610 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_burst_cycles=2 synth_cells=58816 die_area_um2=66560 core_area_um2=64319
     cell_area_um2=12206 wire_length_um=8.6827e+05 power_mw=94.587 period_ns=0.833
     setup_slack_ns=0.031848 hold_slack_ns=0.004509 ...
   SIGNOFF PASS icefall_ndp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run on the same build (``signoff run signoff/icefall_ndp.toml
--release -j 10 --out build/signoff_release``, 41 minutes),
``signoff-grade-release``, gave SIGNOFF PASS with the release bars:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS icefall_ndp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

Release 1.2 is ``gates-final`` and ``signoff-gates-final`` on commit
158b315; release 1.3 is ``grade-final`` and ``signoff-grade-final`` on
commit bc1abfb. Slack, power, cells, wire length and IR drop are sign-off's;
insertion, skew, SLVT share and hold cells are the project checks'; the
latency is the latency script's worst over 25 lane phases.

==========================================  ==================  ==================
item                                        release 1.2         release 1.3
==========================================  ==================  ==================
``core_clk`` period                         1000 ps             833 ps
func setup, SS                              +42.9 ps            +31.8 ps
func hold, FF                               +6.5 ps             +6.9 ps
shift hold, FF                              +4.9 ps             +4.5 ps
endpoints under 50 ps, SS                   8                   21
MAC accumulate path, data delay, SS         815.0 ps            649.7 ps
cells at synthesis                          58,404              58,816
placed cells                                71,913              74,096
cell area                                   11,976 um2          12,206 um2
SLVT share                                  5.4%                13.2%
workload power, TT                          91.7 mW             94.6 mW
hold cells                                  5,472               5,056
``core_clk`` insertion, skew, SS            313.2 ps, 67.7 ps   322.3 ps, 75.9 ps
``phy_clk`` insertion, skew, SS             141.3 ps, 34.2 ps   143.5 ps, 37.2 ps
burst-to-result latency                     10.99 ns            9.17 ns
wire length                                 847,955 um          868,273 um
IR drop, VDD and VSS                        1.67%, 1.30%        1.35%, 1.87%
==========================================  ==================  ==================

Power rose by 2.9 mW against the 4.3 mW estimated for the core's clocked
share (section "Speed grade" of the specification), probably because the
clock gates hold most core registers in the cycles that the faster clock
adds; the share of each class was not measured. The SLVT
share more than doubled as synthesis and repair met the shorter cycle, still
far under the 25% limit. The ``core_clk`` skew rose to 75.9 ps at SS, 4.1 ps
under its limit, and is the thinnest margin of the release.

Not run
-------

No timing-annotated simulation was run, so the pair window at the grade
rests on its derivation (``tb/pending``). Power and IR rest on the
typical-only SRAM views. The DRC deck ran on 137 of the die's 682 windows.
