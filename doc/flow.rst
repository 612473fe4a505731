Fallow-FAC layout flow
======================

The flow takes a block on IHP SG13G2 from RTL to a signed-off GDS and its
hand-off views. It was built for ``fallow_fac`` and is meant to carry the
next SG13G2 block with the files listed below changed. It is a chain of make
targets, one checkpoint a stage, run from the repository's root with the
build in ``build/``. The layout scripts keep to OpenROAD's commands, which the
router takes. Which tool runs each step is given in the Tools notes, section
Steps (``tools/README.rst``).

Stages
------

============================ ================== =================================== ===========================================
stage                        target             scripts                             checkpoint in ``build/``
============================ ================== =================================== ===========================================
kit set-up                   ``make setup``     ``flow/setup/kit.py``               ``setup/kit.tcl`` and the tables beside it
synthesis, scan swap, counts ``make synth``     ``tools/synth.tcl``,                ``synth/fallow_fac.v``,
                                                ``flow/scan_swap.py``               ``synth/unit_counts.md``
floorplan, pins, power grid  ``make floorplan`` ``flow/floorplan.tcl``,             ``flow/1_floorplan``, ``flow/2_pins``,
                                                ``flow/pins.tcl``, ``flow/pdn.tcl`` ``flow/3_pdn``
placement, scan chains       ``make place``     ``flow/place.tcl``,                 ``flow/4_place``, ``4_place.scan.rpt``
                                                ``flow/scan_stitch.tcl``
clock tree, hold repair      ``make cts``       ``flow/cts.tcl``                    ``flow/5_cts``
global route, antennas       ``make groute``    ``flow/groute.tcl``                 ``flow/6_groute``, ``6_groute.guide``
fill, detailed route         ``make route``     ``flow/droute.tcl``                 ``flow/7_route``
ECO, final, GDS              ``make gds``       ``scripts/extract.tcl``,            ``flow/7_route_rc/`` (the misses),
                                                ``flow/slew_list.tcl``,             ``flow/final`` (``.odb``, ``.def``, ``.v``,
                                                ``flow/hold_list.tcl``,             ``.gds``)
                                                ``flow/antenna_list.tcl``,
                                                ``flow/final_eco.tcl``,
                                                ``flow/finish.tcl``,
                                                ``flow/gds.py``
hand-off views               ``make views``     ``flow/views.tcl``                  ``views/``
early sign-off               ``make early``     the sign-off with ``--early``       ``signoff/early/``
sign-off and own checks      ``make signoff``   the sign-off, then                  ``signoff/fallow_fac/``, ``checks/``
                                                ``scripts/checks.mk``
============================ ================== =================================== ===========================================

Each layout checkpoint is a database and a DEF (``.odb``, ``.def``), with the
stage's reports beside it (worst paths, hold paths, electrical misses). The
placement stage also writes its netlist and the scan stitch report. The
final stage extracts the routed layout with the kit's rules and times it as
sign-off does, at the slow corner for slew and at the fast corner in both
modes for hold, and checks its antennas in OpenROAD as sign-off does (the
router's own check passed an SRAM address pin fed on Metal4 that OpenROAD's
fails). Each net with a pin over its slew limit gets an ``sg13g2_buf_8`` at
its driver, each register data pin under zero hold slack an
``sg13g2_dlygate4sd2_1`` in front of it, and each pin that breaks an antenna
rule an ``sg13g2_antennanp`` diode on its net as near it as fill allows (in
the fence of the site it takes), in fill cells, and only the touched nets
are routed again. With no such net or pin the final files are the routed
ones. The placement stage
holds the output net of every synchronizer's first stage through global
placement, whose timing-driven repair would otherwise buffer a long one and
break the pair that the scan stitching shifts straight through. The
stages from placement to global route write each endpoint's setup slack at
their first timing and at their end (``.start.slack``, ``.end.slack``), and
synthesis writes its own (``synth/endpoint_slack.txt``), for the stage
losses. The views stage writes the abstract and the three timing models that
are committed under ``views/``; sign-off fails when they differ from the
rebuilt ones, so a layout change is committed together with its views. A stage runs again only when the content of its inputs
changes. Each keeps a hash of them in a ``.sum`` file beside its checkpoint.

``make place`` ends with the floorplan check, and ``make signoff`` runs the
whole sign-off on the final layout and then every own check, each on the same
layout. ``tests/ci.sh`` runs the function tests and the whole flow with its
checks, and prints each step's time.

What a new block supplies
-------------------------

One set of scripts builds every block. A block is named by ``BLOCK`` and
builds in a folder of its own (``BUILD``). The three-lane block is the
default, and the four-lane derivative runs as ``make l4-TARGET``, which calls
the same target with ``BLOCK=fallow_fac_l4``, ``BLOCK_DESIGN=l4/design.json``
and ``BUILD=build/l4``. A new block supplies:

- RTL, with its file list, top, clocks and resets in a description file
  (``design.json``, or ``l4/design.json`` for the derivative, whose sources
  ``make l4-src`` derives).
- A settings file ``flow/blocks/<block>.tcl``, arranged by stage:
  utilization, growth, aspect, margins, halo and channel widths for the
  floorplan, the rows of lanes, the west column and the end of each lane's
  region that its SRAM takes, pin layers and corner pins, grid pitches,
  placement density, clock trunk, skew bound and whether the clock-tree stage
  repairs slew and load again, routing adjustments and fill cells.
- A sign-off configuration ``signoff/<block>.toml`` that includes the block's
  locked limits, with its own ``[[rebuilt]]`` views and ``[[fault]]`` entries
  on its build folder.

Everything else is found by query on the netlist: SRAMs by role from their
instance names (``sram_pattern`` in the settings), lanes from the lane
SRAMs, pin bands from the nets at each SRAM pin, regions and trunks from the
core. The constraints (``constraints/fallow_fac_func.sdc`` and
``fallow_fac_shift.sdc``) name ports and flat cell paths only, so they serve
every block with the same units. Port sides stay in ``flow/pins.tcl`` and
``PIN_SIDES`` of ``scripts/check_floorplan.py``, which both blocks share.

The two blocks' settings differ in these lines:

============================ ================== ========================
setting                      ``fallow_fac``     ``fallow_fac_l4``
============================ ================== ========================
``top``                      ``fallow_fac``     ``fallow_fac_l4``
``error_channel``            120 um             0
``lane_rows``                1                  2 (a U)
``error_column``             0                  120 um
``pin_channel``              240 um             255 um
``equalizer_channel``        160 um             255 um
``lane_density``             0.62               0.65 (unused)
``lanes_set_height``         1 (default)        0
``die_area_max``             5,800,000 um2      6,530,000 um2
``planned_utilization_max``  (0.623)            0.630
``routed_utilization_max``   (0.623)            0.635
``west_lane_reach``          0 (default)        120 um
``lane_sram_ends``           east for each      west, middle, east, west
``lane_channel``             0                  40 um
``error_registers``          (none)             the error unit's outputs
``error_region_at``          (none)             ``fft_channel``
``equalizer_pattern``        (none)             ``u_equalizer.*``,
                                                ``u_egress.*``
``equalizer_region_density`` (none)             0.67
``equalizer_reach``          0 (default)        700 um
``adopt_subtrees``           (none)             1
``cts_repair_design``        1                  0
``clock_gates_to_loads``     (none)             1
``sram_clock_lead``          (none)             0.03 to 0.30 ns
``sram_input_slew``          (none)             0.45 ns
``sram_output_load``         (none)             0.045 pF
============================ ================== ========================

The three-lane block's ECO build (``BLOCK_DESIGN=eco/design.json``) reads
``flow/blocks/fallow_fac_eco1.tcl``, which sources the block's settings and
sets ``planned_utilization_max`` 0.627 and ``routed_utilization_max`` 0.632;
the frozen design keeps the values in brackets.

A setting that a block leaves out keeps the behaviour that the three-lane
block was released with, so its final DEF and views stay byte for byte those
of 3b87676 (checked at 5c4016a, ``runs/l4_closure.rst``, and again with the
equalizer region's patterns and reach and the tree stage's wider search,
``runs/eco2.rst``). The plan's section
Four-lane derivative gives the reason for each of the derivative's values.

A block may also bring its own stage margins and layer table as
``flow/blocks/<block>.margins.csv`` and ``<block>.layer_rc.csv``, which
replace ``flow/setup/margins.csv`` and ``layer_rc.csv`` for it. The
derivative has its own margins (synthesis 0.40 ns, placement 0.55 ns) and
its own layer table, the common one with Metal2's capacitance at 0.1361
fF/um, the mean of its fits on two ECO 3 layouts (``runs/eco3.rst``).

Where a block names ``sram_input_slew``, the weak-driver step after hold
repair also buffers every SRAM input whose estimated slew is over it. On the
derivative the estimate read 0.50 ns on a net that extracted to 0.61 ns,
over the macro's 0.595 ns.

The derivative's tree stage leaves out the electrical repair after the
tree. There it buffered 14,270 nets against crosstalk, and the legalizer then
moved clock gates by up to 904 um and spread the tree from 0.19 to 1.51 ns
(``runs/l4_first_pass.rst``). The three-lane block keeps the repair, so that
its layout stays as released.

What comes from the kit set-up
------------------------------

