First placement
===============

The first placement of the full design (RTL commit be6ad3d, LANES = 32) ran
the flow through floorplan, power grid, scan swap, timing-driven global
placement, scan stitching by location and detailed placement, with the
mission's clocks and the func constraints from the start.

Floorplan: die 304.29 x 218.70 um (1.39:1), core 299.97 x 214.38 um, sized
from the synthesized area at 52%; 53.4% after placement (cells and taps
12,645 um2, macros 21,674 um2). Pins: 656 north, 316 south, 37 west.

The first tries without setup repair in placement missed core_clk by 92 to
183 ps. The worst path then was the one-flop select ``word_source`` of the MAC
operand mux, which fans out to all 256 operand bits, followed by the weight
macro output into the first multiplier stage. With the operand pair moved to
the middle of the south macro row (the MAC reads all five south pairs every
cycle) and a setup repair step after the design repair, placement met every
clock:

==================  ==========  ====================================================
clock               WNS (ps)    worst path
==================  ==========  ====================================================
core_clk            +56.6       weight macro ``rd_out`` to ``u_mac_array.product_low``
                                (23 stages, 17 logic)
phy_clk             +176.1      ``u_return_path`` launch register to ``res_data``
host lane clocks    +493        port to lane buffer entry
DRAM lane clocks    +460        port to lane buffer entry
==================  ==========  ====================================================

The slacks rest on estimated wires and ideal clocks; ``res_`` will lose up to
150 ps of phy_clk insertion once the tree is built. The SRAM views are
typical-only, so every path through a macro is an estimate with a 10% derate.

What failed: the placement report found unconstrained endpoints in both
modes (the first flop of each scan chain in func, the ``cmd_`` capture flops
in shift). The constraints were fixed after this run.
