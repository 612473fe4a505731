Design review
=============

The plan was reviewed against the requirements before design work. Each row
gives a case that failed on the plan as first written, its severity, the fix
now in the
specification (``doc/plan.rst``, ``doc/interface.rst``), and the test or run that
covers it. A second set of cases (S1 to S5) came from a later reading of the
plan and the requirements.

Bench runs are named as in ``tb/fallow_fac_tb.sv`` (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Replica lines of 34 positions, each lane passing on its last one, leave
       no tap at delays 32, 33, 66, 67, 100 and 101, and the filter centre
       (about 66) falls in a hole.
     - medium
     - Lane ``l+1`` loads position 0 from lane ``l`` position 31 through a
       boundary register on the free-running clock. Positions 32 and 33 are a
       local copy of the next lane's 0 and 1. Taps are contiguous,
       ``32 * NUM_LANES`` of them.
     - Bit-exact comparison with the model in every model-driven run. The
       workload channel puts the neighbors' second path on a lane boundary.
       The same check at ``NUM_LANES`` 2 and 5 is a project test outside the
       sign-off bench.
   * - R2
     - An ``axil_aresetn`` edge just before a core edge clears strobe, address
       and data flops at different times, so a partly cleared write lands.
       ``fe_aresetn`` clearing the FIFO read side mid-cycle can put the delay
       and neighbor paths a sample apart, and a Gray pointer can jump.
     - high
     - A reset clears asynchronously only flops of its own domain. Write
       request, address and data have no asynchronous clear. Another domain
       sees a reset through a two-flop synchronizer. The read side flushes by
       copying the synchronized write pointer.
     - ``reset_phases`` (each reset in each phase of a write and of a FIFO
       transfer) and ``reset_fe``. Sign-off's ``crossings`` check on the
       routed netlist traces each reset through its synchronizer
       (``runs/signoff.rst``).
   * - R3
     - The delay SRAM holds X after core reset, every coefficient update takes
       an X operand in slot 2, and every soft symbol after it is X.
     - high
     - The initialization sweep clears the delay SRAM with the others, in the
       same 512 cycles.
     - ``reset_core`` from a random start state, and the four-state
       simulation in ``tests/xcheck``.
   * - R4
     - A one-cycle AXI4-Lite strobe is taken on two core edges, so a clear can
       act twice, and a short core pulse can be missed by the slower clock.
     - medium
     - Each write toggles a request bit and the core makes one strobe from the
       change. Core events are sticky levels. The cycle on which a write acts
       and the outcome of a clear against an event are in
       ``doc/interface.rst``.
     - ``axil_collisions``.
   * - R5
     - A 20,000-cycle run is 117 samples, too short to show whether a reset
       kept or cleared the coefficients, since the first soft symbol after it
       leaves about 382,000 cycles later.
     - medium
     - Coefficient and estimate read-back over AXI4-Lite lets a short run tell
       kept from cleared. One long run per reset compares soft symbols with the
       model. A symbol is 2,160 x 171.33 = 370,080 core cycles.
     - ``reset_phases`` (read-back), ``reset_core`` (from a random start
       state), ``reset_fe``, ``reset_both``: each runs one symbol after its
       reset and reads back coefficient, estimate and reference words. After
       a core reset that symbol's soft output is zero, since the estimates
       start cleared, so the read-back carries the check there. Run times
       are in ``runs/bench.rst``.
   * - R6
     - Clocking an SRAM 0.6 ns early spends the whole skew limit once OCV is
       applied, and setup does not need it. Hold into the SRAM pins does: 0.85
       to 1.06 ns against about 0.4 ns of clock-to-output.
     - high
     - Each SRAM is clocked from the leaf level of its own pin registers with
       no offset. Hold into SRAM pins is padded with delay cells in the pin
       band. ``A_BM`` is tied high.
     - ``make check-clocks`` (insertion and skew over every sink, SRAM clock
       pins included, both modes and all corners) on the routed database in
       CI, and sign-off's hold slack on the SRAM pins at every corner
       (``runs/routing.rst``, ``runs/signoff.rst``).
   * - R7
     - With 40 um halos the SRAMs take 2.14 mm2 of a 2,850 x 1,900 um core,
       the cells come to 74 to 77% after the tree and repairs, and the lane
       field sits at 92% while the east column is at 16%.
     - high
     - 62% utilization is held on the routed database, giving a core of about
       3,120 x 2,080 um. EQ0 and EQ1 move to a third macro row, so the lanes
       get the full width. The floorplan script reports region densities
       (at most 70%).
     - Floorplan-target script in CI on every placed run, and again on the
       routed database (``make check-utilization``). The later three-lane
       floorplan replaced the third macro row (T1).
   * - R8
     - Without a full-adder cell a 16 x 16 product is 900 to 1,200 cells, so
       the FFT and an equalizer that combines a carrier a cycle are 6,000 to
       16,000 cells over their budgets.
     - medium
     - The equalizer takes one carrier every four cycles with one complex
       multiplier and one squarer. Budgets are 13,000 cells for the FFT and
       6,000 for the equalizer. The first synthesis sets ``NUM_LANES``.
     - Per-unit counts of the first synthesis in ``runs/``, and
       ``FIGURE fft_busy_cycles`` in the workload.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At step sizes that keep misadjustment below 1% (2^-14), an update
       ``mu e x`` is below half an LSB of a 16-bit coefficient, so rounding
       leaves every coefficient at zero and truncation drifts. A bit-exact
       model does the same, so comparison alone cannot show it.
     - high
     - Stochastic rounding with a per-lane LFSR dither, identical in the
       model. The depth is checked against a floating-point LMS.
     - ``scripts/check_cancellation.py`` and bit-exact comparison in every
       model-driven run.
   * - S2
     - After an odd number of writes a core-only reset clears the core's copy
       of the request bit but not the bit itself, so the last write is
       replayed after release. An axil reset that clears the request bit does
       the same.
     - medium
     - During either reset, and until both domains have left it, the core's
       copy follows the request bit with the strobe suppressed.
     - ``axil_collisions`` (each reset after an odd and an even number of
       writes).
   * - S3
     - With collection ending exactly at the next boundary, a boundary one
       sample early either cuts the collection short or restarts it, and a
       symbol is lost about every 23 symbols at 20 ppm.
     - medium
     - A started collection always takes 2,048 samples. A separate counter
       times the next guard interval.
     - ``boundaries`` (spacing of 2,159 samples, a too-early boundary, a
       guard restart and a missing boundary) and ``backpressure`` (spacing of
       2,161 samples).
   * - S4
     - A ring of 245 words cannot hold two symbols of 126 words, and nothing
       said whether the equalizer overwrites unread soft symbols or stalls the
       FFT.
     - medium
     - Room for a whole symbol is checked before each readout. A symbol that
       does not fit is dropped whole, estimates are still updated, and the
       loss is reported in ``STATUS``, ``DROP_COUNT`` and ``sym_tuser``.
     - ``backpressure``.
   * - S5
     - ``core_rst_n`` reaches the other domains through synchronizers, so
       ``fe_tready`` and the AXI4-Lite readies stay high for two or three
       cycles after the core is already in reset, and a transfer can be
       accepted and lost.
     - medium
     - ``core_rst_n`` first closes the ports, and the core's own reset asserts
       only when their closed state has come back. The minimum reset length
       covers that handshake.
     - ``tests/reset_order`` (``tools/reset_order.sh``, in CI), a bench that
       looks inside the block, since a beat taken in the window would be
       cleared by the same reset and no port-level run can tell the two
       apart. It pulses ``core_rst_n`` 120 times at stepped phases against
       both port clocks while both ports are busy, and checks that no
       handshake completes with the core reset asserted and that both ports
       read closed before it asserts. With the wait for the ports taken out
       of the RTL it fails.

Review of the three-lane plan
-----------------------------

The first synthesis moved the plan to three lanes, a filter span of 96 taps
and one row of lanes along the south edge. That plan was reviewed in the same
way, from the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Worked from the area per cell, the east column (three macro rows, the
       FFT and equalizer channels, the error strip and lane 2) comes out 120
       to 180 um taller than a 3:2 core at 62%, while the west column has
       about 0.5 mm2 unused.
     - high
     - The floorplan script sizes the core from the measured cell area and
       grows it until the stack and the lane row fit. At three lanes it gave
       a 2,959 x 1,973 um core (6.05 mm2 die) and placed with every region
       under 70%.
     - ``scripts/check_floorplan.py`` in CI (utilization window and region
       densities). Column heights are not checked on their own.
   * - T2
     - ``axil_collisions`` and ``reset_phases`` ran with no samples, so no
       counter met a clear, the lane SRAMs were never busy for a read-back,
       and coefficient read-back after an fe or axil reset read zero whether
       kept or cleared.
     - medium
     - Both runs stream samples before the meetings and resets they check.
     - ``axil_collisions``, ``reset_phases``.
   * - T3
     - ``config_changes`` compared one symbol after its core reset, whose soft
       output is all zero, so a wrong step size or source went unseen.
     - medium
     - The changes land during a second symbol's collection, and coefficient
       and reference words are read back after each.
     - ``config_changes``.
   * - T4
     - A second ``READBACK_SEL`` write while a lane read-back waits for its
       SRAM left open whether the first request could still overwrite the
       data later.
     - medium
     - A ``READBACK_SEL`` write cancels a read-back still pending, so only
       the memory named last answers, when it comes at least four
       ``axil_aclk`` cycles after the one before. At the slave's least spacing
       of three cycles an idle lane's answer still lands, and the equalizer
       never cancels its own. The interface specification states this as a
       known limitation, and software waits for ``readback_done``.
     - ``axil_collisions`` (three back-to-back cases at three and four
       cycles).
   * - T5
     - The delay unit hands ``r(n)`` over in slot ``n`` but the error unit
       uses it in slot ``n + 1``, after ``r(n + 1)`` has arrived, which invites
       a one-register error unit that is one sample off.
     - low
     - The unit boundary table says the error unit keeps ``r(n)`` until it is
       used. The RTL keeps it.
     - Bit-exact comparison in every model-driven run.
   * - T6
     - The clock-tree stage's setup margin (0.15 ns) cannot cover the 0.6 ns
       that the synthesis row says is lost between the tree and global route.
     - low
     - Each margin is set from the slack that the stage loses to the next
       stage's first timing, read the same way for all four stages, before
       the next stage's own repair. On the release 1.0.1 layout the tree
       lost 0.24 ns at the 95th percentile to global route and global route
       0.06 ns to extraction, against margins of 0.25 and 0.10 ns.
     - ``make stage-losses`` and ``runs/margins.rst``. Every stage is within
       its margin, synthesis included (0.17 ns against 0.20 ns).
   * - T7
     - The core centre, where the planned H-tree would start, falls on an
       equalizer SRAM, and the east arm runs over macros.
     - low
     - The tree is a placed trunk of drive-16 buffers from the southwest
       corner to the core centre's nearest free row, with the tree builder
       below it bounded in skew. An H-tree was tried and gave more spread.
     - ``make check-clocks`` on the routed database in CI
       (``runs/routing.rst``).

Review of ECO 1
---------------

The read-back rule of release 1.1 (``doc/interface.rst``, section When
requests meet) and the RTL change were worked through, cycle by cycle, by a
reviewer who had no part in the change, with the requirements, the plan and
the change in hand. Cases worked and found right are listed as well, so that
the record shows what was covered. Bench runs are those of the ECO's patched
bench (``eco/tb.patch``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - case
     - severity
     - fix
     - covered by
   * - E1
     - The same lane named again, the second write taken on the edge on
       which the lane reaches pass cycle 132, so that the older read leaves
       the SRAM. The canceller drops the older answer on E + 4 but clears
       its target with it, and the new word, read on time, is never passed
       on. ``readback_done`` stays low until the next write.
     - high
     - The canceller clears the target only for an answer that it passes on
       (``readback_answer && !(|readback_request)``).
     - ``readback_select``, pass-end sweep with the same lane named second
       (23 offsets). It fails on the change without the fix (offset -8, "the
       memory named second never answered").
   * - E2
     - An older answer on E + 1 (an idle lane at a spacing of four, an
       equalizer at three or four) still sets ``readback_done`` for one core
       cycle and loads its word before the write clears the bit on E + 2,
       against the first wording's "cancels every read-back that it finds in
       flight".
     - low
     - The rule now cancels every read-back not answered by E + 1 and says
       that such an answer is loaded for one cycle. A read issued after the
       write's response never sees it.
     - ``readback_select``, lane then missing memory at four cycles, with
       STATUS read on the write's edge.
   * - E3
     - The register map said that a missing memory "leaves readback_done
       low", though the write clears a bit that may be high. The reset
       bullet said "cancels" where an answer that arrives while the ports
       close is loaded and then cleared by the reset.
     - low
     - Both notes reworded to what the RTL does.
     - ``readback_select``, every missing memory number, and core resets
       alone on a waiting lane, an idle lane and EQ1.
   * - E4
     - The interface gives no edge at which a register read samples the
       core. A STATUS read taken on E + 8 already sees a lane answer of
       E + 9.
     - none
     - The sampling edge is stated next to the read-back rule.
     - ``readback_select``, idle answer windows (lane seen on E + 8 to
       E + 9).
   * - E5
     - The equalizer's latest answer, E + 9, rests on no side being held for
       more than three cycles in a row. By the RTL the longest hold is a
       carrier or update write, a ring write or update read, and a delayed
       egress read. Measured in the workload with ``sym_tready`` patterns,
       no hold of four was seen, but no read-back was timed into the start
       of a three-cycle hold.
     - none
     - None. E + 9 itself has not been observed.
     - ``readback_egress`` (213 equalizer read-backs against egress, none
       after E + 9). Listed as a weakness in ``runs/bench.rst``.
   * - E6
     - Pairs of writes at three to ten cycles over every pair of memory
       kinds, the same lane twice and EQ0 to EQ1 included; older words on
       E + 2 and later; missing memories after an older read-back in
       flight; lane answers from E + 9 to E + 141; ``axil_aresetn`` alone
       from E to E + 8; writes with partial or no strobes.
     - none
     - None needed.
     - ``readback_select`` and ``readback_egress`` (pairings at every
       spacing, pass-end sweep, missing memories, strobes, resets).
   * - E7
     - The frozen bench's ``axil_collisions`` expects the release 1.0.1
       rule (a lane word arriving after a missing memory is named).
     - medium
     - The patched bench expects the new rule there.
     - ``axil_collisions`` of the patched bench.

Review of the four-lane derivative
----------------------------------

The plan's section Four-lane derivative, with the sections Timing plan,
Floorplan, Clock, power and routing, Scan, Slot schedule and Unit boundaries
that it builds on, was worked through by a reviewer with no part in the
section, with the requirements, the derivative's sources and its first layout
in hand. Distances are between register centres in the DEF of
``make l4-place``, slack is read per endpoint from the stage reports of
``make l4-place`` and ``make l4-cts``, and global route is read from its log,
since that stage had not written its database when it was read. Cases worked
and found right are listed as well.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - case
     - severity
     - fix
     - covered by
   * - D1
     - The derivative must keep release 1.1's read-back rule, which lives in
       the ECO patches and not in the frozen RTL.
     - high
     - The derivative's sources are derived from the ECO's patched copy, and
       its bench is the ECO's patched bench with ``fallow_fac_l4`` as device.
     - ``readback_select`` and ``readback_egress`` on the derivative
       (``make l4-bench``), and sign-off's ``equiv`` against the patched
       four-lane RTL (``signoff/fallow_fac_l4.toml``).
   * - D2
     - Changing the flow for two blocks must not move the released three-lane
       layout.
     - medium
     - Every change that the derivative needs is a setting of the block's own
       file, with the three-lane value keeping the old behaviour.
     - The three-lane final DEF, netlists and views rebuilt before and after
       the change and compared (``runs/l4_first_pass.rst``), and sign-off's
       ``rebuilt`` and ``record`` of ``fallow_fac`` and ``fallow_fac_eco1`` in
       ``make signoff``.
   * - D3
     - The bench accepts any lane count from 2 to 5 that ``ID`` reports, so it
       can pass on the three-lane netlist.
     - medium
     - The derivative's bench fails unless ``ID`` reports exactly four lanes.
     - Seen failing once on a three-lane design (``runs/bench.rst``, section
       Four-lane derivative).
   * - D4
     - A second full-size flow run after the first takes CI to about
       45 minutes.
     - medium
     - The two blocks' layouts run side by side in CI with the threads split.
     - CI time and peak memory measured on a clean clone with an empty HOME
       (``runs/signoff.rst``, section CI).
   * - D5
     - The die-area goal of the derivative is the outer bound of 7 mm2.
     - low
     - The derivative's outline is recorded from its first placement, so that
       the goal can join the limits before closure.
     - The plan's section Four-lane derivative, Outline.
   * - D6
     - The U against the core of ``make l4-floorplan``. From the south, the
       2,041.20 um of core height hold two lane rows of 510.30 um, the
       equalizer channel (166.32 um), EQ0 and EQ1, 39.24 um back to back, FFT2
       and FFT3, the FFT channel and the top row, which ends 1.44 um below the
       core edge. Across the 3,089.76 um width the lane rows hold the 120 um
       column and regions of 1,484.64 and 1,485.12 um, and each lane SRAM's
       halo ends 0.16 um inside its region. No SRAM or halo overlaps another
       SRAM. Facing pin edges are 239.6 um apart in the FFT channel, 612.3 um
       from EQ0 and EQ1 to C0 and C1 and 1,122.6 um to C2 and C3. The
       ``axil_*`` pins stand between the halos of DLY and FFT0 (845.3 to
       1,413.6 um), and each lane pin band lies inside its lane. The lane
       regions were planned at 59.2 to 59.8% and placed at 55.2 to 58.8%.
     - none
     - None needed. The FFT channel and the back-to-back gap fall short of 240
       and 40 um by the row grid only.
     - ``scripts/check_floorplan.py`` on the DEF of ``make l4-place`` (PASS,
       all regions at most 66.3%).
   * - D7
     - C0 and C1 stand MX on the south edge of the upper row, so their 40 um
       south halos reach into lanes 3 and 2 and cut a 864.5 x 40 um strip
       (34,579 um2) from each. The planned densities of ``make l4-floorplan``
       leave that out, so lanes 2 and 3 were planned at 59.4 and 59.6% where
       about 62.6 and 62.9% follow. After ``make l4-place`` the lower row
       stands about 3 points above the upper one (58.8 and 58.8% against 55.2
       and 55.7%) with about as many cells.
     - low
     - Stand the upper row's SRAMs at the top of their regions (R0, pins
       south), so that no lane halo falls in the other row, or take the other
       row's halos off a region's free area in the planned density.
     - Planned densities in ``1_floorplan.log`` against ``4_place.regions.rpt``
       (``make l4-place``).
   * - D8
     - The chain turns from lane 1 down to lane 2 at the east edge. There C1
       (x = 2,285.28 to 3,069.76 um, at the bottom of lane 1) leaves only its
       40 um halo and the 20 um margin for vertical wires, since no vertical
       layer crosses an SRAM (Metal2 and Metal4 are blocked, Metal5 runs
       horizontally). The first global route (``make l4-groute``) has its
       tightest area there, 136% at (3,052.8, 561.6) um, and 175 overflowing
       gcell edges east of x = 3,000 um in the lane rows (165 of them vertical,
       1,372 tracks over), on nets into lane 2.
     - medium
     - Keep the east end of lane 1's south edge open, by standing C0 and C1 at
       the top of their regions (D7) or C1 at the west end of lane 1. The
       trunk's east run along the core's centre height (y = 1,043.28 um) must
       then clear C0's halo.
     - ``make l4-groute``, tightest area and overflow east of x = 3,000 um in
       ``6_groute.log`` and ``6_groute.congestion.rpt``.
   * - D9
     - The section gives the 120 um west column to the error unit and the
       sequencer, but the column is not a placement region. In the DEF of
       ``make l4-place`` the ``fe_*`` pins stand at y = 245 to 1,126 um beside
       the lane rows, the ingress registers fill the column (median x = 64 um)
       with the sequencer's at 66.1% density, and the error unit's registers
       (``held_*``, ``rounded_*``, ``e_data``, ``e_valid``) stand at x = 688 to
       1,398 um and y = 1,060 to 1,661 um, above lane 0 and towards the FFT. No
       register stands on ``e_data``, ``e_valid``, ``e_boundary`` or
       ``e_realign`` between the error unit and the four FFT pin bands, against
       the Timing plan's register at each region boundary. Placed, that hop
       runs 2,229 um and 14 levels (``e_valid`` into FFT1's ``write_word``),
       and each ``e_data`` bit is one net of 2,766 um to four banks and lane 3
       that crosses about 170 congested gcells at global route. With the error
       unit in the column as written, the hop to FFT1's band is 4,176 um, about
       1.3 ns more at 0.66 ns/mm (D10), which takes the 0.41 ns that these
       endpoints had at the first timing of ``make l4-cts`` to about -0.9 ns.
     - medium
     - Either make the column a region for the error unit and the sequencer and
       register the four ``e_*`` signals once more at the FFT's west mouth (a
       cycle of latency that the slot schedule absorbs, since ``e_valid`` comes
       once a slot and ``e_realign`` keeps its order), or say that the error
       unit is placed freely between lane 0 and the FFT and list its two hops
       as exceptions to the boundary-register rule. Those are lane 3's partial
       sums into it (1,155 um, 32 levels) and ``e_*`` to the FFT. The drawing
       and the text should show the ingress and the ``fe_*`` pins beside the
       lane rows.
     - Open. Endpoint slack of ``u_fft.bank*.write_word``, ``held_*`` and
       ``rounded_*`` at each stage through ``make l4-route``, now 0.194 and
       0.358 ns in ``5_cts.end.slack``.
   * - D10
     - The cross-lane buses in the DEF of ``make l4-place``, with endpoint
       slack at the end of ``make l4-cts`` (slow corner). The replica chain is
       registered in each lane (``replica_boundary``, free-running clock), and
       its longest hops, lane 0 to lane 1 (2,785 um) and lane 2 to lane 3
       (2,825 um), carry buffers only and keep 3.19 ns or more. The partial
       sums are registered in each lane with the 40-bit add behind the
       boundary, longest 1,496 um and 26 levels from lane 2 to lane 3, at
       0.857 ns. The error broadcast is registered in each lane, at most 454 um
       between lanes (2.69 ns) and 1,508 um from the error unit into lane 3
       (1.85 ns, after -5.72 ns at placement's first timing on the 129 enables
       that ``e_valid`` drives there). The configuration fan-out reaches lane 2
       over 2,722 um at 2.50 ns. Wire delay is taken as 0.66 ns/mm, the slope
       of endpoint slack against distance over the 192 replica-chain hops after
       ``make l4-place``, whose nets got buffering for slew and load only. A
       hop across the whole core (5.1 mm) then takes 3.4 ns of a stage's
       6.5 ns, so the cycle carries any register-to-register hop and binds only
       where logic rides on a long one (D9).
     - none
     - None needed.
     - ``4_place.end.slack`` and ``5_cts.end.slack`` (``make l4-place``,
       ``make l4-cts``). Sign-off's setup on the routed database is open.
   * - D11
     - Repair buffers join no placement group, and the lower row is fenced on
       all sides but the west column, so a buffer between lane 2 and lane 3
       that joins neither lane has to stand in the column or north of the upper
       row. On the lane 2 to lane 3 replica hop of ``make l4-place``, 25 of 79
       buffers stand there (14 in the column, 11 to the north), the longest
       path runs 2.5 times its 2,825 um distance, and one net is a single
       2,919 um wire from an ``sg13g2_inv_4`` at (2,449, 1,045) um to lane 3's
       ``replica_boundary[27]`` at (449, 127) um. Slack stays above 2.7 ns.
     - low
     - Let a buffer on a net between two lanes join the lane of its loads, as
       the flow already does for a tree inside one lane, so that it can stand
       on the straight line.
     - Open. Routed length against Manhattan distance of the lane-to-lane hops
       on the database of ``make l4-route``.
   * - D12
     - Insertion and skew over ``core_clk`` and ``axil_aclk`` (20,594 sinks) in
       ``make l4-cts``. As built (``5_cts.tree.clocks.rpt``) the tree meets
       both bounds, 2.278 to 2.472 ns with 0.194 ns of spread at the slow
       corner and 1.028 to 1.180 ns with 0.152 ns at the fast one, and FFT1's
       clock pin, the SRAM farthest from the southwest pin, is at 2.285 and
       1.083 ns. At the end of the stage (``5_cts.clocks.rpt``) the slow corner
       reads 2.321 to 3.828 ns with 1.507 ns of spread and the fast one 1.048
       to 1.768 ns with 0.720 ns, so both bounds are broken. The latest sinks
       sit behind the equalizer's and the egress's clock gates
       (``sg13g2_slgcp_1``), which moved 506 and 904 um from their placed
       positions. Eleven of the twelve gates moved 107 to 904 um in the stage,
       whose legalization after setup and hold repair moved cells up to
       918.5 um. Global route's first timing then misses hold by 2.30 ns into
       ``u_egress.sym_tdata``.
     - high
     - Hold the clock gates and the tree's buffers in place once the tree is
       built, so that the repairs work around them, and let the stage fail when
       its end report is over 3.0 ns or 0.6 ns at either corner.
     - ``make l4-cts`` (``5_cts.clocks.rpt``, both corners) and
       ``make l4-check-clocks CLOCK_PARASITICS=placement``, then
       ``make l4-check-clocks`` on the routed database.
   * - D13
     - Each SRAM's clock pin against its pin registers, from the per-SRAM lines
       of the same reports. As built, each SRAM is earlier than its registers
       at the slow corner (by 0.010 ns for lane 1 up to 0.112 ns for EQ1), but
       lane 1 is 0.032 ns later at the fast corner. At the end of the stage
       lane 3 is 0.010 ns later at the slow corner, and lanes 1 and 3 are 0.028
       and 0.019 ns later at the fast one. The report compares with the mean of
       all pin registers, write side included, not with the read registers
       alone. The lane reads keep 1.04 ns or more at the slow corner
       (``5_cts.end.slack``), so nothing fails yet.
     - low
     - Take each lane SRAM's clock pin from the leaf buffer that drives its
       ``read_word`` registers, and report the pin against its earliest read
       register.
     - Open. That comparison in ``make l4-check-clocks`` on the routed
       database, both corners.
   * - D14
     - Hold into the lane SRAMs at the slow corner. Before repair
       (``5_cts.tree.hold_paths.rpt``) lane 0's ``A_DIN[57]`` misses by
       0.702 ns with 0.889 ns of library hold and 0.388 ns of clock to output,
       and lane 1's ``A_DIN[15]`` by 0.68 ns, as the Timing plan's note
       foresees. The stage's hold repair meets hold everywhere (0.172 ns slow,
       0.100 ns fast) with 98, 132, 136 and 140 delay cells in front of the
       four lane SRAMs, and 16 buffers besides in lanes 0 and 1 (69 to 73
       inputs padded, chains of up to five cells), counted in the DEF of
       ``make l4-cts``. The U puts each lane's pin band inside its lane, and
       most cells stand in the lane regions (56.7 to 60.5% after the stage).
       Still, 24 of these cells joined the lane pin bands (16 in
       ``lane0_pins``), against the Floorplan section's rule, and
       ``lane0_pins`` reaches 71.4% and ``fft2_pins`` 70.2%, over the 70%
       limit. The Timing plan's note still puts the padding in the pin band, at
       about 100 cells a macro.
     - medium
     - After each hold repair, move delay cells that joined a pin band to the
       enclosing lane region or to none, as the Floorplan section says, and
       reword the Timing plan's note to match, with 100 to 150 cells a lane
       SRAM.
     - ``scripts/check_floorplan.py`` on the DEF of ``make l4-cts``, which now
       fails on those two bands. Sign-off's hold at the SRAM pins at both
       corners is open.
   * - D15
     - The scan chains, traced from ``scan_in`` to ``scan_out`` through buffers
       in the DEF of ``make l4-place``. The 16 chains hold 1,328 flops each but
       one of 1,327 (0.08% apart), 21,247 in all. Every chain opens and closes
       on a ``core_clk`` flop of lane 2, lane 3 or the derotator. Three chains
       pass through ``axil_aclk`` flops (36, 11 and 45) and three through
       ``fe_aclk`` flops (623, 34 and 16), each with a ``sg13g2_dllrq_1`` at
       both of its clock changes, 12 latches in all. No chain ends on a
       synchronizer's first stage.
     - none
     - None needed.
     - ``4_place.scan.rpt`` (``make l4-place``). The shift simulation through
       every chain (``make l4-scan-sim``) was not run in this review.
   * - D16
     - The first global route over the clock-tree database (``make l4-groute``,
       ``6_groute.log``). It overflows by 37,142 tracks on 16,632 gcell edges,
       with 6.9% of the die above 100%. Of the overflow, 18,021 tracks lie in
       the SRAM stack and the FFT channel and 15,060 under DLY west of the
       stack, where equalizer and FFT nets fill most of the congested edges,
       and 1,874 lie in the lane rows. Its first timing misses setup by
       11.255 ns at the slow corner on an equalizer path whose
       ``sg13g2_nor2b_1`` drives 0.965 pF, and hold by 2.30 ns.
     - high
     - Open. Route again once D8, D9 and D12 are fixed, and find where the
       equalizer's logic stands (its registers spread from x = 898 to 2,617 um,
       median 1,301 um, west of EQ0). The section should then give the
       equalizer and egress logic a place, since the U leaves them an equalizer
       channel of 126 um that the trunk's east run and part of the error unit
       share.
     - ``make l4-groute``, overflow and tightest area in ``6_groute.log``.
   * - D17
     - Figures of the section. The 134,287 cells of ``make l4-synth`` count the
       11 SRAMs, and the table's total of 134,276 is the standard cells. Lane 0
       has 3,380 flops (``unit_counts.md``), so 3,381 for each lane adds to
       21,248, not 21,247. Utilization at placement is 61.1% (3,854,643 um2
       over 6,306,818 um2, ``scripts/check_floorplan.py`` on the DEF of
       ``make l4-place``), not 61.2%. The channel left between the upper row
       and EQ0's halo is 126.3 um (EQ0 at y = 1,209.60 um less its halo,
       against the row's top at 1,043.28 um), and 126.6 um is the figure before
       the rows were snapped. "Seven drive-16 buffers over 2,505 um each" means
       seven buffers on each trunk. The core area asked for (6.263 mm2), the
       core, die and ratio, 61.6% planned, the 1,014.0 um stack, the 510.3 um
       rows, the 1,484.9 um regions, the 3,137.9 um of lane SRAMs and the chain
       lengths all check.
     - low
     - Correct the four figures and the trunk sentence in the section.
     - ``make l4-synth`` (``unit_counts.md``), ``make l4-floorplan``
       (``1_floorplan.log``) and ``make l4-place`` (floorplan check).

