Icefall-NDP releases
====================

Release 1.6 serves the 1.2 GHz part: release 1.5's function with three
faults of the sequencer repaired in the RTL, laid out again from synthesis
with spare cells as from release 1.4. Release 1.5, release 1.4's base layers
with review rows S3 and S9 fixed in metal and vias, is built by ``make
signoff`` at commit 87c82fe, release 1.4 at commit e6eaf84 and release 1.3,
the same function as release 1.4 without spare cells, at commit 37641a0.
Release 1.2 serves the 1.0 GHz part. All have the same outline, pins and pin
order.

Release 1.6
-----------

Release 1.6 was built by ``make signoff RUN=release16
SIGNOFF_RUN=signoff-release16 RECORD=--record``: on commit 8312425 from a
clean checkout with an empty build folder (the flow from synthesis to GDS,
the hand-off views, the project checks and the whole sign-off run), then on
commit 34a2567 in the same build folder, which added bench sections and
documents and reused the unchanged layout stages.

What changed
~~~~~~~~~~~~

* Review row S17: no MAC weight read meets a weight write. At 32 lanes a
  MACO read, or a MACD's first word, in the bank of an LDW's last row waits
  out that row's write cycle (the MACD's burst is dropped and counted, which
  stream reads 8 CK apart never cause). At 24 lanes an LDW takes its first
  burst only when the MAC has no word left that reads weights.
* Review row S18: the result buffer has two store registers, and a STORE
  issues while fewer than two stores are owed, so a STORE between
  one-burst MACDs no longer holds the next MACD past its burst.
* Review row S19: a start of the half whose instruction burst is being
  collected or written waits for the write, then takes effect or is refused
  if the half is bad. A start that comes while one waits is refused.
* The fixes of S3 and S9, made in metal in release 1.5, are in the RTL.
* The interface gives stream reads 8 CK (5 ns) apart, DDR4's tCCD_L for the
  stream window's one bank, with the room that other instructions between
  two stream instructions need, instead of 2.5 ns. It closes the gaps of
  resets, count 0, the program counter, LDW bytes, register bits, starts,
  the first stream burst and reads closer than 4 CK.
* The bench's throughput check holds 2.0 core cycles a burst, the
  requirements' figure, instead of 2.1.

What the host and the chip integration see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host that keeps the interface's stream spacing gets every burst and the
documented sums in every order of instructions. A start sent right after an
instruction write of the same half runs the new program. The outline, pins,
pin order and constraints are release 1.5's; the layout, the LEF abstract's
obstructions and the timing models are new.

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run ``signoff-release16`` with ``signoff/icefall_ndp.toml``
gave SIGNOFF PASS (28 passed) in both modes at SS, TT and FF, with the goals
of the configuration. The release run on the same build,
``signoff-r16-release``, gave SIGNOFF PASS with the release bars: 29 passed, its record check 16
of 16 against ``runs/signoff.csv``. Every project check passed on
``release16``, ``make check_faults`` failed each of its fault cases as
expected, and ``make bench_variants`` passed at 24 and 32 lanes and both
core clocks (``runs/release16.rst``).

Figures of 1.6
~~~~~~~~~~~~~~

=======================================  ====================  ====================  ====================
figure                                   limit or goal         release 1.5           release 1.6
=======================================  ====================  ====================  ====================
``core_clk`` period                      833 ps (goal)         833 ps                833 ps
func setup, worst of SS, TT and FF       0 ps                  +50.8 ps at SS        +35.5 ps at SS
func hold                                0 ps                  +8.3 ps at FF         +7.5 ps at FF
shift hold at FF                         0 ps, 5 ps margin     +5.1 ps               +6.2 ps
``res_valid`` at the port, SS and FF     0 ps                  +143.3, +129.6 ps     +87.0, +151.9 ps
``core_clk`` insertion and skew, SS      350 ps, 80 ps         302.1 ps, 69.2 ps     313.4 ps, 72.2 ps
``phy_clk`` insertion and skew, SS       150 ps, 80 ps         143.1 ps, 36.3 ps     143.8 ps, 36.8 ps
lane clocks insertion and skew, SS       350 ps, 80 ps         93.7 ps, 17.6 ps      93.2 ps, 17.4 ps
lane input hold from the pin             0 ps                  +17.5 ps at FF        +19.9 ps at FF
Gray pointer datapath and bit skew       600 ps, 100 ps        252.1 ps, 64.7 ps     288.0 ps, 98.5 ps
burst-to-result latency                  16 ns                 9.15 ns               9.15 ns
MACO throughput at 32 lanes              2.0 cycles a burst    2.000                 2.000
power on the workload, TT                110 mW (goal)         94.6 mW               94.9 mW
placed cells                             80,000 (goal)         75,658                75,731
spare cells used                         none                  8 gates               none
hold cells                               5,500 (goal)          4,834                 5,190
static IR drop, VDD and VSS              2% each               0.89%, 0.88%          0.88%, 0.88%
SLVT share                               25%                   13.7%                 12.2%
wire length                              none                  874,392 um            880,372 um
coverage of the RTL                      90%                   99.5%, 99.0%          99.7%, 99.3%
mutants caught                           85% and 70%           28 of 30, 19 of 20    28 of 30, 19 of 20
=======================================  ====================  ====================  ====================

