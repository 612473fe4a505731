Clock tree, routing and GDS
===========================

This run took the three-lane placement through the clock tree, global and
detailed routing, fill and the GDS merge. It was repeated three times, each
time on a cause read from the reports.

Iterations
----------

1. The core was sized with 17.5% growth for the tree and repairs, which would
   have left the routed utilization at 58.6%. On this block the tree, hold
   cells and repairs add only about 2% of cell area after placement, so the
   growth is now 8%.
2. With the core at 5.53 mm2, global routing overflowed at the west mouth of
   the FFT channel (2,236 gcell edges, the tightest at 124%), where the FFT
   logic west of the SRAM stack crowds in. Setup read -0.72 ns and the clock
   spread 0.72 ns. The FFT channel went from 160 to 240 um.
3. With the wider channel global routing left no overflow against the tracks
   and detailed routing no violation.

Other causes fixed on the way:

- The router's repair buffers every net into a reset pin against crosstalk,
  about 8,000 buffers, which made the reset tree 1 ns slower. After the tree
  the flow only buffers weak drivers.
- Shift-mode hold failed by 1.24 ns on 87 FIFO pointer crossings, since the
  three clocks run in step in ``shift`` and ``fe_aclk`` arrived 1.7 ns before
  the core clock. ``axil_aclk`` and ``fe_aclk`` are now padded at their roots
  to the core clock's mean arrival.
- Sign-off's ``port_buffers`` failed on 109 ports with no buffer. Placement
  now buffers the ports.

Clock tree
----------

Each of ``core_clk`` and ``axil_aclk`` has a placed trunk of seven
``sg13g2_buf_16`` with double width and spacing from the southwest pins to the
core centre, with the tree builder below it. An H-tree to four quadrant taps
was tried and gave 0.49 ns of spread and 2.77 ns of insertion at the slow
corner, against 0.27 and 2.45 ns for the trunk.

=========================================== ====================== ======================
``core_clk`` and ``axil_aclk``, every sink  slow                   fast
=========================================== ====================== ======================
after the tree, placement wires             2.150 to 2.418 ns      1.037 to 1.217 ns
routed, extracted                           2.027 to 2.355 ns      0.902 to 1.053 ns
spread, routed                              0.327 ns               0.151 ns
=========================================== ====================== ======================

SRAM clock pins hang on leaf buffers of their own at the level of their pin
registers' leaves and arrive 0.1 to 0.25 ns before those registers' mean at
the slow corner. No offset was added.

Timing by stage
---------------

========================== ================== ==================== ===================
stage                      setup WNS, slow    hold WNS, slow       hold WNS, fast
========================== ================== ==================== ===================
placement, ideal clocks    +0.44 ns           --                   --
clock tree                 +0.324 ns          +0.215 ns            +0.088 ns
global route, estimate     +0.412 ns          +0.212 ns            +0.060 ns
routed, router extraction  +0.207 ns          +0.178 ns            +0.067 ns
========================== ================== ==================== ===================

TNS is zero at every stage. The hold repair used delay cells only: 1,854 of
them in the final netlist, most on SRAM address and data pins.

Routing
-------

Global routing used adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, with tracks at 0.48 and 0.42 um, and ended with no overflow against the
tracks. Detailed routing left no DRC and no antenna violation, 8.8 m of wire
and 1.09 million vias on Metal2 to Metal5. Fill uses plain fill cells only.
The routed design is at 62% utilization (cells and SRAM over the core)::

    Design area 3417108 um^2 62% utilization.
    slow: setup WNS 0.207 TNS 0.000, hold WNS 0.178 TNS 0.000
    fast: setup WNS 2.710 TNS 0.000, hold WNS 0.067 TNS 0.000

Die outline and pin bands
-------------------------

The layout of commit 78f24a6 had a 3:2 core, so its die with the margins was
2,920.8 x 1,969.4 um (1.483), and its SRAM pin bands, at most 70% at
placement, reached 76 to 80% once the tree and hold repair had added their
cells. Four runs followed, each judged at global route before routing:

=================================== ======== ========= =========== ============ ==============
run                                 die      overflow  GR wire     bands after  routed setup
                                    (mm2)    (tracks)  (m)         the tree     (slow)
=================================== ======== ========= =========== ============ ==============
78f24a6, 3:2 core                   5.75     46        11.74       76 to 80%    +0.471 ns
3:2 die, bands reaching 70 um       5.79     1,013     12.93       --           +0.356 ns
3:2 die only                        5.79     17        11.65       --           not routed
3:2 die, hold chains out of bands   5.79     52        11.99       63 to 67%    +0.220 ns
release layout                      5.79     46        11.72       65 to 68%    +0.347 ns
=================================== ======== ========= =========== ============ ==============

