ECO 2 and the new layouts
=========================

ECO 2 mends five function defects that releases 1.0.1, 1.1 and 2.0 share.
The RTL changes need 169 new flip-flops, so both blocks are laid out anew from
the patched copy (ECO 1 and ECO 2), the three-lane one as release 1.2
(``fallow_fac_eco1``) and the derivative as release 2.1. Figures are from the
working build of 8076141 for release 1.2 and of 35b4e27 for release 2.1,
unless a line names another run.

The defects
-----------

=========================== ================================================= ==========================================================
defect                      cause                                             mend
=========================== ================================================= ==========================================================
alignment dropped ahead of  the canceller passed the flush's realignment to   ``realign_wait`` holds it until the slot's error has passed
the sample the lanes finish the collector in any slot cycle, before the       the collector (slot cycle ``NUM_LANES + 137``)
                            error of the slot in progress
every reference taken as +1 the plan took the transmitted reference as +1,    each reference is combined with the held estimate of its
                            so the estimate averaged +H and -H                carrier, its sign decided from ``soft_re`` and removed
                                                                              before it is stored
FIFO write pointer at       both synchronizers behind the pointer clear were  the flush answer's synchronizer has no reset, so the clear
power-up                    held by ``fe_aresetn`` and rose on one edge       holds while ``fe_aresetn`` is low
clear in a setup window     ready flops cleared at once fed the load enables  the interface state takes its reset on an edge from a plain
                            of flops with no clear                            synchronizer, and only port copies clear at once
``sym_tvalid`` in reset     the egress was cleared only by the core reset,    ``u_egress.stream_open``, cleared from the pin, gates
                            up to 120 ns after the pin                        ``sym_tvalid`` and the egress's view of ``sym_tready``
=========================== ================================================= ==========================================================

Bench
-----

The new runs stand in an extra bench of each configuration, since the bench
holds twelve runs at most. ``make eco-bench-released`` runs the patched bench,
model and cases on release 1.1's RTL (ECO 1 without ECO 2), where each new
run must fail:

=================== ===================================================================
run                 on release 1.1's RTL
=================== ===================================================================
fe_reset_slot       ``STATUS.aligned reads 1 after 10 of 11 fe resets in slot m``, and
                    at two of three phases ``SYMBOL_COUNT 0`` and ``0 beats left, 504
                    expected``
fe_late_release     ``SAMPLE_COUNT`` 15, 9, 14 and 15 after the 10 beats (seeds 12, 13,
                    14, 20)
sym_reset           ``sym_tvalid`` unknown on 2 edges at power-up, high on 8 edges with a
                    beat waiting, on 3 (3 beats taken) while beats flow and on 4 in a run
                    of beats
reference_bpsk      first mismatch at beat 1,008 (symbol 2)
=================== ===================================================================

``backpressure``, ``config_changes`` and ``boundaries`` fail there too: their
cases come from the new model, and in each some reference arrives more than
90 degrees from its held estimate after a window move of one sample or next
to a neighbor that the canceller has not yet removed, and is now decided -1.
On the patched copy all 18 runs pass (``make eco-bench``, 255 s in the
simulator). ``make eco-xcheck``, ``eco-reset-order``, ``l4-xcheck`` and
``l4-reset-order`` pass.

The case generator of ``reference_bpsk`` counts the sign decisions of the
model's soft symbols against the QPSK sent. Symbols 2 to 5 err on 17.36% with
the old rule (symbol 5 on 69.4%, as the smoothed estimate turns over) and on
0.00% with the new one, at three and at four lanes. The generator fails over
1%.

Reset assertion
---------------