What is open in 1.6
~~~~~~~~~~~~~~~~~~~

* The Gray bit skew of DRAM lane 3 (98.5 ps against 100 ps) has no bound by
  construction yet (``runs/gray_skew.rst``).
* The stream-burst rule is conservative where instructions wait for an open
  burst, and the bench checks it at its tightest spacing.
* A lane reset that cuts a burst on some lanes may count an unpaired marker,
  as the interface states; no bench run has produced one.
* The other items of the README's list of open items.

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds the views of release 1.6 from ``release16``'s routed
database in ``build/icefall_ndp/views``: GDS, database, LEF abstract, timing
models at SS and FF (each in a session of its own), netlist, SPEF, the SDC
of both modes and the pin order.

Release 1.5
-----------

Release 1.5 is release 1.4's routed database with two fixes made in metal
and vias alone, on release 1.4's spare cells. It was built by ``make signoff
RUN=release15 SIGNOFF_RUN=signoff-release15 RECORD=--record`` on commit
87c82fe from a clean checkout with an empty build folder, which rebuilt
release 1.4 from its own sources, held its routed DEF to the committed
fingerprint of the released one, and made the patch on it.

What changed
~~~~~~~~~~~~

* Review row S3: a result burst that a core reset meets between its two
  ``phy_clk`` cycles now finishes from its entry, both cycles valid with the
  read's data; before, ``res_valid`` went 11 then 00 and no counter showed
  the read. Eight spare gates (``eco/s3``).
* Review row S9: the core's reset synchronizer asserts on ``core_clk``, so
  no core register samples an asynchronously falling reset and no macro
  write can be corrupted by a late sampler. The core takes a core reset at
  the third ``core_clk`` edge, 1.67 to 3.38 ns after the pin (release 1.4:
  the first edge), and only while ``core_clk`` runs; the phy and lane
  synchronizers are unchanged. The synchronizer's two flops are rewired; no
  cell is added (``eco/s9``).
* The testbench runs ``core_clk`` at exactly 833 ps and has cases for both
  fixes, which fail on release 1.4's RTL. ``make check_reset_controls`` fails
  on a sampler of an asynchronously asserting reset that reaches a macro's
  controls or kept state within a cycle; it names 97 on release 1.4.

