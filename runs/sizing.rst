Sizing: the MAC lane count
==========================

The first synthesis of the whole RTL (commit be6ad3d, synthesis at SS with
LVT, RVT and SLVT, registers kept by name) was run at the default of 32 MAC
lanes and again at 24, to choose ``LANES`` within the 24 to 32 that the
requirements allow.

=============================  ============  ============
figure                         LANES = 32    LANES = 24
=============================  ============  ============
cells                          67,156        72,943
flip-flops                     18,121        19,370
logic cells                    33,075        36,406
buffers and inverters          15,960        17,167
area with macros (um2)         31,548        32,364
worst slack, synthesis (ps)    -147          -258
MACO cycles per burst          2.0           3.0
=============================  ============  ============

Fewer lanes make the block larger, not smaller. Below 32 lanes a burst no
longer splits into two 32-byte halves that line up with the 32 accumulators,
so the MAC needs a four-word queue, a rotating lane-to-accumulator map and a
staging register, and these cost more than the eight multipliers saved. The
24-lane latency is also about 1 ns longer (15.7 ns against the 16 ns limit),
and the throughput goal of 2.1 cycles per burst holds only at 32 lanes.

We keep ``LANES = 32``. The placed count of the first placement is 75,096
cells (18,241 flops, 33,868 logic cells, 22,971 buffers and inverters, taps
and fill not counted), against the specification's estimate of about 52,000. The
estimate came from 15,000 scan flops and 37,000 other cells; the design has
about 18,000 flops, because every lane buffer, aligner queue, FIFO entry and
the 1,024-bit store register are flops, and the placed count adds the
placement's repair buffers. The count is within the specification's ceiling
of 104,000 cells. No function was cut or added to move it.

How the placed count was estimated before placement: synthesized cells plus
about 10% for repair and tree buffers and 5% for hold buffers, which gave
about 77,000; the first placement came to 75,096 before the clock tree.
