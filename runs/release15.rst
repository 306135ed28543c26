Release 1.5: S3 and S9 in metal on release 1.4's spares
========================================================

Release 1.5 is release 1.4's routed database with two fixes made in metal and
vias alone: review row S3 (a result burst cut by a core reset) and review row
S9 (a result macro write corrupted by a late sampler of the asserting core
reset). The stage is ``make r15_route`` (``eco/release15.mk``,
``flow/eco_spares.tcl``); ``make signoff`` runs it after rebuilding release
1.4 from its own sources. The figures below come from layout run
``release15`` and sign-off run ``signoff-release15`` on commit 87c82fe,
from a clean checkout with an empty build folder, against release 1.4's
``spare-final`` and ``signoff-spare-final`` (commit e6eaf84).

The start
---------

Release 1.4 is built by the flow's own targets in the same run. Its routed
DEF matched the committed fingerprint of ``spare-final``'s (931,410
components with master, status, place and orientation, fill included), both
on the first rebuild of this work and in the clean run, so the flow still
reproduces the released layout exactly. A copy with one inverter moved by
one site stops the stage (``make r15_check_faults``).

The patch
---------

S9 is the core reset synchronizer asserting on ``core_clk``. In the database
it is three pin moves on the two flops that were already there
(``eco/s9/netlist_edit.tcl``): the first stage's D leaves its tie cell for
``net7975`` (the OR of ``core_rst_n`` and ``test_mode`` that drove both
clears), and both clears move to the tie net of their set pins. No cell is
added, and the tie cell that fed D is left without a load.

S3 was found by the patch search of ``make r15_patch``: the patched RTL
synthesized on the spare kinds, the points that differ from release 1.4's
synthesized netlist after S9's edit (``res_valid[0]`` and ``res_valid[1]``,
proved in round 1), and the fewest new cells, proved equal to the patched
netlist in round 0. Its eight cells read two nets that timing repair had
replaced in the layout (``_043444_`` and ``_041099_``, inverters of nets
that it kept), and ``scripts/spare_edits.py`` reads them from the routed
inverters that carry the same values. A first stage run stopped on those
nets, which led to that step. A second stopped because the database refuses
to connect a dont_touch cell, so the stage lifts dont_touch from a spare and
its holder net for the edit and sets it again.

Each new cell took the nearest free spare of its kind to the cells on its
nets:

=========================  ====================  =================
spare                      kind                  from its nets (um)
=========================  ====================  =================
``spare_return_3_nor2_1``  NOR2                  0.49
``spare_command_1_aoi22_0``  AOI22               4.01
``spare_return_7_nor2_0``  NOR2                  4.12
``spare_command_1_nand2_0``  NAND2               4.86
``spare_return_3_ao21_0``  AO21                  5.92
``spare_return_3_inv1_0``  INV                   8.14
``spare_command_1_inv1_0``  INV                  9.02
``spare_return_3_ao22_0``  AO22                  9.52
=========================  ====================  =================

Eight of 1,924 spares are used, in three groups (return 3 and 7, command
1). No spare flop is used, so the scan chains and the clock
trees are release 1.4's. The stage routed 28 nets again: the eight new
outputs, the nets the spares now read, the six holder nets that lost loads,
the S9 nets (``net7975``, the two tie nets) and the two register inputs'
old nets. The router moved two more neighbours (``_028939_`` and
``_040107_``), and no clock or supply net (``scripts/def_wire_diff.py``).
After the patch no endpoint was newly under 0 ps of setup or 5 ps of hold,
so no spare delay cell was needed, and the router left no marker.

Against release 1.4
-------------------

================================  ============  ===========
figure                            release 1.4   release 1.5
================================  ============  ===========
verdict                           PASS          PASS
func setup at SS (ps)             50.77         50.77
func hold at FF (ps)              8.32          8.32
shift setup at SS (ps)            4,822         4,822
shift hold at FF (ps)             5.37          5.14
core_clk mean arrival at SS (ps)  268.74        268.75
phy_clk mean arrival at SS (ps)   125.06        125.25
largest clock latency (ps)        370.22        370.24
clock skew (ps)                   66.68         66.96
port skew (ps)                    47.50         47.75
power (mW)                        94.60         94.60
leakage (mW)                      2.25          2.25
IR drop, worst rail (%)           0.89          0.89
wire length (um)                  874,248       874,392
vias                              786,901       786,981
placed cells                      75,658        75,658
router violations                 0             0
DRC violations                    0             0
frozen: cells added               not reported  0
frozen: cells removed             not reported  0
frozen: cells resized             not reported  0
frozen: cells moved               not reported  0
frozen: nets rerouted             not reported  30
================================  ============  ===========

