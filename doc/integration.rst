Icefall-NDP integration notes
=============================

Icefall-NDP is a flat block that sits between the host-side PHY on its north
edge and the DRAM-side PHY on its south edge of a DDR4 buffered DIMM data
buffer. The core clock, the core reset and the scan pins come in on the west
edge. These notes give what chip integration and the owners of the two PHYs
must provide and what they get. The full port and register contract is the
interface document, and the reasons behind the numbers are in the
specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
     - edge
     - notes
   * - ``core_clk``
     - 1.2 GHz (833 ps)
     - module PLL
     - west
     - asynchronous to every other clock, 50% above the lane word rate (1.5
       core cycles a lane cycle) so the elastic buffers drain between bursts
   * - ``phy_clk``
     - 800 MHz
     - host PHY, host CK/2
     - north
     - command capture and result launch
   * - ``host_lane0_clk`` .. ``host_lane8_clk``
     - 800 MHz while a burst is transferred
     - host PHY, divided strobes
     - north
     - may stop between bursts, must run during and after a lane reset
       (see Resets)
   * - ``dram_lane0_clk`` .. ``dram_lane8_clk``
     - 800 MHz while a burst is transferred
     - DRAM PHY, divided strobes
     - south
     - as the host lanes
   * - ``scan_clk``
     - 100 MHz
     - test pin
     - west
     - shift only

The lane clocks are mesochronous to ``phy_clk`` at an unknown phase, and the
block times them as asynchronous. It needs no phase relation between any two
clocks.

In operation ``test_mode`` and ``scan_en`` are held at 0. For scan shift both
are 1 and only ``scan_clk`` runs. There are 16 scan chains on
``scan_in[15:0]`` and ``scan_out[15:0]``.

With ``test_mode`` at 1 and ``scan_en`` at 0, every flop is clocked by
``scan_clk`` through the clock muxes and captures its functional D input,
which is a capture cycle. The clock gates then follow their functional
enables, and every reset synchronizer holds its output released. This
setting is not timed, because the shift constraints hold ``scan_en`` at 1 and
no capture mode is constrained, and no test patterns are made for it in this
project.

Clock insertion
~~~~~~~~~~~~~~~

The table gives the insertion delay of every clock from its port to its
sinks on the routed block, with propagated clocks and the routed parasitics.
The sinks are the register, latch and SRAM clock pins, and the clock gates
count as part of the tree. ``scan_clk`` is measured in shift, where it reaches
every register through the clock muxes. Each corner was loaded in a timing
session of its own. The chip's clock tree can balance its own registers
against these figures, for example the ``phy_clk`` registers of the PHY
against the 70.0 to 143.9 ps that the block adds between FF and SS.

.. include:: tables/clock_insertion.rst

Port timing
-----------

Every port is timed as follows in the block's sign-off, at the slow and fast
corners. Each input is assumed to be driven by a BUFx4_ASAP7_75t_R, and each
output to drive 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - outside the block
   * - ``cmd_*``
     - ``phy_clk`` at the block pin
     - arrives at most 0.81 ns after the edge and changes no earlier than
       the edge
   * - ``res_data``, ``res_valid``
     - ``phy_clk`` at the block pin
     - the PHY needs the output 0.81 ns before the next edge, and it changes
       no earlier than the edge
   * - ``host_laneN_data``, ``_valid``, ``_first``
     - that lane's clock
     - arrives at most 0.5 ns after the edge and changes no earlier than
       the strobe edge at the pin
   * - ``dram_laneN_data``, ``_valid``, ``_first``
     - that lane's clock
     - arrives at most 0.6 ns after the edge and changes no earlier than
       the strobe edge at the pin

The ``phy_clk`` tree inside the block is specified at 150 ps of insertion at
most, and the lane trees and the core tree at 350 ps. The routed block has
143.9 ps on the ``phy_clk`` tree at the slow corner (see Clock insertion).
The ``cmd_`` capture and ``res_`` launch registers sit within 7 um of their
pins, so the port budgets above are spent on the tree and the pin cells
alone.

Resets
------

All four resets are active low and may be asserted at any time, alone or
together.

