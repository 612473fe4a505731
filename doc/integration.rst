Fallow-FAC chip integration
===========================

``fallow_fac`` goes to the chip as one flat hard block in IHP SG13G2, with
its own clock trees, scan chains, supply grid and 10 SRAMs. These notes give
what the chip must provide at its edges and what the views stand for. Two
releases share them: release 1.0.1, and release 1.1, which is that layout
with one functional ECO (section Release 1.1 below). The figures come from
the release 1.0.1 layout and the ``make signoff`` run on it (Sign-off runs,
section Release 1.0.1), unless a table or a line names another run, and hold
for release 1.1 where that section gives no other. Release 2.0, the four-lane
``fallow_fac_l4``, is a layout of its own with its own views, and section
Release 2.0 gives where it differs. Ports, registers and reset behaviour are
specified in the Fallow-FAC interface document, and clocking and the timing
plan in the Fallow-FAC design plan.

Outline and pins
----------------

The die is 2,942.88 x 1,961.82 um (5.77 mm2), a 3:2 rectangle to within one
site, placed at R0 with its origin at the lower left. The core sits 20.16 um inside the east and west edges and
22.68 um inside the north and south ones. Every signal pin is a 0.2 x 0.72 um
shape on the die edge. Supply pins are described under Power.

========== ======= ============================================== ====== ========================
edge       layer   ports                                          pins   position (um)
========== ======= ============================================== ====== ========================
west       Metal3  ``fe_*``, with ``fe_aclk`` and ``fe_aresetn``  85     y 840.4 to 1,184.8
east       Metal3  ``sym_*``                                      36     y 815.2 to 1,010.1
north      Metal2  ``axil_*`` but ``axil_aclk``                   107    x 845.3 to 1,233.1
south      Metal2  ``core_clk``, ``axil_aclk``, ``core_rst_n``    3      x 96.5, 161.8, 162.7
south      Metal2  ``scan_*``                                     34     x 948.0 to 2,921.8
========== ======= ============================================== ====== ========================

No pin stands under the three lane SRAMs on the south edge.

Routing over the block
----------------------

The block's signals use Metal1 to Metal5, and its supply uses the two top
metals. The chip routes no signal over the block.

- Metal1 to Metal5 belong to the block. The abstract LEF obstructs only the
  shapes that are drawn, so free tracks inside the outline look open to a
  chip router. A routing blockage over the whole outline on these layers is
  needed.
- TopMetal1 carries the block's vertical straps, 2.2 um wide, VDD and VSS in
  turn every 37.8 um (77 straps). The abstract blocks TopMetal1 over
  32.7 to 2,907.7 um in x and 22.1 to 1,939.8 um in y.
- TopMetal2 carries the horizontal straps, which are the block's supply pins.
  The abstract blocks TopMetal2 over the whole core. The chip's grid ties
  onto these straps and nothing else of the chip crosses them.
- The 20 um margin between core and die edge is free on both top metals, so
  the chip's supply can reach the ends of the TopMetal2 straps there.

Clocks
------

=============== ============= ================== ===============================================
clock           frequency     pin                delivery
=============== ============= ================== ===============================================
``core_clk``    127.5 MHz     south, x 96.5 um   the core clock, 7.843 ns
``axil_aclk``   63.75 MHz     south, x 161.8 um  the chip's divide-by-two of ``core_clk``, rising
                                                 edges aligned with ``core_clk`` at the pins
``fe_aclk``     47.628 MHz    west, y 1,015.1 um asynchronous to both, any phase
=============== ============= ================== ===============================================

``core_clk`` and ``axil_aclk`` enter side by side at the southwest corner.
Inside, each runs on a placed trunk of seven drive-16 buffers to the core
centre, and the tree below it is balanced over every sink of both clocks.
``axil_aclk`` and ``fe_aclk`` are padded at their roots to ``core_clk``'s
mean arrival.

Paths between ``axil_aclk`` and ``core_clk`` are timed as synchronous, one
core period, with both clocks ideal at their pins. Any skew between the two
pins therefore comes straight off those paths. The least slack of any path in
``func`` was +0.062 ns for setup (slow corner) and +0.002 ns for hold (fast
corner), both inside ``core_clk``. Paths between ``axil_aclk`` and
``core_clk`` had at least +0.617 ns of setup slack (slow corner, from
``u_regs.write_address[0]`` into a ``LANE_UPDATES`` counter) and +0.147 ns of
hold slack (fast corner, a ``LANE_UPDATES`` bit into ``axil_rdata``), from
``make cross-clock`` on sign-off's extraction of the release 1.1 layout in
the clean run of commit c67f7a4 (Sign-off runs, section Release 1.1). The
release 1.0.1 layout gave +0.620 and +0.148 ns in the same run. An earlier
note gave +7.0 ns for setup, which is the figure of the scan-link paths
alone. A skew of
up to 25 ps either way therefore needs no new timing of the block, and a
larger skew must be timed with the views.

