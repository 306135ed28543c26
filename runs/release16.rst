Release 1.6: the sequencer repairs, laid out again
==================================================

Release 1.6 repairs three faults of the sequencer's function that a host
following the interface document could reach in release 1.5 (review rows
S17 to S19), and folds release 1.5's fixes of S3 and S9 into the sources.
The repairs add registers (a second store register and the start's wait),
which the functional ECO stage does not take and which no metal fix on the
spares could carry without a spare flop for each, so the block is laid out
again from synthesis with the flow of release 1.4 (spares included). The
figures below come from layout run ``release16`` and sign-off run
``signoff-release16`` on commit 34a2567. The flow ran from a clean checkout
with an empty build folder on commit 8312425, and ``make signoff`` on
34a2567 reused its layout stages in the same folder, whose inputs had not
changed.

The faults
----------

* S17, a weight write that meets a MAC read. An LDW retires at the first
  word of its last burst, and its last row is written one cycle after the
  second word. At 32 lanes the MAC reads the weights in the cycle it takes a
  word, so a MACO right after the LDW, or a MACD whose first word came in
  that cycle, read a row of the bank being written, and the weight buffer
  gave the bank to the write. At 24 lanes the MAC reads behind its word
  queue, and an LDW right after a MACD wrote over rows that the MAC had not
  read yet.
* S18, STOREs that lose stream bursts. A STORE waited until the previous
  STORE's token had left the whole MAC pipeline and the store register had
  been written. Between one-burst MACDs that took longer than the interval
  between stream bursts, so the next MACD issued after its burst had come
  and the program hung.
* S19, a start that runs a half still being written. A start of the half
  whose instruction burst was being collected or written took effect at
  once, the writer stopped and marked the half bad, and the sequencer ran
  the new instructions written so far and the old ones after them.

The repairs
-----------

``rtl/sequencer.sv`` holds a MACO read, and refuses a MACD's first word, in
the bank of an LDW's last row during that row's write cycle (32 lanes). At
fewer lanes the MAC array reports whether a queued word still has to read
weights, and an LDW takes its first burst only when none has. A first
version counted lone STORE tokens as well, which dropped an LDW's burst
after two STOREs at 24 lanes; commit ff9b58f counts words only.

``rtl/result_buffer.sv`` has two store registers, loaded in turn and written
to the macros in the same order, and the sequencer counts the stores owed
from a STORE's issue to its macro write. A STORE issues while fewer than two
are owed, and FINISH waits until none is. The token busy term and the single
``store_full`` are gone.

``rtl/instruction_buffer.sv`` tells the sequencer which half it is
collecting or writing. A start of that half waits until the write ends and
then takes effect, or is refused if the write left the half bad; a start
that comes while one waits is refused. The write abort could no longer
happen, so it was removed.

The interface promised stream bursts every 2.5 ns across LDW, MACD and
STORE. The stream window is one DRAM bank, and DDR4 spaces reads of one bank
by tCCD_L, 8 CK (5 ns) at DDR4-3200, so no host can send them closer. The
interface now gives 8 CK, with the room that other instructions between
two stream instructions need. A first wording allowed four other
instructions in 8 CK. The bench's ``stream_rules`` section failed it where a
second STORE, or an LDW of count 0, waits for the open burst (for example
MACD, STORE, STORE, NOP, NOP, MACD at 1.0 ns), so the rule now allows two
and adds a slot for every two more and for every STORE after the second.

Tests
-----

Each new section fails on release 1.5's RTL (``rtl/`` at commit 3b8c744)
and passes on release 1.6's. Seed 1, with the bench assertions of
``tb/icefall_ndp_checks.sv`` bound in (the store-register assertion left
out on release 1.5, which has no second register):

=======================================  =========  =========  =========  =========
section                                  24, 833    24, 1.0    32, 833    32, 1.0
=======================================  =========  =========  =========  =========
``ldw_then_mac``                         pass       pass       176 fails  192 fails
``store_pairs``                          pass       338 fails  354 fails  354 fails
``macd_then_ldw`` at 4 CK                pass       48 fails   pass       pass
``start_after_write``                    pass       3 fails    pass       3 fails
weight meetings seen by the assertion    0          8          11         12
=======================================  =========  =========  =========  =========

The columns are lane count and core clock (ns or ps). The weight meetings
are those of ``macd_then_ldw`` at 4 CK (24 lanes) and of ``ldw_then_mac``
(32 lanes).

The store-register assertion fired only on a broken copy of release 1.6's
result buffer whose ``load_select`` was held at 0 (``store_pairs``, seed 1).
``start_after_write`` shows release 1.5's fault only at 1.0 GHz, so
sign-off's bench, which runs at 833 ps, cannot see it there; ``make
bench_variants`` runs every new section at 24 and 32 lanes and both core
clocks in CI. ``stream_rules`` checks each spacing rule at its tightest case
with random mixes of other instructions; a copy with one case one slot
tighter than the rule failed.

Mutants
-------

The RTL change moved the mutation sites, and the draw took two mutants
that no test can catch (``runs/mutants.rst``, release 1.6). The analysis
catches 27 of 30 and 18 of 20 in control logic.

Layout
------

The flow is release 1.4's, spares included, from synthesis of the repaired
RTL: 59,956 synthesized cells (58,871 for release 1.5's RTL, the second
store register and its gate being most of the difference), 75,731 placed.
The route stage met +35.5 ps of setup at SS on ``core_clk`` and left 0
router markers, and its ECO repaired hold; sign-off read:

================================  ============  ===========
figure                            release 1.5   release 1.6
================================  ============  ===========
verdict                           PASS          PASS
func setup at SS (ps)             50.77         35.47
func hold at FF (ps)              8.32          7.52
shift hold at FF (ps)             5.14          6.21
power (mW)                        94.60         94.87
IR drop, worst rail (%)           0.89          0.88
wire length (um)                  874,392       880,372
placed cells                      75,658        75,731
synthesized cells                 58,871        59,956
hold cells (project count)        4,834         5,190
spares and holders                1,924, 276    1,886, 267
``core_clk`` skew at SS (ps)      69.2          72.2
Gray bit skew, worst (ps)         64.7          98.5
``res_valid`` setup, hold (ps)    143.3, 129.6  87.0, 151.9
================================  ============  ===========

Release 1.5's column is its sign-off record (``runs/signoff.csv``, rows
``icefall_ndp_r15``) and its run record. The worst setup path is now
``u_mac_array.product`` into the accumulators at SS; the weight-read paths
lead at TT and FF. The Gray bit skew of DRAM lane 3's write pointer, 98.5 ps
against 100 ps, is the thin margin of this layout: its cause is the one
recorded for release 1.4 (``runs/gray_skew.rst``), hold delay cells from
the shift repair on one bit, and the bound by construction proposed there
was not part of this release. The ``phy_clk`` trunk reaches its farthest
spine 100.8 um from the root, with 164.2 um of wire (``make phy_trunk``).