After the review, the first pass went on through a second and third run
(``runs/l4_first_pass.rst``), which changed these rows:

- D7 and D11: 40 um channels, free of any region, now run between facing
  lanes. The upper SRAMs' halos fall into the channel between the rows, and
  buffers between lanes stand in the channels.
- D8: lane 0's, lane 1's and lane 3's SRAMs stand at the west end of their
  regions, so the turn from lane 1 to lane 2 is open. Placement's global
  route went from 4,270 to 611 tracks of overflow with that, and to 124 with
  the channels.
- D9: still open. The west column stays unfenced and the ``e_*`` hop to the
  FFT has no register of its own, which the frozen RTL fixes. The third run
  meets setup everywhere, and its least slack is on the FFT's SRAM reads.
- D12: fixed at its cause. The derivative's tree stage leaves out the
  electrical repair that moved the clock gates, and the routed layout reads
  2.270 to 2.620 ns at the slow corner and 0.975 to 1.169 ns at the fast one
  (``make l4-check-clocks``).
- D13: at the fast corner the clock pins of FFT0 and FFT2 arrive 10 and
  13 ps after their pin registers' mean on the routed layout
  (``7_route.clocks.rpt``). Still open.
- D14: no band is over 66.4% on the routed layout, and the Timing plan's note
  now puts the padding in the lane region or none.
- D16: global route leaves 50 tracks of overflow on the third run, against
  37,142 on the first.
- D17: the section is corrected.
