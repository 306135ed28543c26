Surviving mutants
=================

Sign-off's mutant analysis (default draw) left one survivor of the 30 mutants
over all modules and four of the 20 in control logic on the RTL of commit
f6deef3. The testbench was extended where a survivor changes behaviour that
the interface specifies, and each remaining survivor was traced to stimulus
that the interface does not allow.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutation
     - result
   * - 108 (control)
     - ``u_sequencer.event_stream_dropped`` held at 0 (``rtl/sequencer.sv``
       line 442)
     - caught by the new section of run ``traffic_skew0``: two stream bursts
       that no LDW or MACD waits for, one while the program runs and one
       after FINISH, must read back ``stream_dropped`` = 2 in status word 6
   * - 13 (all)
     - first stage of DRAM lane 0's reset synchronizer held at 1
       (``rtl/reset_sync.sv`` line 16)
     - survives. Lane 0 leaves reset one strobe edge before the other lanes.
       The write pointer is already clear, because the interface requires 8
       strobe edges while the reset is low, and the edges after release are
       idle words. The front stays in resynchronization until all nine
       lanes are out of reset, and the next REF comes 100 ns later.
   * - 95 (control)
     - ``u_result_read_fifo.write_full`` held at 0 (``rtl/async_fifo.sv``
       line 91)
     - caught by the new section "twelve result reads one phy_clk cycle
       apart" of run ``read_latency``. The run overfills the result-read
       FIFO, and the interface now says that only the first read is
       answered. With the mutant the ninth read's request overwrites a
       waiting one and is answered.
   * - 100 (control)
     - the clear of ``u_status_counters.counter`` lost for counter 5,
       ``dram_overruns`` (``rtl/status_counters.sv`` line 105)
     - caught by the new section "DRAM lane strobes 700 ps apart" of run
       ``stopped_lanes``. Strobes faster than ``core_clk`` overrun the lane
       buffers, ``dram_overruns`` must count, and after the REF and a clear
       it must read 0 again.
   * - 105 (control)
     - ``u_host_front.u_lane_aligner.empty`` true while words are held
       (``rtl/lane_aligner.sv`` line 105)
     - survives. Its only reader is the front's idle flag, which also needs
       all nine lanes idle for 8 core cycles. The aligner's 7-cycle timeout
       clears any leftover words first, and in the one cycle where the two
       could meet the front raises its resynchronization event, which holds
       off the REF check in the design and the mutant alike.

The probes for 95 and 105 were run on scratch copies of the RTL and are not
part of the project. With the new section the analysis catches 29 of 30 and
17 of 20 (run ``mutants-second``).

Closing the interface gaps
--------------------------

Survivors 95 and 100 changed behaviour that the interface did not specify:
result reads closer than 4 CK, and lane buffer overruns. Both are error
cases, and doc/interface.rst now gives their outcome from what the frozen RTL
does ("Reads closer than 4 CK" under Results, "Overrun" under Lane words).
The testbench follows with two sections:

* ``read_latency`` ends with twelve result reads in slot 0 of consecutive
  ``phy_clk`` cycles at RL 24. Only the first may drive ``res_valid``, the
  status copy must show the other eleven in ``late_results``, and a read
  eight cycles after the run must be answered. Two status reads 2 CK apart
  follow, of which only the first is answered and neither is counted.
* ``stopped_lanes`` sends 40 idle strobe edges 700 ps apart on the host
  front and then on the DRAM front. The overrun counter of the front must be
  above 0, the router must drop the next access until the REF, and after a
  clear every counter must read 0. A short job then checks the traffic.

Before the outcome was written down, the RTL was probed on scratch copies. In
240 runs over seeds and command phases, twelve reads one cycle apart returned
only the first burst every time, and a copy with ``write_full`` held at 0
always answered the ninth read as well. From 16 reads on, the original's
answers depend on the ``core_clk`` phase, so the section stays at twelve. A
read exactly 4 CK after the run was lost in about half of the seeds, and from
three cycles after the run on it was answered in all 130 seeds tried. The
interface gives eight cycles (10 ns). The overrun count varies with the phases
(2 to 9 in the runs seen), so the bench only requires that it counts. All 12
runs also pass in the project's simulator, besides Verilator.

