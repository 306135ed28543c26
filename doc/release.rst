Icefall-NDP release 1.0
=======================

Release 1.0 is the routed block of commit 9731252, built by ``make signoff
RUN=route-sixth SIGNOFF_RUN=signoff-sixth RECORD=--record`` from a clean
checkout with an empty build folder, on 8 threads. The later commits change
documents, run records and the hold buffer count script, none of which the
build reads.

What it contains
----------------

* The hand-off views of ``make views`` in ``build/icefall_ndp/views``: GDS,
  routed database, LEF abstract, Liberty models of the functional mode at SS
  and FF (each written in a session of its own corner), routed netlist,
  SPEF, the SDC of ``func`` and ``shift``, and the pin order. The
  integration notes' section Hand-off views says what each file holds and
  leaves out; the SRAM cells in the GDS are empty, and every arc through a
  macro rests on the typical-only SRAM views.
* The pin order for the PHY owners, ``doc/pin_order.csv``, which CI holds
  the placed pins to.
* The specification, the interface contract, the integration notes with
  their generated tables (Gray buses, clock insertion at SS and FF, latency,
  power and IR drop), and the review table.
* The RTL frozen from commit f6deef3, with one change after the freeze (the
  clock mux wrapper's AND-OR cell, for the failing clock-tree check; see the
  specification, section RTL freeze).

How it was signed off
---------------------

==========================  ====================================================  ==============
run                         what ran                                              result
==========================  ====================================================  ==============
``route-sixth``             synthesis to GDS, with the routed ECO stage           0 router
                                                                                  markers
project checks              ``make checks`` on ``route-sixth``                    all PASS
``signoff-sixth``           ``signoff run signoff/icefall_ndp.toml -j 8           SIGNOFF PASS,
                            --record``                                            28 passed
``signoff-release``         ``signoff run signoff/icefall_ndp.toml --release``    SIGNOFF PASS,
                            on the same build (own ``--out``, 4 cores, 97 min)    29 passed
``drc-seed2``, ``-seed3``   ``signoff run ... --only drc --seed 2`` and ``3`` on  drc PASS in
                            the release GDS (own ``--out`` each, 4 cores)         both
==========================  ====================================================  ==============

``signoff/pending`` is empty: no item is open at sign-off.

Figures
-------

Each figure is from ``signoff-sixth`` or from the project checks on
``route-sixth``, as named. SS is 0.63 V and 100 C, FF 0.77 V and 0 C, TT
0.70 V and 25 C.

=======================================  ====================  ========================================
figure                                   limit                 release 1.0
=======================================  ====================  ========================================
func setup, worst of SS, TT and FF       0 ps                  +69.1 ps at SS (signoff-sixth)
func hold                                0 ps                  +9.3 ps at FF (signoff-sixth)
shift setup and hold                     0 ps                  +4834.8 ps at SS, +2.3 ps hold at FF
                                                               (signoff-sixth)
``core_clk`` insertion and skew, SS      350 ps, 80 ps         268.9 ps, 58.1 ps (checks)
``phy_clk`` insertion and skew, SS       150 ps, 80 ps         141.7 ps, 35.8 ps (checks)
lane clocks insertion and skew, SS       350 ps, 80 ps         94.6 ps, 17.2 ps (checks)
lane input hold from the pin             0 ps                  +24.8 ps at FF (checks)
Gray pointer datapath and bit skew       600 ps, 100 ps        282.2 ps, 63.7 ps (checks)
burst-to-result latency                  16 ns                 10.988 ns at lane phase 20 ps, 25 phases
                                                               (latency script, route-sixth tables)
burst throughput at 32 lanes             2.1 cycles a burst    2.000 (bench, signoff-sixth)
static IR drop                           2% per rail           VDD 1.59%, VSS 1.48% (signoff-sixth)
power on the workload, TT                reported              141.3 mW, of it 109.6 mW in the SRAMs
kit DRC deck                             no rule beyond a      none, in 137 of 682 windows
                                         stock block's         (signoff-sixth), and in the 137
                                                               windows of ``--seed 2`` and ``3`` each
placed cells                             about 52,000          85,708, of them 9,218 hold buffers
                                         estimated, 104,000    (``runs/sizing.rst`` gives the reasons
                                         at most               for the count)
SLVT share                               25% of cells          7.1% (checks)
outline                                  66,561 um2, 1.4:1     304.34 x 218.70 um = 66,560 um2, 1.392:1
coverage of the RTL                      90%                   99.5% of lines, 99.0% of branches
mutants caught                           85% and 70%           29 of 30, 19 of 20
=======================================  ====================  ========================================

What is open
------------

None of these blocks sign-off; each is listed with its best figure and
cause.

* **Shift-mode hold at FF is thin**: +2.3 ps on the configuration mirror's
  copy, where both ends run on ``scan_clk`` through different clock muxes
  and trees. The flow's timing read +8.1 ps on the same path; the routed
  ECO's 8 ps margin came from the 2.7 ps difference seen in signoff-fifth.
  A larger margin, or a margin for the shift mode alone, would give room.
* **The ``cmd_`` inputs pass nine hold buffers each**: the specification's
  minimum input delay is 0 ps from the pin, and the capture registers are
  clocked 70 to 100 ps after it at FF. They still meet setup with room
  (``cmd_addr[3]`` is the worst register path at TT and FF, +244 ps and
  +307 ps), so this costs cells, not timing.
* **The rtl check is not a full proof**: 832 of 57,613 compare points, among
  them the SEC-DED syndromes of the DRAM front, rest on 20,000 random
  cycles.
* **The DRC deck samples windows**: each draw runs 137 of the die's 682
  windows; three draws ran on this GDS (91,194, 92,281 and 87,804 markers,
  all in the 17 rules that stock blocks break too). How far the draws
  overlap was not measured, and the windows that no draw took were not
  run.
* **SRAM views are typical-only**: paths through the macros, their power and
  the IR drop are estimates.
* **Two mutants survive** (13 and 105, ``runs/mutants.rst``), each with its
  reason: they change behaviour only under stimulus that the interface does
  not allow.
* **Two read slots in one ``phy_clk`` cycle**: the command decoder decodes
  slot 0 and drops slot 1's descriptor without a count. DDR4 forbids reads
  1 CK apart; the interface does not give the outcome and no test covers
  it.
* **The instruction and configuration burst collectors repeat each other's
  logic.** The RTL is frozen, so sharing one module waits for a reason.
