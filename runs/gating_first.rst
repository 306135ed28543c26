Release 1.2, first runs: clock gates, delay cells and the new margins
=====================================================================

These runs lay out release 1.1's function again with the clock gating and
hold repair of the specification (sections "Clock gating" and "Hold
repair"), on the same outline, pins, pin order, constraints and macro
places. Each idea was judged at the tree stage before routing. The layout
runs are named ``gates-tree-first`` to ``gates-route-second``, and their
figures come from the stage reports and the project's scripts named below.

Synthesis
---------

With the RTL gates and the inferred ones, synthesis gave 58,404 cells
against release 1.1's 68,063: 27,196 logic cells (33,437 in release 1.0's
netlist), 12,967 buffers and inverters (16,021), and the same 18,241 flops.
Synthesis inferred 28 gates over 1,601 bits and left 208 bits with late or
untimed enables and 44 in small sets. A first trial without the RTL gates
inferred 31 gates and left 2,584 bits with late or untimed enables, among
them the return FIFO entries and the aligner queues, whose enables lie on
crossing exception paths. That is why those two are gated in the RTL.

The first RTL wrote each gated entry of the return FIFO and the aligner
queues as an element of the old array in a process of its own. Sign-off's
RTL check then stopped: its reader took the array for a memory with four
write clocks (``$mem_v2``) and rejected it. Each entry is now a register of
its own scope, read back through the array.

Tree stage trials
-----------------

Figures at the tree stage, on placement parasitics, at SS by the clock tree
check's definition (derates counted, macro pins included). Release 1.1's
tree stage read 323.4 ps of insertion and 88.7 ps of skew there.

==================  ==========================================  =====================  ==========  =======
run                 macro gate hung by                          ``core_clk`` (ps)      hold cells  cells
==================  ==========================================  =====================  ==========  =======
gates-tree-first    the flow, on the nearest ungated flop leaf  376.4 / 119.3, FAIL    4,614       71,087
                    (tree skew bound 50 ps, hold margin 15 ps)
gates-tree-second   the flow, on the nearest leaf of flops or   345.1 / 170.7, FAIL    3,939       69,830
                    gates (35 ps, 5 ps)
gates-tree-third    the tree builder (35 ps, 5 ps)              319.9 / 75.3, PASS     2,674       68,359
==================  ==========================================  =====================  ==========  =======

In ``gates-tree-first`` only 102 ungated leaf buffers were left on the core
tree, since most core registers sit behind gates now, and the weight macros
of bank 0 hung 84 and 89 um from theirs: the long branch took
``u_weight_buffer.g_bank[0].g_part[0]`` to 376.4 ps. The free flops spread
from 301 to 344 ps under the 50 ps bound, so the bound went down to 35 ps.
Hanging the gates on leaves that drive other gates (``gates-tree-second``)
was worse: the tree builder puts the register gates high in the tree to
balance the branches behind them, so those leaves are early, and one macro
was clocked at 174.5 ps. Left to the tree builder, the macro gates came out
level with their registers, as the register gates do.

Routed runs
-----------

``gates-route-first`` routed ``gates-tree-third``'s tree stage on the RTL with
the entry registers of their own. ``gates-route-second`` repaired slews at
the route stage with 15% in hand, and ``gates-route-third`` also lifted the
case analysis on ``scan_en`` for that repair (below). Placement and trees are
the same in all three.

============================  ==================  ==================  ==================
item                          gates-route-first   gates-route-second  gates-route-third
============================  ==================  ==================  ==================
func setup, SS (ECO stage)    +43.4 ps            +59.5 ps            +57.3 ps
func hold, FF (ECO stage)     +7.1 ps             +7.0 ps             +7.0 ps
shift hold, FF (ECO stage)    +5.2 ps             +5.5 ps             +5.9 ps
endpoints under 5 ps for ECO  5                   2                   5
router markers                0                   0                   0
hold cells                    4,708               4,713
cells (no macros, taps)       71,337              71,353
============================  ==================  ==================  ==================

A partial sign-off run on ``gates-route-first`` (``signoff-gates-trial``:
power, slack, clocks, electrical and placement) passed slack, clocks, power
(92.07 mW) and placement, and failed electrical: ten pins at SS on one net,
an INVx1 driving nine loads, read 353.8 ps against the 320 ps limit. The
slew margin of ``gates-route-second`` did not reach it, and the whole
sign-off run on that layout (``signoff-gates-second``) failed the same ten
pins at 378.4 ps, and the record check, whose figures are release 1.0's
until a run records new ones. Its other 27 checks passed: setup +59.4 ps
at SS, hold +5.0 ps, power 92.11 mW against the goal of 110, 71,353 placed
cells against 80,000, IR drop 1.49%.

The net is part of the ``scan_en`` tree, fifteen levels of inverters from the
port to the scan flops and the clock gates' test enables. ``scan_en`` is
constant in every mode, so the flow's timer gives these nets no slew and
repair passes them over, while sign-off's slew check reads them anyway. The
route stage now lifts the case analysis on ``scan_en`` for its slew repair.
On ``gates-route-third`` that repair found six slew misses and sign-off's
electrical check passed 13 of 13.

Two more things surfaced on the way to the signed-off run. CI's floorplan
check found 30 DRAM lane pins one M5 track (48 nm) off the committed pin
order: release 1.0's core is 5,556 sites, 300.024 um, which its log printed
as 300.02, and the fixed core of 300.02 um made the die 4 nm narrower. With
300.024 um the pins are where the pin order has them. The whole sign-off run
on that floorplan then failed ten pins of the ``test_mode`` tree at 377 ps,
for the same reason as the ``scan_en`` tree, and the route stage now lifts
the case analysis on both test pins. ``runs/gates_final.rst`` records the
signed-off run.

Macro clocks
------------

``make macro_clocks`` on ``gates-route-second``, against the same script on
release 1.1's database (late arrival, func, ps; a negative difference is a
macro clocked before the median of the registers that feed it):

=======================  ===================  ===================
macros                   release 1.1, SS, FF  release 1.2, SS, FF
=======================  ===================  ===================
instruction (2)          -12.9 to -10.2,      -4.3 to -3.5,
                         -0.1 to +2.7         +5.9 to +6.6
operand (2)              -16.5 to -13.0,      -17.0 to -10.6,
                         -7.4 to -5.6         -13.6 to -10.2
result (4)               -14.7 to -8.7,       -13.4 to -6.5,
                         -2.1 to +5.7         -10.7 to -5.8
weight (8)               -17.4 to -0.2,       -19.9 to -4.0,
                         -14.0 to +7.8        -20.6 to -8.6
=======================  ===================  ===================

No macro comes more than 6.6 ps after its registers, inside the bound of
15 ps. The tree as a whole is later than release 1.1's (304 against 272 ps
of insertion), so the macro clocks are 25 to 35 ps later in absolute terms.
The worst setup slack at the gate enables at SS is 203.4 ps for the macro
gates, 205.3 ps for the inferred ones, 266.4 ps for release 1.0's four and
502.7 ps for the entry gates.

What was not checked
--------------------

The tree stage figures are placement estimates, which read release 1.1's
tree 51 ps later than its routed one. The trials were judged on one draw of
the placer each.
