Sign-off runs
=============

Each run is ``signoff run signoff/fallow_fac.toml`` on the routed layout of
the flow, or ``signoff/fallow_fac_eco1.toml`` on the ECO layout from release
1.1 on, in both modes at the three corners, the latest first.

Release 2.0
-----------

Release 2.0 is commit 3e3ef09, whose layout is that of 5c4016a. The runs,
in order, all from an empty build folder shared by two clones:

================================== ============= =====================================================
run                                clone, wall   result
================================== ============= =====================================================
three-lane layout (make views      5c4016a,      final DEF, netlist, LEF, Liberty, SDC and SPEF
and extract), beside the next      6 min         byte for byte those of 3b87676 (SHA-256)
``make l4-signoff-block``          5c4016a,      every own check passed; ``SIGNOFF FAIL``, 29 passed,
                                   43 min        ``faults`` 14 of 15 (``sram_clock_late`` not caught)
``signoff run ... --only faults``  3e3ef09,      ``faults`` 15 of 15
(derivative)                       4 min
``signoff run ... --release``      3e3ef09,      ``faults`` errored on 6 of 15 copies for a full disk
(derivative)                       38 min        (``No space left on device``); every other check
                                                 passed, ``lock`` 3 of 3, ``record`` 18 of 18
the same, again, after freeing     3e3ef09,      ``SIGNOFF PASS``, 32 checks
55 GB of old build folders         36 min
``make signoff-block``             3e3ef09,      every own check passed; ``SIGNOFF PASS``, 31 checks,
(``fallow_fac``)                   29 min        ``rebuilt`` 4 of 4, ``faults`` 17 of 17
``make signoff-eco``               3e3ef09,      every own check passed; ``SIGNOFF PASS``, 32 checks,
(``fallow_fac_eco1``)              35 min        ``rebuilt`` 4 of 4, ``frozen`` 6 of 6, ``faults`` 8 of 8
================================== ============= =====================================================

The derivative's clone of 3e3ef09 stands beside the project, so that
``lock`` compares it with the locked copies; the clone of 5c4016a did not,
and its ``lock`` read ``N/A``.

The repeated release run, in the derivative's configuration::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 1864 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       15 of 15 items passed, 222 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fallow_fac_l4: 32 passed; not applicable: frozen, levels

The extra DRC rules, which the release run left out, ran by ``make
l4-extra-drc`` on the GDS of the working build of 5c4016a, whose final DEF
equals the clean clone's by SHA-256: 272 rules, 0 markers, 101.9 minutes on
two parts beside the release runs (peak 5.7 GB a run), ``extra_drc: PASS``.
An earlier run on the GDS of 356d9fa, on six parts, also found no marker in
33.2 minutes. The kit's extra rules stay a ``tool:`` row of ``tb/pending``.

After the two three-lane runs the shared build's final DEF, netlist and
views of ``fallow_fac`` and ``fallow_fac_eco1`` (20 files) were byte for byte
those of 3b87676's build (SHA-256), and both runs' ``--record`` left
``runs/signoff.csv`` unchanged. The ``--release`` runs of the two three-lane
configurations were not repeated at 3e3ef09 for lack of time; their last
ones are those of release 1.1 (section Release 1.1).

CI. ``.ci/run`` with no ``HOME`` on a clean clone of db6ab92, beside the
repeated release run and the extra rules: 38 passed, 0 failed, in 29.1
minutes, the derivative's layout group among them (early sign-off 101 s,
clock tree to GDS 313 s, routed check, scan shift, equivalence 117 s).

Four-lane derivative
--------------------

``make signoff`` at commit 4836f3e, in the working build at the Makefile's
four threads (the derivative at its six), built and signed off all three
configurations in turn in 115 minutes. Every own check of each passed. The
three-lane layout was rebuilt from the pins on with the same final DEF and
views (``runs/l4_first_pass.rst``).

==================== =============================================================
configuration        sign-off verdict
==================== =============================================================
``fallow_fac``       ``SIGNOFF FAIL``: 30 checks passed, ``faults`` 15 of 17, two
                     planted faults of the routed check failing without the fault,
                     since their copies lacked the routed DEF that the check now
                     reads; ``rebuilt`` 4 of 4, ``record`` written
``fallow_fac_eco1``  ``SIGNOFF PASS``, 32 checks; ``rebuilt`` 4 of 4, ``frozen``
                     6 of 6, ``faults`` 8 of 8, ``record`` written
``fallow_fac_l4``    ``SIGNOFF PASS``, 31 checks; ``rebuilt`` 4 of 4, ``faults``
                     14 of 14, ``record`` written
==================== =============================================================

