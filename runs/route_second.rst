Second routed run
=================

``make gds`` rebuilt every stage from synthesis after the RTL fixes of the
first testbench landing and the constraint and scan-stitch fixes that the
first whole sign-off run called for (see `signoff_first`_). The flow's own
report, with parasitics extracted from the routed layout, is clean in both
modes:

.. _signoff_first: signoff_first.rst

======  ========  =================  ===============
mode    corner    setup WNS (ps)     hold WNS (ps)
======  ========  =================  ===============
func    SS        +28.1 (phy_clk)    +26.1
func    FF        +194.5             +9.1
shift   SS        +4817.9            +26.1
shift   FF        +4879.4            +10.9
======  ========  =================  ===============

core_clk has +45.5 ps at SS and the lane clocks more than 440 ps. The shift
hold misses of the first whole run are gone, because the functional inputs are
now held by case analysis in that mode. The router ended with no violations
and global routing with no overflow; wire length is 895,561 um. Synthesis gave
67,699 cells (18,241 flops).

Not run on this layout: the whole sign-off run (it takes about 90 minutes),
and with it the kit DRC deck, whose grid via-stack markers have not been
mended.

The project checks (``make checks``) on this layout:

==========================  ==========================================  ========
check                       figure                                      result
==========================  ==========================================  ========
Gray buses                  360.4 ps worst datapath, 62.8 ps skew        pass
core_clk tree               357.0 ps insertion, 137.3 ps skew at SS      fail
phy_clk tree                207.6 ps insertion at SS, 133.5 ps at FF     fail
lane clock trees            106 ps insertion, 25 ps skew at SS          pass
SLVT share                  10.8%                                       pass
utilization and outline     52.4% at floorplan, 55.8% final             pass
scan shift                  16 chains, 160 bits each                    pass
reset outputs               no unknown control output                   pass
==========================  ==========================================  ========

The core tree came out worse than on route-first (333 ps and 111 ps). The
cause has not been traced yet; the tree builder's own skew target does not
count the derates and the early SRAM clock pins that this check counts.