``fe_aclk`` reaches the core only through the 8-entry asynchronous FIFO and
the reset synchronizers, so it may take any phase and drift freely.

In ``shift`` all three clocks run at 20 MHz and are timed in step. The
least hold slack between two clocks in ``shift`` was +0.081 ns (a FIFO word
from ``fe_aclk`` into a canceller register on ``core_clk``, fast corner, from
the same ``make cross-clock`` run), and the least of any path +0.002 ns. The chip's test clock must
therefore reach the three pins within 25 ps of each other, or the chip must
time ``shift`` with its own skew.

Insertion delay from each pin to its sinks, extracted, in ``func`` (the same
figures hold in ``shift``):

======= ================= ================== ================ ==================================== ========
corner  ``core_clk`` mean ``axil_aclk`` mean ``fe_aclk`` mean both, earliest to latest             skew
======= ================= ================== ================ ==================================== ========
slow    2.428 ns          2.419 ns           2.426 ns         2.221 to 2.615 ns                    0.394 ns
typical 1.586 ns          1.535 ns           1.511 ns         1.429 to 1.711 ns                    0.281 ns
fast    1.107 ns          1.052 ns           1.024 ns         0.992 to 1.217 ns                    0.225 ns
======= ================= ================== ================ ==================================== ========

The means are from sign-off's ``clocks`` check. The last two columns take
``core_clk`` and ``axil_aclk`` together and come from ``make check-clocks`` in
the same ``make signoff``. Sinks include the SRAM clock pins. The port budgets
below count from the mean arrival, so the chip's registers on each interface
should see their clock at the block's mean insertion delay of that clock.

Resets
------

=================== ============= ================================================================
reset               domain        effect alone
=================== ============= ================================================================
``core_rst_n``      ``core_clk``  Closes both ports first, then clears the datapath and the
                                  configuration and flushes the FIFO. The 512-cycle sweep
                                  clears every SRAM after release.
``fe_aresetn``      ``fe_aclk``   Flushes the FIFO and drops symbol alignment. Coefficients,
                                  estimates and configuration are kept.
``axil_aresetn``    ``axil_aclk`` Clears the AXI4-Lite interface state only.
=================== ============= ================================================================

- Each reset is active low, asserts asynchronously and is released through a
  two-flop synchronizer in its own domain. A glitch on a reset pin can close a
  port without clearing the state behind it, so the chip must deliver clean
  edges.
- When ``fe_aresetn`` or ``axil_aresetn`` falls, the front end or the
  AXI4-Lite master drives its valid signals low at once and keeps them low
  while the reset is held, as AXI4-Stream and AXI4 require during reset. A
  write whose valid is still high on the first ``axil_aclk`` edge after the
  fall can be carried out although the port reads not ready (Fallow-FAC
  design plan, section Clocks and resets).
- Each must stay low for at least 336 ns (16 ``fe_aclk`` cycles) with every
  clock running. That covers the port-closing handshake of ``core_rst_n``
  (under 120 ns) and every synchronizer.
- No order between them is required. They may overlap and be released in any
  order and at any phase. At power-up all three are held low until every
  clock runs, and then for at least 336 ns more.
- After any reset ends the ports open within 600 core cycles (4.7 us).
- The reset pins carry no input delay. Inside, each path from a reset pin is
  bounded to one core period, with no hold or removal check in ``func``.

Port budgets
------------

Each budget is the share of the period taken outside the block, counted from
the mean clock arrival at the block's registers. Minimum delays are 0.
Inputs were timed with an ``sg13g2_buf_4`` driver and outputs with a 20 fF
load.

======================================= ============== =========================== ===============
ports                                   clock          ``func``, in and out        ``shift``
======================================= ============== =========================== ===============
``fe_tdata``, ``fe_tuser``,             ``fe_aclk``    8.4 ns (40% of 20.996 ns)   12.5 ns
``fe_tvalid``, ``fe_tready``
``sym_*``                               ``core_clk``   3.5 ns (45% of 7.843 ns)    12.5 ns
``axil_*``                              ``axil_aclk``  7.8 ns (50% of 15.686 ns)   12.5 ns
``scan_*``                              ``core_clk``   3.9 ns                      12.5 ns
``core_rst_n``, ``fe_aresetn``,         own clock      bounded inside, see Resets  12.5 ns
``axil_aresetn``
======================================= ============== =========================== ===============