What the host and the chip integration see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host sees a cut burst no more: every result read around a core reset is
answered in full or counted late (interface contract, section "Resets"). A
core reset acts two core cycles later, and a read launched up to 2.08 ns
after ``core_rst_n`` falls is answered (1.25 ns in release 1.4). The pins,
pin order, outline, LEF abstract and constraints are release 1.4's, and the
timing models are written again from release 1.5's database. ``core_rst_n``
now ends at a flop's data pin, under the same one-cycle bound, and stays an
asynchronous input.

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run ``signoff-release15`` with release 1.5's own
configuration (``signoff/icefall_ndp_r15.toml``: its design description on
the patched copy of the sources, ``files.synth`` the patched RTL synthesized
again, and ``[frozen]`` against release 1.4's routed DEF) gave SIGNOFF PASS
(29 passed) with the goals of release 1.4. ``[frozen]`` found no cell
added, removed, resized or moved and 30 nets rerouted; ``equiv`` proved the
routed netlist equal to the patched RTL's synthesis, and ``rtl`` compared it
with the patched RTL. The release run on the same build,
``signoff-r15-release``, gave SIGNOFF PASS with the release bars
(30 passed, record 16 of 16). Every project check passed on
``release15`` and ``make r15_check_faults`` failed each of its 15 fault
cases as expected (``runs/release15.rst``).

Figures of 1.5
~~~~~~~~~~~~~~

=======================================  ====================  ====================  ====================
figure                                   limit or goal         release 1.4           release 1.5
=======================================  ====================  ====================  ====================
``core_clk`` period                      833 ps (goal)         833 ps                833 ps
func setup, worst of SS, TT and FF       0 ps                  +50.8 ps at SS        +50.8 ps at SS
func hold                                0 ps                  +8.3 ps at FF         +8.3 ps at FF
shift hold at FF                         0 ps, 5 ps margin     +5.4 ps               +5.1 ps
``res_valid`` at the port, SS and FF     0 ps                  +143.6, +129.3 ps     +143.3, +129.6 ps
``core_clk`` insertion and skew, SS      350 ps, 80 ps         302.1 ps, 69.2 ps     302.1 ps, 69.2 ps
``phy_clk`` insertion and skew, SS       150 ps, 80 ps         142.8 ps, 36.0 ps     143.1 ps, 36.3 ps
lane clocks insertion and skew, SS       350 ps, 80 ps         93.7 ps, 17.6 ps      93.7 ps, 17.6 ps
lane input hold from the pin             0 ps                  +17.5 ps at FF        +17.5 ps at FF
Gray pointer datapath and bit skew       600 ps, 100 ps        252.1 ps, 64.7 ps     252.1 ps, 64.7 ps
burst-to-result latency                  16 ns                 9.17 ns (834 ps)      9.15 ns (833 ps)
power on the workload, TT                110 mW (goal)         94.6 mW               94.6 mW
placed cells                             80,000 (goal)         75,658                75,658
spare cells used                         none                  none                  8 gates
hold cells                               5,500 (goal)          4,834                 4,834
static IR drop, VDD and VSS              2% each               0.89%, 0.88%          0.89%, 0.88%
SLVT share                               25%                   13.7%                 13.7%
wire length                              none                  874,248 um            874,392 um
coverage of the RTL                      90%                   99.5%, 99.0%          99.5%, 99.0%
mutants caught                           85% and 70%           28 of 30, 19 of 20    28 of 30, 19 of 20
=======================================  ====================  ====================  ====================

The latency script ran release 1.4 with the bench's 834 ps and release 1.5
at 833 ps; the lane phases are spread over one core period in both.

What is open in 1.5
~~~~~~~~~~~~~~~~~~~

* The stage's hold repair with spare delay cells ran and placed nothing, so
  it is untested on a real miss; no spare flop was needed, so a stitched
  core spare's delay cell is untested too.
* The Gray bit skew of DRAM lanes 4 to 6 (61.0 to 64.7 ps, limit 100 ps)
  comes from extra hold delay cells on one bit; the bound by construction
  (``runs/gray_skew.rst``) is for the next layout, since no cell moves in a
  metal fix.
* The items of release 1.4 that this release does not change: the pair
  window (``tb/pending``), mutants 17, 13 and 105, G7, the ``cmd_`` hold
  cells, P2, the functional ECO stage without new flops, CI's equivalence
  from the resets, the rtl check's random-cycle compare points, the DRC
  window sampling, the typical-only SRAM views, the repeated burst
  collectors, the router's stream word registers 97.8 um from some spare
  kinds and ``core_clk`` skew under 80 ps by placement alone.

Hand-off views
~~~~~~~~~~~~~~

``make r15_views`` builds the views of release 1.5 from ``release15``'s
routed database in ``build/icefall_ndp_r15/views``: GDS, database, LEF
abstract, timing models at SS and FF (each in a session of its own),
netlist, SPEF, the SDC of both modes and the pin order. The netlist keeps the
used spares under their ``spare_*`` names.

Release 1.4
-----------

Release 1.4 lays out release 1.3's function again with spare cells in the
base layers, so that a logic fix found after the masks are made changes
metal and vias only. It was built by ``make signoff RUN=spare-final
SIGNOFF_RUN=signoff-spare-final RECORD=--record`` on commit e6eaf84 from a
clean checkout with an empty build folder. The RTL, the constraints, the
period (833 ps) and the function are release 1.3's; the outline, die, pins,
pin order (``doc/pin_order.csv`` unchanged), macro places, clock gating and
hold repair too.

What changed
~~~~~~~~~~~~

* 1,924 spare cells of 19 kinds in 69 groups, with 276 tie cells that hold
  their inputs low (specification, section "Spare cells"): a group beside
  every 20 um of the return path and result read, the command decoder, the
  sequencer, the mirrors, the result buffer's store and the burst router
  with the descriptor FIFO, and a 30 um grid elsewhere, out of the macro
  channels and the rows under the PHY pins. Their counts come from ECO 1
  and the fix of review row S3 synthesized on the spare kinds alone (``make
  spare_patches``); the router cluster holds ECO 1's whole cones.
* The spare flops are out of the scan chains and the clock trees, so the 16
  chains, the trees and their figures are those of the design without
  spares. A patch that uses one joins it to a named leaf (specification,
  section "Spare cells", "How they are held").
* ``make check_spares`` holds counts, ties, distance bounds and places on
  the routed design; ``make table_spares`` maps S3's patch and ECO 1 onto
  the routed spares (``doc/tables/spares.rst``).
* The M5 straps in the core are every 5.4 um, as over the SRAMs: the worst
  IR drop falls from 1.87% (VSS) to 0.89% (VDD), both rails now even.
* The reset output bench checks every domain's reset and control nets, and
  ``make check_faults`` runs it with one reset held (review row S10).

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run ``signoff-spare-final`` gave SIGNOFF PASS (28
passed), with the goals of the sign-off configuration: ``core_clk`` at
0.833 ns, power at most 110 mW (94.6 mW) and placed cells at most 80,000
(75,658). The release run on the same build (``--release``, own ``--out``),
``signoff-spare-release``, gave SIGNOFF PASS with the release bars: 29
passed, goals 6 of 6, its record check 16 of 16 against
``runs/signoff.csv``. Every project check passed on ``spare-final``,
``check_spares`` and the hold cell count among them (4,834 against the goal
of 5,500), and ``make check_faults`` failed each of its 11 fault cases as
expected. No sign-off check reports a spare, so the sign-off configuration
lists none.

Figures of 1.4
~~~~~~~~~~~~~~

=======================================  ====================  ====================  ====================
figure                                   limit or goal         release 1.3           release 1.4
=======================================  ====================  ====================  ====================
``core_clk`` period                      833 ps (goal)         833 ps                833 ps
func setup, worst of SS, TT and FF       0 ps                  +31.8 ps at SS        +50.8 ps at SS
func hold                                0 ps                  +6.9 ps at FF         +8.3 ps at FF
shift hold at FF                         0 ps, 5 ps margin     +4.5 ps               +5.4 ps (+5.8 in the ECO stage)
``core_clk`` insertion and skew, SS      350 ps, 80 ps         322.3 ps, 75.9 ps     302.1 ps, 69.2 ps
``phy_clk`` insertion and skew, SS       150 ps, 80 ps         143.5 ps, 37.2 ps     142.8 ps, 36.0 ps
lane clocks insertion and skew, SS       350 ps, 80 ps         92.9 ps, 17.4 ps      93.7 ps, 17.6 ps
lane input hold from the pin             0 ps                  +17.0 ps at FF        +17.5 ps at FF
Gray pointer datapath and bit skew       600 ps, 100 ps        246.2 ps, 31.2 ps     252.1 ps, 64.7 ps
burst-to-result latency                  16 ns                 9.17 ns               9.17 ns
power on the workload, TT                110 mW (goal)         94.6 mW               94.6 mW
placed cells                             80,000 (goal)         74,096                75,658
spare cells and holders                  none                  none                  1,924 and 276
hold cells                               5,500 (goal)          5,056                 4,834
static IR drop, VDD and VSS              2% each               1.35%, 1.87%          0.89%, 0.88%
SLVT share                               25%                   13.2%                 13.7%
coverage of the RTL                      90%                   99.5%, 99.0%          99.5%, 99.0%
mutants caught                           85% and 70%           28 of 30, 19 of 20    28 of 30, 19 of 20
=======================================  ====================  ====================  ====================

What is open in 1.4
~~~~~~~~~~~~~~~~~~~

* Review row S3 is not fixed: its patch (``eco/s3``) is mapped onto the
  spares, 12.7 um at the most, and the next fix applies it in metal.
* Review row S9: a result macro write can be corrupted when a register that
  samples the asserting core reset resolves later than its slack (214 ps at
  the least); the fix, every macro control behind a synchronized reset, is
  planned and not made, and the rate is not known.
* The burst router's stream word registers in the south channels have some
  spare kinds only within 97.8 um (bound 130 um); a core spare flop stitched
  into a chain link of another leaf needs a spare delay cell on that link.
* The items of release 1.3 that this release does not change: the pair
  window and the 834 ps bench period (``tb/pending``), mutants 17, 13 and
  105, G7, the ``cmd_`` hold cells, P2, the functional ECO stage without new
  flops, CI's equivalence from the resets, the rtl check's random-cycle
  compare points, the DRC window sampling, the typical-only SRAM views and
  the repeated burst collectors.

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds the views of release 1.4 from ``spare-final``'s routed
database in ``build/icefall_ndp/views``: GDS, database, LEF abstract, timing
models at SS and FF, netlist, SPEF, the SDC of both modes and the pin order.
The netlist and database carry the spares under their ``spare_*`` names
(integration notes, section "Spare cells").

Release 1.3
-----------

Release 1.3 is the speed grade of release 1.2's function: ``core_clk`` at
1.2 GHz (833 ps) for the faster part, with ``phy_clk`` and the lane clocks at
the DDR4 interface's 800 MHz as before. Release 1.2 serves the 1.0 GHz part
and is rebuilt by ``make signoff`` at commit f02ac51. Release 1.3 was built
by ``make signoff RUN=grade-final SIGNOFF_RUN=signoff-grade-final
RECORD=--record`` on commit bc1abfb from a clean checkout with an empty
build folder. It keeps release 1.2's outline, die, pins, pin order, macro
places, clock gating and hold repair.

What changed
~~~~~~~~~~~~

* ``constraints/func.sdc`` sets ``core_clk`` at 833 ps, and the design
  description gives it a period of 0.833 ns, so the locked testbench runs at
  the grade. The reset pins' bound is one core cycle (833 ps); the crossing
  bounds keep 1000 ps with their reasons counted at 833 ps (specification,
  section "Speed grade").
* Synthesis at the new period builds the accumulate adder with a carry
  network in place of the ripple chain, and sizes the other failing classes
  (run record "Speed grade baseline"). No pipeline stage is added, so every
  count in core cycles, the burst rate and the model are unchanged.
* The result macros' controls and their gates' enables take the core reset
  through registers, and no result read is taken at the first edge in reset
  (review rows G3, S4). ``make check_reset_controls`` holds all 16 macros.
* The specification, the interface document and the integration notes give
  every time that rests on core cycles in core cycles and at 833 ps. Two
  figures of release 1.2's contract are corrected on the way: the
  paired-as-usual bound of a command pair and the second-REF window of its
  recovery rule (review rows S7, S8).
* The latency sweep and the reset output bench take the core period from
  the design description.

The plan was reviewed before the layout, and rows S1 to S8 of the review
table give each finding with its fix and the run that answers it.

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run ``signoff-grade-final`` gave SIGNOFF PASS (28
passed), with the goals of the sign-off configuration: ``core_clk`` at
0.833 ns, power at most 110 mW (94.6 mW) and placed cells at most 80,000
(74,096). The release run on the same build (``--release``, own ``--out``),
``signoff-grade-release``, gave SIGNOFF PASS with the release bars: 29 passed, its record check 16 of 16 against ``runs/signoff.csv``. Every project check passed on
``grade-final``, the hold cell count among them (5,056 against the goal of
5,500) and the new ``check_reset_controls``. ``tb/pending`` holds three
rows: mutant 17, the pair window at the grade and the testbench's 834 ps
core period.

Figures of 1.3
~~~~~~~~~~~~~~

=======================================  ====================  ====================  ====================
figure                                   limit or goal         release 1.2           release 1.3
=======================================  ====================  ====================  ====================
``core_clk`` period                      833 ps (1.3 goal)     1000 ps               833 ps
func setup, worst of SS, TT and FF       0 ps                  +42.9 ps at SS        +31.8 ps at SS
func hold                                0 ps                  +6.5 ps at FF         +6.9 ps at FF
shift hold at FF                         0 ps, 5 ps margin     +4.9 ps               +4.5 ps (+5.1 in the ECO stage)
``core_clk`` insertion and skew, SS      350 ps, 80 ps         313.2 ps, 67.7 ps     322.3 ps, 75.9 ps
``phy_clk`` insertion and skew, SS       150 ps, 80 ps         141.3 ps, 34.2 ps     143.5 ps, 37.2 ps
lane clocks insertion and skew, SS       350 ps, 80 ps         94.9 ps, 16.8 ps      92.9 ps, 17.4 ps
lane input hold from the pin             0 ps                  +11.5 ps at FF        +17.0 ps at FF
Gray pointer datapath and bit skew       600 ps, 100 ps        311.0 ps, 82.9 ps     246.2 ps, 31.2 ps
burst-to-result latency                  16 ns                 10.99 ns              9.17 ns
power on the workload, TT                110 mW (goal)         91.7 mW               94.6 mW
placed cells                             80,000 (goal)         71,913                74,096
hold cells                               5,500 (goal)          5,472                 5,056
static IR drop, worst rail               2%                    1.67% (VDD)           1.87% (VSS)
SLVT share                               25%                   5.4%                  13.2%
coverage of the RTL                      90%                   99.5%, 99.0%          99.5%, 99.0%
mutants caught                           85% and 70%           28 of 30, 19 of 20    28 of 30, 19 of 20
=======================================  ====================  ====================  ====================

The latency is the latency script's worst over 25 lane phases, which the
testbench runs at a core period of 834 ps (``tb/pending``).

What is open in 1.3
~~~~~~~~~~~~~~~~~~~

* A result burst cut in half by a core reset seen between its two cycles
  (review row S3), older than the grade.
* The pair window at the grade and the testbench's 834 ps period
  (``tb/pending``); mutant 17, and mutants 13 and 105 as before.
* Thinner margins than release 1.2: ``core_clk`` skew 75.9 of 80 ps at SS,
  5,056 of 5,500 hold cells.
* The RTL equivalence proof of CI starts from the resets (``tools/README.rst``).
* The other items of release 1.2 that the grade does not change: G7, the
  ``cmd_`` hold cells, P2, the functional ECO stage without new flops, the
  rtl check's random-cycle compare points, the DRC window sampling, the
  typical-only SRAM views and the repeated burst collectors.

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds the views of release 1.3 from ``grade-final``'s routed
database in ``build/icefall_ndp/views``: GDS, database, LEF abstract, timing
models at SS and FF (each written in a session of its own), netlist, SPEF,
the SDC of both modes at 833 ps and the pin order, which is unchanged.

Release 1.2
-----------

Release 1.2 is release 1.1's function in a new layout, built by ``make
signoff RUN=gates-final SIGNOFF_RUN=signoff-gates-final RECORD=--record`` on
commit 158b315 from a clean checkout with an empty build folder. It keeps
release 1.0's outline, die, pins, pin order, constraints, locked limits and
macro places, and takes back the power and area that the first layout spent
without need.

What changed
~~~~~~~~~~~~

* ECO 1's patch is folded into ``rtl/``, ``model/`` and ``tb/``, and the
  testbench is locked from this release on. Releases 1.0 and 1.1 are rebuilt
  by ``make signoff`` at commit 1250857.
* Each SRAM macro is clocked through a clock gate on ``ce``, sized in the
  layout to ICGx8DC, and hung by the tree builder level with the registers
  that feed the macro.
* The return FIFO entries and the aligner queue entries load through RTL
  clock gates opened by their write conditions, and synthesis infers gates
  for the ``core_clk`` banks of 16 to 64 bits. The test enables are on
  ``scan_en``. The ``phy_clk``, lane and mirror banks stay ungated
  (specification, section "Clock gating").
* Hold repair uses the kit's delay cells, to margins of 5, 10 and 5 ps at
  the tree, global route and routed ECO stages, and the route and ECO stages
  time with sign-off's extraction (section "Hold repair").
* The route stage repairs the slews of the ``scan_en`` tree, which the
  constant ``scan_en`` had hidden from the flow's timer.
* The equivalence check is two proofs, the RTL against the synthesized
  netlist and that against the placed one.

The plan was reviewed before the layout, and rows G1 to G10 of the review
table give each finding with its fix and the run that answers it. The
baseline record (``runs/power_baseline.rst``) measured release 1.1 and
derives the margins and goals, and ``runs/gating_first.rst`` and
``runs/gates_final.rst`` record the trials and the signed-off run.

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run ``signoff-gates-final`` gave SIGNOFF PASS (28 passed),
with the goals of the sign-off configuration: power at most 110 mW (91.7 mW),
placed cells at most 80,000 (71,913), and the outline. The release run on the
same build (``--release``, own ``--out``), ``signoff-gates-release``, gave
SIGNOFF PASS with the release bars: 29 passed, its record check 16 of 16
against ``runs/signoff.csv``. Every project check passed on ``gates-final``,
the hold cell count among them (5,472 against the goal of 5,500).
``tb/pending`` holds one row, mutant 17, which the locked testbench cannot
show.

Figures of 1.2
~~~~~~~~~~~~~~

=======================================  ====================  ====================  ====================
figure                                   limit or goal         release 1.1           release 1.2
=======================================  ====================  ====================  ====================
func setup, worst of SS, TT and FF       0 ps                  +69.2 ps at SS        +42.9 ps at SS
func hold                                0 ps                  +9.3 ps at FF         +6.5 ps at FF
shift hold at FF                         0 ps, 5 ps margin     +4.6 ps               +4.9 ps (+5.3 in the ECO stage)
``core_clk`` insertion and skew, SS      350 ps, 80 ps         272.4 ps, 58.7 ps     313.2 ps, 67.7 ps
``phy_clk`` insertion and skew, SS       150 ps, 80 ps         142.5 ps, 36.7 ps     141.3 ps, 34.2 ps
lane clocks insertion and skew, SS       350 ps, 80 ps         95.6 ps, 17.1 ps      94.9 ps, 16.8 ps
lane input hold from the pin             0 ps                  +24.5 ps at FF        +11.5 ps at FF
Gray pointer datapath and bit skew       600 ps, 100 ps        294.5 ps, 63.8 ps     311.0 ps, 82.9 ps
power on the workload, TT                110 mW (goal)         141.3 mW              91.7 mW
placed cells                             80,000 (goal)         85,988                71,913
hold cells                               5,500 (goal)          9,243                 5,472
static IR drop, VDD                      2%                    1.59%                 1.67%
SLVT share                               25%                   7.1%                  5.4%
coverage of the RTL                      90%                   99.5%, 99.0%          99.5%, 99.0%
mutants caught                           85% and 70%           29 of 30, 19 of 20    28 of 30, 19 of 20
=======================================  ====================  ====================  ====================

The macro power rests on the typical-only SRAM views, whose clock energy does
not depend on ``ce_in``, so the saving of the macro gates is an estimate on
those views.

What is open in 1.2
~~~~~~~~~~~~~~~~~~~

* An asserting core reset reaches the result macros' controls, and the
  macro gates' enables, without a register (review row G3), as it reached
  the macro pins in release 1.1.
* Mutant 17 survives (``tb/pending``); mutants 13 and 105 as before.
* Behind its gate a macro's read data holds the last word, so the
  testbench no longer shows a reader that takes it after its valid cycle
  (review row G7).
* The other items of release 1.1 below that the layout does not change:
  the command pair outcome for a running LDW or MACD (P2), the functional ECO
  stage without new flops, the rtl check's random-cycle compare points, the
  DRC window sampling, the typical-only SRAM views and the repeated burst
  collectors. The ``cmd_`` inputs take about six hold cells each in place
  of nine.

Hand-off views
~~~~~~~~~~~~~~

``make views`` at commit f02ac51 builds the views of release 1.2 from
``gates-final``'s routed database in ``build/icefall_ndp/views``: GDS, database, LEF abstract, timing
models at SS and FF, netlist, SPEF, the SDC of both modes and the pin order.

Release 1.1
-----------

Release 1.1 is release 1.0's routed database with ECO 1, built by ``make
signoff RUN=eco1-first SIGNOFF_RUN=signoff-eco1-first RECORD=--record`` on
commit fb6d05a from a clean checkout with an empty build folder. The same
run rebuilt release 1.0 unchanged and signed both off.

What changed
~~~~~~~~~~~~

When both command slots of one ``phy_clk`` cycle carry a WR, RD or REF,
which DDR4 timing forbids, release 1.0 decoded slot 0 and dropped slot 1's
descriptor without a count, and every burst after it was paired with the
wrong command until one found no descriptor. In release 1.1 the decoder
pushes one pair descriptor for such a cycle, and the router resynchronizes on
it, counts it as two dropped descriptors, and drops and counts every burst
until the next REF with both fronts idle. No burst is paired with a command
other than its own. The specification (section "Pairing and
resynchronization") and the interface contract ("Two commands in one cycle")
give the outcome for every pair, the window in which earlier bursts may be
lost, the pair after each reset, and how the host recovers. The change was
reviewed, and the review's rows P0 to P9 stand in the review table, each with
its test.

The RTL change is a few lines of logic in the decoder, the router and the
package (``eco/eco1/eco1.patch``, with the model and the bench). Synthesis of
the patched RTL changed 52 register inputs, whose cones hold 350 cells; the
equivalence tool found them and proved the cones' copy equal to the patched
netlist. The ECO stage copied them onto the routed database with every other
cell locked, removed the 160 cells left dead, repaired the copied cones
(65 buffers for one path at -18.7 ps) and raised the 25 shift-mode hold paths
under 5 ps at FF with one buffer each (sign-off: +2.3 ps in 1.0, +4.6 ps in
1.1). The ECO's stages now time with sign-off's extraction, which brought
their worst hold paths within 0.5 ps of sign-off (``runs/release_timing.rst``).

What it contains
~~~~~~~~~~~~~~~~

* The hand-off views of ``make eco1_views`` in
  ``build/icefall_ndp_eco1/views``, the same set as release 1.0's (GDS,
  routed database, LEF abstract, Liberty at SS and FF, routed netlist, SPEF,
  SDC of both modes, pin order). The ports, pins and outline are 1.0's, so
  the pin order is unchanged; the timing models are written from the ECO's
  database, each corner in a session of its own. The target was added after
  the sign-off commit, and its views come from the signed-off database.
* ECO 1 itself (``eco/eco1``): the patch of the RTL, model and bench, its
  make rules, and the configuration ``signoff/icefall_ndp_eco1.toml``.
* The specification and interface contract with the outcome of a command
  pair, the review table's rows P0 to P9, and the integration notes' tables
  from ``eco1-first`` and ``signoff-eco1-first``.

Frozen figures and goals
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/icefall_ndp_eco1.toml`` starts from release 1.0's routed database
and keeps ports, pins, pin order, outline, placement and the clock trees. Its
only exceptions are the 160 removed cells. The goals come from the
synthesized size of the changed cones (run record ``runs/eco1_first.rst``).

=================  ======  ========
figure             goal    1.1
=================  ======  ========
cells added        444     440
cells removed      192     160
cells resized      0       0
cells moved        0       0
nets routed again  1,202   826
=================  ======  ========

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

=========================  ===================================================  ==============
run                        what ran                                             result
=========================  ===================================================  ==============
``route-sixth``            release 1.0 rebuilt, synthesis to GDS                0 router
                                                                                markers
``eco1-first``             ECO 1: patched synthesis, cone search, the cones on  0 router
                           the routed database, repair, routing, GDS            markers
project checks             ``make checks eco1_checks`` on both databases        all PASS
``signoff-seventh``        ``signoff run signoff/icefall_ndp.toml -j 7          SIGNOFF PASS,
                           --record``                                           28 passed
``signoff-eco1-first``     ``signoff run signoff/icefall_ndp_eco1.toml -j 7     SIGNOFF PASS,
                           --record``, beside the one above                     29 passed
``signoff-eco1-release``   ``signoff run signoff/icefall_ndp_eco1.toml          SIGNOFF PASS,
                           --release`` on the same build (own ``--out``, 14     30 passed
                           cores, 39 min)
=========================  ===================================================  ==============

``signoff/pending`` is empty.

Figures of 1.1
~~~~~~~~~~~~~~

Each figure is from ``signoff-eco1-first`` or from the project checks on
``eco1-first``, as named. The checks read the ECO stage's parasitics, from
sign-off's extractor.

=======================================  ====================  ========================================
figure                                   limit                 release 1.1
=======================================  ====================  ========================================
func setup, worst of SS, TT and FF       0 ps                  +69.2 ps at SS
func hold                                0 ps                  +9.3 ps at FF
shift setup and hold                     0 ps                  +4834.8 ps at SS, +4.6 ps hold at FF
``core_clk`` insertion and skew, SS      350 ps, 80 ps         272.4 ps, 58.7 ps (checks)
``phy_clk`` insertion and skew, SS       150 ps, 80 ps         142.5 ps, 36.7 ps (checks)
lane clocks insertion and skew, SS       350 ps, 80 ps         95.6 ps, 17.1 ps (checks)
lane input hold from the pin             0 ps                  +24.5 ps at FF (checks)
Gray pointer datapath and bit skew       600 ps, 100 ps        294.5 ps, 63.8 ps (checks)
burst throughput at 32 lanes             2.1 cycles a burst    2.000 (bench)
static IR drop                           2% per rail           VDD 1.59%, VSS 1.48%
power on the workload, TT                reported              141.3 mW, of it 109.6 mW in the SRAMs
kit DRC deck                             no rule beyond a      none, in 137 of 682 windows (91,398
                                         stock block's         markers in the 17 stock rules)
placed cells                             104,000 at most       85,988
wire length                              reported              885,263 um
coverage of the patched RTL              90%                   99.5% of lines, 99.0% of branches
mutants caught, patched RTL              85% and 70%           29 of 30, 19 of 20
=======================================  ====================  ========================================

What is open in 1.1
~~~~~~~~~~~~~~~~~~~

Release 1.0's open items stand, except the command pair, which 1.1 mends,
and the thin shift-mode hold, now +4.6 ps. Added by the ECO:

* A running LDW or MACD that loses stream bursts to a pair waits for them;
  the host resets the core and runs the program again. Flagging the loss in
  hardware would be a further logic change (review row P2).
* The outcome assumes DDR4 timing around the pair: a REF in the next cycle
  would end the resynchronization before the pair's bursts arrive (row P7).
* The ECO stage adds no flop and stops if the patched netlist needs one; a
  step that puts new flops on their domain's chain in leaf order is not
  written yet.
* The ECO stage reads the worst hold paths 0.5 ps above sign-off, from the
  output slew of the ``phy_clk`` mux cell. The release's own stages still
  use the router's extraction.
* The burst-to-result latency table comes from the RTL of 1.0; the ECO does
  not touch that path.

Release 1.0
-----------

Release 1.0 is the routed block of commit 9731252, built by ``make signoff
RUN=route-sixth SIGNOFF_RUN=signoff-sixth RECORD=--record`` from a clean
checkout with an empty build folder, on 8 threads. The later commits change
documents, run records and the hold buffer count script, none of which the
build reads.

What it contains
~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~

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