The two faults got ``needs`` for the routed DEF (0f8f868), and ``signoff run
signoff/fallow_fac.toml --only faults`` then passed 17 of 17 in 216 s. A
whole ``signoff run signoff/fallow_fac.toml`` on the same build at 3a4edd4,
without ``--record``, then ended in ``SIGNOFF PASS`` with 32 checks, among
them ``rebuilt`` 4 of 4, ``faults`` 17 of 17 and ``record`` 18 of 18, in
about 29 minutes. Both releases' ``--record`` in ``make signoff`` had left
``runs/signoff.csv`` unchanged byte for byte. The derivative's run moved
its recorded figures to setup +0.282 ns, hold +0.019 ns and 112.3 mW.

Derivative, worst slack by mode and corner in that run:

====== ============ ========== ==========
mode   corner       setup (ns) hold (ns)
====== ============ ========== ==========
func   slow         +0.282     +0.183
func   fast         +2.889     +0.019
shift  slow         +23.569    +0.183
shift  fast         +24.238    +0.019
====== ============ ========== ==========

Before ``make signoff``, the third layout's own whole run is described
below.


The derivative's first pass ended in a whole ``signoff run
signoff/fallow_fac_l4.toml`` on its third layout (457863b), after its own
checks, with ``make l4-signoff-block`` in the working build at eight threads
for the checks (the layout was built at six). Its own checks all passed:
``check_clocks: PASS`` in both modes (slow corner 2.270 to 2.620 ns, skew
0.350 ns; fast 0.975 to 1.169 ns), ``view_budgets: PASS`` at three corners,
``check_correlation: PASS, every one of 500 endpoints within 0.39 ns``,
``stage_losses: PASS``, ``fit_layer_rc: PASS``, ``check_floorplan: PASS``
(59.7%), ``check_kit_liberty`` PASS for every run, ``SCAN PASS 16 chains,
2912 shift cycles at 20 MHz``, the equivalence checker's ``EQUIVALENT`` for
the final netlist against the derivative's RTL, the cross-clock table,
``XCHECK PASS`` and ``RESET_ORDER PASS``. The sign-off, in 41 minutes::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        17 of 17 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 353 s
    FAIL  electrical   17 of 19 items passed, 474 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst u_canceller.lanes[2].lane.coefficients.u_macro/A_DIN[22] 0.6146 ns (at most 0.5952), ...
            fail slew/shift/slow_1p08V_125C: 6 pins over; ...
    PASS  slack        42 of 42 items passed, 491 s
    PASS  coverage     3 of 3 items passed, 649 s
    PASS  mutants      2 of 2 items passed, 817 s
    PASS  gatesim      24 of 24 items passed, 1216 s
    PASS  ir           2 of 2 items passed, 1471 s
    PASS  lvs          11 of 11 items passed, 1581 s
    PASS  drc          3 of 3 items passed, 1675 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 1736 s
    PASS  faults       14 of 14 items passed, 243 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fallow_fac_l4 (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, record

The checks not shown passed as well. The one miss is the slew into six
inputs of lane 2's SRAM, whose hold cells the legalizer put at the top of
the lane region, 375 um from the pins. It stands in ``tb/pending``, added
after this run. The figures went to ``runs/signoff.csv`` with ``--record``:

====================== ================================
figure                 value
====================== ================================
setup slack            +0.276 ns (slow corner, func)
hold slack             +0.022 ns (fast corner)
die                    3,175.20 x 2,116.80 um, 6.72 mm2
utilization            59.7%
synthesized cells      135,374
power                  112.2 mW
static IR drop         0.13%
DRC, LVS               clean (main rules)
====================== ================================

CI with the derivative. ``.ci/run`` with no ``HOME`` on a clean clone of
commit 1c85a60, alone on the machine: 38 passed, 0 failed, in 23.5 minutes
(1,407 s). The derivative adds eight steps: its function check (78 s) and
four-state check in the foreground, and its layout group in the background
beside the three-lane layout, at six threads against the three-lane block's
four (placement 59 s, early sign-off 99 s, clock tree to GDS 160 s, routed
check, scan shift 4 s, equivalence 93 s). Used memory on the machine,
sampled every 5 s, peaked at 9.9 GB (0.7 GB before the start), while the
ECO's mutants and both layouts ran. An earlier run on a clean clone of
11b00ba took 29.1 minutes with 38 passed, beside a layout run and a sign-off
check of the derivative in another folder, which took the peak to 23.3 GB.
Nothing had to leave CI for ``make signoff``.

Worst paths are in ``runs/l4_worst_paths.rst``. The second layout's sign-off
(fc4a9ef) had failed ``electrical``, on 79 scan enables behind one buffer
900 um away, and ``faults``, where two planted faults did not fit that
layout (``runs/l4_first_pass.rst``).

Release 1.1
-----------

Release 1.1 is commit c67f7a4. A clean clone of it ran ``make signoff`` at
the Makefile's ``THREADS=4`` from an empty build, in 91.5 minutes, with a CI
run in another clone for its first half. It built and signed off the frozen
design, then the ECO:

================================== ============= =================================
part                               wall time     result
================================== ============= =================================
1.0.1 layout, synthesis to views   5 min         the DEF of release 1.0.1, byte for byte
1.0.1 own checks                   9 min         all passed
1.0.1 whole sign-off               31 min        ``SIGNOFF PASS``, 31 checks
ECO edit, timing, GDS, views       4 min         23 cells, 48 nets, timing met
ECO own checks                     11 min        all passed
ECO whole sign-off                 31 min        ``SIGNOFF PASS``, 32 checks
================================== ============= =================================

The frozen design's own checks printed ``check_clocks: PASS`` (both modes),
``view_budgets: PASS`` (three corners), ``check_correlation: PASS``,
``stage_losses: PASS``, ``fit_layer_rc: PASS``, ``check_floorplan: PASS``,
``check_kit_liberty: ... PASS`` (four runs), ``SCAN PASS 16 chains``, the
equivalence check's ``Verdict: EQUIVALENT``, and the cross-clock table.
Its sign-off::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 888 s
    PASS  gatesim      18 of 18 items passed, 988 s
    PASS  rtl          7 of 7 items passed, 1558 s
    PASS  drc          3 of 3 items passed, 1625 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       17 of 17 items passed, 300 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fallow_fac: 31 passed; not applicable: frozen, levels, record

The ECO's own checks printed ``eco1_rerouted: 48 nets rerouted or new, 0
removed, 0 of them not touched by the edit``, ``eco_timing: ok`` in all four
runs on each layout, ``check_clocks: PASS`` (both modes), ``view_budgets:
PASS`` (three corners), ``check_correlation: PASS``, ``fit_layer_rc: PASS``,
``check_floorplan: PASS``, ``check_kit_liberty: ... PASS`` (four runs),
``SCAN PASS 16 chains`` from the ECO's own chain report, ``Verdict:
EQUIVALENT`` against the patched RTL, and the cross-clock table. The ECO's
sign-off::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 83 s
    PASS  slack        42 of 42 items passed, 372 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  mutants      2 of 2 items passed, 628 s
    PASS  coverage     3 of 3 items passed, 691 s
    PASS  frozen       6 of 6 items passed, 872 s
    PASS  gatesim      22 of 22 items passed, 938 s
    PASS  rtl          7 of 7 items passed, 1645 s
            note: not a full proof: 2107 of 56392 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1718 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 215 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fallow_fac_eco1: 32 passed; not applicable: levels, record

The checks not shown passed as well. ``frozen`` found no change to ports,
pins, pin order, outline, placement or clock tree, and gave cells_added 23,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 48, each
within its goal. The ECO's coverage was 99.82% of lines and 99.52% of
branches, and its mutants 29 of 30 and 18 of 20, with 12, 92 and 108 left
(``runs/bench.rst``). ``--record`` wrote both configurations' figures into
``runs/signoff.csv``: the frozen design's equal those of release 1.0.1, and
the ECO's differ from them in ``synth_cells`` (the resynthesized patched
RTL, 114,724), cell area (+212 um2) and wire length (+2,657 um).

