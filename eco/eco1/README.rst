ECO 1: command pairs
====================

Release 1.0 decoded only slot 0 when both command slots of one ``phy_clk``
cycle carried a WR, RD or REF, and dropped slot 1's descriptor without a
count. Every burst after it was then paired with the wrong command until one
found no descriptor. DDR4 timing forbids such a pair, but a host fault or a
slipped command slot can still produce one, and the host then gets wrong
results with nothing in the status words. ECO 1 gives every pair one outcome:
the decoder pushes a single pair descriptor, and the router resynchronizes on
it, counts it, and drops bursts until the next REF with both fronts idle.
The specification (section "Pairing and resynchronization", "Command pairs")
and the interface contract ("Two commands in one cycle") give the outcome in
full.

``eco1.patch`` holds the change, for ``patch -p1`` on a copy of ``rtl/``,
``model/`` and ``tb/``:

* ``rtl/icefall_pkg.sv``: descriptor kind 3, the pair descriptor.
* ``rtl/command_decoder.sv``: the kind is 3 when both slots carry a command
  with a descriptor. Targets, index, open rows, MR3 and the slot 0 result
  read decode as before.
* ``rtl/burst_router.sv``: a pair descriptor enters resynchronization and
  adds two to ``descriptors_dropped``.
* the reference model and the bench: the pair's outcome, and directed cases
  for every pair in mid-traffic and in the first cycle after each reset.

The patch is folded into ``rtl/``, ``model/`` and ``tb/`` on main, after
release 1.1, and no longer applies there. It stays here as the record of the
change. Release 1.1 (release 1.0 with this ECO on its routed database) is
rebuilt by ``make signoff`` at commit 1250857, whose ``eco1.mk`` applied the
patch in ``build/icefall_ndp_eco1/src``, synthesized the patched RTL, found
the changed register inputs by equivalence and copied their cones onto
release 1.0's routed database. The stage that did this
(``flow/eco_functional.tcl``, ``scripts/eco_cones.py``,
``scripts/eco_frozen.py`` and the equivalence search in ``tools/``) stays on
main for the next functional ECO.
