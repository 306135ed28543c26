Fourth routed run: the phy_clk tree at its cause
================================================

On ``route-third`` the project's clock tree check found ``phy_clk`` at
180.3 ps of insertion at SS against 150 ps. The four attempts recorded in
the third run's record changed what the tree builder made, not what it was
given. The records pointed at the floorplan: the 2,175 ``phy_clk``
registers spread over 120 by 100 um between the result macros and the PHY
pins, ``phy_clk`` was the second pin at the west end of its 112 um group, and
the tree builder gave the domain four buffer levels after the mux.

The ``cmd_`` inputs of ``route-third`` had 85 ps of setup slack at SS, not
hundreds. Their paths carried eight BUFx4 hold buffers each (about 330 ps at
SS): the inputs have a minimum delay of 0 ps from the pin, and at FF the
capture registers were clocked 110 ps after it. The capture registers were
beside neither their pins nor the root of the tree.

Trials
------

Each trial ran the flow from the floorplan to the clock tree stage on a
copy of the repository, 8 threads. Figures are from the project's clock
tree check at the tree stage, on placement parasitics (clock wires
estimated on M5), at SS with derates, in ps. These read a few ps above the
routed figures (``route-third``: 186.4 at the tree stage, 180.3 routed).

=====================  ===============================================  ==============  ========  ==============  =============
trial                  change                                           phy_clk         phy skew  core_clk        setup SS /
                                                                        insertion                 insertion/skew  hold FF
=====================  ===============================================  ==============  ========  ==============  =============
route-third            (base, tree stage)                               151.7 - 186.4   34.7      322.9 / 81.0    +42.7 / +14.5
trial-region-builder   PHY region found by query, result row under it,  231 - 286       54.9      274 - 290       -9.7 / n.a.
                       phy_clk in the middle of its group, mux and pin  (builder's      (report)  / 16 (report)
                       registers beside the pins; the builder's tree    report)
trial-plan-late        planned tree built after the other trees         stopped                   stopped         shift hold
                                                                                                                  -4137
trial-plan-region      planned tree built first, region kept through    133.1 - 248.6   115.5     227.8 - 368.9   -1.6 / n.a.
                       legalization                                                               / 141.0
trial-plan             region dropped after global placement            119.1 - 179.1   60.0      236.3 - 310.5   +40.7 / +14.8
                                                                                                  / 74.3
trial-trunk            SLVT mux, BUFx24 root, trunk on M6 and M7 at     107.1 - 145.4   38.2      238.5 - 318.2   +39.3 / +15.0
                       twice the width and spacing                                                / 79.7
                       routed (commit ec6886e, project check)           106.3 - 154.9   48.6      208.4 - 269.4   +59.4 / +10.6
                                                                                                  / 61.0
trial-region-east      trial-trunk with the region from x 150 um        105.4 - 143.9   38.6      214.8 - 275.0   +37.7 / +11.3
                       (152.2 x 34.0 um), routed, project check                                   / 60.2
=====================  ===============================================  ==============  ========  ==============  =============

In ``trial-region-builder`` the first run lost the registers from the
region, because the scan swap replaces every flop and a replaced flop
leaves its group. With the registers in the region the tree builder still
made four levels with 50-sink leaves and 173 ps slews, and the ``res_``
outputs missed setup by 9.7 ps. That is the third structural attempt that
missed with the tree builder's own tree (after the registers-only region
and the single-stage removal of the third run), so the tree is now planned.

In ``trial-plan-late`` the ``phy_clk`` net was left to the builder's run for
the other clocks, which then balanced ``scan_clk`` against the unbuilt net
(4.6 ns of latency) and delayed every other branch by 4 ns in shift. The plan
is built first since. In ``trial-plan-region`` every clock, hold and repair
buffer of the region's nets was legalized to the region's south edge,
because legalization keeps cells outside a group out of its region: a core
leaf drove its sinks from 56 um away. The region now steers global placement
only. The slowest stage of ``trial-plan`` was the 130 um trunk from the root
at x 238 um to the command decoder's registers at x 100 to 140 um (59 ps for
the wire and a spine), after a 40 ps RVT mux.

The stages of the latest sink in ``trial-trunk`` at the tree stage: port
2 ps, mux 25 ps, root 29 ps, trunk and spine 59 ps, leaf 30 ps, 145.4 ps in
all. Routed, the trunk and the westmost spine took 71 ps and the tree
154.9 ps, because the command decoder's registers sat at x 100 to 140 um,
130 um west of the ``phy_clk`` pin at the far end of a region that spanned
the whole result row. ``trial-region-east`` starts the region at x 150 um,
32 um west of the PHY pins, which keeps every ``phy_clk`` register within
about 90 um of the pin and the routed tree at 143.9 ps. The result macros
moved 8 um further south with the deeper region. The scan chains were
stitched again in leaf order in the same stage (record ``hold_restitch``).

Routed result
-------------

``trial-trunk`` routed was ``make gds`` on commit a52e0c0 (8 threads).
The flow's own report on extracted parasitics gave func setup
+59.4 ps at SS and hold +10.6 ps at FF, ``phy_clk`` setup +77.5 ps (the
``res_`` outputs, arrival 332.5 ps against 410 ps), 0 router markers. The
worst ``cmd_`` input has +111.7 ps of setup at SS and +37.6 ps of hold at
FF. It still passes nine hold buffers, because the inputs have a minimum
delay of 0 ps and the capture registers, now beside their pins, are clocked
70 to 100 ps after the pin at FF. A capture branch taken straight from the
root would need fewer, and is left open. The
floorplan check on the placed design: every ``phy_clk`` register within
0.3 um of the region, the 966 cells between the PHY pins and their
registers at most 6.3 um from their pins. On the same flow, the make
signoff run of commit ec6886e gave the project checks below before it was
stopped for the region change: every check passed but the ``phy_clk`` tree
(154.9 ps at SS), with Gray buses 253.1 ps and 60.9 ps of skew, scan shift
through all 16 chains, lane hold +26.4 ps at FF, outline and reset outputs.
Its sign-off run was stopped after the first checks and is not counted.

``route-fourth`` is the layout of ``make signoff`` on commit cc55f3d, the
flow of ``trial-region-east``; its figures are in the README.

Whole sign-off run
------------------

``signoff-fourth`` (``make signoff`` on commit cc55f3d, clean checkout, 80
minutes on 8 cores) ended in SIGNOFF FAIL with 18 checks passed. The
netlist readers of gatesim, equiv, rtl, structure, crossings, power and ir
stopped on ``phy_clock_spine_0``, a buffer and a net of one name, and
parasitics missed the eight spine nets for the same reason; the tree script
now names the nets apart, untested by a run. electrical found 13 pins of the
lane clock muxes' ``test_mode`` select at 364 ps of slew at SS (limit
320 ps), not yet traced. slack, clocks, drc, lvs, routing and the rest
passed. Two more DRC draws (``--seed 2`` and ``--seed 3``) passed on this
GDS.