Scan
----

The 17,831 flops are all scan flops, in 16 chains from ``scan_in[i]`` to
``scan_out[i]``, stitched by location after the first global placement.
An ``sg13g2_dllrq_1`` lockup latch sits wherever a chain changes clock, 12 in
all, and no chain ends on a synchronizer's first stage.

======= ======= ========= ===============================
chain   flops   lockups   clocks
======= ======= ========= ===============================
0       1,114   0         ``core_clk``
1       1,114   2         ``core_clk``, ``fe_aclk``
2       1,114   2         ``axil_aclk``, ``core_clk``
3       1,114   0         ``core_clk``
4       1,115   0         ``core_clk``
5       1,114   0         ``core_clk``
6       1,115   0         ``core_clk``
7       1,114   0         ``core_clk``
8       1,115   0         ``core_clk``
9       1,114   0         ``core_clk``
10      1,115   2         ``core_clk``, ``fe_aclk``
11      1,115   2         ``axil_aclk``, ``core_clk``
12      1,114   0         ``core_clk``
13      1,115   0         ``core_clk``
14      1,114   2         ``axil_aclk``, ``core_clk``
15      1,115   2         ``axil_aclk``, ``core_clk``
======= ======= ========= ===============================

The chains come from the placement stage's stitch report of this layout. A
lockup latch adds no shift cycle.

In shift the tester must hold:

- ``scan_mode`` at 1 for the whole test. It bypasses the reset
  synchronizers, so each reset pin then drives its clears directly.
- ``scan_en`` at 1 while shifting. Every scan flop then takes its scan input
  and the 11 clock gates are open through their scan enable.
- ``core_rst_n``, ``fe_aresetn`` and ``axil_aresetn`` high, since with
  ``scan_mode`` at 1 a low reset clears the chains.
- All three clocks at 20 MHz, in step within 25 ps (see Clocks).

The SRAM enables come from flops in the chains, so the SRAMs read and write
while the chains shift and their contents do not survive a scan load. The
``scan_en`` and ``core_rst_n`` pins are heavy (0.168 and 0.122 pF in the slow
Liberty view).

A shift simulation of the routed netlist at 20 MHz passed all 16 chains with
each length as stitched (``make scan-sim`` in the same ``make signoff``).
No test patterns were generated and no fault coverage was measured. Capture
with ``scan_mode`` at 1 and ``scan_en`` at 0 was not timed as a mode of its
own, and the equivalence check holds ``scan_en`` at 0, so the chains are
covered only by the shift simulation.

SRAMs
-----

===================================================== =================================== ========
instance                                              macro                               role
===================================================== =================================== ========
``u_delay.samples.u_macro``                           ``RM_IHPSG13_1P_512x64_c2_bm_bist`` delay
``u_fft.bank[0..3].u_sram.u_macro``                   ``RM_IHPSG13_1P_512x64_c2_bm_bist`` FFT
``u_equalizer.u_eq0.u_macro``, ``u_eq1.u_macro``      ``RM_IHPSG13_1P_512x64_c2_bm_bist`` EQ0, EQ1
``u_canceller.lanes[0..2].lane.coefficients.u_macro`` ``RM_IHPSG13_1P_64x64_c2_bm_bist``  lanes
===================================================== =================================== ========

The SRAMs have no test access from the block's pins. Their BIST port is tied
off inside the block and their arrays are not in the scan chains.

=================================================== ============ ========================================
SRAM pins                                           tied to      reason
=================================================== ============ ========================================
``A_BIST_EN``, ``A_BIST_CLK``                       0            BIST port unused
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``      0            BIST port unused
``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``      all 0        BIST port unused
``A_BM``                                            all 1        every write is a whole word
``A_DLY``                                           1            as the SRAM datasheet asks
=================================================== ============ ========================================

A test of the arrays can only go through the design itself. After
``core_rst_n`` the sweep writes zero to every word of every SRAM, and a
``READBACK_SEL`` write reads back any word of a lane SRAM or of EQ0 and EQ1
(Fallow-FAC interface, section Register map). The FFT and delay SRAMs have no
read-back and are seen only through the soft symbols.

Power
-----

The block has one supply, VDD at 1.2 V nominal (1.08 V at the slow corner),
and ground VSS. Both pins are the TopMetal2 straps.

=============== ============ ============ ============ =========================================
shapes          layer        width (um)   count        position (um)
=============== ============ ============ ============ =========================================
VDD pins        TopMetal2    2.2          25           x 20.16 to 2,922.72, lower edges at
                                                       y 72.98 + 75.6 k
