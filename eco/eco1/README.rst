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

``eco1.mk`` applies the patch in ``build/icefall_ndp_eco1/src``, synthesizes
the patched RTL with the release's script and settings, finds the changed
register inputs by equivalence and copies their cones onto release 1.0's
routed database (``flow/eco_functional.tcl``). The released sources and
scripts stay as they are, so ``make signoff`` rebuilds release 1.0 unchanged
beside the ECO. The ECO has its own sign-off configuration,
``signoff/icefall_ndp_eco1.toml``, with the same limits and constraints and a
``[frozen]`` table that starts from the release's routed database.

Targets:

==================  ==========================================================
``eco1_sources``    the patched copy and its design description
``eco1_synth``      synthesis of the patched RTL
``eco1_cones``      changed register inputs, their cones and the edit list
``eco1_route``      the cones on the routed database, repaired and routed
``eco1_frozen``     the ``[frozen]`` exceptions from the cells removed
``eco1_gds``        GDS of the ECO's layout
``eco1_checks``     the project's checks on the ECO's routed database
``eco1_views``      the hand-off views of the ECO's layout
``eco1_picture``    the picture of the ECO's routed layout, ``doc/layout_eco1.png``
==================  ==========================================================