Worst slack of the ECO by mode and corner, within 3 ps of release 1.0.1's
(setup at the slow corner +0.062243 against +0.062247 ns):

======== ==================== ============== ==============
mode     corner               setup (ns)     hold (ns)
======== ==================== ============== ==============
func     slow_1p08V_125C      +0.062         +0.170
func     typ_1p20V_25C        +2.239         +0.070
func     fast_1p32V_m40C      +2.740         +0.002
shift    slow_1p08V_125C      +23.590        +0.170
shift    typ_1p20V_25C        +23.922        +0.070
shift    fast_1p32V_m40C      +24.147        +0.002
======== ==================== ============== ==============

Then, one at a time in the same clone, each configuration's release run:
``signoff run signoff/fallow_fac.toml --release --out build/signoff/release``
(34 minutes) and ``signoff run signoff/fallow_fac_eco1.toml --release --out
build/signoff/release_eco1`` (34.5 minutes). Every check passed with the
figures of ``make signoff``, the extra rules were again left out of both, and
``record`` held each configuration's figures to the ``runs/signoff.csv``
that ``make signoff`` had written::

    PASS  drc          3 of 3 items passed, 1784 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       17 of 17 items passed, 243 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fallow_fac: 32 passed; not applicable: frozen, levels

    PASS  frozen       6 of 6 items passed, 852 s
    PASS  rtl          7 of 7 items passed, 1741 s
    PASS  drc          3 of 3 items passed, 1814 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 225 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fallow_fac_eco1: 33 passed; not applicable: levels

