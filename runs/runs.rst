Runs
====

One row for each run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty unless the
row says otherwise. WNS and TNS are the worst over the functional clocks.
"est." marks parasitics estimated from placement.

=====================  ===========  ==========  ========  ========  =========  =====  ==========================  ====================
run                    stage        WNS (ps)    TNS (ps)  hold      overflow   DRC    area                        record
=====================  ===========  ==========  ========  ========  =========  =====  ==========================  ====================
synth-lanes32          synthesis    -147 (1)    -32,121   n/a       n/a        n/a    67,156 cells, 31,548 um2    `sizing`_
synth-lanes24          synthesis    -258 (1)    -116,144  n/a       n/a        n/a    72,943 cells, 32,364 um2    `sizing`_
place-first            placement    +56.6 est.  0         not run   n/a        n/a    75,096 cells, 53.4%         `place_first`_
route-first            routed       see record  see rec.  repaired  0          0      91,919 cells, 55.7%         `route_first`_
signoff-first          sign-off     +15.7       0         -337.8 s  0          8,782  91,919 cells                `signoff_first`_
route-second           routed       +28.1       0         +9.1      0          0      67,699 synthesized cells    `route_second`_
signoff-second         sign-off     +29.6       0         +9.5      0          n/a    route-second, no DRC        `route_third`_
trial-*                routed       +20 to +55  0         +7..+11   0          0      eight trials of the tree    `route_third`_
route-third            routed       +60.8       0         +10.6     0          0      89,832 cells, 55.4%         `route_third`_
signoff-third          sign-off     +60.3       0         +9.9      0          0      SIGNOFF PASS                `signoff_third`_
mutants-second         bench        n/a         n/a       n/a       n/a        n/a    29 of 30, 17 of 20          `mutants`_
mutants-third          bench        n/a         n/a       n/a       n/a        n/a    29 of 30, 19 of 20          `mutants`_
trial-restitch         routed       +35.9       0         +10.2     0          0      86,800 cells, 55.0%         `hold_restitch`_
trial-region-builder   clock tree   -9.7 est.   -62.8     n.a.      n/a        n/a    phy_clk 231-286 (builder)   `route_fourth`_
trial-plan             clock tree   +40.7 est.  0         +14.8     n/a        n/a    phy_clk 119-179, est.       `route_fourth`_
route-fourth           routed       +37.7       0         +11.3     0          0      85,686 cells, phy 143.9     `route_fourth`_
signoff-fourth         sign-off     pass        0         pass      0          0      SIGNOFF FAIL (see README)   `route_fourth`_
route-fifth            routed       +59.7       0         +2.1 (s)  0          0      85,689 cells, phy 141.7     `route_fifth`_
signoff-fifth          sign-off     +69.1       0         -0.6 (s)  0          0      SIGNOFF FAIL: slack only    `route_fifth`_
trial-eco-*            routed ECO   +59.7       0         +5.3..12  n/a        0      4 to 1,008 ECO buffers      `route_fifth`_
route-sixth            routed+ECO   +59.7       0         +8.1 (s)  0          0      85,708 cells, phy 141.7     `route_fifth`_
signoff-sixth          sign-off     +69.1       0         +2.3 (s)  0          0      SIGNOFF PASS, release 1.0   `route_fifth`_
signoff-release        release      +69.1       0         +2.3 (s)  0          0      SIGNOFF PASS, 29 passed     `route_fifth`_
drc-seed2, drc-seed3   DRC draws    n/a         n/a       n/a       n/a        0, 0   drc PASS on route-sixth     `route_fifth`_
signoff-sixth-rebuilt  sign-off     +69.1       0         +2.3 (s)  0          0      1.0 rebuilt, SIGNOFF PASS   `release_timing`_
eco1-trial             routed ECO   +59.8 (f)   0         +8.3 (s)  0          0      439 cells added, 160 gone   `eco1_first`_
signoff-eco1-trial     sign-off     +69.2       0         +2.4 (s)  0          0      FAIL: record only           `eco1_first`_
eco1-first             routed ECO   +69.1 (f)   0         +5.1 (s)  0          0      440 cells added, 160 gone   `eco1_first`_
signoff-eco1-stale     sign-off     +69.2       0         +4.6 (s)  0          n/a    FAIL: GDS older than DEF    `eco1_first`_
signoff-seventh        sign-off     +69.1       0         +2.3 (s)  0          0      1.0, SIGNOFF PASS, fb6d05a  `eco1_first`_
signoff-eco1-first     sign-off     +69.2       0         +4.6 (s)  0          0      1.1, SIGNOFF PASS, fb6d05a  `eco1_first`_
signoff-eco1-release   release      +69.2       0         +4.6 (s)  0          0      SIGNOFF PASS, 30 passed     `eco1_first`_
baseline-1.1           measurement  +69.2       0         +4.6 (s)  0          0      141.3 mW, 9,218 hold cells  `power_baseline`_
gates-tree-first       tree         +15.3 est.  0         +15 est.  n/a        n/a    core_clk 376/119, FAIL      `gating_first`_
gates-tree-second      tree         +14.3 est.  0         +5 est.   n/a        n/a    core_clk 345/171, FAIL      `gating_first`_
gates-tree-third       tree         +15.0 est.  0         +5 est.   n/a        n/a    2,674 hold, 68,359 cells    `gating_first`_
gates-route-first      routed ECO   +43.4 (f)   0         +5.2 (s)  0          0      4,708 hold, 71,337 cells    `gating_first`_
signoff-gates-trial    sign-off     +43.3       0         +4.8 (s)  0          n/a    92.07 mW; slew FAIL         `gating_first`_
gates-route-second     routed ECO   +59.5 (f)   0         +5.5 (s)  0          0      4,713 hold, 71,353 cells    `gating_first`_
signoff-gates-second   sign-off     +59.4       0         +5.0 (s)  0          0      FAIL: scan_en slew, record  `gating_first`_
gates-route-third      routed ECO   +57.3 (f)   0         +5.9 (s)  0          0      4,714 hold, 71,354 cells    `gating_first`_
gates-final            routed ECO   +43.0 (f)   0         +5.3 (s)  0          0      5,472 hold, 71,913 cells    `gates_final`_
signoff-gates-final    sign-off     +42.9       0         +4.9 (s)  0          0      1.2, SIGNOFF PASS, 158b315  `gates_final`_
signoff-gates-release  release      +42.9       0         +4.9 (s)  0          0      SIGNOFF PASS, 29 passed     `gates_final`_
baseline-833           measurement  -124.0      n/a       n/a       n/a        n/a    1.2 at 833 ps, 1,382 fail   `grade_baseline`_
synth-833              tree         +8.8 est.   0         +7.5 est  n/a        n/a    58,781 synthesized cells    `grade_final`_
grade-trial            routed       +44.5       0         +2.5 (s)  0          0      4,186 hold, first G3 fix    `grade_final`_
grade-first            routed       +44.5       0         +2.5 (s)  0          0      8c1a024, superseded (S4)    `grade_final`_
grade-final            routed       +31.8       0         -3.1 (s)  0          0      5,056 hold after the ECO    `grade_final`_
signoff-grade-final    sign-off     +31.8       0         +4.5 (s)  0          0      1.3, SIGNOFF PASS, bc1abfb  `grade_final`_
signoff-grade-release  release      +31.8       0         +4.5 (s)  0          0      SIGNOFF PASS, 29 passed     `grade_final`_
t14a                   clock tree   +22.9 est.  0         +6.5 est  n/a        n/a    spares in the south band    `spares_final`_
t14b                   routed       +45.1       0         +5.0 (s)  0          0      4,882 hold, holder names    `spares_final`_
t14c                   sign-off     +38.6       0         +6.1 (s)  0          0      SIGNOFF PASS, 1,924 spares  `spares_final`_
t14d                   routed       +50.6       0         +5.8 (s)  0          0      M5 at 5.4 um, IR 0.89%      `spares_final`_
spare-final            routed       +50.6       0         +3.7 (s)  0          0      4,834 hold after the ECO    `spares_final`_
signoff-spare-final    sign-off     +50.8       0         +5.4 (s)  0          0      1.4, SIGNOFF PASS, e6eaf84  `spares_final`_
signoff-spare-release  release      +50.8       0         +5.4 (s)  0          0      SIGNOFF PASS, 29 passed     `spares_final`_
gray-skew-1.4          analysis     n/a         n/a       n/a       n/a        n/a    DRAM 4-6: hold cells        `gray_skew`_
r15-trial              metal ECO    +50.8       0         +5.1 (s)  0          0      29 passed, no record row    `release15`_
release15-first        metal ECO    +50.8       0         +5.1 (s)  0          0      FAIL: no files.synth        `release15`_
release15              metal ECO    +50.6 (f)   0         +5.6 (s)  0          0      8 spares, 30 nets           `release15`_
signoff-r14-rebuilt    sign-off     +50.8       0         +5.4 (s)  0          0      1.4 rebuilt, SIGNOFF PASS   `release15`_
signoff-release15      sign-off     +50.8       0         +5.1 (s)  0          0      1.5, SIGNOFF PASS, 87c82fe  `release15`_
signoff-r15-release    release      +50.8       0         +5.1 (s)  0          0      SIGNOFF PASS, 30 passed     `release15`_
trial-release16        sign-off     +25.2       0         +5.7 (s)  0          0      FAIL: lock, rtl, record     `release16`_
release16              routed+ECO   +35.5       0         +6.2 (s)  0          0      75,731 cells, 5,190 hold    `release16`_
signoff-release16      sign-off     +35.5       0         +6.2 (s)  0          0      1.6, SIGNOFF PASS, 34a2567  `release16`_
signoff-r16-release    release      +35.5       0         +6.2 (s)  0          0      SIGNOFF PASS, 29 passed     `release16`_
f-bench-probe          bench        n/a         n/a       n/a       n/a        n/a    24 lanes: F = 4 after MACD  `f_bound`_
f-bound                probe        n/a         n/a       n/a       n/a        n/a    F 2/4/2 (24), 3/2/0 (32)    `f_bound`_
=====================  ===========  ==========  ========  ========  =========  =====  ==========================  ====================

