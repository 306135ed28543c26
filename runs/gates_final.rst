Release 1.2, signed-off run: gates-final and signoff-gates-final
================================================================

``make signoff RUN=gates-final SIGNOFF_RUN=signoff-gates-final
RECORD=--record`` on commit 158b315, from a clean checkout with an empty
build folder, built release 1.2 and signed it off. The figures below come
from that run's sign-off report, its project checks and the scripts named in
each section, against release 1.1 as the baseline record measured it.

Before and after
----------------

===============================  ==================  ==================
item                             release 1.1         release 1.2
===============================  ==================  ==================
workload power, TT               141.3 mW            91.7 mW
  macros (view)                  45.6 mW             6.08 mW
  macros (fixed for IR)          64.0 mW             64.0 mW
  registers                      18.1 mW             11.63 mW
  clock tree buffers             7.3 mW              5.22 mW
  clock gates                    0.0 mW              0.09 mW
  hold cells                     0.56 mW             0.27 mW
  other logic                    5.8 mW              4.42 mW
  leakage (in the rows above)    2.2 mW              2.18 mW
cells at synthesis               68,063              58,404
placed cells                     85,988              71,913
hold cells                       9,243               5,472
cell area                        13,377 um2          11,976 um2
func setup, SS                   +69.2 ps            +42.9 ps
func hold, FF                    +9.3 ps             +6.5 ps
shift hold, FF                   +4.6 ps             +4.9 ps
core_clk insertion, skew, SS     272.4 ps, 58.7 ps   313.2 ps, 67.7 ps
phy_clk insertion, skew, SS      142.5 ps, 36.7 ps   141.3 ps, 34.2 ps
wire length                      885,263 um          847,955 um
IR drop, VDD                     1.59%               1.67%
===============================  ==================  ==================

The power rows are ``scripts/power_breakdown.py`` on the sign-off run's
``power/instances.tsv``, classed as in the baseline record (the clock muxes,
0.02 mW, are left out of the rows). The macro figures rest on the
typical-only SRAM views, whose clock energy does not depend on ``ce_in``: what the gates take back there is an estimate
on those views. The ``core_clk`` tree, with its gated branches and the
tighter skew bound, ends 41 ps later than release 1.1's and stays within 350
and 80 ps; which of the two costs what was not measured.

Hold cells by class
-------------------

``python3 scripts/hold_cells.py`` on ``gates-final``'s routed netlist (release
1.1's table is in the baseline record). The project's count check read
5,472 against the goal of 5,500.

=====================================================  =====  ========  ====  ===  ===  ==  ==  =======  ========  =======  =========  =========  =========  =========
class                                                  cells  segments  1     2    3    4   5+  BUFx2_R  BUFx2_SL  BUFx4_R  HB1xp67_R  HB2xp67_R  HB3xp67_R  HB4xp67_R
=====================================================  =====  ========  ====  ===  ===  ==  ==  =======  ========  =======  =========  =========  =========  =========
other functional                                       2344   1765      1232  495  33   2   3   140      0         68       1424       295        336        81
lane data inputs                                       1301   615       184   217  173  41  0   0        0         1        650        112        230        308
SRAM result 64x256 wd_in                               1178   1024      871   152  1    0   0   11       0         40       150        187        285        505
``cmd_`` inputs                                        277    49        1     0    0    0   48  0        0         0        103        33         90         51
scan links                                             275    173       103   55   6    4   5   3        0         4        200        10         25         33
SRAM operand 256x128 wd_in                             56     56        56    0    0    0   0   0        0         0        56         0          0          0
SRAM result 64x256 addr_in                             27     20        15    3    2    0   0   2        5         2        13         4          0          1
ECO eco_hold cells                                     3      3         3     0    0    0   0   0        0         0        3          0          0          0
SRAM weight 256x128 wd_in                              3      3         3     0    0    0   0   0        0         0        3          0          0          0
shared: SRAM operand 256x128 wd_in + other functional  3      2         1     1    0    0   0   0        0         0        3          0          0          0
shared: other functional + scan links                  2      2         2     0    0    0   0   0        0         0        2          0          0          0
SRAM result 64x256 ce_in                               1      1         1     0    0    0   0   0        1         0        0          0          0          0
SRAM result 64x256 we_in                               1      1         1     0    0    0   0   0        0         0        1          0          0          0
SRAM instruction 256x64 addr_in                        1      1         1     0    0    0   0   0        0         0        1          0          0          0
total                                                  5472   3715      2474  923  215  47  56  156      6         115      2609       641        966        979
=====================================================  =====  ========  ====  ===  ===  ==  ==  =======  ========  =======  =========  =========  =========  =========