The extra rules stay with the own check, which passed on both releases' GDS
(section Extra DRC rules below).

After the two three-lane runs the shared build's final DEF, netlist and
views of ``fallow_fac`` and ``fallow_fac_eco1`` (20 files) were byte for byte
those of 3b87676's build (SHA-256), and both runs' ``--record`` left
``runs/signoff.csv`` unchanged. The ``--release`` runs of the two three-lane
configurations were not repeated at 3e3ef09 for lack of time; their last
ones are those of release 1.1 (section Release 1.1).

CI. ``.ci/run`` with no ``HOME`` on a clean clone of commit 450b894 (the
CI files of every later commit are the same), alone on the machine: 30 passed, 0 failed, in 28.1 minutes. The layout steps of the
frozen design took 15 minutes (routing 260 s, equivalence 144 s, kit
Liberty 126 s, clocks 114 s), the ECO stage 9 (edit to views 250 s,
equivalence 153 s, clocks 102 s), and the ECO's coverage and mutants 376 s
beside them. The same run beside a whole sign-off took 35.3 minutes, with
the same verdicts. Nothing had to leave CI for the 30-minute aim.

The cross-clock tables of this run: on the frozen layout, axil_aclk to
core_clk setup +0.620 ns at the slow corner and core_clk to axil_aclk hold
+0.148 ns at the fast corner; on the ECO layout +0.617 and +0.147 ns
(``build/eco/checks/cross_clock.rpt``). In ``shift`` both give +0.081 ns of
hold between two clocks.


Release 1.0.1
-------------

Release 1.0.1 is commit 3953ec3. Its layout is the one that b88b868 builds,
and the two commits between add the extra DRC check and mend a planted
fault, which a first clean run of b88b868 had found.

