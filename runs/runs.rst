Runs
====

One row a run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty. Before the
clock tree the clocks are ideal. Area is the die.

============================== ============ ========= ========= ========== ========== ======= ==========
run                            stage        WNS (ns)  TNS (ns)  hold (ns)  overflow   DRC     area (mm2)
============================== ============ ========= ========= ========== ========== ======= ==========
``first_placement``, 4 lanes   placement    +0.424    0         -0.661     --         --      6.88
three lanes, 2 + 1 lane rows   placement    +0.326    0         --         --         --      7.00
three lanes, one row, 5.53     global route -0.72     --        --         2,236      --      5.74
mm2 core, 160 um FFT channel
three lanes, one row, 240 um   routed       +0.207    0         +0.067     0          0       5.74
FFT channel
same layout, sign-off          extracted    +0.062    0         +0.044     --         --      5.74
sign-off's Liberty, fitted     routed       +0.435    0         +0.076     0          0       5.75
table, forecast, new margins
(ed235c9)
same layout, sign-off          extracted    +0.429    0         +0.044     --         0       5.75
a tie cell for each constant   routed       +0.471    0         +0.084     0          0       5.75
load (78f24a6)
same layout, sign-off          extracted    +0.463    0         +0.033     --         0       5.75
3:2 die, pin bands 70% deep    global route --        --        --         1,013      --      5.79
3:2 die, outline change only   global route --        --        --         17         --      5.79
3:2 die, hold chains out of    routed       +0.220    0         +0.092     52         0       5.79
the pin bands
release layout: kit Liberty,   routed       +0.347    0         +0.072     46         0       5.79
margin table, long-net
drivers, fe_aclk padding
same layout, sign-off          extracted    +0.332    0         +0.029     --         0       5.79
release 1.0 netlist, wires cut placement,   -3.472    --        --         --         --      5.79
at 330 um                      first timing
release 1.0 netlist, slew      placement,   -2.834    --        --         --         --      5.79
limit less 80%                 first timing
release 1.0 netlist, buffers   placement,   -3.054    --        --         --         --      5.79
planned anew                   first timing
release 1.0 netlist, buffer    placement,   -0.182    --        --         --         --      5.79
trees join the lane fence      first timing
every tree with its loads in   global route +0.223    0         --         24 to 52   --      5.77
one lane adopted
synthesis margin 0.40 ns       global route --        --        --         37         --      5.77
FFT channel 260 um             global route --        --        --         486        --      5.77
straps moved 32.5 um           global route +0.281    0         --         0          --      5.77
release 1.0.1: trees adopted,  routed       +0.134    0         +0.034     4          0       5.77
new margins, synchronizer
delay cells (b88b868)
same layout, sign-off          extracted    +0.062    0         +0.002     --         0       5.77
release 1.0.1 after the tree,  global route --        --        --         3          --      5.77
4 grid stacks removed
release 1.0.1 after the tree,  global route --        --        --         2          --      5.77
65 grid stacks removed
release 1.1, ECO 1 on the      routed       --        --        --         --         0       5.77
1.0.1 layout (362ea1d)
same layout, sign-off          extracted    +0.062    0         +0.002     --         0       5.77
============================== ============ ========= ========= ========== ========== ======= ==========

Records:

- ``runs/eco.rst``: ECO 1, the release 1.1 change on the routed layout.
- ``runs/synthesis.rst``: cell counts and the choice of three lanes.
- ``runs/first_placement.rst``: the first placement, and the pin bands that
  cured the SRAM pin limit misses.
- ``runs/bench.rst``: bench run time and the first mutant survivors.
- ``runs/placement.rst``: the one-row floorplan at three lanes.
- ``runs/routing.rst``: clock tree, global and detailed routing, the FFT
  channel and the shift-mode hold fix.
- ``runs/margins.rst``: the layer table fit, the router's forecast, the
  sign-off Liberty and the stage margins.
- ``runs/signoff.rst``: the whole sign-off runs.
- ``runs/equivalence.rst``: the compare points that sign-off's ``rtl`` check
  leaves to random cycles, and the synthesis settings tried on them.
- ``runs/correlation.rst``: which endpoints the correlation compares, the
  weak drivers on long nets behind its misses, and the distribution before
  and after.