==============  =======  ========  ===============================================
reset           edge     minimum   while it is low
==============  =======  ========  ===============================================
``core_rst_n``  west     64 ns     ``core_clk`` running
``phy_rst_n``   north    64 ns     ``phy_clk`` running
``host_rst_n``  north    64 ns     at least 8 edges on every host lane clock
``dram_rst_n``  south    64 ns     at least 8 edges on every DRAM lane clock
==============  =======  ========  ===============================================

A reset runs as follows.

#. The reset falls. The reset synchronizers of the ``phy_clk`` and lane
   domains assert at once. The core's synchronizer asserts on ``core_clk``,
   so the core takes its reset at the third ``core_clk`` edge, 1.67 to
   3.38 ns after the pin, and the ``phy_clk`` side sees it 2.08 to 5.70 ns
   after the pin. No port behind a synchronizer takes a transfer from then
   until the block has left reset.
#. It stays low for at least its minimum length, with its clock running. The
   lane clocks must give their edges in this time, because a lane buffer
   clears its write pointer on the third edge after the reset is asserted.
   ``core_rst_n`` acts only on ``core_clk`` edges, so at power-up it is held
   low for 64 ns of running ``core_clk`` after the PLL has locked, and the
   ``phy_clk`` side does not see the core in reset before then.
#. The reset rises. Each domain's synchronizer releases it after two edges of
   that domain's own clock.
#. After ``host_rst_n`` or ``dram_rst_n`` the PHY of that front gives at least
   8 more edges on each of its lane clocks, with ``valid`` low, before the
   next burst. Two of them release the lane's reset synchronizer, two more
   the lane buffer's write side, and the rest write idle words while the core
   comes back in step. The simplest way is to run the strobes with ``valid``
   low for 8 cycles right after the reset rises.
#. At least 100 ns after the last reset has risen, and after those strobe
   edges, the host issues a REF. By then every in-reset indication has
   crossed to the other clocks and the command decoder has the core's window
   map again. The engine leaves its resynchronization at this REF and pairs
   every later burst with its own command. It does not leave it while a lane
   is still in reset.
#. After ``core_rst_n`` the configuration registers hold their reset values
   and the SRAMs keep their contents, so the host writes the configuration
   again before it relies on a window map or RL.

A reset discards the bursts and descriptors that are in flight and those that
follow until the REF. The interface document, section Resets, lists what
each reset clears.

The core takes its reset at the third ``core_clk`` edge after
``core_rst_n`` falls, and only while ``core_clk`` runs, which the reset table
requires anyway. A result burst that a core reset meets is finished in full
or counted late, never cut. ``core_rst_n`` ends at the data pin of a
``core_clk`` flop, the first stage of the core's reset synchronizer, under a
one-cycle bound. It is an asynchronous input, and the chip times nothing on
it.

What the host must do
---------------------

The host's command stream must follow these rules. When one is broken, the
engine drops what it cannot use and counts it in its status words.

* Issue a REF after any reset, as given in Resets, before any engine
  traffic.
* Run with fixed BL8. Burst chop, write CRC and data bus inversion are not
  supported.
* Keep instruction-window writes at least 11.25 ns (nine ``phy_clk``
  cycles) apart, and configuration writes likewise.
* Wait 40 ns after the last lane word of a configuration burst before relying
  on a new window map or RL, and issue no result or status read between the
  configuration WR and the command that relies on it.
* Set RL from 24 to 63 CK. RL is counted at the DDR4 pins and includes the
  PHY's four CK of command latency and two CK of result latency.
* Issue at most one read every 4 CK.
* Keep stream reads at least 8 CK (5 ns) apart, as DDR4's tCCD_L requires
  for the stream window's one bank, and leave more room where more than two
  instructions other than LDW and MACD stand between two of them, or a
  MACO. The interface document, section Instructions, paragraph Stream
  bursts, gives the rule.

The configuration window starts at bank 15, row 0x3FFFF. The window and
register details are in the interface document.

Command slots
-------------

One ``phy_clk`` cycle carries two DDR4 command slots, both captured at the
same rising edge. Slot 0 is the first CK of the cycle and slot 1 the second,
and the block decodes slot 0 first. The bank of a slot is ``{BG1, BG0, BA1,
BA0}``.

