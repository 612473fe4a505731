Four-lane derivative, closure at the 62% outline
================================================

The first pass ended on a 6.72 mm2 die at 59.7% routed utilization, with 44
tracks of global-route overflow at lane 1's SRAM and the clock pins of FFT0
and FFT2 after their pin registers. This pass closed the derivative at the
outline that the 62% rule gives, at commit 5c4016a. Arrangements were judged
by trial runs of the flow's own stage scripts at eight threads, from the
first pass's netlist, with the settings changed as listed. The last two rows
are what ``make l4-views`` builds at six threads from those commits. The
first clean-clone sign-off of 356d9fa failed, and 5c4016a mends it (below).

Where the area came from
------------------------

``make l4-density-map`` on the first pass's routed database (kept from
860bdea) and on release 1.0.1's:

=============================== ============== ============== ==============
area                            first pass     release 1.0.1  5c4016a
=============================== ============== ============== ==============
lane regions                    66.8 to 67.4%  57.1 to 57.6%  64.0 to 65.0%
front end, unfenced             45.0%          61.2%          53.3%
stack channels, unfenced        54.0%          54.0%          58.5%
error region                    --             --             58.9%
equalizer region                --             --             65.7%
=============================== ============== ============== ==============

The first pass's front end held 0.79 mm2 of free rows against the 0.21 mm2
that the new core gives up. The lanes were already the densest part of the
die, so the room had to come from the front end.

Arrangements
------------

At the outline of the 62% rule (539 rows, die 3,124.32 x 2,082.78 um),
placement WNS, the congestion probe's overflow, and for the later trials the
tree stage's own global route and the router's timing:

======================================== ========= ======== ======== ======== =========
trial                                    place     overflow overflow routed   skew slow
                                         WNS (ns)  placed   global   setup    (router)
======================================== ========= ======== ======== ======== =========
B: first pass's U, lanes at 74.5%        +0.292    138      --       --       --
A: west lanes reach 120 um               +0.294    20       --       --       --
C: 240 um equalizer channel and region   +0.330    27       --       --       --
D: A and C                               +0.324    34       --       --       --
E: D, C1 in the middle of its edge       +0.482    4        45       +0.338   0.321
F: E, C1 on its region's north edge      +0.350    22       59       --       --
G: E, C1 at the east end                 +0.333    36       170      --       --
H: E, C1 lifted 100 um                   +0.346    4        56       --       --
I: E, branch buffers moved in            +0.374    10       27       +0.129   --
K: E, branch buffers in their region     -0.319    9        16       +0.295   --
L: K, error region 450 um tall           +0.327    26       59       +0.119   --
M: K, error unit alone in its region     +0.316    6        18       +0.174   0.387
O: M, SRAMs' own clock buffers           +0.316    6        24       +0.240   0.477
P: O, C1 on its region's north edge      --        --       7        +0.369   0.572
356d9fa: M with the tree stage below     +0.316    3        17       +0.177   0.430
5c4016a: 356d9fa mended                  +0.404    6        21       +0.339   0.400
======================================== ========= ======== ======== ======== =========

- A and C take the room from the front end, B from the lanes. B overflowed
  where the dense lanes meet. A put ``fft3_pins`` at 70.2%, over the region
  limit. D combined the two and balanced the densities best.
- E to H moved C1, lane 1's SRAM. Overflow followed its west end in every
  position, and on its region's north edge (F, P) moved to lane 0's top,
  where lane 1's traffic to the front end then passed. P also read 0.625 ns
  of skew at the slow corner on extraction, over the 0.6 ns bound.
- I moved every buffer whose branch ends in one region into it, unless logic
  outside drove it, and the lanes' own multiply paths lost 0.2 ns. K joined only those already inside.
- With the sequencer in the error region (K), its 16-bit offsets and 64-bit
  slot samples to the derotator overflowed the region's west edge; a taller
  region (L) was worse. M fences the error unit's cone alone.
- On a rebuild with the placement margin at 0.35 ns (below), the tree came out
  0.25 ns later on average with 0.601 ns of spread, its latest sinks behind
  the egress's clock gate, 1,026 um from its registers. Each clock gate now
  moves to its registers before the tree (0.470 ns on the same placement).

Global-route overflow
---------------------