VSS pins        TopMetal2    2.2          26           x 20.16 to 2,922.72, lower edges at
                                                       y 35.18 + 75.6 k
straps          TopMetal1    2.2          77           vertical, VDD and VSS in turn every 37.8
rails           Metal1       0.44         every row    joined to TopMetal1 by stacked vias
SRAM straps     Metal5       2.0          every 20.0   across each SRAM's Metal4 supply pins
=============== ============ ============ ============ =========================================

Power at the bench workload (sign-off's ``power`` check, ``func``, typical
corner, 1.2 V and 25 C):

================================ ==========
part                             mW
================================ ==========
total                            90.1
clock network                    14.6
sequential                       40.3
combinational                    22.9
SRAMs                            12.2
of the total, leakage            0.03
================================ ==========

The workload is the bench run ``workload``, three symbols at full rate
(9.15 ms), run on the final netlist with extracted parasitics. Activity
comes from a run without cell delays, so glitch power is left out. The total
is 75 mA at 1.2 V. Power at the slow and fast corners and in ``shift`` was
not computed.

Static IR drop at that power, against the specification's 3% per rail
(36 mV):

================================== =============== =============== =======================================
supplies                           VDD             VSS             run
================================== =============== =============== =======================================
ideal on every TopMetal2 pin shape 0.161%, 1.94 mV 0.137%, 1.64 mV sign-off's ``ir`` check
ideal only at both ends of each    0.750%, 9.00 mV 0.705%, 8.46 mV ``signoff run`` below
TopMetal2 strap
================================== =============== =============== =======================================

Sign-off feeds each rail over the full length of every pin shape, which reads
low unless the chip's grid lies on every strap along all of its 2.90 mm. The
second case bounds the drop from above. There the chip's grid reaches each
strap only at its two ends, at the core's west and east edges, so all the
current runs along the straps. It was run with its own configuration, which
differs from the sign-off's only by its feed points (50 for VDD, 52 for
VSS)::

    signoff run signoff/fallow_fac_edge_supply.toml --only power,ir -j 2 --out build/signoff/edge_supply

The power came out the same as in sign-off (90.1 mW). The worst drop on both
rails lies near the south edge in the middle third of the die (VDD at x 992,
y 87 um, between the SRAMs of lanes 0 and 1, and VSS at x 1,564, y 143 um,
above lane 1's SRAM), far from both ends of the straps, and stays under a
quarter of the specification's limit. The run took 22 minutes, on the
layout of the clean b88b868 build, which equals the release layout.

The chip must tie every TopMetal2 strap at both ends at least, and add its
own grid's drop to these figures. Dynamic drop and current density were not
judged.

Release 1.1
-----------

Release 1.1 changes one rule of the register interface. A ``READBACK_SEL``
write cancels every read-back that has not answered by the edge after it, at
any spacing of writes, so software may name a new memory at any time, and
the next rise of ``readback_done`` always comes with the word of the memory
named last (Fallow-FAC interface, section When requests meet). Release 1.0.1
software, which waits for ``readback_done`` before the next write, works
unchanged. Nothing else in function, ports or timing budgets changes.

The layout is the release 1.0.1 one with 23 cells added in free sites next
to their loads (ECO 1 run record). Outline, pins, supply grid, SRAMs, clock
tree and scan chains are those of release 1.0.1, and no start cell moved.
Only the 48 nets that the change touches were routed again. The figures
below come from the ECO's ``make signoff`` run (Sign-off runs, section
Release 1.1):

=================================== ======================= =======================
figure                              release 1.0.1           release 1.1
=================================== ======================= =======================
cells                               114,326 synthesized     the same and 23 more
setup slack, slow corner            +0.062 ns               +0.062 ns
least hold slack                    +0.002 ns               +0.002 ns
worst setup of the touched paths    +1.674 ns               +1.328 ns
least hold of the touched paths     +0.110 ns               +0.151 ns
power, bench workload               90.1 mW                 90.1 mW
clock insertion, slow corner        2.22 to 2.62 ns         2.22 to 2.62 ns
=================================== ======================= =======================

The port figures of the release 1.1 timing models equal those of release
1.0.1 in the budget table below (``make eco-view-budgets``).

Release 2.0
-----------

Release 2.0 is ``fallow_fac_l4``, release 1.1's function with four canceller
lanes (128 taps) and 11 SRAMs, laid out as a block of its own. Ports, clock
frequencies, resets, port budgets, the rules of shift and the supply voltage
are those of the three-lane block. ``make l4-views`` wrote the views from
the layout of commit 5c4016a (``build/l4/flow/final.def``), and the abstract,
timing models and SDC view are committed as ``views/fallow_fac_l4*``. A chip
takes this set, named ``fallow_fac_l4``, in place of the three-lane one. The
checks below ran on that layout and its extraction from ``make l4-extract``
(``build/l4/checks/parasitics``).