First clean run, commit b88b868. A clean clone ran ``make signoff`` at the
Makefile's ``THREADS=4`` from an empty build, in 64 minutes, beside the extra
DRC run and the mutant proofs. Every own check passed (``check_clocks``,
``view_budgets``, ``check_correlation``, ``stage_losses``, ``fit_layer_rc``,
``check_floorplan``, ``check_kit_liberty`` and ``SCAN PASS``, and the
equivalence check gave ``EQUIVALENT``), and so did every sign-off check but
one::

    FAIL  faults       15 of 16 items passed, 303 s
            fail placement_margin_under_loss: the command exited with 0 and did not print 'MISS place margin 0.05 ns'
    SIGNOFF FAIL fallow_fac (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

The fault wrote the placement margin down from 0.15 ns, its old value, and
so planted nothing once the table said 0.30 ns. Commit 3953ec3 sets the row
to 0.05 ns whatever it holds, and adds the extra DRC check's own fault.

``make signoff``, commit 3953ec3. A clean clone, an empty build,
``THREADS=4``, with CI running in another clone beside it. The set-up to
views took 6 minutes (the GDS was written after 5 min 27 s), the own checks
7 minutes and the sign-off 32, 46 minutes in all. Every own check passed, as
in the run above, the equivalence check again ``EQUIVALENT``, and the layout
was the same: the DEF equals that of the b88b868 run byte for byte, and so
do the sign-off's timing reports. ``--record`` wrote the new figures into
``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        42 of 42 items passed, 469 s
    PASS  clocks       22 of 22 items passed, 910 s
    PASS  gatesim      18 of 18 items passed, 1024 s
    PASS  mutants      2 of 2 items passed, 1096 s
    PASS  power        5 of 5 items passed, 1253 s
    PASS  ir           2 of 2 items passed, 1441 s
    PASS  rtl          7 of 7 items passed, 1577 s
            note: not a full proof: 2175 of 56392 compare points rest on 20000 random cycles
    PASS  lvs          11 of 11 items passed, 1588 s
    PASS  drc          3 of 3 items passed, 1624 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       17 of 17 items passed, 285 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fallow_fac: 31 passed; not applicable: frozen, levels, record

The 18 checks not shown passed as well (design, size, bench, placement,
structure, antenna, grid, crossings, coverage, equiv, parasitics,
electrical, corners, macros, exceptions, constrained, sdc, routing).

``signoff run signoff/fallow_fac.toml --release --out build/signoff/release``
then ran alone in the same clone, after ``make signoff``, in 30 minutes.
Every check from ``lock`` to ``goals`` passed with the same figures, the
extra rules were again left out, and ``record`` held the figures to the
``runs/signoff.csv`` that ``make signoff`` had just written::

    PASS  slack        42 of 42 items passed, 363 s
    PASS  rtl          7 of 7 items passed, 1477 s
    PASS  drc          3 of 3 items passed, 1497 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       17 of 17 items passed, 265 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fallow_fac: 32 passed; not applicable: frozen, levels

The note shows that sign-off 1.6d still leaves the extra rules out of a
release, so the ``extra_drc`` row in ``signoff/pending`` stands, with the
own run below in its place.

Worst slack by mode and corner:

======== ==================== ============== ==============
mode     corner               setup (ns)     hold (ns)
======== ==================== ============== ==============
func     slow_1p08V_125C      +0.062         +0.170
func     typ_1p20V_25C        +2.239         +0.070
func     fast_1p32V_m40C      +2.737         +0.002
shift    slow_1p08V_125C      +23.590        +0.170
shift    typ_1p20V_25C        +23.922        +0.070
shift    fast_1p32V_m40C      +24.147        +0.002
======== ==================== ============== ==============

Release 1.0 run
---------------

A clean clone of commit 6965959 (release 1.0) ran ``make signoff`` at
``THREADS=4`` from an empty build. It rebuilt the same layout: sign-off's
figures equalled those of ``runs/signoff.csv`` to the last digit, so
``--record`` left the file unchanged. The whole target took 110 minutes on a
machine shared with the edge-fed IR run and the extra DRC rules, of which
the set-up to views took 13 minutes and the sign-off 78::

    PASS  every check from lock to goals, as in the run below
    ERROR faults       11 of 16 items passed
            error estimate_half_a_nanosecond_short: the command fails without the fault:
                  Error: cannot open file build/checks/correlation.log
            error clock_driver_weakened: the command fails without the fault
            error older_cell_liberty: the command fails without the fault
            error layer_capacitance_off: the command fails without the fault:
                  fit_layer_rc: FAIL, cannot read build/checks/parasitics/typ_1p20V_25C.spef
            error front_end_clock_late: the command fails without the fault
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fallow_fac (not signed off): 29 passed; failed: faults

The five faults reuse what the own checks build (the extraction, the
global-route estimate, the clock report), and ``make signoff`` ran the
sign-off before the own checks, so on an empty build their clean copies
failed. In the working build these files were left from earlier checks, which
is why the faults had passed there. The own checks that followed all passed
but ``stage-losses``, as before. Commit 9d84b50 runs the own checks first.

``signoff run signoff/fallow_fac.toml --release --out build/signoff/release``
then ran in the same clone, with the own checks' files in place. Every check from ``lock`` (the locked limits compared) to ``goals`` passed,
with the same figures: ``rebuilt`` 4 of 4, ``slack`` 42 of
42, ``drc`` and ``lvs`` clean, ``power`` and ``ir`` as above. ``faults``
passed 16 of 16, with the own checks' files in place, and ``record`` 18 of
18 against ``runs/signoff.csv``. The run took 78 minutes and ended::

    PASS  faults       16 of 16 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS fallow_fac: 32 passed; not applicable: frozen, levels

Two earlier starts of the release run were ended by the kernel for want of
memory, each while another whole sign-off ran beside it. Runs of the whole
sign-off need about 11 GB each, so they run one at a time.

Release layout
--------------

``make signoff`` ran on the layout that the flow of commit 17c23b9 builds:
the 3:2 die, the hold chains out of the pin bands, the kit's own Liberty in
every stage and in sign-off, the new margin table, the weak-driver step at
global route and the fe_aclk padding matched at the fast corner. A rebuild of
placement to GDS from the same files gave the same DEF and netlist, byte for
byte. The run took 80 minutes, on a machine shared with two other sign-off
runs::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        14 of 14 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      5 of 5 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 2148 of 56392 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          11 of 11 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 25 pin shapes on TopMetal2; VSS over its 26 pin shapes on TopMetal2
    PASS  goals        4 of 4 items passed
    FAIL  faults       14 of 16 items passed
            error older_cell_liberty: a fault needs a patch or a build (or both), and one of fails and command
            fail clock_driver_weakened: the command exited with 0 and did not print 'MISS fe_aclk func slow_1p08V_125C'
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fallow_fac (not signed off): 30 passed; failed: faults

Both faults were ours. The Liberty fault named the older Liberty's folder in
its command and planted nothing, so it now copies that file into the build
first. The clock fault weakened one drive-16 buffer of the fe_aclk tree to
drive 1, which took that tree past 0.6 ns of skew on the old layout but not
on this one, whose tree carries 15 padding buffers at its root. It now also
weakens the root, and then the tree reaches 3.37 ns at the slow corner. The
Liberty fault then failed on the clean copy, since the folder it named
exists only where the fault is planted. The check now also holds the
set-up's own standard-cell Liberty to the installed kit's revision, and the
fault points the set-up at the open flow's older copy. ``signoff run
signoff/fallow_fac.toml --only faults`` then passed 16 of 16 in 11 minutes.

Worst slack by mode and corner:

======== ==================== ============== ==============
mode     corner               setup (ns)     hold (ns)
======== ==================== ============== ==============
func     slow_1p08V_125C      +0.332         +0.244
func     typ_1p20V_25C        +2.078         +0.103
func     fast_1p32V_m40C      +2.774         +0.029
shift    slow_1p08V_125C      +23.415        +0.190
shift    typ_1p20V_25C        +23.969        +0.103
shift    fast_1p32V_m40C      +24.249        +0.029
======== ==================== ============== ==============

Setup binds on an FFT bank's read data (``u_fft.bank[3].u_sram.u_macro``
``A_DOUT[6]`` to ``read_word[6]``). The least hold in both modes is now
``scan_in[12]`` into the scan input of ``u_canceller.lanes[0].lane.write_word[13]``,
an input with a minimum delay of 0. The Gray pointer bits into their
synchronizers, which held the least hold slack (+0.033 ns) on the layout of
78f24a6, read +0.059 ns (write pointer into ``core_clk``) and +0.055 ns (read
pointer into ``fe_aclk``) in ``shift`` at the fast corner.

