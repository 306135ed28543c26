Fifth and sixth routed runs: the last sign-off misses at their causes
=====================================================================

``signoff-fourth`` failed on two causes (see `route_fourth`_): the spine
nets of the ``phy_clk`` tree carried their buffers' names, which the netlist
readers refuse, and 13 pins behind the clock muxes' ``test_mode`` inverters
had 364 ps of slew at SS against 320 ps.

.. _route_fourth: route_fourth.rst

The test_mode slew
------------------

Traced on ``route-fourth``'s database: synthesis kept the 20
``u_select_inverter`` cells of the clock mux wrappers as drawn (INVx2, one
load each), and so did placement. The repair after the clock tree rebuilt
logic cones (1,445 of them in that stage's log), and took the inverters with
them: in the routed netlist only 10 remained, resized between INVx1 and
INVx4, and one INVx1 (``g_host_lane[2].u_clock_mux.u_select_inverter``)
drove the select pins of five lane muxes and seven other gates. ``test_mode``
is a case-analysis constant in the flow's constraints, so the flow's timer
saw no slew on that net and its repair did not act; sign-off's electrical
check reads slews regardless of the mode's constants.

The floorplan stage now marks each select inverter and its output net
do-not-touch, and stops if it does not find 20. The spine nets are named
``phy_clock_spine_net_N``.

route-fifth and signoff-fifth
-----------------------------

``make signoff RUN=route-fifth SIGNOFF_RUN=signoff-fifth`` on commit 9a0169b
from a clean checkout, 8 threads. The flow took 25 minutes to the GDS. Every
project check passed: ``phy_clk`` 105.9 to 141.7 ps at SS (skew 35.8), 70.7
to 101.3 ps at FF; ``core_clk`` 268.9 ps and 58.1 ps at SS; Gray buses
282.2 ps and 63.7 ps; lane hold +24.8 ps; SLVT 7.1%; scan shift through 16
chains. The flow's report after detailed routing: setup +59.7 ps at SS, hold
+11.1 ps (func) and +2.1 ps (shift) at FF; 0 router markers; 85,689 cells,
9,199 hold buffers (scan links 403, SRAM inputs 3,433).

The netlist readers, electrical (13 of 13) and parasitics passed. One check
failed:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 1269 s
           fail hold/shift/FF: -0.000601 ns (at least 0), u_status_mirror.hold_data[22]$_DFFE_PP_/QN
           to u_status_mirror.destination_data[22]$_DFFE_PP_/D; 4 of 38907 endpoints miss, by 0.000982 ns in all

In shift mode both ends of the status mirror's copy are clocked by
``scan_clk``, through the ``core_clk`` mux and tree at the launch and the
``phy_clk`` mux and tree at the capture, which arrives 70 ps later at FF.
The route stage repairs hold on global routes to a 10 ps margin; detailed
routing took it to +2.1 ps in the flow's own timing and to -0.6 ps in
sign-off's.

The routed ECO stage
--------------------

``flow/eco.tcl`` runs after the route stage, which now saves
``routed.odb`` and ``routed.spef``. It reads both, finds every endpoint whose
hold slack is under the margin in any mode and corner, puts one buffer
before each pin whose setup slack is at least 50 ps, and repeats until none
is left (at most four rounds). Every existing cell is locked while the new
ones are placed; the nets whose pins changed lose their wires and are routed
again; fillers, extraction and the timing report follow.

Trials on ``route-fifth``'s routed database, 4 threads:

===========================================  =========  =========  ==========  =========
trial                                        margin     endpoints  buffers     hold FF
                                                                               (shift)
===========================================  =========  =========  ==========  =========
repair command (``repair_timing -hold``)     8 ps       19         1,008       +12.3
repair command (``repair_timing -hold``)     5 ps       4          843         +10.6
one buffer per endpoint                      5 ps       4          4           +5.3
===========================================  =========  =========  ==========  =========

The repair command chained buffers onto the mirror and return paths far
beyond the endpoints under the margin, so the stage inserts its own. Each
trial routed its nets with 0 markers in about three minutes. The flow runs
the stage with an 8 ps margin, since sign-off read these paths 2.7 ps below
the flow.

route-sixth
-----------

``make signoff RUN=route-sixth SIGNOFF_RUN=signoff-sixth RECORD=--record``
on commit 9731252 from a clean checkout with an empty build folder, 8
threads. Up to the route stage the database equals ``route-fifth``'s (the
same reports, line for line). The ECO stage found 19 endpoints under 8 ps,
all in shift mode at FF on the mirror and return paths, inserted 19 BUFx2,
routed 38 nets again with 0 markers, and raised the worst hold slack from
+2.1 to +8.1 ps. The flow's report after the ECO: setup +59.7 ps at SS,
hold +11.1 ps (func) and +8.1 ps (shift) at FF; 85,708 cells; 9,218 hold
buffers (scan links 403, SRAM inputs 3,433, other functional paths 5,380,
of which 19 from the ECO); 881,577 um of detailed-route wire.