The abstract is 3,124.32 x 2,082.78 um (6.51 mm2), 3:2 to within one site,
with the core inset as before. It has the same 265 signal pins, 0.2 x 0.72 um
shapes on the same edges and layers, at new positions:

========== ======= ============================================== ====== ======================== ========================
edge       layer   ports                                          pins   position (um)            three-lane (um)
========== ======= ============================================== ====== ======================== ========================
west       Metal3  ``fe_*``, with ``fe_aclk`` and ``fe_aresetn``  85     y 302.8 to 1,155.4       y 840.4 to 1,184.8
east       Metal3  ``sym_*``                                      36     y 950.5 to 979.9         y 815.2 to 1,010.1
north      Metal2  ``axil_*`` but ``axil_aclk``                   107    x 845.3 to 1,414.6       x 845.3 to 1,233.1
south      Metal2  ``core_clk``, ``axil_aclk``, ``core_rst_n``    3      x 96.5, 179.0, 180.0     x 96.5, 161.8, 162.7
south      Metal2  ``scan_*``                                     34     x 965.3 to 3,103.2       x 948.0 to 2,921.8
========== ======= ============================================== ====== ======================== ========================

The front-end pins spread over 853 um with gaps of up to 35 um, so the chip's
front-end bus must fan out over that length, and ``fe_aclk`` is at y 736.3 um.
The symbol pins sit at a 0.84 um pitch. The SRAMs of lanes 3 and 2 stand on
the south edge (x 180.0 to 964.5 and 2,279.5 to 3,064.0), and the scan pins
keep clear of both in four groups. The shape of ``core_rst_n`` (x 179.9 to
180.1) reaches 0.1 um into the span of lane 3's SRAM.

Insertion delay from each pin to its sinks, extracted, from
``make l4-check-clocks`` (``build/l4/checks/clocks_func.log``, and
``clocks_shift.log`` gives the same figures in ``shift``):

======= ==================== ================== ======== ================ ==================
corner  ``core_clk`` and     earliest to latest skew     ``fe_aclk`` mean ``fe_aclk``,
        ``axil_aclk`` mean                                                earliest to latest
======= ==================== ================== ======== ================ ==================
slow    2.485 ns             2.218 to 2.639 ns  0.420 ns 2.565 ns         2.552 to 2.584 ns
typical 1.612 ns             1.404 to 1.721 ns  0.317 ns 1.602 ns         1.595 to 1.619 ns
fast    1.118 ns             0.952 to 1.205 ns  0.253 ns 1.090 ns         1.081 to 1.107 ns
======= ==================== ================== ======== ================ ==================

The check passed over 20,596 sinks of ``core_clk`` and ``axil_aclk`` (17,180
in the three-lane block) and 676 of ``fe_aclk``. The earliest sink is a lane
SRAM's clock pin, and every SRAM clock pin leads the registers on its pins, by
0.017 ns at the least (EQ1, fast corner). The timing models carry the
insertion as minimum and maximum clock tree path arcs of each clock pin, with
no latency attribute. At 0.1 ns of input slew they give ``core_clk`` 2.104 to
2.547 ns (slow), 1.394 to 1.751 ns (typical) and 0.986 to 1.287 ns (fast),
within 0.12 ns of the check because the models use the nominal rules (see
Views). The budgets count from the check's means, so the chip's registers on
each interface should see their clock at those means.

Port figures of the committed models, worked out as ``make l4-view-budgets``
does (its script with the means above), at 0.1 ns of input slew and 20 fF.
The scan rows, which the target leaves out, take the same arithmetic with the
3.9 ns scan budget. ``scan_en`` and ``scan_mode``, held at 0 in ``func``,
have no arcs.

========= =============== ================== ========= ======== =========
interface figure          worst pin          slow (ns) typ (ns) fast (ns)
========= =============== ================== ========= ======== =========
front end setup           ``fe_tvalid``      0.426     0.242    0.144
          budget                             10.031    10.994   11.506
front end clock to output ``fe_tready``      3.273     2.091    1.443
          budget                             15.161    14.198   13.686
symbols   setup           ``sym_tready``     0.857     0.476    0.247
          budget                             1.858     2.731    3.225
symbols   clock to output ``sym_tdata[7]``   4.591     3.063    2.139
          budget                             6.828     5.955    5.461
