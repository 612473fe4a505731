Fallow-FAC release notes
========================

1.4 and 2.3
-----------

Releases 1.4 (``fallow_fac``, configuration ``fallow_fac_eco1``) and 2.3
(``fallow_fac_l4``) carry ECO 4 on top of ECO 1 to ECO 3, in ``eco4/``
(Fallow-FAC design plan, sections Equalizer and soft symbols and ECO 4):

- References carry their identification, ``r mod 4``, in block positions 10
  to 12, so a symbol takes one sign for each identification, from the sum
  over its references, and no reference enters its estimate negated there.
- The frame is found when the last thirteen signs of every identification
  read its own (the sync, positions 7 to 9 and its three), as sent or
  negated, which happens at block position 12 alone; until the first frame
  after core reset, at most 43 symbols after the first, the soft symbols
  carry the sign that the first symbol's references had.

Three bench runs, one for each case of the defect, fail on release 1.3's
RTL and pass on the patched copy (``make eco-bench-release-1.3``, ``make
eco-bench``), and ECO 3's ``reference_sync`` now sends a block's first 15
symbols with each reference's identification. Both blocks are laid out
anew. Both miss the 62% utilization target at their die bounds (62.6% and
63.0% routed). The three-lane ECO build has settings of its own; the
derivative's equalizer region is sized on its rows less its holes (2,389 um
wide, 68.0% routed) and its synthesis margin is 0.50 ns. Scan chains open on
the port domain in every column, and the final stage also mends antenna
misses that OpenROAD's check finds: one diode on 1.4, none on 2.3. Pins moved
on both blocks (Integration notes, section Releases 1.4 and 2.3).

Figures, from each block's sign-off after every own check passed (Sign-off
runs, section Releases 1.4 and 2.3):

=================================== ======================= =======================
figure                              1.4                     2.3
=================================== ======================= =======================
cells                               118,266 synthesized     138,472 synthesized
die                                 2,948.16 x 1,965.60 um  3,124.32 x 2,082.78 um
utilization, routed                 62.6%                   63.0%
setup slack, slow corner            +0.187 ns               +0.397 ns
least hold slack                    +0.064 ns               +0.023 ns
clock insertion, slow corner        2.18 to 2.46 ns         2.19 to 2.62 ns
power, bench workload               92.3 mW                 114.2 mW
static IR drop, ideal supplies      0.13%                   0.14%
=================================== ======================= =======================

Both sign-offs ended in ``SIGNOFF PASS`` after every own check passed (1.4
at d35c927, 2.3 at d33e4ee; 31 checks each). Release 2.3's first whole run
there had failed one planted fault's clean run, on a clock report that a
by-hand fault test had left in the build; the report was made again, and the
second run's figures equal the first's.

Open in 1.4 and 2.3: review finding F1, the rule's limits and the test gaps
that the README lists, the 62% utilization target missed on both blocks, the
``tool:`` rows (extra DRC rules not run on the new GDS files, reset-domain
crossings left to ``make reset-crossings``), global-route overflow that the
detailed router clears (21 tracks on 1.4, 8 on 2.3), two mutant survivors
outside ECO 3's and ECO 4's logic and one proven equivalent in ECO 4's, and
no ``--release`` run of either.

1.3 and 2.2
-----------

Releases 1.3 (``fallow_fac``, configuration ``fallow_fac_eco1``) and 2.2
(``fallow_fac_l4``) carry ECO 3 on top of ECO 1 and ECO 2, in ``eco3/``
(Fallow-FAC design plan, sections Equalizer and soft symbols and ECO 3):

- Each reference is stored turned by -45 degrees, ``X (1 - j) / sqrt 2``,
  so an estimate is the channel for references sent on the standard's points
  ``+-(1 + j) / sqrt 2``, and the soft symbols' real and imaginary parts carry
  the I and Q bits.
- A symbol takes one sign from the sum of ``Re(conj(H) X (1 - j))`` over all
  its references, so a window move of one sample, which turns the references
  by 49 to 96 degrees, no longer negates the carriers past 90 degrees.
- The seven sync symbols of each 32-symbol block fix the sign of the
  estimates: read negated, they turn every estimate back at once. Until the
  first sync after core reset, at most 38 symbols, the soft symbols carry the
  sign of the first symbol's references.

