Scan chains in leaf order
=========================

Cause
-----

``route-third`` has 13,961 hold buffers, 15.5% of its 89,832 cells. We
counted them by what they feed with ``scripts/count_hold_buffers.tcl``
(``make hold_buffers``), which follows each buffer named ``hold<number>``
through buffers and inverters to its loads. After the tree stage the scan
links took 3,260 of 10,803. The chains are stitched by location right after
global placement, when no tree exists yet, and the tree builder then hangs
neighbours on different leaf buffers: 7,509 of the scan links joined two
leaves. A scan input is timed in both modes, so every such link saw the skew
between two leaves at FF and got a buffer or two.

The other two classes did not come from the chains. The SRAM inputs need
50 ps of hold on the typical-only macro view (3,854 buffers), and the other
functional paths took 3,661 at the tree stage and another 2,758 at routing,
most of them on the lane data inputs, as ``route-first`` found.

Fix
---

``flow/scan_restitch.tcl`` runs in the tree stage once the trees, the SRAM
clock buffers and the roots beside their muxes are in place, and before
repair. It cuts every scan input, removes the lockup latches and the
buffers that placement repair left on the old links (157 cells), and
stitches each chain again: the leaves of a domain in a serpentine over their
centres, with bands about sqrt(3A/N) high, and the flops of one leaf in a
serpentine of their own. The core chains are cut from one leaf order into
equal lengths. The domains of the chains, their count, the lockup latches
(now on the leaf net of the lane's last flop), the synchronizer pairs, the
plain flop at each chain end and the scan buffers stay as at placement. The
procedures that both stitches use moved into ``flow/scan_procs.tcl``, and
the tree stage writes its own chain table, which the scan shift check now
reads.

::

    scan restitch: 16 chains, 16 lockup latches, 157 link cells of the old chains removed
    scan restitch: chain lengths 1034 1033 1034 1033 1034 1033 1034 1033 1034 1033 1034 1033 1034 2173 1296 1296
    scan restitch: links across leaves 7509 before, 514 after
    scan restitch: flop to flop distance 62244 um before, 50217 um after

Run
---

``trial-restitch`` took the synthesis, floorplan and placement of
``route-third`` and ran ``make cts`` and ``make route`` with 4 threads on top
of commit 7c51dca. Placement ran again, because its scripts changed, and
wrote the same ``placed.def`` as ``route-third`` (same SHA-256) and the same
chain table, so the two runs differ only from the tree stage on. The tree
stage took 10 minutes and routing 4. The leaf lookup of the re-stitch was
made an exact match after the run, and gives the same chain table on
``route-third``'s tree.

==============================  ===============  ===============  ===============  ===============
hold buffers                    route-third CTS  trial CTS        route-third      trial routed
==============================  ===============  ===============  ===============  ===============
scan links (SI, lockup D)       3,260            300              3,566            416
of these behind ``scan_in``     117              98               163              157
SRAM macro inputs               3,854            3,839            3,937            3,882
other functional paths          3,661            3,667            6,419            6,581
loads of two classes            28               3                39               6
total                           10,803           7,809            13,961           10,885
==============================  ===============  ===============  ===============  ===============

==================================  ================  ================
figure                              route-third       trial-restitch
==================================  ================  ================
cells after the tree stage          86,665            83,881
cells routed                        89,832            86,800
setup WNS, func SS, tree stage      +42.7 ps          +42.1 ps
hold WNS, func FF, tree stage       +14.5 ps          +14.8 ps
setup WNS, func SS, routed          +60.8 ps          +35.9 ps
hold WNS, func FF, routed           +10.6 ps          +10.2 ps
setup and hold, shift, routed       +4830.6, +10.6    +4817.3, +10.2
wire length, global route           1,059,775 um      1,047,655 um
wire length, detailed route         875,069 um        863,823 um
router markers                      0                 0
power at TT (default activity)      76.3 mW           75.9 mW
SLVT share                          6.3%              5.0%
==================================  ================  ================

Routed figures come from the flow's report on extracted parasitics. Power is
``report_power`` with the TT views, the func constraints and the routed
SPEF, at the timer's default activity, the same way on both layouts. It is
not the workload's figure, and the macro part rests on the typical-only
SRAM view, so it is an estimate.

The 300 scan buffers left at the tree stage are of three kinds. 98 sit
between a ``scan_in`` port and the first flop of its chain, where the port
counts from the clock at the pin and the flop sees the whole insertion.
About 110 are on links within one leaf, where a direct ``QN`` to ``SI`` link
has about 15 ps of hold slack at FF and the tree stage repairs to a 15 ps
margin. The rest are on 93 of the 514 links between two leaves.

Setup at SS came out 25 ps lower after routing. In both runs the worst path
goes from an accumulator through its carry chain and a hold buffer into the
clock-gated store register, which is clocked about 40 ps early. In the trial
more of the chain's full adders stayed LVT, and its data arrive 37 ps later
(1171.3 against 1133.9 ps). The chains are not on this path, so we read it
as another outcome of the tree stage's setup repair, which resized 28,360
cells here (17,563 in ``route-third``) and sees slightly different loads once the chains move. It was
not pursued further, and the path keeps 35.9 ps of slack.

Checks
------

``make checks`` on the trial's routed layout passed everything but the
``phy_clk`` insertion, which is the open item of ``route-third`` (180.2 ps
at SS, limit 150). The scan shift simulation traced all 16 chains against
the tree stage's chain table and shifted 160 bits through each without a
mismatch. The floorplan and scan check (``scripts/check_floorplan.tcl``) on
the routed DEF found 16 chains from ``scan_in`` to ``scan_out``, all 18,201
scan flops on them (1,033 to 2,173 long) and no first stage handing on to a
foreign flop. ``make check_faults`` failed every fault case as expected,
among them a hold buffer cut off its loads, for which the count script
stops with ``HOLD BUFFERS FAIL: 1 hold buffers could not be classified``.

==========================  ============================================  ========
check                       figure                                        result
==========================  ============================================  ========
Gray buses                  244.5 ps worst datapath, 34.4 ps skew          pass
core_clk tree               280.0 ps insertion, 61.0 ps skew at SS         pass
phy_clk tree                180.2 ps insertion at SS, 120.2 ps at FF       fail
lane clock trees            97.3 ps insertion, 17.5 ps skew at SS          pass
lane hold from the pin      +90.7 ps at SS, +22.3 ps at FF                 pass
SLVT share                  5.0%                                          pass
utilization and outline     52.4% at floorplan, 55.0% final               pass
scan shift                  16 chains, 160 bits each                      pass
reset outputs               no unknown control output                     pass
==========================  ============================================  ========

On the fourth routed layout
---------------------------

``route-fourth`` carries the leaf-order stitch with the PHY region and the
planned ``phy_clk`` tree (``make hold_buffers`` on the build of
``make signoff``, commit cc55f3d). Its whole sign-off run is the first to
see the new chains in ``structure`` and ``crossings``.

==================================  ===============  ===============
routed figure                       route-third      route-fourth
==================================  ===============  ===============
hold buffers, scan links            3,566            385
hold buffers, SRAM macro inputs     3,937            2,706
hold buffers, other functional      6,419            6,220
hold buffers, total                 13,961           9,316
cells (no macros, taps, fillers)    89,832           85,686
wire length, global route (um)      1,059,775        879,137
func setup SS / hold FF (ps)        +60.8 / +10.6    +37.7 / +11.3
==================================  ===============  ===============

The global route figure of ``route-fourth`` sums M2 to M7 from the
router's log. Power is in the README, from the sign-off run.

Not run
-------

The whole sign-off run, the GDS merge and the hand-off views were not run
on ``trial-restitch``. The SRAM and lane input classes, now 94% of the routed hold
buffers, are untouched.