Project checks on route-sixth, all PASS: ``phy_clk`` 105.9 to 141.7 ps at
SS (skew 35.8), 70.7 to 101.3 ps at FF; ``core_clk`` 268.9 ps and 58.1 ps
at SS (182.2 ps and 42.7 ps at FF); lane clocks at most 94.6 ps and 17.2 ps;
Gray buses 282.2 ps and 63.7 ps; lane hold +24.8 ps; SLVT 7.1%; outline
1.392:1 with 52.6% at the floorplan; scan shift through 16 chains; reset
outputs.

signoff-sixth
-------------

The whole sign-off run of ``make signoff`` on ``route-sixth`` (``signoff
run signoff/icefall_ndp.toml -j 8 --record``), 60 minutes on 8 cores:
SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels, faults and
record had nothing to judge. The record check wrote the run's 14 main
figures to ``runs/signoff.csv``. The integration tables in ``doc/tables``
come from this run and ``route-sixth``.

Timing on the extracted layout, worst slack in ps:

======  ======  ========  ======
mode    corner  setup     hold
======  ======  ========  ======
func    SS      +69.1     +29.7
func    TT      +200.4    +20.5
func    FF      +242.8    +9.3
shift   SS      +4834.8   +29.7
shift   TT      +4876.7   +18.5
shift   FF      +4898.5   +2.3
======  ======  ========  ======

The func setup figures count the output ports (``res_data`` at TT and FF).
The worst func setup at SS is a MAC product into its accumulator; the worst
func hold is a burst router register into an operand macro input at FF
(typical-only SRAM view). The worst shift hold is the configuration
mirror's copy at FF (``u_config_mirror.hold_data[56]`` to
``destination_data[56]``), which the flow read at +8.1 ps: sign-off reads
this class of path up to 5.8 ps below the flow.

Excerpts of the printed report:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1344 s
           note: not a full proof: 832 of 57613 compare points rest on 20000 random cycles (...)
   PASS  electrical   13 of 13 items passed, 1517 s
   PASS  slack        39 of 39 items passed, 1526 s
   PASS  power        23 of 23 items passed, 2159 s
   PASS  drc          3 of 3 items passed, 2607 s
           note: the deck ran on 137 of the die's 682 windows; --seed draws others
           note: 91194 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 3115 s
           note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
   PASS  clocks       64 of 64 items passed, 3558 s
   SIGNOFF PASS icefall_ndp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items and figures of the same run, from its ``report.json``:

.. code-block:: text

   drop/VDD  1.5921 % (at most 2), 11.1 mV at sram_clock_buffer_9 (28.242, 157.95)
   drop/VSS  1.4833 % (at most 2), 10.4 mV at u_dram_front.u_lane_aligner.queue_word[3][6]$_DFFE_PP_ (114.669, 23.22)
   total     141.3 mW on the run test=workload, mode func, corner TT
   clock_skew_ns 0.070236, port_skew_ns 0.05084, clock_slew_ps 39.486

The release run and two more DRC draws
--------------------------------------

On the same build, with its own output folder and 4 cores:
``signoff run signoff/icefall_ndp.toml --release`` (``signoff-release``)
took 97 minutes and gave SIGNOFF PASS, 29 passed, with the record check at
16 of 16 items against ``runs/signoff.csv``. ``signoff run ... --only drc
--seed 2`` and ``--seed 3`` (``drc-seed2``, ``drc-seed3``) each ran the
kit's deck on 137 of the die's 682 windows of the release GDS and passed,
with 92,281 and 87,804 markers in the 17 rules that stock blocks break
too, and none in any other rule. How far the three draws overlap was not
measured.