Other figures of the run:

=============================== ==========================================
figure                          value
=============================== ==========================================
synthesized cells               115,705 (111,117 logic cells)
placed cells, without fill      135,292
utilization                     61.7%
die                             2,948.16 x 1,965.60 um (5.79 mm2)
wire                            9.02 m, 1.07 million vias
static IR drop                  0.11% VDD (1.34 mV), 0.15% VSS (1.83 mV)
power, bench workload           91.0 mW
line and branch coverage        99.8%, 99.5%
mutants caught                  29 of 30, control 18 of 20
=============================== ==========================================

The project's own checks ran after it in the same ``make signoff``. All but
one passed: ``check-clocks``, ``view-budgets``, ``check-correlation`` (every
one of the 500 endpoints within 0.39 ns, the largest difference 0.254 ns),
``fit-layer-rc``, ``check-utilization`` (61.7%, every region at most 67.8%),
``check-kit-liberty``, ``scan-sim`` (16 chains, 2,486 shift cycles at
20 MHz) and ``equivalence`` (equivalent with ``scan_en`` at 0).
``stage-losses`` failed on the synthesis row alone, as listed in
``signoff/pending`` (Wire table, estimates and stage margins, section One
measure for all four stages), so the target ended with an error.

The kit's own Liberty, timed one corner a session by ``check-kit-liberty``:

======== ==================== ============== ==============
mode     corner               setup (ns)     hold (ns)
======== ==================== ============== ==============
func     slow_1p08V_125C      +0.332         +0.244
func     fast_1p32V_m40C      +2.774         +0.029
shift    slow_1p08V_125C      +23.415        +0.190
shift    fast_1p32V_m40C      +24.249        +0.029
======== ==================== ============== ==============

These equal sign-off's figures, since sign-off's corners now name the same
files.

Extra DRC rules
---------------

Sign-off leaves the kit's extra rules (``sg13g2_maximal.drc``) out of a
release of over 10,000 cells, and this release's own sign-off runs say so
again (``note: the kit's extra rules were not run``), so the item stands in
``signoff/pending`` and the own check ``make extra-drc`` runs the deck. Its
earlier run inside sign-off, on one thread, had no verdict after four
hours. The time went to the latch-up rules and to two derived layers, each a
stepwise sizing of contacts or ties over the whole die:

=============================================== ===========
deck step (release 1.0.1 GDS, one thread each)  seconds
=============================================== ===========
LU.a, n-ties grown inside NWell by 20 um         2,097
LU.d1, contacts grown again by 6 um              1,913
size_Cont, contacts grown by 6 um (for LU.d)     1,732
Abut_PWell_Tie_NAct                              1,499
LU.c, LU.c1                                      1,071
every other step                                 4,822
=============================================== ===========

The check splits the deck's rule blocks into as many parts as it has
threads, each part with the derived layers that its rules read, and deals
the costliest blocks out first, each to the part that it adds least time
to (LU.a, LU.d1 and LU.c1 went to three parts, LU.c and LU.d to the fourth). It counts every rule of the deck in the parts' reports and fails on
a rule that did not run, a marker, a part that does not end, or a report it
cannot read. It ran on the GDS of the clean build of commit b88b868 (md5
b2bfde319b57b84f78d55e4ca7d777cd). The clean build of the release commit
3953ec3 writes the same DEF, byte for byte, and a GDS that differs only in
the time stamps of its records (KLayout's layout comparison finds the two
equal). The run used four threads, deep mode, and the deck's latch-up,
filler and recommended rules switched on::

    python3 scripts/extra_drc.py release_1.0.1.gds --top fallow_fac --jobs 4 --timeout 300 --out run_1.0.1

    group                    rules  markers  seconds
    reading and set-up                            32
    layers and derivations                      5504
    pSD                         16        0      797
    Metal1-Metal5               15        0      518
    Latch-up                     5        0     5250
    ...
    total                      272        0     3511  (58.5 min, peak 4.5 GB a run, 14.1 GB together)
    extra_drc: PASS

All 272 rules ran and none has a marker. The four parts took 48 to 58
minutes, while a whole sign-off ran beside them. CI runs the same check on
a one-cell sample, which passes, and on the sample with a Metal2 island of
0.10 um2, which fails on ``M2.d`` as it must. Sign-off's ``faults`` check
plants the same island.

Release 1.1. The same check ran on the ECO's GDS, from the ECO build of
commit 362ea1d's RTL change and edit (``build/eco/flow/final.gds``, md5
eb32d69243e74370ac35268677218cf5). The clean build of the release commit
c67f7a4 writes the same ECO DEF, byte for byte. Four threads, as above::

    python3 scripts/extra_drc.py build/eco/flow/final.gds --top fallow_fac --jobs 4 --timeout 180 --out build/eco/checks/extra_drc

    group                    rules  markers  seconds
    reading and set-up                            25
    layers and derivations                      4199
    Latch-up                     5        0     4598
    ...
    total                      272        0     2917  (48.6 min, peak 4.4 GB a run, 13.9 GB together)
    extra_drc: PASS

