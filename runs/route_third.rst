Third routed run and the trials before it
=========================================

Sign-off on the second layout
-----------------------------

Before changing the layout we ran sign-off on the layout of ``route-second``
with every check but the DRC deck and the RTL checks that CI runs (run
``signoff-second``, ``--only``, 4 cores, 71 minutes). Equivalence, the RTL
match, structure, crossings, gatesim, power, slack, clocks (64 of 64),
electrical, placement, grid, routing, macros, LVS, corners, parasitics,
exceptions and constrained passed. The RTL fixes of the first testbench
landing and the constraint fixes of ``signoff-first`` therefore hold on a
routed layout. Three checks missed:

======  ==============================================================
check   report
======  ==============================================================
ir      VDD 2.045%, 14.3 mV at (142.9, 183.3); VSS 2.229%, 15.6 mV at
        (113.7, 37.8); limit 2%, workload power 141.6 mW
sdc     shift: ``scan_in*`` at [-0.371, 3.629] ns and ``scan_out*``,
        ``res_*`` at +0.371 ns against the mean arrival of scan_clk,
        where the tester's budget counts from
goals   no throughput figure, since the bench was left out of the run
======  ==============================================================

The drops above 10 mV lay along the DRAM band and in the channel between the
first two result macros. A rough budget put most of the drop in the 0.12 um
M5 straps between the M8 straps. The shift budgets were written against
scan_clk at the pin, which the early run cannot tell apart from the mean
arrival, so they now use the mean arrival as the lane budgets do.

The clock tree check on ``route-second`` had shown core_clk at 357 ps with
137 ps of skew. Walking the tree found two causes. The 16 SRAM clock pins, at
25 fF each, hung straight on upper nets of the tree and slowed whole branches
(a 389 ps slew on one of them), and every clock port drove a root buffer
that stood between the port and its clock mux for no gain. The phy_clk mux,
an AO22 cell, drove 65 um of wire to a root buffer placed amid the sinks.

Trials
------

Each trial was the flow from floorplan to routing with one change more, in a
copy of the repository, 4 threads each. Figures are from the project's clock
tree check on the routed trial, at SS with derates, in ps.

===================  ==============================================  ===========  ==========  ========  ===================
trial                change                                          core ins.    core skew   phy ins.  setup SS / hold FF
===================  ==============================================  ===========  ==========  ========  ===================
route-second         (base)                                          357.0        137.3       207.6     +28.1 / +9.1
trial-grid           grid cuts at 78 nm, 8 rows; lane hold mode      327.3        108.8       212.8     +20.5 / +7.3
trial-port-buffers   trial-grid, port-side root buffers removed,     309.6        115.7       192.2     +55.2 / +10.9
                     the tree builder's retune
trial-phy-region     trial-port-buffers, phy_clk registers in an     (stopped)                          -68.3 / n.a.
                     inclusive region north-east
trial-sram-sibling   trial-grid, port buffers removed, SRAM buffers  281.1        100.1       193.1     +36.3 / +11.1
                     beside the leaf's parent
trial-retune         trial-sram-sibling and the retune               296.1        106.0       190.1     +43.2 / +9.4
trial-wide-straps    trial-sram-sibling, M5 straps 0.312 um          n.a.         n.a.        n.a.      +43.0 / +10.2
trial-sram-leaf      trial-sram-sibling, SRAM buffers beside the     277.6        64.9        187.1     +42.8 / +10.6
                     leaf, on its input
trial-root-at-mux    trial-sram-leaf, roots beside their muxes       274.9        62.8        166.2     +51.0 / +9.2
trial-single-stages  route-third's placement, tree buffers that      277.2        62.9        162.2     +28.6 / +11.5
                     drive a single buffer removed
===================  ==============================================  ===========  ==========  ========  ===================

In ``trial-phy-region`` the tree stage already gave phy_clk a latency of 247
to 281 ps with 135 ps slews and -68.3 ps of setup at SS, so the run was
stopped before routing. The region packed the 2,175 registers and left their
logic outside. The tree builder's retune made core_clk worse in both trials
that used it. Feeding the SRAM buffers from the leaf's parent kept the macros
one buffer early (181 ps against 215 ps for the flops), which was 100 ps of
skew. On the leaf's own input they are clocked with the flops, and hold
repair fixed their inputs with fewer hold buffers in all (14,446 against
16,478). ``trial-wide-straps`` ran power and IR only: 1.58% on VDD and 1.44%
on VSS, 141.0 mW.

Third routed run
----------------

``route-third`` is ``make gds views`` from synthesis on commit 2caf32c, which
carries the grid of ``trial-wide-straps`` and the clocks of
``trial-root-at-mux``. The flow's own report on extracted parasitics:

=========  ======  ==============  =========
mode       corner  setup WNS (ps)  hold (ps)
=========  ======  ==============  =========
func       SS      +60.8           +30.6
func       FF      +210.6          +10.6
shift      SS      +4830.6         +30.6
shift      FF      +4889.2         +10.6
lane_hold  SS      +60.8           +30.6
lane_hold  FF      +210.6          +10.6
=========  ======  ==============  =========

Global routing found no overflow (the tightest gcell at 105% of what detailed
routing can fill), the router ended with 0 markers and the wire length is
1,059,775 um. The placed design has 89,832 cells.

The project checks (``make checks``) on this layout:

==========================  ============================================  ========
check                       figure                                        result
==========================  ============================================  ========
Gray buses                  251.8 ps worst datapath, 41.1 ps skew          pass
core_clk tree               281.1 ps insertion, 61.9 ps skew at SS         pass
phy_clk tree                180.3 ps insertion at SS, 120.5 ps at FF       fail
lane clock trees            97.5 ps insertion, 22.3 ps skew at SS          pass
lane hold from the pin      +85.9 ps at SS, +21.5 ps at FF                 pass
SLVT share                  6.3%                                          pass
utilization and outline     52.4% at floorplan, 55.4% final                pass
scan shift                  16 chains, 160 bits each                      pass
reset outputs               no unknown control output                     pass
==========================  ============================================  ========

The phy_clk tree has the same four levels after its mux as before, and the
tree builder put the root beside the mux by itself this time, so the move
gained nothing here. Its register group spans 120 um by 100 um between the
result macros and the PHY pins. The miss stands in ``signoff/pending`` with
these attempts (port buffers, region, root at the mux).

After the whole sign-off run, ``trial-single-stages`` took the placement of
``route-third`` and removed the 14 tree buffers whose driver fed nothing
else, among them the phy_clk stage under the root. The phy_clk insertion fell
to 162.2 ps, still above 150 ps, and the setup slack at SS fell from +60.8 to
+28.6 ps (core_clk) and to +36.3 ps on phy_clk, whose ``cmd_`` inputs are
timed from the pin and lose what the tree no longer delays. The flow does not
carry this change, so that it stays the one that was signed off.