The die is now sized as 3:2 and the core follows from the margins. Widening
the bands (pin registers allowed 70 um from the pin edge, against 60) spread
their cells into the channels beside the SRAMs, and global route overflowed
there, so that run was dropped. The bands' growth came from the hold chains
in front of each SRAM's address, data and control pins. Buffers that the
tree and the repairs add join the placement group of their loads, and these
chains joined the pin band. They now join the enclosing lane region, or no
group, and stay just outside the band. The bands then ended at 63 to 67%
after the tree on the first run with the change.

That run also showed a cost of the global-route repair. Its last pass sizes
every cell together, also on paths that met, and added 8,316 buffers (3.3%
of the cell area), which took the recovery slack of the reset tree to
-0.10 ns at global route. The release layout repairs with few new cells
(see the Tools notes) and ends at 61.7% utilization, with every region at
most 67.8% on the routed database::

    ok   utilization 61.7% within 57% to 64%
    ok   region delay0_pins density 65.4% (at most 70%)
    ok   region fft0_pins density 64.5% (at most 70%)
    ok   region lane2_pins density 67.8% (at most 70%)
    ok   region lane2 density 57.4% (at most 70%)
    check_floorplan: PASS

Not done or not checked
-----------------------

- The router's own extraction reads the slow corner at nominal capacitance.
  Extracted as sign-off does it (capacitance times 1.12), the worst setup
  slack is +0.064 ns (``runs/signoff.rst``).
- On the 500 worst setup endpoints, 19 of 591 differ by more than 0.39 ns
  between global-route and extracted slack, so the correlation target is
  missed. The layer RC table still holds the kit's values.
- The pin bands around the SRAMs reach 72 to 84% after the tree and hold
  cells, against 70% at placement.

Global-route overflow (release 1.0.1)
-------------------------------------

Release 1.0 left 44 tracks of overflow against the adjusted capacity on 44
gcell edges after the global-route repair, each edge one or two tracks over,
and all with free tracks in the unadjusted grid. The congestion report lists
42 of them:

- 27 along the top of the three lanes, at y = 560 to 790 um, just under the
  fence edge at 805 um, 25 of them upright (mostly Metal2).
- 10 in the FFT channel between the two rows of banks, at y = 1550 to
  1670 um.
- 4 across the column at x = 1951 um under the equalizer's west pin band,
  and one in the west neighbour filter.

The nets on the lane edges were branches of new buffer trees that the
legalizer had pushed out of the lane fences, each running from the fence
edge down to its loads beside the lane SRAM and back (``runs/margins.rst``,
"Synthesis loss at its cause"). With those trees adopted into their fences,
the lane edges are clear. The release 1.0.1 layout ends global route with
4 tracks over on 4 edges::

    H  2145.6  1008.0  capacity 20  usage 21
    H  2145.6  1029.6  capacity 19  usage 20
    H  2145.6  1591.2  capacity 19  usage 20
    V  1958.4  1562.4  capacity 11  usage 12

All four lie where a column of the core grid's via stacks crosses the east-west
traffic next to the 80 um gap between the two SRAM columns. The grid joins
every Metal1 rail to each TopMetal1 strap with a stack of cuts through Metal2
to Metal5, every 37.8 um across the die, and the columns at x = 1961.6 and
2150.6 um stand at the mouths of that gap, where the FFT channel and the
equalizer band turn into it. Such an edge has 19 or 20 horizontal tracks left
against 22 to 24 elsewhere.

We tried three other changes and kept none:

================================================ ================ ==================
change                                           overflow         kept
================================================ ================ ==================
one more track a gcell on Metal2 and Metal3      5, then 7        no, no gain
(adjustments 0.60 and 0.45)
FFT channel 260 um wide in place of 240 um       486              no
straps shifted by half their spacing (32.5 um)   1, then 0        no, see below
================================================ ================ ==================

The shifted straps cleared the overflow on one netlist but placed cells
differently, and the synthesis loss on that run rose to 0.38 ns, over its
margin. With a synthesis margin of 0.40 ns the same shift overflowed by 61
tracks.

We then removed stacks ahead of global route on the release 1.0.1 database
after the clock tree, so that placement and the tree stayed as they were,
and fed the rails from the straps 75.6 um to either side. Global route was
also given 100 rounds in place of its 50:

================================================ ================ ==================
change at global route                           overflow         where it went
================================================ ================ ==================
the 4 stacks in the 4 overfull gcells            3 tracks         the next gcells of
                                                                  the same column
65 stacks, both columns across the FFT channel   2 tracks         x = 1764 um by the
and the band under the equalizer                                  next column, and
                                                                  lane 2 at y = 698 um
100 rounds of congestion removal                 4 tracks         unchanged
================================================ ================ ==================

Global route ends after 20 to 24 rounds in every case, since it stops once
each edge over the adjusted capacity still has free tracks in the full grid.
More rounds therefore change nothing, and the stacks only move the last tracks
to the next gcells. None of these was kept. The 4 tracks remain for the
detailed router, which clears them (0 violations after routing), so this item
is reduced from 44 tracks to 4 but not closed.
