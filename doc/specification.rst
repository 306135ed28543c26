Icefall-NDP specification
=========================

Icefall-NDP sits on the data buffer of a DDR4 buffered DIMM and computes on
the data that passes through it. The host runs an ordinary DDR4 command
stream on a reserved schedule. Writes into a few reserved rows (the windows)
load instructions, operands and configuration, and reads from a stream window
feed weights and data into 32 INT8 multiply-accumulate lanes. The host
collects the INT32 results by reading the result window at its normal read
latency, and reads completion and error counts through an MPR read.

The block is one flat level, ``icefall_ndp``, in ASAP7. Everything behind the
two receive fronts runs on a core clock of 1.2 GHz (833 ps, see "Speed
grade"). Every port, register and visible outcome is
specified in the interface document, and this document describes the structure
behind it and derives the sizes and margins. Where the two seem to differ, the
interface document is the contract.

Data flow
---------

.. code-block:: text

   host lanes 0..8 --> host front --+
                                    +--> burst router --+--> configuration registers --> config copy --> decoder
   DRAM lanes 0..8 --> DRAM front --+         ^         +--> instruction buffer --> sequencer
                                              |         +--> operand buffer --+
   cmd_ --> command decoder --> descriptor FIFO         +--> stream ----------+--> MAC array --> store register
               |                                        +--> weight buffer ---+                        |
               |                                                                                       v
               +--> result-read FIFO ---------------------------------------------------------> result buffer
                                                                                                       |
   res_ <-- launch stage <-- return FIFO <-- encoders <------------------------------------------------+

Host write data enters the host front. Each of its nine byte lanes has its own
strobe clock, so each lane word is first written into a small elastic buffer
on its lane clock and read out on ``core_clk``. The aligner lines the nine
lanes up, and four SEC-DED decoders correct each 72-bit beat. The burst router
pairs every host burst with the next write descriptor from the command
decoder and hands it to the configuration parser, the instruction buffer or
the operand buffer, or drops it when it belongs to ordinary traffic.

DRAM read data takes the same path through the DRAM front. The router pairs
each DRAM burst with the next read descriptor. Bursts of the stream window go
to the weight buffer (LDW) or straight into the MAC array (MACD). Bursts that
answer result reads, status reads and ordinary reads are dropped.

The command decoder runs on ``phy_clk``. It captures two command slots a
cycle, tracks the open row of every bank and the MPR state, matches each WR
and RD against the window map, and pushes one descriptor for every RD, every
REF and every WR outside MPR mode into the descriptor FIFO, or one pair
descriptor for a cycle that carries two of them. A result read is also pushed into the
result-read FIFO, whose core side addresses the result macros directly. The
encoded data comes back through the return FIFO to the launch stage next to
the ``res_`` pins. Status reads never leave the ``phy_clk`` domain because
they are answered from a copy of the status words.

The sequencer runs the program from the instruction buffer. MAC instructions
take data from the DRAM stream (MACD) or from the operand buffer (MACO) and
weights from the weight buffer, and STORE moves the 32 accumulators through
one of two 1024-bit store registers into one row of the result buffer.

Clocks and modes
----------------

There are 20 functional clocks and one scan clock.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source, edge
     - what it clocks
     - tree targets
   * - ``core_clk``
     - 0.833 ns
     - module PLL, west
     - everything behind the lane buffers, all 16 SRAMs
     - insertion at most 350 ps, skew 80 ps, whole die
   * - ``phy_clk``
     - 1.250 ns
     - host PHY (CK/2), north
     - command capture and decode, read schedule, launch stage, status copy
     - insertion at most 150 ps, skew 80 ps, local to the host band
   * - ``host_lane0_clk`` .. ``host_lane8_clk``
     - 1.250 ns
     - host PHY, north
     - write side of one host lane buffer each
     - insertion at most 350 ps, skew 80 ps, local to the lane
   * - ``dram_lane0_clk`` .. ``dram_lane8_clk``
     - 1.250 ns
     - DRAM PHY, south
     - write side of one DRAM lane buffer each
     - as the host lanes
   * - ``scan_clk``
     - 10.0 ns
     - test pin, west
     - every register, in ``shift`` only
     -

All clocks are asynchronous to each other for timing. The lane clocks are
divided strobes. They are mesochronous to ``phy_clk`` at an unknown phase, but
nothing in the design relies on that, and they stop between bursts. Each
SRAM is clocked through a clock gate of its own, which the core register tree
drives like any other gate (section "Clock gating").

Every functional clock passes through a ``clock_mux`` wrapper that selects
``scan_clk`` when ``test_mode`` is high. The instances are
``u_core_clock_mux``, ``u_phy_clock_mux``, ``g_host_lane[0..8].u_clock_mux``
and ``g_dram_lane[0..8].u_clock_mux``, and the tree of each clock starts at
its output. The kit has no two-input mux, so the wrapper is an inverter on
``test_mode`` and an AND-OR cell (AO22x2, the SLVT cell, since every sink of
the clock waits for it). This is not a glitch-free switch,
and it does not need to be one, because ``test_mode`` is static in both modes.
Each wrapper keeps its own inverter, driving only its own AND-OR cell, to the
end of the flow: ``test_mode`` is a constant in both modes' constraints, so
the flow's timer sees no slew behind it, and a repair that merged the
inverters left one INVx1 driving twelve pins at 364 ps (record of the fifth
and sixth routed runs).

The ``phy_clk`` tree is built by plan rather than left to the tree
builder, which gave it four buffer levels and 50-sink leaves with 170 ps
slews even with the domain packed into its region. Its 2,175 sinks lie in
the PHY region, 152 by 34 um. A BUFx24 root stands beside the mux at the
pin and drives a trunk to eight BUFx16f spines, each at the centre of one
eighth of the sinks taken west to east (272 each). The farthest spine is
101 um from the root (Manhattan), and the trunk has 164 um of wire in all on
the routed layout of release 1.6 (``make phy_trunk``), so it is routed
on M6 and M7 at twice the width and spacing. Under
each spine the tree builder makes leaf clusters of at most 24 sinks within
20 um, about 12 BUFx12f leaves a spine. That is three buffer levels after
the mux. On the routed layout at SS with derates, the stages of the latest
sink take 2 ps from the port to the mux, 25 ps in the mux (the SLVT AO22x2
of the wrapper, against 40 ps for the RVT cell), 27 ps in the root, 59 ps
in the trunk wire and a spine, and 31 ps in a leaf: 143.9 ps against the
limit of 150 ps. The phy_clk tree is built ahead of the other trees, so that
the ``scan_clk`` tree is balanced against its real latency behind the mux.

Clock gates are used only through the ``clock_gate`` wrapper, an integrated
clock gate whose test enable is tied to ``scan_en``, or are inferred by
synthesis with the same test enable. A gated register therefore clocks on
every ``scan_clk`` edge in shift. Section "Clock gating" lists the gates.

There are two modes, and both are signed off.

=========  =============  ===========  ======================================
mode       ``test_mode``  ``scan_en``  clocks
=========  =============  ===========  ======================================
``func``   0              0            the 20 functional clocks
``shift``  1              1            ``scan_clk`` only, through every mux
=========  =============  ===========  ======================================

Scan capture is not a supported mode. The RTL has 16 scan inputs and outputs
with the outputs tied low, and the flow stitches 16 chains in layout. In
``test_mode`` every ``reset_sync`` holds its output released, so the reset
logic does not disturb the shift.

The chains follow the clock domains. Thirteen chains of equal length hold the
core flops, one holds the ``phy_clk`` flops, one the nine host lanes and one
the nine DRAM lanes, with a lockup latch on the clock of the lane before
wherever a chain passes to the next lane. A synchronizer's first stage is
always followed by its own second stage, and no chain ends on a register that
the crossing rules watch. Placement stitches the chains by location, before
any clock tree exists. Once the trees are built they are stitched again in
the order of the tree's leaf buffers, so that the flops of one leaf follow
each other and a scan link rarely spans two leaves. That takes the scan
links from about 3,300 hold buffers to 300 (run record "Scan chains in leaf
order").

Resets
------

There are four reset inputs, each active low and asserted asynchronously.
``core_rst_n`` covers the core domain, ``phy_rst_n`` the ``phy_clk`` domain,
``host_rst_n`` the nine host lane domains and ``dram_rst_n`` the nine DRAM
lane domains. Each of the 20 functional domains has its own ``reset_sync``,
which releases after two edges of its clock. The phy and lane synchronizers
assert at once, because their clocks can stop and a partner domain watches
their in-reset indications. From release 1.5 the core's synchronizer asserts
on ``core_clk`` too, so the reset passes its two stages in both directions
and the core takes it at the third core edge (sections "Core reset timing"
and "Reset copies at the first edge in reset"). Every register behind a
synchronizer is reset synchronously from its output, because the ASAP7 scan
flops have no asynchronous reset. Synchronizer flops have no reset, so
that a side leaving reset sees its partner's true pointer at once. FIFO
entries and wide data pipelines have no reset either, and the valid bits that
guard them do.

Crossings
~~~~~~~~~

Every FIFO carries an in-reset indication of each side, synchronized to the
other. A side whose partner is in reset holds its port not ready. The write
pointer is cleared only by the write side's own reset, and not at once. The
reset goes through a two-flop stage on the write clock, so the writer keeps
writing for two more edges after its reset is asserted and clears its pointer
at the third, at least two write cycles later. The in-reset indication is at
the reader's first synchronizer stage within 0.6 ns, long before that, so the
same reader edges always show the indication before the Gray pointer jumps
to 0.

The read side owns the flush. While it is itself in reset, and in the cycle
it leaves reset, it loads its read pointer from the synchronized write
pointer. While the write side's in-reset indication is high, it sets its read
pointer to 0, the value the write pointer is held at, so a word written after
the writer comes back is never skipped. The partner rule wins when both
apply.

The lane buffers follow the same rules. Their writer never waits, so the
read pointer does not cross back to the lane clock, and each lane buffer has
one Gray pointer bus instead of two. A lane buffer also loads its read pointer
from the synchronized write pointer when it overruns. Note that a lane only
clears its pointer when its strobe gives edges, which is why the lane resets
need strobe edges while they are low (see "Minimum reset lengths").

The two mirror handshakes (configuration copy and status copy) are reset on
each side by that side's own reset and recover within one round trip after
the later release, about 7.5 ns (see "When a configuration change takes
effect").

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The visible outcome of each reset is given in the interface document,
section Resets. Inside the block it works as follows.

.. list-table::
   :header-rows: 1

   * - reset
     - what is cleared
     - what the other domains do
     - lost
   * - ``core_rst_n``
     - sequencer, registers, counters, accumulators, router queues, aligner
       queues and every valid bit of the core pipelines, from the third core
       edge after the reset reaches ``u_core_reset_sync``. The SRAMs keep
       their contents. ``result_late`` and ``late_results`` live on the
       ``phy_clk`` side and are not cleared.
     - The phy side of the descriptor and result-read FIFOs sees the core in
       reset and holds not ready, so new descriptors and result reads are
       dropped. The launch stage finishes a burst that has started and
       then holds the return FIFO's read pointer at 0. The lane writers
       carry on, and the core flushes their buffers on release.
     - every lane word and descriptor that arrives during the reset, every
       burst in the core pipelines, and every result read whose launch edge
       comes after the phy side sees the reset and before the return path
       runs again (these are late)
   * - ``phy_rst_n``
     - open-row table, MR3 state, pending result reads, launch schedule,
       launch stage, the applied window map and RL (back to their reset
       values until the next copy), ``late_results`` and ``result_late``
     - The router sees the decoder in reset and starts resynchronizing. The
       core side of the return FIFO holds not ready.
     - every scheduled result and status read. Commands are ignored while the
       reset is low, so the bursts of those commands arrive without
       descriptors and are dropped.
   * - ``host_rst_n``, ``dram_rst_n``
     - write pointers of that front's nine lane buffers (the entries keep
       their contents and are not read again)
     - The core holds each lane's read pointer at 0 while its in-reset
       indication is high, and the front resynchronizes. The router drops
       that front's bursts and all descriptors until the next REF with both
       fronts idle.
     - every burst of that front in flight, and the descriptors until the
       next REF

The clear command reaches the ``phy_clk`` side as a toggle in the
configuration copy. After a core or a phy reset the first copy only sets the
reference for that toggle, because a core reset also resets the toggle and
that is no clear command.

In every case, no burst is paired with a command other than its own.
Everything dropped is counted in the status words.

Core reset timing
~~~~~~~~~~~~~~~~~

The core reset reaches ``u_core_reset_sync`` within one core cycle of
distribution (section "Crossing constraints"). From release 1.5 the first
stage samples the low level at the next core edge E1, the second stage at E2,
and ``core_reset_n`` falls just after E2. Every core register takes the
reset at E3, and the in-reset indication leaves for the ``phy_clk`` side at
E2. A reset that changes inside the first stage's setup window at E1 is
resolved as in derivation (a), so E1 comes at most one core cycle and
0.05 ns after the reset arrives. Release 1.4 cleared both stages at once,
so the core took the reset at the first core edge and the indication left
with the reset itself.

.. list-table::
   :header-rows: 1

   * - from the fall of ``core_rst_n`` at the pin
     - release 1.4
     - release 1.5
   * - core registers take the reset
     - first core edge, at most two core cycles, 1.67 ns
     - third core edge, 1.67 ns to four core cycles and 0.05 ns, 3.38 ns
   * - ``core_reset_n`` falls
     - with the reset, at most 0.83 ns
     - just after E2, 0.83 ns to three core cycles and 0.05 ns, 2.55 ns
   * - the phy side sees the core in reset (the edge F after which
       ``u_return_path.core_rst_n_synced`` is low)
     - 1.25 to 3.98 ns
     - 2.08 to 5.70 ns

The latest F adds the 0.6 ns bound of an in-reset indication and the
``phy_clk`` bound of derivation (a), 2.55 ns, to the fall of
``core_reset_n``. The earliest F has no distribution, E1 at the pin and one
``phy_clk`` cycle through the phy synchronizer: 1.25 ns, plus one core cycle
to E2 in release 1.5. Only ``core_clk`` edges move the reset, so a core reset
asserted with ``core_clk`` stopped does nothing, on either side, until the
clock runs. The interface requires ``core_clk`` to run while ``core_rst_n``
is low.

Between the pin and E3 the core runs as usual. A lane word, descriptor or
result read taken in those cycles is handled like any other, and a macro
write that completes in them stands. The macros keep it over the reset.

**Result reads around a core reset.** At the edge after F the return path
flushes the return FIFO's head and clears its read pointer. A result read
whose launch edge comes after F finds no head, so it is late: no
``res_valid``, ``result_late`` set and a count in ``late_results``. A burst
that started at or before F finishes from its entry. From release 1.5 the
second cycle of a burst takes its valid bits from the start (``burst_late``)
and not from ``head_valid`` (review row S3). The read pointer moves only at
the edge that ends the burst's second cycle, even under the flush, and the
core side writes no entry that the read side still holds, so the entry still
carries the burst's data. The third cycle of a burst that started in slot 1
comes from the carry register, as before. In release 1.4 a burst that
started at F itself was cut: ``res_valid`` 11 then 00, and no late count.
So, counted from the fall of ``core_rst_n`` at the pin, a read with its
launch edge at most 2.08 ns later is answered as usual, one more than
5.70 ns later is late, and one in between is either answered in full or late.
In release 1.4 that window ran from 1.25 to 3.98 ns.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Every reset must stay low for at least 64 ns, and the lane resets also need
strobe edges. The table lists what must finish while each reset is low. The
times count from the reset input and use the synchronizer bound of
derivation (a) and the crossing bounds of section "Crossing constraints".

.. list-table::
   :header-rows: 1

   * - reset
     - must finish while the reset is low
     - time
   * - ``core_rst_n``
     - every core register is reset at the third core edge after the reset
       distribution (section "Core reset timing")
     - four core cycles and 0.05 ns, 3.38 ns
   * -
     - the core's in-reset indication is visible in ``phy_clk``
     - three core cycles and 3.20 ns, 5.70 ns
   * -
     - a mirror request that the core sends at E2, the last edge before it
       takes the reset, completes its round trip
     - 5.10 ns and six core cycles, 10.10 ns
   * - ``phy_rst_n``
     - every ``phy_clk`` register is reset at the first edge after the reset
       distribution
     - one core cycle and 1.25 ns, 2.08 ns
   * -
     - the decoder's in-reset indication is visible in the core, so the
       router starts dropping
     - 0.65 ns and three core cycles, 3.15 ns
   * -
     - a mirror request already in flight completes its round trip
     - 7.55 ns
   * - ``host_rst_n``, ``dram_rst_n``
     - the lane's in-reset indication is visible in the core, so the core
       holds the read pointer at 0
     - 0.65 ns and three core cycles, 3.15 ns
   * -
     - three strobe edges with the lane's ``reset_sync`` output low. The
       first two still write, and the third clears the write pointer.
     - third edge
   * -
     - that pointer change is visible in the core
     - 0.65 ns and two core cycles, 2.32 ns after the edge
   * -
     - the 8 strobe edges that the PHY must give
     - 10 ns

The longest need is about 10 ns. One figure is used for all four resets so
that the host and the PHY have a single rule, and 64 ns is more than six
times that need. The core rows grew in release 1.5, because the core takes
the reset two core cycles later, and the core reset counts only while
``core_clk`` runs. Note that the lane resets rely on the strobe edges. Without
them the write pointer is cleared only by the third edge after the release,
and the in-reset indication can fall in the core before that change arrives.
The core would then read stale entries from pointer 0 and count an overrun.

After ``host_rst_n`` or ``dram_rst_n`` rises, the PHY must give at least 8
more strobe edges on each lane of that front, with ``valid`` low, before the
next burst. Two of them release the lane's ``reset_sync`` and two more the
write side's two-flop stage, so the first word after the reset is written at
the fifth edge, into entry 0. The in-reset indication falls in the core
within 2.32 ns of the second edge, before that first write. The remaining
edges write words with ``valid`` low, which the core reads and discards as
idle. Without these edges the first burst after the reset would be spent
releasing the synchronizers, and its first words would be lost.

In practice the PHY gives these edges right after the reset, and they must
come before the REF that the host issues after it. Until a lane has seen
them its in-reset indication stays high, the router keeps dropping, and a REF
in that time does not end the resynchronization.

After the resets
~~~~~~~~~~~~~~~~

After the last reset rises, the host waits at least 100 ns before the REF
that ends the resynchronization (interface document, section Resets). The
table lists what must finish first, counted from the reset input with one
core cycle (0.833 ns) of reset distribution.

.. list-table::
   :header-rows: 1

   * - reset
     - must finish before the REF
     - time
   * - ``core_rst_n``
     - released after two core edges, and the core's in-reset indication
       gone in ``phy_clk``
     - three core cycles and 3.15 ns, 5.65 ns
   * -
     - the mirror sends a copy of the core's registers, and the decoder
       applies it (derivation (f))
     - six core cycles and 11.95 ns, 16.95 ns
   * - ``phy_rst_n``
     - released after two ``phy_clk`` edges, the descriptor FIFO's write
       side two edges later (one core cycle and 5.0 ns, 5.83 ns), and the
       decoder's in-reset indication gone in the core (three core cycles and
       3.15 ns, 5.65 ns)
     - 5.83 ns
   * -
     - a copy lands within a round trip and delivery (11.95 ns) of the
       release, and the decoder applies it two edges later
     - four core cycles and 14.45 ns, 17.78 ns
   * - ``host_rst_n``, ``dram_rst_n``
     - the 8 strobe edges, the in-reset indication gone in the core and the
       front out of resynchronization (its lanes were idle throughout)
     - 10 ns

The longest need is about 18 ns, and 100 ns is more than five times that. As
with the reset length, one round figure serves every reset.

Pairing and resynchronization
-----------------------------

Bursts are paired with commands by order alone. Every WR outside MPR mode
brings one host burst, and every RD (with or without MPR) brings one DRAM
burst, so the decoder pushes a descriptor for exactly these commands (and a
REF descriptor for every REF), except in a command pair. An MPR write has no
burst and gets no descriptor. The router drains one descriptor a
core cycle into an in-order write queue and an in-order read queue of 16
entries each, and pairs each burst with the head of its queue.

The descriptor is always in the router before its burst. A descriptor reaches
the router at most 7.05 ns after its command was at the DDR4 pins (4 CK in the
PHY, the capture edge, one decode cycle, 0.6 ns to the first synchronizer
stage, 1.72 ns of synchronization and one core cycle to drain, 4.55 ns and
three core cycles). The first word of a write burst is at the port no earlier
than CWL (16 CK, 10 ns) after the WR, and it needs at least six more core
cycles through the front. A read burst comes later still.

Anything that breaks the order would shift every later pairing, so the design
resynchronizes at the next REF. DDR4 allows a REF only with every bank
precharged, so no command before it can bring a burst after it. The router
acts on a REF only when both fronts are idle, by which time the last of those
bursts has also left the fronts.

The router enters resynchronization when the core leaves reset, when the
decoder or a front is in reset, when a front starts resynchronizing, when a
queue overflows, when a burst finds no descriptor or a front's words come
out of order, and when it takes a pair descriptor. It then drops every
burst and descriptor, and counts them, until a REF marker arrives with both
fronts idle. At every REF with both fronts idle, a queue that is not empty is
cleared and counted in ``ref_mismatches``, which catches any slip that no
other check saw (an MPR write, for example, if a descriptor were ever pushed
for one).

The decoder takes the two command slots of a cycle in order, so slot 1 sees
the open rows and the MR3 state as slot 0 leaves them. An ACT, PRE or MRS in
slot 0 therefore applies to slot 1 of the same cycle.

Command pairs
~~~~~~~~~~~~~

A cycle whose two slots both carry a command that gets a descriptor (REF, RD,
or WR outside MPR mode, each slot with the MPR state that it sees) is a
command pair. DDR4 timing forbids it, but a host fault or a slipped command
slot can still produce one. Two bursts of one direction would overlap on the
lanes, and a descriptor left out would shift every later pairing. Release
1.0 decoded slot 0 and dropped slot 1 without a count, so the bursts that
followed were paired with the wrong commands until one found no descriptor.
From release 1.1 on every pair has the same outcome (WR and WR, RD and RD, WR
and RD in either order, and a REF in either slot beside any of these or
beside another REF), even where one of its bursts could have been paired:

* The decoder pushes one pair descriptor (kind 3) in place of both. The open
  rows are updated as usual, so auto precharge (A10) of a WR or RD in either
  slot closes its bank. A result or status read in slot 0 is still
  scheduled. A RD in slot 1 is not scheduled at all, so it gets no result
  and counts neither in ``result_late`` nor in ``late_results``.
* The router takes the pair descriptor as a pairing fault. It enters
  resynchronization (counted in ``resyncs`` unless it is resynchronizing
  already), clears both queues and counts their entries in
  ``descriptors_dropped``, and adds two to ``descriptors_dropped`` for the
  pair itself, whatever its commands are.
* Every burst whose first word reaches the router after the pair descriptor
  is dropped and counted in ``bursts_dropped``, until a REF marker arrives
  with both fronts idle. A REF in the pair is dropped with it, so the router
  leaves at a later REF.

No burst is therefore paired with a command other than its own. The pair
descriptor sets ``resync`` from 1.25 ns and two core cycles to 2.05 ns and
three core cycles after the capture edge E0 of the pair (2.916 to 4.549 ns at
833 ps). The router decides on a burst from five core cycles to 0.65 ns and
six core cycles after the lane edge W of its first word (4.165 to 5.648 ns). A
burst with W at E0 + 0.384 ns or later (2.05 ns less two core cycles) is
always dropped, the pair's own bursts among them (a write burst comes no
earlier than CWL, 10 ns, after its WR). A burst whose first word is taken
before ``resync`` is set and whose second word comes after it is closed with a
poisoned second word. A lane cycle is 1.5 core cycles, so the second word
reaches the router one or two core cycles after the first, and only a burst
with W before E0 - 4.4 ns (2.916 - 1.666 - 5.648 ns, 0.6 ns less six core
cycles) is always paired as usual. In between the order is free: the burst is
paired, dropped and counted, or closed so. At 1.0 GHz the testbench, which has
no cell delays, measured cut bursts from E0 - 3.83 to E0 - 1.83 ns over 48
seeds. A burst closed so reaches its target poisoned (``poison_config``,
``poison_instr`` with its half marked bad, ``poison_operands``, or a stream
burst that marks its vector bad) and is in no counter. The overlapping words
of a WR and WR or RD and RD pair may also make the front report an unpaired
marker, counted in ``host_unpaired`` or ``dram_unpaired``, and the front then
resynchronizes as well.