Sign-off's crossings check does not judge reset-domain crossings. The reset
entries narrowed to their chains (one entry a pin, ``to`` naming its
synchronizer's stages) pass on the release 1.0.1 netlist as on the new one
(``--only crossings``, 8 of 8 on 6a6b513 with the narrowed entry, 11 of 11 on
release 1.2), so that check cannot fail on the defect. ``tb/pending`` holds it
as a ``tool:`` row, and the own check ``make reset-crossings`` stands in. It
follows each flop that a port reset clears at once through combinational
cells and fails on any flop that the same clear does not reach:

=============================== =========================================== ========
netlist                         hazards                                     verdict
=============================== =========================================== ========
release 1.0.1, routed           732: ``axil_wready``, ``axil_awready``,     FAIL
(``u_axil_reset``,              ``axil_arready`` into the write request,
``u_fe_reset``)                 address, data, bytes and read address;
                                ``fe_tready`` into ``write_count``,
                                ``write_gray`` and the 648 storage flops
release 1.2 and 2.1, routed     none beyond the two synchronizer first      PASS
                                stages that are allowed by name
planted fault                   ``u_regs.port_open -> u_regs.request (D)``  FAIL
=============================== =========================================== ========

Layout
------

The first run stopped in placement: the synchronizers that the front-end and
AXI4-Lite resets now clear on an edge had a gate between their stages, and the
scan stitching found ``u_ingress.g_read_sync[0].u_sync.first_stage`` feeding
no flop of its clock. ``fac_sync`` now clears only the first stage on the
edge, and the output follows one edge later, so the chain stays plain. The
sign-off entry for those synchronizers names the two synchronized resets
under ``gated_by``.

ECO 2 adds 0.75% of cell area, which took both row searches past the
specification's die area. The floorplan now keeps the largest row count within
``die_area_max`` while it plans at most 0.3 points over 62%:

============ ===================== =============== ======== ======== ===========
block        row search            kept            planned  placed   routed
============ ===================== =============== ======== ======== ===========
three lanes  509 rows, 5.82 mm2    508 rows,       61.7%    60.6%    62.0%
                                   5,794,903 um2
four lanes   541 rows, 6,553,968   539 rows,       62.2%    60.9%    62.3%
             um2                   6,507,271 um2
============ ===================== =============== ======== ======== ===========

The derivative's equalizer gained 900 cells, and its region, capped in width
by the FFT's span, planned 68.3% and reached 72.2% routed at the 240 um
channel of release 2.0, over the 70% limit. A 260 um channel brought it to
63.8% placed, but that layout missed the clock check after extraction: skew
0.616 ns, and FFT0's clock pin 62 ps after its earliest pin register. The
equivalence check failed on the same layout at
``u_fft.bank[2].u_sram.u_macro.A_CLK``: the tree stage, looking for a
nearby ungated clock net to lead FFT2's pin, had hung it on the
``axil_aclk`` trunk, which runs beside ``core_clk``'s. It now takes only nets
of the pin's own clock.

The derivative's layout then came from trials of the FFT datapath channel
and the equalizer channel, each in a clone with the same netlist and six
threads (``runs/runs.rst``). Only 255 um for both met the region limit, the
clock check and setup after extraction. 250 and 255 um left recovery on the
core reset tree at -0.088 ns, a chain of some 40 repair buffers into lane 1,
and 250 and 250 um the equalizer region at 70.4%.

==================================== ======== ======== ========= ======== =====
run                                  setup    hold     overflow  DRC      util.
==================================== ======== ======== ========= ======== =====
three lanes, routed                  +0.405   +0.075   32        0        62.0%
four lanes, 240 and 240 um, routed   +0.247   +0.065   64        0        62.3%
four lanes, 240 and 260 um, routed   +0.064   +0.064   54        0        62.4%
four lanes, 255 and 255 um, routed   +0.325   +0.062   20        0        62.3%
==================================== ======== ======== ========= ======== =====

Slack is the router's estimate at the slow corner (setup) and the fast one
(hold), in ns, and overflow is global-route tracks, which the detailed router
clears on both blocks.

Stage losses and layer fit
--------------------------

On the 255 and 255 um layout above, the derivative's synthesis row of
``make l4-stage-losses`` missed: a loss of 0.812 ns at the 95th percentile
against its 0.40 ns margin. The endpoints were the egress's ``sym_tdata``
registers, whose load enable ECO 2 takes through one more gate from
``sym_tready``: synthesis gave them +1.1 to +1.8 ns, and placement's first
timing -0.3 to -0.8 ns, where a drive-1 port buffer drove 0.24 pF towards the
egress. The egress's 448 cells stood from x = 987 to 2,983 um, with half of
them west of x = 1,522 um, while its ``sym_*`` pins stand on the east edge at
x = 3,124 um: the equalizer's region is a fence, and of the egress only 28
cells had found room in the channel that the plan gave to both. On the 240
and 260 um layout the layer fit also missed (Metal2 capacitance 11.2% over
the table), and on the 255 um one it passes.

The egress and the SRAM clock search
------------------------------------

The region's patterns became a list, and the derivative's names the egress
beside the equalizer. Each run below is a clone with the same netlist
(SHA-256 equal to the release layout's) and six threads; the losses are the
95th percentiles of ``make l4-stage-losses``, against margins of 0.40 ns
(synthesis) and 0.35 or 0.55 ns (placement):

================================= ========= ========= =================================================
run                               synth.    place     result
================================= ========= ========= =================================================
egress in the region, width held  0.151     0.437     equalizer region 70.9% routed (limit 70%), placement
east of FFT2's halo                                   row over 0.35 ns; clock check passed
and a reach of 200 um west        0.146     0.535     region 66.3% placed; placement row over 0.35 ns, the
(``equalizer_reach``)                                 most in lane 2's ``write_word`` pin registers, clocked
                                                      0.27 ns before the lane's logic; stopped
and a placement margin of 0.55 ns 0.146     0.462     every own check passed but the clock check: lane 0's
                                                      SRAM clock pin 0.008 ns after its earliest pin
                                                      register at the fast corner after extraction (the
                                                      tree stage's estimate was 0.024 ns ahead, under its
                                                      0.03 ns aim, since a level up was over 0.30 ns early
                                                      at the slow corner)
and a level up with a weaker      0.146     0.462     lane 0 as before; stopped
last buffer
and a lead bound of 0.40 ns       0.146     0.462     lane 0 as before, a level up still over the bound;
                                                      stopped
and every net within 600 um in    0.146     0.458     lane 0 on a trunk net 514 um away, 0.189 and 0.089 ns
the tree stage's search                               ahead by estimate, 0.138 and 0.044 ns after
                                                      extraction; the release layout
================================= ========= ========= =================================================

A probe on the third run's tree stage hung lane 0's last buffer on each
``core_clk`` net in turn, nearest first, and stopped at the 89th (540 um),
a net that may not be touched. Of the 24 nearest, which the search had
tried, none put the pin 0.03 to 0.30 ns ahead at both corners (the one most
ahead at the fast corner, 0.300 ns, was 0.719 ns ahead at the slow one), and
of the 88 only the trunk net ``clknet_5_0_0`` at 514 um did, with 0.185 and
0.069 ns. The search now tries every net of the pin's own clock within
600 um. ``make l4-signoff-block`` on E6's layout at f41bcd8 passed every own
check and ended in ``SIGNOFF PASS`` (``runs/signoff.rst``). The placement margin is the largest 95th percentile of the runs
with the egress in the region, 0.535 ns, rounded up, as the table's rule
says; the release layout loses 0.458 ns against it.

The three-lane layouts use none of these settings: with the new scripts,
``make eco-gds`` and ``make gds`` ran the floorplan and tree stages again,
which wrote the same databases, so no later stage ran, and release 1.2's and
the frozen block's final DEF came out byte for byte as before (SHA-256).

Not run
-------

- The ``--release`` runs of the three configurations.
- The kit's extra DRC rules on the new GDS files.
- A metal-only ECO: the new flip-flops need scan chains and a clock tree.
