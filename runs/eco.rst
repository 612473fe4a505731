ECO 1 on the routed layout
==========================

Release 1.1 is the release 1.0.1 routed layout with one functional change: a
``READBACK_SEL`` write cancels every older read-back (``doc/interface.rst``,
section When requests meet). The change is ``eco/rtl.patch`` on a copy of
the frozen RTL, and ``flow/eco1.tcl`` applies it to the routed database that
``make gds`` rebuilds, in a folder of its own (``build/eco``). Figures below
are from the ECO build of commit 362ea1d on the release 1.0.1 layout, unless
a line names another run.

How the edit is made
--------------------

The netlist change is written in the script from the RTL difference. Each
changed register keeps its RTL name, so the script finds it by name, takes
the net on its D pin, and puts a gate between that net and the pin. The one
shared input of the register file, ``rb_done``, is found as the gate where
the canceller's and the equalizer's answers join.

=========================================================== ========================================================== ============================================
RTL change                                                  registers gated                                            cells
=========================================================== ========================================================== ============================================
the register file takes no answer on E + 2 or E + 3         ``readback_done``, ``readback_word`` (through ``rb_done``) ``nor2``, ``and2``
the canceller passes no answer while a request is in flight ``rb_done``                                                ``nor4``, ``and2``
a dropped answer keeps the target                           ``readback_target[0..2]``                                  ``nor3``, ``nor2``, ``and2``, three ``a21o``
a lane drops the read in flight                             ``readback_access``, ``readback_capture`` of each lane     six ``nor2b``
the equalizer drops the read-back in flight                 ``readback_1``, ``readback_2``                             two ``nor2b``
a request of another memory cancels the equalizer's         ``readback_pending``                                       ``nor2``, two ``nand2``, ``and2``
a buffer for ``rb_request``'s new loads (fanout 9 of 8)                                                                ``buf_2``
=========================================================== ========================================================== ============================================

The layout has no spare cells. Each new cell takes the place of fill cells
in the row next to its load, inside its unit's fence where the load has one,
and no start cell moves. Sites under other nets' Metal1 and Metal2 wiring are
left out, since the router moves that wiring to reach the new pins. On the
first placement the lane 0 capture gate still made the router move a
``core_clk`` leaf wire (``clknet_6_10_0_core_clk_trunk_33936``) by one track
over 3.8 um, so that one site is left out for it in ``flow/eco1.tcl``, and the
gate stands one site to the left. Before that, with no wiring test, two other
nets had moved (a ``core_clk`` leaf net and ``u_equalizer.ring_filled[0]``).

Only the touched nets lose their wires and are routed again, through an
incremental global route and the detailed router. ``dont_touch`` on every
other net made no difference to what the router moved, and neither did
another router seed. ``flow/eco1_rerouted.py`` compares every net's routing
with the start layout, and sign-off's ``frozen`` check counts the same.

Changes
-------

================ ===== ======================================================================================
figure           value source
================ ===== ======================================================================================
cells added      23    ``frozen`` (``cells_added``), ``build/eco/flow/eco1.changes``
cells removed    0     ``frozen`` (``cells_removed``), 34 fill cells gave way
cells resized    0     ``frozen`` (``cells_resized``)
cells moved      0     ``frozen`` (``cells_moved``)
nets rerouted    48    ``frozen`` (``nets_rerouted``), the 48 touched nets (25 existing, 23 new) and no other
flip-flops added 0     the change needs none, so no scan chain changes
================ ===== ======================================================================================

The cells, from ``build/eco/flow/eco1.changes``:

================================================== =========== ================== =========
cell                                               type        place (um)         from load
================================================== =========== ================== =========
``eco1_rb_request_buffer``                         ``buf_2``   (1080.00, 1202.04) 4.3 um
``eco1_rb_quiet``                                  ``nor2_1``  (926.88, 1031.94)  10.3 um
``eco1_rb_answer``                                 ``and2_1``  (928.80, 1039.50)  16.2 um
``eco1_requests_quiet``                            ``nor4_1``  (1028.64, 861.84)  2.1 um
``eco1_u_canceller_rb_done``                       ``and2_1``  (1031.52, 861.84)  4.3 um
``eco1_lane_requests_idle``                        ``nor3_1``  (1029.12, 854.28)  5.7 um
``eco1_lane_request_only``                         ``nor2_1``  (1029.12, 865.62)  5.9 um
``eco1_target_hold``                               ``and2_1``  (1032.48, 865.62)  9.0 um
``eco1_u_canceller_readback_target_0_``            ``a21o_1``  (1002.24, 854.28)  5.2 um
``eco1_u_canceller_readback_target_1_``            ``a21o_1``  (981.60, 854.28)   2.9 um
``eco1_u_canceller_readback_target_2_``            ``a21o_1``  (993.60, 861.84)   1.9 um
``eco1_u_canceller_lanes_0_lane_readback_access``  ``nor2b_1`` (886.56, 536.76)   4.8 um
``eco1_u_canceller_lanes_0_lane_readback_capture`` ``nor2b_1`` (897.12, 548.10)   9.9 um
``eco1_u_canceller_lanes_1_lane_readback_access``  ``nor2b_1`` (1477.92, 351.54)  5.7 um
``eco1_u_canceller_lanes_1_lane_readback_capture`` ``nor2b_1`` (1479.84, 362.88)  1.9 um
``eco1_u_canceller_lanes_2_lane_readback_access``  ``nor2b_1`` (2366.88, 362.88)  6.2 um
``eco1_u_canceller_lanes_2_lane_readback_capture`` ``nor2b_1`` (2364.48, 366.66)  5.7 um
``eco1_u_equalizer_readback_1``                    ``nor2b_1`` (1105.92, 1164.24) 5.7 um
``eco1_u_equalizer_readback_2``                    ``nor2b_1`` (1086.72, 1137.78) 2.4 um
``eco1_eq_low_clear``                              ``nor2_1``  (1122.72, 1179.36) 4.5 um
``eco1_eq_other``                                  ``nand2_1`` (1125.12, 1171.80) 5.9 um
``eco1_eq_keep``                                   ``nand2_1`` (1127.52, 1171.80) 7.8 um
``eco1_u_equalizer_readback_pending``              ``and2_1``  (1128.48, 1183.14) 9.0 um
================================================== =========== ================== =========