The release 1.0 netlist rows are the attempts at the synthesis loss, judged
at placement's first timing with reset pins left out (``runs/margins.rst``,
section Synthesis loss at its cause). The global-route rows after them use
the adopted trees. The rule that adopted every tree left the clock-tree
stage 1.4 to 1.9 ns short before global route recovered it, and its WNS is
that of the run with the least overflow.
The moved straps cleared the overflow on one netlist but raised the
synthesis loss to 0.38 ns. The grid-stack rows removed core-grid via stacks
at the gap between the SRAM columns ahead of global route, and the overflow
moved to the next gcells (``runs/routing.rst``). The release 1.0.1 sign-off
row is the clean build of commit 3953ec3, whose layout equals that of
b88b868.

The three-lane run with two rows of lanes came out at 49.6% utilization at
placement, under the check's 52% floor, because the core had grown until the
SRAM stack and two lane rows fit one above the other (die 7.00 mm2). The
lanes then went into one row along the south edge (``runs/placement.rst``).
The three 3:2 runs are described in ``runs/routing.rst``, section Die
outline. The pin bands at 70% deep crowded the channels around the SRAM pin
edges, and the outline alone, with the bands as planned, routed with 17
tracks of overflow. Keeping the SRAM hold chains out of the bands held them
at 63 to 67% after the tree, where they had reached 76 to 80%. The hold
column is the fast corner from the routed stage onwards. The overflow is
what global route leaves for the detailed router. The first
sign-off row's DRC deck had not finished (``runs/signoff.rst``). Routed rows
give the router's own extraction, and sign-off rows the least slack over
both modes.

Four-lane derivative
--------------------

The derivative's first full pass (``runs/l4_first_pass.rst``), with the
columns above.

