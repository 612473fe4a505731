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

Review of the derivative's floorplan at the 62% outline
-------------------------------------------------------

The plan's section Four-lane derivative (Outline, Where the area comes from,
Floorplan, and Clock, power and scan), with the block's settings and the
tree stage's SRAM clock pins and the adopted branches, was worked through by a
reviewer with no part in the change. Two builds of the working tree were read.
Build A is ``make l4-gds`` with the settings and scripts that the section
describes, with its checks (``make l4-check-clocks``, ``make l4-sram-paths``,
``make l4-check-correlation``). Build B is the same flow after the placement
margin went to 0.35 ns and the clock gates were moved to their loads.
Distances are between cell origins in the final DEF, and densities are
recounted from the DEF by the rule of ``make l4-density-map``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - case
     - severity
     - fix
     - covered by
   * - D18
     - The SRAM clock lead against its two bounds. The tree stage moves an
       SRAM's last buffer up by whole levels, and one level is worth more than
       0.23 ns at the slow corner (build A, FFT3 at 0.070 ns ahead, and a level
       more would pass 0.30 ns), while an SRAM's slow and fast leads differ by
       up to 0.20 ns. Where 0.03 ns at the fast corner and 0.30 ns at the slow
       one cannot both hold, the stage keeps the ceiling, prints a note and goes
       on. In build A FFT3 leaves the stage 0.029 ns ahead at the fast corner
       (2.142/1.000 ns against 2.212/1.029 ns in ``5_cts.log``), and after
       routing lane 0 is 0.025 ns ahead (0.953 against 0.978 ns in
       ``clocks_func.log``). With C1 on its region's north edge, FFT3 leaves the
       stage 0.042 ns after its earliest pin register at the fast corner (1.135
       against 1.093 ns). In build B lane 0 leaves the stage 0.008 ns late at the
       fast corner (1.042 against 1.034 ns), and ``make l4-check-clocks`` fails
       in ``func`` and ``shift`` with lane 0's clock pin at 0.960 ns against
       0.958 ns.
     - high
     - Let the stage fail when an SRAM is left under its lead at either corner.
       Take steps finer than a whole level where a level overshoots (another
       drive for the SRAM's own buffer, or a delay cell on the pin registers'
       side), and set the lead to cover what routing and extraction take back
       (0.005 ns on lane 0 in build A).
     - ``make l4-cts``, failing on a lead miss in ``5_cts.log``, and
       ``make l4-check-clocks`` on the routed database at every corner in both
       modes.
   * - D19
     - Lane 2's read outputs on the routed database. ``7_route.electrical.rpt``
       of build A, and again of build B, lists ``A_DOUT[63]``, ``A_DOUT[44]``
       and ``A_DOUT[46]`` of lane 2's SRAM at 0.10, 0.08 and 0.07 pF against
       the library's 0.06 pF (``7_route.log``, 3 pins past their limit, the
       worst by 60%). Lane 2's SRAM stands at the east end of its region, and 20
       of its 64 read outputs do not reach their ``read_word`` register
       directly (44 pin registers in ``7_route.clocks.rpt``, 64 on the other
       lanes). The flow puts the buffer for a slew or load miss at the driving
       instance's lower left corner (``buffer_weak_drivers`` in
       ``flow/open_stage.tcl``), which for an SRAM output is the SRAM's corner
       at (2,279.52, 22.68) um. ``A_DOUT[63]`` leaves its pin at x = 3,053 um,
       runs 905 um west to ``buf49121`` at (2,233.0, 22.7) um beside the halo,
       and comes back 528 um to ``read_word[63]`` at (2,662.1, 128.5) um, 431 um
       from the pin. Of the 20 buffered outputs, 16 have a repair buffer in the
       pin band and four (``A_DOUT[26]``, ``[44]``, ``[46]`` and ``[63]``) an
       ``sg13g2_buf_8`` at that corner, 395 to 885 um from the pin, and the
       three misses are among those four. Lane 2's reads keep 1.238 ns against
       1.794 and 1.882 ns on lanes 0 and 3 (``sram_paths.rpt``, slow corner).
     - high
     - Put the buffer at the driving pin's box rather than the instance's, so
       that an SRAM output is buffered in its pin band next to the pin, and keep
       lane 2's ``read_word`` registers at their pins.
     - ``7_route.electrical.rpt`` of ``make l4-route`` without entries, and
       sign-off's electrical check on the routed database.
   * - D20
     - The stage margins at the 62% outline. With the section's margin table
       placement loses 0.335 ns at the 95th percentile of the tree stage's 500
       worst endpoints (0.432 ns at most) against its 0.30 ns margin, so
       ``make l4-stage-losses`` fails on build A with ``MISS place margin 0.30
       ns is under its loss of 0.335 ns``. Synthesis (0.290 against 0.40 ns),
       the tree (0.151 against 0.25 ns) and global route (0.025 against 0.10 ns)
       are covered. The section names only the synthesis margin as the
       derivative's own.
     - medium
     - A placement margin of 0.35 ns, which the derivative's margin table now
       holds. Build B then loses 0.278 ns and the check passes. The section's
       last paragraph should name that margin with its loss.
     - ``make l4-stage-losses`` on each layout that the section's figures come
       from.
   * - D21
     - The registers on an SRAM's pins, as the tree stage and
       ``make l4-check-clocks`` find them, stop at four nets through buffers and
       delay cells. Lane 2's ``A_DIN[39]`` is launched by
       ``u_canceller.lanes[2].lane.write_word[39]`` through ``buf49097``,
       ``hold35886``, ``hold35885``, ``hold35884`` and ``load_slew30430``, five
       cells, so the check compares lane 2's clock pin with 141 registers where
       142 stand on its pins (final DEF of build A, traced to the end of each
       chain). The buffer at the driver and the hold cells make such chains, and
       the rule is stated for every register.
     - low
     - Follow buffer and delay-cell chains to their end in both places, and
       stop only at other cells.
     - ``make l4-check-clocks`` lists 142 registers for lane 2 on build A.
   * - D22
     - Where the chains turn from lane 1 to lane 2. The section puts the replica
       and partial-sum turn east of C1 and the error broadcast west of it. In
       build A lane 1's ``partial_out`` registers stand at x = 1,620 to
       2,230 um (median 2,130 um) and their 80 loads in lane 2 at x = 1,639 to
       2,232 um, while east of C1's halo begins at x = 2,763 um. The broadcast
       crosses at x = 1,558 to 1,637 um. Both chains therefore cross at C1's west
       end, where 8 of the 23 overflowing gcell edges after the tree lie (x =
       1,807 to 1,944 um, y = 569 to 641 um, ``6_groute.congestion.rpt``). Of
       the others 9 lie along the FFT datapath channel (y = 1,692 to
       1,778 um), 3 at lane 0's top under the error region, and one each between
       the FFT columns, in lane 2 and in the channel between lanes 0 and 1, so
       the section's "at C1's corners and between the FFT columns" misplaces
       most of them.
     - low
     - Say that both chains turn west of C1 and give the overflow's places, or
       keep the partial-sum turn east of C1 if the separation is wanted.
     - Register positions in the DEF of ``make l4-place``, and
       ``6_groute.congestion.rpt`` of ``make l4-groute``.
   * - D23
     - The Timing plan still says that every cross-die bus, the cancelled
       samples to the FFT among them, has a register at each lane or region
       boundary. The section gives the error unit a region of its own with two
       unregistered hops across region edges, lane 3's partial sums into it and
       its ``e_*`` word into the four FFT pin bands. In build A lane 3's
       ``partial_out`` registers (median (1,335, 507) um) stand 705 um from
       ``held_*`` and ``rounded_*`` (median (1,323, 1,200) um), across lane 0,
       and ``e_data`` (median (1,360, 1,349) um) stands 1,757 um from FFT1's
       ``write_word`` (median (2,655, 1,811) um). On sign-off's extraction the
       hops keep +1.162 and +0.986 ns at the slow corner and about +5.0 ns at
       the fast one (``sram_paths.rpt``), so timing holds, but the rule that
       verification reads is not the design's.
     - low
     - List the two hops in the Timing plan as the exceptions to the
       boundary-register rule, with the reason (no register there in the frozen
       RTL) and the check that times them.
     - The hop rows of ``make l4-sram-paths``, both corners and modes.
   * - D24
     - The west lanes' reach against its reason. The section takes 120 um
       because it balances the lanes and the front end (about 64 and 61% at
       100 um, 62 and 66% at 150 um, by estimate). The routed layout of build A
       has the lanes at 64.0 to 65.1% and the front end at 53.2%
       (``final.density.rpt``), which still holds 0.526 mm2 of free rows
       (1.124 mm2 free, 0.598 mm2 of cells). The lanes stay the densest areas of
       the die, and ``lane2_pins`` is placed at 66.2%.
     - low
     - Give the measured densities in place of the estimate, and size the reach
       again from them if the lanes are to come down.
     - ``make l4-density-map`` on the routed database.
   * - D25
     - The planned lane density. With ``lanes_set_height`` at 0 the row search
       skips the lane-room test (``flow/floorplan.tcl``, line 140), so
       ``lane_density`` (0.65, "highest planned density of a lane region")
       acts on nothing, and ``1_floorplan.log`` plans the lanes at 66.0 to
       66.6% with growth. The section lists the planned lane density among the
       settings that differ. The first pass, with the same 0.65, planned them at
       70.1 to 70.4%, since the 40 um channels are cut from the regions after
       they are sized, where the section says 65%.
     - low
     - Either check the planned lane densities against the setting in the
       floorplan (channels taken off), or drop the setting from the derivative
       and name the 70% region limit as the bound that holds.
     - ``1_floorplan.log`` of ``make l4-floorplan``.
   * - D26
     - The outline's area in hand. At 539 rows the planned area (cells with 8%
       growth plus SRAMs at 62%) holds cells up to 2,447,257 um2 against the
       2,442,627 um2 of the netlist, so 4,630 um2 (0.19%) of added netlist area
       takes the row search to 540 rows, a die of 6,531,100 um2, and the
       floorplan then stops on ``die_area_max``. The routed check would still
       accept 539 rows up to 2,464,710 um2 of netlist (62.3%), 0.9% more.
     - low
     - Where the next row count is over the die bound, keep the last one within
       it while its planned utilization stays under the routed check's upper
       end, and fail only beyond that.
     - ``make l4-floorplan`` after each synthesis (die and planned utilization
       in ``1_floorplan.log``).
   * - D27
     - The clock tree against the section's words in build A. EQ0's and EQ1's
       buffers of their own stand 232 and 227 um from their clock pins, at
       (1,839.8, 975.2) and (2,706.2, 979.0) um below the equalizer region,
       which keeps them out as buffers of no group. FFT2 and FFT3 keep the
       leaves that they had with EQ0 and EQ1 (``clkbuf_leaf_7``,
       ``clkbuf_leaf_13``) in the equalizer region under those SRAMs, 519 and
       516 um from their pins, with
       1,306 and 1,246 um of routed wire around the equalizer SRAMs. The trunks
       do not fit the U unchanged. Their east runs (y = 1,039 to 1,066 um) cross
       lane 0's region 7 to 34 um under its top edge, with three buffers of each
       trunk in lane 0 and the last one in the equalizer region, where
       ``fallow_fac`` runs them along the top of the lane row.
     - low
     - Give an SRAM's own buffer the group of the area around its pin (the pin
       band or the enclosing region), give FFT2 and FFT3 leaves of their own in
       the FFT channel, and describe the trunks' east run as it stands.
     - Driver positions of the SRAM clock nets in the DEF of ``make l4-cts``,
       and ``make l4-check-clocks``.
   * - D28
     - Figures of the section that the logs do not give. The east column's
       height is 468.72 um a lane before the channel (943.40 um under the stack,
       halved and rounded down to 124 rows) and 446.04 um as a region
       (``1_floorplan.log``), not 449.82 um. The error region, (1,268.32,
       1,096.20) to (1,415.20, 1,398.60) um, stands against EQ0's west halo,
       and FFT2 begins at y = 1,436.40 um. In the run with C1 in the middle of
       its edge, the core reset's mux feeds three branches of 1,549, 999 and
       685 buffers (3,233 in all), whose heads stand at x = 1,415 to 1,421 um
       between lanes 3 and 0, some 480 um west of C1's halo, not 999 buffers on
       three roots at C1's west end. On the first pass FFT0's and FFT2's clock
       pins were 0.059 and 0.055 ns ahead of their registers' mean at the slow
       corner and 10 and 14 ps late at the fast one only (its
       ``7_route.clocks.rpt``), not late at every corner. The channels between
       the lane rows are 45.36 um (six rows off each side), those between the
       columns 40.32 um. ``runs/l4_closure.rst``, cited three times, is not in
       the tree. The outline table, the first pass's density table, the
       three-lane densities and the rows of the arrangement table check.
     - low
     - Correct the five statements and add the cited record.
     - ``1_floorplan.log`` of ``make l4-floorplan``, the final DEF of
       ``make l4-route``, and the first pass's ``7_route.clocks.rpt``.
   * - D29
     - Comments that contradict the plan and the code.
       ``flow/blocks/fallow_fac_l4.tcl`` line 17 puts the error unit in the west
       column. ``flow/floorplan.tcl`` lines 206 to 216 describe one row of lanes
       with each SRAM at the east end and the west column kept for the error
       unit, and lines 351 to 356 put the sequencer in the error region, which
       holds only the cone of ``held_*``, ``rounded_*``, ``round_*`` and
       ``e_*`` (1,523 cells) while the sequencer stays unfenced.
     - low
     - Reword the three comments to what the code does.
     - None, comments only.