Four bench runs, one for each case of the defect, fail on release 1.2's RTL
and pass on the patched copy (``make eco-bench-release-1.2``, ``make
eco-bench``). Both blocks are laid out anew. The derivative plans 62.5% at
its die bound (0.5 points over the 62% target), its equalizer region is
1,968 um wide, its tree aims SRAM clock pins 0.06 ns ahead, and it has its
own Metal2 capacitance estimate; the three-lane ECO build has its own
clock-tree margin (0.15 ns). Placement holds each synchronizer's
first-stage net, and the final stage mends slew and hold misses on the
kit's extraction: none on 1.3, one hold miss of 7 ps in shift mode on 2.2.
Pins moved on both blocks (Integration notes, section Releases 1.3 and
2.2).

Figures, from each block's sign-off after every own check passed (Sign-off
runs, section Releases 1.3 and 2.2):

=================================== ======================= =======================
figure                              1.3                     2.2
=================================== ======================= =======================
cells                               116,270 synthesized     137,718 synthesized
die                                 2,948.16 x 1,965.60 um  3,124.32 x 2,082.78 um
utilization, routed                 62.0%                   62.5%
setup slack, slow corner            +0.235 ns               +0.385 ns
least hold slack                    +0.052 ns               +0.021 ns
clock insertion, slow corner        2.30 to 2.53 ns         2.16 to 2.60 ns
power, bench workload               90.0 mW                 111.4 mW
static IR drop, ideal supplies      0.14%                   0.17%
=================================== ======================= =======================

Both sign-offs ended in ``SIGNOFF PASS`` after every own check passed (1.3
at 6398934, 2.2 at d7d350b; 31 checks each).

Open in 1.3 and 2.2: review finding F1, the rule's limits and the test gaps
that the README lists, the ``tool:`` rows (extra DRC rules not run on the new
GDS files, reset-domain crossings left to ``make reset-crossings``),
global-route overflow that the detailed router clears (22 tracks on 1.3, 33
on 2.2), two mutant survivors outside ECO 3's logic, and no ``--release``
run of either.

1.2 and 2.1
-----------

Releases 1.2 (``fallow_fac``, configuration ``fallow_fac_eco1``) and 2.1
(``fallow_fac_l4``) carry ECO 2, five mends of function on top of ECO 1, in
``eco2/`` (Fallow-FAC design plan, section ECO 2):

- After ``fe_aresetn`` the drop of alignment waits for the error of the slot
  in progress, so the sample that the lanes finish in that slot counts before
  the drop, and a collection that it completes is sent.
- Each reference carrier's sign is decided against the held estimate of its
  carrier and removed before it enters the estimate. With references that
  change sign from symbol to symbol the soft symbols' sign decisions no longer
  follow them (17.4% wrong against 0.00% on ``reference_bpsk``).
- The FIFO write pointer is cleared while ``fe_aresetn`` is held, also when
  the core has opened first.
- The front-end and AXI4-Lite resets clear only their port copies at once,
  and the state behind them on a clock edge, so no load enable moves inside
  a setup window.
- ``sym_tvalid`` follows ``core_rst_n``.

The 169 new flip-flops need scan chains and a clock tree, so both blocks are
laid out anew from the patched copy. ECO 1's edit of the 1.0.1 layout no
longer builds (``flow/eco1.mk`` runs at commit 6a6b513). The bench's twelve
runs are full, so ECO 2's runs stand in an extra bench of each configuration,
and each of them fails on release 1.1's RTL (``make eco-bench-released``).
The own check ``make reset-crossings`` stands in for sign-off's crossings
check, which does not judge reset-domain crossings.

Figures, from ``make signoff-eco`` and ``make l4-signoff-block`` (Sign-off
runs, section Releases 1.2 and 2.1):

=================================== ======================= =======================
figure                              1.2                     2.1
=================================== ======================= =======================
cells                               115,410 synthesized     135,806 synthesized
die                                 2,948.16 x 1,965.60 um  3,124.32 x 2,082.78 um
utilization, routed                 62.0%                   62.2%
setup slack, slow corner            +0.385 ns               +0.355 ns
least hold slack                    +0.061 ns               +0.031 ns
clock insertion, slow corner        2.19 to 2.50 ns         2.10 to 2.51 ns
power, bench workload               90.6 mW                 110.8 mW
static IR drop, ideal supplies      0.19%                   0.14%
=================================== ======================= =======================

Both whole sign-offs ended in ``SIGNOFF PASS`` with every own check (1.2 at
597056d, 2.1 at f41bcd8). Release 2.1's layout keeps the egress in the
equalizer's region, beside its ``sym_*`` pins. Against release 2.0, the
``sym_*`` pins stand at y 1,008.4 to 1,115.9 um on the east edge and the
``fe_*`` pins at y 1,168.0 to 1,635.1 um on the west edge (Integration notes,
section Releases 1.2 and 2.1).