Each new check failed on a bad input, the mutant itself, in the sign-off
analysis (run ``mutants-third``, logs ``mutants/runs/95.log`` and
``100.log``)::

  95:  BENCH FAIL [twelve result reads one phy_clk cycle apart] at 1796250 ps:
       res_valid[0] high at launch edge 1436 with no read due
  100: BENCH FAIL [status: overrun counters cleared] at 4080000 ps: read 37
       (status v0 h0, slot 1, RL 24) beat 4 at edge 3263:
       got 090000000000090000 expected 000000000000000000

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - ``mutants-second``
     - 29 of 30
     - 17 of 20
   * - ``mutants-third``
     - 29 of 30
     - 19 of 20

Run ``mutants-third`` was ``signoff run signoff/icefall_ndp.toml -j 4 --only
bench,mutants,coverage`` on the RTL of commit 7c51dca with the new bench.
Every one of the 12 bench runs passed, in 5.1 s of simulation together, and
coverage reached 99.45% of lines (911 of 916) and 99.00% of branches (398 of
402). Of the draw, one mutant was proved equivalent in each group, and one
more was set aside by rule (it changes only a RAM's idle pins). Survivors 13
and 105 keep their reasons above. No test within the interface was found for
them.

Release 1.2
-----------

On the RTL of release 1.2 the analysis catches 28 of 30 and 19 of 20
(CI's sign-off steps on commit 5a2c8d5). Survivors 13 and 105 are those of
release 1.0 above. The new survivor is a clock gate:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 17 (all)
     - the clock into one aligner queue entry gate inverted
       (``u_dram_front.u_lane_aligner.g_lane[4].g_entry[1]``,
       ``rtl/clock_gate.sv`` line 9)
     - survives. The gate's latch then samples the write enable while the
       clock is high, and the entry loads at the falling edge in the middle
       of the write cycle, with the same enable and the same word as at the
       rising edge that ends it. The aligner reads the entry only after the
       next rising edge, so the testbench, which runs without cell delays,
       sees no difference. Static timing would see the half-cycle path. The
       testbench is locked from release 1.2 on, so the miss stands in
       ``tb/pending``.

Release 1.6
-----------

The sequencer repairs of release 1.6 change the RTL's mutation sites, so the
draw of 30 mutants differs from release 1.5's. On the RTL of commit 859c8a1,
whose store registers were still unpacked arrays, the analysis caught 27 of
30 and 18 of 20 in control logic and could not try survivors for
equivalence (the design held a memory cell that its prover cannot model).
Two survivors changed a word counter only on its idle hold path:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 1 (all)
     - bit 2 of ``u_instruction_buffer.write_word`` forced to 1 on its hold
       path, the one taken while the writer is not writing
       (``rtl/instruction_buffer.sv`` line 77)
     - no test can catch it: the counter addresses the macro and selects the
       burst word only while ``writing`` is set, and the end of every
       collected burst loads it with 0 first. With the packed registers the
       analysis sets it aside by rule and draws another.
   * - 100 (control)
     - bit 2 of ``u_config_registers.apply_word`` forced to 0 on its hold
       path, the one taken while no packet is being applied
       (``rtl/config_registers.sv`` line 68)
     - proved equivalent by the analysis once the store registers were
       packed: every use of the word is qualified by ``applying``.
   * - 6 (all)
     - ``event_ref_mismatch`` inverted at the enable of counter 14,
       ``ref_mismatches`` (``rtl/status_counters.sv`` line 106), drawn on
       commit 8312425
     - survived the bench, which never read the counter where its value is
       known; caught by the new section of run ``traffic_skew1``
       (``ref_mismatches`` 0 after clean REFs, exactly 1 after a REF that
       finds a WR and a RD without their bursts)

On commit 34a2567 the whole sign-off run ``signoff-release16`` caught 28 of
30 and 19 of 20. Survivors 13, 17 and 106 (the former 105) keep the reasons
above.
