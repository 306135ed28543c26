ECO S3: result bursts across a core reset
=========================================

A result burst takes two ``phy_clk`` cycles at the launch register, three
when it starts in slot 1. The launch stage checks the head of the return
FIFO at the start and reads the burst's data from that entry in every cycle
of the burst. In release 1.3 the second cycle's valid bits also follow
``head_valid``. When the core reset reaches the ``phy_clk`` side between the
two cycles, the flush drops ``head_valid``, ``res_valid`` is 11 and then 00,
and neither ``result_late`` nor ``late_results`` counts the read (review row
S3 of the design review). The fix finishes every started burst from its
entry. The read pointer moves only at the end of the burst's second cycle,
also under a flush, and the core side writes no entry that the read side
still holds, so the entry still carries the burst's data.

``s3.patch`` holds the change, for ``patch -p1`` on a copy of ``rtl/``:

* ``rtl/return_path.sv``: in the second cycle of a burst both valid bits
  follow ``burst_late``, which the start set from the tag check, instead of
  ``burst_status || head_valid``. A status burst starts with ``burst_late``
  low, so it is unchanged. The third cycle of a slot 1 start comes from the
  carry register as before.

Without a core reset in mid-burst the head stays valid for the whole burst,
so the change is seen only in that case. The patch adds no register and
changes the inputs of ``res_valid[0]`` and ``res_valid[1]``, both on
``phy_clk``. The reset table of the specification (section "A reset of one
domain alone"), the open item in the README and the review row are to be
updated when the patch is folded into ``rtl/``.

``bench.patch`` brings the testbench to the fix, for ``patch -p1`` on the
same copy of ``tb/`` and ``model/`` after ``s3.patch``. The launch checker
fails a burst that stops after its first beats, or shows beats after a
launch edge without them, unless a ``phy_clk`` reset may have cut it. After
a core reset alone the model keeps ``result_late`` and ``late_results`` and
adds one for each result read in flight that never launched.
``test=resets_minimum`` also drops ``core_rst_n`` 0.3 to 4.8 ns before the
launch edge of a read of a known vector, in 300 ps steps, and reads the
status before the recovery clears it. On release 1.4's RTL the bench fails
in ``test=resets_alone`` and ``test=resets_minimum`` with a cut burst, and
with ``s3.patch`` it passes.
