Gray pointer bit skew of DRAM lanes 4 to 6 in release 1.4
=========================================================

Every Gray pointer bus crosses from its launch register to the first stage
of a two-flop synchronizer, and the specification bounds the bit-to-bit skew
at that first stage to 100 ps. Release 1.4 (run ``spare-final``, commit
e6eaf84) reads 64.7, 61.0 and 63.2 ps on the write pointers of DRAM lanes 4,
5 and 6, where release 1.3 (the rebuild of commit 37641a0) read 9.3, 6.4 and
1.9 ps, from the same netlist and with the launch and capture registers
placed side by side in both. The figures below are at SS in ``func`` with the
routed parasitics of each release, on the same terms as the Gray-bus check.

Cause
-----

The skew is in the cells. In each of the three buses one bit carries a chain
of three or four hold delay cells where the other two bits carry one HB4,
and that chain alone gives 60.6 to 64.9 ps of the 61.0 to 64.7 ps. The launch
clock arrivals of a bus agree within 0.7 ps, the first stages share their
clock arrival exactly, the nets are 2.5 to 8.0 um long on M2 to M4 with at
most 0.28 ps of wire delay, and the launch register sits 0.5 to 4.0 um from
its first stage.

The hold cells serve the ``shift`` mode, not ``func``. The pointer crossing
has no hold check in ``func``, but ``shift`` clocks both registers from
``scan_clk`` and times the first stage's D pin even with scan enable high,
because the kit's scan flop has one D hold check without a condition beside
those that hold for scan enable low. There the launch register takes
``scan_clk`` through its lane tree and the first stage through the core tree,
43 ps later at FF (210.6 against 253.4 ps on lane 4 bit 1). Without a delay
cell that bit would miss hold by about 13 ps at FF, so every bit needs one.

The tree stage gave lane 4 bits 0 and 2 an HB4 and bit 1 an HB3 (28.7, 30.0
and 19.5 ps of shift hold slack at FF on the placement estimate), lane 6 bit
0 an HB3 (15.2 ps against 27.2 and 27.0 ps), and every bit of lane 5 an HB4
(26.0 to 29.6 ps). After the tree stage HB2 and HB1 were added to lane 4 bit
1, two HB1 to lane 5 bit 2 and three HB1 to lane 6 bit 0. None of these is in
the tree stage's database, and the routed ECO only repairs endpoints under 5
ps, so they come from the route stage's hold repair, with its 10 ps margin on
global-route parasitics. After routing these bits hold 49.9 to 51.8 ps of
slack against 27.1 to 28.7 ps on their neighbours, so the top-up was not
needed on the routed design. A delay cell is about 2.5 times slower at SS
than at FF (HB3 76.0 against 29.6 ps on lane 4 bit 1), so the 23 ps of extra
hold delay at FF shows up as about 60 ps of skew at SS.

In release 1.3 every bit of lanes 5 and 6 carries the same cells (HB3+HB2 and
HB3+HB1). Lane 4 carries an HB4 on bits 0 and 1 and an HB3 on bit 2, but bit
2 also has a slower logic cell (52.0 against 16.9 ps), and the two cancel to
9.3 ps. The same mechanism sets the other large skews of both releases: a
single extra HB1 is 30 to 35 ps at SS, and 10 of the 12 buses of release 1.4
above 12.5 ps, and 7 of the 9 of release 1.3, differ in their hold cells.
Where the cells agree, the largest skew is 30.2 ps (``u_result_read_fifo``'s
write pointer in release 1.4, from a slower logic cell and a 33 um route on
one bit).

The table gives lanes 4 to 6 per bit, in ps and um. "at stage" is the
arrival at the first stage counted from its own clock edge, so the skew is
the spread of that column, and "shift" is the shift hold slack at FF.

