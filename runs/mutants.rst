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
     - survives. At the highest read rate the interface allows (one read
       every 4 CK) the FIFO, as its writer sees it, peaked at 3 of 4 entries
       over 16 seeds of ``read_latency`` and a scratch bench of long read
       runs at RL 24, 37, 50 and 63. Only reads closer than 4 CK fill it,
       and the interface gives no outcome for those.
   * - 100 (control)
     - the clear of ``u_status_counters.counter`` lost for counter 5,
       ``dram_overruns`` (``rtl/status_counters.sv`` line 105)
     - survives. A lane buffer overruns only when its strobe writes faster
       than the core reads, which 800 MHz lanes into a 1.0 GHz core cannot
       do within the interface. No run saw an overrun.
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

Two gaps in the interface came out of this. It gives no outcome for result
reads closer than 4 CK, although the RTL counts them as late, and it gives
no stimulus that makes the overrun counters of status word 4 count. Either,
once specified, would make a survivor testable.