.. list-table::
   :header-rows: 1

   * - DDR4 signal
     - slot 0
     - slot 1
   * - CS_n
     - ``cmd_cs_n[0]``
     - ``cmd_cs_n[1]``
   * - ACT_n
     - ``cmd_act_n[0]``
     - ``cmd_act_n[1]``
   * - BG1, BG0
     - ``cmd_bg[1]``, ``cmd_bg[0]``
     - ``cmd_bg[3]``, ``cmd_bg[2]``
   * - BA1, BA0
     - ``cmd_ba[1]``, ``cmd_ba[0]``
     - ``cmd_ba[3]``, ``cmd_ba[2]``
   * - A17..A0 (A16 = RAS_n, A15 = CAS_n, A14 = WE_n with ACT_n high)
     - ``cmd_addr[17:0]``, A0 in bit 0
     - ``cmd_addr[35:18]``, A0 in bit 18

For example, a RD to bank 6 (BG 01, BA 10) in slot 1 drives ``cmd_cs_n[1]``
low, ``cmd_act_n[1]`` high, ``cmd_addr[34:32]`` (A16, A15, A14) to 101,
``cmd_bg[3:2]`` to 01, ``cmd_ba[3:2]`` to 10 and its column on
``cmd_addr[27:18]`` (A9..A0). The commands themselves are listed in the
interface document, section Commands.

Result data
-----------

``res_data`` carries four beat slots a ``phy_clk`` cycle, nine byte lanes of
8 bits each. Slots 0 and 1 go out on the first CK of the cycle and are
flagged by ``res_valid[0]``, slots 2 and 3 on the second CK with
``res_valid[1]``. Byte lane L of slot b is ``res_data[32L+8b+7:32L+8b]``, the
same order as a lane word of the receive fronts.

.. list-table::
   :header-rows: 1

   * - lane
     - pins
     - slot 0
     - slot 1
     - slot 2
     - slot 3
     - byte of the beat
   * - 0
     - ``res_data[31:0]``
     - ``[7:0]``
     - ``[15:8]``
     - ``[23:16]``
     - ``[31:24]``
     - data bits 7..0
   * - 1
     - ``res_data[63:32]``
     - ``[39:32]``
     - ``[47:40]``
     - ``[55:48]``
     - ``[63:56]``
     - data bits 15..8
   * - L = 2..7
     - ``res_data[32L+31:32L]``
     - ``[32L+7:32L]``
     - ``[32L+15:32L+8]``
     - ``[32L+23:32L+16]``
     - ``[32L+31:32L+24]``
     - data bits 8L+7..8L
   * - 8
     - ``res_data[287:256]``
     - ``[263:256]``
     - ``[271:264]``
     - ``[279:272]``
     - ``[287:280]``
     - Hsiao check byte of the beat's 64 data bits

A BL8 burst takes four CK. When it starts on the first CK of a cycle it fills
two cycles, and when it starts on the second CK it spreads over three, as the
read latency puts it (interface document, section Results).

.. list-table::
   :header-rows: 1

   * - burst starts on
     - first cycle
     - second cycle
     - third cycle
   * - first CK
     - beats 0 to 3 in slots 0 to 3, ``res_valid[1:0]`` = 11
     - beats 4 to 7 in slots 0 to 3, ``res_valid[1:0]`` = 11
     -
   * - second CK
     - beats 0 and 1 in slots 2 and 3, ``res_valid[1:0]`` = 10
     - beats 2 to 5 in slots 0 to 3, ``res_valid[1:0]`` = 11
     - beats 6 and 7 in slots 0 and 1, ``res_valid[1:0]`` = 01

A result read of half h of vector v returns accumulators 16h to 16h+15. Beat
i carries accumulator 16h+2i on lanes 0 to 3 and accumulator 16h+2i+1 on
lanes 4 to 7, least significant byte on the lowest lane. For example,
accumulator 5 of vector 0 (half 0, beat 2, bits 63..32) is on lanes 4 to 7
of beat 2, so for a burst that starts on the first CK its least significant
byte is ``res_data[151:144]`` in the first cycle. A status read returns
status word i on beat i in the same way.

