ECO 4: reference identification, and the new layouts
=====================================================

ECO 4 mends the sign and frame rule that ECO 3 gave the equalizer. Like ECO
3 it changes the equalizer alone, and its new flip-flops need the scan chains
and clock tree of a new layout, so both blocks are laid out anew from the
patched copy (ECO 1 to ECO 4): the three-lane one as release 1.4
(``fallow_fac_eco1``) and the derivative as release 2.3 (``fallow_fac_l4``).

The defect
----------

Every primary reference carries the system control data sequence of its
block, but the sequence holds the reference subcarrier identification,
``r mod 4`` for the reference at carrier ``+-(280 + 19 r)`` (NRSC-5, FM Layer
1). After the differential coding the references of one symbol differ in
sign in block positions 10 to 12: in position 10 those with identification 2
and 3 are sent against the rest, in positions 11 and 12 those with 1 and 2.
ECO 3 took the references of a symbol as carrying one value: it gave all 30
the sign of their sum (``reference_negate = symbol_negative ^ frame_flip``)
and looked for the sync in those symbol signs alone. In positions 10 to 12
the sign was therefore wrong for 14 of the 30 references, which entered
their estimates as ``-H``; the interpolation between a right and a negated
reference passes through zero, and smoothing carried the estimates around a
reference decided wrong twice or three times running past zero. A channel
that weights the references unevenly sets which side wins in position 10,
and where identifications 2 and 3 win, positions 8 to 14 spell the sync
negated: the rule took it for the block's sync, turned every estimate, and
32 symbols later found the same pattern in the turned frame, so the wrong
frame stood.

The mend (``eco4/rtl.patch``, ``eco4/model.patch``; Fallow-FAC design plan,
sections Equalizer and soft symbols and ECO 4):