AXI4-Lite setup           ``axil_wvalid``    -0.103    -0.088   -0.116
          budget                             5.401     6.274    6.768
AXI4-Lite clock to output ``axil_rdata[27]`` 4.555     2.933    1.997
          budget                             10.371    9.498    9.004
scan      setup           ``scan_in[12]``    -0.598    -0.480   -0.401
          budget                             1.458     2.331    2.825
scan      clock to output ``scan_out[9]``    4.168     2.753    1.928
          budget                             6.428     5.555    5.061
========= =============== ================== ========= ======== =========

Every figure is within its budget. The tightest is again the symbol setup at
the slow corner, with 1.00 ns to spare on ``sym_tready``. The worst symbol
output is 1.17 ns later than in release 1.1 and still has 2.24 ns to spare
at the slow corner. With the budgets' minimum delay of 0, the inputs hold
with at least 0.210 ns to spare (``fe_tuser[3]``, fast corner), and every
output changes at least 0.296 ns after the mean arrival.

The supply comes from the same ``flow/pdn.tcl`` with POWER GRID settings
(``flow/blocks/fallow_fac_l4.tcl``) equal to the three-lane ones. The pins are
read from the abstract and the straps from the routed DEF:

=============== ============ ============ ============ =========================================
shapes          layer        width (um)   count        position (um)
=============== ============ ============ ============ =========================================
VDD pins        TopMetal2    2.2          27           x 20.16 to 3,104.16, lower edges at
                                                       y 72.98 + 75.6 k
VSS pins        TopMetal2    2.2          27           x 20.16 to 3,104.16, lower edges at
                                                       y 35.18 + 75.6 k
straps          TopMetal1    2.2          82           vertical, VDD and VSS in turn every 37.8
rails           Metal1       0.44         every row    joined to TopMetal1 by stacked vias
SRAM straps     Metal5       2.0          every 20.0   across each SRAM's Metal4 supply pins
=============== ============ ============ ============ =========================================

The abstract blocks TopMetal1 over 32.7 to 3,096.7 um in x and 22.1 to
2,060.7 um in y, and TopMetal2 over the core. The chip must tie every 3.08 mm
TopMetal2 strap at both ends at least. Power and static IR drop come from the
derivative's sign-off in ``make l4-signoff-block`` on a clean clone of
5c4016a, with ideal supplies on the TopMetal2 pins, and the bound with the supply fed only at the strap
ends was not run for it:

======================= ============= ======= ================================================
figure                  release 1.1   2.0     sign-off figure for 2.0
======================= ============= ======= ================================================
power, bench workload   90.1 mW       111.9   ``power`` check, total in mW (``func``, typical)
static IR drop, VDD     0.161%        0.120%  ``ir`` check, VDD drop in %
static IR drop, VSS     0.137%        0.117%  ``ir`` check, VSS drop in %
======================= ============= ======= ================================================

Slack between clocks, from ``make l4-cross-clock`` (``scripts/cross_clock.tcl``)
on the same extraction (``build/l4/checks/cross_clock.rpt``), setup at the
slow corner and hold at the fast one. Release 1.1 is the ECO's run of the
same check (``make eco-cross-clock``), as in the Clocks section:

======================================= =========== =========== ===========================================
figure                                  release 1.1 release 2.0 path in release 2.0
======================================= =========== =========== ===========================================
setup, ``axil_aclk`` to ``core_clk``    +0.617 ns   +0.534 ns   ``write_address[8]`` into ``LANE_UPDATES``
setup, ``core_clk`` to ``axil_aclk``    +4.858 ns   +2.388 ns   ``sample_count[26]`` into ``axil_rdata``
hold, ``core_clk`` to ``axil_aclk``     +0.147 ns   +0.233 ns   ``drop_count[2]`` into ``axil_rdata``
hold, ``axil_aclk`` to ``core_clk``     +0.178 ns   +0.210 ns   ``write_data[8]`` into ``u_regs.rb_word``
setup of any path in ``func``           +0.061 ns   +0.322 ns   FFT1's read data into its register
hold of any path, either mode           +0.002 ns   +0.019 ns   the equalizer's write data into EQ1's SRAM
hold between two clocks in ``shift``    +0.081 ns   +0.042 ns   ``read_gray[0]`` into its ``fe_aclk`` synchronizer
======================================= =========== =========== ===========================================

The least slack between two clocks, +0.210 ns in ``func`` and +0.042 ns in
``shift``, is over the 25 ps of skew that the Clocks section allows, so its
rules hold unchanged.

Releases 1.4 and 2.3
--------------------