This outcome assumes that the commands around the pair keep DDR4 timing. A
REF must not come before the pair's bursts have left the fronts: a REF in
the cycle after a WR and WR pair would find the fronts idle, end the
resynchronization, and the pair's burst would take the descriptor of the next
WR.

A descriptor that finds the descriptor FIFO not ready is lost without a count,
a pair descriptor too. The FIFO is not ready while the core or the decoder is
in reset and for up to 5.83 ns after either reset rises (section "After the
resets"). During the first two ``phy_clk`` edges after ``phy_rst_n`` falls it
may still take a descriptor. A pair that is lost so changes no counter. After
``host_rst_n`` or ``dram_rst_n`` the FIFO is ready, so the pair adds two to
``descriptors_dropped``, while ``resyncs`` does not count because the router
is resynchronizing already. In every case the pair's bursts are dropped and
counted in ``bursts_dropped`` when they reach the router, since it stays
resynchronizing until the REF that follows a reset at least 100 ns later.

**Recovery.** The host can see a pair in ``descriptors_dropped`` and
``resyncs`` within 40 ns. It then issues a REF and reads ``resync`` until it
is 0. A REF captured less than 9.7 ns after the last lane word of either front
was at the port (at the DDR4 pins, 7.2 ns plus the PHY's data latency) may
find that front busy and leave ``resync`` set, and the next REF ends it. The
front is idle at most 1.75 ns and twelve core cycles after that word was at
the port (lane capture, pointer path and synchronizer, then the read, eight
idle cycles and the idle register), and the router can take the REF descriptor
as early as 1.25 ns and one core cycle after E0. The difference is 0.5 ns and
eleven core cycles, 9.66 ns at 833 ps. With the shortest legal RD, PRE and REF
spacing this is the usual case, so the host should expect to need a second
REF. The host then sends again every write and every stream read that it
issued since the last REF before the pair. Nothing before that REF can be
lost, because DDR4 allows a REF only with every bank precharged, and its
bursts have left the fronts by the time the REF is decoded. A configuration
packet is not always safe to send twice (a second start is refused and sets
``start_refused``, a second clear clears the counters again), so the host
checks ``done`` and ``running`` first. A running LDW or MACD that lost stream
bursts keeps waiting for them, and the counters do not tell which stream reads
were lost, so the host resets the core, writes the configuration again (a core
reset returns the registers to their reset values), reloads any half that was
marked bad before the reset (status word 0), and starts the program again.

A front resynchronizes when any of its lanes is in reset, after an overrun,
after an unpaired marker and after a core reset. A lane overruns when its
synchronized write pointer is 5 to 7 entries ahead of its read pointer.
Resynchronization is front-wide, so all nine lanes discard their words. They
start again once all nine have read no valid word for 8 core cycles together,
which happens only in a gap between bursts, and each lane then starts at its
next word with ``first``. Idle is measured in core cycles, because a stopped
strobe writes no idle words at all. A front is idle for the router's REF
check when every lane has been idle for those 8 core cycles and the aligner
and decoders are empty.

The aligner keeps a queue of four valid words a lane. It emits one 288-bit
word when every lane has a head word and the heads agree on ``first``. The
port skew of two lane cycles plus the spread of the lane synchronizers (one
core cycle) needs about 2.7 words of deskew at 833 ps, so four words are
enough. The aligner reports an unpaired marker in three cases:

* the heads are all present and disagree on ``first``,
* a lane pushes a word into a full queue, or
* for 7 cycles some queues hold a word and others are empty.

The front then counts the marker, empties its queues and resynchronizes.

Units
-----

All units are RTL modules of the flat top level. The instance names below are
used by the flow's queries.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - contents
   * - ``u_host_front``, ``u_dram_front``
     - ``receive_front``
     - lane clocks, ``core_clk``
     - nine ``lane_buffer``, one ``lane_aligner``, four ``secded_decoder``
   * - ``u_command_decoder``
     - ``command_decoder``
     - ``phy_clk``
     - command capture, open rows, MR3, window match, descriptors, pending
       result reads (16 entries)
   * - ``u_descriptor_fifo``
     - ``async_fifo``
     - ``phy_clk`` to ``core_clk``
     - 12-bit descriptors, eight entries
   * - ``u_result_read_fifo``
     - ``async_fifo``
     - ``phy_clk`` to ``core_clk``
     - 15-bit result reads, four entries
   * - ``u_config_mirror``
     - ``mirror_handshake``
     - ``core_clk`` to ``phy_clk``
     - window map, RL and clear toggle, 122 bits
   * - ``u_status_mirror``
     - ``mirror_handshake``
     - ``core_clk`` to ``phy_clk``
     - status words 0 to 6, 448 bits
   * - ``u_return_path``
     - ``return_path``
     - ``core_clk``, ``phy_clk``
     - result macro read, eight ``secded_encoder``, return FIFO (four
       entries), launch schedule (16 entries), launch stage, status encoding
   * - ``u_burst_router``
     - ``burst_router``
     - ``core_clk``
     - descriptor queues, pairing, resynchronization, dispatch
   * - ``u_config_registers``
     - ``config_registers``
     - ``core_clk``
     - 512-bit packet buffer (gated), parser, registers, start and clear
   * - ``u_sequencer``
     - ``sequencer``
     - ``core_clk``
     - instruction fetch and issue, loop counter, per-instruction counters
   * - ``u_instruction_buffer``
     - ``instruction_buffer``
     - ``core_clk``
     - 512-bit burst buffer (gated) and writer, two ``sram_256x64``, one
       per half
   * - ``u_weight_buffer``
     - ``weight_buffer``
     - ``core_clk``
     - eight ``sram_256x128`` as four 256-bit banks, row r in bank r mod 4
   * - ``u_operand_buffer``
     - ``operand_buffer``
     - ``core_clk``
     - two ``sram_256x128`` as one 256-bit bank
   * - ``u_mac_array``
     - ``mac_array``
     - ``core_clk``
     - ``LANES`` INT8 multipliers (32, see "Throughput"), 32 INT32
       accumulators
   * - ``u_result_buffer``
     - ``result_buffer``
     - ``core_clk``
     - four ``sram_64x256``, two store registers, the read port
   * - ``u_status_counters``
     - ``status_counters``
     - ``core_clk``
     - counters and flags, status words 0 to 6

Clock gating
~~~~~~~~~~~~

Release 1.1 clocked every macro and most core registers on every edge. Its
workload at TT took 141.3 mW, 64 mW of it the fixed charge for IR, and the
macros took 45.6 mW of the rest although ``ce`` is asserted in only 0.3% to
25% of the cycles, because the typical-only view charges each clock edge
whatever ``ce_in`` is. Registers took 18.1 mW, 11.6 mW of it in the enable
registers, which clock on every edge and mostly reload their own value (run
record "Power and hold cells of release 1.1"). From release 1.2 the macros and the large core banks are
gated. The macro figures below rest on that view and are estimates.

.. list-table::
   :header-rows: 1

   * - gates
     - where
     - enable
     - registers
   * - 16, one a macro
     - ``u_clock_gate`` in each SRAM wrapper
     - ``ce``
     - the macro's clock pin
   * - 4
     - ``u_return_path.g_return_entry[0..3]``
     - the entry's write, one cycle after the return pointer moves
     - 576 a gate
   * - 72
     - ``u_*_front.u_lane_aligner.g_lane[0..8].g_entry[0..3]``
     - ``lane_valid`` and the entry's write pointer
     - 33 a gate
   * - 28, inferred
     - ``clockgate$_1`` .. by synthesis
     - the shared enable of a bank of 16 to 64 bits
     - 1,601: instruction burst buffer, router write and stream words,
       sequencer queues, configuration packet
   * - 4
     - configuration packet, instruction burst buffer, accumulators, store
       register (release 1.0)
     - as in release 1.0
     - 2,054

The macro gate's test enable is tied low, because no macro is on a scan
chain. The macro is clocked only in cycles with ``ce`` high, where the
fakeram view acts anyway, so the function is unchanged. The layout sets the
gate to ICGx8DC, which gives about 35 ps of slew into the 25 fF macro pin at
TT where the wrapper's ICGx2 gives 104 ps against the 60 ps limit. The tree
builder hangs each gate where its branch, the gate and the macro pin come out
level with the registers around it, as it does for the register gates.
Release 1.1 had taken the bare macro pins off the tree, because the builder
put them on a tree of their own clocked well ahead of the flops, and gave
each macro a buffer of its own. That step is gone, so no gate is left
without a load. ``scripts/macro_clocks.tcl`` (``make macro_clocks``) prints
each macro's clock arrival against the median arrival of the registers that
feed it, at SS and FF. A macro clocked later than its registers needs more
hold at its inputs and loses setup on its read data, so the bound is that no
macro comes more than 15 ps after them. The figures against release 1.1 are
in the run record of the first routed run of release 1.2.

Behind its gate a macro's read data holds the last word read, where the
kit's view and the testbench's model make it unknown after a cycle without
``ce``. Every reader of read data takes it only in the cycle after a read
(section "Wrappers"), so nothing changes for the design, but the testbench
no longer shows a reader that takes it later. Release 1.1's testbench, whose
macros are clocked every cycle, passed on the same readers.

The return FIFO entries and the aligner queues are gated in the RTL, because
synthesis keeps a multiplexer wherever an enable lies on a path with a
crossing exception, and both do: the return entries are read across the
``phy_clk`` bound, and ``lane_valid`` comes from the lane buffer entries'
valid bit across the ``core_clk`` bound. Each write condition becomes the
gate's enable, and the register loads on every gated edge. The enable of the
aligner gates then stands under the same 1,000 ps bound from the lane buffer
entries as the data, which leaves 0.67 ns (two core cycles less the bound)
before the entry is read, and the entry's valid bit reaches the enable only
together with the synchronized fill, so it cannot open a gate by itself.

Synthesis infers the other gates, for banks of 16 to 64 bits that share a
timed enable, and ties their test enable low. The floorplan stage joins each
to ``scan_en``. The ``phy_clk`` registers, the lane clock registers, the
FIFOs between domains and the modules that mix ``phy_clk`` and ``core_clk``
get none, and so do the mirrors, whose hold registers stand under a
crossing exception. The ``phy_clk`` banks hold 1,758 enable registers for 1.75 mW, and
a gate would add its delay to a tree that reads 142.5 ps of its 150 ps at SS.
The lane buffer entries take 0.9 mW in all, and a gate before them would add
its delay to the lane tree, which every lane data input pays for in hold at
FF. Fourteen of the inferred gates sit behind the release 1.0 gates of the
instruction burst buffer and the configuration packet, whose 792 registers
already took almost no clock power. These take the per-word enables there,
which saves their 792 multiplexers, not power, and adds a second gate delay
on branches whose enables keep over 200 ps of setup slack.

Every gate's enable is timed to the rising edge at the gate's clock pin, in
both corners. That edge comes earlier than at the registers behind it by the
gate and its branch: at SS ICGx2 takes 37 to 66 ps into 3 to 12 fF and
ICGx8DC 48 ps into a macro pin, and their enables need 71 and 119 ps of
setup, where a scan flop's D pin needs 33 ps. ``scripts/macro_clocks.tcl``
lists the worst enable slack of each kind of gate. The tree builder balances
the gated branches against the free ones, and its skew bound is 35 ps, below
the 50 ps of release 1.1, because the derates at SS already spread the early
and late arrivals of a 300 ps tree by about 30 ps. The floorplan stage fails
unless every register gate has ``scan_en`` on its test enable. The macro
gates keep theirs tied low: no macro is on a scan chain, and in shift a
macro is clocked only where its ``ce`` happens to be high, as any macro
input was free in shift in release 1.1.

Expected figures, against release 1.1:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - expected
     - from
   * - macros
     - 45.6 mW
     - about 6 mW
     - 39.3 mW of macro clock energy in cycles without ``ce``, less the gates
   * - registers
     - 18.1 mW
     - about 11.5 mW
     - about 5,490 registers that mostly reloaded their value no longer clock
       in idle cycles
   * - cells at synthesis
     - 68,063
     - 58,404 (measured)
     - a multiplexer fewer for each of about 6,280 gated registers, and the
       buffer trees of their enables (3,054 buffers and inverters fewer)
   * - whole workload
     - 141.3 mW
     - under 100 mW
     - the goal is 110 mW

Hold repair
~~~~~~~~~~~

The kit's delay cells (HB1xp67 to HB4xp67, RVT) are barred with the other
``*xp*`` cells and freed for hold repair alone. At FF with a light load
HB4xp67 gives 39.5 to 55.0 ps at the area of BUFx4, which gives 17.7 to
23.1 ps, so one delay cell takes the place of a chain of buffers. The stages
repair hold to these margins:

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - hold margin
     - reason
   * - clock tree
     - placement estimate
     - 5 ps
     - in release 1.1 routing raised the 10th-percentile hold slack of the
       lane, ``cmd_``, scan and result write classes by 4 to 15 ps, so padding
       them 15 ps early was spent twice
   * - global route
     - global routes
     - 10 ps
     - the other functional paths and the ECO's cells lost 13 and 17 ps from
       the tree stage to the routed stage in release 1.1; this repair takes
       what the tree stage left
   * - routed ECO
     - sign-off's extraction
     - 5 ps
     - the stage's timing agrees with sign-off within 0.5 ps, and the shift
       hold at FF keeps the 5 ps of release 1.1

The route and routed ECO stages time with sign-off's extraction, as the
functional ECO stage does. The first routed run of release 1.2 left five
endpoints under 5 ps for the ECO stage. The lane data inputs need 32.5 ps at
the median and 43.6 ps at most at FF without their cells, so one delay cell
covers most and two the slowest. The ``cmd_`` inputs need about 95 ps, which
takes three on the weak edge. The result macros' write data needs at most
33 ps. The goal of 5,500 hold cells is derived class by class in the
baseline record. No hold exception inside one clock is used.

Speed grade
~~~~~~~~~~~

Release 1.3 is a speed grade of release 1.2's function: ``core_clk`` runs at
1.2 GHz (833 ps) in place of 1.0 GHz. ``phy_clk`` and the lane clocks keep
the DDR4 interface's 800 MHz, and shift mode is unchanged. No pipeline stage
is added, so every count in core cycles stays as it is (2.0 cycles a burst,
the sequencer's timing, the model) and only its time in ns moves. A lane
cycle is now 1.5 core cycles. Release 1.3 is specified and signed off at
833 ps, and the times in this document and the interface document are given
at that period. The 1.0 GHz part is served by release 1.2.

We timed release 1.2's routed database as sign-off times it (its
extraction, 5% OCV, 30 ps uncertainty) with ``core_clk`` at 833 ps. At SS
1,382 endpoints fail, and none at FF. The run record "Speed grade baseline"
gives every class. The worst of each, and its fix:

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - worst at 833 ps
     - fix
   * - accumulate adder (product and accumulator into the accumulators and
       the store register)
     - 878
     - -124.0 ps, 33 cells, 815 ps of data path
     - synthesis at the grade's period builds the 32-bit sums with a wider
       carry network in place of the ripple chain of full adders
   * - weight read to multiply (macro read data into the 8 x 4 partial
       products)
     - 351
     - -117.4 ps, 16 cells after the macro's 218 ps
     - synthesis at the grade's period, with the bank select of the weight
       word buffered for its fan-out of 256
   * - sequencer counters, core reset fan-out, lane pointers into the
       aligners, ECC flags into the counters, second multiply stage
     - 136
     - -84.7 to -32.8 ps, 13 to 25 cells
     - synthesis and placement repair at the grade's period
   * - clock gate enables, timed at the gate's clock pin
     - 12
     - -49.6 ps (aligner entry gate), -10.5 ps (weight macro gate)
     - synthesis at the grade's period; the result macros' gates take the
       registered core reset below
   * - core reset into the result macros' address and controls
     - 5
     - -20.5 ps
     - a registered copy of the core reset (review row G3)

A synthesis of the unchanged RTL at 833 ps met its own estimate (+2.8 ps, the
weight read to multiply), with 58,781 cells against 58,404 at 1.0 GHz, and
its tree stage met +8.8 ps at SS with placement parasitics. These are
estimates, and the weight read path rests on the typical-only SRAM view's
218 ps clock to read data. Release 1.2 gained 28 ps from the tree stage to
the routed database, so we expected about +30 ps routed at SS. Sign-off read
+31.8 ps (run record "Release 1.3, the speed grade"). A macro 20%
slower than its view would take about 24 ps of that. If the weight read to
multiply class fails after routing, the fallback is a register on the weight
word, which adds one core cycle to the MAC pipeline
(0.83 ns of latency, no change to the burst rate, one more cycle in which a
store is owed). It is not needed unless
a routed run shows it.

Bounds that count core cycles are derived again at 833 ps:

.. list-table::
   :header-rows: 1

   * - bound
     - release 1.2
     - release 1.3
     - reason at 833 ps
   * - reset pins to every ``reset_sync``
     - 1000 ps
     - 833 ps
     - one core cycle, the distribution time that the minimum reset lengths
       allow for; the worst path takes 415 ps at SS
   * - lane buffer, descriptor and result-read entries into the core
     - 1000 ps
     - 1000 ps
     - the earliest capture is two core cycles (1,666 ps) after the write
       edge, so the bound leaves 666 ps; the worst takes 552 ps
   * - return FIFO entries into ``phy_clk``
     - 1000 ps
     - 1000 ps
     - written one core cycle (833 ps) after the pointer and read two
       ``phy_clk`` cycles (2,500 ps) after it reaches the first stage, so the
       data is in place 667 ps early; the worst takes 651 ps
   * - Gray pointers, in-reset indications, mirror handshakes
     - 600 ps
     - 600 ps
     - unchanged; the elastic buffer's spare grows with the shorter core
       cycle (derivation (b))
   * - mirror data into ``phy_clk``
     - 1000 ps
     - 1000 ps
     - counts ``phy_clk`` cycles only

The ``core_clk`` tree keeps its targets, 350 ps of insertion and 80 ps of
skew. The skew bound now takes 9.6% of the period instead of 8%, and every
setup path carries it in full, so the tree builder keeps its 35 ps target.
The hold margins of the section "Hold repair" stay, since hold does not
depend on the period.

The core's clocked power grows with the frequency. In release 1.2 the
registers, clock tree and core logic took about 21 mW of the 91.7 mW
workload figure, most of it on ``core_clk``, and the macros' fixed charge of
64 mW does not move. At 1.2 GHz we estimated about 96 mW, under the goal of
110 mW, before any run at the grade. The workload's data arrives at the lane rate, so the core sits idle
for more cycles, and its clock gates hold most of the registers in them.

Release 1.2 let an asserting core reset reach the result macros' ``ce``,
``we`` and address pins, and their gates' enables, through the result-read
FIFO's flush and the return path's ready without a register (review row G3).
In release 1.3 the result-read FIFO's ``read_valid`` drops on its registered
copy of the reset, and the return path's ready takes a registered copy of
the core reset (``core_running``). Both replace the reset term in the same
gates, so the enable path gets shorter and no level is added. The transfer
itself still keeps the reset: the FIFO's read pointer flushes at the first
edge in reset and the return path takes the read only outside reset, so no
read is taken while the core is in reset (review row S4). At that edge the
macros may still do a read whose data nobody takes, and a store waiting in
the store register yields to it and is cleared with the reset, as it would
be with a reset one edge earlier.

The project check ``make check_reset_controls`` holds two rules. No reset
reaches a macro's ``ce_in``, ``we_in``, address, write data or gate enable
without a register; on that rule alone it failed on release 1.2's netlist
(36 result macro pins) and passed on release 1.3's. From release 1.5 it also
fails on any register, other than a synchronizer's first stage, that samples
an asynchronously asserting reset and reaches those pins, or state that the
reset keeps (``result_late``, ``late_results``, the lane buffer entries),
within a cycle: 5,065 pins in all. It names 97 such samplers of the core
reset on release 1.4's netlist and none on release 1.5's, and runs on the
routed netlist in ``make signoff``. Two kinds of register gate are still
reached from the core reset without a register: the 72 aligner entry gates,
whose enables follow the lane words that the front takes, and the
accumulator gate, whose enable opens in reset so that the accumulators
clear. The entry words are unread until the queue pointers leave reset, and
the accumulators take the reset, so a runt pulse there changes nothing that
is read.

Reset copies at the first edge in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 no core register samples an asynchronously asserting
reset. ``u_core_reset_sync`` sets the ``reset_sync`` parameter
``SYNC_ASSERT``: the raw reset, ORed with ``test_mode``, enters the first
stage's data pin, neither stage has a clear, and ``core_reset_n`` changes
only just after a core edge. The first stage is the raw reset's only
sampler, as in any two-flop synchronizer, and it has a whole core cycle to
resolve before the second stage takes it. Every register behind
``core_reset_n`` sees a path from the second stage that is timed like any
other ``core_clk`` path, and that path already timed the release.

An asynchronous assertion gains nothing in a domain whose registers all
reset synchronously, since they take the reset at an edge anyway. It is
needed only where a partner domain must see the in-reset indication while
the domain's clock is stopped. The core clock must run while ``core_rst_n``
is low, so the core can do without it. The phy and lane synchronizers keep
it, because their clocks can stop and their partners watch their in-reset
indications. The cost is two core cycles before the core takes the reset and
before the phy side sees it (section "Core reset timing").

**The cause, in release 1.4.** The core's synchronizer cleared both stages
as soon as ``core_rst_n`` fell, so ``core_reset_n`` fell between edges and
every register that takes it sampled it at the first core edge in reset.
Most take the reset again at the next edge and are not read in reset, but
the result macros keep their contents, and since release 1.3 their pins
follow the registers below. Slack at SS and 833 ps on release 1.3's routed
database with sign-off's extraction (``scripts/reset_copy_slack.tcl``), the
macro columns giving the worst of the four result macros, all at
``g_macro[3]``:

=========================================  =======  =============  ===========  =========  =========
register                                   worst    worst end      gate enable  ``ce_in``  ``we_in``
=========================================  =======  =============  ===========  =========  =========
``u_return_path.core_running``             203.6    ``addr_in``    261.0        360.0      419.3
``u_result_read_fifo.read_leaving_reset``  174.8    ``addr_in``    232.2        331.2      390.4
``u_result_read_fifo.read_pointer_gray``   166.8    ``addr_in``    211.1        323.2      370.8
``u_result_buffer.store_full``             168.6    instruction    357.8        471.5      none
                                                    buffer gate
``u_descriptor_fifo.read_leaving_reset``   239.9    router queues  none         none       none
=========================================  =======  =============  ===========  =========  =========

A register that resolved within its slack gave every pin one value, and the
macros did one whole operation at the next edge. One that resolved later
could give ``we_in`` no read while ``ce_in``, the gate enable and the
address still saw a read at the FIFO head, and the macros of that half then
wrote the store register into the read's vector. That took a late
resolution of 214.2 to 563.6 ps with a store waiting, at a rate set by the
scan flop's resolution time constant at SS, which has not been
characterized (review row S9). The weight, instruction and operand macros
had single samplers of the same kind (the burst router, the DRAM front's
word valid, the sequencer, the instruction buffer's write state, the MAC
array's tokens), and the return FIFO's write pointer reached the result
macros through its full flag. A fix at the result macros alone was
therefore incomplete, and release 1.5 moves the assertion into the
synchronizer instead.

**The registered flush.** Release 1.3 gave the result-read FIFO a
registered flush (``REGISTERED_FLUSH``, with its ``read_leaving_reset``)
and the return path a registered copy of the core reset (``core_running``),
so that an asserting reset could not move the result macros' controls or
their gates' enables between edges (review row G3). With ``core_reset_n``
now leaving a register on ``core_clk``, the G3 hazard is gone at its source.
The two copies stay, since release 1.5 changes the RTL only by its two
patches, and they now add one register behind a timed signal. The sequence
is that of release 1.3, two core edges later. ``core_reset_n`` falls just
after E2. At E3 the FIFO's read pointer flushes, both copies load, and every
other core register takes the reset. A result read at the FIFO head can
still make the macros read at E3, but the return path takes a read only
outside reset, so no transfer is taken (review row S4), and a store waiting
in the store register yields to that read and is cleared with the reset.
From E4 on the macro pins come from registers in reset.

Other resets
^^^^^^^^^^^^

The phy and lane resets still fall between edges. For each reset the table
gives the registers that sample it as it asserts, what survives it, and
whether a late value of such a register can corrupt what survives. The
core's row is that of release 1.5.

.. list-table::
   :header-rows: 1

   * - reset
     - samples the asserting reset
     - survives
     - late value
   * - ``core_rst_n``
     - ``u_core_reset_sync.release_stage[0]`` alone
     - the 16 macros, every register without a reset (FIFO entries, data
       pipelines, the store register), the ``phy_clk`` side
     - cannot reach anything, because the first stage has a whole cycle to
       resolve before the second stage takes it
   * - ``phy_rst_n``
     - every ``phy_clk`` register with a reset term, at the first edge:
       in ``u_command_decoder`` ``edge_count``, ``write_cycle``,
       ``mpr_enable``, ``mpr_page``, ``bank_open``, ``copy_fresh``,
       ``window_map``, ``read_latency``, ``launch_offset``, ``launch_half``,
       ``write_now``, ``read_scheduled_valid``, the pending pointers and
       ``descriptor_dropped``; in ``u_return_path`` ``leaving_reset``, the
       schedule pointers, ``clear_reference_valid``, ``result_late``,
       ``late_results``, ``burst_active``, ``burst_pair``, ``res_valid``,
       and through ``read_flush`` without a register ``read_pointer``,
       ``read_pointer_gray`` and ``burst_late``; ``acknowledge``,
       ``destination_update`` and ``destination_data`` of both mirrors.
       Besides these, the first stages of ``u_write_pointer_reset_sync`` in
       both FIFOs, ``u_phy_reset_to_core`` and both FIFOs'
       ``u_write_reset_sync``.
     - no macro. The registers without a reset (the ``cmd_`` capture
       registers, ``bank_row``, ``pending_request``, the schedule entries,
       ``clear_reference``, ``carry_pair``, the launch data) and the entries
       of the descriptor and result-read FIFOs. The whole core, with its
       macros and the return FIFO.
     - cannot corrupt what survives
   * - ``host_rst_n``, ``dram_rst_n``
     - only synchronizer first stages: in each lane buffer
       ``u_write_pointer_reset_sync`` on the lane clock and
       ``u_lane_reset_sync`` on ``core_clk``. The write pointer and the
       entries take ``write_active`` from the second stage.
     - no macro. The lane buffer entries (not read again) and the whole
       core side of the front.
     - cannot reach anything

A late ``phy_clk`` register is reset again at the next edge, and every path
from it into the core passes a synchronizer or a FIFO entry, which the core
reads only after its pointer has passed one. Three cases come close:

* A late decoder register can let a FIFO take one more write at the second
  ``phy_clk`` edge in reset, since the write side closes only at the third.
  The in-reset indication leaves with the reset, at least one ``phy_clk``
  cycle ahead of that write's pointer, so the core already holds its read
  pointer at 0 and never reads the entry (section "Crossings").
* ``read_flush`` switches the return FIFO's read pointer between holding and
  loading the write pointer, several bits at once, so a late select can
  leave a mix of the two for one cycle. The core side can see it before it
  sees the phy side in reset and take a wrong free count, but the read side
  discards every entry written before it leaves reset.
* ``res_valid`` drives the pin, so the PHY may see it resolve late in the
  cycle after the first ``phy_clk`` edge in reset. A phy reset clears the
  launch stage and drops every scheduled read, so the host expects no data
  in that cycle.

Wrappers
~~~~~~~~

Every kit cell is behind a wrapper, so the rest of the RTL is portable.

.. list-table::
   :header-rows: 1

   * - wrapper
     - ports
     - contents
   * - ``clock_mux``
     - ``clk_func``, ``clk_scan``, ``test_mode``, ``clk_out``
     - INVx2_ASAP7_75t_R and AO22x2_ASAP7_75t_R, for a static ``test_mode``
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - ICGx2_ASAP7_75t_R, ``test_enable`` on its SE pin; the layout sizes the
       macro gates to ICGx8DC
   * - ``sync_cell #(WIDTH)``
     - ``clk``, ``d``, ``q``
     - two flops a bit, no reset
   * - ``reset_sync #(SYNC_ASSERT)``
     - ``clk``, ``rst_async_n``, ``test_mode``, ``rst_n``
     - asserts at once, or after two ``clk`` edges with ``SYNC_ASSERT`` set
       (``u_core_reset_sync`` only, from release 1.5), releases after two
       ``clk`` edges, held released in ``test_mode``
   * - ``sram_256x64``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``,
       ``rdata[63:0]``
     - a ``clock_gate`` on ``ce`` and fakeram_256x64
   * - ``sram_256x128``
     - as above, 128-bit data
     - fakeram_256x128
   * - ``sram_64x256``
     - as above, ``addr[5:0]``, 256-bit data
     - fakeram7_64x256

Read data of every SRAM is valid only in the cycle after a read with ``ce``
high. The kit has no simulation model of fakeram7_64x256, so the testbench
carries one (write overwrites, read data registered, read before write). It
is kept out of the RTL directory so that synthesis keeps the macro.

Receive front
~~~~~~~~~~~~~

Each front takes nine lanes and delivers one aligned, corrected 256-bit word
a lane cycle to the router.

=======================  ===  ==================================================
port                     dir  meaning
=======================  ===  ==================================================
``lane_clk[8:0]``        in   lane clocks, after their muxes
``lane_rst_n[8:0]``      in   lane resets, from each lane's ``reset_sync``
``lane_data[287:0]``     in   lane N in ``[32N+31:32N]``
``lane_valid[8:0]``      in   word carries burst data
``lane_first[8:0]``      in   word holds beats 0 to 3
``core_clk``             in
``core_rst_n``           in   from ``u_core_reset_sync``
``word_valid``           out  one aligned, decoded word
``word_first``           out  the word holds beats 0 to 3
``word_data[255:0]``     out  corrected data, beat b in ``[64b+63:64b]``
``word_poison``          out  a beat of this word is uncorrectable
``front_idle``           out  every lane idle for 8 core cycles, aligner empty
``front_in_reset``       out  some lane's synchronized in-reset indication
``count_corrected``      out  beats of this word corrected (0 to 4)
``count_uncorrectable``  out  beats of this word uncorrectable (0 to 4)
``event_overrun``        out  a lane buffer overran (one cycle)
``event_unpaired``       out  a marker found no partner (one cycle)
``event_resync``         out  the front started resynchronizing (one cycle)
=======================  ===  ==================================================

A lane buffer has four entries of 34 bits (``first``, ``valid``, 32 data
bits), written at every lane clock edge, and a 3-bit Gray write pointer
through a ``sync_cell``. The core side reads one entry a cycle whenever the
synchronized write pointer is ahead, and an overrun is seen there, when it is
5 to 7 entries ahead. There is no register between the synchronized pointer
and the entry select, because derivation (b) has no room for one. The entry
read at a core edge leaves the front three core cycles later, after the
aligner, the syndrome stage and the correction stage. Words of one burst
leave the front as the ``first`` word and then the second word, never
interleaved with another burst.

Crossing FIFOs and mirrors
~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor and result-read FIFOs are instances of ``async_fifo``, and
the return FIFO is built into the return path with the same pointer and flush
rules (see "Result path"). The ports of ``async_fifo`` are
``write_clk``, ``write_rst_n``, ``write_valid``, ``write_ready``,
``write_data``, ``write_partner_in_reset`` on the write side and
``read_clk``, ``read_rst_n``, ``read_valid``, ``read_ready``, ``read_data``,
``read_partner_in_reset`` on the read side. ``read_data`` is the entry at the
read pointer, without a register. The pointers are Gray coded and one bit
wider than the address.

==============  =================  =====  ===========  ===========================================
FIFO            direction          width  depth        entry
==============  =================  =====  ===========  ===========================================
descriptor      ``phy_clk`` to     12     8            ``{kind[1:0], target[2:0], index[6:0]}``
                ``core_clk``
result-read     ``phy_clk`` to     15     4            ``{tag[7:0], vector[5:0], half}``
                ``core_clk``
return          ``core_clk`` to    584    4            tag and eight 72-bit code words
                ``phy_clk``
==============  =================  =====  ===========  ===========================================

The router takes a descriptor every core cycle, so the descriptor FIFO only
has to cover one pointer round trip (3.8 ns and three core cycles, about
6.3 ns, six ``phy_clk`` cycles). Eight entries hold a descriptor in every
``phy_clk`` cycle for that long, which is more than DDR4 command spacing
allows. The decoder cannot stall, so it also writes the result-read FIFO
whether or not it is ready. A request that finds it full or the core in reset
is lost, and its read is late.

================  ========================================================
descriptor field  values
================  ========================================================
``kind``          0 write, 1 read, 2 REF, 3 command pair
``target``        0 none, 1 configuration, 2 instruction, 3 operand,
                  4 result, 5 stream, 6 status
``index``         burst index (A9 to A3), or the status location for a
                  status read
================  ========================================================

The mirrors are continuous copies. The source loads its data into a hold
register whenever the handshake is idle and toggles a request through a
``sync_cell``. The destination copies the hold register when it sees the
toggle and toggles an acknowledge back. The ports are ``source_clk``,
``source_rst_n``, ``source_data``, ``destination_clk``,
``destination_rst_n``, ``destination_data`` and ``destination_update``. A
change on the source side is in the destination register within about
12 ns (derivation (f)).

The decoder applies the copied map and RL only when a fresh copy has landed
and no RD is being decoded, no result or status read is scheduled and nothing
is launching. Reads already in flight therefore keep the launch edge they
were given.

Result path
~~~~~~~~~~~

The decoder tells the return path about every result and status read it
schedules, one a cycle.

==================================  =============================================
signal                              meaning
==================================  =============================================
``read_scheduled_valid``            a read is scheduled this cycle
``read_scheduled_status``           1 status read, 0 result read
``read_scheduled_cycle[6:0]``       launch cycle, modulo 128, in the numbering
                                    of ``edge_count``
``read_scheduled_half``             launch starts on beats 2 and 3
``read_scheduled_location[1:0]``    status location (BA of the RD)
``edge_count[6:0]``                 number of the ``phy_clk`` edge that ends the
                                    current cycle
``launch_busy``                     (to the decoder) a read is scheduled or a
                                    burst is being launched
==================================  =============================================

The launch is never more than 29 cycles ahead (RL 63 in slot 1), so a 7-bit
cycle number and the half make a tag that no two reads in flight share. The
result burst index does not go to the launch stage. A result read is held in
the decoder's pending queue and written into the result-read FIFO as
``{tag, vector, half}`` eight ``phy_clk`` cycles before its launch edge. At
RL 24 and 25 that is E1, so it is written at once without entering the
queue.

The result-read FIFO's read side drives the result buffer read port directly,
whenever the return FIFO has a free entry.

=====================  ===  ===================================================
signal                 dir  meaning
=====================  ===  ===================================================
``read_valid``         in   a result read accepted by the return path
``read_vector[5:0]``   in   result vector
``read_half``          in   0 macros 0 and 1 (accumulators 0 to 15), 1 macros
                            2 and 3
``read_data[511:0]``   out  next cycle, straight from the two macros
=====================  ===  ===================================================

Macro m holds accumulators 8m to 8m+7 of every vector. A read wins over a
store, which waits in its store register. The return FIFO entry takes its tag
and write pointer with the macro read and its eight code words one core cycle
later (derivation (c) shows why this is safe).

The launch stage walks the launch schedule in order. At the
launch cycle of a result read it starts the burst if the head of the return
FIFO carries the read's tag. A head whose launch cycle has already passed is
dropped. The pending queue and the launch schedule are both 16 deep, and at
most 15 reads are in flight (derivation (c)).

A read is late in three cases, and each sets ``result_late`` and counts in
``late_results``:

* its entry has not reached the launch stage by its launch edge,
* its first CK slot is still taken by an earlier burst (reads closer than
  4 CK), in which case it is not started, or
* its request was lost (pending queue full, or result-read FIFO full or in
  reset).

A status read whose first slot is taken is skipped and not counted. A status
read is encoded from the ``phy_clk`` status copy at its launch, word by word,
so a copy that lands in the middle of the burst can mix the words of two
copies. Each word is consistent on its own, because the copy replaces all
seven words at one edge.

The launch register is the last register before ``res_data`` and
``res_valid``. Its data bits load every cycle, with don't-care data while
``res_valid`` is low, and only ``res_valid`` waits for the due and tag checks.

SEC-DED code
------------

Every beat on the lanes and on ``res_data`` is a 72-bit Hsiao code word
``{check[7:0], data[63:0]}``, with the check byte on lane 8. Each data bit i
has an 8-bit column of odd weight. Check bit j is the XOR of the data bits
whose column has bit j set, and check bit j's own column is the unit vector
``1 << j``.

Data bits 0 to 55 take the 56 values of weight 3 in increasing order, and
bits 56 to 63 take the eight smallest values of weight 5.

=========  =======================================
data bits  columns (hex)
=========  =======================================
0 to 7     07 0B 0D 0E 13 15 16 19
8 to 15    1A 1C 23 25 26 29 2A 2C
16 to 23   31 32 34 38 43 45 46 49
24 to 31   4A 4C 51 52 54 58 61 62
32 to 39   64 68 70 83 85 86 89 8A
40 to 47   8C 91 92 94 98 A1 A2 A4
48 to 55   A8 B0 C1 C2 C4 C8 D0 E0
56 to 63   1F 2F 37 3B 3D 3E 4F 57
=========  =======================================

The decoder forms the syndrome, the received check byte XOR the check byte
computed from the received data.

==============================  ============================================
syndrome                        outcome
==============================  ============================================
zero                            clean
equal to the column of bit i    data bit i is flipped back, counted as
                                corrected
weight 1                        a check bit was wrong, the data is used as
                                received, counted as corrected
anything else                   uncorrectable, counted, the burst is poisoned
==============================  ============================================

For example, data 0x0000000000000001 has check byte 0x07, data
0x8000000000000000 has 0x57, data 0x0123456789ABCDEF has 0x42 and all ones
has 0xD8.

Commands, windows and registers
-------------------------------

The command set is in the interface document, section Commands, and the
windows in section Windows. The configuration packet format, the registers
and the start and clear commands are in section Configuration packets, the
instruction set in section Instructions, and the status words in section
Status. This section gives the reasons for their timing rules.

Configuration and instruction bursts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers and the instruction buffer each collect a whole
burst into a 512-bit buffer, clock-gated because it loads twice a burst.
Once the second word is in and neither word was poisoned, the parser applies
the eight commands one a core cycle, or the writer writes the eight
instructions into the 64-bit SRAM port of their half, one a core cycle. A
poisoned burst is not applied or written at all.

Bursts can arrive every 2.5 ns and the lane buffers hold only 5 ns, so the
router cannot wait for a writer. A burst whose first word comes while the
previous one is still being collected, applied or written is dropped and
counted. The writer is therefore busy from the first word until eight cycles
after the second. The path through the front varies by at most 0.65 ns and one
core cycle (1.48 ns) with the pointer path and the synchronizer phase, and the
router sees words only on core edges. For two writes S apart at the port, the
first word of the later burst therefore reaches the writer at least
S - 1.25 - 1.48 ns after the second word of the earlier one, and it must be at least nine
core cycles (7.50 ns) later. That holds for S of 11.25 ns (nine ``phy_clk``
cycles), which leaves 8.52 ns. At 10 ns it leaves 7.27 ns, and at some
lane-to-core phases the later burst lands in the eighth write cycle and is
dropped. The rule is therefore 11.25 ns for both kinds of write, one
``phy_clk`` cycle more than the plan's 10 ns, which counted the eight write
cycles alone.

A burst that a resynchronization cuts off after its first word is closed by
the router with a synthetic second word marked poisoned, so no consumer waits
for the rest. A MACD burst then marks its vector bad, an LDW burst sets
``poison_weights``, an operand burst sets ``poison_operands``, and a
configuration or instruction burst counts as poisoned.

Sequencer
~~~~~~~~~

The sequencer fetches from the running half into a four-entry queue, so an
instruction can issue in the cycle after the one before it retires. LDW and
MACD retire when the first word of their last burst is taken, so the next
instruction is ready for the burst after it and stream bursts can run back to
back across instructions. A taken LOOP flushes the queue and costs about
three cycles of refetch, so no stream burst may arrive in that time. The
program counter wraps modulo 256 if the program has no FINISH, and the loop
counter is cleared at every start.

An LDW writes each weight row in the cycle after its word is taken, so its
last row is written after it retires, while the next instruction may already
read. With 32 lanes the MAC reads the weights in the cycle it takes a word,
so a MACO read or a MACD's first word whose weight row lies in the bank of
that last row waits out the write cycle. A MACO just waits a cycle. A stream
word cannot wait, so a MACD burst that arrives in that cycle is dropped and
counted, which stream reads 8 CK apart never cause. With fewer lanes the MAC
reads behind its word queue, so an LDW takes its first burst only when the
queue holds no word that still reads weights, and drops it otherwise. No
weight read therefore meets a weight write in one bank, and no MAC read takes
a row before the LDW that loads it has written it.

STORE hands a token to the MAC array. The token rides with the second word of
the last burst accepted before the STORE, or goes alone when no word is
owed, so it copies and clears the accumulators exactly between the bursts of
the instructions before and after it. A store is owed from the STORE's issue
until the macro write of its vector, and a STORE issues while fewer than two
are owed. The result buffer has two store registers, loaded in turn and
written in the same order, so the stores owed always find room and a STORE
does not wait for the previous token to leave the MAC pipeline. FINISH waits
until no store is owed and no burst is open, so ``done`` means that every
result is in the result macros.

A start of the half whose burst the instruction writer is collecting or
writing waits until that write ends, at most the second word's arrival plus
nine core cycles, and then runs the half, or is refused if the write left it
marked bad. A start that arrives while another waits is refused.

``last_cycles`` counts from issue to retirement, both cycles included, so a
MACO of 512 bursts at full rate gives 1,024. The clear command zeroes
``last_cycles`` and ``last_bursts``, but not the vector bad flags or the half
bad marks.

Requests that meet
~~~~~~~~~~~~~~~~~~

A host operand write wins over a MACO read of the operand buffer, because a
front cannot be stalled, and the MACO waits. A result read wins over a store,
because the read has a fixed launch edge. The store then waits in its
1024-bit store register, so the accumulators are free for the next burst. A
STORE waits while two stores are owed. The interface document,
section Requests that meet, gives every outcome.

A status read is an RD with MPR enabled on page 3. The decoder schedules it
like a result read, and the launch stage encodes the requested status words
from the ``phy_clk`` copy. The DRAM also answers the MPR read with a burst on
the DRAM side. That burst has its own read descriptor and the router drops
it. A core field reaches the status copy within about 12 ns, inside the
40 ns that the interface document allows (derivation (f)).

Read latency
------------

RL is counted in CK at the DDR4 pins and set by configuration, from 24 to 63.
The PHY presents a command to the block four CK after it was on the DDR4
pins, and it drives DQ two CK after the ``phy_clk`` edge that launches
``res_data``. So of RL, six CK are spent in the PHY. A read in slot s starts
at CK offset ``m = RL + s - 6`` after its capture edge E0, which the
interface document, section Results, turns into a launch edge and a
``res_valid`` pattern. A read whose data is late is described there too.

Budgets
-------

Each derivation lists its assumptions. Times are at register clock pins
unless stated, and a core cycle is taken at 833 ps, the period of the speed
grade. The stage counts are the design's, and the latency script and the
bench confirm them against the RTL in simulation.

(a) Synchronizer bound
~~~~~~~~~~~~~~~~~~~~~~

A two-flop synchronizer makes a change visible at its second stage at most
two destination cycles plus the setup window after the change reaches the
first stage. Take the setup window as 0.05 ns and a change that reaches the
first stage at time 0.

If the change arrives just after the setup window of an edge has closed, it
waits almost one cycle plus the window for the next edge, is captured cleanly
there and passes the second stage one cycle later, at 2T + 0.05 at most. If
it arrives inside the setup window of an edge, the first stage may go
metastable. It then resolves within that cycle to the new value, which is
visible one edge earlier, or to the old one, and the next edge captures the
new value cleanly. That edge is at most T + 0.05 after the arrival, because
the arrival was inside the window of the edge before. So the metastable case
ends no later than the clean case, and the two do not add. The first version
of these budgets counted the phase wait, a cycle for metastability and the
second stage as three full cycles, and the tables show that count beside ours
(three-cycle).

===============================  ======  ================  ===========
destination                      T (ns)  bound, 2T + 0.05  three-cycle
===============================  ======  ================  ===========
``core_clk`` (from lanes, phy)   0.833   1.72              2.50
``phy_clk`` (from core)          1.25    2.55              3.75
===============================  ======  ================  ===========

Nothing crosses into a lane clock domain apart from ``host_rst_n`` and
``dram_rst_n``. Adding the 0.6 ns pointer path, a pointer launched at a source
edge is visible 2.32 ns later in the core and 3.15 ns later in ``phy_clk``.

(b) Elastic buffer margin
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane word is written at lane edge W together with the write pointer. The
buffer has four entries at 1.25 ns, so the same entry is written again at
W + 5.0 ns. The entry select comes straight from the synchronized pointer,
with no register in between.

===========================================  ==========  ===========
step                                         this count  three-cycle
===========================================  ==========  ===========
pointer at the first stage                   W + 0.60    W + 0.60
pointer visible in the core                  W + 2.32    W + 3.10
entry read at the next core edge             W + 3.15    W + 3.93
entry written again                          W + 5.00    W + 5.00
spare                                        1.85        1.07
===========================================  ==========  ===========

Any added stage costs a full core cycle. A third synchronizer flop or a
register ahead of the entry select is therefore forbidden, and the pointer
paths are kept well under their 0.6 ns bound. The Gray-bus script checks them
on the routed design.

(c) Result read at RL 24
~~~~~~~~~~~~~~~~~~~~~~~~

A slot 0 result read at RL 24 (15.0 ns) is the tightest case. Slot 1 at RL 24
launches at the same edge with the odd half, and a larger RL only waits
longer on the ``phy_clk`` side. The PHY tree insertion is at most 0.15 ns. The
core insertion (at most 0.35 ns) only shifts the core edges, whose phase to
``phy_clk`` is arbitrary anyway, so the synchronizer bound already covers it.

.. list-table::
   :header-rows: 1

   * - step
     - after the command at the DDR4 pins (ns)
     - after E0 (ns)
     - bound
   * - command at the DDR4 pins
     - 0
     - -2.50
     - four CK in the PHY
   * - capture edge E0
     - 2.50
     - 0
     -
   * - one-cycle decode, result-read entry and write pointer loaded at E1
     - 3.75
     - 1.25
     - clock pin up to 1.40
   * - pointer at the core's first stage
     - 4.50
     - 2.00
     - 1.40 + 0.60
   * - pointer visible in the core
     - 6.22
     - 3.72
     - + 2 x 0.833 + 0.05
   * - macros sample the entry's address, return write pointer advances
     - 7.05
     - 4.55
     - next core edge
   * - return pointer at the phy first stage
     - 7.65
     - 5.15
     - 4.55 + 0.60
   * - encoded data written into the return entry
     - 7.88
     - 5.38
     - one core cycle, macro access and encoders
   * - return pointer visible in ``phy_clk``
     - 10.20
     - 7.70
     - + 2 x 1.25 + 0.05
   * - launch register could load
     - 11.25
     - 8.75
     - next phy edge, E0 + 7
   * - launch edge E0 + 9
     - 13.75
     - 11.25
     - two ``phy_clk`` cycles spare
   * - first beat on DQ
     - 15.00
     - 12.50
     - two CK in the PHY

The return pointer advances in the same cycle as the macro read, one core
cycle before the encoded data is written into its entry. This is safe because
the ``phy_clk`` side cannot sample the entry earlier than two of its cycles
(2.5 ns) after the pointer reaches the first stage, while the data is written
one core cycle after the pointer and its path is bounded at 1.0 ns, so it is
in place 1.83 ns after the pointer edge. The address path from the result-read
entry to the macro pins is a FIFO word path with the same 1.0 ns bound.

The macro access (0.22 ns) and the encoders must fit one core cycle
(833 ps), and that figure rests on the typical-only SRAM model, so it is an
estimate until the slow corner closes with it.

A result read is written into the result-read FIFO eight ``phy_clk`` cycles
before its launch edge. A read at any RL therefore sees the same core-side
timeline as at RL 24, and the extra latency waits in the decoder's pending
queue. Every read is held between its capture and its launch, up to 29 cycles
at RL 63. DDR4 allows one read every 4 CK, which is two ``phy_clk`` cycles, so
at most 15 reads are in flight, and the pending queue and the launch schedule
have 16 entries each.

A continuous stream of result reads 4 CK apart is bound by the return FIFO,
which has four entries. An entry is taken at the macro read and freed at the
edge after its launch edge (L + 1), when the launch stage moves on to the
burst's second cycle. Read n + 4 launches at L + 8 and needs read n's entry.

=====================================================  ===========
step                                                   after L + 1
=====================================================  ===========
freed read pointer visible in the core                 2.47
macro read of read n + 4, return pointer advances      3.30
return pointer visible in ``phy_clk``                  6.45
launch register could load, L + 7                      7.50
launch edge of read n + 4, L + 8                       8.75
=====================================================  ===========

The stream therefore has one ``phy_clk`` cycle to spare, against two for a
single read. Its request was written into the result-read FIFO at L, so it
is waiting in the core well before the entry frees.

With RL 24 or more and one read every 4 CK no read is late unless a reset
intervenes.

(d) Burst-to-result latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency runs from the last lane word of the last burst of a MAC
instruction at the port to the result of the following STORE being written
into the result macros, without contention. The lane capture is 0.75 ns from
the word at the pin to the next strobe edge after the host front's 0.5 ns
input delay, plus 0.35 ns of lane tree insertion. The DRAM front, with its
0.6 ns, is 0.1 ns shorter.

===========================================  ==========  ===========
stage                                        this count  three-cycle
===========================================  ==========  ===========
lane capture                                 1.10        1.10
pointer synchronization                      2.32        3.10
buffer read into the aligner                 0.83        0.83
alignment                                    0.83        0.83
SEC-DED, two stages                          1.67        1.67
router and MAC operand register              0.83        0.83
multiply, two stages                         1.67        1.67
accumulate and load the store register       0.83        0.83
macro write                                  0.83        0.83
total                                        10.91       11.70
limit                                        16.00       16.00
===========================================  ==========  ===========

The router's output register doubles as the MAC operand register. The STORE
token travels with the last word, so a store register loads the sums in the
same cycle in which the accumulators would take them, and it keeps the
accumulators free while a result read holds the macros.

The latency script counts in RTL simulation from the strobe edge that
captures the last word to the edge that writes the macros, so it has no pin
delay, tree insertion or pointer path. At 1.0 GHz it measured 10.99 ns, the
worst over 25 lane-to-core phases, where the same count from the strobe edge
gives 2.05 ns of synchronization and nine core cycles, 11.05 ns. At 833 ps
that count gives 1.72 ns and nine core cycles, 9.21 ns, and release 1.3's
latency script measured 9.17 ns with the testbench's core clock at 834 ps,
so the derivation and the measurement agree.

(e) Throughput
~~~~~~~~~~~~~~

The measured instruction is a MACO of 512 bursts from the operand buffer,
four passes over its 128 bursts. Each core cycle reads one 256-bit operand row
and one 256-bit weight row, and a burst needs two of each. The MACO reads its
first rows in its issue cycle.

=====================================  ===========================
item                                   value
=====================================  ===========================
rows read                              1,024 operand, 1,024 weight
``last_cycles``, issue to retirement   1,024 + F
cycles a burst                         2.0 + F / 512
limit                                  2.0, F = 0
=====================================  ===========================

F counts the cycles in which no row is read, because a host operand write
takes the bank, a stream burst is still open, an LDW's last weight row is
being written in the bank of the MACO's first or, at fewer than 32 lanes, the
MAC's word queue has no room while the MAC still steps the words of the
instructions before (see below). Consecutive weight rows lie in
consecutive banks, so the MACO's own weight reads never meet. A MACO that
follows an LDW or a MACD issues in the cycle after the first word of that
instruction's last burst. The second word comes one or two cycles after the
first, the MACO reads its first rows in the cycle after the second word, and
one cycle later still after an LDW whose last row lies in the bank of the
MACO's first. At 32 lanes F is therefore at most 2 core cycles after a MACD
and at most 3 after an LDW. The workload run
reports the figure as ``FIGURE burst_cycles``. A MACD takes a stream burst in
two core cycles (1.67 ns), well inside the 5 ns that DDR4 leaves between
reads of the stream window's one bank.

The MAC has 32 lanes (``LANES = 32``), the most the requirements allow. Below
32 lanes a burst no longer splits into two 32-byte words that line up with
the 32 accumulators, so the MAC needs a word queue and a step register, and
these cost more than the multipliers saved. A trial synthesis at 24 lanes
was larger (72,943 cells against 67,156), its latency was about 1 ns longer
at 1.0 GHz and a burst took three cycles (see the run record "Sizing: the MAC
lane count"). The RTL keeps the parameter, and the testbench runs the
sequencer's sections at 24 lanes too. There a MACO of n bursts gives
``last_cycles`` 3n - 2 + F for n of 2 or more, and 2 + F for one burst. The
MAC steps a burst in three cycles, the first when the burst's first word
reaches it and the next once the second word is there too, and its word queue
lets a MACO read up to two words ahead of the steps. From an empty queue a
MACO reads in each of its first five cycles and then in two cycles of three,
and for n of 2 or more its last read comes in the cycle before the MAC starts
its last burst. A
MACO whose steps start later than from an empty queue ends that much later:

* After an LDW the queue holds no word that reads weights (an LDW's own words
  do not enter the MAC, and it takes its first burst only when no such word is
  left), and the MAC reads weights at least a cycle after a row is written, so
  only the open burst counts and F is at most 2.
* After a MACO the MAC still steps that MACO's last burst in the new MACO's
  first three cycles, the first of which a MACO from an empty queue spends
  reading anyway, so F is at most 2.
* After a MACD the MAC steps the MACD's last burst up to two cycles after its
  second word, which comes one or two cycles after the first, so the MACO's
  steps start up to three cycles late and F is at most 3. Where that burst is
  the MACD's only one and arrives in the MACD's first cycle, with nothing but
  STOREs between the MACD and a MACO before it, the MAC is still stepping that
  MACO's last burst, the MACD's steps end one cycle later and F reaches 4.
* A STORE between adds one token step to the MAC and one cycle to the
  sequencer, so it changes none of these bounds. A MACO of one burst gets one
  cycle less than these bounds after a MACO or a MACD.

For example, MACO(3), MACO(2) gives 6 for the second MACO, MACO(2), STORE,
MACO(3) gives 9, MACO(1), MACO(2) gives 5, MACD(2), MACO(3) gives 10 when the
last burst's second word comes two cycles after its first, and MACD(1),
MACO(2), MACD(1), MACO(2) gives 8 for the last MACO, four cycles a burst,
when the second MACD's burst arrives in that MACD's first cycle.
``make f_bound`` runs the sequencer and the MAC array alone on 20,000 random
programs at each lane count, holds the largest F after an LDW, a MACD and a
MACO to these bounds and to the 32-lane ones above, and checks these
examples.

(f) When a configuration change takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface document promises the new map and RL to a command captured
40 ns after the last lane word of the configuration burst. Counted from that
word at the port:

=============================================  =========  ========
step                                           duration   at (ns)
=============================================  =========  ========
front and router (first six rows of (d))       7.58       7.58
parser applies eight words, one a cycle        7.50       15.08
mirror finishes a copy already under way       7.55       22.63
new request visible in ``phy_clk``             3.15       25.78
destination copies the hold register           1.25       27.03
decoder marks the copy fresh                   1.25       28.28
applied at the next edge                       1.25       29.53
one more cycle if an RD is being decoded       1.25       30.78
=============================================  =========  ========

A command captured at or after the edge that applies the copy is decoded with
it, so the promise holds with about 9 ns to spare. The mirror round trip of
7.55 ns is the request into ``phy_clk`` (3.15), the destination's capture
edge (1.25), the acknowledge into the core (2.32) and the source's next edge
(0.83), that is 5.05 ns and three core cycles. A change on the source side is
therefore in the destination register within 11.95 ns, and the status copy,
which uses the same mirror, is no slower.

DDR4 allows an RD at most every other ``phy_clk`` cycle, so an RD in decode
holds the copy back by one cycle at most. A result or status read issued
before the configuration WR does not hold it back either. Even at RL 63 its
last beat is launched no later than 41.25 ns after the WR, while the
configuration burst's last word reaches the port no sooner than CWL plus four
CK (12.5 ns) after the WR, so the read is gone 28.75 ns after that word. At
833 ps the copy can land before that (27.03 ns in the table), and the decoder
then applies it within three ``phy_clk`` edges of the read's last launch, by
32.5 ns, still inside the 40 ns.

Crossing constraints
--------------------

Clock groups are not set between functional clocks. A group would remove the
bounds that every crossing needs, and sign-off requires every crossing to keep
a bound. Without groups and without bounds, a crossing is timed as if the
clocks were synchronous. At 833 ps against 1250 ps the edges of the two
clocks come as close as 1 ps (a lane edge at 1,038.75 ns and the 1,247th core
edge), which leaves nothing for 2,448 entry bits. So each crossing class gets a
``set_max_delay -ignore_clock_latency`` for its datapath and a
``set_false_path -hold``. The bound excludes the clock insertion because the
derivations count from the register clock pins.

.. list-table::
   :header-rows: 1

   * - class
     - where
     - bound
     - reason
   * - Gray pointers
     - 24 buses: the 18 lane write pointers (the lane read pointers do not
       cross back), and the write and read pointers of the descriptor,
       result-read and return FIFOs
     - 0.6 ns, and 0.1 ns bit-to-bit skew
     - derivations (b) and (c)
   * - FIFO entries
     - lane buffer entries (18 x 4 x 34 bits), descriptor, result-read (to
       the macro address pins) and return entries
     - 1.0 ns
     - the earliest read is two core cycles (1.67 ns) or two ``phy_clk``
       cycles (2.5 ns) after the pointer edge
   * - in-reset indications
     - each side of each FIFO, each lane to the core
     - 0.6 ns
     - same cells as the pointers, so they arrive on the same time scale
   * - mirror request and acknowledge
     - both mirrors, both directions
     - 0.6 ns
     - as the pointers
   * - mirror data
     - hold register to destination register, 122 and 448 bits
     - 1.0 ns
     - the destination copies no earlier than two ``phy_clk`` cycles after
       the request toggles
   * - reset inputs
     - the four reset ports to their ``reset_sync`` cells (for
       ``core_rst_n`` the first stage's data pin from release 1.5)
     - one core cycle, 0.833 ns
     - keeps the reset distribution inside the times of the reset table

The pointer bit-to-bit skew is kept under 0.1 ns by placing each bus's source
register and first synchronizer stage together. The Gray-bus check finds
exactly these 24 buses on the routed design and checks both figures. In
``shift`` only ``scan_clk`` exists and no crossing is constrained.

Ports
~~~~~

The ``cmd_`` inputs and ``res_`` outputs are timed from ``phy_clk`` at the
pin with 0.81 ns outside. Of the 1.25 ns cycle that leaves 0.41 ns after the
uncertainty, and the tree insertion (up to 0.15 ns) is spent before the
capture or launch, so the capture and launch registers must sit within about
30 um of their pins. Input hold at the fast corner costs a few delay cells
a ``cmd_`` bit.

The lane inputs are timed from the mean clock arrival of their lane with
0.5 ns (host) and 0.6 ns (DRAM) outside, which leaves over 0.6 ns to the first
register. Because the mean arrival hides the insertion of the lane tree, a
separate project check times the hold of every lane input from the strobe at
the pin, with 0 ns minimum input delay, at both corners on the placed and
routed design.

Die and outline
---------------

The macro area comes from the macro sizes in the kit's LEF. The cell area
below is the estimate made before synthesis, and the outline was recomputed
from the synthesized area.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - size (um)
     - area (um2)
   * - fakeram_256x128 (8 weight, 2 operand)
     - 10
     - 16.72 x 84.0
     - 14,044.8
   * - fakeram_256x64 (instructions)
     - 2
     - 16.72 x 42.0
     - 1,404.5
   * - fakeram7_64x256 (results)
     - 4
     - 33.25 x 46.8
     - 6,224.4
   * - macros
     - 16
     -
     - 21,673.7
   * - scan flops (estimate)
     - 15,000
     - 0.365 each
     - 5,475
   * - other cells (estimate)
     - 37,000
     - 0.085 each
     - 3,145
   * - total (estimate)
     -
     -
     - 30,294
   * - core at 52% utilization
     -
     -
     - 58,257

At 1.4:1 that is a core of about 286 x 204 um. Synthesis gave about 18,000
flops instead of 15,000, because every lane buffer, aligner queue, FIFO entry
and the store register are flops. Sized from the synthesized area at 52%, the
first floorplan uses a die of 304.29 x 218.70 um with a core of
299.97 x 214.38 um (run record "First placement").

The pins need about 656 places on the north edge (nine host lanes of 35 pins,
48 command pins, 290 result pins and three clock and reset pins), 316 on the
south edge and 37 on the west edge. The densest stretch holds the command,
result and ``phy_clk`` pins, 340 between x 182 and 294 um, which gives each
pin about 0.33 um or seven M5 tracks. ``doc/pin_order.csv`` lists every pin
with its place, and the floorplan check holds the layout to it.

Floorplan
---------

The floorplan follows the data flow from the edges inward. The host front
sits under its lanes on the north edge and the DRAM front over its lanes on
the south edge, so every lane buffer is under its own pins and the 18 lane
trees stay small. The weight banks lie under the MAC array, and the result
macros lie between the MAC array and the PHY region under the ``cmd_`` and
``res_`` pins.

.. code-block:: text

   north pins: host lanes 0..8 (x 10..180)    phy_rst_n, cmd_, res_, phy_clk in the middle (x 182..294)
   y 216 +------------------------------------------------------------------------+
         | host lane buffers,         | PHY region: pin registers in the top      |  34 um
         | aligner, SEC-DED           | rows, phy_clk domain, return FIFO         |
         |                            | (x 150..302)                              |
   y 180 | [INS0|INS1]  host data  [RES0|RES1]  [RES2|RES3]                       |  north macros, 47 um
   y 133 | sequencer  config  router  MAC array  result encode, store register    |  core band, 27 um
   y 106 | [OPD0|OPD1]  [W0|W1]  [W2|W3]  [W4|W5]  [W6|W7]                        |  south macros, 84 um
   y  22 | DRAM lane buffers, aligner, SEC-DED                                    |  DRAM band, 20 um
   y   0 +------------------------------------------------------------------------+
   west pins: core_clk, core_rst_n, scan (mid height)      south pins: DRAM lanes 0..8

.. list-table::
   :header-rows: 1

   * - placement
     - reason
   * - fronts in the edge bands
     - each lane buffer under its own pins, short lane trees, and the input
       budget spent on the pin path
   * - PHY region over the result row
     - the ``phy_clk`` tree must stay under 150 ps, so its 2,175 registers
       are kept in one band instead of spreading into the core band
   * - ``cmd_`` capture and ``res_`` launch registers beside their pins
     - the port budgets leave 410 ps inside the block, and a register at
       the pin spends none of it on wire
   * - ``phy_clk`` in the middle of its pin group, mux beside the pin
     - the tree starts at the centre of the PHY region, not at one corner
   * - result row from x 105 to the east edge
     - under the PHY region, so the macro read, the encoders and the return
       FIFO are short to the launch stage
   * - weight banks under the MAC array
     - one 256-bit row a cycle into the MAC array, and LDW data from the
       DRAM front below
   * - operand bank in the middle of the south row
     - next to the weights for MACO, with host operand data reaching it
       through the core band
   * - instruction pair at the north-west
     - between the host front that writes it and the sequencer that reads it
   * - core clock and scan pins on the west edge, mid height
     - the core band is at mid height, and the core tree reaches both macro
       rows from there

The PHY region holds every ``phy_clk`` register, every register of the
return path and the logic in front of them, back to the registers that
launch into it. The floorplan finds these cells in the timing graph, because
flat synthesis keeps module names on registers only: 18,302 cells of
3,101 um2, the flops counted at the size of their scan twins. At the
placement density of 0.60 they need 5,168 um2. The region runs from
x 150 um, 32 um west of the PHY pins, to the core's east edge (152.2 um), so
it is 34.0 um deep, 126 rows, and the result macros sit 2 um under it. A
region over the whole result row (from x 103 um, 26 um deep) let the command
decoder's registers settle 130 um west of the ``phy_clk`` pin, and the routed
tree reached 155 ps (run record "Fourth routed run"). The region steers global placement only. Legalization keeps every
cell outside a region's group out of the region, so the clock, hold and
repair buffers of its nets would land beyond its edge, and the flow drops
the region once the cells are placed. The floorplan check holds every
``phy_clk`` register inside it, within 2 um of its edge.

The ``cmd_`` capture registers, the ``res_`` launch registers with their
output inverters, the port buffers of both and the ``phy_clk`` mux (968
cells) are packed into the top 24 rows under their pins, about 55% full, so
that the later stages find room for their buffers. A few sites east of the
mux are kept clear for the root of the ``phy_clk`` tree. Each of these cells
must lie within 15 um of its pin, measured along both axes from pin centre
to cell centre. The floorplan check in CI holds that limit on the placed
design.

Each ``[A|B]`` is a mirrored pair. A is mirrored (MY) and B is in R0, so their
west-edge M4 pins face a shared channel, and the address, data and output
registers of a bank share that channel. The weight, operand and instruction
channels are about 12 um wide and about 30% full. A result macro has 521
signal pins, and a 12 um channel could not hold its registers and hold
buffers, so each result pair gets a channel of about 30 um and the write data
staging stays in the core band. Signals cross the macros on M5 and above.
Every macro input needs about 50 ps of hold at every corner, so the channels
leave room for delay cells.

We expect to move macros and bands once placement, congestion and the worst
timing paths are known.

Power
-----

Signals use M1 to M7, and M8 and M9 carry the power mesh. The static IR drop
limit is 2% per rail, with 4 mW for every active SRAM. The SRAM figure rests
on the typical-only SRAM model and is an estimate.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - reason
   * - M1, M2
     - rails on every row, 18 nm
     - the cells' own supply
   * - M5
     - straps of 0.312 um every 5.4 um for each net, over the SRAMs (whose
       supply bars are on M4) and, from release 1.4, in the core too
     - at 0.12 um the straps carried most of the drop (2.2%); at 10.8 um in
       the core a cell in a south macro channel could be 10 um of rail from
       its nearest strap of one net
   * - M8, M9
     - mesh of 1.6 um straps every 21.6 um
     - the supply pins are on M9
   * - M5 to M8 stacks
     - cuts at 78 nm, at most eight rows, four columns
     - the kit's deck wants 45 nm between V6 cuts and M6 pads at most
       0.64 um tall
   * - M8 to M9
     - cuts at 114 nm
     - the deck's cut spacing

With these the workload drops 1.58% on VDD and 1.44% on VSS (run record of
the third routed run, trial ``trial-wide-straps``).
In release 1.2, whose gates take the workload from 141.3 mW to 91.7 mW
(64 mW of either the fixed charge of the macros), the drop is 1.67% on VDD
(sign-off run ``signoff-gates-final``). Release 1.3 read 1.35% on VDD and
1.87% on VSS, the worst at clock buffers in the south macro channels; with
the core straps at 5.4 um release 1.4 reads 0.89% and 0.88% at 94.6 mW
(``signoff-spare-final``).

Spare cells
-----------

From release 1.4 the base layers carry spare cells, so that a logic fix
found after the masks are made changes metal and vias only. The spares are
sized for the patches this block has needed: ECO 1 (run record "ECO 1, first
run") and the fix of review row S3, whose patch is in ``eco/s3``. The plan is
``flow/spare_plan.tcl``; ``flow/spares.tcl`` places the spares after global
placement and ``make check_spares`` holds the routed design to the plan.

Kinds
~~~~~

================  ==========================  ======================================
kind              cell                        for
================  ==========================  ======================================
inv1, inv2        INVx1, INVx2                inversions, and two drive strengths
buf2, buf4        BUFx2, BUFx4                repair buffers on a patched net
hb1, hb4          HB1xp67, HB4xp67            hold after a patch: the delay cells
                                              of the flow's hold repair
nand2, nor2       NAND2x1, NOR2x1             two-input logic
aoi21, oai21,     AOI21x1, OAI21x1,           AND-OR and OR-AND inverting gates
aoi22, oai22      AOI22x1, OAI22x1
ao21, ao22        AO21x1, AO22x1              multiplexers (the library has none
                                              that the flow may use)
xor2, xnor2       XOR2x2, XNOR2x2             compares and parity
sdfh              SDFHx1 (LVT)                the scan flop of every register
tiehi, tielo      TIEHIx1, TIELOx1            constants
================  ==========================  ======================================

The gates are the RVT cells of the design's most common drive strengths.
A metal-only patch can add no cell, so a hold miss after it is mended with a
spare delay cell only; the routed ECO of release 1.3 needed 132 delay cells
for shift hold in the whole design.

Counts
~~~~~~

Both patches were synthesized with every other cell kind set don't-use
(``make spare_patches``, ``eco/spares.mk``), so that each patch cell has a
spare of its kind:

===============================  ==========  ==========================================
patch                            cells       kinds
===============================  ==========  ==========================================
ECO 1, its 52 cones              497         INV 137, BUF 18, HB1 3, NAND2 87, NOR2 101,
                                             AOI21 11, OAI21 14, OAI22 8, AO21 49,
                                             AO22 44, XOR2 18, XNOR2 7
ECO 1, new cells only            153         INV 36, BUF 3, NAND2 15, NOR2 28, AOI21 8,
                                             OAI21 4, OAI22 2, AO21 25, AO22 31, XOR2 1
ECO 1, repair and hold buffers   90          65 buffers on ``write_count[4]``, 25 hold
                                             buffers on the mirrors' shift paths
S3, its 2 cones                  356         mostly the tag compare; not planned
S3, new cells only               8           NOR2 3, AO22 2, AO21 1, AOI22 1, INV 1
===============================  ==========  ==========================================

"New cells only" keeps every net of the patched cones that the released
netlist already carries, as such or inverted, and is proved equal to the
patched netlist by the equivalence tool: it is what a metal fix needs. ECO
1's cones are on ``core_clk`` (36 router registers) and ``phy_clk`` (the 16
kind bits of the descriptor FIFO); S3 changes the inputs of
``u_return_path.res_valid[0]`` and ``res_valid[1]`` on ``phy_clk`` and adds
no flop. Neither patch needs a new flop; the spare flops serve a fix that
does.

Every group holds one spare of each kind. On top of that:

* the return cluster holds twice S3's new cells and one more HB1 a group;
* the mirrors hold ECO 1's 25 hold buffers as HB1;
* the router cluster (burst router and descriptor FIFO) holds ECO 1's whole
  cones on the spare kinds, 497 cells, and its 65 repair buffers, taken as
  45 BUFx2 and 20 BUFx4, so that a fix of ECO 1's class fits even as a
  full copy of its cones.

The number of groups in a cluster follows from where its registers are
placed, so it changes from one layout to the next. The counts of release 1.6
(layout run ``release16``, ``make check_spares``):

==========  ======  =====  ====================================================
cluster     groups  cells  on top of one of each kind a group
==========  ======  =====  ====================================================
return      10      216    NOR2 6, AO22 4, AO21 2, AOI22 2, INV 2, HB1 10
command     4       76
sequencer   10      190
mirrors     13      272    HB1 25
store       12      228
router      6       676    ECO 1's cones and repair buffers (562 cells)
grid        12      228
total       67      1,886  and 267 holders
==========  ======  =====  ====================================================

By kind: 189 INVx1, 84 INVx2, 124 BUFx2, 93 BUFx4, 105 HB1, 67 HB4, 154
NAND2, 174 NOR2, 78 AOI21, 81 OAI21, 69 AOI22, 75 OAI22, 118 AO21, 115 AO22,
85 XOR2, 74 XNOR2, 67 SDFH, 67 TIEHI and 67 TIELO. The 172 delay cells cover
release 1.3's routed hold repair (132) with room. The share of the design
follows from the derivation and is not set in advance (``make table_spares``,
``doc/tables/spares.rst``, which gives it for the released layout).

The same table maps each patch onto the spares of the routed design: each
patch cell, at the mean place of the registers it feeds, takes the nearest
spare of its kind that the patch has not taken. On release 1.6's layout
S3's 8 new cells all map, 16.4 um at the most; ECO 1's 153 new cells map
within 30.2 um, and its whole cones, 497 cells, within 105.3 um (29.1 um on
average).



Places
~~~~~~

The spares follow the data flow: a cluster for each unit that fixes reach
most, and an even grid over the rest of the rows.

==========  ===========================================  ================================
cluster     registers it serves                          why
==========  ===========================================  ================================
return      ``u_return_path``, ``u_result_read_fifo``    result launch and result read
                                                         under the PHY region (S3)
command     ``u_command_decoder``                        command capture, window decoder
sequencer   ``u_sequencer``                              instruction sequencing
mirrors     ``u_config_mirror``, ``u_status_mirror``     configuration and status copies
                                                         (ECO 1's hold buffers)
store       ``u_result_buffer``                          the result buffer's store control
router      ``u_burst_router``, ``u_descriptor_fifo``    ECO 1
==========  ===========================================  ================================

Places are found by query on the placed design, never by coordinates.
A cluster's groups sit at the centres of a k-centre cover of its
registers: the farthest register not yet within 20 um of a centre becomes
the next centre, until every register is. The grid puts a group at every
point of a 30 um lattice, moved out of the keep-outs by at most half a
pitch and dropped within half a pitch of another group. Centres keep 4 um
from the keep-outs:

* every macro with its halo;
* the channels: a gap under 25 um between two macros, or between a macro
  and the core edge, reaching 25 um past the macro's sides. These are the
  channels of the south macro row and the band under it, where global route
  reported all of release 1.3's congested GCells but a handful;
* the rows under the PHY pins (24 rows from the westmost ``cmd_`` or ``res_``
  pin less 12 um to the east edge), which hold the ``cmd_`` inputs' hold
  cells.

Bounds, from each register of a cluster to the nearest spare of each kind:
25 um for registers in the free rows, and 130 um for registers that
placement puts inside a keep-out. The second are the burst router's 256
stream word registers in the south channels and the band under them, whose
nearest free rows lie above the macro row. From every point of the free
rows, every kind is within 40 um. ``make check_spares`` also finds no spare
in a keep-out and none in a GCell that the route stage's global route
reports congested.

How they are held
~~~~~~~~~~~~~~~~~

Every spare is named ``spare_<cluster>_<group>_<kind>_<n>``. Every input is
tied low by the group's holders (``spare_<cluster>_<group>_hold_<k>``,
TIELOx1, 16 pins each, on nets ``..._low``) and every output is open. The
gates, ties and holders and the holder nets are dont_touch, which keeps them
through sizing, hold repair, the tree builder, the routed ECO and fill. The
flops are left free, since a dont_touch flop stops the tree builder; their
pins are on dont_touch nets and no repair touches a flop with an open
output.

The spare flops are out of the scan chains and out of the clock trees: their
clock pins are tied low. A scanned spare would be a tree sink, balanced by
the tree builder at some clock power, and the ``phy_clk`` tree has 6.5 ps of
insertion left at SS; tied flops keep the trees, the 16 chains and their
lengths, the scan figures and the clock power those of the design without
spares. The cost falls on the patch: a metal fix that uses a spare flop joins
its clock pin to a leaf net of its domain and stitches it into a chain
(scan enable, scan input from a chain flop, its output to the next scan
input), so that full scan holds after the patch.

How far a join reaches was measured on the routed design
(``scripts/spare_clock_join.tcl``, layout run ``spare-final``): each spare
flop's CLK pin is joined, in the timer's copy only, to the nearest leaf net
of its domain's tree (a clock buffer that drives register clock pins, not
behind a clock gate), the new wire taken as a straight M5 stub of the
Manhattan distance, the rest on the extracted parasitics.

==============================  ==================  ==================
figure, all joined at once      21 PHY region       48 core region
                                flops on phy_clk    flops on core_clk
==============================  ==================  ==================
distance to the named leaf      2.8 um at most      57.5 um at most
                                                    (grid flops)
``phy_clk`` insertion, skew SS  +0.0, +0.0 ps       unchanged
                                (142.8, 36.0)
``phy_clk`` insertion FF        +0.1 ps             unchanged
``core_clk`` insertion, skew    unchanged           +1.0 ps, +1.0 ps
SS                                                  (skew 70.1 ps)
``cmd_`` and ``res_`` port      unchanged           unchanged
setup slack SS                  (83.8, 126.3 ps)
func setup SS                   unchanged           -1.8 ps (+48.8)
shift hold FF, joined only      unchanged (+5.8)    unchanged
shift hold FF, joined and       +4.7 ps             -13.5 ps
stitched into a chain
==============================  ==================  ==================

So each spare flop of the PHY region lies within 2.8 um of a named
``phy_clk`` leaf buffer (the table per flop is in the script's report), and a
join leaves the 7.2 ps of insertion under the 150 ps limit and the port
budgets as they are; a single join raises its own leaf's latest sink by at
most 0.7 ps at SS. Stitched into the nearest chain link, a PHY spare leaves
4.7 ps of shift hold at FF. A core spare stitched into the nearest link of
another leaf can miss shift hold by up to 28.6 ps (a join alone misses
nothing), so a patch that stitches a core spare also puts a spare HB4 on its
new scan link, or takes a chain flop on the spare's own leaf. The grid flops
are up to 57.5 um from a usable leaf, and a join adds up to 14.7 ps to that
leaf; a patch clocks such a flop through a spare BUFx4 beside it.


What the checks see
~~~~~~~~~~~~~~~~~~~

The spares count in ``placed_cells`` and in power, and they are not hold
cells (the hold cell count takes the hold repair's names only). The
equivalence proofs of the placed netlist pass with them in: a spare drives
nothing, so no compare point sees it. No sign-off check reports a spare in
layout run ``spare-final``, so ``signoff/icefall_ndp.toml`` lists none. The
project checks see them as the table of ``make check_spares`` shows, and the
hold cell prediction of the tree stage leaves them out.

Spares used by release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 makes the fixes of review rows S3 and S9 in metal and vias on
release 1.4's routed database.

===========  =============================================  ==========================================
fix          cells                                          spares taken
===========  =============================================  ==========================================
S3           8 new gates on the inputs of                   8: groups 3 and 7 of the return cluster
             ``u_return_path.res_valid[0]`` and             and group 1 of the command cluster, within
             ``res_valid[1]`` (NOR2 2, INV 2, AO22 1,       9.6 um of the cells on their nets
             AO21 1, AOI22 1, NAND2 1)
S9           none: the two flops of ``u_core_reset_sync``   none
             are rewired
hold repair  none: no endpoint fell under its margin        none
===========  =============================================  ==========================================

The patch search of release 1.5 starts from release 1.4's synthesized
netlist, so its eight cells differ in kind from the estimate on the spare
kinds alone that sized the groups (NOR2 3, AO22 2, AO21 1, AOI22 1, INV 1).
The S9 change moves the first stage's data pin from its tie cell to the net
that drove both clears (``core_rst_n`` or ``test_mode``), and both clears to
the tie cell that holds their set pins. No spare flop is used. The run record
of release 1.5 gives each spare taken and its distance, and the layout stage
writes the map (``report/spare_map.tsv`` of its build folder), which ``make
check_spares`` reads.

A spare that a patch uses keeps its instance name
(``spare_<cluster>_<group>_<kind>_<n>``). Its inputs leave the group's
holder and its output drives a net of the design, and the patch's map names
it against the patch cell that it stands for. That map is the record of which
spares are taken, and a later fix starts from the spares that no map names.

Status of the figures
---------------------

The stage counts of derivations (c), (d) and (f) follow the RTL as built.
The burst-to-result latency of derivation (d) is measured in simulation by
the latency script, and the pointer bounds by the Gray-bus check on the first
routed design, which found all 24 buses within them (run record "First run
of the project checks"). The other times in the budgets are derivations from
the stated bounds, not measurements. The throughput comes from the workload
run, and the macro access time rests on the typical-only SRAM model.

RTL freeze
----------

The RTL is frozen from commit f6deef3, the last change to ``rtl/``. The whole
sign-off run on the third routed layout (run record "Third whole sign-off
run") passed the testbench on this RTL and on its synthesized and routed
netlists, coverage (99.5% of lines, 99.0% of branches), the mutant analysis
and the match of the routed netlist with the RTL. A later change to the RTL
needs a reason from a report, a review or a failing test, given in its
commit, and CI runs coverage on every landing.

One change was made after the freeze, for the failing ``phy_clk`` tree
check: the clock mux wrapper instantiates the SLVT AO22x2 in place of the
RVT one. The function is unchanged, and the equivalence proof and the
testbench cover it like any other change.

Release 1.1 changed the RTL only through ECO 1 (``eco/eco1``), whose patch
was applied to a copy in the build folder. Its reason is the command pair of
section "Pairing and resynchronization", and the whole sign-off run of the
ECO passed the testbench, coverage and the mutants on the patched RTL, and
the match of the ECO's routed netlist with it. After release 1.1 the patch is
folded into ``rtl/``, ``model/`` and ``tb/``.

Release 1.2 adds the clock gates of section "Clock gating": one in each SRAM
wrapper, one for each return FIFO entry and one for each aligner queue entry,
with the ``scan_en`` ports that the return path, the receive fronts and the
aligners need for them. The reason is the baseline record of release 1.1,
where the idle macros and the enable registers that reload their own value
take 57 of the 77 mW that the workload's cells draw. The write conditions
become the gates' enables, so the function is unchanged, and the testbench
locked for release 1.2 runs on this RTL.

Release 1.3 changes the RTL only in the reset path of the result reads
(section "Speed grade"): a registered copy of the core reset in the return
path and a registered flush term in the result-read FIFO. The reason is
review rows G3 and S4, and the check ``make check_reset_controls`` fails on
release 1.2's netlist. The locked testbench passes on this RTL at 833 ps.

Release 1.4 changes no RTL but a comment in ``rtl/lane_buffer.sv``; its
netlist is release 1.3's synthesized netlist, and the spare cells are added
by the layout (section "Spare cells").

Release 1.5 changes no file in ``rtl/``. Its function is release 1.4's with
the patches of ``eco/s3`` and ``eco/s9``, which make applies to a copy of
the RTL, and its layout is release 1.4's routed database with those fixes
made in metal (section "Spares used by release 1.5"). The reasons are
review rows S3 and S9.

The outline joins the targets at the freeze. Sign-off's goals bound the die
to 66,560 um2 and the core to 64,319 um2, the 304.34 x 218.70 um die and
300.02 x 214.38 um core of the floorplan.
