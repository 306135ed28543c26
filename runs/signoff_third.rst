Third whole sign-off run
========================

``signoff-third`` is ``signoff run signoff/icefall_ndp.toml -j 8 --record``
on the layout of ``route-third`` (commit 2caf32c, RTL of commit f6deef3). It
took 79 minutes on 8 cores and ended in SIGNOFF PASS: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge. The
record check wrote the run's 14 main figures to ``runs/signoff.csv``, which
later runs are compared with.

.. _route_third: route_third.rst

Against ``signoff-first`` (see `route_third`_ for the layout changes):

===================  =====================  ==================================
figure               signoff-first          signoff-third
===================  =====================  ==================================
verdict              FAIL, 18 passed        PASS, 28 passed
func setup, SS       +15.7 ps               +60.3 ps (``res_data[25]``)
func hold, FF        +9.4 ps                +9.9 ps
shift hold, SS       -337.8 ps              +30.2 ps
DRC markers          8,782 in the grid      0
IR drop              not run                VDD 1.749%, VSS 1.437%
workload power       not run                141.0 mW (109.5 mW in the SRAMs)
gatesim, rtl         fail (stale netlist)   pass
===================  =====================  ==================================

Timing on the extracted layout, worst slack in ps:

======  ======  ========  ======
mode    corner  setup     hold
======  ======  ========  ======
func    SS      +60.3     +30.2
func    TT      +158.8    +18.1
func    FF      +209.4    +9.9
shift   SS      +4832.4   +30.2
shift   TT      +4870.7   +18.1
shift   FF      +4889.9   +9.9
======  ======  ========  ======

The worst func setup at SS is the launch of ``res_data[25]`` against the PHY
at the pin, and the worst register path is a weight macro's read data into
the MAC array (+69.8 ps, an estimate on the typical-only SRAM view). The
worst hold is a burst router register into a weight macro input at FF.

Excerpts of the report:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3064 s
           note: the deck ran on 137 of the die's 682 windows; --seed draws others
           note: 93684 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2550 s
           drop/VDD: 1.749 % (at most 2), 12.2 mV at clkbuf_5_8__f__020675_ (126.738, 91.53)
           drop/VSS: 1.437 % (at most 2), 10.1 mV at u_instruction_buffer.g_half[1].u_macro.u_macro (39.24, 179.136)
   PASS  clocks       64 of 64 items passed, 4585 s
           clock_skew 39.3 ps, port_skew 20.2 ps, clock slew 38.9 ps
   PASS  rtl          7 of 7 items passed, 1390 s
           note: not a full proof: 833 of 57613 compare points rest on 20000 random cycles
   SIGNOFF PASS icefall_ndp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not judged by this run: the DRC deck's other 545 windows, which other seeds
would draw, and the RTL match of 833 compare points beyond the random cycles
(the SEC-DED syndrome registers among them). The project's own phy_clk
insertion check fails on this layout (180.3 ps at SS against 150 ps) and
stays in ``signoff/pending``.