Pins
----

=====  ==========================================================  ======
edge   pins                                                        count
=====  ==========================================================  ======
north  ``host_rst_n`` at about x 5 um, host lanes 0 to 8 from      656
       about x 10 to 180 um, then ``phy_rst_n``, ``cmd_*`` and
       ``res_*`` with ``phy_clk`` in their middle, from about
       x 182 to 294 um
south  ``dram_rst_n`` at about x 5 um, DRAM lanes 0 to 8 from      316
       about x 10 to 294 um
west   ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en``,     37
       ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``, at
       mid height
=====  ==========================================================  ======

The pin order for the PHY owners is ``doc/pin_order.csv``. It gives every
pin with its side, group, position in the group, layer and the coordinates
of its centre in um, and its first line names the script that writes it.
The floorplan stage writes the file when it places the pins, and
``make pin_order`` copies it into ``doc/``. The floorplan check in CI fails
when a placed pin differs from the committed file in side or layer, or by
more than 5 nm in x or y, so a new pin placement is committed together with
its pin order.

The lane groups follow each other in lane order from west to east, and
within each group the strobe sits in the middle of the lane's data bits, so
that the PHY reaches both halves of the byte alike. Every host and DRAM lane
group has the same order, shown here for ``host_lane0``. Positions count
from the west end of the group.

==========  ======================================  ============================
position    pin                                     carries
==========  ======================================  ============================
0 to 15     ``host_lane0_data[0]`` to ``[15]``      beats 0 and 1 of the word
16          ``host_lane0_valid``
17          ``host_lane0_clk``                      the lane strobe
18          ``host_lane0_first``
19 to 34    ``host_lane0_data[16]`` to ``[31]``     beats 2 and 3 of the word
==========  ======================================  ============================

The pins of a group are spread evenly over the lane's share of its edge,
about 18.9 um for a host lane and 31.6 um for a DRAM lane, all on M5. The
group ``phy`` on the north edge runs west to east in this order, on M5:

==========  =====================================================
position    pin
==========  =====================================================
0           ``phy_rst_n``
1, 2        ``cmd_cs_n[0]``, ``cmd_cs_n[1]``
3, 4        ``cmd_act_n[0]``, ``cmd_act_n[1]``
5 to 8      ``cmd_bg[0]`` to ``cmd_bg[3]``
9 to 12     ``cmd_ba[0]`` to ``cmd_ba[3]``
13 to 48    ``cmd_addr[0]`` to ``cmd_addr[35]``
49, 50      ``res_valid[0]``, ``res_valid[1]``
51 to 169   ``res_data[0]`` to ``res_data[118]``
170         ``phy_clk``, at x 238.3 um, the middle of the group
171 to 339  ``res_data[119]`` to ``res_data[287]``
==========  =====================================================

The west group is on M4 at a pitch of 1.08 um and runs from north to south:
``scan_in[15]`` to ``scan_in[0]``, ``scan_clk``, ``scan_en``, ``test_mode``,
``core_clk`` at mid height, ``core_rst_n``, then ``scan_out[0]`` to
``scan_out[15]``.

Crossing and latency figures
----------------------------

The specification limits every Gray pointer bus to 600 ps of datapath and
100 ps of bit-to-bit skew. The table gives both for all 24 buses on the routed block at
the slow corner, with only that corner loaded. The datapath runs from the
launching register's clock pin to the first synchronizer stage. The skew is
the spread of the bits' arrivals at the first stage, each counted from that
stage's own clock edge, so that it holds the spread of both clock trees.

.. include:: tables/gray_buses.rst

The burst-to-result latency runs from the last lane word of a burst at the
port to the write of its result into the result buffer, and the
specification limits it to 16 ns without contention. The latency script
measures it in simulation of the RTL over lane-to-core phases from 0 to the
amount by which a lane cycle is longer than a core cycle, because the phase
moves by that much every lane cycle: 417 ps at 833 ps, 250 ps at 1.0 GHz. For
each phase the worst store counts, and the table gives the worst of those,
the phase that gave it and the spread between the phases.

.. include:: tables/latency.rst