- one sign sum for each identification (four of 38 bits, filled by one
  adder from the deciding reference's held segment), and each reference
  takes the sign of its identification's sum in the update pass;
- twelve held signs for each identification; the frame is found when the
  last thirteen signs of every identification read its own signs of block
  positions 0 to 12, as sent or negated, and those read negated are
  turned. Over 16 block counts, four service modes, 32 first positions and
  four starting frames the frame is found at position 12 alone (the model's
  ``test_equalizer_frame_only_where_sent``). A script in a scratch folder,
  not kept, ran all 16 block counts, 64 service modes, 32 first positions
  and 16 starting frames (524,288 starts) once through the model's frame
  search: no frame was found elsewhere, and no identification was left
  turned after 64 symbols.

Bench
-----

``eco4/gen_identification_cases.py`` writes one run for each case of the
defect and checks the model first (``make eco-cases``). Share of soft symbol
parts whose sign differs from the QPSK sent, block position by position, from
the patched model and from release 1.3's model on the same signals (the
generators run beside a copy of ECO 3's model in a scratch folder, working
build of 057ee5a's content):

=================================== ========== ================ ==============================
run                                 positions  patched model    release 1.3's model
=================================== ========== ================ ==============================
reference_identification            5 to 15    0.00% from 6     18.7% in 13, 0.00% elsewhere
                                                                from 6
reference_identification_unsmoothed 5 to 15    0.00% from 6     46.9, 54.6, 54.1% in 11 to 13,
                                                                100% in 14 and 15
reference_echo                      8 to 17    0.00% from 9     at most 8.1% in 9 to 14, 100%
                                                                from 15
reference_sync (ECO 3's run, now    0 to 14    100% in 1 to 12, 100% in 1 to 6, 19.0% in 13
positions 0 to 14)                             0.00% in 13, 14
=================================== ========== ================ ==============================

The first symbol of each run (about 50% wrong) meets zero estimates. In the
patched model the soft symbols of the three new runs equal, beat for beat,
those of the model told every reference's sign as sent, and no frame is
found. In ``reference_sync`` the patched model's symbols 1 to 12 are all
wrong, as they must be: the first symbol, position 0, is sent as ``-(1 +
j)`` and taken as +1, and the frame is found at position 12, whose own soft
symbols still use the estimates from before it. ECO 3's four
other runs keep their results (``reference_interference`` 9.56, 8.43, 8.47
and 8.43% on its four signals, each equal to the model told the signs).

On the patched copy the seven reference runs pass bit for bit against the
model (``make eco-bench``, 571 s). ``make eco-bench-release-1.3`` runs the
patched bench, model and cases on release 1.3's RTL (ECO 1 to ECO 3), where
all three new runs fail: the identification runs at beat 3,060 (symbol 6,
position 11), the echo run at beat 1,512 (symbol 3, position 11), and
``reference_sync`` at beat 3,528 (symbol 7). The
patched model's own tests pass (``make eco-model``); on release 1.3's model
all five equalizer tests that ECO 4 adds or changes fail, three by their
assertions and two for want of its identification constants.
The generator's checks were seen to fail on a copy of the patched model with
identification 2's sign of symbol 3 planted wrong: all three runs fail their
beat-for-beat comparison with the known signs, and the unsmoothed run is
25.30% wrong at worst (that copy, in a scratch folder, is not kept). The
planted fault ``reference_rule_left_out`` of the three-lane sign-off now
leaves out ECO 4's equalizer change and expects
``reference_identification`` to fail.

Size
----

Synthesis of the patched copy, against the same synthesis of release 1.3's
copy (a clone of 422dd84, ``make eco-synth`` and ``make l4-synth``):

================ ======================== ======================== ==========================
block            release 1.3 and 2.2      release 1.4 and 2.3      of which the equalizer
================ ======================== ======================== ==========================
three lanes      116,270 cells,           118,276 cells,           13,151 to 14,329 cells,
                 18,051 flops,            18,206 flops,            174,979 to 192,457 um2
                 1,822,434 um2            1,857,450 um2
four lanes       137,718 cells,           138,792 cells,           13,681 to 14,507 cells,
                 21,467 flops,            21,622 flops,            179,701 to 193,734 um2
                 2,166,259 um2            2,187,592 um2
================ ======================== ======================== ==========================

The equalizer gains 155 flip-flops (four 38-bit sums and 48 held signs for
one 40-bit sum and six), the adder and the thirteen-sign comparisons. The
other units' RTL is unchanged, but on the three-lane block they came out
17,538 um2 larger as well (the canceller 10,535 um2, the FFT 4,645 um2):
synthesis sizes every unit against its estimate of the layout, which the
design's size enters. Both dies already stood at their bounds, so the
floorplans plan 62.58% (three lanes, 508 rows) and 62.95% (four lanes, 539
rows), over both blocks' limits (62.3% and 62.6%), and stopped. The
three-lane ECO build now has settings of its own
(``flow/blocks/fallow_fac_eco1.tcl``: 62.7% planned, 63.2% routed), and the
derivative's allow 63.0% and 63.5%; both blocks miss the 62% target. At
the derivative's synthesis margin of 0.50 ns (L2 below, the release) it
synthesized 138,483 cells and 2,178,979 um2 (the equalizer 14,494 cells,
192,488 um2; the other units 67 um2 smaller than on release 2.2), and
planned 62.80%.

Layouts
-------

Each layout was judged by its own checks before any sign-off (``runs/runs.rst``).

Three lanes (E1, four threads): every own check passed on the first
layout. Planned 62.58%, placed 61.4% with +0.374 ns, routed at 62.6%;
setup +0.203 ns and hold +0.081 ns at the routed stage, global-route
overflow 21 tracks on 17 edges after the stage's repair (30 before it),
skew 0.273 ns and insertion 2.182 to 2.455 ns at the slow corner,
correlation within 163 ps, stage losses 0.176, 0.198, 0.076 and 0.042 ns
against 0.20, 0.30, 0.15 and 0.10. The final stage found no slew or hold
miss.

Four lanes:

- L0 (reach 300 um): the equalizer region, held at 1,989 x 199 um by the
  reach and planned at 65.1% by the old count, placed at 72.4% against the
  check's 70%.
- L0b (reach 440 um): 2,112 um wide, placed at 70.1%; placement ended at
  -5.608 ns, on ``scan_in[13]`` into ``u_ingress.storage[5][71]``: a column
  of the scan stitching held more ``fe_aclk`` flops than ``core_clk`` ones,
  so ``fe_aclk`` set the chain's order and opened it. The stitching now
  keeps the port domain's order wherever a chain holds it.
- The region's rows: the west column's lanes cut the region down to 85 um
  of its 199 um west of x 1,535 um, which the width formula did not count,
  so release 2.2's region ("61%") planned 70.1% of its real rows. The
  floorplan now widens the region until its rows less every hole hold its
  cells at 67% or it reaches 700 um past the FFT's west halo.
- L1 (2,389 x 199 um, 348,612 um2 of rows, 67.9% planned): region 65.6%
  placed, placement -0.319 ns, clock tree -0.452 ns, global route +0.264
  ns, routed +0.470 ns and hold +0.068 ns, utilization 63.2%. Every own
  check passed but ``stage-losses``: synthesis lost 0.487 ns to placement
  against its 0.40 ns margin, at the FFT's multiplier-to-bank paths (the
  multiplier of antenna 1 stood at x 1,236 um, west of the stack, 1.7 mm from
  bank 1's pin band). Its region routed at 67.9%.
- L2, the same floorplan with the synthesis margin at 0.50 ns, the loss
  rounded up to 0.05 ns as the margin table's rule asks
  (``flow/blocks/fallow_fac_l4.margins.csv``): synthesis came to 138,483 cells
  (3,431,652 um2 with the SRAMs, against L1's 3,440,265) with 0.08 ns to
  spare by its estimate, planned 62.8%, placement +0.493 ns, and synthesis
  lost 0.298 ns to placement.

Antennas after routing
----------------------

The first release 1.4 sign-off (working build of 03980d1, E1) failed its
antenna check on one pin: ``net50897`` into
``u_canceller.lanes[2].lane.coefficients.u_macro/A_ADDR[3]``, cumulative
ratio 211.34 on Metal4 against 200. The router's own check, in the
global-route stage and after detailed routing, had found none. The final
stage now also reads the routed DEF into OpenROAD and runs its antenna
check as sign-off does (``flow/antenna_list.tcl``), and each pin that breaks
a rule gets an ``sg13g2_antennanp`` diode on its net in a fill site as near
the pin as the wiring leaves free, in the fence of that site
(``flow/final_eco.tcl``). On E1 (in a clone) the diode stood 49.9 um from
the pin in ``lane2_pins``; the net was routed again with no DRC violation,
and OpenROAD then found no antenna violation on the final DEF. A first try
that kept the diode in the fence nearest the pin put it 431 um away in
``lane2``, across the pin band, and failed the placement check.

Release layouts and sign-off
----------------------------

- Release 1.4, E1 with its antenna diode (working build of d35c927): every
  own check passed. Routed utilization 62.6%, skew 0.273 ns and insertion
  2.182 to 2.455 ns at the slow corner, correlation within 163 ps. ``signoff
  run signoff/fallow_fac_eco1.toml --record`` ended in ``SIGNOFF PASS`` (31
  checks, 72 minutes beside CI): setup +0.187 ns, hold +0.064 ns, 92.3 mW,
  IR 0.13%. Its first sign-off, on E1 before the diode (03980d1), had failed
  the antenna check and the planted fault ``clock_driver_weakened``, whose
  build named ``clkbuf_2_0_0_fe_aclk``; the fault now names
  ``clkbuf_3_0_0_fe_aclk``, and was caught when run by hand (``fe_aclk``
  latency up to 3.524 ns against 3.0 ns).
- Release 2.3, L2 (made in a clone of 0844a26's flow and copied into the
  working build): every own check passed. Routed utilization 63.0%,
  equalizer region 68.0%, skew 0.430 ns and insertion 2.186 to 2.616 ns,
  correlation within 238 ps, stage losses 0.298, 0.520, 0.043 and 0.041 ns
  against 0.50, 0.55, 0.25 and 0.10, global-route overflow 8 tracks on 8
  edges, no antenna, slew or hold miss in the final stage. Its planted
  fault ``clock_driver_weakened`` now names ``clkbuf_1_0_0_fe_aclk`` and was
  caught when run by hand (latency up to 3.774 ns). Its first ``signoff run signoff/fallow_fac_l4.toml --record`` (working
  build of d33e4ee, 67 minutes) passed 30 checks and failed ``faults`` 15 of
  16: the clean run of ``front_end_clock_late`` (no fault planted) failed,
  since ``checks/clocks_func.log`` held the by-hand clock-driver fault test's
  report, made after the own checks, with ``fe_aclk`` as a miss. Setup
  +0.397 ns, hold +0.023 ns, 114.2 mW, IR 0.14%. The report was made again
  and the second whole run ended in ``SIGNOFF PASS`` (31 checks, 72 minutes,
  the same figures).
- CI: a clean clone of de11c6f with an empty environment passed all 43 steps in 90 minutes, beside both sign-offs, and rebuilt both final DEFs and netlists byte for byte those signed off.
