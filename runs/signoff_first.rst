First whole sign-off run
========================

The first whole ``signoff run signoff/icefall_ndp.toml`` ran on the layout of
the first routed run (see `route_first`_). That layout was built from the RTL
of commit be6ad3d, before the three RTL fixes of the first testbench landing,
and with the shift-mode port delays of an intermediate constraint set. The run
took 92 minutes on 4 cores and 13 GB. It ended in SIGNOFF FAIL: 18 checks
passed, 11 failed.

.. _route_first: route_first.rst

Passed: lock, size, design, coverage, bench, placement, equiv, lvs, grid,
parasitics, electrical, corners, macros, routing, exceptions, constrained,
clocks (64 of 64 items) and goals. Antenna, frozen, rebuilt, levels and faults
had nothing to judge.

Sign-off timing on the extracted layout, worst slack in ps:

======  ======  ========  ======
mode    corner  setup     hold
======  ======  ========  ======
func    SS      +15.7     +26.3
func    TT      +134.0    +17.8
func    FF      +177.8    +9.4
shift   SS      +4816.4   -337.8
shift   TT      +4871.1   -266.9
shift   FF      +4895.6   -226.3
======  ======  ========  ======

The worst func setup path is ``cmd_addr[9]`` into its capture register
(+15.7 ps), since the pin-timed inputs carry the whole phy_clk tree. Mean
clock arrival at SS: core_clk 279 ps, phy_clk 185 ps, lane clocks 96 to
110 ps; register skew at most 50.4 ps, port skew 24.7 ps, clock-pin slew
43.2 ps typical (limit 60).

Failures, with cause and what followed:

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause and fix
   * - gatesim
     - traffic_skew2, workload and spacing fail on both netlists from every start
     - the netlists predate the RTL fixes for slot-1 decode, LDW retirement and the instruction bad mark; rebuilt since
   * - rtl
     - 508 of 18,241 registers differ
     - the layout predates the same fixes
   * - power, ir
     - not run, because the workload fails on the netlist
     - follows from gatesim
   * - slack, sdc
     - shift hold -337.8 ps at SS, host_lane0_data[9] into its lane buffer entry, 2,456 endpoints
     - lane and command inputs were timed against scan_clk with 0 ps; shift now holds them at 0 by case analysis, since the tester holds them
   * - structure
     - 16 latches not listed
     - the scan lockup latches, now listed under allow
   * - crossings
     - two chain ends reach scan_out, a Gray pointer register and a synchronizer stage
     - scan_out had a core_clk reference and two chains ended on watched registers; chains now end on plain flops and scan_out is unclocked in func
   * - drc
     - V6.S.1-2-3 with 8,639 markers and M6.W.2 with 143, all in the grid's M5 to M8 via stacks
     - open: the M5 to M8 connection needs its own cut pitch and narrower M6 landing pads
   * - mutants
     - 76.7% caught
     - older bench; the current bench catches 29 of 30 and 16 of 20
   * - record
     - no row in runs/signoff.csv
     - written by the first recorded whole run

A whole run on a layout rebuilt from the current RTL and constraints has not
been made yet.
