First routed run
================

This is the first run through the stages after placement, ``make gds`` with
``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/gds.py``. It rebuilt every
stage from synthesis, because ``constraints/resets.sdc`` had changed since
the last placement, and reached the GDS in 10 minutes on 8 threads (clock
trees and repair 4 minutes, routing 1.5, GDS merge 3). The routed DEF came
out identical to that of an earlier run of the same scripts started by hand
on the old placed database (same SHA-256), so the figures below hold for
both.

Clock trees
-----------

The first tree used LVT buffers and hung each SRAM clock pin on a buffer of
its own beside the macro, fed one level above the nearest leaf buffer. The
macros were then clocked up to 85 ps after the flops around them, against
the 50 ps of input hold that the fakeram views ask for, and the PHY tree came
out at 219 to 230 ps. We moved the SRAM clock pins onto the feed net of the
nearest ungated leaf, so that each macro is clocked one buffer ahead of its
flops, and built the trees from SLVT buffers, which took about 40 ps off the
core and PHY insertion. Hold repair needed about 10,000 buffers either way.

Most of the 11,148 hold buffers of the tree stage are on scan inputs
(``SI``), which are timed in both modes. The chains are stitched by location
before the tree exists, so neighbours on a chain often hang on different
leaves. Of the 2,831 hold buffers of the route stage, about 1,000 went into
the lane data inputs of the two fronts, whose minimum input delay of 0 ps
counts from the mean arrival of their lane tree, so a register that is
clocked late misses by a few picoseconds once wires are known.

The PHY tree stays well over the 150 ps target. Half of the 2,175 ``phy_clk``
registers (the status mirror, the pending request queue of the command
decoder, the descriptor and result-read FIFO write sides, and the launch and
schedule registers of the return path) are placed in the core band between
y = 106 and 160 um, so the tree spans 160 by 110 um from a mux at the north
edge. Placing the PHY clock mux next to its pin gained 13 ps in a trial, and
a coarser tree (longer buffer distance, clusters of 40) lost 12 ps. Neither
is in the flow. Meeting 150 ps needs the PHY-clocked logic kept in the north
band (a placement region), or the pin-timed registers on a branch of their
own, which would spend the 80 ps skew target instead.

Insertion and skew per clock (register and macro clock pins, derates
included, routed and extracted; skew here is the largest late arrival less
the earliest early one, and the core figure includes the early macro pins):

==================  ==============  ===========  ==============  ===========
clock               insertion SS    skew SS      insertion FF    skew FF
==================  ==============  ===========  ==============  ===========
``core_clk``        222 to 333 ps   111 ps       151 to 218 ps   67 ps
``phy_clk``         159 to 215 ps   56 ps        105 to 151 ps   46 ps
host lane clocks    80 to 120 ps    19 to 26 ps  51 to 74 ps     12 to 16 ps
DRAM lane clocks    81 to 119 ps    19 to 26 ps  52 to 75 ps     12 to 17 ps
``scan_clk``        299 to 420 ps   121 ps       199 to 273 ps   74 ps
==================  ==============  ===========  ==============  ===========

The tree builder's own figures, without derates and macros, were 289 to
301 ps for ``core_clk`` (12.7 ps of skew), 196 to 210 ps for ``phy_clk`` and
101 to 119 ps for the lanes, each within 3 ps.

Routing
-------

Global routing on M2 to M7 started with 2,520 tracks of overflow and ended
with none: 172 gcell edges were over the adjusted capacity by 183 tracks, all
with free tracks left, and the tightest area, at (239.4, 152.8) um beside the
result macros, was at 104%. The detailed router reached zero violations in
its fifth pass (7,145 after the first), and its checker found none after the
clean-up. ``check_antennas`` found nothing, as expected for a technology LEF
without antenna rules.

::

    [INFO GRT-9010] 172 gcell edges exceed the adjusted capacity by 183 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (239.4, 152.8) (241.7, 155.0) um: 104% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 884412 um.
    Total number of vias = 867695.

Timing
------

Slack per mode and corner after routing, in ps. The flow's figures come from
the router's extraction with both corners and both modes loaded. The
sign-off figures come from ``signoff run --only slack,clocks,electrical``,
which extracts again and times each mode and corner in a session of its own.
All three checks passed (39, 64 and 13 items).