``flow/setup/kit.py`` reads the installed kit and writes ``build/setup/``.
The technology and standard-cell LEF are the open flow's copy of the kit's,
which sign-off loads the layout with. Standard-cell and SRAM Liberty are the
installed kit's own (standard cells revision 0.1.4), and sign-off's corners
in ``signoff/fallow_fac.toml`` name the same files. The open flow's copy of
the standard-cell Liberty is an older revision (0.1.3), 1 to 2% faster at
the slow corner, and ``make check-kit-liberty`` fails on it.

======================== =================================================================================
file                     contents
======================== =================================================================================
``kit.tcl``              kit paths, the barred cells, hold cells, clock buffers and inverters, clock gate,
                         lockup latch and SRAM names
``dont_use.txt``         plain flops, latches, plain clock gates, tri-states, delay cells and the
                         library's own barred cells, so synthesis maps to scan flops only
``hold_cells.txt``       the delay cells, freed only for hold repair
``clock_cells.txt``      buffers and inverters of drive 4 and up, and ``sg13g2_slgcp_1``
``scan_flops.txt``       the scan flops that the scan swap maps to
``cell_area.csv``        each cell's area, for the unit counts
``tracks.tcl``           the routing tracks
``layer_rc.tcl``         estimates from ``flow/setup/layer_rc.csv``, capacitance 1.12 times at the slow
                         corner and 0.88 times at the fast one, as sign-off scales the kit's rules
``margins.tcl``          each stage's setup and hold margin from ``flow/setup/margins.csv``
``kit_rc.csv``           the kit's own layer figures, for comparison with the fit
======================== =================================================================================

The cell lists come from the Liberty by function, so a new kit release needs
no edit. The layer table and the margins in ``flow/setup/`` are this block's
measurements and serve the next block as its starting values.

The set-up is regenerated by ``make setup``, or by any stage target. Its
hash covers ``kit.py``, both tables and every kit file that ``kit.py``
reads (``python3 flow/setup/kit.py --inputs`` lists them), so a new kit or a
changed table rebuilds the set-up and every stage after it. ``kit.py`` stops
when a kit file is missing or a cell class comes out empty.

Fitting the set-up to a new block
---------------------------------

The first routed layout of a new block refits the layer table and the
margins.

1. Build through ``make gds`` with the tables as they stand.
2. ``make fit-layer-rc`` extracts the routed layout with the kit's rules and
   fits each signal layer's resistance and capacitance and each cut's
   resistance over all nets. It writes the proposed table to
   ``build/checks/layer_rc_fit.csv`` and never over
   ``flow/setup/layer_rc.csv``, and fails where a table value is more than
   10% off the fit (layers with at least 2% of the signal wire).
3. The fitted rows go into ``flow/setup/layer_rc.csv`` by hand, with a run
   record. On this block the Metal5 capacitance moved 14% between two
   layouts, so the table holds the mean of two fits (Wire table, estimates
   and stage margins, section The next run).
