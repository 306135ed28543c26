Icefall-NDP interface
=====================

Icefall-NDP sits on the data buffer of a DDR4 buffered DIMM. It sees the
host's commands on ``phy_clk``, the host write data and the DRAM read data
through two receive fronts of nine byte lanes, and returns results and status
on the host side. This document gives everything that is visible at the
ports and in the registers, so that the block can be verified from it. The
reasons behind the numbers are in the specification.

Conventions
-----------

* CK is the DDR4 clock, 0.625 ns at DDR4-3200. ``phy_clk`` is CK/2
  (1.25 ns), and one ``phy_clk`` cycle carries two command slots and four
  data beats.
* Every reset is active low. "Captured at edge E" means the value present at
  the port just before the rising edge E of the port's clock.
* A burst is one BL8 transfer: eight beats of 72 bits, 64 data bits and
  8 check bits a beat. Byte ``k`` of a burst (``k`` = 0..63) is data byte
  ``k mod 8`` (byte lane) of beat ``k / 8``.
* Burst chop (BC4), write CRC and data bus inversion are not supported.
  The host must run with fixed BL8.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``host_laneN_clk`` (N = 0..8)
     - in
     - 1
     - own
     - north
     - divided strobe of host byte lane N, 800 MHz while a burst is
       transferred; may stop between bursts
   * - ``host_laneN_data``
     - in
     - 32
     - ``host_laneN_clk``
     - north
     - four beats of lane N, beat b in bits ``[8b+7:8b]``; lane 8 carries
       the check byte
   * - ``host_laneN_valid``
     - in
     - 1
     - ``host_laneN_clk``
     - north
     - the word carries burst data
   * - ``host_laneN_first``
     - in
     - 1
     - ``host_laneN_clk``
     - north
     - the word holds beats 0..3 of a burst (only with ``valid``)
   * - ``dram_laneN_*``
     - in
     -
     - ``dram_laneN_clk``
     - south
     - as the host lanes, for DRAM read data
   * - ``cmd_cs_n[1:0]``
     - in
     - 2
     - ``phy_clk``
     - north
     - chip select of slot 0 (bit 0) and slot 1 (bit 1)
   * - ``cmd_act_n[1:0]``
     - in
     - 2
     - ``phy_clk``
     - north
     - ACT_n of each slot
   * - ``cmd_bg[3:0]``
     - in
     - 4
     - ``phy_clk``
     - north
     - BG1..BG0 of slot s in ``[2s+1:2s]``
   * - ``cmd_ba[3:0]``
     - in
     - 4
     - ``phy_clk``
     - north
     - BA1..BA0 of slot s in ``[2s+1:2s]``
   * - ``cmd_addr[35:0]``
     - in
     - 36
     - ``phy_clk``
     - north
     - A17..A0 of slot s in ``[18s+17:18s]`` (A16 = RAS_n, A15 = CAS_n,
       A14 = WE_n when ACT_n is high)
   * - ``res_data[287:0]``
     - out
     - 288
     - ``phy_clk``
     - north
     - four result beats; byte lane L (0..8) in ``[32L+31:32L]``, beat b
       of that lane in ``[32L+8b+7:32L+8b]``
   * - ``res_valid[1:0]``
     - out
     - 2
     - ``phy_clk``
     - north
     - bit 0: beats 0 and 1 carry data (first CK); bit 1: beats 2 and 3
       (second CK)
   * - ``phy_clk``
     - in
     - 1
     -
     - north
     - host CK/2, 800 MHz
   * - ``phy_rst_n``
     - in
     - 1
     - async
     - north
     - reset of the ``phy_clk`` domain
   * - ``host_rst_n``
     - in
     - 1
     - async
     - north
     - reset of the nine host lane domains
   * - ``dram_rst_n``
     - in
     - 1
     - async
     - south
     - reset of the nine DRAM lane domains
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 1.2 GHz (833 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - reset of the core domain, taken on ``core_clk`` (see Resets)
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - scan shift clock, 100 MHz, used only with ``test_mode`` high
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 selects ``scan_clk`` for every functional clock; 0 in operation
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - west
     - scan shift enable; 0 in operation
   * - ``scan_in[15:0]``
     - in
     - 16
     - ``scan_clk``
     - west
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - ``scan_clk``
     - west
     - scan chain outputs (0 in the RTL; the chains are stitched in layout)

Modes
-----

In ``func``, ``test_mode`` and ``scan_en`` are 0 and the 20 functional clocks
run. In ``shift``, both are 1 and only ``scan_clk`` runs. Scan capture is not a
supported mode.

Lane words
----------

Each lane clock edge writes one word into that lane's elastic buffer, with its
``valid`` and ``first`` bits. A burst is two words on each of the nine lanes of
a front: the word with ``first`` (beats 0..3) and the next valid word
(beats 4..7). Between bursts the strobe may stop, or run with ``valid`` low.

The lanes of one front may be skewed by up to two lane cycles against each
other at the port. The engine lines them up by pairing ``first`` markers in
order. Lane 8 carries the Hsiao (72,64) check byte of each beat: beat b of a
burst is the 72-bit code word ``{lane8 byte b, lane7 byte b, ..., lane0 byte b}``
with data bits ``[63:0]`` = ``{lane7 byte b, ..., lane0 byte b}``.

The Hsiao code is defined in the specification (section "SEC-DED code"). A
beat with a single-bit error is corrected and counted. A beat with a detected
double error is counted and poisons its burst.

**Overrun.** Each lane buffer holds four words, and the core reads one word
per ``core_clk`` cycle. At 833 ps that is 1.5 reads in every 1250 ps lane
cycle, so the core reads each word in the cycle in which its pointer arrives
and is done with the entry at least 1.85 ns before the strobe writes it again
(specification, derivation (b)). 800 MHz strobes into the 1.2 GHz core
therefore never overrun it. A lane whose strobe writes faster than
``core_clk`` reads does overrun, for example a strobe edge every 700 ps, or
``core_clk`` slower than the strobe. The buffer then drops the words it holds,
and ``host_overruns`` or ``dram_overruns`` counts once for every core cycle in
which a lane of that front overruns. The front discards words until its nine
lanes have been idle together for 8 core cycles, ``resync`` is set and
``resyncs`` counts, and the router drops every burst and descriptor until the
next REF with both fronts idle, counting them in ``bursts_dropped`` and
``descriptors_dropped``. A burst that is on the lanes while they overrun may
be lost or may reach its target with wrong data, so the host must send it
again after the REF.

Commands
--------

Commands are decoded per slot, in slot order (slot 0 before slot 1), with
``cs_n`` low. With ``act_n`` low the slot is ACT: bank ``{BG, BA}`` (0..15)
opens row ``A17..A0``. With ``act_n`` high, ``{A16, A15, A14}`` gives:

===========  ======================  =============================================
RAS,CAS,WE   command                 engine action
===========  ======================  =============================================
0,0,0        MRS                     MR3 (BG0 = 0, BA = 3) is tracked: A2 = MPR
                                     enable, A1..A0 = MPR page
0,0,1        REF                     REF marker to the core
0,1,0        PRE                     bank closed (A10 = 1: all banks)
1,0,0        WR                      write descriptor (not while MPR is enabled)
1,0,1        RD                      read descriptor; result or status read
other        ZQ, NOP, reserved       none
===========  ======================  =============================================

WR and RD carry the column in A9..A0; the burst index is A9..A3 (0..127).
A10 (auto precharge) closes the bank after the access; A12 is ignored (BL8).

**Descriptors.** Every RD (with or without MPR) brings one DRAM-side burst,
and every WR outside MPR mode brings one host-side burst. The engine pairs
bursts with these commands by order alone. A WR while MPR is enabled (an MPR
write) has no data burst and is ignored.

**Two commands in one cycle.** DDR4 timing allows at most one WR, RD or REF
in a ``phy_clk`` cycle. Should both slots carry one (an MPR write does not
count), whichever the two commands are, the engine treats the cycle as a
command pair:

* auto precharge (A10) of a WR or RD in either slot closes its bank as usual,
  and a result or status read in slot 0 is served at its RL;
* a RD in slot 1 gets no result, and counts neither in ``result_late`` nor in
  ``late_results``;
* ``descriptors_dropped`` grows by two, ``resync`` is set and ``resyncs``
  counts (unless ``resync`` was already set);
* every burst whose first lane word is at the port 0.384 ns or more after
  the pair's capture edge E0 (2.05 ns less two core cycles) is dropped and
  counted in ``bursts_dropped``,
  the pair's own bursts included, until a REF with both fronts idle ends
  ``resync``; a REF that is part of the pair does not count;
* a burst whose first lane word is at the port before E0 - 4.4 ns (0.6 ns
  less six core cycles) is paired as usual, and one in between is paired,
  dropped and counted, or passed on with a poisoned second word (the order
  is free);
* earlier WR and RD commands whose bursts are dropped are counted in
  ``descriptors_dropped`` as well;
* overlapping words of a WR and WR or RD and RD pair may also count in
  ``host_unpaired`` or ``dram_unpaired``.

No burst is paired with a command other than its own, provided that the
commands around the pair keep DDR4 timing (no REF before the pair's bursts
have left the fronts). To recover, the host issues a REF, reads ``resync``
until it is 0 (issuing another REF if the first was captured less than 9.7 ns
after the last lane word of either front, which is 0.5 ns and eleven core
cycles), and sends again every write and stream read since the last REF before
the pair. When an LDW or MACD was running it resets the core, writes the
configuration again, reloads any half that was marked bad before the reset
(status word 0) and starts the program again,
because the counters do not tell which stream reads were lost. A pair while
the core or ``phy_clk`` side is in reset, or up to 5.83 ns after that reset
rises, is lost without a count and its bursts are dropped and counted in
``bursts_dropped``. The specification (section "Pairing and
resynchronization") derives these windows in core cycles, and the times here
are at 833 ps.

Windows
-------

A window is one row of one bank. A WR or RD matches a window when its bank is
the window's bank, the bank is open, its open row is the window's row, and the
window is enabled. WR commands are matched against the write windows, RD
commands (MPR disabled) against the read windows. Where windows overlap, the
first in this table wins.

=============  ======  ===========================================  =======================
window         dir     burst index b (A9..A3)                       reset location
=============  ======  ===========================================  =======================
configuration  write   any; the burst is a configuration packet     bank 15, row 0x3FFFF
instruction    write   half ``b[5]``, instructions ``8*b[4:0]``     disabled
                       to ``8*b[4:0]+7``; ``b[6]`` is ignored
operand        write   operand rows ``2b`` and ``2b+1``             disabled
result         read    result vector ``b[6:1]``, half ``b[0]``      disabled
stream         read    next burst of the running LDW or MACD        disabled
=============  ======  ===========================================  =======================

Any other WR or RD is ordinary DRAM traffic: its burst is paired and dropped
without a count.

Configuration packets
---------------------

A burst written to the configuration window is a packet of eight 64-bit words,
word i being beat i. The words are applied in order, one per core cycle.

===========  ======================================================
bits         field
===========  ======================================================
``[63:60]``  op: 0 none, 1 write register, 2 start, 3 clear
``[55:48]``  register address (op 1)
``[31:0]``   value (op 1); ``[0]`` is the half to start (op 2)
===========  ======================================================

Other ops are ignored. A packet with an uncorrectable beat is not applied at
all, and sets the sticky flag ``poison_config``. A packet that arrives while
the previous one is still being collected or applied is dropped and counted
in ``config_dropped``. Configuration writes must therefore be at least
11.25 ns (nine ``phy_clk`` cycles) apart at the command slots.

Registers (op 1):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - value
     - reset
   * - 0x00
     - ``win_config``
     - ``[31]`` enable, ``[27:24]`` bank, ``[17:0]`` row
     - 0x8F03FFFF
   * - 0x01
     - ``win_instr``
     - as above
     - 0
   * - 0x02
     - ``win_operand``
     - as above
     - 0
   * - 0x03
     - ``win_result``
     - as above
     - 0
   * - 0x04
     - ``win_stream``
     - as above
     - 0
   * - 0x08
     - ``read_latency``
     - ``[5:0]`` RL in CK, 24 to 63
     - 24

Other addresses are ignored, and so are the bits of a value outside its
fields. RL is ``value[5:0]``. A ``read_latency`` below 24 is rejected: the
register keeps its value and the sticky flag ``rl_rejected`` is set.

**Start** (op 2) starts the sequencer at instruction 0 of the given half and
clears ``done``. It does not clear the accumulators. A start of the half
whose instruction burst is being collected or written waits until that write
ends, at most nine core cycles after the burst's second word reaches the
core, and then takes effect. A start is refused, and sets the sticky flag
``start_refused``, if the sequencer is running, another start is waiting, or
the half is marked bad when the start would take effect.

**Clear** (op 3) clears every sticky flag and every counter on both clocks,
``last_cycles`` and ``last_bursts`` included. It does not change the half bad
marks or the result vectors' bad flags.

**When a change takes effect.** The window map and RL are copied to the
``phy_clk`` side by a handshake, and the copy is applied only while no result
or status read is scheduled. A command captured before the last lane word of
the configuration burst reaches the port is decoded with the old map and RL.
A command captured 40 ns or more after it is decoded with the new ones,
provided that no result or status read was issued after the configuration WR.
A command in between may see either.

Instructions
------------

The instruction buffer holds two halves of 256 instructions of 64 bits.
Instruction ``8*b[4:0] + i`` of half ``b[5]`` is beat i of an instruction
window burst, as a 64-bit little-endian word (byte lane 0 = bits 7..0).

===========  ======  ==============================================================
opcode       name    action
===========  ======  ==============================================================
0x0          NOP     none
0x1          LDW     take the next ``count`` stream bursts as weights: burst n fills
                     weight rows ``(wbase + 2n)`` and ``(wbase + 2n + 1) mod 1024``
                     with its bytes 0 to 31 and 32 to 63
0x2          MACD    multiply-accumulate the next ``count`` stream bursts
0x3          MACO    multiply-accumulate ``count`` bursts from the operand buffer
0x4          STORE   write the accumulators to result vector ``vector`` and clear them
0x5          LOOP    jump back to ``target`` ``count`` times, then fall through
0x6          FINISH  set ``done`` and stop
other                treated as NOP
===========  ======  ==============================================================

Fields: ``[63:60]`` opcode, ``[59:44]`` count, ``[41:32]`` wbase,
``[31:24]`` obase, ``[21:16]`` vector, ``[7:0]`` target. A count of 0 retires
in its issue cycle (``last_cycles`` 1, ``last_bursts`` 0). An LDW of count 0
first waits for a stream burst that is still open, and ``last_cycles`` then
counts the wait (2 or 3). LOOP uses one counter, so
loops do not nest: LOOP with ``count`` c runs the body c + 1 times, and the
counter is loaded when the LOOP is reached with the counter at zero.

**Multiply-accumulate.** There are 32 signed INT32 accumulators that wrap
modulo 2^32. For burst n of a MACD or MACO (n = 0..count-1), byte k of the
burst (k = 0..63) is multiplied, both as signed INT8, by byte ``k mod 32`` of
weight row ``(wbase + 2n + k/32) mod 1024``, and the product is added to
accumulator ``k mod 32``. For MACO, byte k of burst n is byte ``k mod 32`` of
operand row ``(obase + 2n + k/32) mod 256``. Byte j of a 256-bit row is bits
``[8j+7:8j]``.

**Store.** STORE copies the 32 accumulators to result vector ``vector`` and
clears them, after every burst of the instructions before it and before any
burst of the instructions after it. Accumulator j is bits ``[32j+31:32j]`` of
the 1024-bit vector. The vector's bad flag is set if any burst accumulated
into it was poisoned, or if ``poison_weights`` or ``poison_operands`` is set,
and cleared otherwise.

**Stream bursts.** The stream window is one bank, so DDR4 spaces its reads
at least tCCD_L apart, 8 CK (5 ns) at DDR4-3200. At that spacing every
stream burst is taken, at 24 and 32 MAC lanes and at a core clock of 833 ps
or 1.0 ns, from one LDW or MACD to the next, with up to two other
instructions between them (a STORE, a NOP, a LOOP that falls through, an
instruction of count 0). A taken LOOP counts as two. More of them need the
next stream read one slot of 8 CK later for every two beyond the first two
(one left over counts as two), and one slot more for every STORE after the
first two between them. A MACO between them adds its own time (its
``last_cycles`` in core cycles) and one slot to what the others need. For example, MACD, STORE,
NOP, NOP, MACD takes its next stream read 16 CK after the previous one, and
MACD, STORE, STORE, STORE, MACD 24 CK after it. A stream burst that
arrives while no LDW or MACD is waiting for one, or closer than these rules
allow, can be dropped. It is counted in ``stream_dropped``, and the LDW or
MACD that needed it waits for another burst. A stream burst that a reset
cuts in half is closed as poisoned, so the vector it reaches is marked bad. A poisoned
stream burst is still used: under MACD it marks the next stored vector bad,
under LDW it sets ``poison_weights``.

The first stream burst of a program may reach the lanes 40 ns after the last
lane word of the start packet, plus the time of the instructions before the
first LDW or MACD.

**Operand writes.** An operand window burst b writes operand rows 2b and
2b+1 (bytes 0..31 and 32..63 of the burst). A poisoned operand burst is
written and sets ``poison_operands``. A host operand write wins over a MACO
read of the operand buffer in the same cycle; the MACO waits.

**Instruction writes.** An instruction burst takes eight core cycles to
write after its second word has arrived, so instruction window writes must be
at least 11.25 ns (nine ``phy_clk`` cycles) apart. A burst
that arrives while the previous one is still being written is dropped and
counted in ``instr_dropped``. A burst for the half that is running is dropped
and counted the same way. A poisoned burst is not written and sets
``poison_instr``. A half that has had a dropped or poisoned burst is marked
bad; a clean write of its burst 0 (instructions 0..7) clears the mark, and
the host is expected to reload the whole half after it.

**Counters of the last instruction.** When an LDW, MACD or MACO retires, the
number of core cycles from its issue to its retirement and the number of
bursts it took are copied to ``last_cycles`` and ``last_bursts``. An
instruction retires when its last burst has been taken (MACD, LDW) or its last
operand row has been read (MACO).

Results
-------

A RD in the result window (MPR disabled) is a result read of half ``h`` =
``b[0]`` of vector ``v`` = ``b[6:1]``: 512 bits, accumulators 16h to 16h+15.
Beat i of the burst carries bits ``[64i+63:64i]`` of that half, that is
accumulator ``16h+2i`` in bits 31..0 and ``16h+2i+1`` in bits 63..32, with its
Hsiao check byte on lane 8.

A RD while MPR is enabled with MPR page 3 is a status read of location
``BA[1:0]`` (see Status). Other MPR reads are answered by the DRAM, not by the
engine.

**Read latency.** RL is counted in CK at the DDR4 pins. The PHY presents a
command captured at ``phy_clk`` edge E0 four CK after it was at the DDR4
pins, and drives DQ two CK after the edge that launches ``res_data``. A result
or status read in slot s therefore starts at CK offset ``m = RL + s - 6``
after E0: its first beats are launched at edge ``E0 + floor(m/2)`` on beats
``2*(m mod 2)`` onward. With ``m`` even the burst takes two ``phy_clk`` cycles
(``res_valid`` = 11, 11), with ``m`` odd three (10, 11, 01). Two bursts 4 CK
apart share the middle cycle in the odd case.

At RL 24 a slot 0 read launches at E0 + 9 with ``res_valid`` = 11, and a slot 1
read at E0 + 9 with ``res_valid`` = 10.

**Late data.** A result read whose data has not reached the launch stage at
its launch edge drives no ``res_valid`` for its beats, sets the sticky flag
``result_late`` and counts in ``late_results``; its data is dropped when it
arrives. At RL 24 or more and one read per 4 CK this cannot happen unless a
reset intervenes.

**Reads closer than 4 CK.** DDR4 forbids them, but a host can still issue
them, and the engine then answers by these rules:

* A result or status read whose first CK is still taken by the burst of an
  earlier read that was answered is not answered. Where the CK is taken only
  by reads that were not answered, the later read may be answered or not.
* The entry of a result read that was not answered is dropped one
  ``phy_clk`` cycle after its launch edge, so a result read whose launch edge
  is that next edge may be answered or not.
* At most four result reads wait in the core for the result buffer. A result
  read issued while four are waiting is lost and is not answered.

A result read that is not answered drives no ``res_valid`` and is late as
above. A status read that is not answered drives no ``res_valid`` and is not
counted. For example, at RL 24 twelve result reads in slot 0 of consecutive
``phy_clk`` cycles (2 CK apart) return only the first burst, and
``late_results`` counts the other eleven. Two status reads 2 CK apart return
only the first. A read issued 10 ns (eight ``phy_clk`` cycles) or more after
the last read of such a run is answered as usual.

Status
------

A status read returns eight 64-bit words, word i on beat i, with Hsiao check
bytes. Location 0:

====  =========  ==============================================================
word  bits       field
====  =========  ==============================================================
0     0          ``done``: FINISH reached since the last start
0     1          ``running``
0     2          half that runs or ran last
0     3, 4       half 0, half 1 marked bad
0     8          ``poison_config``
0     9          ``poison_instr``
0     10         ``poison_weights``
0     11         ``poison_operands``
0     12         ``rl_rejected``
0     13         ``start_refused``
0     14         ``result_late``
0     15         ``resync``: the router is dropping until the next REF
0     23..16     index of the instruction being executed, or of the FINISH
                 that stopped the program
0     29..24     RL in use on the ``phy_clk`` side
1     31..0      ``last_cycles``
1     63..32     ``last_bursts``
2     63..0      bad flag of result vector 0..63
3     15..0      ``host_corrected``: single-bit errors corrected, host front
3     31..16     ``host_uncorrectable``
3     47..32     ``dram_corrected``
3     63..48     ``dram_uncorrectable``
4     15..0      ``host_overruns``
4     31..16     ``dram_overruns``
4     47..32     ``host_unpaired``: markers without partner, host front
4     63..48     ``dram_unpaired``
5     15..0      ``bursts_dropped``: bursts dropped by the router (resync,
                 no descriptor, or at a REF check)
5     31..16     ``descriptors_dropped``: descriptors dropped likewise, and
                 two for each command pair
5     47..32     ``instr_dropped``
5     63..48     ``config_dropped``
6     15..0      ``stream_dropped``
6     31..16     ``resyncs``: times the router entered resynchronization
                 (leaving a core reset is not counted)
6     47..32     ``ref_mismatches``: REF checks that found a queue not empty,
                 as a WR or RD whose burst never came leaves it
6     63..48     ``late_results``
7     63..0      0
====  =========  ==============================================================

Locations 1 to 3 read as zero. Counters are 16 bits and wrap. Every field
except ``result_late``, ``late_results`` and RL comes from the core and
reaches the status copy on the ``phy_clk`` side within 40 ns.

Resets
------

Each reset may be asserted at any time, alone or together with others, and
must stay low for at least its minimum length:

==============  ===========  ==================================================
reset           minimum      while it is low
==============  ===========  ==================================================
``core_rst_n``  64 ns        core clock running
``phy_rst_n``   64 ns        ``phy_clk`` running
``host_rst_n``  64 ns        at least 8 edges on every host lane clock
``dram_rst_n``  64 ns        at least 8 edges on every DRAM lane clock
==============  ===========  ==================================================

After ``host_rst_n`` or ``dram_rst_n`` rises, the PHY gives at least 8 edges
on each lane clock of that front with ``valid`` low, and these come before the
REF that follows the reset. After any reset the host issues a REF before
engine traffic, no earlier than 100 ns after the last reset has risen, so that
every in-reset indication has crossed to the other clocks.

What a reset of one domain alone does:

* ``core_rst_n``: sequencer, registers, counters, accumulators and queues
  return to their reset values; the memories keep their contents. The half
  bad marks and the result vectors' bad flags are cleared too. Lane words
  and descriptors that arrive during the reset are discarded. On release the
  router drops bursts and descriptors until the next REF with both fronts
  idle. Result reads due during the reset are late, and a result burst is
  never cut (see below).
* ``phy_rst_n``: the open-row table, MR3 state, scheduled reads, the window
  map copy (back to its reset value until the next copy from the core) and
  ``late_results`` are reset. Commands are ignored while it is low, so bursts
  arrive without descriptors; the router detects that and resynchronizes at
  the next REF.
* ``host_rst_n`` or ``dram_rst_n``: that front's lane buffers, aligner and
  queue drop their words; the router drops the front's bursts and all
  descriptors until the next REF with both fronts idle. A burst that the
  reset cuts on some lanes may also count once in ``host_unpaired`` or
  ``dram_unpaired``.

In every case no burst is paired with a command other than its own. The
bursts and descriptors in flight when a reset starts, and those until the
next REF, are lost and counted where listed above.

**When a core reset acts.** The core takes ``core_rst_n`` at the third
``core_clk`` edge after it falls, 1.67 to 3.38 ns after the pin. The
``phy_clk`` side treats the core as in reset after a ``phy_clk`` edge F that
comes 2.08 to 5.70 ns after the pin. Until the
core takes the reset it runs as usual, so a write into a memory that
completes in that time stands. Only ``core_clk`` edges move the reset: with
``core_clk`` stopped, ``core_rst_n`` resets nothing and the ``phy_clk`` side
does not see the core in reset until the clock runs. The 64 ns minimum
counts with ``core_clk`` running. After scan, a core reset held low while
``test_mode`` falls takes effect at the third core edge after the fall, and
the core runs from the state that scan left until then.

**Result reads around a core reset.** Every result read is either answered
in full or late. A read whose launch edge comes after F drives no
``res_valid``, sets ``result_late`` and counts in ``late_results``, which a
core reset does not clear. A burst that started at or before F finishes with
both (or all three) cycles valid and the read's data. Counted from the fall
of ``core_rst_n`` at the pin, a read whose launch edge is at most 2.08 ns
later is answered, one more than 5.70 ns later is late, and for one in
between the order is free. Status reads
do not depend on the core and are answered from the ``phy_clk`` copy as
usual.

Requests that meet
------------------

=====================================  ==========================================
meeting                                outcome
=====================================  ==========================================
host operand write and MACO read of    the write wins; the MACO waits one cycle a
the operand buffer                     row
result read and STORE on the result    the read wins; the store waits in one of
buffer                                 two store registers, and a STORE waits
                                       while two stores are owed (issued and not
                                       yet written to the result macros)
weight write of an LDW's last row and  never in one cycle: a MACO's read waits a
the next instruction's weight read in  cycle; a MACD's burst that arrives in
its bank (32 lanes)                    the write cycle is dropped and counted,
                                       which 8 CK spacing never causes
LDW's first burst and weight reads     the burst is dropped and counted until
still queued in the MAC (24 lanes)     the MAC has read its last weights, which
                                       the stream-burst spacing never causes
instruction write and the running      the write is dropped and counted, and the
half                                   half is marked bad
start and an instruction burst of the  the start waits until the write ends, then
same half being collected or written   takes effect or is refused (see "Start")
configuration change and commands in   see "When a change takes effect"
flight
RL change and reads in flight          the new RL applies only once no read is
                                       scheduled; reads already scheduled keep
                                       their launch edge
reads closer than 4 CK on the launch   see "Reads closer than 4 CK"
slots and the result-read FIFO
two result reads of one vector         served in command order; both see the
                                       stored value at their macro read
result read and STORE of the same      the order is free: the read returns the
vector                                 old or the new value
WR, RD or REF in both slots of one     see "Two commands in one cycle"; bursts
``phy_clk`` cycle                      are dropped until the next REF
=====================================  ==========================================