Release 1.4 is the three-lane block and release 2.3 the four-lane one, each
with the function changes of ECO 1 to ECO 4, laid out anew from the patched
copy (Fallow-FAC design plan, sections ECO 1 to ECO 4). Ports, clock
frequencies, port budgets, the rules of shift and the supply voltage are as
before. A chip takes ``views/fallow_fac_eco1*`` for release 1.4 and
``views/fallow_fac_l4*`` for release 2.3, which ``make eco-views`` and
``make l4-views`` write. The figures above this section are those of
releases 1.0.1, 1.1 and 2.0, and this section gives the ones that changed.

What a chip sees of ECO 2:

- ``fe_tready``, ``axil_awready``, ``axil_wready``, ``axil_arready`` and the
  response valids still fall at once with their reset and reopen as before.
  The state behind them takes the reset on the second or third edge of its
  clock, so the chip's masters must drive their valid signals low at once
  when the reset falls (see Resets).
- ``sym_tvalid`` is low on every ``core_clk`` edge while ``core_rst_n`` is
  low, but the first edge after it falls, and no beat passes then.
- ``fe_aresetn`` may be released at any time after the core has opened. The
  first sample is then the first beat sent.

What a chip sees of ECO 3 and ECO 4:

- The estimates follow the references as sent, on ``+-(1 + j) / sqrt 2``,
  each reference with its own identification, so the soft symbols' real and
  imaginary parts carry the I and Q bits once the first frame after core
  reset has passed: from the symbol after block position 12, at most 43
  symbols after the first. Before it, the soft symbols carry the sign that
  the first symbol's references had, negated where those were sent as
  ``-(1 + j)``.
- An identification whose references sum to the wrong sign, as after a
  window move of two samples or more, or the first boundary after
  ``fe_aresetn``, turns the soft symbols around its references, and the next
  block's frame turns them back (Fallow-FAC design plan, section Equalizer
  and soft symbols).
- Reference words 267 to 281 read back ``X (1 - j) / sqrt 2`` of the last
  symbol, before its sign is applied.

Release 1.4's abstract is 2,948.16 x 1,965.60 um (5.79 mm2, 508 rows), 3:2
to within one site, with the same 265 signal pins on the same edges and
layers, at these positions (pin shape centers in ``views/fallow_fac_eco1.lef``):

========== ======= ============================================== ====== ========================
edge       layer   ports                                          pins   position (um)
========== ======= ============================================== ====== ========================
west       Metal3  ``fe_*``, with ``fe_aclk`` and ``fe_aresetn``  85     y 847.1 to 1,283.9
east       Metal3  ``sym_*``                                      36     y 815.2 to 881.6
north      Metal2  ``axil_*`` but ``axil_aclk``                   107    x 845.3 to 1,237.9
south      Metal2  ``core_clk``, ``core_rst_n``, ``axil_aclk``    3      x 96.5, 163.7, 164.6
south      Metal2  ``scan_*``                                     34     x 949.9 to 2,927.5
========== ======= ============================================== ====== ========================

Release 2.3 keeps release 2.0's outline, 3,124.32 x 2,082.78 um (539 rows),
and its 265 signal pins on the same edges and layers, at these positions
(``views/fallow_fac_l4.lef``): ``fe_*`` y 462.4 to 1,262.1 um (``fe_aclk``
at 876.5), ``sym_*`` y 963.9 to 1,115.1, ``axil_*`` x 845.3 to 1,414.6,
``core_clk``, ``core_rst_n`` and ``axil_aclk`` at x 96.5, 179.0 and 180.0,
and ``scan_*`` x 965.3 to 3,103.2. Release 1.4's ``fe_aclk`` is at y
1,044.5.

Figures of each layout, from its own checks (``make eco-check-clocks``,
``make l4-check-clocks``, slow corner, extracted) and its sign-off (Sign-off
runs, section Releases 1.4 and 2.3):

=================================== ======================= =======================
figure                              release 1.4             release 2.3
=================================== ======================= =======================
setup slack, slow corner            +0.187 ns               +0.397 ns
least hold slack                    +0.064 ns               +0.023 ns
``core_clk`` insertion, mean        2.371 ns                2.483 ns
earliest to latest sink             2.182 to 2.455 ns       2.186 to 2.616 ns
skew over every sink                0.273 ns                0.430 ns
``fe_aclk`` insertion, mean         2.390 ns                2.592 ns
power, bench workload               92.3 mW                 114.2 mW
static IR drop, ideal supplies      0.13% VDD, 0.11% VSS    0.13% VDD, 0.14% VSS
=================================== ======================= =======================