From baseline-833 on, WNS is ``core_clk``'s at 833 ps, and the routed rows
give the route stage's timing before its ECO. Rows marked (f) give the ECO stage's own timing, which uses sign-off's
extraction from eco1-first on, and eco1-trial's the router's; their hold
is the shift mode's at FF. The hold figures marked (s) are the shift mode's, at FF except for
signoff-first's, which is at SS; its func hold was +9.4 ps at FF. Its DRC count is the KLayout deck's, all in the power grid.

(1) Synthesis slack with ideal clocks and wires by fan-out, before any repair.

.. _sizing: sizing.rst
.. _place_first: place_first.rst
.. _route_first: route_first.rst
.. _checks_first: checks_first.rst
.. _signoff_first: signoff_first.rst
.. _route_second: route_second.rst
.. _route_third: route_third.rst
.. _signoff_third: signoff_third.rst
.. _mutants: mutants.rst
.. _hold_restitch: hold_restitch.rst
.. _route_fourth: route_fourth.rst
.. _route_fifth: route_fifth.rst
.. _release_timing: release_timing.rst
.. _eco1_first: eco1_first.rst
.. _power_baseline: power_baseline.rst
.. _gating_first: gating_first.rst
.. _grade_baseline: grade_baseline.rst
.. _grade_final: grade_final.rst
.. _gates_final: gates_final.rst
.. _spares_final: spares_final.rst
.. _gray_skew: gray_skew.rst
.. _release15: release15.rst
.. _release16: release16.rst
.. _f_bound: f_bound.rst