All 272 rules ran and none has a marker.

Extra DRC rules, release 1.0
----------------------------

The whole sign-off leaves out the kit's extra DRC rules, as a release of
over 10,000 cells does. They ran on the release layout's GDS with a
configuration of their own, which names only the layout, the SRAMs and
``[decks] extra_rules = true``, with ten times the usual time::

    signoff run signoff/fallow_fac_extra_drc.toml --only drc -j 2 --out build/signoff/extra_drc

The main, wells, front-end and back-end decks finished within 80 minutes.
The extra deck (``sg13g2_maximal.drc``, one thread, 9.7 GB) then ran for
3 hours 53 minutes without a verdict and without a line in its log. It was
stopped after 4 hours 9 minutes in all, to free memory for the release run.
No verdict: the extra rules are not checked on this layout. The first
attempt, on the layout of 1b00f19, had none after 100 minutes either.

Third whole sign-off
--------------------

``make signoff`` ran on the layout of commit 78f24a6, where every constant
load has a tie cell of its own, and ended in ``SIGNOFF PASS`` after 45
minutes (``runs/signoff.csv`` holds its figures, written by ``--record``)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        14 of 14 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          24 of 24 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 2140 of 56392 compare points rest on 20000 random cycles
    PASS  power        5 of 5 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 25 pin shapes on TopMetal2; VSS over its 26 pin shapes on TopMetal2
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fallow_fac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack by mode and corner (``runs/worst_paths.rst`` has the two binding
paths):

======== ==================== ============== ==============
mode     corner               setup (ns)     hold (ns)
======== ==================== ============== ==============
func     slow_1p08V_125C      +0.463         +0.179
func     typ_1p20V_25C        +2.022         +0.120
func     fast_1p32V_m40C      +2.623         +0.073
shift    slow_1p08V_125C      +23.495        +0.179
shift    typ_1p20V_25C        +23.940        +0.111
shift    fast_1p32V_m40C      +24.213        +0.033
======== ==================== ============== ==============

Other figures of the run:

=============================== ==========================================
figure                          value
=============================== ==========================================
synthesized cells               114,819
placed cells, without fill      133,768
utilization                     61.8%
die                             2,920.8 x 1,969.4 um (5.75 mm2)
wire                            9.04 m, 1.07 million vias
static IR drop                  0.12% (1.45 mV)
power, bench workload           87.9 mW
line and branch coverage        99.8%, 99.5%
clock skew (sign-off)           0.34 ns
=============================== ==========================================

The project's own checks ran after it in the same ``make signoff``. The clock
script read insertion of 2.06 to 2.44 ns and skew of 0.38 ns over all 17,176
sinks of ``core_clk`` and ``axil_aclk`` at the slow corner (0.03 ns over the
677 of ``fe_aclk``), under the 3.0 and 0.6 ns limits at every corner and in
both modes. Utilization was 61.8% with the SRAM pin bands at 76 to 80% and
the lane regions at 56 to 57%. The scan shift simulation passed all 16
chains, and the routed netlist proved equal to the RTL. The layer table was
within 10% of the fit on this layout. The correlation check missed on 3 of
540 endpoints, listed in ``signoff/pending``::

    540 endpoints, extracted minus estimated slack: mean +0.005 ns, deviation 0.065
      min -0.119, 5% -0.040, median -0.003, 95% +0.133, max +0.528 ns
      u_fft.antenna[1].diff13_real[15]$_DFF_P_/D                     0.581   1.109 +0.528
      u_fft.antenna[1].diff13_real[16]$_DFF_P_/D                     0.599   1.118 +0.519
      u_fft.bank[0].write_word[44]$_DFFE_PP_/D                       0.512   1.022 +0.510
    check_correlation: FAIL, 3 of 540 endpoints differ by more than 0.39 ns