The goal of the baseline record counted 3,915 cells for release 1.1's
segments and left about 40% for the gated clocking. The lane data inputs
came out at 1,301 cells in 615 segments (the derivation's 920), the result
write data at 1,178 in 1,024 (1,051), the ``cmd_`` inputs at 277 (144) and
the scan links at 275 (255). The other functional paths took 2,344 in 1,765
segments, above release 1.1's 1,450. That cause was not traced: the
registers behind gates are clocked through one more cell than the free
registers that feed them or read them, which would explain it, but no run
measured it. The count also moves by several hundred cells between
placements: the layout of commit 5a2c8d5, whose die was 4 nm narrower, held
4,714, and the margin to the goal of 5,500 is 28 cells here.

Macro clocks
------------

``make macro_clocks`` on ``gates-final`` and the same script on release
1.1's database: each macro's late clock arrival in func, and its difference
from the median of the registers that feed it (ps; negative is earlier).

===================================  ======  =====  ======  =====  ======  =====  ======  =====
macro                                1.1 SS  diff   1.1 FF  diff   1.2 SS  diff   1.2 FF  diff
===================================  ======  =====  ======  =====  ======  =====  ======  =====
u_instruction_buffer.g_half[0]       256.9   -10.2  176.1   +2.7   293.8   -12.6  193.5   -4.1
u_instruction_buffer.g_half[1]       254.2   -12.9  173.3   -0.1   293.2   -13.2  192.8   -4.8
u_operand_buffer.g_part[0]           247.1   -16.5  166.3   -7.4   298.3   -7.6   189.4   -10.3
u_operand_buffer.g_part[1]           248.2   -13.0  167.7   -5.6   297.1   -9.6   188.5   -12.2
u_result_buffer.g_macro[0]           249.9   -14.7  169.5   -2.1   293.0   -8.2   193.1   -1.1
u_result_buffer.g_macro[1]           253.5   -9.9   173.0   +2.8   295.8   -3.9   195.8   +3.6
u_result_buffer.g_macro[2]           256.2   -8.7   175.6   +5.7   296.6   -3.6   193.9   +1.1
u_result_buffer.g_macro[3]           249.9   -14.2  172.7   +2.3   299.1   -1.6   196.5   +3.0
u_weight_buffer.g_bank[0].g_part[0]  267.4   -0.2   185.8   +7.8   285.5   -24.7  186.3   -12.4
u_weight_buffer.g_bank[0].g_part[1]  265.7   -3.3   184.0   +2.2   285.1   -24.0  185.8   -20.5
u_weight_buffer.g_bank[1].g_part[0]  252.2   -15.4  168.5   -9.5   292.0   -18.1  189.6   -9.1
u_weight_buffer.g_bank[1].g_part[1]  251.6   -17.4  167.8   -14.0  291.6   -17.5  189.2   -17.1
u_weight_buffer.g_bank[2].g_part[0]  256.5   -11.1  175.1   -2.9   298.5   -11.7  195.8   -3.0
u_weight_buffer.g_bank[2].g_part[1]  256.6   -12.3  175.4   -6.4   307.1   -2.0   204.6   -1.8
u_weight_buffer.g_bank[3].g_part[0]  260.3   -7.3   175.9   -2.1   303.5   -6.7   200.0   +1.3
u_weight_buffer.g_bank[3].g_part[1]  262.9   -6.0   178.8   -3.0   305.1   -4.1   197.8   -8.5
===================================  ======  =====  ======  =====  ======  =====  ======  =====

No macro comes more than 3.6 ps after its registers, inside the bound of
15 ps. The worst setup slack at the gate enables at SS is 155.6 ps for the macro
gates, 217.6 ps for the inferred ones, 433.0 ps for release 1.0's four and
491.9 ps for the entry gates.

Sign-off excerpt
----------------

The check lines of ``signoff-gates-final`` (whole run, ``--record``) and the
record check and verdict of ``signoff-gates-release`` on the same build:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  bench        35 of 35 items passed, 63 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 68 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    9 of 9 items passed, 246 s
   PASS  equiv        6 of 6 items passed, 303 s
   PASS  mutants      2 of 2 items passed, 355 s
   PASS  gatesim      24 of 24 items passed, 462 s
   PASS  placement    4 of 4 items passed, 612 s
   PASS  parasitics   3 of 3 items passed, 668 s
   PASS  electrical   13 of 13 items passed, 668 s
   PASS  corners      11 of 11 items passed, 672 s
   PASS  slack        39 of 39 items passed, 674 s
   PASS  rtl          7 of 7 items passed, 692 s
   PASS  lvs          7 of 7 items passed, 696 s
   PASS  grid         7 of 7 items passed, 746 s
   PASS  power        23 of 23 items passed, 836 s
   PASS  macros       15 of 15 items passed, 978 s
   PASS  drc          3 of 3 items passed, 1178 s
   PASS  ir           2 of 2 items passed, 1347 s
   PASS  routing      5 of 5 items passed, 1738 s
   PASS  exceptions   3 of 3 items passed, 2370 s
   PASS  clocks       64 of 64 items passed, 2371 s
   PASS  constrained  19 of 19 items passed, 2371 s
   PASS  sdc          40 of 40 items passed, 2372 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS icefall_ndp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS icefall_ndp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not checked
--------------------

Power comes from the workload's activity in a run without cell delays, so
glitch power is left out, and the macro power rests on the typical-only
views. The kit's DRC deck ran on the windows of its draw only.
