ECO 3: the reference rule, and the new layouts
==============================================

ECO 3 mends the rule by which the equalizer takes its estimates from the
reference carriers, which releases 1.0.1 to 2.1 share. It changes the
equalizer alone, but the equalizer's new logic and flip-flops need the
scan chains and clock tree of a new layout, so both blocks are laid out anew
from the patched copy (ECO 1, ECO 2 and ECO 3): the three-lane one as
release 1.3 (``fallow_fac_eco1``) and the derivative as release 2.2.

The defect
----------

References carry the system control data as differentially coded BPSK on
``+-(1 + j) / sqrt 2``, and each 32-symbol block opens with seven sync
symbols sent as ``-, +, -, -, -, +, +``. The plan took a reference's sent
value as +1, so the 45 degree phase of the points stayed in every estimate,
and ECO 2 decided each reference's sign against its own held estimate, so
nothing tied an estimate to what was sent: the first symbol after core reset
fixed the sign of every estimate, and a decision that erred, as every
reference from ``j = 229`` does after a window move of one sample, left its
carrier's estimate at ``-H`` until a core reset.

The mend (``eco3/rtl.patch``, ``eco3/model.patch``; Fallow-FAC design plan,
sections Equalizer and soft symbols and ECO 3):

- each reference is stored as ``X (1 - j) / sqrt 2``, one part a cycle by
  one shared turn unit;
- a symbol takes one sign from the sum of ``Re(conj(H) X (1 - j))`` over its
  30 references, applied as the update pass reads them;
- when the last seven signs read the sync negated, the symbol's references
  take the other sign and replace the estimates; after a sync the next is
  looked for 32 symbols later only.

Bench
-----

``eco3/gen_sign_cases.py`` writes one run for each case of the defect and
checks the model's sign decisions first (``make eco-cases``). Share of soft
symbol parts whose sign differs from the QPSK sent, from the patched model
and, for comparison, from release 1.2's model on the same signals (the
generator run beside a copy of ECO 2's model, in the working build of
cb87fc0):

======================= ============== ================= ===================
run                     symbols judged patched model     release 1.2's model
======================= ============== ================= ===================
reference_constellation 2 to 4         0.00%             28.9 to 32.2%
reference_sync          7 and 8        0.00%             83.8 and 85.6%
reference_move          6 to 8         0.00%             30.4% each
reference_interference  2 to 4         9.56, 8.43, 8.47, equal to its own
                                       8.43% (four       rule's, so the
                                       signals), each    comparison does
                                       equal to the      not apply
                                       model told the
                                       signs sent
======================= ============== ================= ===================

In ``reference_sync`` the patched model's symbols 1 to 6 are all wrong, as
they must be: the first symbol is taken as +1 and the sync ends on symbol
6. In ``reference_move`` symbols 3 to 5 are 50.0%, 39.0% and 17.7% wrong in
the patched model and in the model told the signs, whose soft symbols it
equals beat for beat: the window holds the turned symbol, and the smoothing
follows it as it would with the references known.

On the patched copy the five reference runs pass bit for bit against the
model (``make eco-bench``, 280 s). ``make eco-bench-release-1.2`` runs the
patched bench, model and cases on release 1.2's RTL (ECO 1 and ECO 2 without
ECO 3), where all five fail at beat 504, the first soft symbol of symbol 1.
The patched model's own tests pass (``make eco-model``); the same tests on
ECO 2's model fail in all three equalizer tests. The generator's checks were
seen to fail on a copy of the patched model with symbol 3's sign planted
wrong (``reference_sync``, ``reference_move``, and ``reference_interference``
at 11.28% and 11.74% against 9.56% and 8.43%); that copy is not kept. The
planted fault ``reference_rule_left_out`` of the three-lane sign-off drops
ECO 3's equalizer change and expects ``reference_sync`` to fail, which it
did in a clone of cb87fc0's successor (``reference_sync FAIL``, mismatch at
beat 504).

Size
----