Open in 1.2 and 2.1:

- Review findings F1 (a write whose valid stays high on the first edge
  after ``axil_aresetn`` falls can be carried out while the port reads not
  ready), F2 (the reference decision's reach over window moves), F5, F7 and
  F11 (Design review, section Review of ECO 2).
- Global-route overflow that the detailed router clears: 32 tracks on 1.2, 7
  on 2.1 (``tb/pending``).
- The kit's extra DRC rules were not run on either new GDS. The
  ``--release`` runs of both ended in ``SIGNOFF PASS`` (32 checks; 1.2 on a
  clean clone of e4b8039, 2.1 at 4125aa8), and leave them out, as every
  release of over 10,000 cells does.
- Sign-off's bench check runs the design's own runs, not the extra bench,
  which ``make eco-bench`` and ``make l4-bench`` run.

2.0
---

Release 2.0 is commit 3e3ef09. It hands ``fallow_fac_l4`` to chip
integration: release 1.1's function at four lanes (128 taps, 11 SRAMs) as a
hard block of its own, laid out by the same flow with its own settings,
outline, views and sign-off (``signoff/fallow_fac_l4.toml``). Its layout is
that of 5c4016a, which 3e3ef09 keeps byte for byte; 3e3ef09 changes only a
planted fault of the sign-off and the recorded figures. ``fallow_fac`` and
``fallow_fac_eco1`` keep their releases: at 5c4016a a clean clone built the
three-lane layout's final DEF, netlist and views byte for byte as 3b87676
did.

Changes against the first pass of the derivative:

- The outline of the 62% rule, 3,124.32 x 2,082.78 um (6,507,271 um2 against
  the specification's 6,530,000 um2), at 62.0% routed. The lanes reach into
  the front end, which the first pass left at 45% dense, and the error unit
  and the equalizer have regions of their own (Fallow-FAC plan, section
  Four-lane derivative).
- Each SRAM clock pin arrives ahead of every register on its pins at every
  corner, and the clock check fails where one does not.
- Branch buffers of trees across the lanes stay in their regions, which
  took the global-route overflow at lane 1's SRAM from 40 tracks to 3.
- Views under ``views/fallow_fac_l4*``: the abstract, timing models at three
  corners and, new in this release, the SDC, each held equal to the rebuilt
  one by sign-off. The netlist, SPEF and GDS are rebuilt by ``make l4-views``
  and not committed.

On a clone of 3e3ef09 beside the project, ``signoff run
signoff/fallow_fac_l4.toml --release`` ended in ``SIGNOFF PASS`` with 32
checks, ``lock``, ``faults`` 15 of 15 and ``record`` 18 of 18 among them, and
the kit's extra DRC rules found no marker in 272 rules on the layout's GDS.
In the same clone ``make signoff-block`` and ``make signoff-eco`` ended in
``SIGNOFF PASS`` (31 and 32 checks) with the three-lane layouts byte for
byte as released; their ``--release`` runs were not repeated.
Figures of the release 2.0 layout, from ``make l4-signoff-block`` on a clean
clone of 5c4016a (Sign-off runs, section Release 2.0):

=================================== ==========================================
figure                              value
=================================== ==========================================
cells                               135,374 synthesized, 21,247 flops
SRAMs                               11 (seven 512 x 64, four 64 x 64)
die                                 3,124.32 x 2,082.78 um (6.51 mm2)
utilization, routed                 62.0%
setup slack, slow corner            +0.326 ns
least hold slack                    +0.019 ns
clock insertion, slow corner        2.22 to 2.64 ns, skew 0.42 ns
power, bench workload               111.9 mW (typical corner)
static IR drop                      0.12% VDD, 0.12% VSS, ideal supplies
=================================== ==========================================

Open in 2.0:

- Global route leaves 21 tracks of overflow on 20 edges, which the detailed
  router clears (``tb/pending``, row ``l4_global_route_overflow``).
- The error unit's two hops have no register of their own, since the RTL is
  frozen; they keep +1.18 and +1.73 ns at the slow corner (Design review,
  row D9).
- The least hold slack, +0.019 ns into EQ1, did not rise with the SRAM clock
  order.
- The kit's extra DRC rules are checked by the own run, not by sign-off
  (``tb/pending``, ``tool:`` row).
- Mutants 12, 92 and 108 survive as in 1.1, and static IR drop is taken with
  ideal supplies; the edge-fed bound of 1.0.1 was not run on this block.

1.1
---

Release 1.1 is commit c67f7a4. It is the release 1.0.1 layout with one
functional ECO: a ``READBACK_SEL`` write cancels every older read-back, at
any spacing of writes, so that the next rise of ``readback_done`` always
comes with the word of the memory named last (Fallow-FAC interface, section
When requests meet). Release 1.0.1 is frozen and keeps building and signing
off from the same commit. The frozen RTL and bench stay in ``rtl/`` and
``tb/``.
Make applies the patches in ``eco/`` to a copy under ``build/eco``, and the
scripted stage ``flow/eco1.tcl`` applies the change to the routed database
of release 1.0.1 (ECO 1 on the routed layout).

On a clean clone of c67f7a4, ``make signoff`` built and signed off the frozen
design with ``signoff/fallow_fac.toml`` and then the ECO with
``signoff/fallow_fac_eco1.toml``, each after its own checks. Every own check
of both passed, and both ended in ``SIGNOFF PASS``, with 31 checks for the
frozen design and 32 for the ECO. The ``--release`` run of each in the same
clone then ended in ``SIGNOFF PASS`` with 32 and 33 checks, ``record`` among
them. The figures below come from these runs (Sign-off runs, section Release
1.1).

Changes:

- The read-back rule (``eco/rtl.patch``). The register file, the canceller,
  the lanes and the equalizer each drop an answer of an older selection.
  The ECO's review found that the canceller lost a lane's new answer when
  the same lane was named again as its older read left the SRAM, and the
  fix keeps the target when the canceller drops an answer (Design review,
  section Review of ECO 1).
- The patched bench (``eco/tb.patch``) expects the named memory's word at
  every spacing, with two new runs, and fails on the frozen RTL
  (``make eco-bench-frozen``, Bench run time and mutant survivors). The
  model follows the rule for a missing memory (``eco/model.patch``).
- The layout: 23 cells placed in fill sites beside their loads, no start
  cell moved, 48 touched nets rerouted and no other, within the ECO's own
  sign-off bounds (at most 28 cells added, none moved or removed, only the
  48 touched nets rerouted). The ECO has no stage margins of its own, so
  its touched paths are timed before and after the edit instead (``make
  eco-timing``, ECO 1 on the routed layout, section Timing of the touched
  paths). They keep +1.33 ns of setup and +0.151 ns of hold on sign-off's
  extraction. No flip-flop was added, so the scan chains and
  clock tree are as in 1.0.1.
- Views of release 1.1 under ``views/fallow_fac_eco1*``, beside the 1.0.1
  views.
- ``make cross-clock`` rebuilds the cross-clock slacks of the integration
  notes, which had come from timing runs whose scripts were not committed.
  It corrected one figure: axil_aclk to core_clk setup is +0.62 ns, not
  +7.0 ns (Fallow-FAC chip integration, section Clocks).

Figures of the release 1.1 layout, from the ECO's whole sign-off:

=================================== ==========================================
figure                              value
=================================== ==========================================
cells                               1.0.1's and 23 more, 17,831 flops as in 1.0.1
SRAMs                               10 (seven 512 x 64, three 64 x 64)
die                                 2,942.88 x 1,961.82 um (5.77 mm2), as in 1.0.1
utilization, routed                 61.8%
setup slack, slow corner            +0.062 ns
least hold slack                    +0.002 ns
clock insertion, slow corner        2.22 to 2.62 ns, skew 0.39 ns
power, bench workload               90.1 mW (typical corner)
=================================== ==========================================

Open in 1.1, which is everything open in 1.0.1 but the read-back
limitation:

- Global route leaves the 1.0.1 layout's 4 tracks of overflow, which the
  detailed router clears. The ECO does not route globally again, so
  release 1.1 keeps them as they are.
- The global-route estimate still prices a few long nets high. The judged
  500 endpoints are within 97 ps, but five of the estimate's own 500 worst
  endpoints read 0.20 to 0.26 ns worse at global route than after
  extraction (``make check-correlation``, Correlation at global route).
- The kit's extra DRC rules are checked by the own run, not by sign-off.
  On the ECO's GDS all 272 rules ran without a marker (Sign-off runs,
  section Extra DRC rules).
- The least hold slack is +0.002 ns, as in 1.0.1.
- Static IR drop as sign-off computes it has ideal supplies on every
  TopMetal2 pin shape. Fed only at the straps' ends on the die edge it is
  0.75% on VDD and 0.71% on VSS on release 1.0.1 (Fallow-FAC chip
  integration, section Power).
- Mutants 12, 92 and 108 survive on the patched RTL, 108 being 1.0.1's 107
  renumbered. 92 is proved equal on its unit, and 12 and 108 stay listed as
  in 1.0.1. The ECO's ``rtl`` check rests 2,107 of 56,392 compare points on
  random cycles rather than proof, because synthesis builds the products as
  radix-4 multipliers (Compare points on random cycles).
- The equalizer's latest answer, E + 9, rests on the RTL and a measured
  bound of three held cycles. The bench never timed a read-back into the
  start of a three-cycle hold (Bench run time and mutant survivors).
- The ECO needed no timing repair, so its flow has no repair stage yet.
- No test patterns or fault coverage, no power at the slow and fast
  corners, no dynamic IR drop, and the views were not read into a
  chip-level flow.

1.0.1
-----

Release 1.0.1 is commit 3953ec3. It changes no RTL, no function and no
locked limit. Its layout is the one that commit b88b868 builds, and the
commits between add the extra DRC check and mend a planted fault. The same
layout is what the repository builds for the frozen design at every later
commit.

On a clean clone of 3953ec3, ``make signoff`` passed every own check and
ended in ``SIGNOFF PASS`` with 31 checks, ``faults`` 17 of 17 among them.
``signoff run signoff/fallow_fac.toml --release`` in the same clone then
ended in ``SIGNOFF PASS`` with 32 checks, ``record`` among them. Sign-off
checked function, timing in both modes at three corners, power, static IR
drop, the kit's main DRC rules, LVS and the rest of its list. The figures
below come from these runs (Sign-off runs, section Release 1.0.1).

Changes:

- Buffer trees that the placer and its repairs build inside a lane now join
  the lane's fence and stand next to their loads. They had been pushed out to
  the fence edge, and the write-select trees of the lanes ran 650 um out and
  back behind drive-1 inverters. Placement's first timing went from -2.97 to
  -0.20 ns, and the slack that synthesis loses to placement from 2.69 to
  0.17 ns (Wire table, estimates and stage margins).
- The stage margins were set again from measured losses: synthesis 0.20 ns,
  placement 0.30 ns, clock tree 0.25 ns, global route 0.10 ns. Every stage
  is within its margin, and ``make stage-losses`` passes.
- Global route leaves 4 tracks of overflow for the detailed router, against
  44 in release 1.0 (Clock tree, routing and GDS).
- Each first stage of the ingress synchronizers has a delay cell at its
  input. On the new layout shift-mode hold there had missed by 0.03 ns at the
  fast corner.
- The kit's extra DRC rules have their own check (``make extra-drc``), which
  stands in for sign-off, since sign-off leaves them out of a release of this
  size (a ``tool:`` row of the pending list). On the release GDS all 272
  rules ran in 58.5 minutes on four threads and found nothing (Sign-off
  runs, section Extra DRC rules).
- The planted fault of the placement margin no longer depends on the
  margin's value, and the extra DRC check has a planted fault of its own.
- Mutant survivors 12, 92 and 107 were taken to proofs on their units
  (``tests/survivors/``, Bench run time and mutant survivors).
- The edge-fed IR configuration feeds the straps' east ends at the new die
  edge, and reads 0.75% on VDD and 0.71% on VSS (Fallow-FAC chip
  integration, section Power).
- The README and these notes name releases by commit.

Figures of the release layout:

=================================== ==========================================
figure                              value
=================================== ==========================================
synthesized cells                   114,326, 17,831 of them flops
SRAMs                               10 (seven 512 x 64, three 64 x 64)
die                                 2,942.88 x 1,961.82 um (5.77 mm2)
utilization, routed                 61.8%
setup slack, slow corner            +0.062 ns
least hold slack                    +0.002 ns
clock insertion, slow corner        2.22 to 2.62 ns, skew 0.39 ns
power, bench workload               90.1 mW (typical corner)
static IR drop                      0.16% VDD, 0.14% VSS (ideal supplies)
correlation, 500 worst endpoints    within 97 ps
global-route overflow               4 tracks
=================================== ==========================================

Open in 1.0.1:

- Global route leaves 4 tracks of overflow on 4 gcell edges, which the
  detailed router clears. They stand where the core grid's via stacks meet
  the traffic at the gap between the SRAM columns, and removing those stacks
  moved them to the next gcells (Clock tree, routing and GDS).
- The kit's extra DRC rules are checked by the own run, not by sign-off,
  which leaves them out of a release of this size.
- Setup slack is +0.062 ns and the least hold slack +0.002 ns, at an SRAM
  data input of lane 2 at the fast corner. The smaller margins leave less
  at the end than release 1.0 had (+0.332 and +0.029 ns).
- Three mutant survivors stay listed. Proofs on the unit, with the SRAMs as
  models, found 92 equal with the canceller's sweep. 12 and 107 differ at
  their units' ports but not, by reasoning and a bench probe, at the
  block's, and no proof covers that (Bench run time and mutant survivors).
  2,175 compare points of the equivalence check rest on random cycles
  (Compare points on random cycles).
- Known limitation: a ``READBACK_SEL`` write three ``axil_aclk`` cycles
  after the one before, the slave's least spacing, can let an idle lane's
  older answer land (Fallow-FAC interface, section When requests meet).
  Software waits for ``readback_done``. Release 1.1 removes the limitation.
- No test patterns, no power at the slow and fast corners, no dynamic IR
  drop, and the views were not read into a chip-level flow.

1.0
---

Release 1.0 hands ``fallow_fac`` to chip integration as one flat hard block
in IHP SG13G2, and its layout flow to the next SG13G2 block. The release is
commit 6965959. Its figures come from the whole sign-off of that layout
(Sign-off runs, section Release layout). From a clean checkout of the
release commit, ``make signoff`` rebuilt the same layout and figures and
passed every sign-off check but ``faults``, and its own checks passed but
``stage-losses``. ``signoff run signoff/fallow_fac.toml --release`` in the
same checkout then ended in ``SIGNOFF PASS`` with 32 checks (Sign-off runs,
section Release 1.0 run).

Contents:

- The specification and register map, and the design review, each row
  pointing at the test or run that covers it.
- RTL of every unit at three lanes (96 taps), frozen at commit 38097d1, its
  last change, with its bit-accurate model, the self-checking testbench
  (bit-exact against the model), the reset order bench and the four-state
  run. Sign-off's ``lock`` check holds the frozen RTL and bench equal to the
  locked copies. The first full pass (synthesis, scan, clock tree, routing,
  GDS and the whole sign-off) called for no further RTL change.
- Constraints for ``func`` and ``shift``, the layout flow from synthesis
  with scan stitching (16 chains) to GDS and views (Fallow-FAC layout flow),
  the kit set-up, the layer RC table and the margin table.
- The block's abstract and timing models at the slow, typical and fast
  corners under ``views/``, which sign-off holds equal to the rebuilt ones.
  GDS, netlist, SPEF and SDC are rebuilt by ``make views``.
- Integration notes (Fallow-FAC chip integration).

Figures of the release layout:

=================================== ==========================================
figure                              value
=================================== ==========================================
synthesized cells                   115,705, 17,831 of them flops
SRAMs                               10 (seven 512 x 64, three 64 x 64)
die                                 2,948.16 x 1,965.60 um (5.79 mm2)
utilization, routed                 61.7%
setup slack, slow corner            +0.332 ns
least hold slack                    +0.029 ns
clock insertion, slow corner        2.18 to 2.47 ns, skew 0.29 ns
power, bench workload               91.0 mW (typical corner)
static IR drop                      0.11% VDD, 0.15% VSS (ideal supplies)
correlation, 500 worst endpoints    within 254 ps
=================================== ==========================================

Open in 1.0:

- The synthesis margin (1.05 ns) is under its measured loss (2.69 ns), and
  ``make stage-losses`` fails on it, as the pending list says (Wire table,
  estimates and stage margins). The layout meets timing with it.
- The kit's extra DRC rules are left out of the sign-off, as a release of
  this size leaves them. Run on the release GDS with a configuration of
  their own, they had no verdict after four hours and were stopped
  (Sign-off runs, section Extra DRC rules, release 1.0).
- ``make signoff`` of commit 6965959 runs the sign-off before the own
  checks, so on an empty build five planted faults lack their inputs and the
  ``faults`` check fails. The next commit runs the own checks first.
- Three mutant survivors change nothing at the ports, and 2,087 compare
  points of the equivalence check rest on random cycles
  (Bench run time and mutant survivors, Compare points on random cycles).
- A ``READBACK_SEL`` write at the slave's least spacing can let an idle
  lane's older answer land (Fallow-FAC interface).
- No test patterns, no power at the slow and fast corners, no dynamic IR
  drop, and the views were not read into a chip-level flow.