The 25 existing nets that were routed again are the old D nets of the gated
registers, the lane requests and ``rb_request`` with their new loads, the
memory number bits that the equalizer now decodes, ``write_readback`` and
``rb_done``: ``_0243_``, ``_0244_``, ``_0245_``, ``_0660_``, ``_0984_``,
``u_canceller._1107_``, ``_1411_``, ``_1412_``, ``_2845_``,
``u_canceller.lanes[0..2].lane.readback_access`` and each lane's old access
D net (``_09125_``, ``_10175_``, ``_10194_``),
``u_canceller.readback_request[0..2]``, ``u_canceller.readback_target[0..2]``,
``u_equalizer._08449_``, ``_08450_``, ``u_equalizer.readback_1`` and
``u_regs._0257_``. The 23 new nets are the new cells' outputs
(``eco1_*_y``).

The change was proved equal to the patched RTL twice: sign-off's ``equiv``
against the resynthesized patched RTL, and the equivalence checker's own run
(``make eco-equivalence``, EQUIVALENT). The scan chains, traced anew in the
ECO netlist (``build/eco/flow/final.scan.rpt``), have the lengths of the
start's, and the shift simulation passes through all 16.

Timing of the touched paths
---------------------------

``make eco-timing`` times every endpoint behind a rerouted net (217, the
gated registers and what the new loads of ``rb_request`` and the lane
requests reach), on sign-off's extraction of the ECO layout, at the slow and
the fast corner in both modes, one session each, and the same endpoints on
the release 1.0.1 layout. Worst slack by group, ``func``:

================================ ===== ================= =============== ================ ==============
endpoints (D pins)               count setup slow, 1.0.1 setup slow, 1.1 hold fast, 1.0.1 hold fast, 1.1
================================ ===== ================= =============== ================ ==============
``u_regs.readback_word``         64    +1.674 ns         +1.359 ns       +0.251 ns        +0.251 ns
``u_regs.readback_done``         1     +2.693            +1.328          +0.252           +0.252
``u_canceller.rb_done``          1     +5.546            +5.180          +0.317           +0.394
``u_canceller.readback_target``  3     +4.898            +4.693          +0.282           +0.288
lane ``readback_access``         3     +4.560            +4.357          +0.253           +0.252
lane ``readback_capture``        3     +6.814            +5.014          +0.160           +0.208
``u_equalizer.readback_1``       1     +3.592            +3.379          +0.358           +0.413
``u_equalizer.readback_2``       1     +6.858            +5.709          +0.110           +0.151
``u_equalizer.readback_pending`` 1     +3.475            +3.266          +0.273           +0.329
every touched endpoint           217   +1.674            +1.328          +0.110           +0.151
================================ ===== ================= =============== ================ ==============

In ``shift`` the touched endpoints keep 43.5 ns of setup and +0.151 ns of
hold. Nothing failed, so no repair stage was needed, and the edited database
is the final one. The block's least slacks stay where they were on release
1.0.1 (+0.062 ns setup at ``u_fft.bank[3].read_word[7]``, +0.002 ns hold at
lane 2's ``A_DIN[26]``), on paths that the ECO did not touch.

Clock insertion and skew are unchanged, since no clock net and no sink
changed (``make eco-check-clocks``: 2.220 to 2.615 ns and 0.395 ns of skew at
the slow corner, against limits of 3.0 and 0.6 ns).

Own checks on the ECO layout
----------------------------

``make eco-own-checks`` runs the frozen design's own checks on the ECO's
layout, extraction and views, where they apply:

====================== ======= ===================================================================
check                  applies why
====================== ======= ===================================================================
touched-path timing    yes     the ECO's own, before and after on sign-off's extraction
clocks                 yes     insertion and skew of every sink, since the ECO could move clock wires
view budgets           yes     the release 1.1 timing models against the port budgets
correlation            yes     the 1.0.1 global-route estimate against the ECO's extraction, which
                               differs from 1.0.1's on the touched nets alone
layer RC fit           yes     the table against the ECO's extraction
utilization            yes     the new cells raise the routed utilization and the fence densities
kit Liberty            yes     timing with the kit's own Liberty revision on the ECO layout
cross-clock slack      yes     the integration notes quote it for release 1.1
scan shift             yes     from the ECO's own chain report, traced in its netlist
equivalence            yes     the ECO netlist against the patched RTL
stage losses           no      the ECO has no synthesis, placement, tree or global route stage
extra DRC rules        yes     the own run of the kit's extra deck on the ECO GDS, outside make
                               signoff as for release 1.0.1
====================== ======= ===================================================================

Sign-off
--------

The ECO's whole sign-off and its own checks are in ``runs/signoff.rst``,
section Release 1.1.

Not done
--------

- The kit's extra DRC rules on the ECO GDS are run by ``make extra-drc`` as
  for release 1.0.1 (``runs/signoff.rst``).
- No repair stage was written for this ECO, since its timing showed nothing
  to repair. A later ECO that needs one adds it between the edit and the
  final database.
