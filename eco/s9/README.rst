ECO S9: the core reset asserts on the core clock
================================================

Every core register resets synchronously, but in release 1.4 the core's
``reset_sync`` clears both of its stages as soon as ``core_rst_n`` falls, so
``core_reset_n`` falls between core edges and every register that takes it
samples an asynchronous input at the first core edge in reset. Most of them
take the reset again at the next edge and nothing reads them in reset. The
result macros keep their contents over a core reset, though, and a register
that resolves late can give their ``we_in``, ``ce_in``, address and gate
enable different values at the next edge, which writes the waiting store into
a read's vector (review row S9; specification, section "Reset copies at the
first edge in reset"). The weight, instruction and operand macros have
samplers of the same kind.

An asynchronous assertion gains a register with a synchronous reset nothing,
since it takes the reset only at an edge anyway. It matters only where a
partner domain must see the in-reset indication while the domain's clock is
stopped. The core clock must run while ``core_rst_n`` is low (interface
contract, section "Resets"), so the core's synchronizer can assert on the
core clock. The raw reset, with ``test_mode``, then enters the first stage's
data input, neither stage has an asynchronous clear, and ``core_reset_n``
changes only after a core edge. Every register behind it sees a timed path
from the second stage, the one that already times the release, and the
first stage is the raw reset's only asynchronous sampler, as in any
two-flop synchronizer.

``s9.patch`` holds the RTL change and ``bench.patch`` the bench's cases of
the new timing, both for ``patch -p1`` on a copy of ``rtl/``, ``model/`` and
``tb/`` after ``eco/s3``'s patches (``eco/release15.mk`` applies them):

* ``rtl/reset_sync.sv``: a parameter ``SYNC_ASSERT``. When set, the two
  stages shift ``rst_async_n | test_mode`` on ``clk`` and have no clear.
* ``rtl/icefall_ndp.sv``: ``u_core_reset_sync`` sets it. The phy and the 18
  lane synchronizers keep the asynchronous assertion, because their clocks
  can stop and their partners watch their in-reset indications.

``bench.patch`` follows ``eco/s3/bench.patch`` and widens its sweep of core
resets before a result launch to 7.5 ns. A read that launches within one
core cycle and two ``phy_clk`` cycles of the fall must be answered whole,
because the in-reset indication leaves the core only after two core edges.
A read that launches a ``phy_clk`` cycle after the indication's bound (three
core cycles and 3.15 ns) must be late. With release 1.4's synchronizer the
flush comes two core cycles earlier, and the reads at 2.7 to 3.3 ns are late.

What it moves
-------------

* The core takes a core reset two core edges later than before: the first
  stage samples the low level at edge E1, the second at E2, and the core's
  registers take the reset at E3. In release 1.4 they took it at E1. At
  833 ps that is 1.67 to 3.38 ns after the pin, counting one more edge for a
  first stage that resolves late and the flop's setup window (specification,
  section "Core reset timing").
* The core reset needs the core clock. A core reset with the core clock
  stopped does nothing until the clock runs; the interface contract already
  requires the clock to run for the whole reset.
* The core's in-reset indication reaches the ``phy_clk`` side two core
  cycles later, so the result-read FIFO's flush and the return path's
  reaction to a core reset start two core cycles later too.
* The release is unchanged, and so are the minimum reset lengths: 64 ns holds
  the core's two stages and every crossing of the in-reset indication many
  times over.
* In test mode both stages fill with ones and ``core_reset_n`` is held high
  by ``test_mode`` as before. When ``test_mode`` falls with ``core_rst_n``
  already low, release 1.4 cleared the stages at once, while release 1.5
  lets the core run for two more core edges from the state that scan left
  before it takes the reset at the third. Nothing that survives a reset is
  at stake, since scan shift has already written the macros' contents at
  random, and the interface contract asks for a core reset after test mode.

In the routed database of release 1.4 the change is the same two flops
rewired: the first stage's data pin moves from its tie cell to the net that
drove both clears (``core_rst_n`` or ``test_mode``), and both clears move to
the tie cell that holds their set pins. No cell is added. The layout stage
makes that edit from ``eco/s9/netlist_edit.tcl`` before the cone search,
because the cone copy changes data inputs only. The edit stops unless both
flops are flops with clear and set sharing one clear net and one tie net.
The sign-off checks ``equiv`` (against the patched RTL synthesized again) and
``rtl`` (against the patched RTL) show the result equal to release 1.5's
function; the patch search itself reads the two flops as the plain flops of
the patched netlist (``scripts/search_plain_flops.py``), since it pairs
registers by name and kind.

``make check_reset_controls`` fails on a register other than a
synchronizer's first stage that samples an asynchronously asserting reset
and reaches a macro's controls, its gate enable or state that the reset
keeps within a cycle. It names 97 such registers on release 1.4's netlist,
all behind the core reset, and none on release 1.5's.