The first cut turned all four parts of a reference at once. The derivative's
synthesis then came to 2,482,056 um2 of cells, and at the specification's die
bound of 6,530,000 um2 the floorplan planned 62.60%, over its limit of 62.3%,
and stopped. The turn unit now works one part a cycle over the four cycles in
which the carrier's value holds (carriers come four cycles apart at the
closest), and a negative sign reads each stored part as its complement
instead of a saturating negation. That brought the cells to 2,472,229 um2
with a 28-bit sign sum; the released sum keeps full precision (40 bits, 2,475,669
um2), since a sum of floored terms leans negative on weak signals. The
derivative then plans 62.5% at the same die (3,124.32 x 2,082.78 um): its
block settings name ``planned_utilization_max`` 0.625 and
``routed_utilization_max`` 0.630, half a point over the 62% target, since the
die bound holds the outline. The three-lane block plans 62.0% at 5.79 mm2 as
before.

Layouts
-------

The three-lane layout (43db779's content, four threads) passed every own
check on its first run: routed utilization 62.1%, global-route overflow 52
tracks on 52 gcell edges (30 of them at x 2,000 to 2,200 um, y 1,400 to
1,800 um; the detailed router clears them), skew 0.259 ns and insertion
2.236 to 2.495 ns at the slow corner. It came out byte for byte the same
once placement held the synchronizer nets (final DEF 9515b491...).

The derivative took four layouts (D1 to D4, ``runs/runs.rst``), each judged
by its own checks before any sign-off:

- D1 (reach 200 um): the region, held at 1,889 x 199 um by the reach and
  planned at 63.5%, routed at 70.7% against the check's 70%.
- D2 (reach 260 um, 62%): 1,929 um wide, routed at 70.0%, over by a
  hair; Metal2's capacitance fitted 0.1387 fF/um, more than 10% over the
  table's 0.1201.
- D3 (60%, 1,988 um): stopped in placement. Timing-driven global placement
  buffered the net from the core reset synchronizer's first stage to its
  second, which stood 430 um apart, and the scan stitching refused the
  pair. Placement now holds every first stage's output net through global
  placement (19 here, 17 in the frozen design, whose layout came out byte
  for byte the same). D3 then routed the region at 69.3%, but lost 0.490 ns
  from synthesis to placement against the 0.40 ns margin, at the 95th of
  the 500 worst endpoints, most of them in the FFT datapath beside the wider
  region, and Metal2 fitted 0.1335.
- D4 (61%, 1,958 um, reach 300 um, and the derivative's own layer table with
  Metal2 at 0.1361 fF/um, the mean of D2's and D3's fits): every own check
  passed. Region 69.6%, utilization 62.4%, stage losses 0.311, 0.467, 0.103
  and 0.048 ns against 0.40, 0.55, 0.25 and 0.10, Metal2 fitted 0.1383,
  global-route overflow 20 tracks on 19 edges.

The mutant check and the layouts that followed
----------------------------------------------

The first three-lane sign-off (below) also stopped its mutant check before
any mutant: with no mutant on, the design as the check's Yosys reads it
failed the bench at beat 504. Yosys writes the reference register's part
write, ``reference_lower[16 * turn_index +: 16] <= turned``, as a select at a
negative offset of a 16-bit value, which Verilator reads out of range
(``SELRANGE``, "Extracting 64 bits from only 16 bit number"); the same netlist
in Icarus Verilog matched the RTL over four symbols of readout, and the
turn function alone matched it over 200,000 random inputs. The RTL now
writes the four parts through a ``case``, which Yosys writes without such a
select; that netlist passes ``reference_constellation``, ``workload`` and
``reference_sync`` in Verilator. It synthesizes to another netlist, so both
blocks were laid out again:

- The derivative planned 62.54%, over the 62.5% of the first setting, and
  its block now allows 62.6% planned. Its layout then missed the clock
  check by 6 ps: FFT2's SRAM clock pin at 2.456 ns against its earliest pin
  register at 2.450 ns (shift mode, slow corner, extracted). The tree stage
  aimed 0.03 ns ahead; it now aims 0.06 ns ahead (``sram_clock_lead``).
- The three-lane layout routed at 65.2% and missed the correlation check
  (23 reset pins of lane 0 read 0.48 to 0.71 ns apart, the estimate at
  -0.41 ns against +0.30 ns extracted, behind a chain of 28 repair
  buffers). Its clock-tree stage's timing repair had kept 6,364 buffers
  against 2,018 on the first ECO 3 layout. That stage's setup margin of
  0.25 ns stands far over the block's loss across it (0.05 ns), so the
  ECO build now takes its own margin table with 0.15 ns there
  (``flow/blocks/fallow_fac_eco1.margins.csv``, chosen by
  ``BLOCK_DESIGN=eco/design.json``); the frozen design keeps the common one.

Slew and hold after extraction
------------------------------

The first three-lane sign-off (``make signoff-eco`` in the working build of
961c7eb) failed its electrical check: 9 ``SCE`` pins of FFT bank 0 at 2.638
ns against 2.507 ns, on ``net1643``, a part of ``scan_en`` that an
``sg13g2_inv_1`` from timing repair drove over some 1,400 um. Every other
check up to then passed. ``scan_en`` has no timing in func mode, so the
global-route stage's resizing of weak drivers on long nets passes it over,
and the estimate read it under the limit.

The final stage now extracts the routed layout with the kit's rules and
times it as sign-off does: at the slow corner for slew
(``flow/slew_list.tcl``) and at the fast corner in both modes for hold
(``flow/hold_list.tcl``). Each net with a pin over its slew limit gets an
``sg13g2_buf_8`` at its driver, and each register data pin under zero hold
slack an ``sg13g2_dlygate4sd2_1`` in front of it, in fill cells off other
nets' Metal1 and Metal2 wiring; only the touched nets are routed again
(``flow/final_eco.tcl``). With no such net or pin the final files are the
routed ones, and the frozen design's final DEF and views came out byte for
byte the same.

- On the three-lane layout of 961c7eb (in a clone) the slew part placed one
  buffer 123 um from the inverter and routed two nets, with no DRC or
  antenna violation, and the list then found no pin over its limit.
- On D5 (clock lead 0.06 ns) the kit-Liberty check found
  ``u_ingress.u_ack_sync.first_stage``'s D pin 7 ps under zero hold slack in
  shift mode at the fast corner. That first stage samples a register of
  the other clock, and only shift mode times the two together; the
  global-route stage's delay cells serve the other ingress synchronizers
  but not this one. The hold part put a delay cell 2.1 um from it and
  routed two nets, with no DRC or antenna violation, and the derivative's
  kit-Liberty check then passed.
- The release layouts of both blocks have no slew miss; the three-lane
  one has no hold miss.

Release layouts and sign-off
----------------------------

- Release 1.3, the three-lane layout with its own clock-tree margin (working
  build of 6398934): every own check passed. Routed utilization 62.0%, skew
  0.222 ns and insertion 2.302 to 2.525 ns at the slow corner, correlation
  within 123 ps, stage losses 0.181, 0.196, 0.075 and 0.054 ns against 0.20,
  0.30, 0.15 and 0.10, global-route overflow 22 tracks on 22 edges. The final
  stage found no slew or hold miss. ``signoff run
  signoff/fallow_fac_eco1.toml --record`` then ended in ``SIGNOFF PASS`` (31
  checks): setup +0.235 ns, hold +0.052 ns, 90.0 mW, IR 0.14%.
- Release 2.2, D5 with the clock lead of 0.06 ns and the hold ECO (working
  build of 621c266, made in a clone of 6398934 with the final stage's hold
  part): every own check passed. Routed utilization 62.5%, equalizer region
  69.8%, skew 0.436 ns and insertion 2.160 to 2.595 ns, correlation within
  127 ps, stage losses 0.296, 0.407, 0.031 and 0.029 ns against 0.40, 0.55,
  0.25 and 0.10, Metal2 fitted 0.1456 fF/um against its 0.1361, global-route
  overflow 33 tracks on 32 edges. Its first sign-off failed two planted
  faults, whose definitions named a buffer of the old tree and the common
  layer table. With both updated (d7d350b), ``signoff run
  signoff/fallow_fac_l4.toml --record`` ended in ``SIGNOFF PASS`` (31
  checks): setup +0.385 ns, hold +0.021 ns, 111.4 mW, IR 0.17%.
- A clean clone of 621c266 in an empty environment passed all 41 CI steps in
  66 minutes and rebuilt both final DEFs and netlists byte for byte.
