Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
writing it and who worked from the requirements and the plan
alone. They ran concrete cases through it step by step and recomputed its
budgets. Every finding below comes with the case that fails, and every fix is
now part of the specification. A second round, after those fixes, found six
more cases.

Bench tests are named ``test=NAME``. Checks that need a layout name the stage
that runs them. Every bench run named here passes on the RTL of the first
testbench landing (sign-off bench check, 35 of 35 items). The layout checks
are listed with the stage that runs them and their state in the README.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Descriptors were pushed for WR and RD only, but a status poll (an MPR
       read) also brings a DRAM burst. After one poll, every later DRAM
       burst is paired with the read before its own and passes the ECC check.
       A reset of one side alone leaves descriptors without bursts, or bursts
       without descriptors, until a full reset.
     - serious
     - A descriptor for every WR, RD and MPR read, in one in-order queue per
       direction. After any reset, overrun or misaligned marker the router
       drops and counts bursts and descriptors until a REF passes with both
       fronts idle.
     - ``test=traffic_skew0`` (a status poll between two streamed jobs), ``test=resets_alone``
   * - R2
     - After ``core_rst_n``, or a lane reset released through nine separate
       synchronizers, in back-to-back traffic, lane 5 restarts at word 0 of
       burst B and lane 3 one lane cycle later at word 1. Lane 3's next
       ``first`` then belongs to burst C, which is inside the skew window, and
       the aligner joins C on lane 3 to B on the other lanes for good. Port
       skew plus synchronizer spread also needs about 2.8 words of deskew,
       not two.
     - serious
     - After any reset or overrun a lane discards words until it is idle and
       starts at the next ``first`` (idle as in S1). Markers pair in order in
       four-word queues, and an unpaired marker forces resynchronization and
       is counted.
     - ``test=traffic_skew0``, ``test=traffic_skew1``, ``test=traffic_skew2``, ``test=resets_alone``
   * - R3
     - The lane clocks stop between bursts. With the DRAM side idle and its
       write pointers at 2, ``core_rst_n`` clears the core read pointers, no
       lane edge comes to clear the write side, and after the release the
       core reads a stale burst with its markers.
     - serious
     - The core side owns every lane buffer flush, loading its read pointer
       from the synchronized write pointer when it leaves reset and when a
       lane's in-reset indication falls. A lane write pointer is reset only
       by its own reset. The specification states the strobe edges the PHY
       gives during and after a lane reset.
     - ``test=stopped_lanes`` (core reset with stopped lane clocks, then a
       burst), ``test=resets_minimum``
   * - R4
     - With RL set too short, read A misses its slot. Its data then arrives
       and read B's slot launches it with ``res_valid``, and from then on
       every result read returns the previous read's data with correct ECC.
       Lowering RL with a read in flight does the same.
     - serious
     - Every result read is tagged, the launch stage sends only the entry
       whose tag is due and drops late entries, RL and map changes apply
       only while no read is scheduled, and an RL below 24 is rejected and
       flagged.
     - ``test=read_latency`` (RL below the minimum), ``test=config_timing``
       (RL change with reads in flight)
   * - R5
     - A double-bit error in a configuration packet was counted but the
       packet was still applied, so a corrupted window map could make
       ordinary host reads return result data. A double error in an
       instruction load could corrupt a count and leave the sequencer
       waiting for bursts that never come.
     - serious
     - An uncorrectable beat poisons its burst. Poisoned bursts are never
       written to the configuration registers or the instruction buffer and
       set a sticky flag, a half with a poisoned or dropped write is not
       started, and poisoned MAC or operand data marks its result vector bad.
     - ``test=ecc`` (single and double errors in every window and in the
       DRAM stream)
   * - R6
     - Sign-off needs a bound on every crossing. With clock groups the
       pointer bounds vanish. Without groups the other crossings are timed as
       synchronous, so a lane entry launched at 3.75 ns and captured by the
       core at 4.0 ns leaves 220 ps for 2,448 entry bits.
     - serious
     - No groups between functional clocks, and a maximum delay with no hold
       check for each crossing class (pointers 0.6 ns, FIFO entries 1.0 ns,
       in-reset indications, mirror handshakes, reset inputs).
     - ``signoff run --early`` and the full sign-off run's constraint and
       exception checks, in both modes
   * - R7
     - ``res_data`` carried four beats under one valid bit and RL was counted
       in ``phy_clk`` cycles. A result read in slot 1 must start at beat 2,
       and an odd RL in CK could not be set.
     - serious
     - RL in CK, ``res_valid[1:0]`` with one bit per CK, and a two-beat shift
       in the launch stage.
     - ``test=read_latency`` (both slots, even and odd RL),
       ``test=traffic_skew0`` (a status poll between two streamed jobs)
   * - R8
     - An instruction burst takes eight core cycles to write into a 64-bit
       SRAM port, while bursts arrive every 2.5 ns and the lane buffers hold
       5 ns. Operand loads during a MACO meet the same bank every cycle.
     - serious
     - The router never stalls a front and drops, with a count, what its
       target cannot take. Instruction-window writes must be at least
       11.25 ns apart (eight write cycles after the burst is collected). A host operand write wins over a MACO read, and the MACO waits.
     - ``test=spacing`` (instruction writes at the minimum spacing and
       closer, operand writes during a MACO)
   * - R9
     - The MAC has four stages but the latency table booked 3 ns for it,
       which gives 16.25 ns at 24 lanes against 16 ns.
     - serious at 24 lanes
     - The router's output register doubles as the MAC operand register.
       With the synchronizer bound and the store register of S3 the table
       now gives 13.75 ns at 32 lanes and 14.75 ns at 24.
     - the specification's derivation (d), and the latency script in
       simulation over lane-to-core phases
   * - R10
     - Counted cycle by cycle, with the descriptor FIFO read, the router,
       the channel registers and about 0.8 ns of flight on each crossing, a
       result read took 16.25 ns against 15 ns at RL 24.
     - serious
     - Result reads get their own FIFO from the decoder, whose core side
       addresses the result macros. Encoding runs straight off the macro
       outputs, a read wins over a store, and the specification derives the
       path cycle by cycle with a ``phy_clk`` cycle to spare (completed by
       S6).
     - ``test=read_latency`` (RL 24 over all phases),
       ``test=store_contention``, derivation (c)
   * - R11
     - A result macro has 521 signal pins on its west edge. A 12 um channel
       (562 um2) would need 377 um2 of address, data and output registers
       and about 190 um2 of hold delay cells, over 100% before pin escape.
     - serious
     - Channels of about 30 um for the result pairs, write data staging in
       the core band, and the result row running west to about x 90.
     - first placement and global route, with the congestion map
   * - R12
     - A MACO of 512 bursts needs 32 KB of operands, but the operand buffer
       holds 128 bursts.
     - minor
     - Operand rows wrap modulo 256 and weight rows modulo 1024, the
       measured instruction makes four passes, the counters are kept per
       instruction, and the DRAM stream is spaced at 3 ns at 24 lanes.
     - ``test=workload``
   * - R13
     - A configuration write that moves a window reaches the ``phy_clk``
       copy about 26 ns after its WR, so commands issued sooner are decoded
       against the old map.
     - minor
     - The interface states when a command first sees a new map and RL
       (40 ns after the packet's last lane word), and the specification
       derives it.
     - ``test=config_timing`` (a command at exactly that distance and one
       just before)
   * - R14
     - The worst-case read of an elastic buffer entry came 4.6 ns after its
       write, leaving 0.4 ns before the rewrite, not the 1.0 ns assumed.
     - minor
     - Any added stage is forbidden and the pointer paths are kept well
       under 0.6 ns. With the synchronizer bound of derivation (a) the
       spare is 1.35 ns.
     - the Gray-bus script on the routed design
   * - R15
     - The plan counted 21 functional reset domains instead of 20, and the
       kit has no simulation model of fakeram7_64x256.
     - minor
     - Text corrected, and the testbench carries a model for the
       ``sram_64x256`` wrapper.
     - ``test=resets_minimum`` (all 20 domains), every bench run that reads
       results

The review also checked, and found sound, the macro area (21,674 um2), the
pin counts, the outline arithmetic, the order of descriptor before burst, the
weight read path and the core tree target.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Resynchronization waited for lane cycles with ``valid`` low, which a
       stopped strobe never gives, so every burst after the REF was
       discarded.
     - serious
     - Idle is measured in core cycles. A lane is idle when no valid word
       has been read for 8 core cycles.
     - ``test=stopped_lanes``
   * - S2
     - The first burst after a lane reset was spent releasing the lane's
       reset synchronizer, so its first words were lost.
     - serious
     - After the lane reset rises, the PHY gives at least 8 strobe edges
       with ``valid`` low before the next burst.
     - ``test=stopped_lanes`` (a burst as the first strobe activity after
       the REF that follows the reset)
   * - S3
     - A store held back by a result read let the next DRAM burst reach the
       accumulators before their contents had been stored, so the stored
       vector was wrong.
     - serious
     - A 1024-bit store register between the accumulators and the result
       macros, at one more cycle of latency.
     - ``test=store_contention``
   * - S4
     - Lane input hold was checked from the mean clock arrival, which hides
       the lane tree insertion.
     - serious
     - A project hold check of every lane input from the strobe at the pin,
       with 0 ns minimum input delay, at both corners. The clock tree and
       routing stages repair hold in that timing as a mode of its own.
     - ``make check_lane_hold`` on the routed design: +21.5 ps at FF on
       ``route-third``
   * - S5
     - An MPR write (data on the address pins, no burst) left a write
       descriptor without a burst and shifted every later write.
     - serious
     - No write descriptor while MPR is enabled. At every REF with both
       fronts idle, a queue that is not empty is cleared and counted.
     - ``test=traffic_skew1`` (an MPR write, then operand and instruction writes)
   * - S6
     - The result timing left out the PHY, so data missed the CAS slot at
       CL 24.
     - serious
     - RL is defined at the DDR4 pins, counting the PHY's four CK of command
       latency and two CK of result latency. The decode takes one cycle, the
       result-read FIFO entry drives the macro address pins directly, and the
       return pointer advances with the macro read.
     - ``test=read_latency``, derivation (c)

Release 1.1: command pairs
--------------------------

The change of the pairing rules for two WR, RD or REF in one ``phy_clk``
cycle (specification, section "Pairing and resynchronization") was reviewed
the same way, by a reviewer who had the requirements, the specification and
the change alone. The review found no case in which the changed RTL pairs a
burst with a command other than its own. Its findings were in the outcome
that the documents give the host, and every one is now fixed in the
specification and the interface contract. The first row is the fault of
release 1.0 that the change mends.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P0
     - Release 1.0: a WR and a WR in one cycle. Slot 1's descriptor is
       dropped without a count, the next write burst takes the descriptor
       of the command after it, and an RL packet meant for the configuration
       window is applied from a later burst, so every later result read goes
       missing.
     - serious
     - One pair descriptor for every pair. The router resynchronizes on it
       and counts it as two dropped descriptors.
     - ``test=spacing`` (nine pairs in mid-traffic; 327 failures on the
       1.0 RTL), ``test=stopped_lanes`` (a pair after each reset)
   * - P1
     - A REF soon after the last burst of a legal read finds a front busy,
       so ``resync`` stays set and the writes that the host sends again
       after that REF are dropped too.
     - serious
     - The host reads ``resync`` after the REF and issues another REF while
       it is set. The text gives the 8.3 ns bound at the port.
     - ``test=spacing``, ``ref_too_soon`` (a REF 5.4 ns after the last lane
       word leaves ``resync`` set and a write after it is dropped; the next
       REF ends it)
   * - P2
     - A running LDW whose stream bursts are dropped waits for them for
       ever, or takes later stream bursts as its own rows. The resend rule
       named writes only.
     - serious
     - The resend rule names stream reads too, and a running LDW or MACD is
       ended by a core reset and run again. Flagging the loss in hardware
       would be a further logic change and is not part of this ECO.
     - ``test=stopped_lanes``, ``pair_during_ldw`` (the LDW keeps running
       after the REF; core reset, configuration, reload and rerun give the
       model's vector)
   * - P3
     - The counters do not tell which earlier commands were lost, because
       the two queues drain at different times, and a write cut off by the
       resynchronization is in no counter.
     - moderate
     - The host sends again every write and stream read since the last REF
       before the pair. The cut burst and its poison flag are described.
     - ``test=spacing``, ``pair_loss_window`` (earlier writes 8 to 30 CK
       before a pair: paired, cut or lost, against the counters)
   * - P4
     - After ``host_rst_n`` or ``dram_rst_n`` a pair does count (+2), and
       after ``core_rst_n`` or ``phy_rst_n`` its bursts count in
       ``bursts_dropped``, where the text said that no counter changes.
     - moderate
     - The windows and counts are given for each reset.
     - ``test=stopped_lanes``, ``pairs_after_resets`` (a pair in the first
       cycle after each of the four resets)
   * - P5
     - A slot 1 RD of a RD and RD pair in the result window: the section on
       reads closer than 4 CK would count it as late, the pair rule did not.
     - moderate
     - A slot 1 RD is not scheduled and counts in neither ``result_late``
       nor ``late_results``.
     - ``test=spacing``, ``pair_in_traffic`` (RD and RD, WR and RD pairs:
       slot 1 unanswered, ``result_late`` and ``late_results`` unchanged)
   * - P6
     - A burst whose first word is at the port just before the pair may be
       paired, cut or dropped, and overlapping words may count as unpaired
       markers. The text gave neither.
     - moderate
     - The window is given at the port (E0 - 4.4 ns to E0 + 0.05 ns), with
       the order free inside it, and the unpaired count is named. The
       reviewer's E0 - 3.4 ns left out the cycle in which a first word is
       taken and then cut; the bench found a cut at E0 - 3.58 ns.
     - ``test=spacing``, ``pair_loss_window`` (cut bursts measured from
       E0 - 3.83 to E0 - 1.83 ns over 48 seeds)
   * - P7
     - A REF in the cycle after a WR and WR pair ends the resynchronization
       before the pair's bursts arrive, and a burst of the pair takes the
       next descriptor.
     - minor
     - The outcome is stated for commands that keep DDR4 timing around the
       pair. A REF so close breaks tRFC rules twice over, as it does for a
       single WR in release 1.0.
     - none: outside the timing that the interface allows
   * - P8
     - The interface listed ACT, PRE and MRS effects in a pair, which cannot
       occur there, and left out auto precharge.
     - minor
     - A10 of a WR or RD in either slot closes its bank.
     - ``test=spacing``, ``pairs_with_auto_precharge`` (REF and RD with A10
       in each slot order; the next result RD without ACT launches nothing)
   * - P9
     - Text of release 1.0 left in the descriptor table, the list of
       resynchronization causes and the status table.
     - minor
     - Updated.
     - the review of the documents; the router's pair input is covered by
       ``test=spacing``, ``test=stopped_lanes`` and ``test=resets_minimum``

Release 1.2: clock gating and hold repair
-----------------------------------------

The plan of release 1.2 (specification, sections "Clock gating" and "Hold
repair") changes the clock architecture, and was reviewed by a reviewer who
had the requirements, the specification, the plan and the baseline record
alone. The reviewer ran cases through the plan and recomputed its figures
from the baseline record and the kit's Liberty. No case was found in which a
gate changes what a register or a macro loads. The rows name the run or
check that answers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Nothing bounded the macro clock arrival behind its gate. An ICGx8DC
       takes 48 ps at SS into the macro pin where release 1.1's buffer took
       29 ps, and a macro clocked that much after its registers would take
       the result macros' write data from a need of 33 ps to about 57 ps,
       break the unbuffered operand write data at FF and push the
       ``core_clk`` skew past 80 ps.
     - serious
     - ``scripts/macro_clocks.tcl`` prints each macro's arrival against the
       median of the registers that feed it, with a bound of 15 ps late.
       With the tree builder hanging the gates, every macro of the first
       routed run comes 3.5 to 19.9 ps before its registers at SS and at
       most 6.6 ps after them at FF (release 1.1: 0.2 to 17.4 ps before at
       SS, at most 7.8 ps after at FF).
     - ``make macro_clocks``, the clock tree check (macro pins counted),
       sign-off setup and hold
   * - G2
     - The plan put the gate's lead at about 30 ps, below the library
       figures (ICGx2 37 to 66 ps, enable setup 71 ps; ICGx8DC 48 ps, 119
       ps), and the aligner enable takes the front's worst setup path.
     - moderate
     - Library figures in the plan. The worst enable slack of each kind of
       gate is listed: on the first routed run 203.4 ps at SS for the
       macros, 205.3 ps for the inferred gates, 266.4 ps for release 1.0's
       and 502.7 ps for the entry gates. The aligner gates stay.
     - ``make macro_clocks``, sign-off setup
   * - G3
     - An asserting core reset reaches the result macros' ``ce`` and ``we``
       in the same cycle through the result-read FIFO's flush, with no
       register. A reset that falls just before a clock edge moves a gate
       enable inside its setup window, and the gate can pass a runt pulse
       while the macro's inputs change.
     - moderate
     - Not fixed in release 1.2. The same path reached the macros' ``ce_in``
       and ``we_in`` pins in release 1.1 with the same outcome for the row
       being accessed; the gate moves the hazard onto the macro clock but
       adds no new path. Fixed in release 1.3: the result-read FIFO's valid
       and the return path's ready take registered copies of the core reset,
       and the transfer itself keeps the reset (row S4).
     - ``make check_reset_controls`` (fails on release 1.2's netlist, 36 of
       168 pins)
   * - G4
     - The 5 ps tree-stage margin rested on routing raising every class,
       which the baseline does not show for the other functional paths and
       the ECO's cells (13 and 17 ps lost from tree to routed stage).
     - moderate
     - The reason is restated: the route stage's 10 ps repair on global
       routes takes what the tree stage leaves, and the routed ECO times
       with sign-off's extraction. The first routed runs of release 1.2
       left 5 and 2 endpoints under 5 ps for the ECO stage.
     - ECO stage endpoint count in the run record, sign-off hold
   * - G5
     - One delay cell for each lane input and two for each ``cmd_`` input
       do not reach the need with a 5 ps margin on the weak edge of HB4xp67,
       and the goal of 5,500 had no derivation.
     - moderate
     - The derivation is in the baseline record class by class (3,915
       cells, with about 40% above it for the gated clocking), and the text
       gives one or two cells for the lanes and three for ``cmd_``.
     - the hold cell count check (``make check_hold_cells``), sign-off hold
   * - G6
     - Fourteen inferred gates sit behind the release 1.0 gates of the
       instruction burst buffer and configuration packet and save no clock
       power, and their registers were counted twice.
     - minor
     - They are kept, because they take the place of 792 enable
       multiplexers, and the counts are restated (about 5,490 registers
       newly stopped).
     - the synthesis register record
   * - G7
     - Behind a gate a macro's read data holds the last word, where the
       testbench's model makes it unknown after a cycle without ``ce``, so
       a reader that took stale data would no longer fail the bench.
     - minor
     - Stated in the specification as a weakness of the locked testbench.
       Release 1.1's bench, with the macros clocked on every edge, passed
       on the same readers.
     - none: listed weakness
   * - G8
     - The floorplan stage joined the inferred gates to ``scan_en`` by
       name and only printed a count, so a renamed gate would keep its test
       enable low.
     - minor
     - The stage fails unless every register gate has ``scan_en`` on its
       test enable. The macro gates' test enable is tied low by design and
       the text says so.
     - the floorplan stage, the scan shift check on every chain
   * - G9
     - Figures of the plan did not match the records: 11.8 mW of enable
       registers (11.6), 67,699 cells (release 1.1 synthesized to 68,063),
       some 40 ps of derate spread (about 30), two cycles of settling (one),
       and a mid-range delay against a maximum for HB4xp67 and BUFx4.
     - minor
     - Corrected. The 58,404 cells are measured, and the buffer trees of the
       removed enables account for the reduction beyond the multiplexers.
     - the documents
   * - G10
     - The sign-off crossing entry ``*return_entry*`` matched the new entry
       gates and their clock nets, and the synthesis exceptions left the
       mirrors' core-side hold registers to the tool's own rule.
     - minor
     - Register-only patterns in the sign-off configuration and the
       constraints, and ``*_mirror.*`` in the exceptions.
     - sign-off crossings and sdc checks

Release 1.3: the speed grade
----------------------------

The plan of release 1.3 (specification, section "Speed grade") runs
``core_clk`` at 833 ps and fixes review row G3. It was reviewed by a reviewer
who had the requirements, the specification, the plan and the changed RTL,
constraints and scripts. The reviewer ran the bench tests at the grade with
a probe in the return path, swept the pair window, traced the fan-in of
every macro and read the routed trial of the grade. Every bound that counts
core cycles was found to hold at 833 ps. Rows S7 and S8 came from the
derivation of the documents' times at the grade.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The command pair windows were not derived again. The router decides
       on a burst no sooner than five core cycles after the lane edge of its
       first word, and the pair descriptor sets ``resync`` up to 2.05 ns and
       three core cycles after E0, so a burst is always dropped only from
       E0 + 2.05 ns less two core cycles: 0.05 ns at 1.0 GHz, 0.384 ns at
       833 ps. A write whose first word comes 0.2 ns after E0 can be paired
       or cut where the interface said it is dropped.
     - moderate
     - The interface and the specification give the windows in core cycles
       and at 833 ps (dropped from E0 + 0.384 ns, paired as usual before
       E0 - 4.4 ns, the order free between).
     - the derivation; ``tb/pending`` row ``pair_window_at_grade``, since
       the testbench has no cell or wire delay
   * - S2
     - The contract and the hand-off still described a 1.0 GHz core: the
       interface, the integration notes, the README and the specification's
       clock table, derivations (a) to (f), reset tables and crossing table.
       The plan did not say which core period the block is specified at.
     - moderate
     - Every time that rests on core cycles is given in core cycles and at
       833 ps, and the specification says that release 1.3 is specified and
       signed off at 833 ps, release 1.2 at 1000 ps. Recomputed at 833 ps,
       the 64 ns and 100 ns reset rules, the 40 ns configuration rule, the
       11.25 ns write spacing, the aligner's skew limit, the elastic buffer
       spare and the result read spare all hold.
     - the documents; ``test=spacing``, ``test=resets_minimum``,
       ``test=config_timing`` and ``test=read_latency`` at the grade
   * - S3
     - A result burst is cut in half when the ``phy_clk`` side sees a core
       reset between the two cycles of the burst: the flush drops
       ``head_valid``, ``res_valid`` is 11 and then 00, and neither
       ``result_late`` nor ``late_results`` counts the read. This is older
       than the grade and occurs at 1.0 GHz as well (29 cut bursts in 24
       runs of ``test=resets_alone`` and ``test=resets_minimum``, each of
       which passes because the model does not judge results around a core
       reset).
     - moderate
     - Not fixed in releases 1.3 and 1.4. Fixed in release 1.5 in metal
       (``eco/s3``, eight spare gates): both valid bits of a burst's second
       cycle follow the start (``burst_late``) instead of ``head_valid``, so
       a started burst finishes from its entry, which the read pointer keeps
       to the end of that cycle. A read launched after the ``phy_clk`` side
       sees the reset is late as before.
     - a bench case with a core reset whose flush reaches the ``phy_clk``
       side between the two cycles of a result burst, judged on
       ``res_valid`` and the data: it fails on release 1.4's RTL (11 then
       00, no late count) and passes on release 1.5's (``eco/s3/README.rst``);
       run ``signoff-release15``
   * - S4
     - The first G3 fix let the return path take a result read at the first
       core edge in reset, where every other core register takes the reset.
       The requirements allow no port to accept a transfer while the logic
       behind it is in reset.
     - minor
     - The registered copies serve the macro pins and gate enables only. The
       FIFO's read pointer still flushes at the first edge in reset, and the
       return path takes the read only outside reset, so the macros may
       read at that edge but no transfer is taken. A store waiting in the
       store register yields to that read and is cleared with the reset, as
       with a reset one edge earlier.
     - ``make check_reset_controls``; the bench at the grade
   * - S5
     - ``check_reset_controls`` traced the four result macros only, though
       every SRAM keeps its contents over a core reset. The aligner entry
       gates and the accumulator gate are still reached from the core reset
       without a register, and their registers are reset or unread in reset.
     - minor
     - The check finds the 16 macros by library cell and the gate beside
       each, 168 pins, and runs in the layout tool as the other checks do.
       The remaining register gates are named in the specification.
     - ``make check_reset_controls`` on release 1.2's and 1.3's netlists
   * - S6
     - Estimates were stated as results: the synthesis and tree-stage slacks,
       "about +30 ps", "about 96 mW", and the weight read path, which rests
       on the typical-only SRAM view's 218 ps. The class table counted the
       five result macro endpoints twice.
     - minor
     - Marked as estimates, replaced by the signed-off figures, count
       corrected. The weight-word register stays the fallback.
     - the sign-off run of release 1.3
   * - S7
     - The paired-as-usual bound of a command pair counted one core cycle
       for a cut burst, but the second word can reach the router two core
       cycles after the first. At 1.0 GHz the bound should have read
       E0 - 4.65 ns, not E0 - 4.4 ns; the testbench saw a cut at
       E0 - 3.94 ns, inside both.
     - minor
     - The bound counts two core cycles: 0.6 ns less six core cycles, which
       is E0 - 4.4 ns at 833 ps.
     - the derivation; ``test=spacing`` over 120 seeds at both periods
   * - S8
     - The second-REF window of the recovery rule (8.3 ns after the last
       lane word) could not be derived from the RTL. The count gives 0.5 ns
       and eleven core cycles, 11.5 ns at 1.0 GHz, and a swept REF in the
       testbench found a front still busy at 8.70 ns at 1.0 GHz.
     - minor
     - The interface gives 0.5 ns and eleven core cycles, 9.7 ns at 833 ps.
       Release 1.2's note of 8.3 ns was too short.
     - the derivation; a REF sweep over 60 seeds at each period (a copy of
       the bench, not committed)

Release 1.4: spare cells
------------------------

Release 1.4 lays out release 1.3's function again with spare cells
(specification, section "Spare cells"). Before its synthesis the result
macros' reset path was timed for a late value of the registers that sample
the asserting core reset (specification, section "Reset copies at the first
edge in reset"), and a first form of a fix was given to a reviewer who had
the finding, the changed RTL and the specification and who traced the fan-in
of every macro pin on release 1.3's routed database.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S9
     - The registered copies of G3 (``core_running``, the result-read
       FIFO's ``read_leaving_reset``) and the FIFO's read pointer sample an
       asynchronously asserting reset at the first edge in reset with 166.8
       to 203.6 ps to resolve. A copy that resolves into reset later than
       its slack while a result read is at the FIFO head lets ``we_in`` see
       no read while ``ce_in``, the gate enable and the address still see
       it: the macros of that half write the store register into the read's
       vector, which a core reset must keep.
     - moderate
     - Not fixed in release 1.4. A first form (both copies and the read
       FIFO's flush behind a two-flop synchronizer) was found incomplete:
       the return FIFO's write pointer, which takes a read at E1 with the
       raw reset in its enable, then reaches the same pins through its full
       flag at 177.7 ps, and the weight, instruction and operand macros have
       single samplers of the raw reset of the same kind. The rate rests on
       the scan flop's resolution time constant at SS, not characterized.
       Fixed in release 1.5 (``eco/s9``): ``u_core_reset_sync`` asserts on
       ``core_clk`` (``SYNC_ASSERT``), so its first stage is the only
       register that samples the raw reset and every core register and
       macro pin sees a timed path from the second stage. The core takes
       the reset two core cycles later. In metal the synchronizer's two
       flops are rewired and no cell is added.
     - the specification's slack table (``scripts/reset_copy_slack.tcl`` on
       release 1.3's routed database) for the fault; for the fix, the reset
       check extended so that the raw core reset may reach a register only
       at the data pin of ``u_core_reset_sync``'s first stage, with
       asynchronous clear-to-output arcs counted as paths, which fails on
       release 1.4's netlist and passes on release 1.5's; run ``signoff-release15``
       and ``make r15_check_faults``
   * - S10
     - The reset output bench passed with any one reset input held
       inactive: it read only ``res_valid`` and ``scan_out``, and a domain
       never reset still shows ``res_valid`` low, since the simulator takes
       the else branch of a synchronous reset on an unknown value.
     - moderate
     - The bench checks, for all 20 domains, that the synchronized reset was
       asserted and released and that the domain's control nets stay known
       from the release on.
     - ``make check_faults``: ``+no_reset=phy_rst_n`` fails naming the
       ``phy`` domain

Release 1.5: the fixes of S3 and S9 in metal
--------------------------------------------

Release 1.5 makes the fixes of rows S3 and S9 in metal and vias on release
1.4's routed database, with the patches of ``eco/s3`` and ``eco/s9`` applied
by make to a copy of the RTL (specification, sections "Core reset timing"
and "Spares used by release 1.5"). Rows S11 to S14 are cases that a
reading of the plan found. Rows S15 and S16 come from the plan's review,
which also found the netlist edit not yet written (now the edit of row S12)
and no check that told release 1.4's netlist from release 1.5's (now the
reset check of row S9).

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S11
     - The checks of release 1.5 read the design description and sign-off
       configuration of release 1.4, which name ``rtl/`` and release 1.4's
       database, unless release 1.5 has its own. The bench, the equivalence
       proof and the timing of a 1.5 run then check 1.4's sources and pass
       without either fix.
     - serious
     - Release 1.5 has its own design description, naming the patched copy
       of the RTL and the ECO's database, and its own sign-off
       configuration with the same limits, a ``[frozen]`` table and its own
       targets. CI runs the checks of both releases.
     - the bench with the S3 cases fails on release 1.4's RTL and passes on
       release 1.5's (``eco/s3/README.rst``); CI runs the function checks of
       both configurations, and run ``signoff-release15`` used release 1.5's
   * - S12
     - The layout stage's cone copy rebuilds the logic in front of changed
       data pins and cannot move a clear pin. S9 moves the clears of
       ``u_core_reset_sync``'s two flops, so the cone copy alone leaves both
       clears on the raw reset: the database keeps release 1.4's
       asynchronous assertion while the patched RTL has none.
     - serious
     - A committed netlist edit of the two flops, made before the cone
       search: the first stage's data pin moves from its tie cell to the
       net that drove both clears, and both clears move to the tie cell
       that holds their set pins. No cell is added.
     - sign-off's ``equiv`` (against the patched RTL synthesized again) and
       ``rtl`` (against the patched RTL) on release 1.5's routed netlist,
       run ``signoff-release15``; the reset check fails on release 1.4's
       netlist, whose clears are still on the raw reset
   * - S13
     - One ``reset_sync`` module serves all 20 domains. A change of the
       module for the core would also make the ``phy_clk`` and 18 lane
       synchronizers assert on their clocks, and with ``phy_clk`` or a
       strobe stopped their partners would no longer see them in reset. A
       bench run with every clock running shows no difference.
     - moderate
     - The parameter ``SYNC_ASSERT``, off by default, is set on
       ``u_core_reset_sync`` alone, and the other 19 instances keep the
       asynchronous assertion.
     - ``make check_faults``: the reset output bench with ``+stop_phy_clk``
       still fails as in release 1.4 (the ``phy`` domain sees its reset,
       and a control output is unknown); on a copy whose ``phy_clk``
       synchronizer asserts on its clock, ``phy`` never sees its reset, the
       core's control nets go unknown with it, and the fault case fails
       because the message changes
   * - S14
     - The ECO stage starts from release 1.4's routed database as make
       rebuilds it from the frozen RTL and scripts, and nothing compares
       that rebuild with the released database. A tool or script change
       that moves a single cell would put the metal fix on a base that
       differs from the masks.
     - serious
     - A committed fingerprint of release 1.4's routed DEF: every
       instance with its master, place and orientation, fill included. The
       stage stops unless the rebuilt start matches it.
     - a start with one instance moved stops the stage (``make
       r15_check_faults``); the clean run of ``signoff-release15`` matched
   * - S15
     - Leaving test mode with ``core_rst_n`` already low: scan shift fills
       both stages of the core synchronizer with ones, and when
       ``test_mode`` falls release 1.4 cleared them at once, while release
       1.5 keeps ``core_reset_n`` high for two more core edges, so the core
       runs at E1 and E2 from the state that scan left and takes the reset
       at E3.
     - minor
     - Accepted and stated in the plan and the interface contract: scan
       shift has already written the macros at random, nothing that
       survives a reset is at stake, and the core takes the reset at E3.
     - a simulation of both synchronizer forms through the fall of
       ``test_mode`` with the reset held low (``core_reset_n`` 0, 0, 0 in
       release 1.4 and 1, 1, 0 in release 1.5 at the fall and the first two
       edges)
   * - S16
     - The plan gave the core reset as acting "2.5 ns at most from the
       pin", which leaves out a first stage that resolves one edge late and
       the flop's setup window, and named no document to update; the
       specification's minimum reset table and the interface's reset
       outcomes still gave release 1.4's times.
     - minor
     - The plan and the documents give 1.67 to 3.38 ns to the core's
       registers and 2.08 to 5.70 ns to the ``phy_clk`` side's view
       (specification, section "Core reset timing"), and the minimum reset
       table takes the new rows.
     - the specification's derivation; 64 ns still covers the longest need
       (10.1 ns)


Release 1.6: the sequencer's function
-------------------------------------

Three faults of the sequencer that a host following the interface document
could reach were found in release 1.5's RTL by running concrete programs
against the document's rules. Release 1.6 repairs them in the RTL and is
laid out again (specification, sections "Sequencer" and "Requests that
meet"). Each test below fails on release 1.5's RTL and passes on release
1.6's (run record "Release 1.6").

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S17
     - An LDW retires at the first word of its last burst, and its last row
       is written two or three cycles later. At 32 lanes a MACO right after
       it, or a MACD whose first word arrives in that cycle, reads a weight
       row in the bank being written, and the weight buffer gives the bank to
       the write, so the MAC takes another row. At 24 lanes the MAC reads
       behind its word queue, and an LDW right after a MACD writes its first
       row while the MAC still reads the MACD's last ones.
     - serious
     - At 32 lanes a MACO read or a MACD first word in the bank of the LDW's
       last row waits out its write cycle (the MACD's burst is dropped and
       counted, which 8 CK spacing never causes). At 24 lanes an LDW takes
       its first burst only when the MAC has no weight read left.
     - ``test=ldw_then_mac`` (32 lanes), ``make bench_variants``
       (``macd_then_ldw`` at 24 lanes, 4 CK), the weight-meeting assertion
   * - S18
     - A STORE waited for the previous STORE's token to leave the MAC
       pipeline and for the store register to be written. Between one-burst
       MACDs that wait was longer than the stream-burst interval at 24 lanes
       and 1.0 GHz with stream reads 8 CK apart, and at 32 lanes with 4 CK,
       so the next MACD issued after its burst had arrived, the burst was
       dropped and the program hung.
     - serious
     - Two store registers, loaded in turn, and a STORE issues while fewer
       than two stores are owed from issue to macro write.
     - ``test=store_pairs`` (32 lanes, 4 CK), ``make bench_variants``
       (24 lanes at 1.0 GHz, 8 CK), the store-register assertion
   * - S19
     - A start of the half whose instruction burst is still being collected
       or written took effect at once. The writer then stopped, marked the
       half bad and counted a dropped burst, and the program ran on a half
       that was partly old.
     - serious
     - The start waits until the writer ends that burst, then takes effect
       or is refused if the half is bad. A start that comes while one waits
       is refused.
     - ``test=start_after_write`` (a start in each of words 0 to 3 of a
       packet 8 CK after the instruction write), at 1.0 GHz in ``make
       bench_variants``