Cause. On E, 29 of the 45 tracks lay at C1's west end. The nets there were
branches of the core reset's tree (the synchronizer's bypass mux drives
three branches of 1,549, 999 and 685 buffers) and lane 2's nets, whose
buffers joined no region, so the legalizer had pushed them into the channel
corner beside C1 (``rebuffer13252`` at (1,831.7, 495.2) um drove lane 2's
``filter_im[3]``).

Fix. A buffer whose whole branch ends in one region joins it where it stands
there or where its driver does (``adopt_subtrees``, 2,387 buffers at
placement, 62 moved in), and an SRAM output's repair buffer stands at the pin.

======================= ============== ================ =====================
layout                  tracks         edges            at C1's west end
======================= ============== ================ =====================
first pass (860bdea)    44             41               40
E                       45             40               29
356d9fa                 17             15               4
5c4016a                 21             20               3
======================= ============== ================ =====================

On 5c4016a the 21 tracks lie on single edges of 1 or 2 tracks: 3 at C1's
west end, 7 in the FFT datapath channel, 3 at lane 0's top and the rest
scattered (``make l4-groute``, ``6_groute.congestion.rpt``). The router
leaves no DRC violation. The row ``l4_global_route_overflow`` stays in
``tb/pending`` with that figure.

SRAM clock order
----------------

Cause. The tree builder gives the SRAMs a branch of their own and pads it to
the registers' mean arrival. On the first pass FFT0's and FFT2's clock pins
came after their earliest pin registers at every corner:

::

    MISS u_fft.bank\[0\].u_sram.u_macro func fast_1p32V_m40C: clock pin 1.084 ns, 141 pin registers 1.074 ns earliest, 1.082 ns mean
    MISS u_fft.bank\[2\].u_sram.u_macro func fast_1p32V_m40C: clock pin 1.086 ns, 140 pin registers 1.070 ns earliest, 1.078 ns mean
    check_clocks: FAIL, 6 misses

Fix. The tree stage holds each clock pin 0.03 to 0.30 ns ahead of the
earliest register on its pins at both corners, after the tree and again after
the repairs (plan, section Four-lane derivative, Clock, power and scan). On
5c4016a nine SRAMs needed more than the tree gave and went a level up with
one or two sizes more, lane 1 then to a nearby net. On 356d9fa, whose tree
came out 0.18 ns earlier on average, three did, two of them to a nearby net, since a
whole level up would have been 0.2 ns or more early at the slow corner. The check
(``make l4-check-clocks``) passes on the routed layout in both modes at every
corner, and a planted late SRAM clock fails it (``sram_clock_late``).

``make l4-sram-paths`` on sign-off's extraction, worst over the eleven SRAMs,
first pass (860bdea, extracted again) against 5c4016a, both modes:

===== ====== ====== ================== ==================
mode  corner check  read (from A_CLK)  write (into pins)
===== ====== ====== ================== ==================
func  slow   setup  +0.277 / +0.322    +1.416 / +1.463
func  slow   hold   +4.635 / +4.547    +0.184 / +0.200
func  fast   setup  +4.877 / +4.926    +5.178 / +5.167
func  fast   hold   +1.620 / +1.578    +0.019 / +0.019
shift slow   setup  +42.434 / +42.479  +43.573 / +43.620
shift slow   hold   +4.635 / +4.547    +0.184 / +0.200
shift fast   setup  +47.034 / +47.083  +47.335 / +47.324
shift fast   hold   +1.620 / +1.578    +0.019 / +0.019
===== ====== ====== ================== ==================

The worst read rose from +0.277 ns (FFT2) to +0.322 ns (FFT1), and FFT2's
own to +0.477 ns. The least hold into an SRAM at the fast corner stays at
+0.019 ns, now on EQ1's ``A_DIN[58]`` where it was lane 2's ``A_MEN``, whose
inputs now hold +0.061 ns. On 356d9fa the worst read had fallen to +0.137 ns
with FFT2's clock pin only 0.014 ns ahead of its earliest pin register on
extraction, which the mended tree of 5c4016a no longer shows.

Error unit hops (D9)
--------------------

On sign-off's extraction at the slow corner (``make l4-sram-paths``), first
pass against 5c4016a: lane 3's partial sums into ``held_*`` and
``rounded_*`` +1.419 / +1.177 ns, and ``e_*`` into the FFT banks'
``write_word`` +1.811 / +1.732 ns. With the region on top of lane 0 (356d9fa)
the second hop kept +1.168 ns at sign-off's extraction but left placement at
-0.611 ns. Neither hop has a register of its own, so both ride on one cycle
with wire.

