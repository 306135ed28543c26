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
     - 1.0 GHz
     - module PLL
     - west
     - asynchronous to every other clock, 25% above the lane word rate so
       the elastic buffers drain between bursts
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
``scan_in[15:0]`` and ``scan_out[15:0]``. Scan capture is not supported.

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
180 ps on the ``phy_clk`` tree at the slow corner, which is still open. The
port budgets above hold with that tree in the block's own sign-off.

Resets
------

All four resets are active low and may be asserted at any time, alone or
together. Each must stay low for at least 64 ns, with its clock running.

==============  =======  ========  ===============================================
reset           edge     minimum   while it is low
==============  =======  ========  ===============================================
``core_rst_n``  west     64 ns     ``core_clk`` running
``phy_rst_n``   north    64 ns     ``phy_clk`` running
``host_rst_n``  north    64 ns     at least 8 edges on every host lane clock
``dram_rst_n``  south    64 ns     at least 8 edges on every DRAM lane clock
==============  =======  ========  ===============================================

The lane clocks must give edges while their reset is low, because a lane
buffer clears its write pointer on the third edge after the reset is
asserted. After ``host_rst_n`` or ``dram_rst_n`` rises, the PHY of that front
must give at least 8 more edges on each of its lane clocks, with ``valid``
low, before the next burst. Two of these edges release the lane's reset
synchronizer, two more release the lane buffer's write side, and the rest
write idle words while the core comes back in step. The simplest way is for
the PHY to run its strobes with ``valid`` low for 8 cycles right after the
reset rises. The edges must come before the REF that the host issues after
the reset, because the engine does not leave its resynchronization while a
lane is still in reset.

After the last reset rises, the host waits at least 100 ns before that REF,
so that every in-reset indication has crossed to the other clocks and the
command decoder has the core's window map again.

A reset discards the bursts and descriptors that are in flight and those that
follow until the next REF. The interface document, section Resets, lists what
each reset clears.

What the host must do
---------------------

The host's command stream must follow these rules. When one is broken, the
engine drops what it cannot use and counts it in its status words.

* Issue a REF after any reset, no earlier than 100 ns after the last reset
  has risen and before any engine traffic.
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
* Stream bursts may run back to back, one every 2.5 ns, across instruction
  boundaries. The exception is a taken LOOP, after which the sequencer needs
  about three core cycles to fetch again. Leave one burst slot free (5 ns
  from the previous stream burst) for the first stream burst after it.

The configuration window starts at bank 15, row 0x3FFFF. The window and
register details are in the interface document.

Pins
----

=====  ==========================================================  ======
edge   pins                                                        count
=====  ==========================================================  ======
north  ``host_rst_n`` at about x 5 um, host lanes 0 to 8 from      656
       about x 10 to 180 um, then ``phy_rst_n``, ``phy_clk``,
       ``cmd_*`` and ``res_*`` from about x 182 to 294 um
south  ``dram_rst_n`` at about x 5 um, DRAM lanes 0 to 8 from      316
       about x 10 to 294 um
west   ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en``,      37
       ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``, at
       mid height
=====  ==========================================================  ======

The flow places the pins in its floorplan stage and writes the pin order
table as ``build/icefall_ndp/floorplan/pin_order.csv``, with the side, group,
position in the group, layer and coordinates of every pin. The table is the
reference for the PHY owners, and it changes only with a new pin placement.
The rule behind it is that the lane groups follow each other in lane order
along their edge, and within each lane group the clock pin is in the middle
of that lane's data bits. The
``cmd_`` and ``res_`` pins lie between the host lanes and the east end of the
north edge, close to the registers that capture and launch them.

Power
-----

The block's power mesh is on M8 and M9, and its signals use M1 to M7 only.
The block is signed off at a static IR drop of at most 2% of the supply per
rail, measured from its own power pins, with 4 mW for every active SRAM. That
SRAM figure rests on the typical-only SRAM model and is an estimate.

The 2% is the block's share of the whole drop. The drop in the chip grid up
to the block's power pins adds to it, so the chip level must budget for both.
For example, if the chip allows 5% per rail from the package to every cell,
its own grid may drop at most 3% up to this block.

Hand-off views
--------------

``make views`` builds the hand-off views in ``build/icefall_ndp/views/``
from the routed block. The figures of the current views come from the third
routed run.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``icefall_ndp.gds``
     - the routed block with the kit's cell layouts merged; the SRAM macros
       are empty cells named as in the kit, to be filled at the chip level
   * - ``icefall_ndp.lef``
     - abstract with every pin, the power mesh and each used layer blocked
       over the die
   * - ``icefall_ndp_func_ss.lib``, ``icefall_ndp_func_ff.lib``
     - timing models of the functional mode at the slow corner (0.63 V,
       100 C) and the fast one, each written in a session of its own
   * - ``icefall_ndp.v``
     - routed Verilog netlist with the scan chains stitched
   * - ``icefall_ndp.spef``
     - parasitics extracted from the routed block
   * - ``icefall_ndp_func.sdc``, ``icefall_ndp_shift.sdc``
     - the constraints of both modes as they apply to the routed netlist,
       with the lane and scan budgets resolved to the registers' clock pins
   * - ``pin_order.csv`` (floorplan stage)
     - see Pins

The timing models are written without the port driver of the block's own
sign-off, because a model counts its driver into every arc. The chip's
constraints then give the real driver. The models carry the port timing,
the clock tree delays and the pin loads. The crossings inside the block are
closed in the block's own sign-off and need nothing from the chip
constraints. The SRAM views of the kit are typical only, so the paths through
a macro in both models are estimates.

The Gray-bus figures come from ``make checks`` on the routed block and the
burst-to-result latency from simulation (the specification, section Status
of the figures).