4. ``make stage-losses`` compares each stage's slack at its end (after its
   own repair, synthesis with its margin given back) with the next stage's
   first timing (before that stage's timing repair), over the next stage's
   500 worst endpoints with reset pins left out. It prints the median, the
   95th percentile and the margin that the 95th percentile gives, rounded up
   to 0.05 ns, and fails where a margin of ``flow/setup/margins.csv`` is
   under its loss. On this block the synthesis row fails: its loss is wire
   delay on SRAM read paths that placement's repair recovers, and it grew
   with the margin (Wire table, estimates and stage margins, section One
   measure for all four stages).
5. The margins go into ``flow/setup/margins.csv`` with their reasons, and the
   block is built again from synthesis. Both checks then run on the second
   layout, as ``make signoff`` does.

Own checks
----------

============== ================================== ====================================================
check          target                             holds
============== ================================== ====================================================
floorplan      ``make place``                     utilization 52% to 64%, a 3:2 die within one site,
                                                  SRAMs in R0 or MX with 40 um halos clear of rows,
                                                  facing pin edges at least 80 um apart, pins on their
                                                  sides and on Metal1 to Metal5, signal wires on
                                                  Metal1 to Metal5, region densities at most 70%
placed timing  ``scripts/check_placed_timing.py`` placement's setup slack at least -5% of the period
early sign-off ``make early``                     sign-off's constraint checks on the placed design
routed         ``scripts/check_routed.py``        no negative setup or hold slack at any corner of
                                                  the router's extraction, no router DRC and no
                                                  antenna violation
scan shift     ``make scan-sim``                  a pattern through all 16 chains at 20 MHz, each
                                                  chain as long as stitched
equivalence    ``make equivalence``               the netlist equal to the RTL, with ``scan_en`` at 0
clocks         ``make check-clocks``              insertion at most 3.0 ns and skew at most 0.6 ns
                                                  over every sink, SRAM clock pins included, both
                                                  modes, three corners, extracted; where the
                                                  settings lead the SRAM clocks, each SRAM clock
                                                  pin ahead of every register on its pins
utilization    ``make check-utilization``         the floorplan check on the routed layout, with
                                                  utilization 61.5% to 62.3% (to the block's
                                                  ``routed_utilization_max`` where it has one) and
                                                  every region, pin bands included, at most 70%
correlation    ``make check-correlation``         global-route against extracted setup slack within
                                                  0.39 ns (5% of the period) on the 500 endpoints
                                                  with the least extracted slack (slow corner,
                                                  ``func``), every one timed at global route
stage losses   ``make stage-losses``              each setup margin at least its stage's measured loss
layer table    ``make fit-layer-rc``              every table value within 10% of the fit on the
                                                  routed layout
kit Liberty    ``make check-kit-liberty``         no negative setup or hold slack with the installed
                                                  kit's standard-cell Liberty, both modes, slow and
                                                  fast corners, one corner a session, and the set-up
                                                  naming that revision
view budgets   ``make view-budgets``              each timing view's worst setup and clock-to-output
                                                  per interface within the port budget, with the
                                                  insertion measured by ``make check-clocks``
extra DRC      ``make extra-drc``                 no marker from the kit's extra rules, which sign-off
                                                  leaves out of a release of this size, every rule
                                                  run; the deck split into ``THREADS`` one-thread
                                                  parts (about an hour at four, not in
                                                  ``make signoff`` or CI, which runs it on a sample)
reset assert   ``make reset-crossings``           on the final netlist, no flop that the front-end
                                                  or AXI4-Lite port reset clears at once reaches a
                                                  flop outside the same clear, but two synchronizer
                                                  first stages allowed by name (ECO 2 blocks only)
============== ================================== ====================================================

Each own check has a planted fault in ``signoff/fallow_fac.toml``, a bad
input that it must catch, and sign-off's ``faults`` check runs them all. The
function tests (model, bench, four-state run, reset order, lane counts) run
ahead of the layout in ``tests/ci.sh`` and are not part of the flow.

Run time on this block
----------------------

Wall time of each stage in the release 1.0.1 run, a clean clone of commit
3953ec3 built by ``make signoff`` at the Makefile's ``THREADS=4``
(114,326 synthesized cells, 10 SRAMs; Sign-off runs, section Release 1.0.1),
with CI running in another clone at the same time. A stage's time runs from
the writing of its ``.sum`` file to that of its log (to the GDS for the last
stage). The step times are those that the stage logs print.

============================ ======== =====================================================
stage                        wall     longest steps
============================ ======== =====================================================
synthesis, scan swap, counts 21 s
floorplan, pins, power grid  3 s
placement, scan chains       43 s     global placement 25 s, timing repair 9 s
clock tree, hold repair      157 s    timing repair 48 s, electrical repair 22 s, tree 20 s
global route, antennas       36 s     global route 5 s, timing repair 4 s
fill, detailed route         47 s     detailed route 18 s
final database, GDS          19 s
hand-off views               46 s     one session a corner
set-up to views              6.2 min
own checks                   7 min
whole sign-off               32 min   sign-off alone, within ``make signoff`` (46 min)
============================ ======== =====================================================

Functional ECOs
---------------

A change of function goes in as patches to a copy of the frozen RTL, bench
and model, which stay as they are and keep building and signing off.

- The patches of ECO 1 (``eco/``) and ECO 2 (``eco2/``) are applied in that
  order by ``make eco-src`` to a copy under ``build/eco/src``, which
  ``eco/design.json`` describes. ``make eco-cases`` writes the bench's cases
  from the patched model. ``make eco-bench`` runs the patched bench with the
  configuration's extra bench, ``make eco-bench-frozen`` shows that it fails
  on the frozen RTL, and ``make eco-bench-released`` that each run ECO 2 adds
  fails on release 1.1's RTL.
- ``make eco-TARGET`` runs any flow target on the patched copy in
  ``build/eco``, and ``make signoff-eco`` builds the layout, runs the own
  checks and signs it off with ``signoff/fallow_fac_eco1.toml``. The
  derivative is derived from the same copy.
- A change that adds no flip-flop can instead be made on the routed database.
  Release 1.1 made ECO 1 so, with ``flow/eco1.mk`` and ``flow/eco1.tcl``
  (ECO 1 on the routed layout). Release 1.2 lays the block out anew, since
  ECO 2 adds 169 flip-flops, and those files no longer build. They run at
  commit 6a6b513.

