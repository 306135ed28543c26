Flow timing against sign-off on release 1.0
===========================================

Release 1.0 signed off with +2.3 ps of shift hold at FF, on the mirror
copies from ``hold_data`` (``core_clk`` tree) to ``destination_data``
(``phy_clk`` tree), both clocked by ``scan_clk`` through the clock muxes.
The flow's own timing after the routed ECO read the same class of path at
+8.1 ps, and the ECO had sized its 8 ps margin on that reading. We timed the
release database (``route/final.odb``) against the sign-off run
``signoff-sixth-rebuilt`` (release 1.0 rebuilt on this machine, commit 4770506) to find where the 5.8 ps come from.

Cause
-----

The difference is the extraction. Sign-off extracts the routed DEF with
OpenROAD's extractor, the platform's ``rcx_patterns.rules`` and the
platform's via resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on
V6 and V7, 6.3 on V8).
The flow's ``final.spef`` comes from the router's own extraction of the same
wires with the same rules. ASAP7 has one set of rules, so sign-off's SS, TT
and FF files are the same file. Over all 90,497 nets the router's file holds 7%
more capacitance (146.4 pF against 136.3 pF) and 1.6% less resistance. Short
nets differ most: under 0.5 fF (54,278 nets) sign-off reads a median of 16%
less, so data paths are faster. Some long clock nets read heavier and
further from their driver in sign-off, so the trees are slower there.

Read with sign-off's own SPEF, the flow's set-up gives +2.78 ps on sign-off's
worst path, against +8.48 ps on ``final.spef`` and +2.31 ps in sign-off.
Everything else was the same on both sides: the derates (5% early and late,
from ``common.sdc``), the 8 ps hold uncertainty, the library hold time
(5.3 ps) and clock pessimism removal (5.8 ps in the flow, 5.9 ps in
sign-off, at the output of the ``scan_clk`` input buffer). Reading
``final.spef`` once for both corners is not a cause either: one
``read_spef -corner`` for each scene, and a session with the FF libraries
alone, both gave +8.07 ps on the flow's worst path, exactly as before.

The worst five shift paths at FF, with the flow's reading on ``final.spef``
less sign-off's, in ps:

==========================================  ========  =======  ======  ======  =======  ====
endpoint (``destination_data``)             sign-off  flow     launch  data    capture  CRPR
==========================================  ========  =======  ======  ======  =======  ====
``u_config_mirror`` [56]                    +2.31     +8.48    -4.6    +2.2    -8.7     +0.1
``u_config_mirror`` [100]                   +2.66     +8.16    -4.6    +1.6    -8.7     +0.1
``u_config_mirror`` [87]                    +2.84     +8.56    -4.4    +1.4    -8.8     +0.1
``u_status_mirror`` [56]                    +2.98     +8.52    -4.5    +1.5    -8.6     +0.1
``u_config_mirror`` [52]                    +3.12     +8.24    -4.6    +1.2    -8.6     +0.1
==========================================  ========  =======  ======  ======  =======  ====

Both clocks arrive early in the flow, the capture clock 8.7 ps early, since
its path (through ``u_phy_clock_mux``, the ``phy_clock_root`` and a spine)
is longer than the launch path through the ``core_clk`` tree. The data path
is 1 to 2 ps slower. The capture clock of ``u_config_mirror`` [56], stage by
stage (wire delay into the next cell, in ps, and the net's total
capacitance in fF):

==============================  ========  ========  ===========  ===========
net                             C flow    C s/o     wire flow    wire s/o
==============================  ========  ========  ===========  ===========
``clknet_0_net2162``            22.66     24.27     10.68        11.53
``clknet_0_net7616``            12.34     12.82     10.06        12.13
``clknet_leaf_0_net7616``       14.22     15.44     5.50         7.21
``phy_clock_trunk``             19.02     19.71     23.78        24.63
==============================  ========  ========  ===========  ===========

On ``clknet_0_net7616`` the two files have the same resistance (1,374 and
1,380 ohm) and nearly the same capacitance, but sign-off's extraction puts
the load further from the driver: the Elmore delay to the load (coupling
taken to ground, pins left out) is 8.6 ps in the flow's file and 10.0 ps in
sign-off's. The launch data nets go the other way (``_003803_`` 0.52 fF
against 0.34 fF).

None of the router's extraction options reproduces sign-off's file. Trials
on the release database, worst hold in ps (the set-up of the release
stages):

=========================================  ===========  ==========
extraction                                 shift, FF    func, FF
=========================================  ===========  ==========
router, as in the flow                     +8.07        +11.08
router, older engine versions              +6.66        +10.07
router, ``-context_depth 1``               +6.68        +9.78
router, ``-context_depth 0``               +1.11        +6.89
router, ``-cc_model``, ``-max_res``,       +8.00 to     +10.97 to
``-coupling_threshold``, ``-lef_res``      +8.08        +11.77
OpenROAD, cuts without resistance          +5.08        +9.36
OpenROAD with the platform's vias          +2.78        +9.31
sign-off                                   +2.31        +9.30
=========================================  ===========  ==========

Fix
---

