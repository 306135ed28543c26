Speed grade baseline: release 1.2 at 833 ps
===========================================

Release 1.2's routed database (``gates-final``, commit 158b315) was timed
with ``core_clk`` at 833 ps and everything else as signed off: sign-off's
own SS and FF parasitics of that database, 5% OCV, 30 ps setup uncertainty,
both corners. ``scripts/grade_timing.tcl`` writes every functional endpoint
at or under 50 ps and the worst path of each bounded crossing class. At the
signed period of 1000 ps the same script reads +42.97 ps at SS, against
sign-off's +42.9 ps, so it times as sign-off does.

.. code-block:: sh

   . scripts/timing_env.sh
   INPUT_DB=<release build>/route/final.odb \
   SPEF_SS=<sign-off run>/parasitics/SS.spef SPEF_FF=<sign-off run>/parasitics/FF.spef \
   SDC_FUNC=<copy of constraints/ with core_clk at 833 ps>/func.sdc \
   SLACK_LIMIT_PS=50 OUTPUT_DIR=build/grade_base $LAYOUT scripts/grade_timing.tcl
   python3 scripts/grade_classes.py build/grade_base/setup.tsv 50

Failing classes
---------------

At 833 ps 1,382 endpoints fail at SS, 1,801 are under 50 ps, and none is
under 50 ps at FF. The table is the output of ``scripts/grade_classes.py``
(depth counts the cells on the worst path, data runs from the launching
clock pin to the endpoint). Clock gate enables are a class of their own,
timed at the gate's clock pin.

=======  ========================  ===========  =======  ==========  =====  =========  =================================================================================
scene    class                     under limit  failing  worst (ps)  depth  data (ps)  worst endpoint
=======  ========================  ===========  =======  ==========  =====  =========  =================================================================================
func_ss  accumulate adder          1042         878      -124.03     33     815.0      ``u_mac_array.accumulator[25][29]/D``
func_ss  weight read to multiply   448          351      -117.37     16     646.9      ``u_mac_array.product_high[17][10]/D``
func_ss  sequencer counters        9            5        -84.66      22     781.5      ``u_sequencer.elapsed[31]/D``
func_ss  core reset fan-out        71           61       -74.78      22     760.1      ``u_host_front.front_idle/D``
func_ss  lane pointers to aligner  62           60       -69.05      15     723.0      ``u_dram_front.front_idle/D``
func_ss  ECC flags to counters     16           7        -62.75      20     722.5      ``u_status_counters.counter[3][14]/D``
func_ss  clock gate enables        57           12       -49.58      19     636.3      ``u_host_front.u_lane_aligner.g_lane[5].g_entry[3].u_entry_gate.u_gate_cell/ENA``
func_ss  multiply, second stage    14           8        -32.76      13     724.7      ``u_mac_array.product[15][15]/D``
func_ss  other                     82           0        0.25        21     693.8      ``u_burst_router.write_queue[11][0]/D``
=======  ========================  ===========  =======  ==========  =====  =========  =================================================================================

The accumulate adder is the path that the grade was expected to break:
synthesis built the 32-bit sums at 1000 ps as a ripple chain of FAx1 cells
with an inverter after each (13 of them on the worst path, then nine levels
of AND-OR logic). The weight read to multiply path starts at the weight
macro's read data, 218 ps after a gated macro clock, and spends the rest in
the 8 x 4 partial products and the bank select of the weight word, whose
select bits fan out to 256 multiplexers. The sequencer's ``elapsed``
counter, the core reset into the front's idle flags and aligner pointers,
the lane pointers into the aligners and the ECC flags into the counters are
plain logic of 13 to 25 cells that synthesis sized for 1000 ps. The gate
enables miss by up to 49.6 ps at the aligner entry gates, whose enables
come from the core reset and the aligner's pointers, and by 10.5 ps at a
weight macro gate (ICGx8DC needs 119 ps of enable setup). The core reset
also reaches the result macros' address pins through the result-read FIFO's
flush (-20.5 ps), the path of review row G3.

What each class needs
---------------------

Every class above is logic that synthesis built for 1000 ps, and none is a
macro or clock arrival that the period cannot move. A synthesis of release
1.2's RTL with ``core_clk`` at 833 ps (trial ``synth-833``) met its own
estimate: its worst path is the weight read to multiply at +2.8 ps, and the
worst accumulate path is +3.3 ps, now through a carry network in place of
the ripple chain. It has 58,781 cells against 58,404. Carried through the
floorplan, placement and the tree stage of the flow unchanged, it met
+8.8 ps at SS and +202 ps at FF on ``core_clk``, with hold at +24.1 ps (SS)
and +7.5 ps (FF). No class needs an RTL change for timing.

Bounds that count core cycles
-----------------------------

The worst path of each bounded class, with its slack under the bound of
release 1.2 (``bounds.tsv``):

==================================  ======  =========  ==========  =================
class                               bound   data, SS   slack, SS   at 833 ps
==================================  ======  =========  ==========  =================
reset pins to the reset_syncs       1000    415.4      +611.3      +444.3 (833 ps)
entries into the core               1000    551.5      +335.3      bound kept
return FIFO entries into phy_clk    1000    650.6      +241.5      bound kept
mirror data into phy_clk            1000    267.2      +617.4      phy_clk only
==================================  ======  =========  ==========  =================

The specification's section "Speed grade" derives each bound again.
