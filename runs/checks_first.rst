First run of the project checks
===============================

The five project checks ran once on the database of the first routed run
(``build/icefall_ndp/route``, stage stamp ``b78cf0d0``, see `route_first`_):
the routed database, netlist, DEF and extracted SPEF, the chain table of the
placement and the floorplan DEF. The files were copied aside first, because
the clock tree and routing stages were being reworked in the same tree. The
timing checks ran in the layout tool with 4 threads and the flow's own scenes
(``flow/scenes.tcl``), the simulations in the simulator with one seed.

.. _route_first: route_first.rst

=============================  ===================================  ==================  ======
check                          figure                               limit               result
=============================  ===================================  ==================  ======
Gray buses, datapath (SS)      321.2 ps (host lane 2)               600 ps              pass
Gray buses, bit-to-bit skew    67.0 ps (result-read write pointer)  100 ps              pass
Gray buses found               24                                   24                  pass
``core_clk`` insertion         333.0 ps SS, 218.2 ps FF             350 ps              pass
``core_clk`` skew              111.3 ps SS, 67.3 ps FF              80 ps               fail
``phy_clk`` insertion          214.7 ps SS, 150.9 ps FF             150 ps              fail
``phy_clk`` skew               55.8 ps SS, 45.9 ps FF               80 ps               pass
lane clocks, worst             119.7 ps, skew 26.4 ps (SS)          350 ps, 80 ps       pass
SLVT share                     10.0% (9,169 of 91,919)              25%                 pass
utilization                    52.4% floorplan, 55.7% final         52% +- 4 at start   pass
outline                        304.29 x 218.70 um, 1.391:1          1.4:1 +- 0.05       pass
scan shift                     16 chains, 1,027 to 2,173 flops      all pass            pass
control outputs after reset    no unknown in 400 ns                 none                pass
=============================  ===================================  ==================  ======

Gray pointer buses
------------------

The check finds the 24 buses by name (``*pointer_gray*`` registers), follows
each bit to its first synchronizer stage and insists that it is the stage of
the same bit in its own ``sync_cell``. The datapath is the arrival at the D
pin under the 0.6 ns pointer bound, which starts at the launching clock pin.
The skew adds the clock arrival at each launching register and subtracts the
one at each first stage, so both trees count. Every bus passes with room,
and the largest figures are these::

    u_dram_front.g_lane[0].u_lane_buffer.write_pointer_gray     3     235.8    64.7  PASS
    u_host_front.g_lane[2].u_lane_buffer.write_pointer_gray     3     321.2     8.8  PASS
    u_result_read_fifo.write_pointer_gray                       3     221.6    67.0  PASS
    u_return_path.read_pointer_gray                             3     234.1    64.9  PASS
    buses found (expected 24)                                  24                    PASS

Clock trees
-----------

Skew is the latest late arrival less the earliest early one over the
register, latch and SRAM clock pins, derates included and without
common-path credit, as in the flow's clock report. The check also prints the
spread of the late arrivals alone::

    core_clk  SS  13454  333.0  221.7  111.3  77.1  350 / 80  FAIL (16 SRAMs, skew 92.5 without them)
    phy_clk   SS   2175  214.7  158.9   55.8  27.6  150 / 80  FAIL
    phy_clk   FF   2175  150.9  105.0   45.9  28.7  150 / 80  FAIL

The ``core_clk`` skew misses at SS by 31 ps. The SRAM clock pins, which the
tree stage hangs one buffer early on purpose, account for 19 ps of it.
Without them the skew is still 92.5 ps, of which about 30 ps is the window
between the early and late derates on a tree of about 300 ps. The ``phy_clk`` insertion
misses at both corners, by 65 ps at SS, for the reason given in the routed
run's record (half of its registers sit in the core band). Both misses go to
the pending list until the tree is reworked.

Scan shift
----------

The netlist is traced from each ``scan_in`` through buffers, inverters and
lockup latches to ``scan_out``, and the trace agrees with the chain table on
every flop of all 16 chains. Nine chains invert, because each ``SDFHx1`` gives
only QN and some links pass through an inverter of a functional net. The
simulation then shifts 160 pseudo-random bits into every chain from an
unknown start, with ``test_mode`` and ``scan_en`` high and ``scan_clk``
running through the clock muxes. Every chain stays unknown until the first
bit has passed its full length and then returns all 160 bits with the
expected polarity. The whole check, including the netlist preparation, takes
11 s.

The kit's cell models have no delays, so the register wrappers add 1 ps on
their outputs. Without that the clock trees race the data through a chain
in the simulator's zero-time steps.

Fault cases
-----------

``make check_faults`` runs each check on a fault of ``tests/cases`` and passes
only when the check fails there.

======================================  ==================================  =============================
fault                                   check                               seen
======================================  ==================================  =============================
one pointer bit with a 450 ps detour    Gray buses                          716.8 ps, skew 476.7 ps, FAIL
a lane pointer under another name       Gray buses                          23 buses found, FAIL
a lane 4 leaf buffer 250 ps slow        clock trees                         skew 257.7 ps, FAIL
all cells SLVT, die 20% wider           outline                             100% SLVT, 1.670:1, FAIL
scan input of one flop cut (chain 5)    scan shift                          160 of 160 bits wrong, FAIL
``phy_clk`` stopped during reset        control outputs after reset         ``res_valid`` unknown, FAIL
======================================  ==================================  =============================

Not checked
-----------

- The kit has one set of extraction rules, so the same SPEF serves SS and FF.
- The Gray buses are checked at SS only, as the target asks.
- The reset check runs the RTL, where an unknown condition takes the else
  branch of an ``if``. Holding any one reset input high throughout still
  gives a known ``res_valid``, so the check only catches a domain that is
  never clocked. On the routed netlist the same testbench finds
  ``scan_out`` unknown after reset, because each chain's last flop drives it
  in operation, while ``res_valid`` stays known.
- The routed design has 91,919 cells against the specification's estimate of
  52,000. No check here judges that.