The table is the measurement of the run that it names, with ``core_clk``
at 833 ps.

Power
-----

The block's power mesh is on M8 and M9, and its signals use M1 to M7 only.
The block is signed off at a static IR drop of at most 2% of the supply per
rail, measured from its own power pins, with 4 mW for every active SRAM. That
SRAM figure rests on the typical-only SRAM model and is an estimate.

The 2% is the block's share of the whole drop. The drop in the chip grid up
to the block's power pins adds to it, so the chip level must budget for both.
For example, if the chip allows 5% per rail from the package to every cell,
its own grid may drop at most 3% up to this block. The block's own share as
signed off is:

.. include:: tables/power.rst

Hand-off views
--------------

``make views`` builds the hand-off views in ``build/icefall_ndp/views/``
from the routed block. Every file is a copy, so the folder can be handed over
as it is.

.. list-table::
   :header-rows: 1

   * - file
     - holds
     - leaves out
   * - ``icefall_ndp.gds``
     - the routed block with the kit's standard-cell layouts merged, fillers
       and taps included
     - the SRAM layouts: the 16 macros are empty cells named as in the kit
       (``fakeram_256x64``, ``fakeram_256x128``, ``fakeram7_64x256``), to be
       filled at the chip level, because the kit ships no layout for them
   * - ``icefall_ndp.odb``
     - the routed database: technology, cell and macro abstracts, placement,
       routing, power grid and fillers
     - parasitics and constraints
   * - ``icefall_ndp.lef``
     - the abstract: the 304.344 x 218.7 um outline, every signal pin (M5 on
       the north and south edges, M4 on the west), VDD and VSS on their M9
       straps, and obstructions over the whole die on M1 to M9
     - any routing resource over the block
   * - ``icefall_ndp_func_ss.lib``, ``icefall_ndp_func_ff.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C), each written in a timing session that loaded only its
       own corner: port setup, hold and clock-to-output, the clock tree
       delays and the pin loads, from the routed parasitics
     - the port driver of the block's sign-off, so the chip's own driver
       applies; the shift mode; power; path exceptions that use ``-through``
       or ``-to``, which makes the models tighter than the block. The arcs
       through a macro rest on the typical-only SRAM views and are estimates.
   * - ``icefall_ndp.v``
     - the routed netlist with the clock trees, repair buffers and the 16
       stitched scan chains, and the fillers and taps as instances
     -
   * - ``icefall_ndp.spef``
     - the parasitics extracted from the routed block. The kit has one set of
       extraction rules, so it serves every corner.
     -
   * - ``icefall_ndp_func.sdc``, ``icefall_ndp_shift.sdc``
     - the constraints of both modes as they apply to the routed netlist,
       with propagated clocks and the lane and scan budgets resolved to the
       registers' clock pins. They keep the block's own port driver
       (BUFx4_ASAP7_75t_R) and 10 fF output load.
     - a capture mode, which is not constrained
   * - ``icefall_ndp_pin_order.csv``
     - the pin order of the floorplan stage, equal to ``doc/pin_order.csv``
     -

The timing models are written without the port driver because a model
counts its driver into every arc. The crossings inside the block are closed
in the block's own sign-off and need nothing from the chip constraints.

Spare cells
-----------

The netlist, the database and the GDS carry 1,886 spare cells and 267 tie
cells that hold their inputs, for fixes in metal and vias
alone (specification, section "Spare cells"). They are named
``spare_<cluster>_<group>_<kind>_<n>``, the holders
``spare_<cluster>_<group>_hold_<k>`` on nets ``..._low``. Every unused spare
input is tied low and every unused output is open, so an unused spare drives
no net of the design, takes no clock and sits in no scan chain. None is
used. A spare that a later fix uses keeps its ``spare_*`` name and drives a
net of the design, and that fix's map names every one. The spares count in the
placed cells, the area and the leakage (3.8 uW at the slow corner), and the
unused ones add no arc, load or pin to the timing models and the LEF
abstract. A chip-level check that looks
for unloaded outputs or tied inputs sees them under these names. The
database keeps the gates, ties and holders dont_touch; a tool that reads the
netlist alone should keep instances named ``spare_*``.
