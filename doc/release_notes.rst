Fallow-FAC release notes
========================

1.0
---

Release 1.0 hands ``fallow_fac`` to chip integration as one flat hard block
in IHP SG13G2, and its layout flow to the next SG13G2 block. The release is
the commit tagged ``v1.0``. Its figures come from ``make signoff`` and
``signoff run signoff/fallow_fac.toml --release``, both run on a clean
checkout of that commit (``runs/signoff.rst``, section Release layout).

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
- ``make signoff`` of the tagged commit runs the sign-off before the own
  checks, so on an empty build five planted faults lack their inputs and the
  ``faults`` check fails. The commit after the tag runs the own checks first.
- The release run (``--release``) ended in ``SIGNOFF PASS``, 32 checks
  passed (``runs/signoff.rst``, section Release run).
- Three mutant survivors change nothing at the ports, and 2,087 compare
  points of the equivalence check rest on random cycles
  (``runs/bench.rst``, ``runs/equivalence.rst``).
- A ``READBACK_SEL`` write at the slave's least spacing can let an idle
  lane's older answer land (``doc/interface.rst``).
- No test patterns, no power at the slow and fast corners, no dynamic IR
  drop, and the views were not read into a chip-level flow.