=====  ======  ============  ============  ===================  ===================
mode   corner  setup (flow)  hold (flow)   setup (sign-off)     hold (sign-off)
=====  ======  ============  ============  ===================  ===================
func   SS      +15.2         +26.0         +15.7                +26.3
func   TT                                  +134.0               +17.8
func   FF      +181.6        +8.9          +177.8               +9.4
shift  SS      +4802.4       +26.0         +4816.4              +26.3
shift  TT                                  +4871.1              +17.8
shift  FF      +4888.3       +11.1         +4895.6              +10.2
=====  ======  ============  ============  ===================  ===================

No endpoint fails in any clock. The worst setup paths at SS are the ``cmd_``
captures, which lose the whole PHY insertion against the 810 ps outside, and
the ``res_`` launches. The worst core path has +91 ps. The worst hold at FF is
a DRAM lane input into its lane buffer.

::

    setup/func/SS          0.01574 ns, cmd_addr[9] to u_command_decoder.capture_addr[9]$_DFF_P_/D
    output_setup/func/SS   0.051804 ns, u_return_path.launch_beat[1][67]$_DFF_P_/QN to res_data[267]
    hold/func/FF           0.009362 ns, dram_lane8_data[21] to u_dram_front.g_lane[8].u_lane_buffer.entry[2][21]$_DFFE_PP_
    hold/shift/FF          0.010186 ns, u_host_front.g_lane[0].u_lane_buffer.accepting$_DFFE_PP_/QN to u_host_front.u_lan...
    slew/func/TT           43.211 ps (at most 60), u_burst_router.write_queue[2][2]$_DFFE_PP_/CLK; 0 of 18257 pins over
    port_skew/func/SS/phy_clk   0.017668 ns (at most 0.0625), u_return_path.launch_beat[3][39]$_DFF_P_/CLK at 0.2026, mean 0.18...

Sign-off's mean clock arrival at the registers, in ps. Its largest register
skew over all clocks is 50.4 ps and its largest port skew 24.7 ps.

==================  =======  =======  =======
clock               SS       TT       FF
==================  =======  =======  =======
``core_clk``        279      215      182
``phy_clk``         185      145      125
host lane clocks    96-110   72-83    60-69
DRAM lane clocks    96-110   73-83    61-69
``scan_clk``        365      282      236
==================  =======  =======  =======

Cells and area
--------------

The routed design has 91,919 cells (without 10,022 taps and 797,402 fillers),
against 75,096 placed: about 14,500 hold buffers, 700 clock buffers and the
rest from repair. 10.0% of the cells are SLVT.

Whole sign-off run
------------------

A whole ``signoff run`` on this layout took 92 minutes on 4 cores and
13 GB, and ended in SIGNOFF FAIL with 18 checks passed. It read the
constraints as they stood then, which had changed after the run above. These
checks passed: placement, macros, grid, routing, lvs, equiv, clocks,
electrical, parasitics, corners, constrained, exceptions, bench and goals.
The failures, with their figures:

=================  ==========================================================
check              failure
=================  ==========================================================
drc                V6.S.1-2-3 (8,639 markers) and M6.W.2 (143) in the supply
                   via stacks from the M5 straps to M8, at x = 258.66 um and
                   the like. They come from the grid's via arrays, not from
                   the router.
slack              hold in ``shift`` at every corner, -337.8 ps at SS, 2,456
                   of 38,955 ends (``host_lane0_data[9]`` into its lane
                   buffer). The held functional inputs now carry a 0 ps
                   input delay on ``scan_clk`` in place of the earlier bound
                   with no hold check.
sdc                the same shift-mode port delays, read against the mean
                   clock arrival (-365 ps).
gatesim            ``traffic_skew2``, ``workload`` and ``spacing`` fail alike
                   on the synthesized and the routed netlist.
rtl                508 registers differ from the RTL, while equiv (routed
                   against synthesized netlist) passes.
power, ir          not run, because the workload fails on the netlist.
structure          16 scan lockup latches have no ``[[allow]]`` entry.
crossings          two chain ends in ``phy_clk`` and ``dram_lane8_clk`` reach
                   ``scan_out`` with no ``[[crossing]]`` entry.
mutants            23 of 30 caught (76.7%, at least 85%).
record             ``runs/signoff.csv`` has no row yet.
=================  ==========================================================

Not run or open
---------------

- The PHY insertion target of 150 ps is missed by 35 ps at SS in sign-off's
  mean arrival (185 ps).
- The layout was not routed again with the changed shift constraints, and
  the supply vias were not mended.
