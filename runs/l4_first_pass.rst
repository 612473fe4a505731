Four-lane derivative, first full pass
=====================================

``fallow_fac_l4`` went through the flow four times in this pass. The first
run showed three faults at their causes, placement trials chose the lane
arrangement, the third run went through a whole sign-off, and the fourth
mended the one check that it failed. Every run is ``make l4-views`` at the
commit named, at eight or six threads (six from the third run on, where the
layout repeats exactly).

Synthesis
---------

``make l4-synth`` gave 134,276 standard cells and 11 SRAMs, 21,247 flops,
and a cell area of 2,126,184 um2 before scan (``unit_counts.md``). With the
derivative's own synthesis margin of 0.40 ns (below) the count is 135,374,
and the scan netlist holds 2,442,627 um2 of cells.

First run (fc4a9ef's parents)
-----------------------------

The outline of the plan at 62% gave a core of 3,089.76 x 2,041.20 um and a
die of 3,130.08 x 2,086.56 um (6.53 mm2). The lanes stood as a U with every
SRAM at the east end of its region.

- Placement's first timing missed by 4.58 ns on ``scan_in[2]`` into
  ``u_ingress.storage[5][54]``. The stitcher had put the front-end block of
  one chain at its start, so the link from the scan input, which is timed on
  ``core_clk``, became a crossing into ``fe_aclk``. A block of another clock
  now never opens or closes a chain (``flow/scan_stitch.tcl``). Placement
  then met with +0.382 ns and no negative slack. The three-lane chains are
  unchanged.
- The clock tree met its bounds as built (2.278 to 2.472 ns, 0.194 ns of
  spread at the slow corner), but the electrical repair after it buffered
  14,270 nets against crosstalk (29,451 buffers, 14% of the area). Setup fell
  to -11.37 ns, setup repair took 37,396 buffers out again, and the
  legalizer moved clock gates by up to 904 um. The stage ended at 2.321 to
  3.828 ns, 1.507 ns of spread, and global route overflowed by 37,142 tracks.
  The derivative's tree stage now leaves that repair out
  (``cts_repair_design``). A trial without it ended at 0.194 ns of spread and
  5,001 tracks of overflow at the same placement.

Lane arrangement
----------------

Each trial is ``make l4-place`` and ``make l4-congestion-probe`` (global
route of the placed layout with the flow's layer adjustments), from the same
netlist and outline:

=============================================== ========== =========
arrangement                                     overflow   WNS (ns)
=============================================== ========== =========
every lane SRAM at the east end                 4,270      +0.382
upper SRAMs at the top of their rows, pins      67,395     +0.298
south
lane 1 at the west end                          2,722      +0.357
lanes 0 and 1 at the west end                   933        +0.308
lanes 0, 1 and 2 at the west end                696        +0.249
lanes 0, 1 and 3 at the west end                611        +0.294
lanes 0 and 1 at the west end, no west column,  9,510      +0.323
error strip kept (die 6.72 mm2)
lanes 0, 1 and 3 at the west end, 40 um         124        +0.366
channels between facing lanes
=============================================== ========== =========

The overflow followed the openings between the rows. With lane 1's SRAM at
the east end, the turn from lane 1 to lane 2 had only its halo. Turning the
upper SRAMs to face south walled off the stack. The last row added channels:
the lower row is surrounded by fences, and buffers of no group on its nets
were legalized up to 900 um away, into the equalizer channel. The sign-off of
the run that followed found one of them, a ``buf_1`` at y = 1,047 um driving
the scan enables of nine lane 2 flops at y = 90 to 160 um with a 2.99 ns edge.

Second run (fc4a9ef)
--------------------

Lanes 0, 1 and 3 at the west end, no channels, no repair after the tree,
margins and layer table of ``fallow_fac``:

==================== ============================================
stage                result
==================== ============================================
placement            WNS +0.294 ns
clock tree           setup +0.202 ns, hold +0.200 / +0.100 ns,
                     insertion 2.254 to 2.481 ns (0.227 ns)
global route         1,387 tracks of overflow, setup +0.165 ns
detailed route       0 DRC, 0 antenna, setup +0.187 ns,
                     hold +0.170 / +0.084 ns
==================== ============================================

Its own checks all passed but two. ``stage-losses`` found synthesis losing
0.394 ns against its 0.20 ns margin, on equalizer paths whose logic the
126 um equalizer channel spread over 1,400 um. ``fit-layer-rc`` found
Metal4's capacitance at 0.1702 fF/um against the table's 0.1493. The whole
sign-off (``signoff run signoff/fallow_fac_l4.toml``) ended in ``SIGNOFF
FAIL`` with 29 checks passed::

    FAIL  electrical   17 of 19 items passed, 532 s
            fail slew/func/slow_1p08V_125C: 79 pins over; worst
            u_canceller.lanes[2].lane.update_re[18]$_DFF_PN0_/SCE 2.993 ns (at most 2.507)
    ERROR faults       12 of 14 items passed, 232 s
            error clock_driver_weakened: ... clkbuf_2_0_0_fe_aclk is no clock
            inverter or buffer in build/l4/flow/final.def
            error layer_capacitance_off: the command fails without the fault:
            Metal4 capacitance 0.1493 against 0.1702 fF/um

Third run (457863b)
-------------------

Channels of 40 um between facing lane regions, the equalizer channel of
280 um that ``fallow_fac`` has with its error strip, lanes planned at 65%, and
the derivative's own synthesis margin of 0.40 ns
(``flow/blocks/fallow_fac_l4.margins.csv``). The equalizer channel made the
core grow until both lane rows fit: 3,134.88 x 2,071.44 um, die
3,175.20 x 2,116.80 um (6.72 mm2, ratio 1.5000), 59.9% planned. With the
equalizer's logic back beside its SRAMs, Metal4 fits the common table again
(0.1467 against 0.1493 fF/um), so the derivative keeps only its own margin
row. A trial at the plan's 62% lane density grew the die to 6.89 mm2 at
58.2% and left 126 tracks of overflow.

==================== ============================================
stage                result
==================== ============================================
placement            WNS +0.477 ns, lanes 65.1 to 65.4%, 16 chains
                     of 1,327 to 1,328 flops, 14 lockup latches
clock tree           setup -0.120 ns (repaired at global route),
                     hold +0.069 / +0.008 ns, insertion 2.227 to
                     2.479 ns (0.253 ns), fast 1.023 to 1.209 ns
global route         50 tracks of overflow (46 on 39 edges in the
                     report, 40 of them at x = 1,600 to 1,800 um,
                     y = 400 to 600 um), setup +0.266 ns
detailed route       0 DRC, 0 antenna, 0 unrouted nets, setup
                     +0.322 ns, hold +0.157 / +0.033 ns
stage losses         synthesis 0.365, placement 0.182, tree 0.071,
                     global route 0.015 ns (95th percentile)
routed utilization   59.7%, lanes 66.8 to 67.3%
==================== ============================================

The remaining overflow sits where the channels between the lanes cross, at
the west end of lane 1's SRAM. The detailed router cleared it.

Fourth run (860bdea)
--------------------

The third run's sign-off failed ``electrical`` alone: six inputs of lane 2's
SRAM had up to 0.615 ns of slew against the macro's 0.595 ns
(``runs/signoff.rst``). Their hold cells stood at the top of the lane
region, 375 um from the pins, since the region is dense beside its SRAM.
The estimate read that net at 0.499 ns, so no repair saw it. The
derivative's settings now hold SRAM inputs under 0.45 ns of estimated slew
(``sram_input_slew``): where one is over, the weak-driver step puts a
``buf_8`` at its driver, as it does for a slew or load miss. That buffered
80 nets after the tree and 43 at global route. ``signoff run
signoff/fallow_fac_l4.toml --only electrical`` then passed every slew,
capacitance and fanout item on the rebuilt layout. Everything else moved
little:

==================== ============================== ==============================
figure               third run                      fourth run
==================== ============================== ==============================
global route         50 tracks of overflow          44 tracks on 41 edges
routed setup         +0.322 ns                      +0.325 ns
routed hold (fast)   +0.033 ns                      +0.030 ns
routed insertion     2.183 to 2.518 ns (slow)       2.193 to 2.511 ns (slow)
routed utilization   59.7%                          59.7%
==================== ============================== ==============================

The fourth run's layout is what ``make signoff`` builds and signs off.

The three-lane build after the change
-------------------------------------

Every change that the derivative needed is a setting of its own file, and
the three-lane values keep the old behaviour. To show that the released
layout did not move, the three-lane block was built from an empty folder
with ``make gds views`` at four threads in a clean clone, once at ec8b2db
(scan stitching changed) and once at 457863b (channels, lane SRAM ends,
tree repair setting, block tables), and compared with the build of 3b87676,
the last commit before the change. ``make signoff`` at 4836f3e (SRAM input
slew setting) rebuilt it once more from the pins on, with the same final
DEF and views:

=================================== ==================================
file                                against 3b87676, every run
=================================== ==================================
synthesis netlist                   identical
placed and clock-tree DEF           identical
routed and final DEF                identical
netlist, abstract, SDC, SPEF        identical
timing models, three corners        identical
set-up tables (kit, margins, RC)    identical (457863b)
GDS                                 differs only in its time stamps
=================================== ==================================

The comparison is of SHA-256 sums of each file. Sign-off's ``rebuilt`` and
``record`` for ``fallow_fac`` and ``fallow_fac_eco1`` in ``make signoff``
are recorded in ``runs/signoff.rst``.