============================== ============ ========= ========= ========== ========== ======= ==========
run                            stage        WNS (ns)  TNS (ns)  hold (ns)  overflow   DRC     area (mm2)
============================== ============ ========= ========= ========== ========== ======= ==========
first run: U, SRAMs at the     placement    +0.382    0         --         --         --      6.53
east end (fc4a9ef's parents)
same, after the tree           clock tree   +0.132    0         +0.100     --         --      6.53
same                           global route --        --        --         37,142     --      6.53
second run: west SRAM ends,    routed       +0.187    0         +0.084     1,387      0       6.53
no repair after the tree
(fc4a9ef)
third run: channels, 280 um    routed       +0.322    0         +0.033     50         0       6.72
equalizer channel, own
synthesis margin (457863b)
same layout, sign-off          extracted    +0.276    0         +0.022     --         0       6.72
fourth run: SRAM inputs        routed       +0.325    0         +0.030     44         0       6.72
buffered (860bdea)
same layout, ``make signoff``  extracted    +0.282    0         +0.019     --         0       6.72
============================== ============ ========= ========= ========== ========== ======= ==========

The second run's sign-off failed ``electrical``, with 79 scan enables behind
one buffer that the legalizer had put 900 um away, and ``faults``. The third
run's failed ``electrical`` alone, on six SRAM inputs, and the fourth run's
passed (``runs/signoff.rst``, section Four-lane derivative).

Closure at the 62% outline (``runs/l4_closure.rst``), die 6.51 mm2; trials at
eight threads, the two commits at six:

============================== ============ ========= ========= ========== ========== ======= ==========
run                            stage        WNS (ns)  TNS (ns)  hold (ns)  overflow   DRC     area (mm2)
============================== ============ ========= ========= ========== ========== ======= ==========
B: first pass's U at 62%       placement    +0.292    0         --         138        --      6.51
D: west lanes reach, 240 um    placement    +0.324    0         --         34         --      6.51
equalizer channel and region
E: D, lane 1's SRAM mid-edge   routed       +0.338    0         +0.059     45         0       6.51
K: E, branch buffers joined    routed       +0.295    0         +0.072     16         0       6.51
M: K, error unit's cone alone  routed       +0.174    0         +0.041     18         0       6.51
356d9fa                        routed       +0.177    0         +0.064     17         0       6.51
356d9fa, clean clone           sign-off     --        --        --         --         --      6.51
5c4016a                        routed       +0.339    0         +0.035     21         0       6.51
5c4016a, clean clone           extracted    +0.326    0         +0.019     --         0       6.51
============================== ============ ========= ========= ========== ========== ======= ==========

The overflow of the placement rows is the congestion probe's, of the others
the tree stage's own global route; hold is the router's at the fast corner
but in the extracted row. The clean-clone sign-off of 356d9fa failed
``placement`` on overlapping regions and ran out of memory beside the extra
DRC rules; that of 5c4016a failed one planted fault, mended in 3e3ef09.

ECO 2, both blocks laid out anew (``runs/eco2.rst``); the derivative's trials
vary the FFT datapath channel (pin) and the equalizer channel, in um:

============================== ============ ========= ========= ========== ========== ======= ==========
run                            stage        WNS (ns)  TNS (ns)  hold (ns)  overflow   DRC     area (mm2)
============================== ============ ========= ========= ========== ========== ======= ==========
three lanes, 508 rows          routed       +0.405    0         +0.075     32         0       5.79
three lanes, sign-off          extracted    +0.385    0         +0.061     --         0       5.79
four lanes, pin 240, eq. 240   routed       +0.247    0         +0.065     64         0       6.51
four lanes, pin 240, eq. 260   routed       +0.064    0         +0.064     54         0       6.51
T1: pin 260, eq. 260           routed       +0.344    0         +0.055     11         0       6.51
T2: pin 250, eq. 250           routed       +0.281    0         +0.067     13         0       6.51
T2, extracted                  extracted    +0.261    0         --         --         --      6.51
T3: pin 250, eq. 260           placement    --        --        --         --         --      6.51
T4: pin 250, eq. 255           routed       +0.152    0         +0.075     13         0       6.51
T4, extracted                  extracted    -0.088    -0.088    --         --         --      6.51
T5: pin 250, eq. 253           routed       +0.152    0         +0.075     13         0       6.51
T6: pin 255, eq. 255           routed       +0.325    0         +0.062     20         0       6.51
T6, extracted                  extracted    +0.307    0         +0.179     --         --      6.51
release 2.1, T6's settings      routed       +0.325    0         +0.062     20         0       6.51
(35b4e27)
release 2.1, sign-off          extracted    +0.307    0         +0.039     --         0       6.51
E1: egress in the equalizer    routed       +0.361    0         +0.048     15         0       6.51
region
E2: E1, reach 200 um           global route --        --        --         19         --      6.51
E3: E2, placement margin 0.55  routed       +0.383    0         +0.073     12         0       6.51
E6: E3, SRAM clock search      routed       +0.384    0         +0.063     7          0       6.51
within 600 um (f41bcd8)
release 2.1, E6, sign-off      extracted    +0.355    0         +0.031     --         0       6.51
============================== ============ ========= ========= ========== ========== ======= ==========

The three-lane run's overflow is its global route's. Of the derivative's:
240/240 put the equalizer region at 72.2% routed, over 70%. 240/260 missed
the clock check after extraction (skew 0.616 ns, FFT0's clock pin 62 ps after
its earliest pin register) and hung FFT2's clock pin on the axil_aclk trunk,
which the equivalence check found. T1 ran before the tree stage's fix and
missed the clock check on FFT2's pin the same way. T2 left the equalizer
region at 70.4%. T3 stopped in placement, where the scan stitching found the
core reset synchronizer's first stage feeding no flop of its clock directly. T4 met
every figure above but recovery on the core reset tree, a chain of some 40
repair buffers into lane 1 (-0.088 ns extracted, with the kit's Liberty). T5
came out as T4, since 253 and 255 um take the same rows. T6 met them all,
and the derivative takes its channels. Extracted rows of the trials are the
kit-Liberty check's at the slow corner (hold there too).

The E runs moved the egress into the equalizer's region (``runs/eco2.rst``,
section The egress and the SRAM clock search). E1 routed the region at
70.9% and lost 0.437 ns to the tree, E2 lost 0.535 ns to the tree and was
stopped in detailed routing, E3 missed the clock check at lane 0's SRAM,
and E4 and E5, which tried other leads for it, changed nothing and were
stopped. E6 passed every own check and is release 2.1's layout.

ECO 3, both blocks laid out anew (``runs/eco3.rst``); the derivative's
trials vary its equalizer region (density planned, reach in um) and, in D4,
its Metal2 capacitance estimate:

============================== ============ ========= ========= ========== ========== ======= ==========
run                            stage        WNS (ns)  TNS (ns)  hold (ns)  overflow   DRC     area (mm2)
============================== ============ ========= ========= ========== ========== ======= ==========
three lanes, ECO 3 (43db779)   routed       +0.218    0         +0.033     52         0       5.79
four lanes, all parts turned   floorplan    --        --        --         --         --      --
at once
D1: 62%, reach 200 (43db779)   routed       +0.334    0         +0.071     14         0       6.51
D2: 62%, reach 260 (9ac4161)   routed       +0.284    0         +0.075     15         0       6.51
D3: 60%, reach 340             placement    --        --        --         --         --      6.51
D3 with the synchronizer nets  routed       +0.342    0         +0.042     48         0       6.51
held (961c7eb)
D4: 61%, reach 300, Metal2     routed       +0.299    0         +0.064     20         0       6.51
0.1361 fF/um
D5: D4 with the part write as  routed       +0.276    0         +0.058     32         0       6.51
a case
D5, clock lead 0.06 ns         routed       +0.424    0         +0.043     33         0       6.51
(6398934)
three lanes, part write as a   routed       -0.307    -0.634    +0.092     --         0       5.79
case, common margins
three lanes, clock-tree        routed       +0.319    0         +0.083     22         0       5.79
margin 0.15 ns (6398934)
release 1.3, sign-off          extracted    +0.235    0         +0.052     --         0       5.79
D5 with the final stage's      routed       +0.424    0         +0.043     33         0       6.51
hold ECO (621c266)
release 2.2, sign-off          extracted    +0.385    0         +0.021     --         0       6.51
ECO 4, three lanes (E1,        routed       +0.203    0         +0.081     21         0       5.79
03980d1)
same layout, first sign-off    extracted    +0.187    0         +0.064     --         0       5.79
(antenna miss)
E1 with one antenna diode,     extracted    +0.187    0         +0.064     --         0       5.79
release 1.4 sign-off
ECO 4, four lanes, reach 300   placement    -0.498    -6.313    --         --         --      6.51
um (L0)
reach 440 um (L0b)             placement    -5.608    -24.126   --         --         --      6.51
region on its rows, 2,389 um   routed       +0.470    0         +0.068     32         0       6.51
(L1)
synthesis margin 0.50 ns (L2,  routed       +0.426    0         +0.041     8          0       6.51
0844a26)
release 2.3, first sign-off    extracted    +0.397    0         +0.023     --         0       6.51
(one fault's clean run)
release 2.3, sign-off          extracted    +0.397    0         +0.023     --         0       6.51
============================== ============ ========= ========= ========== ========== ======= ==========

The first four-lane try planned 62.60% under the die bound and stopped in
the floorplan; the turn unit then went serial. D1 routed the equalizer
region at 70.7% (held at 1,889 um by the reach), D2 at 70.0%, both over the
check's 70%, and D2's Metal2 capacitance fitted 0.1387 fF/um, more than 10%
over the table's 0.1201. D3 stopped in placement: timing-driven placement
buffered the net from the core reset synchronizer's first stage to its
second, 430 um apart, and the scan stitching refused the pair; placement
now holds those nets. D3 then routed the region at 69.3%, but lost 0.490 ns
from synthesis to placement against its 0.40 ns margin (the 95th of the 500
worst endpoints, most of them in the FFT datapath beside the wider region),
and Metal2 fitted 0.1335. D4 takes the middle width and the derivative's own
layer table, the mean of D2's and D3's Metal2 fits, and passed every own
check. The part write then became a case (the mutant check's reading, in
``runs/eco3.rst``), which synthesizes anew: D5 first missed the clock check
by 6 ps at FFT2's SRAM clock pin and, with the tree's lead at 0.06 ns, its
kit-Liberty check by 7 ps of shift-mode hold at the fast corner, which the
final stage's ECO now mends. The three-lane layout with the case routed at
65.2% and missed the correlation check; with its own clock-tree margin it
passed every own check.

ECO 4 synthesized the three-lane block 1.16% and the derivative 0.71% larger
(``runs/eco4.rst``), and both dies stood at their bounds. E1 passed every own
check; its first sign-off failed its antenna check on one SRAM address pin,
which the final stage now mends with a diode, and a planted fault that named
a buffer of the old tree. On the derivative the equalizer region, capped by
its reach, placed at 72.4% (L0) and 70.1% (L0b, where the scan stitching also
opened a chain with ``fe_aclk`` and missed by 5.6 ns); sized on its rows less
its holes it placed at 65.6% (L1), but synthesis lost 0.487 ns to placement
against its 0.40 ns margin. With the margin at 0.50 ns (L2) synthesis lost
0.298 ns and every own check passed.