After the closure review
------------------------

The rows were worked into the layouts of 356d9fa and 5c4016a
(``runs/l4_closure.rst``):

- D18: fixed. Where a level up is too early, the tree stage first takes a
  stronger last buffer and then the best of the 24 nearest ungated clock nets,
  and on 5c4016a every SRAM leads its earliest pin register by 0.053 ns or
  more at the fast corner at the stage's end, and ``make l4-check-clocks`` passes
  on the routed layout at every corner in both modes. The stage still goes on
  with a note where no net fits the window, and the routed check is the bar.
- D19: fixed. A weak SRAM output's buffer stands at the pin, and
  ``7_route.electrical.rpt`` is empty.
- D20: fixed. The placement margin is 0.35 ns, the plan names it, and
  ``make l4-stage-losses`` passes with a loss of 0.273 ns.
- D21: fixed. The stage and the check follow buffer and delay-cell chains
  eight nets deep.
- D22: the plan now says that both chains cross west of C1. The overflow's
  places are in ``runs/l4_closure.rst``.
- D23: open. The Timing plan keeps its rule; the two hops are listed in the
  plan's Floorplan section and timed by ``make l4-sram-paths``.
- D24: the plan gives the routed densities beside the estimate. The reach was
  not sized again.
- D25: the setting's comment says that it serves only where the lanes set the
  height. The planned lane densities stay in ``1_floorplan.log`` unchecked.