On the worst of them most of the difference lies on one net driven by an
``sg13g2_o21ai_1``: its global route prices 0.064 pF, the routed wire
extracts to 0.046 pF, and the weak gate turns that into 0.19 ns. The
estimate errs on the safe side there, and no fix was tried.

Hold in ``shift`` at the fast corner (+0.033 ns, a Gray pointer bit into its
synchronizer) is the smallest margin of the run. The SRAM pin bands sit at
up to 80% against the 70% held at placement, and were not checked again
after the tree.

Second whole sign-off
---------------------

``make signoff`` ran on the layout of commit ed235c9, the first built with
sign-off's Liberty, the fitted layer table, the router's forecast and the new
margins, and with the structure allowances and ``[decks] extra_rules =
false``. It took 65 minutes, DRC included. Every check passed but
``electrical`` (and ``record``, since ``runs/signoff.csv`` had no row yet)::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 27 pins over; worst u_fft.antenna[1].a_sum[2]$_DFF_P_/RESET_B 3.287 ns (at most 2.507)
            fail slew/shift/slow_1p08V_125C: 27 pins over; worst u_fft.antenna[1].a_sum[2]$_DFF_P_/RESET_B 3.287 ns (at most 2.507)
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked

Setup slack at the slow corner was +0.429 ns and the least hold slack
+0.044 ns (``shift``, fast corner). IR drop was 0.12%.

The 27 pins are reset pins of flops that have no reset in the RTL, which
synthesis ties high. The tie net had been buffered by synthesis and then by
the repairs into a chain of 16 weak buffers and inverters ending on
``sg13g2_buf_1`` cells that each drove eight pins. The router's timer leaves
constant nets out, so neither its reports nor the routed check saw the slew.
Placement now removes every buffer on a tie net and gives each load a tie
cell of its own (commit 78f24a6). The same DRC deck also passed on the
layout of commit 1b00f19, in 36 minutes.

First whole sign-off
--------------------

The first whole ``signoff run signoff/fallow_fac.toml`` ran on the routed
layout of the flow at commit 1b00f19 (``build/flow/final.def`` and
``final.gds``), in both modes at the three corners. Every check but ``drc`` had reported
after 49 minutes. The kit's DRC deck was still running after 100 minutes
when the session ended, so this run has no verdict and no DRC result. The
lines of its report::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
            note: the design has 110388 of the 230000 cells planned
    PASS  bench        14 of 14 items passed
    PASS  placement    3 of 3 items passed
    FAIL  structure    5 of 7 items passed
            fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": axil_bresp[0], axil_bresp[1], axil_rresp[0], axil_rresp[1]
            fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1], axil_wdata[21] and 11 more
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          24 of 24 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  routing      5 of 5 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 2171 of 56392 compare points rest on 20000 random cycles
    PASS  power        5 of 5 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 25 pin shapes on TopMetal2; VSS over its 26 pin shapes on TopMetal2
    (drc still running, no result)

Worst slack read from the run's timing reports:

======== ==================== ============== ==============
mode     corner               setup (ns)     hold (ns)
======== ==================== ============== ==============
func     slow_1p08V_125C      +0.062         +0.231
func     typ_1p20V_25C        +2.214         +0.135
func     fast_1p32V_m40C      +2.783         +0.065
shift    slow_1p08V_125C      +23.425        +0.231
shift    typ_1p20V_25C        +23.904        +0.116
shift    fast_1p32V_m40C      +24.184        +0.044
======== ==================== ============== ==============

Static IR drop was 0.19% on VDD and 0.17% on VSS, against 3%. The supplies
were ideal on every TopMetal2 pin shape of the block, so the figure leaves out
the chip's own grid and bumps.

Structure failed only for want of allowances: the AXI4-Lite responses are
always OKAY, and address bits 1:0, data bits 31:21 and the top byte's strobe
write nothing, as the interface specifies. The allowances, each with its
reason, are in ``signoff/fallow_fac.toml`` since; a run with them has not been
made.

The extracted setup slack at the slow corner (+0.062 ns) is 0.15 ns below what
the router's own extraction read for the same layout (+0.207 ns), since the
router reads the slow corner at nominal capacitance and sign-off at 1.12
times it. The stage margins and the layer RC table are still first values.

Three mutants survive and change nothing at the ports (``runs/bench.rst``).
The ``rtl`` check rests 2,171 of 56,392 compare points, in the lane
multipliers, on random cycles rather than proof.