Both columns are sign-off runs on the same build folder: release 1.5's is
``signoff-release15``; release 1.4's is ``signoff-r14-rebuilt``, the run of
release 1.4's own configuration on its rebuilt routed database, which gave
SIGNOFF PASS (29 passed, record 16 of 16 against release 1.4's row of
``runs/signoff.csv``). ``frozen`` is not part of release 1.4's
configuration, so its figures are not reported there.

The ``res_valid`` launch at the port (``make port_slack``, sign-off's
extraction): setup +143.3 ps at SS and hold +129.6 ps at FF
(release 1.4: +143.6 and +129.3 ps). At the launch registers' data pins,
which the patch rewired: setup +430.3 ps at SS and +730.0 ps at FF, hold
+127.9 ps at SS and +58.0 ps at FF (release 1.4: +459.3, +739.5, +137.2 and
+60.3 ps). The patch costs 29 ps of setup where 430 ps are left.

Project checks on release 1.5 (``make r15_checks``): the Gray buses (252.1 ps datapath,
64.7 ps skew at the worst, as in release 1.4), the clock trees
(``core_clk`` 302.1 ps insertion and 69.2 ps skew at SS, ``phy_clk`` 143.1
and 36.3 ps against 142.8 and 36.0, the lane clocks 93.7 and 17.6 ps), the
outline (SLVT 13.7%), the scan shift through all 16 chains, the reset output
bench on the patched RTL, lane hold (+17.5 ps), the hold cells (4,834 of
5,500), the reset check (no sampler of an asynchronously asserting reset
besides 42 synchronizer first stages; 97 on release 1.4's netlist), the
spares (eight named by the map, the rest held) and the wire difference (30
nets, no clock net) all passed. ``make r15_check_faults`` failed each of its
15 fault cases as expected: the 11 of release 1.4, the reset check on
release 1.4's netlist naming S9's samplers, the start with one cell moved,
a clock net moved and a used spare missing from the map.

``phy_clk``'s insertion moved by 0.3 ps and its skew by 0.3 ps with no
clock net rerouted: the new wires beside its nets change their coupling.

Runs
----

A trial sign-off on the first stage result, with the bench of release 1.4
in the patched copy, passed 29 checks, ``frozen`` (no cell added, removed,
resized or moved; 30 nets rerouted), ``equiv``, ``rtl``, ``crossings`` and
``gatesim`` among them, and failed only ``record``, since
``runs/signoff.csv`` had no row for release 1.5's configuration yet. The
first clean ``make signoff`` (commit ae9e36e) then failed ``size``,
``equiv`` and ``gatesim``: the target did not synthesize the patched RTL,
which the trial's build folder had from an earlier step, so sign-off found
no ``files.synth``. Commit 87c82fe adds that step. A first clean run on it
passed the flow and every project check, and stopped during its sign-off
run when the machine was replaced; it left no figures. The run above is the
clean run on 87c82fe that followed, on the new machine and from an empty
build folder.

The release 1.4 column of the table comes from ``signoff run
signoff/icefall_ndp.toml`` (own ``--out``) on the same build folder:
release 1.4's routed database that this run rebuilt and found equal to the
released one by the fingerprint, with its GDS and views made by ``make gds
views``. The report of ``signoff-spare-final`` itself was on the replaced
machine.

Sign-off excerpts
-----------------

``signoff-release15`` (``make signoff``, ``build/signoff/icefall_ndp_r15.log``)::

   PASS  equiv        6 of 6 items passed, 352 s
   PASS  frozen       4 of 4 items passed, 379 s
   PASS  gatesim      24 of 24 items passed, 479 s
   PASS  rtl          7 of 7 items passed, 654 s
   PASS  slack        39 of 39 items passed, 796 s
   PASS  clocks       64 of 64 items passed, 2246 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS icefall_ndp_r15: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff-r15-release`` (``signoff run signoff/icefall_ndp_r15.toml
--release -j 6 --out build/signoff_release`` on the same build)::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS icefall_ndp_r15: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff-r14-rebuilt`` (``signoff run signoff/icefall_ndp.toml -j 8 --out
build/signoff_r14`` on the same build)::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS icefall_ndp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was run and what was not
-----------------------------

The whole sign-off run with release 1.5's configuration (its own design
description on the patched copy of the sources, ``[frozen]`` against release
1.4's routed DEF with ``base_layers``, ``pins``, ``pin_order`` and
``outline``), the release run (``--release``, own ``--out``), the project
checks and their fault cases (``make r15_check_faults``) ran on the clean
build. The bench's new cases were seen failing on release 1.4's RTL and
passing on the patched RTL (``eco/s3/README.rst``, ``eco/s9/README.rst``).
No spare flop, delay cell or buffer was needed, so the stage's hold repair
with spare delay cells ran but placed nothing; it is untested on a real
miss. The rate of a late resolution in release 1.4 (S9) was never measured;
release 1.5 removes the samplers rather than bounding the rate.