- D26: open. The floorplan stops on the die bound if the netlist grows by
  0.19%, rather than keeping 539 rows.
- D27: open for the own buffers' places and FFT2's and FFT3's leaves. The plan
  describes the trunks' east run as it stands.
- D28: the five figures are corrected, and ``runs/l4_closure.rst`` exists.
- D29: the three comments are reworded.

The first review's open rows at closure:

- D9: the error unit has a region of its own, level with the FFT datapath
  channel, and its two unregistered hops keep +1.177 and +1.732 ns at the slow
  corner on sign-off's extraction (5c4016a). No register was added, since the
  RTL is frozen.
- D13: fixed. Every SRAM clock pin leads every register on its pins at every
  corner, checked by ``make l4-check-clocks`` (planted fault
  ``sram_clock_late``).
- D16: 21 tracks of overflow after the tree at the 62% outline (5c4016a),
  against 44 on the first pass's fourth run.
- D6, D7, D8, D11, D12, D14 and D17 describe the first pass's floorplan; the
  closure keeps their fixes (channels, SRAM ends other than C1, no tree-stage
  repair, hold cells out of the pin bands).

Review of ECO 2
---------------

The five mends of ECO 2 and the plan's new text were worked through, cycle by
cycle at three and four lanes, by a reviewer who had no part in the change.
It read the patched copy, ran a directed simulation of the register file and
an exhaustive check of the equalizer's negation, and read the bench logs. It
did not run the benches, timing or equivalence.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 47

   * - row
     - finding
     - severity
     - outcome
   * - F1
     - A write whose valid stays high on the first ``axil_aclk`` edge after
       ``axil_aresetn`` falls is taken by the inner handshake, which takes
       the reset on the second or third edge, and is carried out when the
       pin fell within the last ``core_clk`` period before that edge, since
       ``port_open`` then crosses too late. The port already reads not
       ready. The write is whole.
     - high
     - Open. The plan and the integration notes state the case, and that a
       master that drives valid low at once when the reset falls, as AXI4
       requires during reset, never meets it. The reviewer's mend (the core
       strobe one core edge later) moves every register write by a core
       cycle and was not made in this release.
   * - F2
     - The reference decision fails past 90 degrees of turn between
       symbols: a one-sample window move reaches the limit from ``j = 228``,
       two samples or more take every reference past it, and the first
       boundary after ``fe_aresetn`` can move the window by any amount.
       Estimates then follow ``-H`` until a core reset, where the old rule
       re-converged by smoothing.
     - high
     - Mended in releases 1.3 and 2.2 (ECO 3), with the rule of releases 1.4
       and 2.3 (ECO 4): a symbol takes one sign for each reference
       identification, from the sum over its references, which a move of
       one sample leaves on the right side, and the estimates then follow
       the turned channel by smoothing (run ``reference_move``). From a move
       of two samples a sum can fall on the wrong side; the estimates around
       that identification's references then go to ``-H``, and the next
       block's frame turns them back. The held estimate is not turned by the
       known move.
   * - F3
     - The soft symbols keep the global sign of the references of the first
       symbol after core reset, and the consumer is not told.
     - medium
     - Mended in releases 1.3 and 2.2 (ECO 3), with the rule of releases 1.4
       and 2.3 (ECO 4): each block's sync and reference identifications fix
       the sign (run ``reference_sync``). Until the first frame after core
       reset, at most 43 symbols after the first, the sign is that of the
       first symbol's references, as the chip integration notes state.
   * - F4
     - The reference decision takes bit 33 of the full sum of both antennas
       (a tie gives +1), the byte-wise negation matches a saturating one on
       all 65,536 inputs, and a dropped symbol's references are still read,
       decided and stored.
     - --
     - Confirmed for release 1.2. ECO 3 replaced this decision and the
       negation in releases 1.3 and 2.2.
   * - F5
     - ``reference_bpsk`` drops no symbol and never negates -32768 in the
       RTL.
     - medium
     - Open. No bench run covers a dropped symbol's references. Since ECO 3
       a negative sign reads each part as its complement, which has no
       saturating case.
   * - F6
     - The realignment mend is right in idle, during the FFT, back to back,
       on the last sample and with ``ALIGN`` not zero. ``aligned`` falls on
       slot cycle ``NUM_LANES + 139``.
     - --
     - Confirmed.
   * - F7
     - ``fe_reset_slot`` does not check when ``aligned`` falls, nor a reset in
       idle.
     - low
     - Open.
   * - F8
     - The FIFO pointer stays consistent for every order and phase of the
       releases, ``core_rst_n`` during ``fe_aresetn`` included.
     - --
     - Confirmed.
   * - F9
     - The integration bullet on valid in reset did not say "at once", which
       F1 depends on.
     - medium
     - Fixed in the integration notes.
   * - F10
     - The plan's rule that a clear reaches no load enable of a flop outside
       it contradicted the ``core_rst_n`` exception and the core reset.
     - medium
     - Fixed: the rule is stated for the port resets, and the exception for
       ``core_rst_n`` with its reason. ``make reset-crossings`` checks the
       port resets only.
   * - F11
     - A beat taken inside just after ``fe_aresetn`` falls is flushed only if
       the flush request and the write pointer cross into the core in that
       order, which metastability can turn within one edge.
     - low
     - Stated in the plan. Open.
   * - F12
     - The crossing entry for the fe_aclk synchronizers said the resets clear
       their first stage on an edge, but the flush answer's synchronizer has
       no reset.
     - low
     - Fixed in both configurations. The release 1.2 sign-off ran with the
       earlier reason.
   * - F13
     - ``sym_tvalid`` meets the rule with no glitch. It now has an
       asynchronous path from the ``core_rst_n`` pin through the stream
       gate's clear.
     - low
     - Confirmed. That path is held by the constraints' bound on
       ``core_rst_n``.
   * - F14
     - The realignment timing was given twice, and "flush done" named no
       signal.
     - low
     - Fixed in the plan.