``flow/eco_scenes.tcl`` replaces ``flow/scenes.tcl`` and ``read_spef`` in
an ECO stage. It loads both modes at both corners as before and adds
``eco_read_parasitics`` (a SPEF for every scene, or a slow and a fast one,
each read with ``-corner``) and ``eco_extract_parasitics``. The latter
writes the DEF of the current database and runs ``flow/extraction.tcl`` in
openroad, with the platform's rules and via resistances set on the cut
layers. On the release database its SPEF equals sign-off's
``parasitics/FF.spef`` byte for byte below the header. The set-up also
times the inputs of a gate that carry one signal one by one, as sign-off's
timer does (``tools/timing_hooks.tcl``), which moves the worst setup at SS
from +65.2 to +69.1 ps on sign-off's parasitics.

``scripts/hold_paths.tcl`` prints the worst paths of each mode and corner
in a fixed format, with sign-off's slack of each endpoint beside the flow's
when it is given a sign-off run's timing folder.

Results
-------

Worst slack in ps on the release database. Before is the release stages'
set-up on ``final.spef``, after is ``eco_scenes.tcl`` with its own
extraction:

=============================================  ========  ========  ========
path                                           sign-off  before    after
=============================================  ========  ========  ========
shift hold FF, ``u_config_mirror`` [56]        +2.31     +8.48     +2.78
shift hold FF, ``u_config_mirror`` [100]       +2.66     +8.16     +3.13
shift hold FF, ``u_config_mirror`` [87]        +2.84     +8.56     +3.33
shift hold FF, ``u_status_mirror`` [56]        +2.98     +8.52     +3.43
shift hold FF, ``u_config_mirror`` [52]        +3.12     +8.24     +3.60
func hold FF, operand ``wd_in[93]``            +9.30     +11.08    +9.31
func hold FF, operand ``wd_in[44]``            +10.43    +12.56    +10.41
func hold FF, operand ``wd_in[43]``            +10.71    +12.30    +10.69
func hold FF, weight ``wd_in[119]``            +11.58    +13.30    +11.43
func hold FF, ``u_request_sync`` SI            +11.98    +12.28    +11.98
hold SS, both modes (``accumulator[22][0]``)   +29.69    +29.08    +29.70
func setup SS (``accumulator[12][31]``)        +69.13    +59.69    +69.06
func setup FF (``res_data[93]``)               +242.81   +242.19   +243.00
=============================================  ========  ========  ========

Over every register endpoint the new set-up reads hold at FF within 1 ps
of sign-off on 38,879 of 38,919 in func and 38,835 of 38,907 in shift. The
worst shift paths stay 0.45 to 0.49 ps above sign-off. That rest is the
timers' own: the output slew of the ``phy_clk`` mux cell in shift is
12.3 ps in sign-off and 10.5 ps in the flow. At SS the same cause leaves
1,012 shift register endpoints 1 to 2.6 ps off, the closest with 36 ps of
hold in sign-off (``u_status_mirror`` [171], +37.04 against +35.90 ps).

An ECO trial with ``eco_scenes.tcl`` in place of the set-up of
``flow/eco.tcl`` (8 ps margin, ``route/routed.odb``) read the routed
database at -0.2 ps, put 113 buffers in, routed them with 0 markers and
ended at +7.94 ps of shift hold at FF, +9.3 ps func hold at FF and +69.1 ps
setup at SS. Each extraction takes about a minute. ``signoff run
signoff/icefall_ndp.toml --only slack`` on the trial's DEF extracted the
same SPEF, byte for byte below the header, and passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 651 s
   figures: period_ns=1 setup_slack_ns=0.069126 hold_slack_ns=0.007456

The flow read the trial's worst shift paths at FF 0.39 to 0.49 ps above
sign-off (``u_config_mirror`` [32] at +7.94 against +7.46 ps).

What stays open
---------------

* Shift-mode port paths read up to 14.9 ps (FF) and 34.5 ps (SS) of hold
  below sign-off at the outputs (``res_*``, ``scan_out``), and up to
  10.6 ps from ``scan_in`` into the chain heads. The least of them keeps
  42 ps in sign-off. ``at_mean_arrival`` picks one reference register for
  both corners of a mode, when the constraints are read and before any
  parasitics, while sign-off picks one at each corner from its own
  extraction. The func ports agree within 0.7 ps.
* 35 register paths through RVT XOR2 and XNOR2 cells read up to 3.7 ps of
  hold above sign-off at FF, with at least 20 ps left. Their FF views
  carry a non-unate arc that the SS views lack, and a session with both
  corners drops it at FF. A session with the FF libraries alone reads them
  within 0.1 ps of sign-off, but reading the FF libraries first puts the
  SS corner wrong instead (+129.7 ps against +168.4 ps on
  ``syndrome[4]``). Five MAC product paths read 1.2 to 1.4 ps below
  sign-off, with more than 130 ps left.
* Paths that start or end at the scan lockup latches differ by up to 13 ps
  (more than 500 ps left).
* Only the slack check of sign-off ran on the trial. ``flow/eco.tcl`` is
  unchanged and still reads the router's extraction, with its 8 ps margin
  sized on it. With the new set-up, sourcing ``eco_scenes.tcl`` in place
  of ``scenes.tcl`` and calling ``eco_extract_parasitics`` in place of both
  ``read_spef`` steps is all the stage needs, and a margin of 1 ps covers
  the rest.
