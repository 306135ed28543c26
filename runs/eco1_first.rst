ECO 1, first run: command pairs on release 1.0's routed database
================================================================

ECO 1 (``eco/eco1``) changes what the engine does with two WR, RD or REF in
one ``phy_clk`` cycle (specification, section "Pairing and
resynchronization"). The layout run ``eco1-first`` applies it to
``route-sixth``, release 1.0's final database, rebuilt by make from the
released sources. The same commit rebuilt release 1.0 unchanged: its sign-off
run on this machine gave the same figures as ``signoff-sixth`` (setup +69.1
ps, hold +2.3 ps, 141.31 mW, record 16 of 16).

Changed cones
-------------

Synthesis of the patched RTL gave 68,063 cells against the release's 67,699.
The two netlists differ almost everywhere in structure: a cone hash of every
register input, with buffers skipped and sizes ignored, differed at 15,375 of
18,409 registers, so the structure of a new netlist cannot tell which
registers changed. The equivalence tool can. Compared register by register,
the first round reported 52 compare points that differ and none undecided,
and listed 38 or 39 of them (the order varies between runs); copying their
cones and comparing again listed the rest, and the third round proved the
released netlist with all 52 cones copied equal to the patched netlist.

===============================  ===========================================
changed register inputs          52: 16 kind bits of the descriptor FIFO's
                                 entries, and 36 router registers (resync,
                                 event_resync, descriptors_dropped, the
                                 queues' heads, tails, counts and filled
                                 flags)
cells of their cones             350 (121 inverters, 4 buffers, 225 gates)
boundary nets                    100 (register outputs and ports)
released gates left dead         151 in the synthesized netlist
===============================  ===========================================

The write queue entries' cones did not change: a pair descriptor is never
a write, so the push enable is the same function.

Goals
-----

The goals of ``signoff/icefall_ndp_eco1.toml`` come from these sizes.
Release 1.0 grew from 67,699 synthesized cells to 85,708 in its routed
database (a factor of 1.266, for repair, hold buffers and the trees), and the
ECO may grow its cones alike: at most 444 cells added (350 x 1.266) and 192
removed (151 x 1.266, since the database's cones also hold repair buffers).
No released cell may be resized or moved, because the stage locks and holds
them. Nets routed again: at most 1,202, twice the 601 nets of the copied and
dead cells and the boundary, for neighbours whose wires detailed routing
moves.

The stage
---------

``flow/eco_functional.tcl`` on ``route-sixth``'s ``final.odb``:

* The release database was extracted as sign-off extracts it (see below) and
  timed: func setup +69.1 ps at SS, hold +9.3 ps at FF; shift hold +2.8 ps at
  FF.
* 350 cells were created and connected, the 52 register inputs moved to
  them, and the sweep removed 160 released cells (150 synthesized gates and
  10 repair buffers) that drove only the old cones. Every other cell was
  locked; legalisation moved the new cells by 7.8 um at most. 523 nets were
  routed again, with 0 router markers.
* On the extracted copy, two endpoints were under the 10 ps setup margin:
  ``u_burst_router.write_count[4]`` at -18.7 ps, from the descriptor FIFO's
  read pointer through the copied read multiplexer, the pair decode and the
  queue clear (17 gates of synthesis size). With every released cell held,
  sizing alone changed nothing, and buffering added 65 buffers and reached
  +69.1 ps. The log does not show which loads the buffers split; we did not
  trace them.
* 25 endpoints were under the 5 ps hold margin, all shift-mode paths at FF
  on the configuration and status mirrors' copies, which release 1.0 had
  left at +2.3 ps in sign-off. Each got one buffer before its pin. 169 nets
  were routed again, with 0 markers.

In all, 440 cells were added and 160 removed, and the stage listed 638 nets
as routed again. The project checks passed on the ECO's database: Gray
buses 298.6 ps and 63.7 ps (the descriptor FIFO's read pointer now drives
both multiplexers, up from 282.2 ps), clock trees, outline, scan shift
through the 16 chains of unchanged length (no flop was added), four-state
reset outputs and lane hold (+24.8 ps at FF).

Timing before and after, the stage's own timing (sign-off's extraction):

==============  ==========  ==========
scene           before      after
==============  ==========  ==========
func SS setup   +69.1       +69.1
func SS hold    +29.7       +29.7
func FF setup   +243.0      +243.0
func FF hold    +9.3        +9.3
shift SS hold   +29.7       +29.7
shift FF hold   +2.8        +5.1
==============  ==========  ==========

The flow against sign-off
-------------------------

In 1.0 the flow read the thin shift-mode hold paths 5.8 ps above sign-off.
The cause was the extraction: the router's own extractor put 7% more
capacitance on the nets and made the ``phy_clk`` tree faster than sign-off's
extraction with the same rules did. Derates, uncertainty, clock pessimism
and the reading of one SPEF for both corners were all equal on both sides.
``runs/release_timing.rst`` has the evidence. The ECO stages now extract
with sign-off's extractor and read each scene's parasitics on their own,
which brings the worst hold paths of both modes at FF within 0.5 ps of
sign-off (+2.78 against +2.31 ps). The rest of the gap is the output slew of
the ``phy_clk`` mux cell, which we could not remove; the 5 ps margin holds
it.

Sign-off
--------

``make signoff RUN=eco1-first SIGNOFF_RUN=signoff-eco1-first
RECORD=--record`` on commit fb6d05a from a clean checkout rebuilt both
releases and ran both configurations side by side, 7 cores each, in about 50
minutes after 20 minutes of layout. Both gave SIGNOFF PASS: release 1.0's
(``signoff-seventh``, 28 passed) with the figures of ``signoff-sixth``, and
ECO 1's (``signoff-eco1-first``, 29 passed) with these lines among them::

    PASS  frozen       7 of 7 items passed
    PASS  goals        8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS icefall_ndp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ==========  ============
figure                              1.0         1.1 (ECO 1)
==================================  ==========  ============
func setup at SS                    +69.1 ps    +69.2 ps
func hold at FF                     +9.3 ps     +9.3 ps
shift hold at FF                    +2.3 ps     +4.6 ps
shift hold at SS                    +29.7 ps    +29.7 ps
placed cells                        85,708      85,988
wire length                         881,577 um  885,263 um
power at TT                         141.31 mW   141.34 mW
cells added, removed, resized,      n/a         440, 160, 0,
moved; nets routed again                        0; 826
==================================  ==========  ============

The stage's own timing agreed with sign-off's on the worst hold paths of
both modes at FF: func +9.3 against +9.30 ps, shift +5.1 against +4.64 ps
(0.5 ps, the mux slew above). The first ECO sign-off run
(``signoff-eco1-trial``, on the router's extraction) had read shift hold at
+2.4 ps there.

The release run of the ECO configuration on the same build (``signoff run signoff/icefall_ndp_eco1.toml --release``, own ``--out``, 14 cores, 39 minutes), ``signoff-eco1-release``, gave SIGNOFF PASS with the release bars: 30 passed, its record check 16 of 16 against ``runs/signoff.csv``.

What failed on the way
----------------------

* The first sweep kept the handles of locked cells that it then removed,
  and the stage stopped when it unlocked them; it now keeps names.
* A pass that removed every net without pins would also have taken nets
  that the release already left unconnected; it now removes only the nets
  of the swept cells.
* With the release's extraction the stage saw no hold endpoint under 5 ps
  and read the copied path at -38.5 ps, where sign-off's extraction reads
  -18.7 ps; the repair then added 89 buffers.
* The first ECO sign-off run (on the bench before its review cases) failed
  only on its record check, since ``runs/signoff.csv`` had no row for the
  configuration yet.

Not run: an ECO that adds a flop. The stage stops if the patched netlist has
a register that the release lacks, since it has no way yet to put one on a
scan chain in leaf order.