====  ===  =======  ======  =====  =====  =================  ====  ========  ======  ========  =====
lane  bit  release  launch  clk-q  logic  hold cells         wire  at stage  length  distance  shift
====  ===  =======  ======  =====  =====  =================  ====  ========  ======  ========  =====
4     0    1.4      81.1    66.8   17.0   HB4 104.0          0.19  -20.0     3.1     1.7       27.3
4     1    1.4      81.5    69.8   17.5   HB3+HB2+HB1 164.6  0.28  44.8      8.0     1.6       51.0
4     2    1.4      80.8    69.2   18.6   HB4 104.1          0.23  -16.0     6.0     4.0       28.6
5     0    1.4      79.6    71.3   19.0   HB4 104.0          0.20  -14.9     7.9     1.0       28.5
5     1    1.4      79.6    68.7   17.6   HB4 104.3          0.18  -18.7     4.6     0.9       27.1
5     2    1.4      79.5    66.7   17.3   HB4+HB1+HB1 167.5  0.27  42.3      4.6     1.5       49.9
6     0    1.4      79.1    65.2   15.6   HB3+3 HB1 168.1    0.24  43.4      3.4     0.5       51.8
6     1    1.4      79.3    65.8   16.8   HB4 103.8          0.19  -19.0     2.8     1.1       28.7
6     2    1.4      79.3    65.1   17.2   HB4 103.3          0.21  -19.8     2.5     1.1       28.4
4     0    1.3      81.8    66.8   16.9   HB4 103.6          0.19  -32.8     3.1     1.7       21.9
4     1    1.3      81.9    72.2   19.0   HB4 104.3          0.22  -24.5     6.9     1.6       25.1
4     2    1.3      81.5    68.8   52.0   HB3 77.7           0.31  -23.5     6.7     4.0       22.0
5     0    1.3      79.1    72.2   18.4   HB3+HB2 134.9      0.23  -1.5      8.5     1.0       28.4
5     1    1.3      79.7    68.3   16.6   HB3+HB2 133.8      0.20  -7.8      5.3     0.9       26.2
5     2    1.3      79.7    69.0   17.3   HB3+HB2 134.0      0.24  -6.1      6.8     1.5       26.9
6     0    1.3      78.5    65.3   15.6   HB3+HB1 109.5      0.19  -29.2     2.6     0.5       18.7
6     1    1.3      78.7    65.8   16.3   HB3+HB1 110.0      0.22  -27.3     3.5     1.1       19.6
6     2    1.3      78.7    65.1   16.4   HB3+HB1 108.8      0.21  -29.1     3.0     1.1       18.9
====  ===  =======  ======  =====  =====  =================  ====  ========  ======  ========  =====

The first stages of a bus share one clock arrival: 288.9, 289.0 and 285.0 ps
in release 1.4, 302.2 to 303.9, 306.3 and 298.3 ps in release 1.3. The
coupling capacitance of a bit's nets is 0.06 to 0.41 fF, too little to count.

Bounding the skew in the next layout
------------------------------------

Placement is not the cause, so a group, a region or net weights for the
launch register and its first stage would change little: the pair already
sits within 4 um, and the bits' clock arrivals agree within 0.7 ps. What has
to be bounded is the
delay that hold repair adds to one bit and not to the others. We propose, in
this order:

* One fixed delay cell on every pointer bit, placed by the flow after
  placement with the same query as the Gray-bus check (the 24 buses, 74
  bits), an HB4 beside the first stage, with the inverter's and the delay
  cell's output nets marked dont_touch so that hold repair cannot add to a
  single bit. The bits of a bus then differ only in clk-q, logic, wire and
  clock arrival, which is at most 30.2 ps on either release where the cells
  agree (15.6 ps on a lane bus). One HB4 leaves 27 to 33 ps of shift hold
  slack at FF on the lane buses of release 1.4, at least 17 ps over the
  route stage's margin. The register's own output net also feeds its scan
  link and must stay free, so repair could still buffer it if a bit fell
  under the margin. The check in the third item would show that. A bit that
  needs more delay would fail hold in sign-off rather than skew silently.
* A tighter datapath bound for the pointers in the layout's own constraints,
  for example ``set_max_delay 230 -ignore_clock_latency``, beside the
  specification's 600 ps. Hold repair does not insert a cell that breaks a
  setup bound, so no bit can grow past 230 ps, and the skew stays under
  230 ps less the shortest bit: about 45 ps when every bit has an HB4 (185
  to 190 ps), about 65 ps when one has only an HB3 (about 165 ps). It is weaker
  than the first and needs a written reason as an exception.
* The Gray-bus check run at the route stage right after its hold repair, on
  global-route parasitics, with a bus failing when its bits carry different
  delay cells. This finds the case early but bounds nothing by itself.

The timer offers no ``set_max_skew`` for data, and ``set_data_check`` between
the bits would check the skew without making repair keep it. Dropping the
shift hold check at the first stage's D pin would remove the cells, but that
check is the only place where the scan capture cycle's hold at this pin is
timed, so we keep it.

How the figures were made
-------------------------

With ``scripts/timing_env.sh`` sourced, on each release's routed database and
its SPEF (``route/final.odb``, ``route/final.spef``), 4 threads, about one
minute a run::

   INPUT_DB=... SPEF_FILE=... [BUSES='u_dram_front.g_lane*'] $(LAYOUT) scripts/gray_skew_cause.tcl

It prints one line a bit for all 24 buses and, for each bus, the slow and
the fast bit with the difference of every term, which adds up to the skew.
Its skews match the Gray-bus table of release 1.4 to 0.1 ps on all 24 buses.
The tree stage's figures come from the same script on release 1.4's
``cts/cts.odb`` without ``SPEF_FILE``, which times the placement estimate as
the tree stage does (the three buses read 25.0, 9.2 and 29.0 ps there).

The route stage's own view of these bits, on global-route parasitics just
before its hold repair, was not reproduced, so why it saw them under its
margin is inferred, not shown. The three proposals above are not tried. No
cell was moved.