Checks
------

Every project check passed on ``release16`` (``make checks``): Gray buses,
clock trees, outline (SLVT 12.2%), scan shift through the 16 chains, the
reset output bench, lane hold (+19.9 ps), hold cells (5,190 of 5,500), the
reset samplers (none besides 42 synchronizer first stages) and the spares
(1,886 in 67 groups). ``make check_faults`` failed each of its 13 fault cases as expected.

The reset check's fault case used release 1.4's netlist, which the build no
longer makes; it now synthesizes the sources with the core synchronizer
asserting asynchronously again, and the check names 99 samplers there.

Two checks changed with the design. Sign-off's rtl check stopped on two
memory cells that the first form of the second store register left after
synthesis (unpacked arrays written on two gated clocks); commit d5fe22c
packs them. The placement report listed the core synchronizer's first stage
as an unconstrained endpoint, since the raw reset now reaches a D pin that
no clock launches; the reset's max-delay bound times it (+744 ps). The
report now counts such an endpoint as constrained and names it, and it
still failed the stage on a copy of the constraints without that bound.

Equivalence in CI
-----------------

CI's proof of the RTL against the synthesized netlist (eqcheck, 6 threads,
900 s) ended INCONCLUSIVE on release 1.6's RTL ("no relation between the
registers was found", 354 registers without a partner). It did the same on
release 1.5's RTL (commit 3b8c744), which no CI had run before, since release
1.5's CI built release 1.4's sources. Holding the reset 8 ticks, mode reset,
mode settled and paired registers did not conclude either. Release 1.4's RTL
proved EQUIVALENT in about three minutes on the same machine, and so did
release 1.6's RTL with only the core synchronizer put back to its
asynchronous assertion, so the synchronous assertion of review row S9 is
what the search does not get past. CI and ``make equivalence`` now run the
proof of the synthesized netlist against the placed one alone; the RTL proof
is listed as open, and sign-off's ``equiv`` and ``rtl`` checks pass.

Runs
----

A trial layout of commit 8b449b1 (run ``trial-release16``, the bench and
limits of that commit) gave SIGNOFF FAIL: ``lock`` (the limits file not yet
copied again), ``rtl`` (the two memory cells above) and ``record``; every
other check passed, and every project check passed on it. The layout of
the final RTL differs from it, since the packed store registers changed the
netlist's names and with them the placement. ``signoff-release16`` is the
whole sign-off of ``make signoff`` on commit 34a2567 (the bench of that commit,
with the mutant and stream-rule sections), and ``signoff-r16-release`` the
release run on the same build, with its own ``--out``.