Other checks that the changes met
---------------------------------

- Placement lost 0.335 ns at the 95th percentile against its 0.30 ns margin
  (``make l4-stage-losses``). The margin is now 0.35 ns, and the loss on
  5c4016a 0.234 ns (synthesis 0.195 ns against 0.40 ns).
- Lane 2's read outputs were over their 0.06 pF limit (0.10 to 0.12 pF), each
  with its repair buffer at the SRAM's corner, up to 905 um from the pin. The
  buffer now goes to the pin, and ``7_route.electrical.rpt`` is empty.
- The clock check traced pin registers four nets deep and missed a register
  behind five cells on lane 2's ``A_DIN[39]``. It now follows eight.
- The first clean-clone run of ``make l4-signoff-block``, on 356d9fa, failed
  sign-off's ``placement`` check: ``check_placement: region placement (221):
  buf47783, fanout31978 and 219 more``. The equalizer region reached west to
  x = 1,418 um and lane 0's region east to 1,517 um, so they overlapped by
  99 x 91 um, and equalizer cells stood inside lane 0's fence. The equalizer
  region now leaves out each lane region with half a channel, and the
  floorplan check fails on overlapping regions (it does on 356d9fa's
  placement: ``MISS regions apart: equalizer and lane0``). The same run found
  the derivative's bench cases missing in a clean build, since
  ``make l4-signoff-block`` did not make them, and its sign-off was killed for
  memory while the extra DRC rules ran beside it with six parts (16 GB for
  sign-off, 21.5 GB for the parts). ``make l4-signoff-block`` now makes the
  cases first, and the extra rules run apart from sign-off.

Sign-off
--------

On a clean clone of 5c4016a, ``make l4-signoff-block`` built the layout from
an empty folder (its final DEF equal to the working build's by SHA-256),
passed every own check (``check_clocks: PASS`` in both modes,
``stage_losses: PASS``, ``check_correlation: PASS``, ``SCAN PASS 16
chains``, the equivalence checker's ``EQUIVALENT``), and ran the whole
sign-off with ``--record``, 43 minutes for all of it::

    PASS  placement    3 of 3 items passed, 61 s
    PASS  electrical   19 of 19 items passed, 490 s
    PASS  slack        42 of 42 items passed, 500 s
    PASS  power        5 of 5 items passed, 1366 s
    PASS  ir           2 of 2 items passed, 1552 s
    PASS  drc          3 of 3 items passed, 1579 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  faults       14 of 15 items passed, 211 s
            fail sram_clock_late: the command exited with 0 and did not print 'MISS u_fft.bank\\[2\\].u_sram.u_macro func slow_1p08V_125C: clock pin'
    SIGNOFF FAIL fallow_fac_l4 (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, levels, record

The planted fault swapped FFT2's clock buffer for a drive-1 buffer, which on
this layout drives only the SRAM's pin and left it 0.15 ns ahead. 3e3ef09
swaps it for a delay cell instead (the pin then arrives 0.34 ns after its
earliest register), and takes the run's figures into ``runs/signoff.csv``:
die 6,507,271 um2, setup +0.326 ns, hold +0.019 ns, 111.9 mW. In a clone of
3e3ef09 beside the project, on the same build, ``signoff run
signoff/fallow_fac_l4.toml --only faults`` passed 15 of 15 in 211 s. The
``--release`` run at 3e3ef09 ended in ``SIGNOFF PASS`` with 32 checks, on a
second try after the first one's copies for ``faults`` ran out of disk
(``runs/signoff.rst``, section Release 2.0). The worst
paths are in ``runs/l4_worst_paths.rst``.

The kit's extra DRC rules ran by ``make l4-extra-drc`` on the GDS of
5c4016a: 272 rules, 0 markers (``runs/signoff.rst``, section Release 2.0).

What failed or went unchecked
-----------------------------

- The global route of 5c4016a still overflows by 21 tracks, at places other
  than the first pass's hot spot.
- The least hold into an SRAM did not rise: +0.019 ns at the fast corner, on
  EQ1 where it was on lane 2.
- The trials' layouts were judged at eight threads and the flow runs at six;
  the chosen one came out the same at both. Trials A to D, F to H and J and L
  were not routed.
- The reach of 120 um rests on an estimate of the densities, and the routed
  front end is at 53.4%, not the 61% that the estimate gave.