The view-budget and cross-clock checks passed on both layouts (``make
eco-view-budgets``, ``make eco-cross-clock`` and the derivative's), so their
models meet the port budgets below. The figures of that table, and of the
sections above, are those of releases 1.0.1 and 2.0, and were not written out
again for 1.4 and 2.3.

Views
-----

``make views`` writes the views of the routed layout into ``build/views/``,
``make eco-views`` those of the release 1.1 layout into ``build/eco/views/``
and ``make l4-views`` those of release 2.0 into ``build/l4/views/``. The
abstract and the three timing models of each are committed under ``views/``
(``fallow_fac*`` for release 1.0.1, ``fallow_fac_eco1*`` for release 1.1 and
``fallow_fac_l4*`` for release 2.0), and sign-off's ``rebuilt`` check holds
them equal to the ones that each run builds. Release 2.0 also commits its SDC
view (``views/fallow_fac_l4.sdc``), which the same check holds equal to the
built one. GDS, netlist and SPEF, and the SDC views of releases 1.0.1 and
1.1, are rebuilt by make and not committed. The views of releases 1.0.1 and
1.1 share their cell and library names, so a chip reads one release's set.

============================== ============================================== =============================================
view                           models                                         leaves out
============================== ============================================== =============================================
``fallow_fac.gds``             the whole layout, with the kit's cell and      metal fill and density (fill cells only)
                               SRAM layouts merged
``fallow_fac.lef``             outline, pins with antenna data, supply pins   a full blockage on Metal1 to Metal5 (only
                               on TopMetal2, obstructions                     drawn shapes are obstructed)
``fallow_fac_slow.lib``,       per corner, setup and hold at inputs, clock    ``shift``, power and leakage, and path
``_typ.lib``, ``_fast.lib``    to output, insertion delay as minimum and      exceptions given with ``-through`` or
                               maximum clock tree path arcs of each clock     ``-to``, which can make the model tighter
                               pin, pin capacitance, minimum period and
                               pulse width
``fallow_fac.v``               the routed netlist with SRAMs, lockup          fill cells and supply pins
                               latches and tie cells
``fallow_fac.spef``            every net, with coupling                       corner scaling (see below)
``fallow_fac.sdc``             the ``func`` constraints with propagated       driving cells and ``shift``
                               clocks
============================== ============================================== =============================================

Each Liberty view is written in a session of its own from the ``func``
constraints without their driving cells, so that no input's driver is
counted twice. The views are extracted with the kit's nominal rules at every
corner, where sign-off takes the capacitance 1.12 times at the slow corner and
0.88 times at the fast one. The ``shift`` constraints are those of
``constraints/fallow_fac_shift.sdc``.

Each timing model was read once against the port budgets (``make
view-budgets``, in the same ``make signoff``). The model counts from the
clock pin and the SDC from the mean arrival at the registers, so the budget
for a setup time is the period less the outside delay and the insertion
delay, and for a clock-to-output time the period less the outside delay plus
the insertion delay. The figures are the worst pin of each interface, at an
input slew of 0.1 ns and a load of 20 fF:

========= =============== ================== ========= ======== =========
interface figure          worst pin          slow (ns) typ (ns) fast (ns)
========= =============== ================== ========= ======== =========
front end setup           ``fe_tvalid``      0.523     0.343    0.204
          budget                             10.168    11.084   11.571
front end clock to output ``fe_tready``      3.213     2.040    1.394
          budget                             15.024    14.108   13.621
symbols   setup           ``sym_tready``     0.503     0.220    0.046
          budget                             1.916     2.758    3.236
symbols   clock to output ``sym_tdata[4]``   3.419     2.266    1.599
          budget                             6.770     5.928    5.450
AXI4-Lite setup           ``axil_arvalid``   -0.252    -0.197   -0.177
          budget                             5.459     6.301    6.779
AXI4-Lite clock to output ``axil_rdata[20]`` 3.670     2.364    1.622
          budget                             10.313    9.471    8.993
========= =============== ================== ========= ======== =========

Every figure is within its budget. The tightest is the symbol interface at
the slow corner, with 1.41 ns to spare on ``sym_tready``'s setup and 3.35 ns
on ``sym_tdata[4]``'s clock-to-output.

Not done or not checked
-----------------------

- The views were not read into a chip-level flow, and the LEF abstract was
  not tried against a chip router.
- Test patterns, fault coverage and SRAM tests at chip level.
- The kit's density rules. The extra DRC rules are left out of the sign-off
  and checked by ``make extra-drc`` (Sign-off runs, section Extra DRC
  rules).
- Power at the slow and fast corners, dynamic IR drop and current density.
