F at 24 lanes, and three document statements
=============================================

Runs ``f-bound`` (``make f_bound`` at commit 52a38d3) and ``f-bench-probe``
(below). No RTL and no layout changed; release 1.6's sign-off stands.

What changed in the documents
-----------------------------

* Interface, "Instructions": an LDW of count 0 that finds a stream burst still
  open waits for its second word, so ``last_cycles`` reads 2 or 3, not 1.
* Interface, "Reads closer than 4 CK", rule 1: a read that the rule keeps out
  starts no burst, so only an answered read's burst keeps a later read out;
  where the first CK lies only under reads that were not answered, the
  outcome is left free.
* Specification, derivation (e): at fewer than 32 lanes F also counts the
  MAC's word queue, a MACO of one burst gives 2 + F, and F's bound at 24
  lanes is given after an LDW (2), a MACO (2) and a MACD (3, and 4 in one
  case), with examples.

The bound after a MACD
----------------------

The figure first put forward for the bound after a MACD at 24 lanes was 3.
Counting the MAC's steps cycle by cycle gives 4 where a MACD of one burst
takes its burst in its first cycle, right behind a MACO with nothing but
STOREs between: the MAC is then still stepping that MACO's last burst, so the
MACD's burst's steps end one cycle later. MACD(1), MACO(2), MACD(1), MACO(2)
gives 8 for the last MACO, four core cycles a burst.

``f-bench-probe``: the whole design in the project bench at 24 lanes, 1.0 ns
core clock, seed 1, ran MACD(1), MACO(k), MACD(1), MACO(n), STORE with the
second stream read swept in steps of 1 CK after the first. The bench section
that did this was written for the run and is not committed; ``make f_bound``
below is the committed check of the same figures. Second reads closer than
the MACO's time were dropped (the program then waits, as the interface says)
and are left out:

====  ====  ===========  =====================================  ==========
k     n     dropped      largest last MACO ``last_cycles``       others
====  ====  ===========  =====================================  ==========
2     2     8 to 11 CK   8 (F = 4) at 12 and 13 CK              6 or 7
3     1     8 to 15 CK   5 (F = 3, one burst) at 16 and 17 CK   3 or 4
4     4     8 to 20 CK   14 (F = 4) at 21 and 22 CK             12 or 13
====  ====  ===========  =====================================  ==========

``make f_bound``
----------------

``tb/probes/f_bound.sv`` runs the sequencer and the MAC array alone: 20,000
random programs (one to four of NOP, LDW, MACD, MACO, STORE, then MACO(n)
with n from 1 to 5), a host that gives each stream burst 0 to 6 cycles after
the sequencer could take it and at least 5 cycles after the last one, the
second word one or two cycles after the first, and stored vectors written 1
to 6 cycles after their store register loads. It makes no host operand
write and no LOOP. The largest F after each kind, at commit 52a38d3:

=========  ========================  ========================
after      24 lanes (n = 1; n >= 2)  32 lanes (n = 1; n >= 2)
=========  ========================  ========================
LDW        2; 2                      3; 3
MACD       3; 4                      2; 2
MACO       1; 2                      0; 0
=========  ========================  ========================

Each equals the specification's bound. The eight examples of the
specification at 24 lanes gave their figures (6, 9, 5, 6, 10, 6, 8, 14). A
scratch run of 100,000 programs (seed 7) printed every case with F of 3 or
more after a MACD: all 307 cases of F = 4, and all 65 of F = 3 for a MACO of
one burst, had the form the specification gives (MACD(1) right behind a MACO,
only STOREs between). The fault case, the bound after a MACD at 24 lanes set
to 3, failed as expected::

    after MACD MACO(2): largest F 4, bound 3, ABOVE the bound; MACO(3), MACD(1), MACO(2): last_cycles 8
    after MACD MACO(4): largest F 4, bound 3, ABOVE the bound; MACO(4), MACD(1), MACO(4): last_cycles 14
    PROBE FAIL: 4 failures

Not done: the probe runs without host operand writes and LOOPs, whose cycles
F counts on top, and only at the 5-cycle burst spacing of a 1.0 ns core
clock (8 CK); at 833 ps 8 CK is 6 cycles, which the probe does not run. The bench's
``maco_cycles`` estimate at 24 lanes still leaves F out; the stream rules
section takes the larger of it and a measured lead-in, so its spacings hold.

The condition of the F = 4 example
----------------------------------

The specification's example MACD(1), MACO(2), MACD(1), MACO(2) giving 8 was
first written without its condition, which the bullet above it gives: the
second MACD's burst arrives in that MACD's first cycle. The example and the
README's 24-lane item now state it. In ``f-bench-probe`` the F = 4 cases came
with the second stream read 12 and 13 CK (k = n = 2) and 21 and 22 CK
(k = n = 4) after the first. The interface's stream-burst rule asks these
programs for 8 CK, the first MACO's ``last_cycles`` (at least 4 and 10 core
cycles, 6.4 and 16 CK at 1.0 ns) and one slot of 8 CK, so at least 23 and 32
CK: both F = 4 reads were closer than the rule. Later reads in the sweep gave
6 or 7 and 12 or 13. The fixed examples of ``make f_bound`` give the burst
with the host's delay 0, so they too run closer than the rule. No run was made
for this change; the bounds are unchanged.
