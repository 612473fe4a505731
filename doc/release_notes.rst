Fallow-FAC release notes
========================

1.1
---

Release 1.1 is commit c67f7a4. It is the release 1.0.1 layout with one
functional ECO: a ``READBACK_SEL`` write cancels every older read-back, at
any spacing of writes, so that the next rise of ``readback_done`` always
comes with the word of the memory named last (``doc/interface.rst``, section
When requests meet). Release 1.0.1 is frozen and keeps building and signing
off from the same commit, and release 1.1 is built on its routed database
(``runs/eco.rst``). Its figures come from ``make signoff`` and ``signoff run
signoff/fallow_fac_eco1.toml --release``, each run on a clean clone of that
commit, which ended in ``SIGNOFF PASS`` for the frozen design and the ECO
alike (``runs/signoff.rst``, section Release 1.1).

Changes:

- The read-back rule (``eco/rtl.patch``). The register file, the canceller,
  the lanes and the equalizer each drop an answer of an older selection.
  The ECO's review found that the canceller lost a lane's new answer when
  the same lane was named again as its older read left the SRAM, and the
  fix keeps the target when the canceller drops an answer
  (``doc/design_review.rst``, section Review of ECO 1).
- The patched bench (``eco/tb.patch``) expects the named memory's word at
  every spacing, with two new runs, and fails on the frozen RTL
  (``make eco-bench-frozen``, ``runs/bench.rst``). The model follows the
  rule for a missing memory (``eco/model.patch``).
- The layout: 23 cells placed in fill sites beside their loads, no start
  cell moved, 48 touched nets rerouted and no other. The touched paths keep
  +1.33 ns of setup and +0.151 ns of hold on sign-off's extraction. No
  flip-flop was added, so the scan chains and clock tree are as in 1.0.1.
- Views of release 1.1 under ``views/fallow_fac_eco1*``, beside the 1.0.1
  views.
- ``make cross-clock`` rebuilds the cross-clock slacks of the integration
  notes, which had come from timing runs whose scripts were not committed.
  It corrected one figure: axil_aclk to core_clk setup is +0.62 ns, not
  +7.0 ns (``doc/integration.rst``, section Clocks).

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

Open in 1.1:

- Everything open in 1.0.1 but the read-back limitation: the global-route
  overflow of the 1.0.1 layout, the extra DRC rules checked by the own run,
  the thin hold slack, the survivors (here 12, 92 and 108, the last being
  1.0.1's 107 renumbered), and no test patterns, corner power, dynamic IR
  drop or chip-level read of the views.
- The equalizer's latest answer, E + 9, rests on the RTL and a measured
  bound of three held cycles. The bench never timed a read-back into the
  start of a three-cycle hold.
- The ECO needed no timing repair, so its flow has no repair stage yet.

1.0.1
-----

Release 1.0.1 is commit 3953ec3. It changes no RTL, no function and no
locked limit. Its layout is the one that commit b88b868 builds, and the
commits between add the extra DRC check and mend a planted fault. Its
figures come from ``make signoff`` and ``signoff run signoff/fallow_fac.toml
--release``, each run on a clean clone of that commit (``runs/signoff.rst``,
section Release 1.0.1).

Changes:

- Buffer trees that the placer and its repairs build inside a lane now join
  the lane's fence and stand next to their loads. They had been pushed out to
  the fence edge, and the write-select trees of the lanes ran 650 um out and
  back behind drive-1 inverters. Placement's first timing went from -2.97 to
  -0.20 ns, and the slack that synthesis loses to placement from 2.69 to
  0.17 ns (``runs/margins.rst``).
- The stage margins were set again from measured losses: synthesis 0.20 ns,
  placement 0.30 ns, clock tree 0.25 ns, global route 0.10 ns. Every stage
  is within its margin, and ``make stage-losses`` passes.
- Global route leaves 4 tracks of overflow for the detailed router, against
  44 in release 1.0 (``runs/routing.rst``).
- Each first stage of the ingress synchronizers has a delay cell at its
  input. On the new layout shift-mode hold there had missed by 0.03 ns at the
  fast corner.
- The kit's extra DRC rules have their own check (``make extra-drc``), which
  stands in for sign-off, since sign-off leaves them out of a release of this
  size (``signoff/pending``). On the release GDS all 272 rules ran in
  58.5 minutes on four threads and found nothing (``runs/signoff.rst``,
  section Extra DRC rules).
- The planted fault of the placement margin no longer depends on the
  margin's value, and the extra DRC check has a planted fault of its own.
- Mutant survivors 12, 92 and 107 were taken to proofs on their units
  (``tests/survivors/``, ``runs/bench.rst``).
- The edge-fed IR configuration feeds the straps' east ends at the new die
  edge, and reads 0.75% on VDD and 0.71% on VSS (``doc/integration.rst``).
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
  moved them to the next gcells (``runs/routing.rst``).
- The kit's extra DRC rules are checked by the own run, not by sign-off,
  which leaves them out of a release of this size.
- Setup slack is +0.062 ns and the least hold slack +0.002 ns, at an SRAM
  data input of lane 2 at the fast corner. The smaller margins leave less
  at the end than release 1.0 had (+0.332 and +0.029 ns).
- Three mutant survivors stay listed. Proofs on the unit, with the SRAMs as
  models, found 92 equal with the canceller's sweep. 12 and 107 differ at
  their units' ports but not, by reasoning and a bench probe, at the
  block's, and no proof covers that (``runs/bench.rst``). 2,175 compare
  points of the equivalence check rest on random cycles
  (``runs/equivalence.rst``).
- A ``READBACK_SEL`` write at the slave's least spacing can let an idle
  lane's older answer land (``doc/interface.rst``).
- No test patterns, no power at the slow and fast corners, no dynamic IR
  drop, and the views were not read into a chip-level flow.

1.0
---

Release 1.0 hands ``fallow_fac`` to chip integration as one flat hard block
in IHP SG13G2, and its layout flow to the next SG13G2 block. The release is
commit 6965959. Its figures come from ``make signoff`` and ``signoff run
signoff/fallow_fac.toml --release``, both run on a clean checkout of that
commit (``runs/signoff.rst``, section Release layout).

Contents:

- RTL of every unit at three lanes (96 taps), frozen at commit 38097d1, with
  its bit-accurate model, testbench, reset order bench and four-state run.
- Constraints for ``func`` and ``shift``, the layout flow from synthesis to
  GDS and views (``doc/flow.rst``), the kit set-up, the layer RC table and
  the margin table.
- The block's abstract and timing models at the slow, typical and fast
  corners under ``views/``. GDS, netlist, SPEF and SDC are rebuilt by
  ``make views``.
- Integration notes (``doc/integration.rst``).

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
  ``make stage-losses`` fails on it (``signoff/pending``,
  ``runs/margins.rst``). The layout meets timing with it.
- The kit's extra DRC rules are left out of the sign-off, as a release of
  this size leaves them. Run on the release GDS with a configuration of
  their own, they had no verdict after four hours and were stopped
  (``runs/signoff.rst``, section Extra DRC rules).
- ``make signoff`` of commit 6965959 runs the sign-off before the own
  checks, so on an empty build five planted faults lack their inputs and the
  ``faults`` check fails. The next commit runs the own checks first.
- The release run (``--release``) ended in ``SIGNOFF PASS``, 32 checks
  passed (``runs/signoff.rst``, section Release 1.0 run).
- Three mutant survivors change nothing at the ports, and 2,087 compare
  points of the equivalence check rest on random cycles
  (``runs/bench.rst``, ``runs/equivalence.rst``).
- A ``READBACK_SEL`` write at the slave's least spacing can let an idle
  lane's older answer land (``doc/interface.rst``).
- No test patterns, no power at the slow and fast corners, no dynamic IR
  drop, and the views were not read into a chip-level flow.
